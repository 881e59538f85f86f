# ----------------------------------------------------------------------------
# compact_parity.mk    Simulator commands of the compact parity test
# ----------------------------------------------------------------------------

# Uses POPPY, SIM_MODELS and SIM_SEED of sim.mk and COMPACT_SRC and
# COMPACT_BUILD of compact.mk, so it is included after them.
COMPACT_PARITY_BUILD  ?= $(abspath build/compact_ports/parity)
COMPACT_PARITY_TOP     = tests/compact/tb_parity_compact.sv
COMPACT_PARITY_FAULTS ?= tests/faults/parity_field_constant.patch tests/faults/parity_flag_never_set.patch
COMPACT_PARITY_MODELS  = $(subst RM_IHPSG13_2P_256x32_c2_bm_bist,RM_IHPSG13_2P_512x32_c2_bm_bist,$(SIM_MODELS))
COMPACT_PARITY_POPPY   = $(POPPY) sim --seed $(SIM_SEED) --threads 1 --build-threads 1 -notimingchecks

.PHONY: compact-parity compact-parity-fault

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

$(COMPACT_PARITY_BUILD)/parity.f: $(COMPACT_SRC)/applied $(COMPACT_PARITY_TOP)
	@mkdir -p $(COMPACT_PARITY_BUILD)
	@python3 -c 'import json, os, sys; [print(os.path.abspath(f)) for f in json.load(open(sys.argv[1]))["files"]]' \
	    $(COMPACT_BUILD)/design.json > $@.new
	@grep -q '/sram_2p_512x32.sv$$' $@.new || { echo "compact-parity: FAIL, no two-page wrapper in the RTL"; exit 1; }
	@printf '%s\n' $(COMPACT_PARITY_MODELS) $(abspath $(COMPACT_PARITY_TOP)) >> $@.new
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Soft error in each two-page macro
# ----------------------------------------------------------------------------

# Passes only on a zero exit with PARITY PASS as the last line. A missing
# simulator, a crash or a time-out leaves no such line.
compact-parity: $(COMPACT_PARITY_BUILD)/parity.f
	@command -v $(POPPY) > /dev/null || { echo "compact-parity: FAIL, simulator $(POPPY) not found"; exit 1; }
	@log=$(COMPACT_PARITY_BUILD)/parity.log; \
	begin=$$(date +%s.%N); \
	timeout 900 $(COMPACT_PARITY_POPPY) -f $(COMPACT_PARITY_BUILD)/parity.f --top tb_parity_compact > $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	grep -E 'round|inverted|^rounds|PARITY|rror' $$log | head -60; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "PARITY PASS" ] && ! grep -q 'PARITY FAIL' $$log; then \
	    echo "compact-parity: PASS ($$seconds s)"; \
	else \
	    echo "compact-parity: FAIL (exit $$status, $$seconds s, $$log)"; exit 1; \
	fi

# Each patch of COMPACT_PARITY_FAULTS, on its own copy of the compact RTL,
# must fail the test with its own verdict.
compact-parity-fault: $(COMPACT_PARITY_BUILD)/parity.f
	@command -v $(POPPY) > /dev/null || { echo "compact-parity-fault: FAIL, simulator $(POPPY) not found"; exit 1; }
	@test -n "$(strip $(COMPACT_PARITY_FAULTS))" || { echo "compact-parity-fault: FAIL, no faults"; exit 1; }
	@for fault in $(COMPACT_PARITY_FAULTS); do \
	    copy=$(COMPACT_PARITY_BUILD)/fault/$$(basename $$fault .patch); \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(COMPACT_SRC)/rtl $$copy/ || exit 1; \
	    patch -s -d $$copy -p1 --no-backup-if-mismatch --forward --batch < $$fault \
	        || { echo "compact-parity-fault: $$fault does not apply"; exit 1; }; \
	    sed 's|$(COMPACT_SRC)/rtl/|'$$copy'/rtl/|' $(COMPACT_PARITY_BUILD)/parity.f > $$copy/parity.f; \
	    grep -q "^$$copy/rtl/fabric_read.sv$$" $$copy/parity.f \
	        || { echo "compact-parity-fault: the file list does not name $$copy"; exit 1; }; \
	    timeout 900 $(COMPACT_PARITY_POPPY) -f $$copy/parity.f --top tb_parity_compact > $$copy/parity.log 2>&1; \
	    status=$$?; \
	    grep -E '^PARITY' $$copy/parity.log; \
	    if [ $$status -ne 0 ] && grep -q '^PARITY FAIL: [1-9][0-9]* errors' $$copy/parity.log; then \
	        echo "compact-parity-fault: $$fault was caught"; \
	    else \
	        echo "compact-parity-fault: $$fault was not caught"; exit 1; \
	    fi; \
	done
