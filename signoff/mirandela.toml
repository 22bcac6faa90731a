# ==============================================================================
# mirandela.toml : sign-off configuration of the base design
# ==============================================================================

include  = ["signoff/mirandela.limits.toml", "signoff/block.toml", "signoff/feed_base.toml", "signoff/modes.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/synth/mirandela.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
