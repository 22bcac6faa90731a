# ==============================================================================
# sram_check.mk : SRAM enables against the accesses they serve
# ==============================================================================

# The bench runs on the grade's sources (rtl/ and tb/ with the grade's
# patches), with scripts/sram_enable_check.sv bound into the block. A run
# passes when the bench passes and no SRAM port is enabled in a cycle that
# needs no access.

SRAM_CHECK_DIR     := $(BUILD)/sram_check
SRAM_CHECK_GRADE   := 150
SRAM_CHECK_JSON    := grade/design_$(SRAM_CHECK_GRADE).json
SRAM_CHECK_PERIOD  := 6.666
SRAM_CHECK_RUNS    ?= workload random.1
SRAM_CHECKER       := scripts/sram_enable_check.sv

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
sram_check_run = $(call simulate,mirandela_tb,$(CELL_MODELS) $(call sram_check_files,$(1)) $(SRAM_CHECKER),$(3),$(call sram_check_plusargs,$(2)))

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
sram-enable-check: $(SRAM_CHECK_SRC)/.patched $(SRAM_CHECKER)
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

# The broken copy ties every ping-pong SRAM's enable on. Reads then come from
# the address of the beat waiting to issue, which leaves the results alone,
# so only this check can see it. It runs the aligned test, on which the
# sources as they stand enable no SRAM needlessly.
SRAM_BROKEN_SRC := $(SRAM_CHECK_DIR)/broken/src
SRAM_BROKEN_RUN := aligned

sram-enable-check-broken: $(SRAM_CHECK_SRC)/.patched $(SRAM_CHECKER)
	rm -rf $(SRAM_BROKEN_SRC)
	mkdir -p $(dir $(SRAM_BROKEN_SRC))
	cp -r $(SRAM_CHECK_SRC) $(SRAM_BROKEN_SRC)
	sed -i 's/assign sram_enable\[s\] = sram_write\[s\] || sram_read\[s\];/assign sram_enable[s] = 1'"'"'b1;/' \
	    $(SRAM_BROKEN_SRC)/rtl/pingpong_ctrl.sv
	@if cmp -s $(SRAM_CHECK_SRC)/rtl/pingpong_ctrl.sv $(SRAM_BROKEN_SRC)/rtl/pingpong_ctrl.sv; then \
	    echo "no SRAM enable was changed in the broken copy"; exit 1; \
	 fi
	@run=$(SRAM_BROKEN_RUN); log=$(SRAM_CHECK_DIR)/broken/$$run.log; \
	 $(call sram_check_run,$(SRAM_BROKEN_SRC),run,$$log); code=$$?; \
	 grep -E '^(BENCH|SRAM)' $$log || tail -20 $$log; \
	 if $(call sram_check_verdict,$$log); then \
	     echo "sram-enable-check-broken: the check passed SRAMs whose enable is tied on"; exit 1; \
	 fi; \
	 if ! grep -q '^SRAM ENABLE FAIL' $$log; then \
	     echo "sram-enable-check-broken: the run ended without the check's verdict (simulator exit $$code)"; exit 1; \
	 fi; \
	 echo "sram-enable-check-broken: failed as it must"
