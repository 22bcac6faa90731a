# ==============================================================================
# Makefile : synthesis and layout of Mirandela-GTD
# ==============================================================================

include tools/tools.mk

.DEFAULT_GOAL := place

DESIGN    := mirandela
BUILD     := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow
LOG_DIR   := $(FLOW_DIR)/logs
HASH_DIR  := $(BUILD)/hash

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS     := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Views come from the flow platform where it has them, as sign-off reads them,
# and from the kit otherwise. The SRAMs' timing views come from the kit,
# because the platform's copy of the single-port view gives its outputs a
# load limit of 6.4e-14 pF, which no net meets.
view_of = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2) $(KIT)/$(3)/$(1)/$(2)))

export TECH_LEF  := $(call view_of,lef,sg13g2_tech.lef,sg13g2_stdcell)
export CELL_LEF  := $(call view_of,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
export SRAM_LEFS := $(foreach sram,$(SRAMS),$(call view_of,lef,$(sram).lef,sg13g2_sram))
export SLOW_LIBS := $(call view_of,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
                    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIBS := $(call view_of,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
                    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIBS  := $(call view_of,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell) \
                    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
export RC_TCL    := $(PLATFORM)/setRC.tcl
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules

# Layout for the GDS: the cells' and SRAMs' own GDS, and the platform's
# layer map for the routed DEF.
export CELL_GDS  := $(call view_of,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
export SRAM_GDS  := $(foreach sram,$(SRAMS),$(call view_of,gds,$(sram).gds,sg13g2_sram))
export LAYER_MAP := $(PLATFORM)/sg13g2.map

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

RTL_LIST := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
SETTINGS := flow/settings.tcl

export RTL             := $(RTL_LIST)
export SDC_FUNC        := constraints/func.sdc
export SIGNOFF_SDC_DIR := /opt/signoff
export SYNTH_DIR
export FLOW_DIR
export THREADS
export NETLIST         := $(SYNTH_DIR)/$(DESIGN).v

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the content of its file changes, so a stage
# is redone when its inputs change, not when they are merely touched.
$(HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

stamps = $(patsubst %,$(HASH_DIR)/%.md5,$(1))

# The views read and the tools' versions are inputs of every step too.
KIT_STAMP := $(HASH_DIR)/kit.md5

$(KIT_STAMP): FORCE
	@mkdir -p $(@D)
	@{ echo $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SLOW_LIBS) $(RC_TCL); $(TOOL_VERSIONS); } > $@.new 2>&1
	@md5sum < $@.new | cmp -s - $@ || md5sum < $@.new > $@
	@rm -f $@.new

# The fast views are read from the clock tree on, and the layouts and the
# stream tool only by the GDS, so each has a stamp of its own.
FAST_STAMP := $(HASH_DIR)/kit_fast.md5
GDS_STAMP  := $(HASH_DIR)/kit_gds.md5

$(FAST_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(FAST_LIBS) | md5sum | cmp -s - $@ || echo $(FAST_LIBS) | md5sum > $@

$(GDS_STAMP): FORCE
	@mkdir -p $(@D)
	@{ echo $(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP); $(GDS_VERSION); } > $@.new 2>&1
	@md5sum < $@.new | cmp -s - $@ || md5sum < $@.new > $@
	@rm -f $@.new

.PHONY: FORCE
FORCE:

.SECONDARY:
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(call stamps,$(RTL_LIST) design.json $(SDC) $(SYNTH_SCRIPT)) $(KIT_STAMP)
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/reports/cells_by_unit.rpt

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# $(call stage,NAME,SCRIPT)
define stage
	@mkdir -p $(LOG_DIR)
	$(call layout,$(2),$(LOG_DIR)/$(1).log)
	@$(call constraints_matched,$(LOG_DIR)/$(1).log)
endef

.PHONY: floorplan scan power global_place detail_place place
floorplan:    $(FLOW_DIR)/1_floorplan.odb
scan:         $(FLOW_DIR)/2_scan.odb
power:        $(FLOW_DIR)/3_power.odb
global_place: $(FLOW_DIR)/4_global_place.odb
detail_place: $(FLOW_DIR)/5_detail_place.odb
place:        detail_place picture check-floorplan

$(FLOW_DIR)/1_floorplan.odb: $(call stamps,$(NETLIST) $(SDC) $(SETTINGS) flow/floorplan.tcl) $(KIT_STAMP)
	$(call stage,1_floorplan,flow/floorplan.tcl)

$(FLOW_DIR)/2_scan.odb: $(call stamps,$(FLOW_DIR)/1_floorplan.odb $(SETTINGS) flow/scan_swap.tcl)
	$(call stage,2_scan,flow/scan_swap.tcl)

$(FLOW_DIR)/3_power.odb: $(call stamps,$(FLOW_DIR)/2_scan.odb $(SETTINGS) flow/power_grid.tcl)
	$(call stage,3_power,flow/power_grid.tcl)

$(FLOW_DIR)/4_global_place.odb: $(call stamps,$(FLOW_DIR)/3_power.odb $(SDC) $(SETTINGS) flow/global_place.tcl)
	$(call stage,4_global_place,flow/global_place.tcl)

$(FLOW_DIR)/5_detail_place.odb: $(call stamps,$(FLOW_DIR)/4_global_place.odb $(SDC) $(SETTINGS) flow/detail_place.tcl)
	$(call stage,5_detail_place,flow/detail_place.tcl)

# Chains are stitched after placement, ahead of the clock tree.
.PHONY: stitch
stitch: $(FLOW_DIR)/6_scan_stitch.odb

$(FLOW_DIR)/6_scan_stitch.odb: $(call stamps,$(FLOW_DIR)/5_detail_place.odb $(SDC) $(SETTINGS) flow/scan_stitch.tcl)
	$(call stage,6_scan_stitch,flow/scan_stitch.tcl)

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

FINAL_TIMING := $(FLOW_DIR)/reports/final.summary.rpt

.PHONY: clock_tree global_route detail_route extract final_timing gds route
clock_tree:   $(FLOW_DIR)/7_clock_tree.odb
global_route: $(FLOW_DIR)/8_global_route.odb
detail_route: $(FLOW_DIR)/final.odb
extract:      $(FLOW_DIR)/final.spef
final_timing: $(FINAL_TIMING)
gds:          $(FLOW_DIR)/final.gds
route:        gds final_picture final_timing

$(FLOW_DIR)/7_clock_tree.odb: $(call stamps,$(FLOW_DIR)/6_scan_stitch.odb $(SDC) $(SETTINGS) $(LAYOUT_HOOKS) \
                                flow/clock_tree.tcl scripts/clock_report.tcl) $(FAST_STAMP)
	$(call stage,7_clock_tree,flow/clock_tree.tcl)

$(FLOW_DIR)/8_global_route.odb: $(call stamps,$(FLOW_DIR)/7_clock_tree.odb $(SDC) $(SETTINGS) flow/global_route.tcl) $(FAST_STAMP)
	$(call stage,8_global_route,flow/global_route.tcl)

$(FLOW_DIR)/final.odb: $(call stamps,$(FLOW_DIR)/8_global_route.odb $(SDC) $(SETTINGS) flow/detail_route.tcl) $(FAST_STAMP)
	$(call stage,9_detail_route,flow/detail_route.tcl)

# The routed DEF is extracted in the open tool, as sign-off extracts it, into
# a nominal SPEF and one for each corner. The final timing reads those.
$(FLOW_DIR)/final.spef: $(call stamps,$(FLOW_DIR)/final.def $(SETTINGS) scripts/extract.tcl)
	@mkdir -p $(LOG_DIR)
	EXTRACT_DEF=$(FLOW_DIR)/final.def $(call view,scripts/extract.tcl,$(LOG_DIR)/extract.log)

$(foreach corner,slow typ fast,$(FLOW_DIR)/final_$(corner).spef): $(FLOW_DIR)/final.spef ;

$(FINAL_TIMING): $(call stamps,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(SDC) $(SETTINGS) \
                   flow/final_timing.tcl scripts/clock_report.tcl) $(FAST_STAMP)
	$(call stage,10_final_timing,flow/final_timing.tcl)

$(FLOW_DIR)/final.gds: $(call stamps,$(FLOW_DIR)/final.def scripts/merge_gds.py) $(GDS_STAMP)
	@mkdir -p $(LOG_DIR)
	$(call stream,scripts/merge_gds.py,$(FLOW_DIR)/final.def,$@,$(LOG_DIR)/gds.log)

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

# ------------------------------------------------------------------------------
# Parasitics and slack of the flow against sign-off's extraction
# ------------------------------------------------------------------------------

# The routed stages are read as they stand and are never remade here. The
# global routes are timed in one session, the detailed routes with both
# extractions in a second, which prints the tables.
CORRELATE_DIR      ?= $(FLOW_DIR)/correlate
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)/parasitics

.PHONY: correlate
correlate:
	@mkdir -p $(CORRELATE_DIR)
	CORRELATE_STEP=route CORRELATE_DIR=$(CORRELATE_DIR) SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) \
	    $(call layout,scripts/correlate.tcl,$(CORRELATE_DIR)/route.log)
	CORRELATE_STEP=final CORRELATE_DIR=$(CORRELATE_DIR) SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) \
	    $(call layout,scripts/correlate.tcl,$(CORRELATE_DIR)/final.log)
	@cat $(CORRELATE_DIR)/correlation.rpt

# ------------------------------------------------------------------------------
# Picture and floorplan check
# ------------------------------------------------------------------------------

PICTURE := $(FLOW_DIR)/reports/5_detail_place.png

FINAL_PICTURE := $(FLOW_DIR)/reports/final.png

.PHONY: picture final_picture
picture:       $(PICTURE)
final_picture: $(FINAL_PICTURE)

$(PICTURE): $(call stamps,$(FLOW_DIR)/5_detail_place.def flow/picture.tcl)
	@mkdir -p $(LOG_DIR)
	PICTURE_DEF=$(FLOW_DIR)/5_detail_place.def PICTURE_PNG=$@ $(call view,flow/picture.tcl,$(LOG_DIR)/picture.log)

$(FINAL_PICTURE): $(call stamps,$(FLOW_DIR)/final.def flow/picture.tcl)
	@mkdir -p $(LOG_DIR)
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ $(call view,flow/picture.tcl,$(LOG_DIR)/final_picture.log)

CHECK_DEF    ?= $(FLOW_DIR)/5_detail_place.def
BROKEN_DEF   := $(FLOW_DIR)/broken/5_detail_place.def

.PHONY: check-floorplan check-floorplan-broken
check-floorplan: $(CHECK_DEF)
	@mkdir -p $(LOG_DIR)
	CHECK_DEF=$(CHECK_DEF) $(call view,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan.log)
	@grep -E '^(PASS|FAIL)' $(LOG_DIR)/check_floorplan.log

# A copy with one ring bank turned and one result pin moved to the west edge
# must fail the check.
check-floorplan-broken: $(FLOW_DIR)/5_detail_place.def
	@mkdir -p $(dir $(BROKEN_DEF)) $(LOG_DIR)
	sed -e '/ u_ring0\/u_macro /s/ N + HALO/ FS + HALO/' \
	    -e '/^ *- res_tvalid /,/;/s/PLACED ( [0-9]* \([0-9]*\) )/PLACED ( 0 \1 )/' $< > $(BROKEN_DEF)
	@if CHECK_DEF=$(BROKEN_DEF) $(call view_status,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan_broken.log); then \
	    echo "check_floorplan passed a broken floorplan"; exit 1; \
	fi
	@grep -E '^FAIL' $(LOG_DIR)/check_floorplan_broken.log
	@echo "check_floorplan failed on the broken copy, as it must"

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

EQUIV_NETLIST ?= $(FLOW_DIR)/4_global_place.v
EQUIV_DIR     := $(BUILD)/equiv

.PHONY: equiv equiv-broken
equiv: $(EQUIV_NETLIST)
	$(call equivalence,$(EQUIV_NETLIST),$(EQUIV_DIR)/placed)

# A copy with one NAND turned into a NOR must fail the proof as a difference
# (exit 1), not as a netlist that cannot be read.
equiv-broken: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	sed -e '0,/ sg13g2_nand2_1 \\u_result_packer/s// sg13g2_nor2_1 \\u_result_packer/' $< > $(EQUIV_DIR)/broken.v
	@if $(call equivalence,$(EQUIV_DIR)/broken.v,$(EQUIV_DIR)/broken) > $(EQUIV_DIR)/broken.log 2>&1; then \
	    echo "the equivalence check passed a broken netlist"; exit 1; \
	fi
	@tail -3 $(EQUIV_DIR)/broken.log
	@grep -q 'FAIL (exit 1)' $(EQUIV_DIR)/broken.log || { echo "the broken copy did not fail as a difference"; exit 1; }
	@echo "the equivalence check failed on the broken copy, as it must"

# ------------------------------------------------------------------------------
# Scan shift, unknowns after reset and starting utilization
# ------------------------------------------------------------------------------

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)

SCAN_NETLIST   ?= $(FLOW_DIR)/6_scan_stitch.v
XCHECK_NETLIST ?= $(NETLIST)
UTIL_DEF       ?= $(FLOW_DIR)/1_floorplan.def
SCAN_DIR       := $(BUILD)/scan
XCHECK_DIR     := $(BUILD)/xcheck

$(FLOW_DIR)/6_scan_stitch.v: $(FLOW_DIR)/6_scan_stitch.odb ;

# The bench finds each chain's length itself, and the lengths must add up to
# the netlist's count of scan flops.
# $(call scan_shift,NETLIST,LOG)
scan_shift = $(call simulate,scan_shift_tb,$(CELL_MODELS) $(1) tb/scan_shift_tb.sv,$(2),+flops=$$(grep -cE '^ *sg13g2_sdf' $(1)))

# $(call xcheck_run,FILES,LOG) and $(call xcheck_lines,LOG)
xcheck_run   = $(call simulate,xcheck_tb,$(CELL_MODELS) $(1) tb/xcheck_tb.sv,$(2))
xcheck_lines = grep -E '^(known|unjudged|UNKNOWN|XCHECK)' $(1) || tail -20 $(1)

.PHONY: scan-sim scan-sim-broken xcheck xcheck-broken utilization
scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	$(call scan_shift,$<,$(SCAN_DIR)/scan_sim.log) || { tail -30 $(SCAN_DIR)/scan_sim.log; exit 1; }
	@grep -E '^(PASS|FAIL|SCAN)' $(SCAN_DIR)/scan_sim.log
	@grep -qx 'SCAN PASS' $(SCAN_DIR)/scan_sim.log

# A copy in which one scan flop takes its scan data from another chain's
# input must fail.
scan-sim-broken: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	awk '/\.SCD\(/ && ++count == 3000 { sub(/\.SCD\([^)]*\)/, ".SCD(scan_in[0])") } 1' $< > $(SCAN_DIR)/broken.v
	@if cmp -s $< $(SCAN_DIR)/broken.v; then echo "no scan data pin was changed in the copy of $<"; exit 1; fi
	@if $(call scan_shift,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/scan_sim_broken.log); then \
	    echo "the scan shift check passed a broken chain"; exit 1; \
	fi
	@grep -E '^(FAIL|SCAN)' $(SCAN_DIR)/scan_sim_broken.log
	@grep -qx 'SCAN FAIL' $(SCAN_DIR)/scan_sim_broken.log || { echo "the broken copy did not fail on its chains"; exit 1; }
	@echo "the scan shift check failed on the broken copy, as it must"

# The RTL and the netlist both run, and both must pass.
xcheck: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_run,$(RTL_LIST),$(XCHECK_DIR)/rtl.log); rtl=$$?; \
	 $(call xcheck_run,$<,$(XCHECK_DIR)/netlist.log); netlist=$$?; \
	 echo "RTL"; $(call xcheck_lines,$(XCHECK_DIR)/rtl.log); \
	 echo "netlist $<"; $(call xcheck_lines,$(XCHECK_DIR)/netlist.log); \
	 [ $$rtl$$netlist = 00 ] && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/rtl.log && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/netlist.log

# A copy of the netlist whose res_tvalid flop has lost its reset must fail,
# and on res_tvalid.
xcheck-broken: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	sed -e "/ res_tvalid\$$_DFF/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" $< > $(XCHECK_DIR)/broken.v
	@if cmp -s $< $(XCHECK_DIR)/broken.v; then echo "no reset of res_tvalid was removed in the copy of $<"; exit 1; fi
	@if $(call xcheck_run,$(XCHECK_DIR)/broken.v,$(XCHECK_DIR)/broken.log); then \
	    echo "the reset check passed a broken netlist"; exit 1; \
	fi
	@$(call xcheck_lines,$(XCHECK_DIR)/broken.log)
	@grep -q '^UNKNOWN  res_tvalid ' $(XCHECK_DIR)/broken.log || { echo "the broken copy did not fail on res_tvalid"; exit 1; }
	@echo "the reset check failed on the broken copy, as it must"

utilization: $(NETLIST) $(UTIL_DEF)
	@mkdir -p $(LOG_DIR)
	UTIL_DEF=$(UTIL_DEF) $(call view,scripts/utilization.tcl,$(LOG_DIR)/utilization.log)
	@grep -E '^(standard cell|macro|core|starting|PASS|FAIL)' $(LOG_DIR)/utilization.log

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Bench, coverage and mutants on the RTL; the flow through detailed placement,
# which stops on an unconstrained endpoint, an unmatched constraint or an
# unconnected supply; the proof of the placed netlist; the early sign-off run
# on the placed DEF; and the floorplan and scan check, with its broken copy.
# The floorplan check needs legal placement, so the flow goes one stage past
# global placement.
.PHONY: ci
ci:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_rtl
	$(MAKE) detail_place
	$(MAKE) equiv equiv-broken EQUIV_NETLIST=$(FLOW_DIR)/5_detail_place.v
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(FLOW_DIR)/5_detail_place.def --out $(BUILD)/signoff/ci_early
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/5_detail_place.def
	$(MAKE) check-floorplan-broken

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, abstract LEF, a Liberty view for each corner, netlist, parasitics and
# the constraints of both modes, in one folder for chip integration.
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff
handoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)/sdc $(LOG_DIR)
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/sdc/
	grep -v '^set_driving_cell' constraints/common.sdc > $(HANDOFF_DIR)/sdc/common.sdc
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_DIR)/sdc/func.sdc \
	        $(call layout,flow/handoff.tcl,$(LOG_DIR)/handoff_$$corner.log) || exit 1; \
	done
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/mirandela.gds
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/mirandela.v
	cp $(FLOW_DIR)/final.spef $(HANDOFF_DIR)/mirandela.spef
	cp constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every level from the sources to GDS, the whole sign-off run, and the
# project's own checks on the final netlist and layout. Each part runs even
# when one before it fails, and the target fails if any part failed.
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)

.PHONY: signoff
signoff:
	$(MAKE) route stitch
	@status=0; \
	 $(SIGNOFF) run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) || status=1; \
	 $(MAKE) scan-sim SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	 $(MAKE) scan-sim-broken SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	 $(MAKE) xcheck xcheck-broken || status=1; \
	 $(MAKE) utilization || status=1; \
	 $(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/final.def || status=1; \
	 exit $$status

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

.PHONY: versions clean
versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(HASH_DIR)
