# ----------------------------------------------------------------------------
# mutant_proof.mk    Equivalence proof of a surviving RTL mutant
# ----------------------------------------------------------------------------

# Runs alone (make -f tools/mutant_proof.mk) or included after flow.mk.
MUTANT_BUILD   ?= $(abspath build/mutant_proof)
MUTANT_PATCH   ?= tests/mutants/engine_load_a_state.patch
MUTANT_FAULT   ?= tests/faults/engine_load_a_early.patch
MUTANT_UNIT    ?= recolor_engine
MUTANT_FILES   ?= rtl/recolor_engine.sv rtl/clock_gate.sv
MUTANT_THREADS ?= 4
MUTANT_CONSTANTS ?=

MUTANT_GATESYN = gatesyn
MUTANT_EQCHECK = eqcheck
MUTANT_YOSYS   = yosys

MUTANT_KIT  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MUTANT_LIBS = $(MUTANT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
                  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                  $(MUTANT_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

mutant_comma := ,
mutant_empty :=
mutant_space := $(mutant_empty) $(mutant_empty)
MUTANT_LIB_LIST = $(subst $(mutant_space),$(mutant_comma)$(mutant_space),$(foreach lib,$(MUTANT_LIBS),'$(lib)'))

.PHONY: engine-mutant-proof engine-mutant-proof-fault

# ----------------------------------------------------------------------------
# Proof of the mutated unit against the RTL
# ----------------------------------------------------------------------------

# The mutant changes one unit only, so the unit is proved at its own ports
# with every input free, which covers every use of it in the block. The
# checker refuses a word-level candidate, so the mutated unit's reference is
# lowered to Yosys gate cells. Its only x, the unused default of the
# load_cycle case, becomes 0, while an x of the golden stays a don't-care.
# Passes only on exit 0 with an EQUIVALENT verdict.
engine-mutant-proof:
	@for tool in $(MUTANT_GATESYN) $(MUTANT_EQCHECK) $(MUTANT_YOSYS); do \
	    command -v $$tool > /dev/null || { echo "engine-mutant-proof: FAIL, $$tool not found"; exit 1; }; \
	done
	rm -rf $(MUTANT_BUILD) && mkdir -p $(MUTANT_BUILD)/inputs $(MUTANT_BUILD)/mutated $(MUTANT_BUILD)/gates
	cp -r rtl $(MUTANT_BUILD)/mutated/
	patch -d $(MUTANT_BUILD)/mutated -p1 < $(MUTANT_PATCH)
	! diff -q rtl $(MUTANT_BUILD)/mutated/rtl > /dev/null
	$(MUTANT_GATESYN) ref --top $(MUTANT_UNIT) $(addprefix --lib ,$(MUTANT_LIBS)) \
	    -o $(MUTANT_BUILD)/inputs/reference.v $(MUTANT_FILES) > $(MUTANT_BUILD)/reference.log 2>&1
	$(MUTANT_GATESYN) ref --top $(MUTANT_UNIT) $(addprefix --lib ,$(MUTANT_LIBS)) \
	    -o $(MUTANT_BUILD)/gates/mutated.v $(addprefix $(MUTANT_BUILD)/mutated/,$(MUTANT_FILES)) \
	    > $(MUTANT_BUILD)/mutated.log 2>&1
	cd $(MUTANT_BUILD)/gates && TMPDIR=/tmp $(MUTANT_YOSYS) -q -l lower.log -p \
	    "$(foreach lib,$(MUTANT_LIBS),read_liberty -lib $(lib);) \
	     read_verilog -icells mutated.v; hierarchy -top $(MUTANT_UNIT); techmap; setundef -zero; opt_clean; \
	     write_verilog -noattr -noexpr ../inputs/mutated_gates.v" > /dev/null
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/mutated_gates.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(MUTANT_UNIT)'"; \
	  echo "verilog_design2_top: '$(MUTANT_UNIT)'"; \
	  echo "liberty_files: [$(MUTANT_LIB_LIST)]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 3"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "golden_x: dont_care"; \
	  echo "clock: ['clk']"; \
	  $(if $(MUTANT_CONSTANTS),echo "constants: {$(MUTANT_CONSTANTS)}";) \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; } > $(MUTANT_BUILD)/job.yaml
	@cd $$(realpath $(MUTANT_BUILD)) && $(MUTANT_EQCHECK) --config job.yaml > proof.log 2>&1; \
	status=$$?; \
	grep 'Verdict:' proof.log; \
	if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' proof.log; then \
	    echo "engine-mutant-proof: $(MUTANT_PATCH) proved equal"; \
	else \
	    echo "engine-mutant-proof: $(MUTANT_PATCH) not proved (exit $$status, $(MUTANT_BUILD)/proof.log)"; exit 1; \
	fi

# A patch that changes the unit's behaviour must end as not equivalent.
engine-mutant-proof-fault:
	@$(MAKE) --no-print-directory -f tools/mutant_proof.mk engine-mutant-proof \
	    MUTANT_PATCH=$(MUTANT_FAULT) MUTANT_BUILD=$(MUTANT_BUILD)_fault > /dev/null 2>&1; \
	status=$$?; \
	grep 'Verdict:' $(MUTANT_BUILD)_fault/proof.log; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(MUTANT_BUILD)_fault/proof.log; then \
	    echo "engine-mutant-proof-fault: $(MUTANT_FAULT) was found unequal"; \
	else \
	    echo "engine-mutant-proof-fault: $(MUTANT_FAULT) was not found unequal"; exit 1; \
	fi

# The engine's write-mask survivor of release 1.1's draw differs only while
# the direct input changes during a recoloring, which the slot search's
# registered result never does. It is proved with direct held at each value.
.PHONY: engine-mask-proof

engine-mask-proof:
	$(MAKE) --no-print-directory -f tools/mutant_proof.mk engine-mutant-proof \
	    MUTANT_PATCH=tests/mutants/engine_write_last_mask.patch MUTANT_BUILD=$(MUTANT_BUILD)_mask0 \
	    MUTANT_CONSTANTS="direct: 0"
	$(MAKE) --no-print-directory -f tools/mutant_proof.mk engine-mutant-proof \
	    MUTANT_PATCH=tests/mutants/engine_write_last_mask.patch MUTANT_BUILD=$(MUTANT_BUILD)_mask1 \
	    MUTANT_CONSTANTS="direct: 1"

