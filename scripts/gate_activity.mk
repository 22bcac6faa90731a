# ==============================================================================
# gate_activity.mk : open share of every clock gate
# ==============================================================================

# The workload test runs on the sources of GRADE, or of grade 150 where
# none is given, with scripts/gate_activity_check.sv bound into every
# clock_gate. A run passes when the bench passes and no gate opens on a
# larger share of the power window than its group's limit in the grade's
# table.

GATE_ACTIVITY_DIR     := $(BUILD)/gate_activity
GATE_ACTIVITY_GRADE   := $(or $(GRADE),150)
GATE_ACTIVITY_JSON    := grade/design_$(GATE_ACTIVITY_GRADE).json
GATE_ACTIVITY_CHECKER := scripts/gate_activity_check.sv
GATE_ACTIVITY_REPORT  := scripts/gate_activity.py

# Limits and power window of the workload run, by grade. The window is the
# one the bench prints in this simulator (FIGURE workload_from_ns and
# workload_to_ns), and the report fails when they differ. Sign-off's run of
# the bench counts its cycles from one edge later and gives 132260 to
# 253441 ns for grade 150, the same 18,179 cycles. In 150_pp512 the first
# result pixel comes one cycle later, behind the two-cycle read capture, so
# its window also starts and ends one cycle later.
gate_activity_limits_150         := grade/gate_activity.txt
gate_activity_from_ns_150        := 132253
gate_activity_to_ns_150          := 253435

gate_activity_limits_150_pp512   := grade/gate_activity_150_pp512.txt
gate_activity_from_ns_150_pp512  := 132260
gate_activity_to_ns_150_pp512    := 253441

GATE_ACTIVITY_LIMITS  := $(gate_activity_limits_$(GATE_ACTIVITY_GRADE))
GATE_ACTIVITY_FROM_NS := $(gate_activity_from_ns_$(GATE_ACTIVITY_GRADE))
GATE_ACTIVITY_TO_NS   := $(gate_activity_to_ns_$(GATE_ACTIVITY_GRADE))

GATE_ACTIVITY_PLUSARGS := +test=workload +period_ns=6.666 \
                          +from_ns=$(GATE_ACTIVITY_FROM_NS) +to_ns=$(GATE_ACTIVITY_TO_NS)

# Sources of the description, moved from the grade's build folder to SRC
# $(call gate_activity_files,SRC)
gate_activity_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
                          print(" ".join(f.replace(sys.argv[2], sys.argv[3]) for f in d["files"] + d["bench"]["files"]))' \
                          $(GATE_ACTIVITY_JSON) build/g$(GATE_ACTIVITY_GRADE)/src $(1))

# $(call gate_activity_run,SRC,LOG,REPORT) gives the report's exit status
gate_activity_run = $(call simulate,mirandela_tb,$(CELL_MODELS) $(call gate_activity_files,$(1)) $(GATE_ACTIVITY_CHECKER),$(2),$(GATE_ACTIVITY_PLUSARGS)); \
                    python3 $(GATE_ACTIVITY_REPORT) --log $(2) --limits $(GATE_ACTIVITY_LIMITS) --simulator-exit $$? > $(3)

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

GATE_ACTIVITY_SRC := $(GATE_ACTIVITY_DIR)/src

$(GATE_ACTIVITY_SRC)/.patched: $(wildcard rtl/*.sv tb/*.sv) $(call grade_patches,$(GATE_ACTIVITY_GRADE))
	rm -rf $(GATE_ACTIVITY_SRC)
	mkdir -p $(GATE_ACTIVITY_SRC)
	cp -r rtl tb $(GATE_ACTIVITY_SRC)/
	for patch in $(call grade_patches,$(GATE_ACTIVITY_GRADE)); do \
	    patch -d $(GATE_ACTIVITY_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

.PHONY: gate-activity gate-activity-broken
gate-activity: $(GATE_ACTIVITY_SRC)/.patched $(GATE_ACTIVITY_CHECKER) $(GATE_ACTIVITY_REPORT) $(GATE_ACTIVITY_LIMITS)
	@log=$(GATE_ACTIVITY_DIR)/workload.log; report=$(GATE_ACTIVITY_DIR)/workload.rpt; \
	 $(call gate_activity_run,$(GATE_ACTIVITY_SRC),$$log,$$report); status=$$?; \
	 cat $$report; exit $$status

# Each broken copy holds one gate, or one term of a gate's enable, open for
# good. The registers keep their own load condition, so the bench still
# passes, and the run must fail on the named gates alone.
#   bound_row     ping-pong column bounds of half 1, row 13
#   result_gate   solver results of half 0, region 0
#   offset_write  offset_write in every solver result gate
#   capture_half  150_pp512's read capture of each half, also open while
#                 the other half is read
gate_broken_faults_150        := bound_row result_gate offset_write
gate_broken_faults_150_pp512  := bound_row result_gate offset_write capture_half

GATE_BROKEN_FAULTS ?= $(gate_broken_faults_$(GATE_ACTIVITY_GRADE))

gate_broken_file_bound_row    := rtl/pingpong_ctrl.sv
gate_broken_edit_bound_row    := s/\.enable      (bound_write),/.enable      ((h == 1 \&\& r == 13) ? 1'b1 : bound_write),/
gate_broken_gates_bound_row   := u_pingpong.g_bound_half[1].g_bound_row[13].u_gate

gate_broken_file_result_gate  := rtl/gain_solver.sv
gate_broken_edit_result_gate  := s/\.enable      ((finish_load || offset_write) \&\& result_select),/.enable      ((h == 0 \&\& k == 0) ? 1'b1 : (finish_load || offset_write) \&\& result_select),/
gate_broken_gates_result_gate := u_gain_solver.g_result_half[0].g_result_region[0].u_gate

gate_broken_file_offset_write  := rtl/gain_solver.sv
gate_broken_edit_offset_write  := s/\.enable      ((finish_load || offset_write) \&\& result_select),/.enable      ((finish_load || 1'b1) \&\& result_select),/
gate_broken_gates_offset_write := u_gain_solver.g_result_half[

gate_broken_file_capture_half  := rtl/pingpong_ctrl.sv
gate_broken_edit_capture_half  := s/\.enable      (capture_enable\[h\]),/.enable      (capture_enable[h] || read_half != 1'(h)),/
gate_broken_gates_capture_half := u_pingpong.g_capture[

gate-activity-broken: $(addprefix gate-activity-broken-,$(GATE_BROKEN_FAULTS))

gate-activity-broken-%: $(GATE_ACTIVITY_SRC)/.patched $(GATE_ACTIVITY_CHECKER) $(GATE_ACTIVITY_REPORT) $(GATE_ACTIVITY_LIMITS)
	@test -n "$(gate_broken_file_$*)" || { echo "no broken copy named $*"; exit 1; }
	rm -rf $(GATE_ACTIVITY_DIR)/broken_$*
	mkdir -p $(GATE_ACTIVITY_DIR)/broken_$*
	cp -r $(GATE_ACTIVITY_SRC) $(GATE_ACTIVITY_DIR)/broken_$*/src
	sed -i "$(gate_broken_edit_$*)" $(GATE_ACTIVITY_DIR)/broken_$*/src/$(gate_broken_file_$*)
	@if cmp -s $(GATE_ACTIVITY_SRC)/$(gate_broken_file_$*) $(GATE_ACTIVITY_DIR)/broken_$*/src/$(gate_broken_file_$*); then \
	    echo "gate-activity-broken-$*: no enable was changed in the broken copy"; exit 1; \
	 fi
	@dir=$(GATE_ACTIVITY_DIR)/broken_$*; \
	 $(call gate_activity_run,$(GATE_ACTIVITY_DIR)/broken_$*/src,$$dir/workload.log,$$dir/workload.rpt); status=$$?; \
	 cat $$dir/workload.rpt; \
	 if [ $$status = 0 ]; then \
	     echo "gate-activity-broken-$*: the check passed a gate held open"; exit 1; \
	 fi; \
	 if ! grep -qx 'BENCH PASS' $$dir/workload.log; then \
	     echo "gate-activity-broken-$*: the bench failed, so the fault is not one that only this check sees"; exit 1; \
	 fi; \
	 if ! grep -F '$(gate_broken_gates_$*)' $$dir/workload.rpt | grep -q '^FAIL .* above the limit'; then \
	     echo "gate-activity-broken-$*: no gate of $(gate_broken_gates_$*) failed on its limit"; exit 1; \
	 fi; \
	 if grep '^FAIL ' $$dir/workload.rpt | grep -vF '$(gate_broken_gates_$*)'; then \
	     echo "gate-activity-broken-$*: the lines above fail for another reason"; exit 1; \
	 fi; \
	 echo "gate-activity-broken-$*: failed on the gates held open, as it must"
