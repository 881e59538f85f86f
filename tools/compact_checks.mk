# ----------------------------------------------------------------------------
# compact_checks.mk    RTL checks of the compact derivative
# ----------------------------------------------------------------------------

# Uses sim.mk, lp_gating.mk, direct_hold.mk, read_enable.mk, flip_stop.mk and
# compact.mk. Each check names the phony compact-rtl as its prerequisite, not
# the patched copy's path, so that the order of the includes does not matter.
COMPACT_CHECKS_BUILD ?= $(abspath build/compact_checks)

# The page macros are the 512-word two-port macro, on the same behavioral
# core as the 256-word one.
COMPACT_CHECKS_SRAMS = $(subst RM_IHPSG13_2P_256x32_c2_bm_bist,RM_IHPSG13_2P_512x32_c2_bm_bist,$(SIM_SRAMS))

# The RTL file list is taken when the recipe runs, since the patched copy
# may not exist yet when make reads this file. The compact RTL has its own
# set of files (sram_2p_512x32.sv for sram_2p_256x32.sv).
COMPACT_CHECKS_RTL   = $$(echo $(COMPACT_SRC)/rtl/*.sv)
COMPACT_CHECKS_BENCH = $(COMPACT_SRC)/tb/xcs_reference.sv $(COMPACT_SRC)/tb/tb_isaba_xcs.sv

.PHONY: compact-reset-x compact-sync-model compact-gating compact-gating-fault compact-direct-hold \
        compact-read-enable compact-read-enable-fault compact-read-enable-gate compact-flip-stop \
        compact-flip-stop-fault compact-flip-stop-fault-sync

# ----------------------------------------------------------------------------
# Reset, synchronizer model, gating and direct-hold runs
# ----------------------------------------------------------------------------

compact-reset-x: compact-rtl
	@$(MAKE) --no-print-directory reset-x SIM_BUILD=$(COMPACT_CHECKS_BUILD)/sim SIM_RTL="$(COMPACT_CHECKS_RTL)" \
	    SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)"

# The run list of the fixed stepping and of metal-sync-model
# The derivative returns the due flip through a synchronizer of its own
compact-sync-model: compact-rtl
	@$(MAKE) --no-print-directory sync-model SYNC_MODEL_RTL="$(COMPACT_CHECKS_RTL)" \
	    SYNC_MODEL_BENCH="$(COMPACT_CHECKS_BENCH)" SYNC_MODEL_BUILD=$(COMPACT_CHECKS_BUILD)/sim_model \
	    SYNC_MODEL_RUNS=$(FIX_SYNC_RUNS) SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)" SYNC_MODEL_COUNT=14

# The page read part of the gating monitor is the compact one: three
# macros, each holding both pages.
COMPACT_GATING_MONITOR = tests/lp/gate_tally.sv tests/compact/gating_monitor.sv tests/compact/gating_bind.sv
COMPACT_GATING_FAULT   = tests/faults/compact_select_read.patch
COMPACT_GATING_PROBLEM = read.page.[01].[0-9]*.times.while.the.other.page.was.selected

COMPACT_GATING_VARS = LP_GATING_MONITOR="$(COMPACT_GATING_MONITOR)" SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)"

compact-gating: compact-rtl
	@$(MAKE) --no-print-directory lp-gating-check LP_GATING_SRC=$(COMPACT_SRC) \
	    LP_GATING_RTL="$(COMPACT_CHECKS_RTL)" LP_GATING_OUT=$(COMPACT_CHECKS_BUILD)/gating/compact \
	    $(COMPACT_GATING_VARS)

# A copy whose read page register lags the flip by one edge must fail with
# reads of the unselected page.
compact-gating-fault: compact-rtl
	@copy=$(COMPACT_CHECKS_BUILD)/gating/select_read; \
	rm -rf $$copy && mkdir -p $$copy && cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $$copy/ && \
	patch -s -d $$copy -p1 --no-backup-if-mismatch --batch < $(COMPACT_GATING_FAULT) \
	    || { echo "compact-gating-fault: $(COMPACT_GATING_FAULT) does not apply"; exit 1; }; \
	$(MAKE) --no-print-directory lp-gating-check LP_GATING_SRC=$$copy LP_GATING_RTL="$$(echo $$copy/rtl/*.sv)" \
	    LP_GATING_OUT=$$copy/sim $(COMPACT_GATING_VARS) > $$copy/check.out 2>&1; \
	status=$$?; \
	grep -h '^GATING FAIL\|^GATING problem' $$copy/sim/run*.log; \
	if [ $$status -ne 0 ] && grep -qh "^GATING problem: .*$(COMPACT_GATING_PROBLEM)" $$copy/sim/run*.log; then \
	    echo "compact-gating-fault: $(COMPACT_GATING_FAULT) was caught"; \
	else \
	    echo "compact-gating-fault: $(COMPACT_GATING_FAULT) was not caught"; exit 1; \
	fi

# The design's own bench runs, with the checker bound into the engine
compact-direct-hold: compact-rtl
	@$(MAKE) --no-print-directory direct-hold-runs DIRECT_HOLD_DESIGN=$(COMPACT_BUILD)/design.json \
	    DIRECT_HOLD_OUT=$(COMPACT_CHECKS_BUILD)/direct_hold SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)"

# ----------------------------------------------------------------------------
# Read enable check
# ----------------------------------------------------------------------------

# The monitor watches B_MEN, B_REN and B_ADDR[8] of the three two-page
# macros and takes the flip cycle from flip_due. The directed top is the
# metal revision's, which finds the flip cycle through the shared package.
COMPACT_ENABLE_COMMON = tests/compact/enable_watch.sv tests/compact/enable_monitor.sv
COMPACT_ENABLE_OUT    = $(COMPACT_CHECKS_BUILD)/read_enable
COMPACT_ENABLE_FAULTS = tests/faults/compact_enable_reset.patch tests/faults/compact_page_reset.patch

COMPACT_ENABLE_VARS = READ_ENABLE_COMMON="$(COMPACT_ENABLE_COMMON)" READ_ENABLE_RTL=tests/compact/enable_rtl_bind.sv \
                      READ_ENABLE_GATE=tests/compact/enable_gate_bind.sv SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)"

compact-read-enable: compact-rtl
	@$(MAKE) --no-print-directory read-enable-check READ_ENABLE_SRC=$(COMPACT_SRC) \
	    READ_ENABLE_SOURCES="$(COMPACT_CHECKS_RTL)" READ_ENABLE_OUT=$(COMPACT_ENABLE_OUT)/compact \
	    $(COMPACT_ENABLE_VARS)

# Each fault patch goes on its own copy and must fail on pins that the
# monitor saw move to its end; the run may also report problems, such as a
# flip cycle without a read. The directed resets moved one fab cycle late,
# out of the flip cycle, must fail for want of a trigger on the compact
# RTL. Every fault runs, and the target passes only if all were caught.
compact-read-enable-fault: compact-rtl
	@caught=0; escaped=0; \
	for fault in $(COMPACT_ENABLE_FAULTS); do \
	    copy=$(COMPACT_ENABLE_OUT)/$$(basename $$fault .patch); \
	    rm -rf $$copy && mkdir -p $$copy/src && cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $$copy/src/ && \
	    patch -s -d $$copy/src -p1 --no-backup-if-mismatch --batch < $$fault \
	        || { echo "compact-read-enable-fault: $$fault does not apply"; escaped=$$((escaped + 1)); continue; }; \
	    $(MAKE) --no-print-directory read-enable-check READ_ENABLE_SRC=$$copy/src \
	        READ_ENABLE_SOURCES="$$(echo $$copy/src/rtl/*.sv)" READ_ENABLE_OUT=$$copy/sim \
	        READ_ENABLE_RUNS="directed" READ_ENABLE_NEEDS=directed $(COMPACT_ENABLE_VARS) > $$copy/check.out 2>&1; \
	    grep '^read-enable\|^ENABLE' $$copy/check.out; \
	    if grep '^ENABLE \(PASS\|FAIL\):' $$copy/check.out | tail -1 | grep -q '^ENABLE FAIL: [1-9][0-9]* moves' \
	            && grep -q '^ENABLE RESULT moves [1-9]' $$copy/sim/run1.log; then \
	        caught=$$((caught + 1)); echo "compact-read-enable-fault: $$fault was caught"; \
	    else \
	        escaped=$$((escaped + 1)); echo "compact-read-enable-fault: $$fault was not caught"; \
	    fi; \
	done; \
	copy=$(COMPACT_ENABLE_OUT)/late; \
	mkdir -p $$copy; \
	$(MAKE) --no-print-directory read-enable-check READ_ENABLE_SRC=$(COMPACT_SRC) \
	    READ_ENABLE_SOURCES="$(COMPACT_CHECKS_RTL)" READ_ENABLE_OUT=$$copy \
	    READ_ENABLE_RUNS="directed +late_cycles=1" READ_ENABLE_NEEDS=directed $(COMPACT_ENABLE_VARS) \
	    > $$copy/check.out 2>&1; \
	grep '^read-enable\|^ENABLE' $$copy/check.out; \
	if grep '^ENABLE \(PASS\|FAIL\):' $$copy/check.out | tail -1 \
	        | grep -q '^ENABLE FAIL: 0 moves, 0 triggers, 1 of 1 runs complete$$'; then \
	    caught=$$((caught + 1)); echo "compact-read-enable-fault: resets outside the flip cycle were caught"; \
	else \
	    escaped=$$((escaped + 1)); echo "compact-read-enable-fault: resets outside the flip cycle were not caught"; \
	fi; \
	echo "compact-read-enable-fault: $$caught caught, $$escaped not caught"; \
	test $$escaped -eq 0

# A netlist of the compact RTL: NETLIST=...
compact-read-enable-gate: compact-rtl
	@$(MAKE) --no-print-directory read-enable-gate READ_ENABLE_SRC=$(COMPACT_SRC) \
	    READ_ENABLE_GATE_OUT=$(COMPACT_ENABLE_OUT)/gate $(COMPACT_ENABLE_VARS)

# ----------------------------------------------------------------------------
# Stopped-clock flip check
# ----------------------------------------------------------------------------

# Source folder (holding rtl/) of the RTL under check, and the fault runs'
# copies of it: make compact-flip-stop COMPACT_FLIP_STOP_SRC=... for a
# later revision
COMPACT_FLIP_STOP_SRC   ?= $(COMPACT_SRC)
COMPACT_FLIP_STOP_TOP    = tests/compact/tb_flip_stop.sv
COMPACT_FLIP_STOP_OUT   ?= $(COMPACT_CHECKS_BUILD)/flip_stop
COMPACT_FLIP_STOP_FAULT  = tests/faults/compact_echo_sync.patch
COMPACT_FLIP_STOP_SYNC   = tests/faults/compact_held_sync_only.patch

compact-flip-stop: compact-rtl
	@$(MAKE) --no-print-directory flip-stop-check FLIP_STOP_SRC=$(COMPACT_FLIP_STOP_SRC) \
	    FLIP_STOP_RTL="$$(echo $(COMPACT_FLIP_STOP_SRC)/rtl/*.sv)" FLIP_STOP_TOP=$(COMPACT_FLIP_STOP_TOP) \
	    FLIP_STOP_OUT=$(COMPACT_FLIP_STOP_OUT)/compact SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)"

# Fault runs
compact-flip-stop-fault:      COMPACT_FLIP_STOP_PATCH  = $(COMPACT_FLIP_STOP_FAULT)
compact-flip-stop-fault:      COMPACT_FLIP_STOP_COPY   = echo_sync
compact-flip-stop-fault:      COMPACT_FLIP_STOP_CAUGHT = ^FAULT case [0-9]
compact-flip-stop-fault-sync: COMPACT_FLIP_STOP_PATCH  = $(COMPACT_FLIP_STOP_SYNC)
compact-flip-stop-fault-sync: COMPACT_FLIP_STOP_COPY   = held_sync_only
compact-flip-stop-fault-sync: COMPACT_FLIP_STOP_CAUGHT = ^FAULT case [0-9]* ([a-z ]*, first,

# The patch goes on a copy of the RTL under check, and the check must end
# there with FLIP STOP FAIL and a FAULT line of the expected cases. The
# request_sync fault must be caught by a first stage stop.
compact-flip-stop-fault compact-flip-stop-fault-sync: compact-rtl
	@copy=$(COMPACT_FLIP_STOP_OUT)/$(COMPACT_FLIP_STOP_COPY); \
	rm -rf $$copy/src && mkdir -p $$copy/src && cp -r $(COMPACT_FLIP_STOP_SRC)/rtl $$copy/src/ && \
	patch -s -d $$copy/src -p1 --no-backup-if-mismatch --batch < $(COMPACT_FLIP_STOP_PATCH) \
	    || { echo "$@: $(COMPACT_FLIP_STOP_PATCH) does not apply"; exit 1; }; \
	if diff -rq $(COMPACT_FLIP_STOP_SRC)/rtl $$copy/src/rtl > /dev/null; then \
	    echo "$@: $(COMPACT_FLIP_STOP_PATCH) changes nothing"; exit 1; \
	fi; \
	$(MAKE) --no-print-directory flip-stop-check FLIP_STOP_SRC=$$copy/src FLIP_STOP_RTL="$$(echo $$copy/src/rtl/*.sv)" \
	    FLIP_STOP_TOP=$(COMPACT_FLIP_STOP_TOP) FLIP_STOP_OUT=$$copy/sim SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)" \
	    > $$copy/check.out 2>&1; \
	status=$$?; \
	cat $$copy/check.out; \
	last=$$(grep -v '^- ' $$copy/sim/run.log 2>/dev/null | tail -1); \
	if [ $$status -ne 0 ] && grep -q '$(COMPACT_FLIP_STOP_CAUGHT)' $$copy/sim/run.log 2>/dev/null \
	        && echo "$$last" | grep -q '^FLIP STOP FAIL'; then \
	    echo "$@: $(COMPACT_FLIP_STOP_PATCH) was caught"; \
	else \
	    echo "$@: $(COMPACT_FLIP_STOP_PATCH) was not caught"; exit 1; \
	fi
