# ==============================================================================
# eco.mk : functional ECOs on the routed database
# ==============================================================================

# Each level patches its own copy of the sources, synthesizes it with the
# base's script, and patches the routed layout of the level below it, timed
# with that layout's sign-off parasitics.

ECO_LEVELS := eco1 eco2
ECO_CORNER_SPEFS := slow_1p08V_125C.spef fast_1p32V_m40C.spef

eco1_patches := eco/eco1.patch
eco2_patches := eco/eco1.patch eco/eco2.patch

eco1_below_layout := $(FLOW_DIR)
eco2_below_layout := $(BUILD)/eco1/flow
eco1_below_synth  := $(NETLIST)
eco2_below_synth  := $(BUILD)/eco1/synth/$(DESIGN).v

# Sign-off configurations of the level below and of the level itself. One
# that is not written yet stands as a copy of the base's in the build folder.
eco_config = $(firstword $(wildcard signoff/$(DESIGN)_$(1).toml) $(BUILD)/$(1)/$(DESIGN)_$(1).toml)
eco1_below_config := signoff/$(DESIGN).toml
eco2_below_config := $(call eco_config,eco1)

# Sources that the patches may touch, and those of each level as its design
# description names them
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv)
eco_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/design_$(1).json)

# Outputs that the chains drive, which the RTL ties low
ECO_SCAN_OUTPUTS  := scan_out
ECO_IGNORED_PORTS := scan_out*

# ------------------------------------------------------------------------------
# Rules of one level
# ------------------------------------------------------------------------------

# $(call eco_level,LEVEL)
define eco_level
$(1)_dir     := $$(BUILD)/$(1)
$(1)_sources := $$(addprefix $$($(1)_dir)/src/,$$(ECO_SOURCES))
$(1)_rtl     := $$(call eco_rtl,$(1))
$(1)_netlist := $$($(1)_dir)/synth/$$(DESIGN).v
$(1)_flow    := $$($(1)_dir)/flow
$(1)_spefs   := $$(addprefix $$($(1)_dir)/below/parasitics/,$$(ECO_CORNER_SPEFS))

.PHONY: $(1) $(1)-synth $(1)-below $(1)-gds $(1)-equiv $(1)-scan-sim $(1)-timing
$(1):        $(1)-gds $$($(1)_flow)/final.spef
$(1)-synth:  $$($(1)_netlist)
$(1)-below:  $$($(1)_spefs)
$(1)-gds:    $$($(1)_flow)/final.gds

# Patched copies of rtl/ and tb/
$$($(1)_sources) $$(filter-out $$($(1)_sources),$$($(1)_rtl)) &: $$(call stamps,$$(ECO_SOURCES) $$($(1)_patches))
	rm -rf $$($(1)_dir)/src
	mkdir -p $$($(1)_dir)/src
	cp -r rtl tb $$($(1)_dir)/src/
	for patch in $$($(1)_patches); do \
	    patch -d $$($(1)_dir)/src -p1 -s --no-backup-if-mismatch < $$$$patch || exit 1; \
	done

# Synthesis of the patched RTL with the base's script
$$($(1)_netlist): $$(call stamps,$$($(1)_rtl) eco/design_$(1).json $$(SDC) $$(SYNTH_SCRIPT)) $$(KIT_STAMP)
	@mkdir -p $$(@D)
	RTL="$$($(1)_rtl)" SYNTH_DIR=$$(@D) $$(call synthesize,$$(@D)/synth.log)
	@cat $$(@D)/reports/cells_by_unit.rpt

# Sign-off parasitics of the level below
$$($(1)_spefs) &: $$(call stamps,$$($(1)_below_layout)/final.def $$($(1)_below_config))
	$$(SIGNOFF) run $$($(1)_below_config) --only parasitics --out $$($(1)_dir)/below

# Functional patch: changed registers, replaced signals and copied cones
$$($(1)_flow)/patch.tcl: $$(call stamps,$$($(1)_netlist) $$($(1)_below_synth) $$($(1)_below_layout)/final.v \
                           $$($(1)_below_layout)/final.def scripts/eco_patch.py) $$(KIT_STAMP)
	@mkdir -p $$(@D)/reports $$(@D)/logs
	python3 scripts/eco_patch.py --liberty $$(SLOW_LIBS) --top $$(DESIGN) --tag $(1) \
	    --base-synth $$($(1)_below_synth) --base-layout $$($(1)_below_layout)/final.v \
	    --base-def $$($(1)_below_layout)/final.def --eco-synth $$($(1)_netlist) \
	    --ignore-port '$$(ECO_IGNORED_PORTS)' --tcl $$@ --report $$(@D)/reports/patch.rpt \
	    > $$(@D)/logs/patch.log 2>&1 || { tail -20 $$(@D)/logs/patch.log; exit 1; }
	@grep -E '^(Changed|Registers|Old signals|End points|Patch|PASS|FAIL)' $$(@D)/reports/patch.rpt

# Patched, placed and routed layout
$$($(1)_flow)/final.odb: $$(call stamps,$$($(1)_flow)/patch.tcl $$($(1)_below_layout)/final.odb $$($(1)_spefs) \
                           $$(SDC) $$(SETTINGS) $$(LAYOUT_HOOKS) flow/$(1).tcl flow/eco1.tcl) $$(FAST_STAMP)
	@mkdir -p $$(@D)/logs
	FLOW_DIR=$$(@D) ECO_BASE=$$($(1)_below_layout) ECO_PATCH=$$(@D)/patch.tcl ECO_PARASITICS=$$($(1)_dir)/below/parasitics \
	    $$(call layout,flow/$(1).tcl,$$(@D)/logs/eco.log)
	@$$(call constraints_matched,$$(@D)/logs/eco.log)
	@sed -n '/^cells_added/,$$$$p' $$(@D)/reports/eco.summary.rpt

$$($(1)_flow)/final.def $$($(1)_flow)/final.v: $$($(1)_flow)/final.odb ;

# Parasitics of the routed DEF, extracted as the base's are
$$($(1)_flow)/final.spef: $$(call stamps,$$($(1)_flow)/final.def $$(SETTINGS) scripts/extract.tcl)
	EXTRACT_DEF=$$($(1)_flow)/final.def $$(call view,scripts/extract.tcl,$$($(1)_flow)/logs/extract.log)

$$(foreach corner,slow typ fast,$$($(1)_flow)/final_$$(corner).spef): $$($(1)_flow)/final.spef ;

$$($(1)_flow)/final.gds: $$(call stamps,$$($(1)_flow)/final.def scripts/merge_gds.py) $$(GDS_STAMP)
	$$(call stream,scripts/merge_gds.py,$$($(1)_flow)/final.def,$$@,$$($(1)_flow)/logs/gds.log)

# Proof of the layout netlist against the patched RTL
$(1)-equiv: $$($(1)_flow)/final.v $$($(1)_netlist)
	RTL="$$($(1)_rtl)" SYNTH_DIR=$$($(1)_dir)/synth EQUIV_REMOVE_PORTS="$$(ECO_SCAN_OUTPUTS)" \
	    $$(call equivalence,$$<,$$($(1)_dir)/equiv)

# Scan shift through every chain of the layout netlist
$(1)-scan-sim: $$($(1)_flow)/final.v
	@mkdir -p $$($(1)_dir)/scan
	$$(call scan_shift,$$<,$$($(1)_dir)/scan/scan_sim.log) || { tail -30 $$($(1)_dir)/scan/scan_sim.log; exit 1; }
	@grep -E '^(PASS|FAIL|SCAN)' $$($(1)_dir)/scan/scan_sim.log
	@grep -qx 'SCAN PASS' $$($(1)_dir)/scan/scan_sim.log

# Sign-off parasitics of the patched layout, and its slack on them
$$($(1)_dir)/after/parasitics/slow_1p08V_125C.spef: $$(call stamps,$$($(1)_flow)/final.def $$(call eco_config,$(1)))
	$$(SIGNOFF) run $$(call eco_config,$(1)) --only parasitics --out $$($(1)_dir)/after

$(1)-timing: $$($(1)_dir)/after/parasitics/slow_1p08V_125C.spef $$($(1)_flow)/final.odb
	for mode in func shift; do \
	    TIMING_ODB=$$($(1)_flow)/final.odb TIMING_PARASITICS=$$($(1)_dir)/after/parasitics TIMING_SDC=constraints/$$$$mode.sdc \
	    TIMING_REPORT=$$($(1)_flow)/reports/signoff_$$$$mode.rpt \
	        $$(call layout,scripts/eco_timing.tcl,$$($(1)_flow)/logs/timing_$$$$mode.log) || exit 1; \
	    cat $$($(1)_flow)/reports/signoff_$$$$mode.rpt; \
	done

# Until the level's own sign-off configuration is written, a copy of the
# base's names the level's files.
$$(BUILD)/$(1)/$$(DESIGN)_$(1).toml: signoff/$$(DESIGN).toml
	@mkdir -p $$(@D)
	sed -e 's|^design *=.*|design  = "eco/design_$(1).json"|' \
	    -e 's|build/synth/|build/$(1)/synth/|' -e 's|build/flow/|build/$(1)/flow/|' $$< > $$@
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

