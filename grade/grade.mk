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
	 exit $$status

final-equiv: $(FLOW_DIR)/final.v
	EQUIV_REMOVE_PORTS="$(ECO_SCAN_OUTPUTS)" $(call equivalence,$<,$(EQUIV_DIR)/final)

$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

else

# The base's floorplan gives each grade its outline and pins.
.PHONY: $(GRADE_LEVELS)
$(GRADE_LEVELS): $(DESIGN)_%: floorplan
	$(MAKE) GRADE=$* route

endif
