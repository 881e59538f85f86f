# ----------------------------------------------------------------------------
# read_enable.mk    Simulator runs of the page read enable check
# ----------------------------------------------------------------------------

# Uses VERILATOR, POPPY, SIM_MODELS and SIM_PERIOD of sim.mk, LP_SRC of lp.mk
# and METAL_SRC of metal.mk, so it is included after them.
READ_ENABLE_BUILD   ?= $(abspath build/read_enable)
READ_ENABLE_THREADS ?= 4
READ_ENABLE_JOBS    ?= 3
READ_ENABLE_TIMEOUT ?= 600

# Source folder (rtl/ and tb/) and output folder of one check
READ_ENABLE_SRC ?= $(METAL_SRC)
READ_ENABLE_OUT ?= $(READ_ENABLE_BUILD)/metal

READ_ENABLE_COMMON = tests/metal/enable_watch.sv tests/metal/enable_monitor.sv
READ_ENABLE_RTL    = tests/metal/enable_flip_tally.sv tests/metal/enable_bind.sv tests/metal/enable_rtl_bind.sv
READ_ENABLE_GATE   = tests/metal/enable_gate_bind.sv
READ_ENABLE_TOP    = tests/metal/tb_flip_reset.sv

READ_ENABLE_SOURCES = $(addprefix $(READ_ENABLE_SRC)/rtl/,$(notdir $(RTL_FILES)))
READ_ENABLE_BENCH   = $(READ_ENABLE_SRC)/tb/xcs_reference.sv $(READ_ENABLE_SRC)/tb/tb_isaba_xcs.sv
READ_ENABLE_DESIGN  = $(dir $(READ_ENABLE_SRC))design.json

# Run list: the bench's reset sweeps with their plusargs from the design's
# run list, then the directed flip-cycle resets. READ_ENABLE_RUNS replaces
# it with runs separated by ";", each a top (bench or directed) and its
# plusargs, and READ_ENABLE_NEEDS then names the tops to build.
READ_ENABLE_TESTS ?= reset_sweep reset_phase
READ_ENABLE_RUNS  ?=
READ_ENABLE_NEEDS ?= bench directed

# Netlist of read-enable-gate
NETLIST ?=
READ_ENABLE_GATE_OUT ?= $(READ_ENABLE_BUILD)/gate

.PHONY: read-enable read-enable-lp read-enable-fault read-enable-gate read-enable-check

# ----------------------------------------------------------------------------
# Run list and verdict
# ----------------------------------------------------------------------------

# Writes the numbered run list to $(1)
define read_enable_list
	@mkdir -p $(dir $(1))
	@if [ -n "$(READ_ENABLE_RUNS)" ]; then echo "$(READ_ENABLE_RUNS)" | tr ";" "\n"; else \
	    python3 -c 'import json, sys; \
	        runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	        [print("bench", run) for test in sys.argv[2:] for run in runs if run.split()[0] == "+test=" + test]' \
	        $(READ_ENABLE_DESIGN) $(READ_ENABLE_TESTS); \
	    echo "directed"; fi | nl -ba -w1 -s' ' > $(1)
	@test $$(grep -c . $(1)) -ge 1 || { echo "ENABLE FAIL: no runs"; exit 1; }
endef

# Runs every line of $(1)/runs.txt: $(2) is the command of the bench top and
# $(3) that of the directed top, each taking the plusargs after it.
define read_enable_runs
	@rm -f $(1)/run*.log $(1)/run*.status $(1)/run*.seconds
	@xargs -P $(READ_ENABLE_JOBS) -L 1 sh -c ' \
	    number=$$0; kind=$$1; shift; \
	    case $$kind in bench) command="$(2)";; *) command="$(3)";; esac; \
	    begin=$$(date +%s.%N); \
	    timeout $(READ_ENABLE_TIMEOUT) $$command "$$@" +period_ns=$(SIM_PERIOD) > $(1)/run$$number.log 2>&1; \
	    echo $$? > $(1)/run$$number.status; \
	    echo "$$(date +%s.%N) - $$begin" | bc > $(1)/run$$number.seconds' \
	    < $(1)/runs.txt
	@grep -h '^ENABLE move\|^ENABLE problem\|^ERROR' $(1)/run*.log | head -20 || true
endef

# A run is complete on a zero exit, its top's PASS line and no FAIL line,
# and the monitor's result line, with no problem, as its last line. The set
# passes with every run complete, no enable moved between fab_clk edges and
# at least one fab reset in a flip cycle over all runs.
define read_enable_judge
	@complete=0; runs=0; moves=0; triggers=0; \
	while read -r number kind arguments; do \
	    runs=$$((runs + 1)); \
	    log=$(1)/run$$number.log; \
	    status=$$(cat $(1)/run$$number.status 2>/dev/null || echo none); \
	    seconds=$$(cat $(1)/run$$number.seconds 2>/dev/null || echo 0); \
	    last=$$(grep -v '^- ' $$log 2>/dev/null | tail -1); \
	    set -- $$(echo "$$last" | sed -n 's/^ENABLE RESULT moves \([0-9]*\) triggers \([0-9]*\) flip_cycles \([0-9]*\) problems \([0-9]*\)$$/\1 \2 \3 \4/p'); \
	    case $$kind in bench) top=BENCH;; *) top=DIRECTED;; esac; \
	    if [ $$# -eq 4 ]; then moves=$$((moves + $$1)); triggers=$$((triggers + $$2)); fi; \
	    if [ "$$status" = 0 ] && [ $$# -eq 4 ] && [ $$4 -eq 0 ] && grep -q "^$$top PASS" $$log \
	            && ! grep -q "$$top FAIL" $$log; then \
	        complete=$$((complete + 1)); \
	        echo "read-enable: complete  $$kind $$arguments: $$1 moves, $$2 triggers, $$3 flip cycles ($$seconds s)"; \
	    else \
	        echo "read-enable: incomplete  $$kind $$arguments ($$seconds s, exit $$status, $$log)"; \
	    fi; \
	done < $(1)/runs.txt; \
	if [ $$runs -gt 0 ] && [ $$complete -eq $$runs ] && [ $$moves -eq 0 ] && [ $$triggers -gt 0 ]; then \
	    echo "ENABLE PASS: $$moves moves, $$triggers triggers, $$complete of $$runs runs complete"; \
	else \
	    echo "ENABLE FAIL: $$moves moves, $$triggers triggers, $$complete of $$runs runs complete"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# RTL builds
# ----------------------------------------------------------------------------

# Rewritten only when a list changes, so that another source folder rebuilds.
# Both lists come from one recipe run, so that parallel jobs never write them
# twice at once.
$(READ_ENABLE_OUT)/bench.f $(READ_ENABLE_OUT)/directed.f &: FORCE
	@mkdir -p $(READ_ENABLE_OUT)
	@printf '%s\n' $(abspath $(READ_ENABLE_COMMON)) $(READ_ENABLE_SOURCES) $(SIM_MODELS) $(READ_ENABLE_BENCH) \
	    $(abspath $(READ_ENABLE_RTL)) > $(READ_ENABLE_OUT)/bench.f.new
	@printf '%s\n' $(abspath $(READ_ENABLE_COMMON)) $(READ_ENABLE_SOURCES) $(SIM_MODELS) \
	    $(abspath $(READ_ENABLE_RTL) $(READ_ENABLE_TOP)) > $(READ_ENABLE_OUT)/directed.f.new
	@for list in bench directed; do \
	    cmp -s $(READ_ENABLE_OUT)/$$list.f.new $(READ_ENABLE_OUT)/$$list.f && rm $(READ_ENABLE_OUT)/$$list.f.new \
	        || mv $(READ_ENABLE_OUT)/$$list.f.new $(READ_ENABLE_OUT)/$$list.f; \
	done

# Builds one binary: output folder, top module, file list
define read_enable_build
	@command -v $(VERILATOR) > /dev/null || { echo "ENABLE FAIL: simulator $(VERILATOR) not found"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@begin=$$(date +%s.%N); \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(2) --timescale 1ns/1ps \
	    -j $(READ_ENABLE_THREADS) -Mdir $(1) -f $(3) > $(1)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(1)/build.log; echo "ENABLE FAIL: the build of $(2) failed"; exit 1; }; \
	echo "read-enable: built $(2) in $$(echo "$$(date +%s.%N) - $$begin" | bc) s"
endef

$(READ_ENABLE_OUT)/bench/Vtb_isaba_xcs: $(READ_ENABLE_OUT)/bench.f $(READ_ENABLE_SOURCES) $(READ_ENABLE_BENCH) \
        $(READ_ENABLE_COMMON) $(READ_ENABLE_RTL)
	$(call read_enable_build,$(READ_ENABLE_OUT)/bench,tb_isaba_xcs,$(READ_ENABLE_OUT)/bench.f)

$(READ_ENABLE_OUT)/directed/Vtb_flip_reset: $(READ_ENABLE_OUT)/directed.f $(READ_ENABLE_SOURCES) \
        $(READ_ENABLE_COMMON) $(READ_ENABLE_RTL) $(READ_ENABLE_TOP)
	$(call read_enable_build,$(READ_ENABLE_OUT)/directed,tb_flip_reset,$(READ_ENABLE_OUT)/directed.f)

READ_ENABLE_BINARIES = $(if $(filter bench,$(READ_ENABLE_NEEDS)),$(READ_ENABLE_OUT)/bench/Vtb_isaba_xcs) \
                       $(if $(filter directed,$(READ_ENABLE_NEEDS)),$(READ_ENABLE_OUT)/directed/Vtb_flip_reset)

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------

read-enable-check: $(READ_ENABLE_BINARIES)
	$(call read_enable_list,$(READ_ENABLE_OUT)/runs.txt)
	$(call read_enable_runs,$(READ_ENABLE_OUT),$(READ_ENABLE_OUT)/bench/Vtb_isaba_xcs,$(READ_ENABLE_OUT)/directed/Vtb_flip_reset)
	$(call read_enable_judge,$(READ_ENABLE_OUT))

# Patched RTL: must pass
read-enable: $(METAL_SRC)/applied
	@$(MAKE) --no-print-directory read-enable-check READ_ENABLE_SRC=$(METAL_SRC) \
	    READ_ENABLE_OUT=$(READ_ENABLE_BUILD)/metal

# Low-power RTL: must fail on moved enables with every run complete, since a
# fab reset in the flip cycle drops the unselected page's enable there
read-enable-lp: $(LP_SRC)/applied
	@mkdir -p $(READ_ENABLE_BUILD)/lp
	@$(MAKE) --no-print-directory read-enable-check READ_ENABLE_SRC=$(LP_SRC) \
	    READ_ENABLE_OUT=$(READ_ENABLE_BUILD)/lp > $(READ_ENABLE_BUILD)/lp/check.out 2>&1; \
	grep '^read-enable\|^ENABLE' $(READ_ENABLE_BUILD)/lp/check.out; \
	if grep '^ENABLE \(PASS\|FAIL\):' $(READ_ENABLE_BUILD)/lp/check.out | tail -1 \
	        | grep -q '^ENABLE FAIL: [1-9][0-9]* moves, [0-9]* triggers, \([0-9]*\) of \1 runs complete$$'; then \
	    echo "read-enable-lp: the low-power RTL fails as expected"; \
	else \
	    echo "read-enable-lp: the low-power RTL did not fail on moved enables"; exit 1; \
	fi

# Patched RTL with every directed reset one fab cycle late, out of the flip
# cycle: must fail for want of a trigger
read-enable-fault: $(METAL_SRC)/applied
	@mkdir -p $(READ_ENABLE_BUILD)/late
	@$(MAKE) --no-print-directory read-enable-check READ_ENABLE_SRC=$(METAL_SRC) \
	    READ_ENABLE_OUT=$(READ_ENABLE_BUILD)/late READ_ENABLE_RUNS="directed +late_cycles=1" \
	    READ_ENABLE_NEEDS=directed > $(READ_ENABLE_BUILD)/late/check.out 2>&1; \
	grep '^read-enable\|^ENABLE' $(READ_ENABLE_BUILD)/late/check.out; \
	if grep '^ENABLE \(PASS\|FAIL\):' $(READ_ENABLE_BUILD)/late/check.out | tail -1 \
	        | grep -q '^ENABLE FAIL: 0 moves, 0 triggers, 1 of 1 runs complete$$'; then \
	    echo "read-enable-fault: resets outside the flip cycle were caught"; \
	else \
	    echo "read-enable-fault: resets outside the flip cycle were not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Netlist check
# ----------------------------------------------------------------------------

# The same runs on a flat netlist, four-state from X, with the kit's cell
# and SRAM models without their timing, and the bench of READ_ENABLE_SRC.
# The monitor binds to the macro pins and the reset synchronizer by their
# flat names, and the flip_now count is left out.
READ_ENABLE_POPPY         = $(POPPY) sim --seed 1 --threads 1 --build-threads 1 -nospecify
READ_ENABLE_GATE_BENCH    = $(READ_ENABLE_POPPY) -f $(READ_ENABLE_GATE_OUT)/bench.f --top tb_isaba_xcs
READ_ENABLE_GATE_DIRECTED = $(READ_ENABLE_POPPY) -f $(READ_ENABLE_GATE_OUT)/directed.f --top tb_flip_reset

read-enable-gate:
	@test -n "$(NETLIST)" && test -f "$(NETLIST)" || { echo "ENABLE FAIL: no netlist '$(NETLIST)'"; exit 1; }
	@command -v $(POPPY) > /dev/null || { echo "ENABLE FAIL: simulator $(POPPY) not found"; exit 1; }
	@rm -rf $(READ_ENABLE_GATE_OUT) && mkdir -p $(READ_ENABLE_GATE_OUT)
	@printf '%s\n' $(abspath $(READ_ENABLE_COMMON)) $(SIM_MODELS) $(abspath $(NETLIST) $(READ_ENABLE_GATE)) \
	    $(READ_ENABLE_BENCH) > $(READ_ENABLE_GATE_OUT)/bench.f
	@printf '%s\n' $(abspath $(READ_ENABLE_COMMON)) $(SIM_MODELS) $(abspath $(NETLIST) $(READ_ENABLE_GATE)) \
	    $(abspath $(READ_ENABLE_TOP)) > $(READ_ENABLE_GATE_OUT)/directed.f
	$(call read_enable_list,$(READ_ENABLE_GATE_OUT)/runs.txt)
	$(call read_enable_runs,$(READ_ENABLE_GATE_OUT),$(READ_ENABLE_GATE_BENCH),$(READ_ENABLE_GATE_DIRECTED))
	$(call read_enable_judge,$(READ_ENABLE_GATE_OUT))
