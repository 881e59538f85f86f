# ----------------------------------------------------------------------------
# compact_metal_checks.mk    RTL checks of the compact metal revision
# ----------------------------------------------------------------------------

# Uses sim.mk, lp_gating.mk, direct_hold.mk, read_enable.mk, compact_checks.mk,
# compact_parity.mk and compact_metal.mk, so it is included after them. The
# derivative's rules are called on the revision's sources with folders of
# their own here.
CM_CHECKS_BUILD   ?= $(CM_BUILD)/checks
CM_CHECKS_THREADS ?= 4

CM_CHECKS_RTL   = $$(echo $(CM_SRC)/rtl/*.sv)
CM_CHECKS_BENCH = $(CM_SRC)/tb/xcs_reference.sv $(CM_SRC)/tb/tb_isaba_xcs.sv

.PHONY: compact-metal-reset-x compact-metal-sync-model compact-metal-gating compact-metal-gating-fault \
        compact-metal-direct-hold compact-metal-read-enable compact-metal-read-enable-fault \
        compact-metal-read-enable-gate compact-metal-flip-stop compact-metal-flip-stop-fault \
        compact-metal-flip-stop-fault-sync compact-metal-parity compact-metal-parity-fault

# ----------------------------------------------------------------------------
# Reset, synchronizer model, gating and direct-hold runs
# ----------------------------------------------------------------------------

compact-metal-reset-x: compact-metal-rtl
	@$(MAKE) --no-print-directory reset-x SIM_BUILD=$(CM_CHECKS_BUILD)/sim SIM_RTL="$(CM_CHECKS_RTL)" \
	    SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)"

# The run list of the derivative. u_live_sync is the fifteenth synchronizer.
compact-metal-sync-model: compact-metal-rtl
	@$(MAKE) --no-print-directory sync-model SYNC_MODEL_RTL="$(CM_CHECKS_RTL)" \
	    SYNC_MODEL_BENCH="$(CM_CHECKS_BENCH)" SYNC_MODEL_BUILD=$(CM_CHECKS_BUILD)/sim_model \
	    SYNC_MODEL_RUNS=$(FIX_SYNC_RUNS) SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)" SYNC_MODEL_COUNT=15 \
	    SYNC_MODEL_JOBS=$(CM_CHECKS_THREADS)

CM_GATING_VARS = $(COMPACT_GATING_VARS) LP_GATING_THREADS=$(CM_CHECKS_THREADS)

compact-metal-gating: compact-metal-rtl
	@$(MAKE) --no-print-directory lp-gating-check LP_GATING_SRC=$(CM_SRC) \
	    LP_GATING_RTL="$(CM_CHECKS_RTL)" LP_GATING_OUT=$(CM_CHECKS_BUILD)/gating/compact_metal \
	    $(CM_GATING_VARS)

# The derivative's select_read fault on a copy of the revision
compact-metal-gating-fault: compact-metal-rtl
	@copy=$(CM_CHECKS_BUILD)/gating/select_read; \
	rm -rf $$copy && mkdir -p $$copy && cp -r $(CM_SRC)/rtl $(CM_SRC)/tb $$copy/ && \
	patch -s -d $$copy -p1 --no-backup-if-mismatch --batch < $(COMPACT_GATING_FAULT) \
	    || { echo "$@: $(COMPACT_GATING_FAULT) does not apply"; exit 1; }; \
	$(MAKE) --no-print-directory lp-gating-check LP_GATING_SRC=$$copy LP_GATING_RTL="$$(echo $$copy/rtl/*.sv)" \
	    LP_GATING_OUT=$$copy/sim $(CM_GATING_VARS) > $$copy/check.out 2>&1; \
	status=$$?; \
	grep -h '^GATING FAIL\|^GATING problem' $$copy/sim/run*.log; \
	if [ $$status -ne 0 ] && grep -qh "^GATING problem: .*$(COMPACT_GATING_PROBLEM)" $$copy/sim/run*.log; then \
	    echo "$@: $(COMPACT_GATING_FAULT) was caught"; \
	else \
	    echo "$@: $(COMPACT_GATING_FAULT) was not caught"; exit 1; \
	fi

compact-metal-direct-hold: compact-metal-rtl
	@$(MAKE) --no-print-directory direct-hold-runs DIRECT_HOLD_DESIGN=$(CM_BUILD)/design.json \
	    DIRECT_HOLD_OUT=$(CM_CHECKS_BUILD)/direct_hold SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)" \
	    DIRECT_HOLD_THREADS=$(CM_CHECKS_THREADS) DIRECT_HOLD_JOBS=$(CM_CHECKS_THREADS)

# ----------------------------------------------------------------------------
# Read enable check
# ----------------------------------------------------------------------------

CM_ENABLE_OUT  = $(CM_CHECKS_BUILD)/read_enable
CM_ENABLE_VARS = $(COMPACT_ENABLE_VARS) READ_ENABLE_THREADS=$(CM_CHECKS_THREADS)

compact-metal-read-enable: compact-metal-rtl
	@$(MAKE) --no-print-directory read-enable-check READ_ENABLE_SRC=$(CM_SRC) \
	    READ_ENABLE_SOURCES="$(CM_CHECKS_RTL)" READ_ENABLE_OUT=$(CM_ENABLE_OUT)/compact_metal \
	    $(CM_ENABLE_VARS)

# The derivative's fault patches, each on its own copy of the revision, and
# the directed resets moved one fab cycle late. Every fault runs.
compact-metal-read-enable-fault: compact-metal-rtl
	@caught=0; escaped=0; \
	for fault in $(COMPACT_ENABLE_FAULTS); do \
	    copy=$(CM_ENABLE_OUT)/$$(basename $$fault .patch); \
	    rm -rf $$copy && mkdir -p $$copy/src && cp -r $(CM_SRC)/rtl $(CM_SRC)/tb $$copy/src/ && \
	    patch -s -d $$copy/src -p1 --no-backup-if-mismatch --batch < $$fault \
	        || { echo "$@: $$fault does not apply"; escaped=$$((escaped + 1)); continue; }; \
	    $(MAKE) --no-print-directory read-enable-check READ_ENABLE_SRC=$$copy/src \
	        READ_ENABLE_SOURCES="$$(echo $$copy/src/rtl/*.sv)" READ_ENABLE_OUT=$$copy/sim \
	        READ_ENABLE_RUNS="directed" READ_ENABLE_NEEDS=directed $(CM_ENABLE_VARS) > $$copy/check.out 2>&1; \
	    grep '^read-enable\|^ENABLE' $$copy/check.out; \
	    if grep '^ENABLE \(PASS\|FAIL\):' $$copy/check.out | tail -1 | grep -q '^ENABLE FAIL: [1-9][0-9]* moves' \
	            && grep -q '^ENABLE RESULT moves [1-9]' $$copy/sim/run1.log; then \
	        caught=$$((caught + 1)); echo "$@: $$fault was caught"; \
	    else \
	        escaped=$$((escaped + 1)); echo "$@: $$fault was not caught"; \
	    fi; \
	done; \
	copy=$(CM_ENABLE_OUT)/late; \
	mkdir -p $$copy; \
	$(MAKE) --no-print-directory read-enable-check READ_ENABLE_SRC=$(CM_SRC) \
	    READ_ENABLE_SOURCES="$(CM_CHECKS_RTL)" READ_ENABLE_OUT=$$copy \
	    READ_ENABLE_RUNS="directed +late_cycles=1" READ_ENABLE_NEEDS=directed $(CM_ENABLE_VARS) \
	    > $$copy/check.out 2>&1; \
	grep '^read-enable\|^ENABLE' $$copy/check.out; \
	if grep '^ENABLE \(PASS\|FAIL\):' $$copy/check.out | tail -1 \
	        | grep -q '^ENABLE FAIL: 0 moves, 0 triggers, 1 of 1 runs complete$$'; then \
	    caught=$$((caught + 1)); echo "$@: resets outside the flip cycle were caught"; \
	else \
	    escaped=$$((escaped + 1)); echo "$@: resets outside the flip cycle were not caught"; \
	fi; \
	echo "$@: $$caught caught, $$escaped not caught"; \
	test $$escaped -eq 0

# A netlist of the revision: NETLIST=...
compact-metal-read-enable-gate: compact-metal-rtl
	@$(MAKE) --no-print-directory read-enable-gate READ_ENABLE_SRC=$(CM_SRC) \
	    READ_ENABLE_GATE_OUT=$(CM_ENABLE_OUT)/gate NETLIST="$(NETLIST)" $(CM_ENABLE_VARS)

# ----------------------------------------------------------------------------
# Stopped-clock flip check
# ----------------------------------------------------------------------------

CM_FLIP_STOP_VARS = COMPACT_FLIP_STOP_SRC=$(CM_SRC) COMPACT_FLIP_STOP_OUT=$(CM_CHECKS_BUILD)/flip_stop \
                    FLIP_STOP_THREADS=$(CM_CHECKS_THREADS)

compact-metal-flip-stop: compact-metal-rtl
	@$(MAKE) --no-print-directory compact-flip-stop $(CM_FLIP_STOP_VARS)

compact-metal-flip-stop-fault: compact-metal-rtl
	@$(MAKE) --no-print-directory compact-flip-stop-fault $(CM_FLIP_STOP_VARS)

compact-metal-flip-stop-fault-sync: compact-metal-rtl
	@$(MAKE) --no-print-directory compact-flip-stop-fault-sync $(CM_FLIP_STOP_VARS)

# ----------------------------------------------------------------------------
# Parity test of the two-page macros
# ----------------------------------------------------------------------------

# The derivative's rule runs on a file list of the revision, which the
# sub-make is told to take as it is (-o), since its own recipe would list
# the derivative's RTL.
CM_PARITY_BUILD = $(CM_CHECKS_BUILD)/parity

$(CM_PARITY_BUILD)/parity.f: $(CM_SRC)/applied $(COMPACT_PARITY_TOP)
	@mkdir -p $(CM_PARITY_BUILD)
	@python3 -c 'import json, os, sys; [print(os.path.abspath(f)) for f in json.load(open(sys.argv[1]))["files"]]' \
	    $(CM_BUILD)/design.json > $@.new
	@grep -q '^$(CM_SRC)/rtl/sram_2p_512x32.sv$$' $@.new \
	    || { echo "compact-metal-parity: FAIL, no two-page wrapper of $(CM_SRC)"; exit 1; }
	@printf '%s\n' $(COMPACT_PARITY_MODELS) $(abspath $(COMPACT_PARITY_TOP)) >> $@.new
	@mv $@.new $@

compact-metal-parity: $(CM_PARITY_BUILD)/parity.f
	@$(MAKE) --no-print-directory compact-parity COMPACT_PARITY_BUILD=$(CM_PARITY_BUILD) -o $<

# Each parity fault on its own copy of the revision must fail the test with
# errors counted.
compact-metal-parity-fault: $(CM_PARITY_BUILD)/parity.f
	@test -n "$(strip $(COMPACT_PARITY_FAULTS))" || { echo "$@: FAIL, no faults"; exit 1; }
	@for fault in $(COMPACT_PARITY_FAULTS); do \
	    copy=$(CM_PARITY_BUILD)/fault/$$(basename $$fault .patch); \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(CM_SRC)/rtl $$copy/ || exit 1; \
	    patch -s -d $$copy -p1 --no-backup-if-mismatch --forward --batch < $$fault \
	        || { echo "$@: $$fault does not apply"; exit 1; }; \
	    sed 's|^$(CM_SRC)/rtl/|'$$copy'/rtl/|' $< > $$copy/parity.f; \
	    grep -q "^$$copy/rtl/fabric_read.sv$$" $$copy/parity.f \
	        || { echo "$@: the file list does not name $$copy"; exit 1; }; \
	    $(MAKE) --no-print-directory compact-parity COMPACT_PARITY_BUILD=$$copy -o $$copy/parity.f \
	        > $$copy/check.out 2>&1; \
	    status=$$?; \
	    grep -h '^PARITY\|^compact-parity' $$copy/check.out; \
	    if [ $$status -ne 0 ] && grep -q '^PARITY FAIL: [1-9][0-9]* errors' $$copy/parity.log; then \
	        echo "$@: $$fault was caught"; \
	    else \
	        echo "$@: $$fault was not caught"; exit 1; \
	    fi; \
	done
