# ==============================================================================
# grade.mk : speed grades of the ECO 2 revision
# ==============================================================================

# A grade is the function of the ECO 2 revision, built again from synthesis
# with a faster core clock: make GRADE=150 runs every rule of the Makefile in
# build/g150, from the grade's description (grade/design_150.json), its
# functional constraints (constraints/func_150.sdc) and its settings on top
# of the base's (flow/settings_150.tcl).

# Patches that make the grade's sources from the frozen rtl/ and tb/: the two
# ECOs, and an RTL patch of the grade's own where one stands. A derivative
# takes its grade's patches, ECO 3 (RTL, model and bench) and its own.
grade_patches = eco/eco1.patch eco/eco2.patch \
                $(if $(filter $(DERIVATIVES),$(1)),$(wildcard grade/rtl_$(call grade_base,$(1)).patch) eco/eco3.patch) \
                $(wildcard grade/rtl_$(1).patch)

ifneq ($(GRADE),)

GRADE_SOURCES := $(addprefix $(BUILD)/src/,$(wildcard rtl/*.sv tb/*.sv))

# Patched copies of rtl/ and tb/
$(GRADE_SOURCES) $(filter-out $(GRADE_SOURCES),$(RTL_LIST)) &: $(call stamps,$(wildcard rtl/*.sv tb/*.sv) \
                                                               $(call grade_patches,$(GRADE)))
	rm -rf $(BUILD)/src
	mkdir -p $(BUILD)/src
	cp -r rtl tb $(BUILD)/src/
	for patch in $(call grade_patches,$(GRADE)); do \
	    patch -d $(BUILD)/src -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done

# The project's own checks of the grade: scan shift through every chain of the
# layout netlist and its failure with one clock gate's test enable tied low,
# the four-state reset check on the patched RTL and the
# synthesized netlist, the region flush test, the configuration check test
# and the port tests with their broken copies on the patched RTL, the
# starting utilization, the floorplan and scan check
# of the final DEF with its broken copy off the fixed outline, the proof of the layout netlist against the patched
# RTL, the spare check, and the clock gates' activity on the workload with
# its broken copies. Each runs even when one before it fails.
# The proofs of the gated grade's netlists ran out of the equivalence job's
# 1,200 s with 97 points open on a loaded machine; the grade's layout netlist
# was proved in 13 minutes with the longer budget.
GRADE_EQUIV_BUDGET_S := 3600

.PHONY: grade-checks final-equiv
grade-checks:
	@status=0; \
	 $(MAKE) scan-sim SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	 $(MAKE) scan-sim-gate-broken SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	 $(MAKE) xcheck || status=1; \
	 $(MAKE) region-flush region-flush-broken || status=1; \
	 $(MAKE) config-check config-check-broken || status=1; \
	 $(MAKE) port-defects port-defects-broken || status=1; \
	 $(MAKE) utilization || status=1; \
	 $(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/final.def || status=1; \
	 $(MAKE) check-floorplan-outline-broken || status=1; \
	 $(MAKE) final-equiv || status=1; \
	 $(MAKE) spare-check || status=1; \
	 $(MAKE) gate-activity gate-activity-broken || status=1; \
	 exit $$status

# A derivative's own checks beside its grade's: the enables of its
# ping-pong SRAMs, while the ring reads keep their open row, with the
# broken copy of that verdict, and the hold report on its sign-off run's
# extraction.
.PHONY: derivative-checks
derivative-checks:
	@status=0; \
	 $(MAKE) sram-enable-check-pingpong sram-enable-check-pingpong-broken || status=1; \
	 $(MAKE) hold-report || status=1; \
	 exit $$status

# A copy of the grade's placed DEF whose die is the base's height must fail
# the floorplan check on the fixed outline of the grade's settings (its
# north pins then also lie off the die's edge).
OUTLINE_BROKEN_DEF := $(FLOW_DIR)/broken/outline.def

.PHONY: check-floorplan-outline-broken
check-floorplan-outline-broken: $(FLOW_DIR)/5_detail_place.def
	@mkdir -p $(dir $(OUTLINE_BROKEN_DEF)) $(LOG_DIR)
	sed -e 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;/DIEAREA ( 0 0 ) ( \1 1508220 ) ;/' $< > $(OUTLINE_BROKEN_DEF)
	@if cmp -s $< $(OUTLINE_BROKEN_DEF); then echo "the broken copy's die was not changed"; exit 1; fi
	@if CHECK_DEF=$(OUTLINE_BROKEN_DEF) $(call view_status,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan_outline_broken.log); then \
	    echo "check_floorplan passed a die off the fixed outline"; exit 1; \
	fi
	@grep '^FAIL' $(LOG_DIR)/check_floorplan_outline_broken.log
	@grep -q '^FAIL outline.fixed' $(LOG_DIR)/check_floorplan_outline_broken.log \
	    || { echo "the broken copy did not fail on the fixed outline"; exit 1; }
	@echo "check_floorplan failed on the die off the fixed outline, as it must"

final-equiv: $(FLOW_DIR)/final.v
	EQUIV_REMOVE_PORTS="$(ECO_SCAN_OUTPUTS)" EQUIV_BUDGET_S=$(GRADE_EQUIV_BUDGET_S) $(call equivalence,$<,$(EQUIV_DIR)/final)

$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Reach of every spare type from the cells of the late-change units, and the
# wiring of every spare that no change has taken. SPARE_DEF is the final DEF
# by default; CI gives the placed one. The broken copy drops the result
# packer's groups, whose cells then lie beyond the goal.
SPARE_DEF     ?= $(FLOW_DIR)/final.def
SPARE_SETTINGS := flow/settings_$(call grade_base,$(GRADE)).tcl
SPARE_UNITS   := g_lane,u_region_stats,u_norm_compare,u_result_packer
SPARE_GOAL    := 250
SPARE_USED    ?=
SPARE_REPORT  ?= $(FLOW_DIR)/reports/spares_check.rpt
spare_check = python3 scripts/spare_check.py --def $(1) --lef $(CELL_LEF) --settings $(SPARE_SETTINGS) --synth $(FLOW_DIR)/2_scan.v \
                  --units $(SPARE_UNITS) --goal $(SPARE_GOAL) --used '$(SPARE_USED)' --report $(2)

.PHONY: spare-check spare-check-broken spare-check-flop-broken
spare-check: $(SPARE_DEF)
	@mkdir -p $(dir $(SPARE_REPORT))
	$(call spare_check,$<,$(SPARE_REPORT))

spare-check-broken: $(SPARE_DEF)
	@mkdir -p $(BUILD)/broken
	sed -e '/^ *- spare_pack_[0-9]*_[a-z0-9]* sg13g2_/d' -e 's/( spare_pack_[^)]*)//g' $< > $(BUILD)/broken/spares.def
	@if $(call spare_check,$(BUILD)/broken/spares.def,$(BUILD)/broken/spares_check.rpt) > /dev/null; then \
	    echo "spare-check-broken: the check passed a layout without the packer's spares"; exit 1; \
	 else grep -E '^(problem|FAIL)' $(BUILD)/broken/spares_check.rpt | head -5; \
	      echo "spare-check-broken: failed as it must"; fi

# The second broken copy hangs one spare flop of the packer on the clock
# gate of one result FIFO entry, which the check must refuse.
SPARE_FLOP_BROKEN := u_result_packer/g_fifo_entry\[3\].u_gate/u_cell/GCLK

spare-check-flop-broken: $(SPARE_DEF)
	@mkdir -p $(BUILD)/broken
	python3 scripts/def_move_pin.py --def $< --out $(BUILD)/broken/spare_flop.def \
	    --move $$(grep -o -m1 'spare_pack_[0-9]*_flop CLK' $< | head -1 | tr ' ' /) --to '$(SPARE_FLOP_BROKEN)'
	@if $(call spare_check,$(BUILD)/broken/spare_flop.def,$(BUILD)/broken/spare_flop_check.rpt) > /dev/null; then \
	    echo "spare-check-flop-broken: the check passed a spare flop on a FIFO entry's gate"; exit 1; \
	 else grep -E '^problem .*_flop: clocked' $(BUILD)/broken/spare_flop_check.rpt || \
	      { echo "spare-check-flop-broken: the check failed, but not on the flop's clock"; exit 1; }; \
	      echo "spare-check-flop-broken: failed as it must"; fi

# ------------------------------------------------------------------------------
# ECO 3 of the grade
# ------------------------------------------------------------------------------

# ECO 3 is a metal-only change of the grade's routed layout. Its sources are
# the grade's with eco/eco3.patch on top, in build/gGRADE/eco3/src.
ECO3_DIR     := $(BUILD)/eco3
ECO3_JSON    := grade/design_$(GRADE)_eco3.json
ECO3_PATCHES := $(call grade_patches,$(GRADE)) eco/eco3.patch
ECO3_RTL     := $(if $(wildcard $(ECO3_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO3_JSON)))
ECO3_SOURCES := $(addprefix $(ECO3_DIR)/src/,$(wildcard rtl/*.sv tb/*.sv))
ECO3_NETLIST := $(ECO3_DIR)/synth/$(DESIGN).v

.PHONY: eco3-src eco3-synth
eco3-src:   $(ECO3_SOURCES)
eco3-synth: $(ECO3_NETLIST)

$(ECO3_SOURCES) $(filter-out $(ECO3_SOURCES),$(ECO3_RTL)) &: $(call stamps,$(wildcard rtl/*.sv tb/*.sv) $(ECO3_PATCHES))
	rm -rf $(ECO3_DIR)/src
	mkdir -p $(ECO3_DIR)/src
	cp -r rtl tb $(ECO3_DIR)/src/
	for patch in $(ECO3_PATCHES); do \
	    patch -d $(ECO3_DIR)/src -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done

$(ECO3_NETLIST): $(call stamps,$(ECO3_RTL) $(ECO3_JSON) $(SDC) $(SYNTH_SCRIPT)) $(KIT_STAMP)
	@mkdir -p $(@D)
	RTL="$(ECO3_RTL)" SYNTH_DIR=$(@D) $(call synthesize,$(@D)/synth.log)
	@cat $(@D)/reports/cells_by_unit.rpt

# The layout: spares rewired on the grade's routed database (eco3.tcl), the
# changed nets routed with every other wire held (eco3_route.tcl), their
# routes spliced into the old DEF (def_splice.py), and the result read back
# as the final database (eco3_finish.tcl).
ECO3_FLOW    := $(ECO3_DIR)/flow

# The pin whose driver the change replaces, the defect clear's input of the
# gate of the defect flags, as the edit found it
ECO3_CHANGED_PIN = $(or $(file < $(ECO3_FLOW)/changed_pin.txt),$(error $(ECO3_FLOW)/changed_pin.txt is missing or empty))
ECO3_OUTPUTS := edited.def edit.v edit.connections changed_nets.txt spares_used.txt changed_pin.txt lost_pins.txt

.PHONY: eco3 eco3-checks eco3-equiv eco3-scan-sim
eco3: $(ECO3_FLOW)/final.gds $(ECO3_FLOW)/reports/eco3.png

$(addprefix $(ECO3_FLOW)/,$(ECO3_OUTPUTS)) &: $(call stamps,$(FLOW_DIR)/final.odb flow/eco3.tcl flow/eco3_connections.tcl)
	@mkdir -p $(ECO3_FLOW)/logs $(ECO3_FLOW)/reports
	ECO_BASE=$(FLOW_DIR) ECO_OUT=$(ECO3_FLOW) $(call layout,flow/eco3.tcl,$(ECO3_FLOW)/logs/edit.log)
	@grep '^eco3:' $(ECO3_FLOW)/logs/edit.log

$(ECO3_FLOW)/trimmed.def: $(call stamps,$(ECO3_FLOW)/edited.def $(ECO3_FLOW)/lost_pins.txt scripts/def_trim.py)
	python3 scripts/def_trim.py --def $(ECO3_FLOW)/edited.def --lost $(ECO3_FLOW)/lost_pins.txt --lef $(CELL_LEF) \
	    --out $@ --report $(ECO3_FLOW)/reports/trim.rpt

$(ECO3_FLOW)/eco3_routed.def: $(call stamps,$(ECO3_FLOW)/trimmed.def $(ECO3_FLOW)/changed_nets.txt $(SETTINGS) \
                                flow/eco3_route.tcl)
	FLOW_DIR=$(ECO3_FLOW) ECO_OUT=$(ECO3_FLOW) $(call layout,flow/eco3_route.tcl,$(ECO3_FLOW)/logs/route.log)
	@grep '^eco3_route:' $(ECO3_FLOW)/logs/route.log

$(ECO3_FLOW)/spliced.def: $(call stamps,$(ECO3_FLOW)/eco3_routed.def scripts/def_splice.py)
	python3 scripts/def_splice.py --base $(ECO3_FLOW)/trimmed.def --routes $(ECO3_FLOW)/eco3_routed.def \
	    --changed $(ECO3_FLOW)/changed_nets.txt --out $@ --report $(ECO3_FLOW)/reports/splice.rpt

$(ECO3_FLOW)/final.odb: $(call stamps,$(ECO3_FLOW)/spliced.def $(ECO3_FLOW)/edit.connections \
                          flow/eco3_finish.tcl flow/eco3_connections.tcl)
	FLOW_DIR=$(ECO3_FLOW) ECO_OUT=$(ECO3_FLOW) $(call layout,flow/eco3_finish.tcl,$(ECO3_FLOW)/logs/finish.log)

$(ECO3_FLOW)/final.def $(ECO3_FLOW)/final.v: $(ECO3_FLOW)/final.odb ;

$(ECO3_FLOW)/final.gds: $(call stamps,$(ECO3_FLOW)/final.def scripts/merge_gds.py) $(GDS_STAMP)
	$(call stream,scripts/merge_gds.py,$(ECO3_FLOW)/final.def,$@,$(ECO3_FLOW)/logs/gds.log)

# The edit must refuse a copy of the grade's database whose defect clear is
# not the cone it traces: one AOI22 gate reading bit 1 in place of bit 0, or
# the gate that it drives made another type with the same pins.
.PHONY: eco3-cone-broken
eco3-cone-broken: $(FLOW_DIR)/final.odb
	@for fault in echo gate; do \
	    broken=$(BUILD)/broken/eco3_$$fault; \
	    mkdir -p $$broken/edit; \
	    BROKEN_BASE=$(FLOW_DIR) BROKEN_OUT=$$broken CONE_BREAK=$$fault \
	        $(call layout,scripts/eco3_cone_broken.tcl,$$broken/break.log); \
	    if (ECO_BASE=$$broken ECO_OUT=$$broken/edit $(call layout,flow/eco3.tcl,$$broken/edit.log)) > /dev/null; then \
	        echo "eco3-cone-broken: the edit took the cone with the $$fault fault"; exit 1; \
	    fi; \
	    grep '^Error.* eco3: ' $$broken/edit.log || { tail -5 $$broken/edit.log; \
	        echo "eco3-cone-broken: the edit stopped on the $$fault fault without its own error"; exit 1; }; \
	 done; \
	 echo "eco3-cone-broken: refused as it must"

# The project's own checks of ECO 3: scan shift through every chain, the
# four-state reset check on the patched RTL and its netlist, the
# configuration check test and the port tests on the patched RTL, the starting
# utilization, the floorplan and scan check, the wiring of the spares left
# with their reach, held to the plan's 250 um (the packer's and the compare's
# groups carry three AOI22 gates, of which ECO 3 takes four in all), and the
# proof of the layout netlist against the patched RTL.
eco3-checks:
	@status=0; \
	 $(MAKE) eco3-scan-sim || status=1; \
	 $(MAKE) xcheck XCHECK_RTL="$(ECO3_RTL)" XCHECK_NETLIST=$(ECO3_NETLIST) XCHECK_DIR=$(ECO3_DIR)/xcheck || status=1; \
	 $(MAKE) config-check CONFIG_RTL="$(ECO3_RTL)" CONFIG_DIR=$(ECO3_DIR)/unit || status=1; \
	 $(MAKE) port-defects PORT_RTL="$(ECO3_RTL)" PORT_DIR=$(ECO3_DIR)/unit || status=1; \
	 $(MAKE) utilization UTIL_NETLIST=$(ECO3_NETLIST) || status=1; \
	 $(MAKE) check-floorplan CHECK_DEF=$(ECO3_FLOW)/final.def || status=1; \
	 $(MAKE) spare-check SPARE_DEF=$(ECO3_FLOW)/final.def SPARE_REPORT=$(ECO3_FLOW)/reports/spares_check.rpt \
	     SPARE_USED="$$(awk '{print $$1}' $(ECO3_FLOW)/spares_used.txt | paste -sd,)" || status=1; \
	 $(MAKE) eco3-equiv || status=1; \
	 exit $$status

eco3-scan-sim: $(ECO3_FLOW)/final.v
	@mkdir -p $(ECO3_DIR)/scan
	$(call scan_shift,$<,$(ECO3_DIR)/scan/scan_sim.log) || { tail -30 $(ECO3_DIR)/scan/scan_sim.log; exit 1; }
	@grep -E '^(PASS|FAIL|SCAN)' $(ECO3_DIR)/scan/scan_sim.log
	@grep -qx 'SCAN PASS' $(ECO3_DIR)/scan/scan_sim.log

# Worst setup (slow) and hold (fast) through the change, before on the
# grade's layout and after on ECO 3's, each with its sign-off extraction
ECO3_PARASITICS = $(ECO3_DIR)/$(1)/parasitics/slow_1p08V_125C.spef

$(call ECO3_PARASITICS,before): $(call stamps,$(FLOW_DIR)/final.def signoff/$(DESIGN)_$(GRADE).toml)
	$(SIGNOFF) run signoff/$(DESIGN)_$(GRADE).toml --only parasitics --out $(ECO3_DIR)/before

$(call ECO3_PARASITICS,after): $(call stamps,$(ECO3_FLOW)/final.def signoff/$(DESIGN)_$(GRADE)_eco3.toml)
	$(SIGNOFF) run signoff/$(DESIGN)_$(GRADE)_eco3.toml --only parasitics --out $(ECO3_DIR)/after

.PHONY: eco3-paths
eco3-paths: $(call ECO3_PARASITICS,before) $(call ECO3_PARASITICS,after) $(ECO3_FLOW)/final.odb
	PATHS_ODB=$(FLOW_DIR)/final.odb PATHS_PARASITICS=$(ECO3_DIR)/before/parasitics PATHS_SDC=$(SDC_MAIN) \
	PATHS_THROUGH="$(ECO3_CHANGED_PIN)" PATHS_REPORT=$(ECO3_FLOW)/reports/paths_before.rpt \
	    $(call layout,scripts/eco_paths.tcl,$(ECO3_FLOW)/logs/paths_before.log)
	PATHS_ODB=$(ECO3_FLOW)/final.odb PATHS_PARASITICS=$(ECO3_DIR)/after/parasitics PATHS_SDC=$(SDC_MAIN) \
	PATHS_THROUGH="$(ECO3_CHANGED_PIN)" PATHS_CELLS=$(ECO3_FLOW)/spares_used.txt \
	PATHS_REPORT=$(ECO3_FLOW)/reports/paths_after.rpt \
	    $(call layout,scripts/eco_paths.tcl,$(ECO3_FLOW)/logs/paths_after.log)
	@sed -n '1,/^$$/p' $(ECO3_FLOW)/reports/paths_before.rpt $(ECO3_FLOW)/reports/paths_after.rpt

# The routes of the changed nets in red and the spares taken in yellow, over
# the layout around the result packer
ECO3_PICTURE_BOX ?= 1700,300,2209,1000

.PHONY: eco3-picture
eco3-picture: $(ECO3_FLOW)/reports/eco3.png

$(ECO3_FLOW)/reports/eco3.png: $(call stamps,$(ECO3_FLOW)/final.gds $(ECO3_FLOW)/eco3_routed.def scripts/eco_picture.py)
	$(GDS_TOOL) -zz -r scripts/eco_picture.py -rd gds=$(ECO3_FLOW)/final.gds -rd routes=$(ECO3_FLOW)/eco3_routed.def \
	    -rd nets=$(ECO3_FLOW)/changed_nets.txt -rd cells=$(ECO3_FLOW)/spares_used.txt -rd png=$@ \
	    -rd box=$(ECO3_PICTURE_BOX) > $(ECO3_FLOW)/logs/picture.log 2>&1 || { tail -20 $(ECO3_FLOW)/logs/picture.log; exit 1; }

# The layers whose shapes differ between the grade's GDS and ECO 3's
.PHONY: eco3-layers
eco3-layers: $(ECO3_FLOW)/reports/layers.rpt

$(ECO3_FLOW)/reports/layers.rpt: $(call stamps,$(FLOW_DIR)/final.gds $(ECO3_FLOW)/final.gds scripts/layer_diff.py)
	$(GDS_TOOL) -zz -r scripts/layer_diff.py -rd before=$(FLOW_DIR)/final.gds -rd after=$(ECO3_FLOW)/final.gds \
	    -rd report=$@ > $(ECO3_FLOW)/logs/layers.log 2>&1 || { rm -f $@; tail -20 $(ECO3_FLOW)/logs/layers.log; exit 1; }
	@tail -1 $@

eco3-equiv: $(ECO3_FLOW)/final.v $(ECO3_NETLIST)
	RTL="$(ECO3_RTL)" SYNTH_DIR=$(ECO3_DIR)/synth EQUIV_REMOVE_PORTS="$(ECO_SCAN_OUTPUTS)" EQUIV_BUDGET_S=$(GRADE_EQUIV_BUDGET_S) \
	    $(call equivalence,$<,$(ECO3_DIR)/equiv)

else

# A grade has its own outline. Its sign-off compares its ports and the
# edge and order of its pins with the base's routed layout.
.PHONY: $(GRADE_LEVELS)
$(GRADE_LEVELS): $(DESIGN)_%: route
	$(MAKE) GRADE=$* route

# A derivative likewise, in its own build folder
.PHONY: $(DERIVATIVE_LEVELS)
$(DERIVATIVE_LEVELS): $(DESIGN)_%: route
	$(MAKE) GRADE=$* route

# ECO 3 stands on a grade's routed layout. Its sign-off also reads the
# patched sources and their synthesized netlist.
.PHONY: $(GRADE_ECO_LEVELS)
$(GRADE_ECO_LEVELS): $(DESIGN)_%_eco3:
	$(MAKE) GRADE=$* route
	$(MAKE) GRADE=$* eco3 eco3-synth

endif
