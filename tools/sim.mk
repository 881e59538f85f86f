# ----------------------------------------------------------------------------
# sim.mk    Simulator commands for the testbench and reset check
# ----------------------------------------------------------------------------

SIM_BUILD   ?= $(abspath build/sim)
SIM_THREADS ?= 3
SIM_PERIOD  ?= 7.2727
SIM_SEED    ?= 1

POPPY     = poppy
VERILATOR = verilator

KIT_REF  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
            RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
SIM_MODELS = $(foreach sram,$(SIM_SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

# design.json keys
DESIGN_KEY = python3 -c 'import json, sys; [print(v) for v in json.load(open("design.json"))[sys.argv[1]][sys.argv[2]]]'
DESIGN_LIST = python3 -c 'import json, sys; [print(v) for v in json.load(open("design.json"))[sys.argv[1]]]'

SIM_RTL   = $(shell $(DESIGN_LIST) files)
SIM_BENCH = $(shell $(DESIGN_KEY) bench files)
SIM_RTL_FILES = $(abspath $(SIM_RTL)) $(SIM_MODELS)

.PHONY: bench-four-state bench-verilator reset-x reset-x-fault sync-model

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------

$(SIM_BUILD)/bench.f: design.json $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_RTL_FILES) $(abspath $(SIM_BENCH)) > $@

$(SIM_BUILD)/reset_x.f: design.json $(SIM_RTL) tb/tb_reset_x.sv
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_RTL_FILES) $(abspath tb/tb_reset_x.sv) > $@

# ----------------------------------------------------------------------------
# Testbench runs, four-state
# ----------------------------------------------------------------------------

# A run asking for a random start in the other simulator gets one here too.
# Timing checks of the kit's models are off: the RTL has no delays.
bench-four-state: $(SIM_BUILD)/bench.f
	@mkdir -p $(SIM_BUILD)/poppy
	@$(DESIGN_KEY) bench plusargs > $(SIM_BUILD)/poppy/runs.txt
	@passed=0; failed=0; number=0; \
	while read -r arguments; do \
	    number=$$((number + 1)); \
	    log=$(SIM_BUILD)/poppy/run$$number.log; \
	    start=""; \
	    case "$$arguments" in *rand+reset*) start="--two-state=random:$(SIM_SEED) --two-state-module isaba_xcs";; esac; \
	    begin=$$(date +%s.%N); \
	    timeout 900 $(POPPY) sim -f $(SIM_BUILD)/bench.f --top tb_isaba_xcs --seed $(SIM_SEED) --threads 1 \
	        -notimingchecks $$start $$arguments +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        passed=$$((passed + 1)); echo "bench-four-state: PASS  $$arguments ($$seconds s)"; \
	    else \
	        failed=$$((failed + 1)); echo "bench-four-state: FAIL  $$arguments ($$seconds s, exit $$status, $$log)"; \
	    fi; \
	done < $(SIM_BUILD)/poppy/runs.txt; \
	echo "bench-four-state: $$passed passed, $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0

# ----------------------------------------------------------------------------
# Testbench runs, two-state, as the sign-off command builds them
# ----------------------------------------------------------------------------

$(SIM_BUILD)/verilator/Vtb_isaba_xcs: $(SIM_BUILD)/bench.f
	mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_isaba_xcs \
	    --timescale 1ns/1ps -j $(SIM_THREADS) -Mdir $(SIM_BUILD)/verilator -f $(SIM_BUILD)/bench.f \
	    > $(SIM_BUILD)/verilator/build.log 2>&1 || { grep -m 20 '%Error' $(SIM_BUILD)/verilator/build.log; exit 1; }

bench-verilator: $(SIM_BUILD)/verilator/Vtb_isaba_xcs
	@$(DESIGN_KEY) bench plusargs > $(SIM_BUILD)/verilator/runs.txt
	@passed=0; failed=0; number=0; \
	while read -r arguments; do \
	    number=$$((number + 1)); \
	    log=$(SIM_BUILD)/verilator/run$$number.log; \
	    begin=$$(date +%s.%N); \
	    timeout 300 $< $$arguments +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        passed=$$((passed + 1)); echo "bench-verilator: PASS  $$arguments ($$seconds s)"; \
	    else \
	        failed=$$((failed + 1)); echo "bench-verilator: FAIL  $$arguments ($$seconds s, exit $$status, $$log)"; \
	    fi; \
	done < $(SIM_BUILD)/verilator/runs.txt; \
	echo "bench-verilator: $$passed passed, $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# Passes only on the RESET-X PASS line with a zero exit.
reset-x: $(SIM_BUILD)/reset_x.f
	@mkdir -p $(SIM_BUILD)/reset_x
	@timeout 300 $(POPPY) sim -f $(SIM_BUILD)/reset_x.f --top tb_reset_x --seed $(SIM_SEED) --threads 1 \
	    -notimingchecks > $(SIM_BUILD)/reset_x/reset_x.log 2>&1; \
	status=$$?; \
	grep 'RESET-X' $(SIM_BUILD)/reset_x/reset_x.log; \
	test $$status -eq 0 && grep -q '^RESET-X PASS' $(SIM_BUILD)/reset_x/reset_x.log

# The check run on a copy with the deliberate bug of tests/faults must fail.
reset-x-fault: $(SIM_BUILD)/reset_x.f
	@rm -rf $(SIM_BUILD)/reset_x_fault
	@mkdir -p $(SIM_BUILD)/reset_x_fault/tb
	@cp tb/tb_reset_x.sv $(SIM_BUILD)/reset_x_fault/tb/
	@patch -s -d $(SIM_BUILD)/reset_x_fault -p1 < tests/faults/reset_x_judged_early.patch
	@sed 's|$(abspath tb/tb_reset_x.sv)|$(SIM_BUILD)/reset_x_fault/tb/tb_reset_x.sv|' $(SIM_BUILD)/reset_x.f \
	    > $(SIM_BUILD)/reset_x_fault/reset_x.f
	@timeout 300 $(POPPY) sim -f $(SIM_BUILD)/reset_x_fault/reset_x.f --top tb_reset_x --seed $(SIM_SEED) \
	    --threads 1 -notimingchecks > $(SIM_BUILD)/reset_x_fault/reset_x.log 2>&1; \
	status=$$?; \
	grep 'RESET-X' $(SIM_BUILD)/reset_x_fault/reset_x.log; \
	if [ $$status -ne 0 ] && grep -q '^RESET-X FAIL: [0-9]* unknown' $(SIM_BUILD)/reset_x_fault/reset_x.log; then \
	    echo "reset-x-fault: the deliberate bug was caught"; \
	else \
	    echo "reset-x-fault: the deliberate bug was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Synchronizer model runs
# ----------------------------------------------------------------------------

# The model's synchronizers replace the RTL's. SYNC_MODEL_RTL and
# SYNC_MODEL_BENCH can name a patched copy and its bench in another folder.
SYNC_MODEL_BUILD ?= $(abspath build/sim_model)
SYNC_MODEL_RTL   ?= $(SIM_RTL)
SYNC_MODEL_BENCH ?= $(SIM_BENCH)
SYNC_MODEL_FILES ?= tb/sync_model.sv tb/sync_trace.sv
SYNC_MODEL_RUNS  ?= tests/sync_model_runs.txt
SYNC_MODEL_TOP   ?= tb_isaba_xcs
SYNC_MODEL_JOBS  ?= 4
SYNC_MODEL_COUNT ?= 13

SYNC_MODEL_KEPT = $(foreach file,$(SYNC_MODEL_RTL),$(if $(filter sync_bit.sv reset_sync.sv,$(notdir $(file))),,$(file)))
SYNC_MODEL_BINARY = $(SYNC_MODEL_BUILD)/verilator/V$(SYNC_MODEL_TOP)

# Rewritten only when the list changes, so that another RTL folder rebuilds.
$(SYNC_MODEL_BUILD)/bench.f: FORCE
	@mkdir -p $(SYNC_MODEL_BUILD)
	@printf '%s\n' $(abspath $(SYNC_MODEL_FILES)) $(abspath $(SYNC_MODEL_KEPT)) $(SIM_MODELS) \
	    $(abspath $(SYNC_MODEL_BENCH)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNC_MODEL_BINARY): $(SYNC_MODEL_BUILD)/bench.f $(SYNC_MODEL_FILES) $(SYNC_MODEL_KEPT) $(SYNC_MODEL_BENCH)
	mkdir -p $(SYNC_MODEL_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(SYNC_MODEL_TOP) \
	    --timescale 1ns/1ps -j 4 -Mdir $(SYNC_MODEL_BUILD)/verilator -f $(SYNC_MODEL_BUILD)/bench.f \
	    > $(SYNC_MODEL_BUILD)/verilator/build.log 2>&1 || { grep -m 20 '%Error' $(SYNC_MODEL_BUILD)/verilator/build.log; exit 1; }

# Each line of the run list holds a sync seed and the run's plusargs. A run
# passes on a zero exit with BENCH PASS, no BENCH FAIL, a summary line from
# each of the SYNC_MODEL_COUNT synchronizers and, with the model on, at least
# one delay.
sync-model: $(SYNC_MODEL_BINARY)
	@rm -f $(SYNC_MODEL_BUILD)/run*.log $(SYNC_MODEL_BUILD)/run*.result
	@grep -v '^[[:space:]]*\(#\|$$\)' $(SYNC_MODEL_RUNS) | nl -ba -w1 -s' ' > $(SYNC_MODEL_BUILD)/runs.txt
	@test -s $(SYNC_MODEL_BUILD)/runs.txt || { echo "sync-model: FAIL, no runs in $(SYNC_MODEL_RUNS)"; exit 1; }
	@xargs -P $(SYNC_MODEL_JOBS) -L 1 sh -c ' \
	    number=$$0; seed=$$1; shift; \
	    log=$(SYNC_MODEL_BUILD)/run$$number.log; \
	    begin=$$(date +%s.%N); \
	    timeout 600 $(SYNC_MODEL_BINARY) "$$@" +sync_seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    model=on; case " $$* " in *" +sync_model=0 "*) model=off;; esac; \
	    synchronizers=$$(grep -c "^SYNC .* changes " $$log); \
	    delays=$$(awk "/^SYNC .* changes /{n += \$$6} END {print n + 0}" $$log); \
	    verdict=FAIL; \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log && \
	       [ $$synchronizers -eq $(SYNC_MODEL_COUNT) ] && { [ $$model = off ] || [ $$delays -gt 0 ]; }; then verdict=PASS; fi; \
	    printf "%s  seed %s  %s  (%.1f s, exit %s, %s synchronizers, %s delays, %s)\n" $$verdict $$seed "$$*" \
	        $$seconds $$status $$synchronizers $$delays $$log > $(SYNC_MODEL_BUILD)/run$$number.result' \
	    < $(SYNC_MODEL_BUILD)/runs.txt
	@passed=0; failed=0; \
	while read -r number rest; do \
	    if [ -f $(SYNC_MODEL_BUILD)/run$$number.result ]; then line=$$(cat $(SYNC_MODEL_BUILD)/run$$number.result); \
	    else line="FAIL  $$rest  (no result)"; fi; \
	    echo "sync-model: $$line"; \
	    case "$$line" in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done < $(SYNC_MODEL_BUILD)/runs.txt; \
	echo "sync-model: $$passed passed, $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0

# Each deliberate bug of tests/faults, named with the check that must fail on
# it, is applied to a copy of rtl/ and tb/ and run with the model off.
SYNC_MODEL_FAULTS ?= flip_map_valid_late:reset_flip_map flip_sweep_no_stretch:reset_flip_sweep

sync-model-fault:
	@for entry in $(SYNC_MODEL_FAULTS); do \
	    fault=$${entry%%:*}; check=$${entry#*:}; copy=$(SYNC_MODEL_BUILD)_$$fault; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb $$copy/ && \
	    patch -s -d $$copy -p1 < tests/faults/$$fault.patch && \
	    echo "1 +test=flip_fab_reset +error_limit=5000 +sync_model=0" > $$copy/runs.txt || exit 1; \
	    $(MAKE) --no-print-directory sync-model SYNC_MODEL_BUILD=$$copy/sim SYNC_MODEL_RUNS=$$copy/runs.txt \
	        SYNC_MODEL_RTL="$(addprefix $$copy/,$(SYNC_MODEL_RTL))" \
	        SYNC_MODEL_BENCH="$(addprefix $$copy/,$(SYNC_MODEL_BENCH))" > $$copy/sync-model.out 2>&1; \
	    grep -h "^CHECK $$check " $$copy/sim/run1.log; \
	    if grep -q "^CHECK $$check .* failed [1-9]" $$copy/sim/run1.log; then \
	        echo "sync-model-fault: $$fault was caught by $$check"; \
	    else \
	        echo "sync-model-fault: $$fault was not caught by $$check"; exit 1; \
	    fi; \
	done

.PHONY: FORCE sync-model-fault
FORCE:
