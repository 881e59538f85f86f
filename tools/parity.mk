# ----------------------------------------------------------------------------
# parity.mk    Simulator commands for the page parity test
# ----------------------------------------------------------------------------

# Uses SIM_RTL_FILES, SIM_SEED and POPPY of sim.mk, so it is included after it.
PARITY_BUILD ?= $(abspath build/parity)
PARITY_FAULT ?= tests/faults/parity_field_constant.patch

.PHONY: parity parity-fault

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

$(PARITY_BUILD)/parity.f: design.json $(SIM_RTL) tb/tb_parity.sv
	mkdir -p $(PARITY_BUILD)
	printf '%s\n' $(SIM_RTL_FILES) $(abspath tb/tb_parity.sv) > $@

# ----------------------------------------------------------------------------
# Soft error in a page word
# ----------------------------------------------------------------------------

# Passes only on a zero exit with PARITY PASS as the last line. A missing
# simulator, a crash or a time-out leaves no such line.
parity: $(PARITY_BUILD)/parity.f
	@command -v $(POPPY) > /dev/null || { echo "parity: FAIL, simulator $(POPPY) not found"; exit 1; }
	@begin=$$(date +%s.%N); \
	timeout 600 $(POPPY) sim -f $(PARITY_BUILD)/parity.f --top tb_parity --seed $(SIM_SEED) --threads 1 \
	    -notimingchecks > $(PARITY_BUILD)/parity.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	grep -iE 'PARITY|error' $(PARITY_BUILD)/parity.log | head -20; \
	last=$$(grep -v '^- ' $(PARITY_BUILD)/parity.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "PARITY PASS" ] && ! grep -q 'PARITY FAIL' $(PARITY_BUILD)/parity.log; then \
	    echo "parity: PASS ($$seconds s)"; \
	else \
	    echo "parity: FAIL (exit $$status, $$seconds s, $(PARITY_BUILD)/parity.log)"; exit 1; \
	fi

# The same test on a copy of the RTL with the patch of tests/faults must fail
# with the test's own verdict.
parity-fault: $(PARITY_BUILD)/parity.f
	@command -v $(POPPY) > /dev/null || { echo "parity-fault: FAIL, simulator $(POPPY) not found"; exit 1; }
	@rm -rf $(PARITY_BUILD)/fault && mkdir -p $(PARITY_BUILD)/fault
	@cp -r rtl $(PARITY_BUILD)/fault/
	@patch -s -d $(PARITY_BUILD)/fault -p1 < $(PARITY_FAULT)
	@sed 's|$(abspath rtl)/|$(PARITY_BUILD)/fault/rtl/|' $(PARITY_BUILD)/parity.f > $(PARITY_BUILD)/fault/parity.f
	@timeout 600 $(POPPY) sim -f $(PARITY_BUILD)/fault/parity.f --top tb_parity --seed $(SIM_SEED) --threads 1 \
	    -notimingchecks > $(PARITY_BUILD)/fault/parity.log 2>&1; \
	status=$$?; \
	grep -E '^PARITY' $(PARITY_BUILD)/fault/parity.log; \
	if [ $$status -ne 0 ] && grep -q '^PARITY FAIL: [0-9]* errors' $(PARITY_BUILD)/fault/parity.log; then \
	    echo "parity-fault: $(PARITY_FAULT) was caught"; \
	else \
	    echo "parity-fault: $(PARITY_FAULT) was not caught"; exit 1; \
	fi
