# ==============================================================================
# sram_check.mk : SRAM enables against the accesses they serve
# ==============================================================================

# The bench runs on the sources of GRADE, or of grade 150 where none is
# given (rtl/ and tb/ with the grade's patches), with
# scripts/sram_enable_check.sv bound into the block by the grade's own bind
# file. A run passes when the bench passes and no SRAM port is enabled in a
# cycle that needs no access. The log also gives each port's verdict.

SRAM_CHECK_DIR     := $(BUILD)/sram_check
SRAM_CHECK_GRADE   := $(or $(GRADE),150)
SRAM_CHECK_JSON    := grade/design_$(SRAM_CHECK_GRADE).json
SRAM_CHECK_PERIOD  := 6.666
SRAM_CHECK_RUNS    ?= workload random.1
SRAM_CHECKER       := scripts/sram_enable_check.sv
SRAM_CHECK_BIND    := scripts/sram_enable_bind_$(SRAM_CHECK_GRADE).sv

# Sources of the description, moved from the grade's build folder to SRC
# $(call sram_check_files,SRC)
sram_check_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
                       print(" ".join(f.replace(sys.argv[2], sys.argv[3]) for f in d["files"] + d["bench"]["files"]))' \
                       $(SRAM_CHECK_JSON) build/g$(SRAM_CHECK_GRADE)/src $(1))

# A run is named by its test, with the seed after a dot (random.1). The
# plusargs are formed by the shell from the name in RUN_VAR.
sram_check_plusargs = +test=$${$(1)%%.*} $$(case $$$(1) in *.*) echo +seed=$${$(1)\#*.};; esac) \
                      +period_ns=$(SRAM_CHECK_PERIOD)

# $(call sram_check_run,SRC,RUN_VAR,LOG)
sram_check_run = $(call simulate,mirandela_tb,$(CELL_MODELS) $(call sram_check_files,$(1)) $(SRAM_CHECKER) $(SRAM_CHECK_BIND),$(3),$(call sram_check_plusargs,$(2)))

# $(call sram_check_verdict,LOG) passes only on a bench pass and a check pass
sram_check_verdict = { grep -qx 'BENCH PASS' $(1) && grep -qx 'SRAM ENABLE PASS' $(1); }

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

SRAM_CHECK_SRC := $(SRAM_CHECK_DIR)/src

$(SRAM_CHECK_SRC)/.patched: $(wildcard rtl/*.sv tb/*.sv) $(call grade_patches,$(SRAM_CHECK_GRADE))
	rm -rf $(SRAM_CHECK_SRC)
	mkdir -p $(SRAM_CHECK_SRC)
	cp -r rtl tb $(SRAM_CHECK_SRC)/
	for patch in $(call grade_patches,$(SRAM_CHECK_GRADE)); do \
	    patch -d $(SRAM_CHECK_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

.PHONY: sram-enable-check sram-enable-check-broken
sram-enable-check: $(SRAM_CHECK_SRC)/.patched $(SRAM_CHECKER) $(SRAM_CHECK_BIND)
	@status=0; \
	 for run in $(SRAM_CHECK_RUNS); do \
	    log=$(SRAM_CHECK_DIR)/$$run.log; \
	    echo "$$run:"; \
	    $(call sram_check_run,$(SRAM_CHECK_SRC),run,$$log); code=$$?; \
	    grep -E '^(BENCH|SRAM)' $$log || tail -20 $$log; \
	    if [ $$code != 0 ] || ! $(call sram_check_verdict,$$log); then \
	        echo "$$run: FAIL (simulator exit $$code)"; status=1; \
	    fi; \
	 done; \
	 exit $$status

# The broken copy ties every ping-pong SRAM's enable on, and each ping-pong
# port must fail, whatever the ring's ports give. It runs the aligned test,
# on which the sources as they stand enable no SRAM needlessly. In grade 150
# the reads then come from the address of the beat waiting to issue, which
# leaves the results alone, so only this check can see it. In 150_pp512 the
# access between a read and its capture also stops the run on the RTL's own
# assertion, after the check has counted the needless enables up to then.
SRAM_BROKEN_SRC := $(SRAM_CHECK_DIR)/broken/src
SRAM_BROKEN_RUN := aligned

# Edit of each grade's pingpong_ctrl.sv
sram_broken_edit_150       := s/assign sram_enable\[s\] = sram_write\[s\] || sram_read\[s\];/assign sram_enable[s] = 1'b1;/
sram_broken_edit_150_pp512 := s/assign sram_enable\[h\] = sram_write\[h\] || sram_read\[h\];/assign sram_enable[h] = 1'b1;/

sram-enable-check-broken: $(SRAM_CHECK_SRC)/.patched $(SRAM_CHECKER) $(SRAM_CHECK_BIND)
	@test -n "$(sram_broken_edit_$(SRAM_CHECK_GRADE))" || { echo "no broken copy for grade $(SRAM_CHECK_GRADE)"; exit 1; }
	rm -rf $(SRAM_BROKEN_SRC)
	mkdir -p $(dir $(SRAM_BROKEN_SRC))
	cp -r $(SRAM_CHECK_SRC) $(SRAM_BROKEN_SRC)
	sed -i "$(sram_broken_edit_$(SRAM_CHECK_GRADE))" $(SRAM_BROKEN_SRC)/rtl/pingpong_ctrl.sv
	@if cmp -s $(SRAM_CHECK_SRC)/rtl/pingpong_ctrl.sv $(SRAM_BROKEN_SRC)/rtl/pingpong_ctrl.sv; then \
	    echo "no SRAM enable was changed in the broken copy"; exit 1; \
	 fi
	@run=$(SRAM_BROKEN_RUN); log=$(SRAM_CHECK_DIR)/broken/$$run.log; \
	 $(call sram_check_run,$(SRAM_BROKEN_SRC),run,$$log); code=$$?; \
	 grep -E '^(BENCH|SRAM)|ping-pong SRAM [0-9]+: ' $$log || tail -20 $$log; \
	 if $(call sram_check_verdict,$$log); then \
	     echo "sram-enable-check-broken: the check passed SRAMs whose enable is tied on"; exit 1; \
	 fi; \
	 if ! grep -q '^SRAM ENABLE FAIL' $$log; then \
	     echo "sram-enable-check-broken: the run ended without the check's verdict (simulator exit $$code)"; exit 1; \
	 fi; \
	 if ! grep -qE '^SRAM verdict u_pp[0-9]+ +FAIL' $$log || grep -E '^SRAM verdict u_pp[0-9]+ +PASS' $$log; then \
	     echo "sram-enable-check-broken: not every ping-pong port failed"; exit 1; \
	 fi; \
	 echo "sram-enable-check-broken: failed as it must"

# ------------------------------------------------------------------------------
# Ping-pong ports alone
# ------------------------------------------------------------------------------

# The ring reads fail the whole check (an open item of every grade), so a
# level whose ping-pong enables must pass is held to the verdict lines of
# its ping-pong ports in every run. Old logs are removed first, so that a
# run that does not finish cannot pass on them.
.PHONY: sram-enable-check-pingpong
sram-enable-check-pingpong:
	@mkdir -p $(SRAM_CHECK_DIR)
	rm -f $(addprefix $(SRAM_CHECK_DIR)/,$(addsuffix .log,$(SRAM_CHECK_RUNS)))
	-@$(MAKE) --no-print-directory sram-enable-check
	@status=0; \
	 for run in $(SRAM_CHECK_RUNS); do \
	    log=$(SRAM_CHECK_DIR)/$$run.log; \
	    ports=$$(grep -cE '^SRAM verdict u_pp[0-9]+ ' $$log); \
	    passed=$$(grep -cE '^SRAM verdict u_pp[0-9]+ +PASS$$' $$log); \
	    echo "$$run: $$passed of $$ports ping-pong ports pass"; \
	    if ! grep -qx 'BENCH PASS' $$log || [ "$$ports" = 0 ] || [ "$$passed" != "$$ports" ]; then status=1; fi; \
	 done; \
	 exit $$status

# On the broken copy above, whose ping-pong enables are tied on, the
# ping-pong verdict must fail.
.PHONY: sram-enable-check-pingpong-broken
sram-enable-check-pingpong-broken: sram-enable-check-broken
	@if $(MAKE) --no-print-directory sram-enable-check-pingpong SRAM_CHECK_SRC=$(SRAM_BROKEN_SRC) \
	        SRAM_CHECK_RUNS=$(SRAM_BROKEN_RUN) SRAM_CHECK_DIR=$(SRAM_CHECK_DIR)/broken_pingpong; then \
	    echo "sram-enable-check-pingpong-broken: the ping-pong verdict passed enables tied on"; exit 1; \
	 fi
	@echo "sram-enable-check-pingpong-broken: failed as it must"
