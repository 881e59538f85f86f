# ----------------------------------------------------------------------------
# macro_power.mk    SRAM access counts and power from the bench's activity
# ----------------------------------------------------------------------------

# Each SRAM macro's accesses counted at its clock pins in the power check's
# own runs and windows, priced with the kit's energies, beside the command's
# macro figures. The bench is built from the revision's RTL with the probe's
# trace of the macro pins, and nothing of the layout is rebuilt.
MACRO_POWER_REVISIONS = lp metal compact compact_metal
MACRO_POWER_SCRIPT    = scripts/macro_access_power.py
MACRO_POWER_THREADS   = 4
MACRO_POWER_MODELS    = $(SIM_MODELS) $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

MACRO_POWER_NAME_lp             = LP2
MACRO_POWER_CONFIG_lp           = signoff/isaba_xcs_lp.toml
MACRO_POWER_SERVICE_lp          = $(SERVICE_POWER_CONFIG)
MACRO_POWER_RUN_lp              = build/signoff/isaba_xcs_lp
MACRO_POWER_SERVICE_RUN_lp      = build/signoff/lp_service

MACRO_POWER_NAME_metal          = M6
MACRO_POWER_CONFIG_metal        = signoff/isaba_xcs_metal.toml
MACRO_POWER_SERVICE_metal       = $(SERVICE_POWER_CONFIG)
MACRO_POWER_RUN_metal           = build/signoff/isaba_xcs_metal
MACRO_POWER_SERVICE_RUN_metal   = build/signoff/metal_service

MACRO_POWER_NAME_compact        = C6
MACRO_POWER_CONFIG_compact      = $(COMPACT_SIGNOFF_CONFIG)
MACRO_POWER_SERVICE_compact     = signoff/analysis/isaba_xcs_compact_service.toml
MACRO_POWER_RUN_compact         = build/signoff/isaba_xcs_compact
MACRO_POWER_SERVICE_RUN_compact = build/signoff/compact_service

MACRO_POWER_NAME_compact_metal        = CM
MACRO_POWER_CONFIG_compact_metal      = signoff/isaba_xcs_compact_metal.toml
MACRO_POWER_SERVICE_compact_metal     = signoff/analysis/isaba_xcs_compact_service.toml
MACRO_POWER_RUN_compact_metal         = build/signoff/isaba_xcs_compact_metal
MACRO_POWER_SERVICE_RUN_compact_metal = build/signoff/compact_metal_service

.PHONY: macro-power macro-power-fault

macro-power:
	status=0; \
	for revision in $(MACRO_POWER_REVISIONS); do \
	    $(MAKE) --no-print-directory build/$$revision/checks/macro_power.txt || status=1; \
	done; \
	exit $$status

# Activity of the revision's power runs, kept for the fault run
.PRECIOUS: build/%/checks/macro_power/service.vcd

build/%/checks/macro_power/service.vcd: $(MACRO_POWER_SCRIPT) FORCE
	@test -f build/$*/design.json || { echo "macro-power: FAIL, build/$*/design.json is missing"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@python3 $(MACRO_POWER_SCRIPT) probe $(@D)
	@{ printf '%s\n' $(MACRO_POWER_MODELS); \
	   python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' build/$*/design.json; \
	   printf '%s\n' $(@D)/macro_probe.vlt $(@D)/macro_probe.sv; } > $(@D)/bench.f
	@$(VERILATOR) --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --top-module tb_isaba_xcs \
	    --timescale 1ns/1ps -j $(MACRO_POWER_THREADS) -Mdir $(@D)/verilator -f $(@D)/bench.f \
	    > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; echo "macro-power: FAIL, the build failed"; exit 1; }
	@for run in workload:$(MACRO_POWER_CONFIG_$*) service:$(MACRO_POWER_SERVICE_$*); do \
	    arguments=$$(python3 $(MACRO_POWER_SCRIPT) plusargs $${run#*:}) || exit 1; \
	    timeout 300 $(@D)/verilator/Vtb_isaba_xcs $$arguments +period_ns=$(SIM_PERIOD) \
	        +macro_vcd=$(@D)/$${run%%:*}.vcd > $(@D)/$${run%%:*}.log 2>&1 \
	        || { echo "macro-power: FAIL, the $${run%%:*} run ended with exit $$?"; exit 1; }; \
	done

build/%/checks/macro_power.txt: build/%/checks/macro_power/service.vcd
	@python3 $(MACRO_POWER_SCRIPT) check $(MACRO_POWER_NAME_$*) $(KIT_REF)/sg13g2_sram \
	    $(MACRO_POWER_CONFIG_$*) $(MACRO_POWER_SERVICE_$*) $(<D)/workload.vcd $(<D)/service.vcd \
	    $(MACRO_POWER_RUN_$*) $(MACRO_POWER_SERVICE_RUN_$*) > $@.new; \
	status=$$?; cat $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

# The check on the low-power stepping's workload activity cut in half must fail
macro-power-fault:
	@test -f build/lp/checks/macro_power/service.vcd \
	    || { echo "macro-power-fault: FAIL, no activity of the low-power stepping, run make macro-power first"; exit 1; }
	@rm -rf build/lp/checks/macro_power_fault && mkdir -p build/lp/checks/macro_power_fault
	@lines=$$(wc -l < build/lp/checks/macro_power/workload.vcd); \
	head -n $$((lines / 2)) build/lp/checks/macro_power/workload.vcd > build/lp/checks/macro_power_fault/workload.vcd
	@cp build/lp/checks/macro_power/workload.log build/lp/checks/macro_power_fault/
	@if python3 $(MACRO_POWER_SCRIPT) check $(MACRO_POWER_NAME_lp) $(KIT_REF)/sg13g2_sram \
	        $(MACRO_POWER_CONFIG_lp) $(MACRO_POWER_SERVICE_lp) build/lp/checks/macro_power_fault/workload.vcd \
	        build/lp/checks/macro_power/service.vcd $(MACRO_POWER_RUN_lp) $(MACRO_POWER_SERVICE_RUN_lp) \
	        > build/lp/checks/macro_power_fault/check.txt; then \
	    echo "macro-power-fault: FAIL, the check passed on a truncated activity file"; exit 1; \
	fi; \
	tail -1 build/lp/checks/macro_power_fault/check.txt; \
	grep -q 'activity of the workload ends at' build/lp/checks/macro_power_fault/check.txt \
	    && echo "macro-power-fault: PASS, the check failed on the truncated activity file"
