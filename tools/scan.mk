# ----------------------------------------------------------------------------
# scan.mk    Simulator command of the scan shift check
# ----------------------------------------------------------------------------

SCAN_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_BUILD   ?= $(abspath build/flow)
SCAN_BUILD   ?= $(abspath build/scan)
SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_TRACED  ?= $(SCAN_NETLIST)
SCAN_THREADS ?= 2

SIMULATOR = poppy

SCAN_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS  = $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
                   RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                   $(SCAN_KIT)/sg13g2_sram/verilog/$(sram).v)

.PHONY: scan-flush scan-flush-fault

# The chains are traced on SCAN_TRACED and simulated on SCAN_NETLIST, which
# are one netlist unless a fault case sets them apart. The simulator's exit
# code and log go to the check, which fails on a nonzero code and on any log
# line that is neither the bench's nor listed in scan_log.txt.
scan-flush: $(SCAN_NETLIST) $(SCAN_TRACED) tb/tb_scan_flush.sv scripts/scan_flush.py tools/scan_log.txt
	rm -rf $(SCAN_BUILD) && mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_flush.py trace $(SCAN_TRACED) $(SCAN_BUILD)
	printf '%s\n' $(SCAN_MODELS) $(abspath $(SCAN_NETLIST)) $(abspath tb/tb_scan_flush.sv) > $(SCAN_BUILD)/files.f
	status=0; \
	timeout 600 $(SIMULATOR) sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	    +incdir+$(SCAN_BUILD) -f $(SCAN_BUILD)/files.f --top tb_scan_flush \
	    > $(SCAN_BUILD)/simulation.log 2>&1 || status=$$?; \
	echo $$status > $(SCAN_BUILD)/simulation.status
	python3 scripts/scan_flush.py check $(SCAN_BUILD) tools/scan_log.txt

# ----------------------------------------------------------------------------
# Deliberate bugs
# ----------------------------------------------------------------------------

# Each broken copy must fail with its own message, not merely fail. The
# skipped flip-flop is caught twice: by the trace of the broken copy, and by
# the simulation of that copy against the trace of the good netlist. The
# plain copy's chain is whole, and its victim is caught as a register that
# drives loads from outside every chain.
SCAN_FAULTS = $(abspath build/scan_faults)

scan-flush-fault: $(SCAN_NETLIST) tests/faults/scan_broken_chain.py
	rm -rf $(SCAN_FAULTS) && mkdir -p $(SCAN_FAULTS)
	python3 tests/faults/scan_broken_chain.py skip $(SCAN_NETLIST) $(SCAN_FAULTS)/skip.v
	python3 tests/faults/scan_broken_chain.py hold $(SCAN_NETLIST) $(SCAN_FAULTS)/hold.v
	python3 tests/faults/scan_broken_chain.py plain $(SCAN_NETLIST) $(SCAN_FAULTS)/plain.v
	@caught=0; \
	for case in "skip $(SCAN_FAULTS)/skip.v $(SCAN_FAULTS)/skip.v branches to" \
	            "skip_shift $(SCAN_FAULTS)/skip.v $(SCAN_NETLIST) pattern appears after [0-9]* shifts" \
	            "hold $(SCAN_FAULTS)/hold.v $(SCAN_FAULTS)/hold.v pattern appears after no shift count" \
	            "plain $(SCAN_FAULTS)/plain.v $(SCAN_FAULTS)/plain.v registers with loads on no chain"; do \
	    set -- $$case; name=$$1; simulated=$$2; traced=$$3; shift 3; expected="$$*"; \
	    log=$(SCAN_FAULTS)/$$name.log; \
	    if $(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) scan-flush SCAN_BUILD=$(SCAN_FAULTS)/$$name \
	            SCAN_NETLIST=$$simulated SCAN_TRACED=$$traced > $$log 2>&1; then \
	        echo "scan-flush-fault: $$name passed the check"; \
	    elif grep -q "^FAIL: .*$$expected" $$log; then \
	        caught=$$((caught + 1)); grep "^FAIL" $$log | sed "s/^/scan-flush-fault: $$name: /"; \
	    else \
	        echo "scan-flush-fault: $$name failed without the expected message, see $$log"; \
	    fi; \
	done; \
	echo "scan-flush-fault: $$caught of 4 deliberate bugs caught"; \
	test $$caught -eq 4
