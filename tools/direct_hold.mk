# ----------------------------------------------------------------------------
# direct_hold.mk    Simulator runs of the engine direct-hold checker
# ----------------------------------------------------------------------------

# Uses VERILATOR, SIM_MODELS and SIM_PERIOD of sim.mk and the patched copies
# of fix.mk and lp.mk, so it is included after them.
DIRECT_HOLD_BUILD   ?= $(abspath build/direct_hold)
DIRECT_HOLD_CHECKER  = tests/direct/direct_hold.sv
DIRECT_HOLD_FAULT   ?= tests/faults/direct_changes.patch
DIRECT_HOLD_THREADS ?= 4
DIRECT_HOLD_JOBS    ?= 4
DIRECT_HOLD_TIMEOUT ?= 300

# One bench build and its runs: DIRECT_HOLD_DESIGN names a design.json,
# DIRECT_HOLD_OUT the folder, DIRECT_HOLD_RUNS an optional plusargs list
# that replaces the design's.
DIRECT_HOLD_DESIGN ?=
DIRECT_HOLD_OUT    ?=
DIRECT_HOLD_RUNS   ?=

DIRECT_HOLD_SOURCES = $(if $(DIRECT_HOLD_DESIGN),$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    print(" ".join(d["files"] + d["bench"]["files"]))' $(DIRECT_HOLD_DESIGN)))
DIRECT_HOLD_BINARY = $(DIRECT_HOLD_OUT)/verilator/Vtb_isaba_xcs

.PHONY: direct-hold direct-hold-fault direct-hold-runs

# ----------------------------------------------------------------------------
# Bench build with the checker bound into the engine
# ----------------------------------------------------------------------------

ifneq ($(DIRECT_HOLD_OUT),)

# Rewritten only when the list changes, so that the build is redone for
# another RTL folder and not on every call.
$(DIRECT_HOLD_OUT)/bench.f: FORCE
	@test -n "$(DIRECT_HOLD_SOURCES)" || { echo "direct-hold: FAIL, no sources in '$(DIRECT_HOLD_DESIGN)'"; exit 1; }
	@mkdir -p $(DIRECT_HOLD_OUT)
	@printf '%s\n' $(SIM_MODELS) $(abspath $(DIRECT_HOLD_SOURCES) $(DIRECT_HOLD_CHECKER)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(DIRECT_HOLD_BINARY): $(DIRECT_HOLD_OUT)/bench.f $(DIRECT_HOLD_SOURCES) $(DIRECT_HOLD_CHECKER)
	mkdir -p $(DIRECT_HOLD_OUT)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_isaba_xcs \
	    --timescale 1ns/1ps -j $(DIRECT_HOLD_THREADS) -Mdir $(DIRECT_HOLD_OUT)/verilator \
	    -f $(DIRECT_HOLD_OUT)/bench.f > $(DIRECT_HOLD_OUT)/verilator/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(DIRECT_HOLD_OUT)/verilator/build.log; exit 1; }

endif

# ----------------------------------------------------------------------------
# Runs of one build
# ----------------------------------------------------------------------------

# A run passes on a zero exit, BENCH PASS, no BENCH FAIL and the checker's
# PASS line as the last line. The list passes when every run does, and
# when the runs together started the engine, took at least one recoloring
# run through WRITE_LAST (the state that the write-mask mutant changes) and
# judged at least one cycle.
direct-hold-runs: $(DIRECT_HOLD_BINARY)
	@rm -f $(DIRECT_HOLD_OUT)/run*.log $(DIRECT_HOLD_OUT)/run*.result
	@if [ -n "$(DIRECT_HOLD_RUNS)" ]; then grep -v '^[[:space:]]*\(#\|$$\)' $(DIRECT_HOLD_RUNS); \
	 else python3 -c 'import json, sys; [print(v) for v in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	     $(DIRECT_HOLD_DESIGN); fi | nl -ba -w1 -s' ' > $(DIRECT_HOLD_OUT)/runs.txt
	@test -s $(DIRECT_HOLD_OUT)/runs.txt || { echo "direct-hold: FAIL, no runs for $(DIRECT_HOLD_OUT)"; exit 1; }
	@xargs -P $(DIRECT_HOLD_JOBS) -L 1 sh -c ' \
	    number=$$0; \
	    log=$(DIRECT_HOLD_OUT)/run$$number.log; \
	    begin=$$(date +%s.%N); \
	    timeout $(DIRECT_HOLD_TIMEOUT) $(DIRECT_HOLD_BINARY) "$$@" +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    last=$$(grep -v "^- " $$log | tail -1); \
	    summary=$$(grep -m 1 "^DIRECT-HOLD .*: .* runs (" $$log); \
	    runs=$$(echo "$$last" | sed -n "s/^DIRECT-HOLD PASS: \([0-9]*\) runs, [0-9]* cycles$$/\1/p"); \
	    cycles=$$(echo "$$last" | sed -n "s/^DIRECT-HOLD PASS: [0-9]* runs, \([0-9]*\) cycles$$/\1/p"); \
	    recoloring=$$(echo "$$summary" | sed -n "s/.* direct, \([0-9]*\) recoloring, .*/\1/p"); \
	    write_last=$$(echo "$$summary" | sed -n "s/.*(\([0-9]*\) in WRITE_LAST)$$/\1/p"); \
	    cut=$$(echo "$$summary" | sed -n "s/.* recoloring, \([0-9]*\) cut by reset).*/\1/p"); \
	    verdict=FAIL; \
	    if [ $$status -eq 0 ] && [ -n "$$runs" ] && [ -n "$$recoloring" ] && [ -n "$$write_last" ] && \
	       grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; fi; \
	    printf "%s  %s  (%.1f s, exit %s, %s runs, %s recoloring, %s cut by reset, %s cycles, %s in WRITE_LAST, %s)\n" \
	        $$verdict "$$*" $$seconds $$status "$${runs:-?}" "$${recoloring:-?}" "$${cut:-?}" "$${cycles:-?}" \
	        "$${write_last:-?}" $$log > $(DIRECT_HOLD_OUT)/run$$number.result' \
	    < $(DIRECT_HOLD_OUT)/runs.txt
	@passed=0; failed=0; runs=0; recoloring=0; cycles=0; write_last=0; \
	while read -r number rest; do \
	    if [ -f $(DIRECT_HOLD_OUT)/run$$number.result ]; then line=$$(cat $(DIRECT_HOLD_OUT)/run$$number.result); \
	    else line="FAIL  $$rest  (no result)"; fi; \
	    echo "direct-hold: $$line"; \
	    case "$$line" in \
	        PASS*) passed=$$((passed + 1)); \
	               set -- $$(echo "$$line" | sed 's/.*exit 0, \([0-9]*\) runs, \([0-9]*\) recoloring, [0-9]* cut by reset, \([0-9]*\) cycles, \([0-9]*\) in WRITE_LAST.*/\1 \2 \3 \4/'); \
	               runs=$$((runs + $$1)); recoloring=$$((recoloring + $$2)); \
	               cycles=$$((cycles + $$3)); write_last=$$((write_last + $$4));; \
	        *) failed=$$((failed + 1));; \
	    esac; \
	done < $(DIRECT_HOLD_OUT)/runs.txt; \
	echo "direct-hold: $(DIRECT_HOLD_OUT): $$passed passed, $$failed failed, $$runs engine runs ($$recoloring recoloring), $$cycles cycles ($$write_last in WRITE_LAST)"; \
	test $$passed -gt 0 && test $$failed -eq 0 && test $$runs -gt 0 && test $$recoloring -gt 0 && \
	    test $$cycles -gt 0 && test $$write_last -gt 0

# ----------------------------------------------------------------------------
# Fixed and low-power RTL, every bench run
# ----------------------------------------------------------------------------

# Both lists run even when the first fails.
direct-hold: $(FIX_SRC)/applied $(LP_SRC)/applied
	@status=0; \
	$(MAKE) --no-print-directory direct-hold-runs DIRECT_HOLD_DESIGN=$(FIX_BUILD)/design.json \
	    DIRECT_HOLD_OUT=$(DIRECT_HOLD_BUILD)/fix || status=1; \
	$(MAKE) --no-print-directory direct-hold-runs DIRECT_HOLD_DESIGN=$(LP_BUILD)/design.json \
	    DIRECT_HOLD_OUT=$(DIRECT_HOLD_BUILD)/lp || status=1; \
	if [ $$status -eq 0 ]; then echo "direct-hold: PASS"; else echo "direct-hold: FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Deliberate bug
# ----------------------------------------------------------------------------

# The fault of tests/faults is applied to a copy of the fixed RTL and run
# with the plusargs of DIRECT_HOLD_FAULT_RUN. It is caught only when the
# checker reports at least one change of direct within an engine run.
DIRECT_HOLD_FAULT_OUT ?= $(DIRECT_HOLD_BUILD)/fault
DIRECT_HOLD_FAULT_RUN ?= +test=directed

direct-hold-fault: $(FIX_SRC)/applied
	@rm -rf $(DIRECT_HOLD_FAULT_OUT)/src
	@mkdir -p $(DIRECT_HOLD_FAULT_OUT)/src
	@cp -r $(FIX_SRC)/rtl $(FIX_SRC)/tb $(DIRECT_HOLD_FAULT_OUT)/src/
	@patch -s -d $(DIRECT_HOLD_FAULT_OUT)/src -p1 --no-backup-if-mismatch --batch < $(DIRECT_HOLD_FAULT)
	@! diff -rq $(FIX_SRC)/rtl $(DIRECT_HOLD_FAULT_OUT)/src/rtl > /dev/null
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    move = lambda f: f.replace(sys.argv[2], sys.argv[3], 1); \
	    d["files"] = [move(f) for f in d["files"]]; \
	    d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[4], "w"), indent=2)' \
	    $(FIX_BUILD)/design.json build/fix/src $(DIRECT_HOLD_FAULT_OUT)/src $(DIRECT_HOLD_FAULT_OUT)/design.json
	@echo '$(DIRECT_HOLD_FAULT_RUN)' > $(DIRECT_HOLD_FAULT_OUT)/fault_runs.txt
	@$(MAKE) --no-print-directory direct-hold-runs DIRECT_HOLD_DESIGN=$(DIRECT_HOLD_FAULT_OUT)/design.json \
	    DIRECT_HOLD_OUT=$(DIRECT_HOLD_FAULT_OUT)/sim DIRECT_HOLD_RUNS=$(DIRECT_HOLD_FAULT_OUT)/fault_runs.txt \
	    > $(DIRECT_HOLD_FAULT_OUT)/runs.out 2>&1; \
	status=$$?; \
	cat $(DIRECT_HOLD_FAULT_OUT)/runs.out; \
	grep -h '^DIRECT-HOLD' $(DIRECT_HOLD_FAULT_OUT)/sim/run*.log; \
	if [ $$status -ne 0 ] && grep -q '^DIRECT-HOLD FAIL: [1-9][0-9]* changes' $(DIRECT_HOLD_FAULT_OUT)/sim/run*.log; then \
	    echo "direct-hold-fault: $(DIRECT_HOLD_FAULT) was caught"; \
	else \
	    echo "direct-hold-fault: $(DIRECT_HOLD_FAULT) was not caught"; exit 1; \
	fi
