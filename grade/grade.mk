# ==============================================================================
# grade.mk : speed grades of the ECO 2 revision
# ==============================================================================

# A grade is the function of the ECO 2 revision, built again from synthesis
# with a faster core clock: make GRADE=150 runs every rule of the Makefile in
# build/g150, from the grade's description (grade/design_150.json), its
# functional constraints (constraints/func_150.sdc) and its settings on top
# of the base's (flow/settings_150.tcl).

# Patches that make the grade's sources from the frozen rtl/ and tb/: the two
# ECOs, and an RTL patch of the grade's own where one stands.
grade_patches = eco/eco1.patch eco/eco2.patch $(wildcard grade/rtl_$(1).patch)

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
# layout netlist, the four-state reset check on the patched RTL and the
# synthesized netlist, the starting utilization, the floorplan and scan check
# of the final DEF, and the proof of the layout netlist against the patched
# RTL. Each runs even when one before it fails.
.PHONY: grade-checks final-equiv
grade-checks:
	@status=0; \
	 $(MAKE) scan-sim SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	 $(MAKE) xcheck || status=1; \
	 $(MAKE) utilization || status=1; \
	 $(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/final.def || status=1; \
	 $(MAKE) final-equiv || status=1; \
	 $(MAKE) spare-check || status=1; \
	 exit $$status

final-equiv: $(FLOW_DIR)/final.v
	EQUIV_REMOVE_PORTS="$(ECO_SCAN_OUTPUTS)" $(call equivalence,$<,$(EQUIV_DIR)/final)

$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Reach of every spare type from the cells of the late-change units, and the
# wiring of every spare that no change has taken. SPARE_DEF is the final DEF
# by default; CI gives the placed one. The broken copy drops the result
# packer's groups, whose cells then lie beyond the goal.
SPARE_DEF     ?= $(FLOW_DIR)/final.def
SPARE_UNITS   := g_lane,u_region_stats,u_norm_compare,u_result_packer
SPARE_GOAL    := 250
SPARE_USED    ?=
SPARE_REPORT  ?= $(FLOW_DIR)/reports/spares_check.rpt
spare_check = python3 scripts/spare_check.py --def $(1) --lef $(CELL_LEF) --settings $(GRADE_SETTINGS) --synth $(FLOW_DIR)/2_scan.v \
                  --units $(SPARE_UNITS) --goal $(SPARE_GOAL) --used '$(SPARE_USED)' --report $(2)

.PHONY: spare-check spare-check-broken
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

else

# The base's floorplan gives each grade its outline and pins.
.PHONY: $(GRADE_LEVELS)
$(GRADE_LEVELS): $(DESIGN)_%: floorplan
	$(MAKE) GRADE=$* route

endif
