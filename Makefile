# ==============================================================================
# Makefile : synthesis and layout of Mirandela-GTD
# ==============================================================================

include tools/tools.mk

.DEFAULT_GOAL := place

DESIGN    := mirandela

# A speed grade is the ECO 2 revision built again from synthesis at a faster
# core clock, in a build folder of its own, with its own description,
# functional constraints and settings: make GRADE=150 ... (grade/README.rst).
# A derivative of a grade (150_pp512: the ping-pong in two 512 x 64 SRAMs)
# is built the same way, from the grade's sources with ECO 3 and a patch of
# its own, and with its own SRAMs and settings on top of the grade's.
GRADE ?=
GRADES := 150
DERIVATIVES := 150_pp512
GRADE_LEVELS := $(foreach grade,$(GRADES),$(DESIGN)_$(grade))
GRADE_ECO_LEVELS := $(foreach grade,$(GRADES),$(DESIGN)_$(grade)_eco3)
DERIVATIVE_LEVELS := $(foreach derivative,$(DERIVATIVES),$(DESIGN)_$(derivative))
ifneq ($(filter-out $(GRADES) $(DERIVATIVES),$(GRADE)),)
$(error GRADE=$(GRADE) is not one of the grades or derivatives: $(GRADES) $(DERIVATIVES))
endif

# The grade that a derivative stands on: the name's first part
grade_base = $(firstword $(subst _, ,$(1)))
DERIVATIVE := $(filter $(DERIVATIVES),$(GRADE))

BUILD     := $(if $(GRADE),build/g$(GRADE),build)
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
srams_of  = RM_IHPSG13_2P_256x32_c2_bm_bist \
            $(if $(filter $(DERIVATIVES),$(1)),RM_IHPSG13_1P_512x64_c2_bm_bist,RM_IHPSG13_1P_256x64_c2_bm_bist)
SRAMS     := $(call srams_of,$(GRADE))

# Views come from the flow platform where it has them, as sign-off reads them,
# and from the kit otherwise. The SRAMs' timing views come from the kit,
# because the platform's copy of the single-port view gives its outputs a
# load limit of 6.4e-14 pF, which no net meets.
view_of = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2) $(KIT)/$(3)/$(1)/$(2)))

# $(call sram_lefs,SRAMS) and $(call sram_libs,SRAMS,CORNER)
sram_lefs = $(foreach sram,$(1),$(call view_of,lef,$(sram).lef,sg13g2_sram))
sram_libs = $(foreach sram,$(1),$(KIT)/sg13g2_sram/lib/$(sram)_$(2).lib)
sram_gds  = $(foreach sram,$(1),$(call view_of,gds,$(sram).gds,sg13g2_sram))

CELL_SLOW_LIB := $(call view_of,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
CELL_FAST_LIB := $(call view_of,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell)
CELL_TYP_LIB  := $(call view_of,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell)

export TECH_LEF  := $(call view_of,lef,sg13g2_tech.lef,sg13g2_stdcell)
export CELL_LEF  := $(call view_of,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
export SRAM_LEFS := $(call sram_lefs,$(SRAMS))
export SLOW_LIBS := $(CELL_SLOW_LIB) $(call sram_libs,$(SRAMS),slow_1p08V_125C)
export FAST_LIBS := $(CELL_FAST_LIB) $(call sram_libs,$(SRAMS),fast_1p32V_m55C)
export TYP_LIBS  := $(CELL_TYP_LIB) $(call sram_libs,$(SRAMS),typ_1p20V_25C)
export RC_TCL    := $(PLATFORM)/setRC.tcl
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules

# Layout for the GDS: the cells' and SRAMs' own GDS, and the platform's
# layer map for the routed DEF.
export CELL_GDS  := $(call view_of,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
export SRAM_GDS  := $(call sram_gds,$(SRAMS))
export LAYER_MAP := $(PLATFORM)/sg13g2.map

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

DESIGN_JSON := $(if $(GRADE),grade/design_$(GRADE).json,design.json)
RTL_LIST    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_MAIN    := $(if $(GRADE),constraints/func_$(GRADE).sdc,constraints/func.sdc)
SDC         := $(SDC_MAIN) constraints/shift.sdc constraints/common.sdc
SETTINGS    := flow/settings.tcl $(if $(DERIVATIVE),flow/settings_$(call grade_base,$(GRADE)).tcl) \
               $(if $(GRADE),flow/settings_$(GRADE).tcl)

export RTL             := $(RTL_LIST)
export SDC_FUNC        := $(SDC_MAIN)
export GRADE_SETTINGS  := $(if $(GRADE),flow/settings_$(GRADE).tcl)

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

# The views read and the tools' versions are inputs of every step too. Their
# text goes through a file of the shell's own, since CI makes several levels
# side by side.
KIT_STAMP := $(HASH_DIR)/kit.md5

$(KIT_STAMP): FORCE
	@mkdir -p $(@D)
	@{ echo $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SLOW_LIBS) $(RC_TCL); $(TOOL_VERSIONS); } > $@.$$$$ 2>&1; \
	 md5sum < $@.$$$$ | cmp -s - $@ || md5sum < $@.$$$$ > $@; \
	 rm -f $@.$$$$

# The fast views are read from the clock tree on, and the layouts and the
# stream tool only by the GDS, so each has a stamp of its own.
FAST_STAMP := $(HASH_DIR)/kit_fast.md5
GDS_STAMP  := $(HASH_DIR)/kit_gds.md5

$(FAST_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(FAST_LIBS) | md5sum | cmp -s - $@ || echo $(FAST_LIBS) | md5sum > $@

$(GDS_STAMP): FORCE
	@mkdir -p $(@D)
	@{ echo $(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP); $(GDS_VERSION); } > $@.$$$$ 2>&1; \
	 md5sum < $@.$$$$ | cmp -s - $@ || md5sum < $@.$$$$ > $@; \
	 rm -f $@.$$$$

.PHONY: FORCE
FORCE:

.SECONDARY:
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(call stamps,$(RTL_LIST) $(DESIGN_JSON) $(SDC) $(SYNTH_SCRIPT)) $(KIT_STAMP)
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

$(FLOW_DIR)/5_detail_place.odb: $(call stamps,$(FLOW_DIR)/4_global_place.odb $(SDC) $(SETTINGS) flow/detail_place.tcl \
                                  $(if $(GRADE),flow/spares.tcl))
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
                                flow/clock_tree.tcl flow/hold_branches.tcl scripts/clock_report.tcl \
                                $(if $(GRADE),,flow/eco_headroom.tcl)) $(FAST_STAMP)
	$(call stage,7_clock_tree,flow/clock_tree.tcl)

$(FLOW_DIR)/8_global_route.odb: $(call stamps,$(FLOW_DIR)/7_clock_tree.odb $(SDC) $(SETTINGS) flow/global_route.tcl \
                                  flow/hold_branches.tcl) $(FAST_STAMP)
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

# Worst setup paths of a stage by class: make paths PATHS_STAGE=5_detail_place
PATHS_STAGE ?= 5_detail_place

.PHONY: paths
paths: $(FLOW_DIR)/$(PATHS_STAGE).odb
	PATHS_STAGE=$(PATHS_STAGE) PATHS_REPORT=$(FLOW_DIR)/reports/$(PATHS_STAGE).classes.rpt \
	    $(call layout,scripts/path_classes.tcl,$(LOG_DIR)/paths_$(PATHS_STAGE).log)
	@cat $(FLOW_DIR)/reports/$(PATHS_STAGE).classes.rpt

# Routing demand of the global route by tile, from its guides, with a
# picture (runs/grade_150_congestion.png compares two outlines):
# make congestion-map
CONGESTION_STAGE ?= 8_global_route

.PHONY: congestion-map
congestion-map: $(FLOW_DIR)/$(CONGESTION_STAGE).odb
	GUIDE_ODB=$< GUIDE_OUT=$(FLOW_DIR)/$(CONGESTION_STAGE).guide \
	    $(call layout,scripts/write_guides.tcl,$(LOG_DIR)/guides_$(CONGESTION_STAGE).log)
	python3 -B scripts/congestion_map.py --guide $(FLOW_DIR)/$(CONGESTION_STAGE).guide \
	    --def $(FLOW_DIR)/$(CONGESTION_STAGE).def --label $(CONGESTION_STAGE) \
	    --ppm $(FLOW_DIR)/reports/$(CONGESTION_STAGE).congestion.ppm \
	    --report $(FLOW_DIR)/reports/$(CONGESTION_STAGE).congestion.rpt
	convert $(FLOW_DIR)/reports/$(CONGESTION_STAGE).congestion.ppm -scale 400% \
	    $(FLOW_DIR)/reports/$(CONGESTION_STAGE).congestion.png

# Hold cells of the routed layout, each with the setup slack through it, on
# the sign-off run's extraction: a cell on a stem shared with a path under
# HOLD_SETUP_THRESHOLD fails the report.
HOLD_SETUP_THRESHOLD ?= 1.0
HOLD_PARASITICS      ?= build/signoff/$(DESIGN)$(if $(GRADE),_$(GRADE))/parasitics

.PHONY: hold-report
hold-report:
	@mkdir -p $(FLOW_DIR)/reports $(LOG_DIR)
	@HOLD_LAYOUT=$(FLOW_DIR)/final.def HOLD_SLOW_SPEF=$(HOLD_PARASITICS)/slow_1p08V_125C.spef \
	 HOLD_FAST_SPEF=$(HOLD_PARASITICS)/fast_1p32V_m40C.spef HOLD_SDC=$(SDC_MAIN) \
	 HOLD_SETUP_THRESHOLD=$(HOLD_SETUP_THRESHOLD) HOLD_REPORT=$(FLOW_DIR)/reports/hold_cells.rpt \
	    $(call view_status,scripts/hold_report.tcl,$(LOG_DIR)/hold_report.log); status=$$?; \
	 grep -E '^(PASS|FAIL|class|branch|tight|shared|unconstrained|worst|the same)' $(FLOW_DIR)/reports/hold_cells.rpt; \
	 exit $$status

# A copy of the fast extraction without the ring read net of u_ring0's
# B_DOUT[0] must fail the report on that net.
HOLD_BROKEN := $(FLOW_DIR)/broken

.PHONY: hold-report-broken
hold-report-broken:
	@mkdir -p $(HOLD_BROKEN) $(LOG_DIR)
	awk -v inst=u_ring0/u_macro -v pin='B_DOUT[0]' ' \
	    /^\*NAME_MAP/ { map = 1 } \
	    /^\*D_NET/ { map = 0; block = ""; hit = 0 } \
	    map && $$2 == inst { inst = $$1 } \
	    /^\*D_NET/, /^\*END/ { \
	        block = block $$0 "\n"; if ($$1 == "*I" && $$2 == inst ":" pin) hit = 1; \
	        if ($$1 == "*END") { if (hit) dropped++; else printf "%s", block } \
	        next } \
	    { print } \
	    END { exit dropped != 1 }' \
	    $(HOLD_PARASITICS)/fast_1p32V_m40C.spef > $(HOLD_BROKEN)/fast_1p32V_m40C.spef
	@if HOLD_LAYOUT=$(FLOW_DIR)/final.def HOLD_SLOW_SPEF=$(HOLD_PARASITICS)/slow_1p08V_125C.spef \
	    HOLD_FAST_SPEF=$(HOLD_BROKEN)/fast_1p32V_m40C.spef HOLD_SDC=$(SDC_MAIN) \
	    HOLD_REPORT=$(HOLD_BROKEN)/hold_cells.rpt \
	    $(call view_status,scripts/hold_report.tcl,$(LOG_DIR)/hold_report_broken.log); then \
	    echo "the hold report passed a broken extraction"; exit 1; \
	fi
	@cat $(HOLD_BROKEN)/hold_cells.rpt
	@grep -q '^[^ ]* *u_ring0/u_macro/B_DOUT\[0\] *fast$$' $(HOLD_BROKEN)/hold_cells.rpt \
	    || { echo "the broken copy did not fail on the ring read net"; exit 1; }
	@echo "the hold report failed on the broken copy, as it must"

include eco/eco.mk
include grade/grade.mk
include scripts/sram_check.mk
include scripts/gate_activity.mk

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

# A copy with one NAND turned into a NOR must fail the proof, as a difference
# (exit 1) or as a search that ends without an answer (exit 2), and not as a
# netlist or job that cannot be read. On the base of release 1.6 the search
# ends without an answer, since it finds no relation between the registers
# of the broken copy and the RTL's.
equiv-broken: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	sed -e '0,/ sg13g2_nand2_1 \\u_result_packer/s// sg13g2_nor2_1 \\u_result_packer/' $< > $(EQUIV_DIR)/broken.v
	@if $(call equivalence,$(EQUIV_DIR)/broken.v,$(EQUIV_DIR)/broken) > $(EQUIV_DIR)/broken.log 2>&1; then \
	    echo "the equivalence check passed a broken netlist"; exit 1; \
	fi
	@tail -3 $(EQUIV_DIR)/broken.log
	@grep -qE 'FAIL \(exit [12]\)' $(EQUIV_DIR)/broken.log || { echo "the broken copy was refused, not judged"; exit 1; }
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
XCHECK_RTL     ?= $(RTL_LIST)
UTIL_NETLIST   ?= $(NETLIST)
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

# A copy in which the test enable of one of the packer's FIFO-entry clock
# gates is tied low must fail: that entry's flops get no shift clock.
SCAN_GATE_BROKEN ?= u_result_packer/g_fifo_entry[3]

.PHONY: scan-sim-gate-broken
scan-sim-gate-broken: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	awk '/^ *sg13g2_slgcp_1 / && index($$2, "$(SCAN_GATE_BROKEN)") && !done { inside = 1 } \
	     inside && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); inside = 0; done = 1 } 1' $< > $(SCAN_DIR)/gate_broken.v
	@if cmp -s $< $(SCAN_DIR)/gate_broken.v; then echo "no clock gate's test enable was tied low in the copy of $<"; exit 1; fi
	@diff $< $(SCAN_DIR)/gate_broken.v | grep '^>' || true
	@if $(call scan_shift,$(SCAN_DIR)/gate_broken.v,$(SCAN_DIR)/scan_sim_gate_broken.log); then \
	    echo "the scan shift check passed a netlist with a clock gate closed in shift"; exit 1; \
	fi
	@grep -E '^(FAIL|SCAN)' $(SCAN_DIR)/scan_sim_gate_broken.log | head -5
	@grep -qx 'SCAN FAIL' $(SCAN_DIR)/scan_sim_gate_broken.log || { echo "the broken copy did not fail on its chains"; exit 1; }
	@echo "the scan shift check failed with a gate's test enable tied low, as it must"

# The RTL and the netlist both run, and both must pass.
xcheck: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_run,$(XCHECK_RTL),$(XCHECK_DIR)/rtl.log); rtl=$$?; \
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

# ------------------------------------------------------------------------------
# Region sums around an abort
# ------------------------------------------------------------------------------

# A unit test of the statistics on a level's RTL (tb/unit/region_flush_tb.sv):
# after a flush that cuts a region row off behind a group of each region, the
# next region row's snapshot must hold its own pixels alone. The copy whose
# region 6 keeps a group that arrives with the flush, as the surviving mutant
# of the grade and the derivative has it, must fail on region 6. Levels from
# ECO 2 on give the unit a region mask, held at zero.
REGION_RTL ?= $(RTL_LIST)
REGION_DIR ?= $(BUILD)/unit
region_files      = $(filter %/mirandela_pkg.sv %/clock_gate.sv,$(1)) $(2)
region_flush_run  = $(call simulate,region_flush_tb,$(wordlist 1,2,$(CELL_MODELS)) $(1) tb/unit/region_flush_tb.sv,$(2),\
                        $$(grep -q in_mask $(3) && echo -DREGION_MASK))
region_flush_lines = grep -E '^(FAIL|region rows|REGION FLUSH)' $(1) || tail -20 $(1)
REGION_STATS = $(filter %/region_stats.sv,$(REGION_RTL))

.PHONY: region-flush region-flush-broken
region-flush: $(REGION_RTL) tb/unit/region_flush_tb.sv
	@mkdir -p $(REGION_DIR)
	@$(call region_flush_run,$(call region_files,$(REGION_RTL),$(REGION_STATS)),$(REGION_DIR)/region_flush.log,$(REGION_STATS)); \
	 status=$$?; $(call region_flush_lines,$(REGION_DIR)/region_flush.log); \
	 [ $$status = 0 ] && grep -qx 'REGION FLUSH PASS' $(REGION_DIR)/region_flush.log

region-flush-broken: $(REGION_RTL) tb/unit/region_flush_tb.sv
	@mkdir -p $(REGION_DIR)
	sed -e "s/^\( *assign hit *= group_valid && group_region == 3'(k) && \)!flush;/\1!(flush \&\& k != 6);/" \
	    $(REGION_STATS) > $(REGION_DIR)/region_stats_broken.sv
	@if cmp -s $(REGION_STATS) $(REGION_DIR)/region_stats_broken.sv; then echo "the broken copy's hit was not changed"; exit 1; fi
	@$(call region_flush_run,$(call region_files,$(REGION_RTL),$(REGION_DIR)/region_stats_broken.sv),$(REGION_DIR)/region_flush_broken.log,$(REGION_STATS)); \
	 $(call region_flush_lines,$(REGION_DIR)/region_flush_broken.log)
	@if grep -qx 'REGION FLUSH PASS' $(REGION_DIR)/region_flush_broken.log; then \
	    echo "the region flush test passed a copy whose region 6 ignores the flush"; exit 1; fi
	@grep -q '^FAIL row [0-9]* region 6:' $(REGION_DIR)/region_flush_broken.log \
	    || { echo "the broken copy did not fail on region 6"; exit 1; }
	@echo "the region flush test failed on the broken copy, as it must"

# ------------------------------------------------------------------------------
# Configuration check
# ------------------------------------------------------------------------------

# A unit test of the tolerance parser on a level's RTL (tb/unit/config_check_tb.sv):
# the code of every configuration, the wrapping maps of code 5 among them,
# against the reference model's check. The broken copy leaves code 5 out, as
# the parser did before it had the wrap check, and must fail on the maps
# that wrap. Levels from the grade on give the parser a scan enable.
CONFIG_RTL ?= $(RTL_LIST)
CONFIG_DIR ?= $(BUILD)/unit
CONFIG_PARSER = $(filter %/tol_parser.sv,$(CONFIG_RTL))
config_check_run   = $(call simulate,config_check_tb,$(wordlist 1,2,$(CELL_MODELS)) tb/gtd_model_pkg.sv \
                         $(filter %/clock_gate.sv,$(CONFIG_RTL)) $(1) tb/unit/config_check_tb.sv,$(2),\
                         $$(grep -q scan_en $(CONFIG_PARSER) && echo -DPARSER_SCAN_EN))
config_check_lines = grep -E '^(FAIL|maps checked|[0-9]+ mismatches|CONFIG CHECK)' $(1) || tail -20 $(1)

.PHONY: config-check config-check-broken
config-check: $(CONFIG_RTL) tb/gtd_model_pkg.sv tb/unit/config_check_tb.sv
	@mkdir -p $(CONFIG_DIR)
	@$(call config_check_run,$(CONFIG_PARSER),$(CONFIG_DIR)/config_check.log); \
	 status=$$?; $(call config_check_lines,$(CONFIG_DIR)/config_check.log); \
	 [ $$status = 0 ] && [ "$$(tail -1 $(CONFIG_DIR)/config_check.log)" = 'CONFIG CHECK PASS' ]

config-check-broken: $(CONFIG_RTL) tb/gtd_model_pkg.sv tb/unit/config_check_tb.sv
	@mkdir -p $(CONFIG_DIR)
	sed -e 's/^\( *end else if (\)wrap_found\() begin\)/\11'"'"'b0\2/' $(CONFIG_PARSER) > $(CONFIG_DIR)/tol_parser_broken.sv
	@if cmp -s $(CONFIG_PARSER) $(CONFIG_DIR)/tol_parser_broken.sv; then echo "the broken copy's code 5 was not removed"; exit 1; fi
	@$(call config_check_run,$(CONFIG_DIR)/tol_parser_broken.sv,$(CONFIG_DIR)/config_check_broken.log); \
	 $(call config_check_lines,$(CONFIG_DIR)/config_check_broken.log)
	@if grep -qx 'CONFIG CHECK PASS' $(CONFIG_DIR)/config_check_broken.log; then \
	    echo "the configuration check test passed a copy without code 5"; exit 1; fi
	@grep -q '^FAIL .*: code 0, expected 5' $(CONFIG_DIR)/config_check_broken.log \
	    || { echo "the broken copy did not fail on a map that wraps"; exit 1; }
	@echo "the configuration check test failed on the copy without code 5, as it must"

# ------------------------------------------------------------------------------
# ISP resets and wrapping maps at the ports
# ------------------------------------------------------------------------------

# A testbench of the whole block on a level's RTL and its own model and
# stimulus packages (tb/unit/port_defects_tb.sv): ISP reset pulses of any
# width give one abort record each and a clean restart, maps that wrap give
# error code 5 and leave the next stripe intact, a start of stripe taken any
# number of cycles after the restart configuration's last beat starts the
# restart stripe, a configuration whose last beat was taken before a further
# ISP reset fell is cleared by its abort while a restart configuration taken
# after the fall is kept, and live_tready follows a core reset alone at
# isp_clk edges, with pulses of rst_n of any width clearing the live FIFO on
# both sides. The broken copies are the block before those fixes: the core's
# synchronizer of the ISP reset on the pin, the parser without code 5, the
# parser that ends the dropping only once the wrap check is done, the parser
# that keeps a configuration taken before the fall, the write side cleared at
# once by rst_n, and the write side's synchronizer without the hold of a
# short pulse; and one that clears a configuration taken after the fall.
PORT_RTL   ?= $(RTL_LIST)
PORT_DIR   ?= $(BUILD)/unit
PORT_CLK   ?= $(if $(GRADE),6.666,7.518)
PORT_TESTS := short_isp_reset wrap_x wrap_y_row wrap_y_rows restart_sos second_reset core_reset_ready
PORT_TOP    = $(filter %/mirandela.sv,$(PORT_RTL))
PORT_PARSER = $(filter %/tol_parser.sv,$(PORT_RTL))
PORT_TB     = $(dir $(PORT_TOP))../tb
# $(call port_run,RTL FILES,TEST,LOG)
port_run   = $(call simulate,port_defects_tb,$(CELL_MODELS) $(PORT_TB)/gtd_model_pkg.sv $(PORT_TB)/gtd_stim_pkg.sv \
                 $(1) tb/unit/port_defects_tb.sv,$(3),+test=$(2) +clk_ns=$(PORT_CLK) +isp_ns=6.666)
port_lines = grep -E '^(FAIL|abort records|restart stripes|stripes after|PORT TEST)' $(1) | head -8 || tail -20 $(1)
port_pass  = [ "$$(tail -1 $(1))" = 'PORT TEST PASS' ]
# $(call port_broken,SOURCE,COPY,SED SCRIPT,WHAT): makes COPY and fails unless it differs
port_broken = sed -e $(3) $(1) > $(2) && if cmp -s $(1) $(2); then echo "the broken copy $(4) was not made"; exit 1; fi
# $(call port_must_fail,RTL FILES,TEST,LOG,WHAT)
port_must_fail = $(call port_run,$(1),$(2),$(3)); echo "$(2) on $(4):"; $(call port_lines,$(3)); \
                 if $(call port_pass,$(3)); then echo "$(2) passed $(4)"; exit 1; fi

.PHONY: port-defects port-defects-broken live-ready-check
port-defects: $(PORT_RTL) tb/unit/port_defects_tb.sv
	@mkdir -p $(PORT_DIR)
	@status=0; \
	 for test in $(PORT_TESTS); do \
	    $(call port_run,$(PORT_RTL),$$test,$(PORT_DIR)/port_$$test.log); \
	    echo "$$test:"; $(call port_lines,$(PORT_DIR)/port_$$test.log); \
	    $(call port_pass,$(PORT_DIR)/port_$$test.log) || status=1; \
	 done; \
	 exit $$status

port-defects-broken: $(PORT_RTL) tb/unit/port_defects_tb.sv
	@mkdir -p $(PORT_DIR)
	@$(call port_broken,$(PORT_TOP),$(PORT_DIR)/mirandela_broken.sv,'s/^\( *\.d *(\)fifo_rd_rst_n\()\)/\1isp_rst_n\2/',with the abort on the pin)
	@$(call port_broken,$(PORT_PARSER),$(PORT_DIR)/tol_parser_broken.sv,'s/^\( *end else if (\)wrap_found\() begin\)/\11'"'"'b0\2/',without code 5)
	@$(call port_broken,$(PORT_PARSER),$(PORT_DIR)/tol_parser_late.sv,'s/^\( *assign restart_wait *= \).*;/\11'"'"'b0;/; s/^\( *end else if (\)restart_head\() begin\)/\1config_accept\2/',that ends the dropping after the check)
	@$(call port_broken,$(PORT_PARSER),$(PORT_DIR)/tol_parser_kept.sv,'s/^\( *assign \(head\|skid\)_before = \).*;/\11'"'"'b0;/',that keeps a configuration taken before the fall)
	@$(call port_broken,$(PORT_PARSER),$(PORT_DIR)/tol_parser_cleared.sv,'s/(restart_all && \(head\|skid\)_age\[1\])/restart_all/',that clears one taken after the fall)
	@$(call port_broken,$(PORT_TOP),$(PORT_DIR)/mirandela_async.sv,'s/^\( *assign isp_side_rst_n = test_mode ? either_rst_n : \)isp_clear_n;/\1either_rst_n;/',with the write side cleared at once)
	@$(call port_broken,$(PORT_TOP),$(PORT_DIR)/mirandela_nohold.sv,'s/^\( *\.d *(\)rst_n & core_taken\()\)/\1rst_n\2/; s/^\( *\.rst_in_n *(\)either_rst_n & (core_taken | test_mode)\()\)/\1either_rst_n\2/',without the hold of a short pulse)
	@$(call port_must_fail,$(patsubst $(PORT_TOP),$(PORT_DIR)/mirandela_broken.sv,$(PORT_RTL)),short_isp_reset,$(PORT_DIR)/port_broken_reset.log,the copy whose synchronizer samples the pin)
	@for test in wrap_x wrap_y_row wrap_y_rows; do \
	    $(call port_must_fail,$(patsubst $(PORT_PARSER),$(PORT_DIR)/tol_parser_broken.sv,$(PORT_RTL)),$$test,$(PORT_DIR)/port_broken_$$test.log,the copy without code 5); \
	 done
	@$(call port_must_fail,$(patsubst $(PORT_PARSER),$(PORT_DIR)/tol_parser_late.sv,$(PORT_RTL)),restart_sos,$(PORT_DIR)/port_broken_restart_sos.log,the copy that ends the dropping after the check)
	@$(call port_must_fail,$(patsubst $(PORT_PARSER),$(PORT_DIR)/tol_parser_kept.sv,$(PORT_RTL)),second_reset,$(PORT_DIR)/port_broken_second_kept.log,the copy that keeps a configuration taken before the fall)
	@$(call port_must_fail,$(patsubst $(PORT_PARSER),$(PORT_DIR)/tol_parser_cleared.sv,$(PORT_RTL)),second_reset,$(PORT_DIR)/port_broken_second_cleared.log,the copy that clears one taken after the fall)
	@$(call port_must_fail,$(patsubst $(PORT_TOP),$(PORT_DIR)/mirandela_async.sv,$(PORT_RTL)),core_reset_ready,$(PORT_DIR)/port_broken_ready_async.log,the copy whose write side rst_n clears at once)
	@$(call port_must_fail,$(patsubst $(PORT_TOP),$(PORT_DIR)/mirandela_nohold.sv,$(PORT_RTL)),core_reset_ready,$(PORT_DIR)/port_broken_ready_nohold.log,the copy without the hold of a short pulse)
	@echo "the port tests failed on every broken copy, as they must"

# The core reset test alone
live-ready-check: $(PORT_RTL) tb/unit/port_defects_tb.sv
	@mkdir -p $(PORT_DIR)
	@$(call port_run,$(PORT_RTL),core_reset_ready,$(PORT_DIR)/port_core_reset_ready.log); \
	 $(call port_lines,$(PORT_DIR)/port_core_reset_ready.log); \
	 $(call port_pass,$(PORT_DIR)/port_core_reset_ready.log)

utilization: $(UTIL_NETLIST) $(UTIL_DEF)
	@mkdir -p $(LOG_DIR)
	NETLIST=$(UTIL_NETLIST) UTIL_DEF=$(UTIL_DEF) $(call view,scripts/utilization.tcl,$(LOG_DIR)/utilization.log)
	@grep -E '^(standard cell|macro|core|starting|PASS|FAIL)' $(LOG_DIR)/utilization.log

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Bench, coverage and mutants on the RTL; the flow through detailed placement,
# which stops on an unconstrained endpoint, an unmatched constraint or an
# unconnected supply; the proof of the placed netlist; the early sign-off run
# on the placed DEF; and the floorplan and scan check, with its broken copy.
# The floorplan check needs legal placement, so the flow goes one stage past
# global placement. Each speed grade is placed too, on its own outline, and
# gets its early run, its spare and gate activity checks and the floorplan
# check with the copy off its fixed outline on its placed DEF, and each ECO
# level its early run on its synthesized patched netlist. A derivative is
# placed and checked as a grade is, in a part of its own. The five parts
# run side by side.
CI_PARTS := ci-rtl ci-base ci-grades ci-ecos ci-derivatives

.PHONY: ci $(CI_PARTS)
ci:
	$(MAKE) -j5 --output-sync=target $(CI_PARTS)

ci-rtl:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_rtl
	$(MAKE) region-flush region-flush-broken config-check config-check-broken port-defects port-defects-broken
	$(foreach grade,$(GRADES) $(DERIVATIVES),$(MAKE) GRADE=$(grade) region-flush region-flush-broken \
	    config-check config-check-broken port-defects port-defects-broken &&) true

ci-base:
	$(MAKE) detail_place
	$(MAKE) equiv equiv-broken EQUIV_NETLIST=$(FLOW_DIR)/5_detail_place.v
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(FLOW_DIR)/5_detail_place.def --out $(BUILD)/signoff/ci_early
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/5_detail_place.def
	$(MAKE) check-floorplan-broken

ci-derivatives: $(addprefix ci-grades-,$(DERIVATIVES))

ci-grades: $(addprefix ci-grades-,$(GRADES))

ci-grades-%:
	$(foreach grade,$*,$(MAKE) GRADE=$(grade) detail_place && \
	    $(SIGNOFF) run signoff/$(DESIGN)_$(grade).toml --early build/g$(grade)/flow/5_detail_place.def \
	        --out $(BUILD)/signoff/ci_early_$(grade) && \
	    $(MAKE) GRADE=$(grade) spare-check spare-check-broken spare-check-flop-broken SPARE_DEF=build/g$(grade)/flow/5_detail_place.def && \
	    $(MAKE) GRADE=$(grade) gate-activity gate-activity-broken && \
	    $(MAKE) GRADE=$(grade) check-floorplan CHECK_DEF=build/g$(grade)/flow/5_detail_place.def && \
	    $(MAKE) GRADE=$(grade) check-floorplan-outline-broken &&) true

ci-ecos:
	$(MAKE) $(addsuffix -synth,$(ECO_LEVELS))
	$(foreach level,$(ECO_LEVELS),$(SIGNOFF) run signoff/$(DESIGN)_$(level).toml --early $($(level)_netlist) \
	    --out $(BUILD)/signoff/ci_early_$(level) &&) true
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) eco3-synth && \
	    $(SIGNOFF) run signoff/$(DESIGN)_$(grade)_eco3.toml --early build/g$(grade)/eco3/synth/$(DESIGN).v \
	        --out $(BUILD)/signoff/ci_early_$(grade)_eco3 &&) true

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, abstract LEF and netlist of each level, and at each corner a Liberty
# view, parasitics and the constraints of both modes, in a folder of its own
# under build/handoff. A level is routed in build/flow (the base) or in
# build/ecoN/flow (ECO N), and HANDOFF_LEVELS=mirandela_eco2 builds one.
# The routed results are read as they stand and never remade here, so that
# a hand-off never starts a layout run: their content stamp stands in for
# them as a prerequisite.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LEVELS  ?= $(DESIGN) $(DESIGN)_eco2 $(GRADE_LEVELS) $(GRADE_ECO_LEVELS) $(DERIVATIVE_LEVELS)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_spef.tcl scripts/port_timing.tcl \
                   scripts/pin_table.py

level_flow = $(if $(filter $(DESIGN),$(1)),$(FLOW_DIR),$(if $(filter $(GRADE_ECO_LEVELS),$(1)),$(call grade_eco_flow,$(1)),$(if $(filter $(GRADE_LEVELS) $(DERIVATIVE_LEVELS),$(1)),build/g,$(BUILD)/)$(patsubst $(DESIGN)_%,%,$(1))/flow))
grade_eco_flow = build/g$(call grade_of,$(1))/eco3/flow
grade_of = $(if $(filter $(GRADE_LEVELS) $(DERIVATIVE_LEVELS),$(1)),$(patsubst $(DESIGN)_%,%,$(1)),$(if $(filter $(GRADE_ECO_LEVELS),$(1)),$(patsubst $(DESIGN)_%_eco3,%,$(1))))

# $(call handoff_level,LEVEL) sets the level's folders and inputs.
define handoff_level
$(1)_TARGETS := $(addprefix $(HANDOFF_DIR)/,$(1)/views.txt work/$(1)/measured work/$(1)/routed.md5)
$$($(1)_TARGETS): LEVEL_NAME  := $(1)
$$($(1)_TARGETS): LEVEL_FLOW  := $(call level_flow,$(1))
$$($(1)_TARGETS): LEVEL_VIEWS := $(HANDOFF_DIR)/$(1)
$$($(1)_TARGETS): LEVEL_WORK  := $(HANDOFF_DIR)/work/$(1)
$$($(1)_TARGETS): LEVEL_FUNC  := $(if $(call grade_of,$(1)),func_$(call grade_of,$(1)),func)
$$($(1)_TARGETS): export SRAM_LEFS := $(call sram_lefs,$(call srams_of,$(call grade_of,$(1))))
$$($(1)_TARGETS): export SLOW_LIBS := $(CELL_SLOW_LIB) $(call sram_libs,$(call srams_of,$(call grade_of,$(1))),slow_1p08V_125C)
$$($(1)_TARGETS): export FAST_LIBS := $(CELL_FAST_LIB) $(call sram_libs,$(call srams_of,$(call grade_of,$(1))),fast_1p32V_m55C)
$$($(1)_TARGETS): export TYP_LIBS  := $(CELL_TYP_LIB) $(call sram_libs,$(call srams_of,$(call grade_of,$(1))),typ_1p20V_25C)
$(HANDOFF_DIR)/$(1)/views.txt: $(HANDOFF_DIR)/work/$(1)/routed.md5 $(call stamps,$(SDC) $(SETTINGS) $(HANDOFF_SCRIPTS)) \
                               $(KIT_STAMP) $(FAST_STAMP)
$(HANDOFF_DIR)/work/$(1)/measured: $(HANDOFF_DIR)/$(1)/views.txt $(call stamps,scripts/check_views.tcl)
endef
$(foreach level,$(sort $(HANDOFF_LEVELS) $(DESIGN)),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/views.txt)

# The flow's parasitics of a level, where it wrote them for every corner
flow_spefs = $(wildcard $(foreach corner,$(HANDOFF_CORNERS),$(1)/final_$(corner).spef))
flow_spef  = $(if $(filter $(words $(HANDOFF_CORNERS)),$(words $(call flow_spefs,$(1)))),$(1)/final)

$(HANDOFF_DIR)/work/%/routed.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(addprefix $(LEVEL_FLOW)/final.,def odb gds) $(call flow_spefs,$(LEVEL_FLOW)) > $@.$$$$; \
	 cmp -s $@.$$$$ $@ || cp $@.$$$$ $@; \
	 rm -f $@.$$$$

# Parasitics come from the flow, or else from the routed DEF extracted as
# sign-off extracts, and the netlist from the DEF. The constraints are
# written for each mode and corner from that corner's parasitics, and the
# timing views from the functional ones.
$(HANDOFF_DIR)/%/views.txt:
	@mkdir -p $(LEVEL_VIEWS) $(LEVEL_WORK)
	HANDOFF_NAME=$(LEVEL_NAME) HANDOFF_DIR=$(LEVEL_VIEWS) HANDOFF_WORK=$(LEVEL_WORK) \
	HANDOFF_DEF=$(LEVEL_FLOW)/final.def HANDOFF_FLOW_SPEF=$(call flow_spef,$(LEVEL_FLOW)) \
	    $(call view,flow/handoff_spef.tcl,$(LEVEL_WORK)/spef.log)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_LEVEL=$(LEVEL_NAME) HANDOFF_MODE=$$mode VIEW_CORNER=$$corner \
	    HANDOFF_MODE_SDC=constraints/$$(if [ $$mode = func ]; then echo $(LEVEL_FUNC); else echo $$mode; fi).sdc \
	    HANDOFF_DEF=$(LEVEL_FLOW)/final.def HANDOFF_SPEF=$(LEVEL_VIEWS)/$(LEVEL_NAME)_$$corner.spef \
	    HANDOFF_SDC=$(LEVEL_VIEWS)/$(LEVEL_NAME)_$${mode}_$$corner.sdc \
	    HANDOFF_SLACKS=$(LEVEL_WORK)/$${mode}_$$corner.slacks \
	        $(call view,flow/handoff_sdc.tcl,$(LEVEL_WORK)/sdc_$${mode}_$$corner.log); \
	done; done
	lef=$(LEVEL_VIEWS)/$(LEVEL_NAME).lef; for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_NAME=$(LEVEL_NAME) VIEW_CORNER=$$corner HANDOFF_DIR=$(LEVEL_VIEWS) HANDOFF_WORK=$(LEVEL_WORK) \
	    HANDOFF_ODB=$(LEVEL_FLOW)/final.odb HANDOFF_SPEF=$(LEVEL_VIEWS)/$(LEVEL_NAME)_$$corner.spef \
	    HANDOFF_SDC=$(LEVEL_VIEWS)/$(LEVEL_NAME)_func_$$corner.sdc HANDOFF_LEF=$$lef \
	        $(call layout,flow/handoff.tcl,$(LEVEL_WORK)/lib_$$corner.log); \
	    lef=; \
	done
	cp $(LEVEL_FLOW)/final.gds $(LEVEL_VIEWS)/$(LEVEL_NAME).gds
	python3 -B scripts/pin_table.py $(LEVEL_FLOW)/final.def > $(LEVEL_VIEWS)/$(LEVEL_NAME)_pins.rst
	@cd $(LEVEL_VIEWS) && for file in $(LEVEL_NAME).* $(LEVEL_NAME)_*; do \
	    printf '%-32s %10d bytes\n' $$file $$(stat -c %s $$file); done > $(@F)
	@cat $@

# ------------------------------------------------------------------------------
# Views against the layout
# ------------------------------------------------------------------------------

# The routed block is timed at each corner under the hand-off constraints: as
# written, for their slacks against the project's own, and without driving
# cells, for the port arcs that the timing view must give.
$(HANDOFF_DIR)/work/%/measured:
	for corner in $(HANDOFF_CORNERS); do \
	    VIEW_CORNER=$$corner CHECK_WHAT=arcs CHECK_DEF=$(LEVEL_FLOW)/final.def \
	    CHECK_SPEF=$(LEVEL_VIEWS)/$(LEVEL_NAME)_$$corner.spef CHECK_SDC=$(LEVEL_VIEWS)/$(LEVEL_NAME)_func_$$corner.sdc \
	    CHECK_OUT=$(LEVEL_WORK)/arcs_$$corner.tsv \
	        $(call view,scripts/check_views.tcl,$(LEVEL_WORK)/check_arcs_$$corner.log); \
	    for mode in $(HANDOFF_MODES); do \
	        VIEW_CORNER=$$corner CHECK_WHAT=slacks CHECK_DEF=$(LEVEL_FLOW)/final.def \
	        CHECK_SPEF=$(LEVEL_VIEWS)/$(LEVEL_NAME)_$$corner.spef \
	        CHECK_SDC=$(LEVEL_VIEWS)/$(LEVEL_NAME)_$${mode}_$$corner.sdc \
	        CHECK_OUT=$(LEVEL_WORK)/check_$${mode}_$$corner.slacks \
	            $(call view,scripts/check_views.tcl,$(LEVEL_WORK)/check_$${mode}_$$corner.log); \
	    done; \
	done
	touch $@

# A grade's abstract has its own outline and pin shapes, but the base's name
# and ports, each on the base's edge in the base's order. ECO 3's abstract
# must equal its grade's in name, outline and pins.
BASE_LEF := $(HANDOFF_DIR)/$(DESIGN)/$(DESIGN).lef

# $(call check_views,LEVEL,VIEWS,WORK)
check_views = python3 -B scripts/check_views.py --name $(1) --def $(call level_flow,$(1))/final.def \
              --views $(2) --work $(3) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
              $(if $(call grade_of,$(1)),--same-ports-as base=$(BASE_LEF)) \
              $(if $(filter $(GRADE_ECO_LEVELS),$(1)),--same-pins-as \
                  grade=$(HANDOFF_DIR)/$(DESIGN)_$(call grade_of,$(1))/$(DESIGN)_$(call grade_of,$(1)).lef)

.PHONY: check-views check-views-broken
check-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/work/$(level)/measured)
	@status=0; $(foreach level,$(HANDOFF_LEVELS), \
	    echo "$(level)"; \
	    $(call check_views,$(level),$(HANDOFF_DIR)/$(level),$(HANDOFF_DIR)/work/$(level)) || status=1;) \
	 exit $$status

# A copy of the base's views with one pin moved to another layer, two pins'
# shapes exchanged, one setup constraint 0.1 ns larger and one output delay
# changed must fail on each, and on nothing else. The moved pin must also
# fail the comparison with the base's own abstract, which ECO 3's views get
# against their grade's, and the exchanged pins the comparison of ports and
# pin order, which the grades' views get.
BROKEN_VIEWS := $(HANDOFF_DIR)/broken
BROKEN_NAME  := $(DESIGN)

check-views-broken: $(HANDOFF_DIR)/work/$(BROKEN_NAME)/measured
	rm -rf $(BROKEN_VIEWS) && mkdir -p $(BROKEN_VIEWS)/views $(BROKEN_VIEWS)/work
	cp $(HANDOFF_DIR)/$(BROKEN_NAME)/*.lib $(HANDOFF_DIR)/$(BROKEN_NAME)/*.sdc $(BROKEN_VIEWS)/views/
	cp $(HANDOFF_DIR)/work/$(BROKEN_NAME)/*.tsv $(HANDOFF_DIR)/work/$(BROKEN_NAME)/*.slacks $(BROKEN_VIEWS)/work/
	sed -e '/^  PIN res_tvalid$$/,/^  END res_tvalid$$/s/LAYER Metal[34] ;/LAYER Metal2 ;/' \
	    $(HANDOFF_DIR)/$(BROKEN_NAME)/$(BROKEN_NAME).lef > $(BROKEN_VIEWS)/moved.lef
	python3 -B scripts/lef_swap_pins.py $(BROKEN_VIEWS)/moved.lef $(BROKEN_VIEWS)/views/$(BROKEN_NAME).lef \
	    'res_tdata[0]' 'res_tdata[1]'
	awk '/pin\("live_tvalid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
	     setup && !done && match($$0, /values\("[-0-9.]+/) { \
	         value = substr($$0, RSTART + 8, RLENGTH - 8); \
	         $$0 = substr($$0, 1, RSTART + 7) (value + 0.1) substr($$0, RSTART + RLENGTH); done = 1 } 1' \
	    $(HANDOFF_DIR)/$(BROKEN_NAME)/$(BROKEN_NAME)_slow.lib > $(BROKEN_VIEWS)/views/$(BROKEN_NAME)_slow.lib
	sed -e '/^set_output_delay -max -clock clk [-0-9.]* \[get_ports {res_/s/clk [-0-9.]* /clk 0.5000 /' \
	    $(HANDOFF_DIR)/$(BROKEN_NAME)/$(BROKEN_NAME)_func_slow.sdc > $(BROKEN_VIEWS)/views/$(BROKEN_NAME)_func_slow.sdc
	@for file in $(BROKEN_NAME).lef $(BROKEN_NAME)_slow.lib $(BROKEN_NAME)_func_slow.sdc; do \
	    if cmp -s $(HANDOFF_DIR)/$(BROKEN_NAME)/$$file $(BROKEN_VIEWS)/views/$$file; then \
	        echo "$$file was not changed in the broken copy"; exit 1; fi; done
	VIEW_CORNER=slow CHECK_WHAT=slacks CHECK_DEF=$(call level_flow,$(BROKEN_NAME))/final.def \
	CHECK_SPEF=$(HANDOFF_DIR)/$(BROKEN_NAME)/$(BROKEN_NAME)_slow.spef \
	CHECK_SDC=$(BROKEN_VIEWS)/views/$(BROKEN_NAME)_func_slow.sdc CHECK_OUT=$(BROKEN_VIEWS)/work/check_func_slow.slacks \
	    $(call view,scripts/check_views.tcl,$(BROKEN_VIEWS)/work/check_func_slow.log)
	@if $(call check_views,$(BROKEN_NAME),$(BROKEN_VIEWS)/views,$(BROKEN_VIEWS)/work) --same-pins-as base=$(BASE_LEF) \
	        --same-ports-as base=$(BASE_LEF) \
	        > $(BROKEN_VIEWS)/check.log; then \
	    cat $(BROKEN_VIEWS)/check.log; echo "the view check passed broken views"; exit 1; \
	fi
	@grep -E '^(FAIL|VIEWS)' $(BROKEN_VIEWS)/check.log
	@test "$$(grep '^FAIL' $(BROKEN_VIEWS)/check.log | cut -d: -f1 | tr '\n' ' ')" = \
	      "FAIL lef.shapes FAIL lef.base FAIL lef.ports.base FAIL lib.slow.values FAIL sdc.func.slow " \
	    || { echo "the broken copy did not fail on exactly its four faults"; exit 1; }
	@echo "the view check failed on the broken copy, as it must"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every level from the sources to GDS, the base, both ECOs and the speed
# grades, the sign-off run of every level, and the project's own checks on
# each level's netlist and layout. Each part runs even when one before it
# fails, and the target fails if any part failed. SIGNOFF_FLAGS=--release
# gives the release run.
LEVELS        := $(DESIGN) $(DESIGN)_eco1 $(DESIGN)_eco2 $(GRADE_LEVELS) $(GRADE_ECO_LEVELS) $(DERIVATIVE_LEVELS)
SIGNOFF_FLAGS ?=

# A sign-off run of one level peaks at about 14 GB, so no more than three run
# at once on a machine of 48 GB. The next level starts as soon as one ends.
SIGNOFF_JOBS ?= 3

.PHONY: signoff signoff-runs own-checks
# The grades and the derivatives are laid out side by side, in folders of
# their own.
signoff:
	$(MAKE) route stitch eco1 eco2
	$(MAKE) -j2 $(GRADE_LEVELS) $(DERIVATIVE_LEVELS)
	$(MAKE) $(GRADE_ECO_LEVELS)
	@status=0; \
	 $(MAKE) signoff-runs || status=1; \
	 $(MAKE) own-checks || status=1; \
	 exit $$status

# A level passes only with SIGNOFF PASS as its verdict.
signoff-runs:
	@mkdir -p $(BUILD)/signoff
	@printf '%s\n' $(LEVELS) | xargs -P $(SIGNOFF_JOBS) -I LEVEL sh -c \
	    '$(SIGNOFF) run signoff/LEVEL.toml --out $(BUILD)/signoff/LEVEL $(SIGNOFF_FLAGS) \
	         > $(BUILD)/signoff/LEVEL.log 2>&1; echo $$? > $(BUILD)/signoff/LEVEL.status'
	@status=0; \
	 for level in $(LEVELS); do \
	    echo "$$level:"; grep -E '^(FAIL|OPEN|ERROR) ' $(BUILD)/signoff/$$level.log; tail -1 $(BUILD)/signoff/$$level.log; \
	    if [ "$$(cat $(BUILD)/signoff/$$level.status)" != 0 ] || ! tail -1 $(BUILD)/signoff/$$level.log | grep -q '^SIGNOFF PASS'; then status=1; fi; \
	 done; \
	 exit $$status

# Scan shift through every chain, the four-state reset check on the RTL and
# the synthesized netlist, the unit tests and the port tests on the RTL, the
# starting utilization, and the floorplan and scan check of each level; the
# ECO and grade netlists' proofs against their patched RTL; and each check's
# broken copy once, on the base.
own-checks:
	@status=0; \
	 $(MAKE) scan-sim SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	 $(MAKE) scan-sim-broken SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	 $(MAKE) xcheck xcheck-broken || status=1; \
	 $(MAKE) region-flush region-flush-broken || status=1; \
	 $(MAKE) config-check config-check-broken || status=1; \
	 $(MAKE) port-defects port-defects-broken || status=1; \
	 $(MAKE) utilization || status=1; \
	 $(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/final.def || status=1; \
	 $(foreach level,$(ECO_LEVELS),\
	    $(MAKE) $(level)-scan-sim || status=1; \
	    $(MAKE) xcheck XCHECK_RTL="$($(level)_rtl)" XCHECK_NETLIST=$($(level)_netlist) \
	        XCHECK_DIR=$(BUILD)/$(level)/xcheck || status=1; \
	    $(MAKE) region-flush REGION_RTL="$($(level)_rtl)" REGION_DIR=$(BUILD)/$(level)/unit || status=1; \
	    $(MAKE) config-check CONFIG_RTL="$($(level)_rtl)" CONFIG_DIR=$(BUILD)/$(level)/unit || status=1; \
	    $(MAKE) port-defects PORT_RTL="$($(level)_rtl)" PORT_DIR=$(BUILD)/$(level)/unit || status=1; \
	    $(MAKE) utilization UTIL_NETLIST=$($(level)_netlist) || status=1; \
	    $(MAKE) check-floorplan CHECK_DEF=$($(level)_flow)/final.def || status=1; \
	    $(MAKE) $(level)-equiv || status=1;) \
	 $(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) grade-checks || status=1; \
	    $(MAKE) GRADE=$(grade) eco3-checks || status=1;) \
	 $(foreach derivative,$(DERIVATIVES),$(MAKE) GRADE=$(derivative) grade-checks || status=1; \
	    $(MAKE) GRADE=$(derivative) derivative-checks || status=1;) \
	 exit $$status

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

.PHONY: versions clean
versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(HASH_DIR)

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# Power of a sign-off run by class and by unit, on that run's own inputs:
# make power-breakdown POWER_RUN=build/signoff/NAME. The router's timer gives
# flops and gates other internal power than sign-off's timer, so the open
# timer runs the script.
POWER_RUN ?= build/signoff/$(DESIGN)$(if $(GRADE),_$(GRADE))
POWER_DIR  = build/power/$(notdir $(POWER_RUN))

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@POWER_RUN=$(POWER_RUN) POWER_TSV=$(POWER_DIR)/power_breakdown.tsv \
	 POWER_CELL_LIB=$(firstword $(TYP_LIBS)) \
	    $(call view,scripts/power_breakdown.tcl,$(POWER_DIR)/power_breakdown.log)
	@python3 scripts/power_table.py --registers 30 \
	    --run $(notdir $(POWER_RUN)) $(POWER_DIR)/power_breakdown.tsv $(POWER_RUN)/report.json \
	    > $(POWER_DIR)/power_table.rst
	@cat $(POWER_DIR)/power_table.rst
