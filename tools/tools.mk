# ==============================================================================
# tools.mk : tool commands for synthesis, layout and pictures
# ==============================================================================

THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,LOG)
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

PNR_TOOL := laypnr

# $(call layout,SCRIPT,LOG)
layout = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1) > /dev/null 2>&1 \
         || { tail -30 $(2); exit 1; }

# Options of laypnr's own that the layout scripts take through procs
export LAYOUT_HOOKS := tools/layout.tcl

# Warnings by which the router tells of a constraint that matches nothing
UNMATCHED := STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471

# $(call constraints_matched,LOG)
constraints_matched = if grep -E '$(UNMATCHED)' $(1); then echo "constraints that match nothing in $(1)"; exit 1; fi

# ------------------------------------------------------------------------------
# Open tools on DEF: pictures, extraction and the floorplan check
# ------------------------------------------------------------------------------

VIEW_TOOL := openroad

# $(call view_status,SCRIPT,LOG) gives the tool's exit status; $(call view,..) stops on failure.
view_status = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1) > /dev/null 2>&1
view        = $(view_status) || { tail -30 $(2); exit 1; }

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(VIEW_TOOL) -version

# ------------------------------------------------------------------------------
# GDS merge
# ------------------------------------------------------------------------------

GDS_TOOL    := klayout
GDS_VERSION  = $(GDS_TOOL) -v

# $(call stream,SCRIPT,DEF,GDS,LOG)
stream = $(GDS_TOOL) -zz -r $(1) -rd def_file=$(2) -rd gds_file=$(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_SCRIPT := tools/equiv.sh

# $(call equivalence,NETLIST,WORK_DIR)
equivalence = $(EQUIV_SCRIPT) $(1) $(2)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_TOOL := poppy

# Four states, with every register and cell table starting unknown. The cells
# run without their timing, and the SRAMs' wrappers take their functional
# models.
# $(call simulate,TOP,FILES,LOG,PLUSARGS) gives the run's exit status.
simulate = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL --seed 1 --top $(1) $(2) $(4) > $(3) 2>&1

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

SIGNOFF := signoff
