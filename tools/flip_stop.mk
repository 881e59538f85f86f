# ----------------------------------------------------------------------------
# flip_stop.mk    Simulator runs of the stopped-clock flip check
# ----------------------------------------------------------------------------

# Uses VERILATOR, SIM_MODELS and SIM_PERIOD of sim.mk, LP_SRC of lp.mk and
# METAL_SRC of metal.mk, so it is included after them.
FLIP_STOP_BUILD   ?= $(abspath build/flip_stop)
FLIP_STOP_THREADS ?= 4
FLIP_STOP_TIMEOUT ?= 300
FLIP_STOP_FAULT    = tests/faults/metal_armed_only.patch

# Source folder (holding rtl/) and output folder of one check
FLIP_STOP_SRC ?= $(METAL_SRC)
FLIP_STOP_OUT ?= $(FLIP_STOP_BUILD)/metal

FLIP_STOP_TOP    = tests/metal/tb_flip_stop.sv
FLIP_STOP_RTL    = $(addprefix $(FLIP_STOP_SRC)/rtl/,$(notdir $(RTL_FILES)))
FLIP_STOP_BINARY = $(FLIP_STOP_OUT)/verilator/Vtb_flip_stop

.PHONY: flip-stop flip-stop-lp flip-stop-fault flip-stop-check

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Rewritten only when the list changes, so that another source folder
# rebuilds
$(FLIP_STOP_OUT)/flip_stop.f: FORCE
	@mkdir -p $(FLIP_STOP_OUT)
	@printf '%s\n' $(FLIP_STOP_RTL) $(SIM_MODELS) $(abspath $(FLIP_STOP_TOP)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLIP_STOP_BINARY): $(FLIP_STOP_OUT)/flip_stop.f $(FLIP_STOP_RTL) $(FLIP_STOP_TOP)
	@command -v $(VERILATOR) > /dev/null || { echo "flip-stop: FAIL, simulator $(VERILATOR) not found"; exit 1; }
	@rm -rf $(FLIP_STOP_OUT)/verilator && mkdir -p $(FLIP_STOP_OUT)/verilator
	@begin=$$(date +%s.%N); \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_flip_stop \
	    --timescale 1ns/1ps -j $(FLIP_STOP_THREADS) -Mdir $(FLIP_STOP_OUT)/verilator -f $(FLIP_STOP_OUT)/flip_stop.f \
	    > $(FLIP_STOP_OUT)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(FLIP_STOP_OUT)/build.log; echo "flip-stop: FAIL, the build failed"; exit 1; }; \
	echo "flip-stop: built in $$(echo "$$(date +%s.%N) - $$begin" | bc) s"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Passes only with a zero exit, a trigger count above 0 and FLIP STOP PASS
# as the last line. A crash or a time-out leaves no such line.
flip-stop-check: $(FLIP_STOP_BINARY)
	@log=$(FLIP_STOP_OUT)/run.log; \
	begin=$$(date +%s.%N); \
	timeout $(FLIP_STOP_TIMEOUT) $(FLIP_STOP_BINARY) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	grep -E '^(NOTE|ERROR|FAULT|FLIP STOP)' $$log; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	triggers=$$(sed -n 's/^FLIP STOP [0-9]* cases, [0-9]* stops, \([0-9]*\) triggers, .*/\1/p' $$log); \
	if [ $$status -eq 0 ] && [ "$$last" = "FLIP STOP PASS" ] && [ "$${triggers:-0}" -gt 0 ]; then \
	    echo "flip-stop: PASS  $(FLIP_STOP_SRC) ($$seconds s, $$triggers triggers)"; \
	else \
	    echo "flip-stop: FAIL  $(FLIP_STOP_SRC) ($$seconds s, exit $$status, $${triggers:-no} triggers, $$log)"; exit 1; \
	fi

# Patched RTL
flip-stop: $(METAL_SRC)/applied
	@$(MAKE) --no-print-directory flip-stop-check FLIP_STOP_SRC=$(METAL_SRC) FLIP_STOP_OUT=$(FLIP_STOP_BUILD)/metal

# Low-power RTL, which flips on the synchronizer's output and must pass too
flip-stop-lp: $(LP_SRC)/applied
	@$(MAKE) --no-print-directory flip-stop-check FLIP_STOP_SRC=$(LP_SRC) FLIP_STOP_OUT=$(FLIP_STOP_BUILD)/lp

# ----------------------------------------------------------------------------
# Deliberate bug
# ----------------------------------------------------------------------------

# The patch goes on a copy of the patched RTL, and the check must end
# there with FLIP STOP FAIL and at least one FAULT line.
flip-stop-fault: $(METAL_SRC)/applied
	@copy=$(FLIP_STOP_BUILD)/armed_only; \
	rm -rf $$copy/src && mkdir -p $$copy/src && cp -r $(METAL_SRC)/rtl $$copy/src/ && \
	patch -s -d $$copy/src -p1 --no-backup-if-mismatch --batch < $(FLIP_STOP_FAULT) \
	    || { echo "flip-stop-fault: $(FLIP_STOP_FAULT) does not apply"; exit 1; }; \
	if diff -rq $(METAL_SRC)/rtl $$copy/src/rtl > /dev/null; then \
	    echo "flip-stop-fault: $(FLIP_STOP_FAULT) changes nothing"; exit 1; \
	fi; \
	$(MAKE) --no-print-directory flip-stop-check FLIP_STOP_SRC=$$copy/src FLIP_STOP_OUT=$$copy/sim \
	    > $$copy/check.out 2>&1; \
	status=$$?; \
	cat $$copy/check.out; \
	last=$$(grep -v '^- ' $$copy/sim/run.log 2>/dev/null | tail -1); \
	if [ $$status -ne 0 ] && grep -q '^FAULT case ' $$copy/sim/run.log 2>/dev/null \
	        && echo "$$last" | grep -q '^FLIP STOP FAIL'; then \
	    echo "flip-stop-fault: $(FLIP_STOP_FAULT) was caught"; \
	else \
	    echo "flip-stop-fault: $(FLIP_STOP_FAULT) was not caught"; exit 1; \
	fi
