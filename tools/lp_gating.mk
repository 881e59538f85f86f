# ----------------------------------------------------------------------------
# lp_gating.mk    Simulator commands for the low-power gating check
# ----------------------------------------------------------------------------

# Uses VERILATOR, SIM_MODELS and SIM_PERIOD of sim.mk and LP_SRC of lp.mk,
# so it is included after both.
LP_GATING_BUILD   ?= $(abspath build/lp_gating)
LP_GATING_THREADS ?= 4
LP_GATING_SRC     ?= $(LP_SRC)
LP_GATING_OUT     ?= $(LP_GATING_BUILD)/lp

LP_GATING_MONITOR = tests/lp/gate_tally.sv tests/lp/gating_monitor.sv tests/lp/gating_bind.sv
LP_GATING_RTL     = $(addprefix $(LP_GATING_SRC)/rtl/,$(notdir $(RTL_FILES)))
LP_GATING_BENCH   = $(LP_GATING_SRC)/tb/xcs_reference.sv $(LP_GATING_SRC)/tb/tb_isaba_xcs.sv
LP_GATING_BINARY  = $(LP_GATING_OUT)/verilator/Vtb_isaba_xcs

# Runs of the locked bench
# The power workload flips once, to page 1, so page 0 never serves the
# fabric in it. The random run serves both pages and checks page 0's reads
# while it is selected.
define LP_GATING_RUNS
+test=workload +gating_unserved_page=0
+test=random +seed=1
endef
export LP_GATING_RUNS

# Each fault patch and the problem that the check must report for it
LP_GATING_FAULTS = lp_gate_open:u_map_vld.u_address_gate.passed \
                   lp_done_open:u_sched_ctrl.u_done_gate.passed \
                   lp_read_open:read.its.inactive.page \
                   lp_read_late:missed.[0-9]*.reads

.PHONY: lp-gating lp-gating-check lp-gating-fault

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Rewritten only when the list changes, so that another source folder
# rebuilds.
$(LP_GATING_OUT)/gating.f: FORCE
	@mkdir -p $(LP_GATING_OUT)
	@printf '%s\n' $(LP_GATING_RTL) $(SIM_MODELS) $(LP_GATING_BENCH) $(abspath $(LP_GATING_MONITOR)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_GATING_BINARY): $(LP_GATING_OUT)/gating.f $(LP_GATING_RTL) $(LP_GATING_BENCH) $(LP_GATING_MONITOR)
	@command -v $(VERILATOR) > /dev/null || { echo "lp-gating: FAIL, simulator $(VERILATOR) not found"; exit 1; }
	@rm -rf $(LP_GATING_OUT)/verilator && mkdir -p $(LP_GATING_OUT)/verilator
	@begin=$$(date +%s.%N); \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_isaba_xcs \
	    --timescale 1ns/1ps -j $(LP_GATING_THREADS) -Mdir $(LP_GATING_OUT)/verilator -f $(LP_GATING_OUT)/gating.f \
	    > $(LP_GATING_OUT)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(LP_GATING_OUT)/build.log; echo "lp-gating: FAIL, the build failed"; exit 1; }; \
	echo "lp-gating: built in $$(echo "$$(date +%s.%N) - $$begin" | bc) s"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# A run passes only with a zero exit, BENCH PASS, no BENCH FAIL and GATING
# PASS as its last line. A crash or a time-out leaves no such line.
lp-gating-check: $(LP_GATING_BINARY)
	@echo "$$LP_GATING_RUNS" > $(LP_GATING_OUT)/runs.txt
	@passed=0; failed=0; number=0; \
	while read -r arguments; do \
	    number=$$((number + 1)); \
	    log=$(LP_GATING_OUT)/run$$number.log; \
	    begin=$$(date +%s.%N); \
	    timeout 300 $(LP_GATING_BINARY) $$arguments +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    grep -E '^(RUN|BENCH|GATING)' $$log; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "GATING PASS" ] && grep -q '^BENCH PASS' $$log \
	            && ! grep -q 'BENCH FAIL' $$log; then \
	        passed=$$((passed + 1)); echo "lp-gating: PASS  $$arguments ($$seconds s)"; \
	    else \
	        failed=$$((failed + 1)); echo "lp-gating: FAIL  $$arguments ($$seconds s, exit $$status, $$log)"; \
	    fi; \
	done < $(LP_GATING_OUT)/runs.txt; \
	echo "lp-gating: $$passed passed, $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0

lp-gating: $(LP_SRC)/applied
	@$(MAKE) --no-print-directory lp-gating-check

# ----------------------------------------------------------------------------
# Deliberate faults
# ----------------------------------------------------------------------------

# Each patch goes on its own copy of the low-power sources, and the check
# must fail there with the problem named for it. Every fault runs, and the
# target passes only if all were caught.
lp-gating-fault: $(LP_SRC)/applied
	@caught=0; escaped=0; \
	for entry in $(LP_GATING_FAULTS); do \
	    fault=$${entry%%:*}; expected=$${entry#*:}; copy=$(LP_GATING_BUILD)/$$fault; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $$copy/ && \
	    patch -s -d $$copy -p1 < tests/faults/$$fault.patch \
	        || { echo "lp-gating-fault: $$fault does not apply"; escaped=$$((escaped + 1)); continue; }; \
	    $(MAKE) --no-print-directory lp-gating-check LP_GATING_SRC=$$copy LP_GATING_OUT=$$copy/sim \
	        > $$copy/check.out 2>&1; \
	    status=$$?; \
	    grep -h '^GATING FAIL' $$copy/sim/run*.log; \
	    if [ $$status -ne 0 ] && grep -qh "^GATING problem: .*$$expected" $$copy/sim/run*.log; then \
	        caught=$$((caught + 1)); echo "lp-gating-fault: $$fault was caught"; \
	    else \
	        escaped=$$((escaped + 1)); echo "lp-gating-fault: $$fault was not caught"; \
	    fi; \
	done; \
	echo "lp-gating-fault: $$caught caught, $$escaped not caught"; \
	test $$escaped -eq 0
