# ----------------------------------------------------------------------------
# eco_patch.mk    Functional ECO patch and its equivalence proof
# ----------------------------------------------------------------------------

# make eco-patch-proof PATCH_OLD=routed.v PATCH_NEW=synthesized.v PATCH_OUT=folder
# make eco-patch-database PATCH_OLD=routed.v PATCH_NEW=synthesized.v PATCH_OUT=folder PATCH_DB=routed.odb
PATCH_THREADS ?= 4
PATCH_WALL    ?= 1500
PATCH_SEED    ?= 1
PATCH_LIBS     = $(addprefix --liberty ,$(SLOW_LIBS))

.PHONY: eco-patch eco-patch-proof eco-patch-database eco-patch-fault eco-patch-inputs

eco-patch: eco-patch-inputs $(abspath $(PATCH_OUT))/patched.v
eco-patch-proof: eco-patch-inputs $(abspath $(PATCH_OUT))/proof/passed
eco-patch-database: eco-patch-inputs $(abspath $(PATCH_OUT))/database/passed
eco-patch-fault: eco-patch-inputs $(abspath $(PATCH_OUT))/fault/failed

eco-patch-inputs:
	@test -n "$(PATCH_OLD)" -a -n "$(PATCH_NEW)" -a -n "$(PATCH_OUT)" || { echo "give PATCH_OLD, PATCH_NEW and PATCH_OUT"; exit 1; }
	@test -f "$(PATCH_OLD)" -a -f "$(PATCH_NEW)" || { echo "missing $(PATCH_OLD) or $(PATCH_NEW)"; exit 1; }

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

$(abspath $(PATCH_OUT))/patched.v: $(PATCH_OLD) $(PATCH_NEW) scripts/eco_patch.py | eco-patch-inputs
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(PATCH_OLD) --new $(PATCH_NEW) $(PATCH_LIBS) --seed $(PATCH_SEED) \
	    --out-verilog $@.part --out-tcl $(@D)/patch.tcl --report $(@D)/report.txt \
	    > $(@D)/eco_patch.log 2>&1 || { cat $(@D)/eco_patch.log; exit 1; }
	mv $@.part $@

# ----------------------------------------------------------------------------
# Proof of the patched netlist against the new one
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level below. Registers are
# paired by name. Scan shift is held off, which leaves both designs' scan
# outputs at 0, so they stay in the comparison. With three clocks the pulse
# guards are off, so glitches and crossings are not proved here.
# patch_proof(folder, golden, candidate)
define patch_proof
	rm -rf $(1) && mkdir -p $(1)/inputs
	cp $(2) $(1)/inputs/golden.v
	cp $(3) $(1)/inputs/candidate.v
	{ echo "input_paths: ['inputs/golden.v', 'inputs/candidate.v']"; \
	  echo "verilog_design1_top: 'isaba_xcs'"; \
	  echo "verilog_design2_top: 'isaba_xcs'"; \
	  echo "liberty_files: [$(EQ_LIBS)]"; \
	  echo "clock: ['core_clk', 'fab_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(PATCH_THREADS)"; \
	  echo "budget_wall_s: $(PATCH_WALL)"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
endef

$(abspath $(PATCH_OUT))/proof/passed: $(abspath $(PATCH_OUT))/patched.v $(PATCH_NEW)
	$(call patch_proof,$$(realpath -m $(@D)),$(PATCH_NEW),$<)
	cd $$(realpath $(@D)) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -30 equivalence.log; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# The odb edits on the routed database, proved the same way
# ----------------------------------------------------------------------------

# The database is only read; the edited netlist is written beside the patch.
$(abspath $(PATCH_OUT))/database/passed: $(abspath $(PATCH_OUT))/patched.v $(PATCH_NEW) $(PATCH_DB)
	@test -f "$(PATCH_DB)" || { echo "give PATCH_DB, the routed database that PATCH_OLD was written from"; exit 1; }
	mkdir -p $(@D)
	{ echo 'read_db $(abspath $(PATCH_DB))'; \
	  echo 'source $(abspath $(PATCH_OUT))/patch.tcl'; \
	  echo 'write_verilog $(@D)/edited.v'; } > $(@D)/apply.tcl
	$(LAYOUT) -threads $(PATCH_THREADS) -exit $(@D)/apply.tcl > $(@D)/apply.log 2>&1 \
	    || { tail -20 $(@D)/apply.log; exit 1; }
	$(call patch_proof,$$(realpath -m $(@D))/proof,$(PATCH_NEW),$(@D)/edited.v)
	cd $$(realpath $(@D))/proof && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -30 equivalence.log; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Fault test: one copied gate left out
# ----------------------------------------------------------------------------

# The script's own check must stop on the faulty patch, and the proof must
# end as not equivalent (exit 1); any other exit is no answer.
$(abspath $(PATCH_OUT))/fault/failed: $(PATCH_OLD) $(PATCH_NEW) scripts/eco_patch.py
	mkdir -p $(@D)
	rm -f $(@D)/patched.v
	python3 scripts/eco_patch.py --old $(PATCH_OLD) --new $(PATCH_NEW) $(PATCH_LIBS) --seed $(PATCH_SEED) --drop-new-gate \
	    --out-verilog $(@D)/patched.v --out-tcl $(@D)/patch.tcl --report $(@D)/report.txt \
	    > $(@D)/eco_patch.log 2>&1; \
	    status=$$?; cat $(@D)/eco_patch.log; \
	    test $$status -ne 0 || { echo "the script passed a faulty patch"; exit 1; }; \
	    test -f $(@D)/patched.v || { echo "no faulty patch was written, so the proof cannot be tried"; exit 1; }
	$(call patch_proof,$$(realpath -m $(@D))/proof,$(PATCH_NEW),$(@D)/patched.v)
	cd $$(realpath $(@D))/proof && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; \
	    status=$$?; tail -5 equivalence.log; \
	    test $$status -eq 1 || { echo "the proof did not find the fault (exit $$status)"; exit 1; }
	touch $@
