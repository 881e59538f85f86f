# ----------------------------------------------------------------------------
# cfg_reset.mk    Simulator runs of the cfg_sync domain reset sweep
# ----------------------------------------------------------------------------

CFG_RESET_BUILD   ?= $(abspath build/cfg_reset)
CFG_RESET_PATCH    = eco/hold/launch_hold.patch
CFG_RESET_BENCH    = tb/tb_cfg_reset.sv
CFG_RESET_PERIODS ?= 7.2727 6.430
CFG_RESET_SEED    ?= 1
CFG_RESET_TIMEOUT ?= 120
CFG_RESET_SIM     ?= poppy

CFG_RESET_MENDED  = $(CFG_RESET_BUILD)/mended/rtl/cfg_sync.sv
CFG_RESET_NO_WAIT = $(CFG_RESET_BUILD)/no_wait/rtl/cfg_sync.sv

.PHONY: cfg-reset cfg-reset-fault cfg-reset-fault-wait

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(CFG_RESET_MENDED): rtl/cfg_sync.sv $(CFG_RESET_PATCH)
	rm -rf $(CFG_RESET_BUILD)/mended
	mkdir -p $(CFG_RESET_BUILD)/mended/rtl
	cp rtl/cfg_sync.sv $(CFG_RESET_BUILD)/mended/rtl/
	cd $(CFG_RESET_BUILD)/mended && patch -p1 --no-backup-if-mismatch --forward --batch < $(abspath $(CFG_RESET_PATCH))

# The mended launch without its two waits: no reset on the launch
# registers, and loads during and right after a reset
$(CFG_RESET_NO_WAIT): $(CFG_RESET_MENDED)
	mkdir -p $(dir $@)
	sed -e "/assign timeout_hold/s/!timeout_armed/1'b0/" \
	    -e "/assign status_hold/s/!status_wait\[5\]/1'b0/" $< > $@.new
	test "$$(diff $< $@.new | grep -c "^> .*1'b0;")" -eq 2 \
	    || { echo "cfg-reset-fault-wait: the two waits were not found in $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One run per core period. $(1) is the cfg_sync source, $(2) the run folder
# and target name, $(3) pass or fail, the outcome that the target wants. A
# wanted failure must come from the capture monitor, in a run that reached
# its summary with captures checked; a time-out or a crash never counts.
define cfg_reset_runs
	@mkdir -p $(CFG_RESET_BUILD)/$(2)
	@printf '%s\n' $(1) $(abspath rtl/reset_sync.sv rtl/sync_bit.sv $(CFG_RESET_BENCH)) > $(CFG_RESET_BUILD)/$(2)/files.f
	@failed=0; \
	for period in $(CFG_RESET_PERIODS); do \
	    log=$(CFG_RESET_BUILD)/$(2)/run_$$period.log; \
	    begin=$$(date +%s.%N); \
	    timeout $(CFG_RESET_TIMEOUT) $(CFG_RESET_SIM) sim -f $(CFG_RESET_BUILD)/$(2)/files.f --top tb_cfg_reset \
	        --seed $(CFG_RESET_SEED) --threads 1 --timescale 1ns/1fs +core_period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$begin}"); \
	    grep '^CFG RESET [a-z]' $$log; \
	    captures=$$(sed -n 's/^CFG RESET core .* \([0-9][0-9]*\) captures checked.*/\1/p' $$log); \
	    last=$$(grep -v '^ ' $$log | tail -1); \
	    if [ "$(3)" = pass ]; then \
	        if [ $$status -eq 0 ] && [ "$$last" = "CFG RESET PASS" ] && [ "$${captures:-0}" -gt 0 ]; then \
	            echo "$(2): PASS  core $$period ns ($$seconds s)"; \
	        else \
	            failed=$$((failed + 1)); \
	            grep -m 5 -E '^(ERROR|FATAL)' $$log; \
	            echo "$(2): FAIL  core $$period ns ($$seconds s, exit $$status, $$log)"; \
	        fi; \
	    else \
	        if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ "$${captures:-0}" -gt 0 ] \
	                && grep -Eq '^ERROR: .* (CAPTURE|LAUNCH) FAULT ' $$log; then \
	            grep -m 1 -E '(CAPTURE|LAUNCH) FAULT' $$log; \
	            echo "$(2): PASS  core $$period ns failed on the launch monitors as it must ($$seconds s)"; \
	        else \
	            failed=$$((failed + 1)); \
	            echo "$(2): FAIL  core $$period ns did not fail on the launch monitors ($$seconds s, exit $$status, $$log)"; \
	        fi; \
	    fi; \
	done; \
	test $$failed -eq 0
endef

# The mended cfg_sync must pass at both core frequencies
cfg-reset: $(CFG_RESET_MENDED)
	$(call cfg_reset_runs,$(CFG_RESET_MENDED),cfg-reset,pass)

# The released cfg_sync must fail
cfg-reset-fault:
	$(call cfg_reset_runs,$(abspath rtl/cfg_sync.sv),cfg-reset-fault,fail)

# The mended cfg_sync without its waits must fail
cfg-reset-fault-wait: $(CFG_RESET_NO_WAIT)
	$(call cfg_reset_runs,$(CFG_RESET_NO_WAIT),cfg-reset-fault-wait,fail)

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# The sign-off command's mutants of the patched launch that its bench let
# through, each planted by a patch on the patched cfg_sync. Each must fail.
CFG_RESET_MUTANTS = $(basename $(notdir $(wildcard tests/cfg_reset/*.patch)))

.PHONY: cfg-reset-mutants

cfg-reset-mutants: $(addprefix cfg-reset-mutant-,$(CFG_RESET_MUTANTS))
	@test -n "$(CFG_RESET_MUTANTS)" || { echo "cfg-reset-mutants: no mutant in tests/cfg_reset"; exit 1; }

cfg-reset-mutant-%: $(CFG_RESET_MENDED) tests/cfg_reset/%.patch
	@rm -rf $(CFG_RESET_BUILD)/mutant_$*
	@mkdir -p $(CFG_RESET_BUILD)/mutant_$*/rtl
	@cp $(CFG_RESET_MENDED) $(CFG_RESET_BUILD)/mutant_$*/rtl/
	@cd $(CFG_RESET_BUILD)/mutant_$* && patch -s -p1 --no-backup-if-mismatch --forward --batch < $(abspath tests/cfg_reset/$*.patch)
	$(call cfg_reset_runs,$(CFG_RESET_BUILD)/mutant_$*/rtl/cfg_sync.sv,cfg-reset-mutant-$*,fail)
