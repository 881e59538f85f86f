# ----------------------------------------------------------------------------
# fix.mk    Tool commands behind the flip fix of the second stepping
# ----------------------------------------------------------------------------

FIX_THREADS ?= 4
FIX_BUILD   ?= $(abspath build/fix)
FIX_LOGS     = $(FIX_BUILD)/logs
FIX_SRC      = $(FIX_BUILD)/src
FIX_PATCH    = eco/fix/flip_settle.patch

.PHONY: fix-rtl fix-synth

fix-rtl: $(FIX_SRC)/applied
fix-synth: $(FIX_BUILD)/synth/1_synth.v

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The released RTL and bench stay as they are. The patch is applied to a
# copy, and the copy is made again whenever the patch or a source changes.
$(FIX_SRC)/applied: $(FIX_PATCH) $(RTL_FILES) $(wildcard tb/*.sv) design.json eco/fix/bench_runs.txt
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(FIX_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	    d["bench"]["plusargs"] += [l.strip() for l in open(sys.argv[3]) if l.strip()]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' build/fix/src $(FIX_BUILD)/design.json eco/fix/bench_runs.txt
	touch $@

# Stages behind the patched RTL are redone when its content changes, not
# when a bench edit remakes the copy.
$(FIX_BUILD)/rtl.sha: $(FIX_SRC)/applied
	cat $(FIX_SRC)/rtl/*.sv | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The base's synthesis script and constraints, on the patched copy
$(FIX_BUILD)/synth/1_synth.v: $(FIX_BUILD)/rtl.sha constraints/func.sdc tools/synth.tcl
	mkdir -p $(FIX_LOGS) $(FIX_BUILD)/synth
	rm -rf $(FIX_BUILD)/synth/stages
	printf '%s\n' $(addprefix $(FIX_SRC)/rtl/,$(notdir $(RTL_FILES))) > $(FIX_BUILD)/synth/rtl_files.f
	$(SYNTHESIS) tools/synth.tcl $(FIX_BUILD)/synth $(FIX_BUILD)/synth/rtl_files.f constraints/func.sdc $(FIX_THREADS) \
	    > $(FIX_LOGS)/1_synth.log 2>&1 || { tail -20 $(FIX_LOGS)/1_synth.log; exit 1; }
	$(SYNTHESIS) counts --top isaba_xcs $(addprefix --lib ,$(SLOW_LIBS)) -o $(FIX_BUILD)/synth/synth_counts.txt $@ \
	    >> $(FIX_LOGS)/1_synth.log 2>&1

# ----------------------------------------------------------------------------
# Netlist edits against the routed second stepping
# ----------------------------------------------------------------------------

FIX_START = $(ECO_BUILD)/7_eco

# The patch, its proof against the patched synthesis on the netlist and on
# the edited database, and the fault run that must fail
PATCH_OLD ?= $(FIX_START).v
PATCH_NEW ?= $(FIX_BUILD)/synth/1_synth.v
PATCH_OUT ?= $(FIX_BUILD)/patch
PATCH_DB  ?= $(FIX_START).odb

include tools/eco_patch.mk

FIX_EDITS = $(abspath $(PATCH_OUT))/patch.tcl

$(FIX_EDITS): $(abspath $(PATCH_OUT))/patched.v ;

# ----------------------------------------------------------------------------
# Edits on the routed database, then the second stepping's repair rounds
# ----------------------------------------------------------------------------

FIX_LAYOUT = FLOW_THREADS=$(FIX_THREADS) $(LAYOUT) -threads $(FIX_THREADS) -exit
FIX_EDIT   = $(FIX_BUILD)/edit
FIX_ROUND  = $(FIX_BUILD)/round1

$(FIX_EDIT)/8_fix.odb $(FIX_EDIT)/8_fix.def $(FIX_EDIT)/8_fix.v $(FIX_EDIT)/8_fix.spef &: \
        $(FIX_START).odb $(ECO_BUILD)/eco_slow.spef $(ECO_BUILD)/eco_fast.spef $(FIX_EDITS) eco/fix/edit.tcl $(ECO_SCRIPTS)
	mkdir -p $(FIX_LOGS) $(FIX_EDIT)
	FIX_BASE=$(FIX_START).odb FIX_EDITS=$(FIX_EDITS) FIX_OUT=$(FIX_EDIT) \
	FIX_SPEF_SLOW=$(ECO_BUILD)/eco_slow.spef FIX_SPEF_FAST=$(ECO_BUILD)/eco_fast.spef \
	    $(FIX_LAYOUT) eco/fix/edit.tcl > $(FIX_LOGS)/8_edit.log 2>&1 || { tail -20 $(FIX_LOGS)/8_edit.log; exit 1; }
	tools/log_check.sh $(FIX_LOGS)/8_edit.log

$(FIX_EDIT)/fix_slow.spef $(FIX_EDIT)/fix_fast.spef &: $(FIX_EDIT)/8_fix.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(FIX_EDIT)/fix_slow.spef $(FIX_EDIT)/fix_fast.spef

# Hold and transition repair on the edited layout's extraction, by the
# second stepping's own ECO script
$(FIX_ROUND)/7_eco.odb $(FIX_ROUND)/7_eco.def $(FIX_ROUND)/7_eco.v $(FIX_ROUND)/7_eco.spef &: \
        $(FIX_EDIT)/8_fix.odb $(FIX_EDIT)/fix_slow.spef $(FIX_EDIT)/fix_fast.spef $(ECO_SCRIPTS)
	mkdir -p $(FIX_ROUND)
	ECO_BASE=$(FIX_EDIT)/8_fix.odb ECO_BUILD=$(FIX_ROUND) \
	ECO_SPEF_SLOW=$(FIX_EDIT)/fix_slow.spef ECO_SPEF_FAST=$(FIX_EDIT)/fix_fast.spef \
	    $(FIX_LAYOUT) eco/eco.tcl > $(FIX_LOGS)/8_round1.log 2>&1 || { tail -20 $(FIX_LOGS)/8_round1.log; exit 1; }
	tools/log_check.sh $(FIX_LOGS)/8_round1.log

$(FIX_ROUND)/eco_slow.spef $(FIX_ROUND)/eco_fast.spef &: $(FIX_ROUND)/7_eco.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(FIX_ROUND)/eco_slow.spef $(FIX_ROUND)/eco_fast.spef

# Second round, for nets that the first round's routes lengthened past the
# transition limit
FIX_ROUND2 = $(FIX_BUILD)/round2

$(FIX_ROUND2)/7_eco.odb $(FIX_ROUND2)/7_eco.def $(FIX_ROUND2)/7_eco.v $(FIX_ROUND2)/7_eco.spef &: \
        $(FIX_ROUND)/7_eco.odb $(FIX_ROUND)/eco_slow.spef $(FIX_ROUND)/eco_fast.spef $(ECO_SCRIPTS)
	mkdir -p $(FIX_ROUND2)
	ECO_BASE=$(FIX_ROUND)/7_eco.odb ECO_BUILD=$(FIX_ROUND2) \
	ECO_SPEF_SLOW=$(FIX_ROUND)/eco_slow.spef ECO_SPEF_FAST=$(FIX_ROUND)/eco_fast.spef \
	    $(FIX_LAYOUT) eco/eco.tcl > $(FIX_LOGS)/8_round2.log 2>&1 || { tail -20 $(FIX_LOGS)/8_round2.log; exit 1; }
	tools/log_check.sh $(FIX_LOGS)/8_round2.log

# The last round's layout is the revision's
$(FIX_BUILD)/8_fix.odb $(FIX_BUILD)/8_fix.def $(FIX_BUILD)/8_fix.v $(FIX_BUILD)/8_fix.spef &: \
        $(FIX_ROUND2)/7_eco.odb $(FIX_ROUND2)/7_eco.def $(FIX_ROUND2)/7_eco.v $(FIX_ROUND2)/7_eco.spef
	for kind in odb def v spef; do cp $(FIX_ROUND2)/7_eco.$$kind $(FIX_BUILD)/8_fix.$$kind; done

$(FIX_BUILD)/8_fix.gds: $(FIX_BUILD)/8_fix.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FIX_BUILD)/8_fix.def $@ > $(FIX_LOGS)/8_gds.log 2>&1 || { tail -20 $(FIX_LOGS)/8_gds.log; exit 1; }

$(FIX_BUILD)/fix_slow.spef $(FIX_BUILD)/fix_fast.spef &: $(FIX_BUILD)/8_fix.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(FIX_BUILD)/fix_slow.spef $(FIX_BUILD)/fix_fast.spef

$(FIX_BUILD)/reports/after_summary.txt: $(FIX_BUILD)/fix_slow.spef $(FIX_BUILD)/fix_fast.spef eco/timing.tcl $(ECO_SCRIPTS)
	ECO_DB=$(FIX_BUILD)/8_fix.odb ECO_REPORTS=$(FIX_BUILD)/reports ECO_STAGE=after \
	ECO_SPEF_SLOW=$(FIX_BUILD)/fix_slow.spef ECO_SPEF_FAST=$(FIX_BUILD)/fix_fast.spef \
	    $(FIX_LAYOUT) eco/timing.tcl > $(FIX_LOGS)/8_timing.log 2>&1 || { tail -20 $(FIX_LOGS)/8_timing.log; exit 1; }

.PHONY: fix fix-patch
fix-patch: eco-patch-proof eco-patch-database eco-patch-fault
fix: $(FIX_BUILD)/8_fix.gds $(FIX_BUILD)/reports/after_summary.txt

# ----------------------------------------------------------------------------
# Equivalence of the fixed layout with the patched RTL
# ----------------------------------------------------------------------------

# As the base's proof of its placed netlist, on the fix's routed netlist and
# a reference made from the patched RTL, with the patched synthesis's stages
# as hints.
FIX_EQ_DIR = $(realpath $(FIX_BUILD))/equivalence
FIX_RTL_PATHS = $(addprefix $(FIX_SRC)/rtl/,$(notdir $(RTL_FILES)))

$(FIX_BUILD)/equivalence/passed: $(FIX_BUILD)/8_fix.odb $(FIX_BUILD)/synth/1_synth.v flow/netlist_for_proof.tcl
	rm -rf $(FIX_EQ_DIR) && mkdir -p $(FIX_EQ_DIR)/inputs
	$(SYNTHESIS) ref --top isaba_xcs $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(FIX_EQ_DIR)/inputs/reference.v $(FIX_RTL_PATHS) > $(FIX_LOGS)/equivalence.log 2>&1
	EQUIVALENCE_DB=$(FIX_BUILD)/8_fix.odb EQUIVALENCE_NETLIST=$(FIX_EQ_DIR)/inputs/netlist.v \
	    $(FIX_LAYOUT) flow/netlist_for_proof.tcl >> $(FIX_LOGS)/equivalence.log 2>&1
	cp -r $(FIX_BUILD)/synth/stages $(FIX_EQ_DIR)/inputs/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'isaba_xcs'"; \
	  echo "verilog_design2_top: 'isaba_xcs'"; \
	  echo "liberty_files: [$(EQ_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "reset: {core_rst_n: 0, fab_rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 3"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'fab_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(FIX_THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json"; } > $(FIX_EQ_DIR)/job.yaml
	cd $(FIX_EQ_DIR) && $(EQUIVALENCE) --config job.yaml >> $(FIX_LOGS)/equivalence.log 2>&1 \
	    || { tail -30 $(FIX_LOGS)/equivalence.log; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Own checks on the fixed layout
# ----------------------------------------------------------------------------

FIX_CHECKS = $(FIX_BUILD)/checks

# Changes against the second stepping it starts from, and against the base
$(FIX_CHECKS)/changes.txt: $(FIX_BUILD)/8_fix.def $(ECO_BUILD)/7_eco.def scripts/eco_changes.py
	mkdir -p $(FIX_CHECKS)
	python3 scripts/eco_changes.py $(ECO_BUILD)/7_eco.def $(FIX_BUILD)/8_fix.def $(FIX_ROUND2)/reports/route_drc.rpt > $@.part \
	    || { head -12 $@.part; exit 1; }
	mv $@.part $@

$(FIX_CHECKS)/changes_base.txt: $(FIX_BUILD)/8_fix.def $(FLOW_BUILD)/6_final.def scripts/eco_changes.py
	mkdir -p $(FIX_CHECKS)
	python3 scripts/eco_changes.py $(FLOW_BUILD)/6_final.def $(FIX_BUILD)/8_fix.def $(FIX_ROUND2)/reports/route_drc.rpt > $@.part \
	    || { head -12 $@.part; exit 1; }
	mv $@.part $@

$(FIX_CHECKS)/hold_area.txt: $(FIX_BUILD)/8_fix.def scripts/hold_area.py
	mkdir -p $(FIX_CHECKS)
	python3 scripts/hold_area.py $(FIX_BUILD)/8_fix.def > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(FIX_CHECKS)/floorplan.txt: $(FIX_BUILD)/8_fix.def scripts/check_floorplan.py
	mkdir -p $(FIX_CHECKS)
	python3 scripts/check_floorplan.py $(FIX_BUILD)/8_fix.def flow/settings.tcl > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# A whole global route of the fixed netlist, since the edit's incremental
# route reports no congestion
$(FIX_CHECKS)/overflow.txt: $(FIX_BUILD)/8_fix.odb eco/fix/congestion.tcl tools/overflow_check.sh
	mkdir -p $(FIX_CHECKS)
	FIX_DB=$(FIX_BUILD)/8_fix.odb $(FIX_LAYOUT) eco/fix/congestion.tcl > $(FIX_CHECKS)/congestion.log 2>&1 \
	    || { tail -20 $(FIX_CHECKS)/congestion.log; exit 1; }
	tools/overflow_check.sh $(FIX_CHECKS)/congestion.log > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(FIX_CHECKS)/clock_%.txt: $(FIX_BUILD)/fix_slow.spef $(FIX_BUILD)/fix_fast.spef scripts/clock_checks.tcl
	mkdir -p $(FIX_CHECKS)
	CHECK_DB=$(FIX_BUILD)/8_fix.odb CHECK_SPEF=$(FIX_BUILD)/fix_$(word 1,$(subst _, ,$*)).spef \
	CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_OUT=$@.part \
	    $(FIX_LAYOUT) scripts/clock_checks.tcl > $(FIX_CHECKS)/clock_$*.log 2>&1 || { tail -20 $(FIX_CHECKS)/clock_$*.log; exit 1; }
	mv $@.part $@

FIX_CHECK_FILES = $(addprefix $(FIX_CHECKS)/,changes.txt changes_base.txt hold_area.txt floorplan.txt overflow.txt) \
                  $(foreach case,slow_func slow_shift fast_func fast_shift,$(FIX_CHECKS)/clock_$(case).txt)

.PHONY: fix-checks fix-equivalence fix-scan-flush fix-reset-x

fix-checks: $(FIX_CHECK_FILES)
fix-equivalence: $(FIX_BUILD)/equivalence/passed

fix-scan-flush: $(FIX_BUILD)/8_fix.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FIX_BUILD)/8_fix.v SCAN_BUILD=$(FIX_BUILD)/scan

fix-reset-x: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory reset-x SIM_BUILD=$(FIX_BUILD)/sim SIM_RTL="$(FIX_RTL_PATHS)"

# ----------------------------------------------------------------------------
# Hand-off views of the fixed layout
# ----------------------------------------------------------------------------

HANDOFF_FIX ?= $(abspath build/handoff_fix)
HANDOFF_FIX_WORK ?= $(HANDOFF_FIX)_work

.PHONY: handoff-fix handoff-fix-check

handoff-fix: $(HANDOFF_FIX)/isaba_xcs.lef

$(HANDOFF_FIX)/isaba_xcs.lef: $(FIX_BUILD)/8_fix.odb $(FIX_BUILD)/8_fix.gds $(HANDOFF_INPUTS) $(ECO_SDC)
	$(call handoff_views,$(HANDOFF_FIX),$(HANDOFF_FIX_WORK),$(FIX_BUILD)/8_fix.odb,$(FIX_BUILD)/8_fix.def,$(FIX_BUILD)/8_fix.v,$(FIX_BUILD)/8_fix.gds,eco)

handoff-fix-check:
	python3 scripts/check_handoff.py $(HANDOFF_FIX) $(FIX_BUILD)/8_fix.def $(HANDOFF_FIX_WORK)

# ----------------------------------------------------------------------------
# Synchronizer model runs on the patched copy
# ----------------------------------------------------------------------------

FIX_BENCH_FILES = $(FIX_SRC)/tb/xcs_reference.sv $(FIX_SRC)/tb/tb_isaba_xcs.sv
FIX_SYNC_RUNS  ?= tests/sync_model_fix_runs.txt
FIX_SYNC_SHORT ?= tests/sync_model_fix_short.txt

.PHONY: fix-sync-model fix-sync-short flip-erratum

fix-sync-model: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory sync-model SYNC_MODEL_RTL="$(FIX_RTL_PATHS)" SYNC_MODEL_BENCH="$(FIX_BENCH_FILES)" \
	    SYNC_MODEL_BUILD=$(FIX_BUILD)/sim_model SYNC_MODEL_RUNS=$(FIX_SYNC_RUNS)

fix-sync-short: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory sync-model SYNC_MODEL_RTL="$(FIX_RTL_PATHS)" SYNC_MODEL_BENCH="$(FIX_BENCH_FILES)" \
	    SYNC_MODEL_BUILD=$(FIX_BUILD)/sim_model SYNC_MODEL_RUNS=$(FIX_SYNC_SHORT)

# The base's erratum: the fabric-reset flip case with the model must fail on
# the released RTL, on the check of the COMMIT's page.
flip-erratum:
	@mkdir -p build
	@$(MAKE) --no-print-directory sync-model SYNC_MODEL_RUNS=tests/sync_model_erratum.txt \
	    SYNC_MODEL_BUILD=$(abspath build/sim_model) > build/flip_erratum.log 2>&1; \
	status=$$?; \
	grep '^sync-model:' build/flip_erratum.log; \
	if [ $$status -ne 0 ] && grep -q 'commit_page' build/sim_model/run*.log; then \
	    echo "flip-erratum: the released RTL shows the erratum"; \
	else \
	    echo "flip-erratum: the erratum was not shown (exit $$status)"; exit 1; \
	fi
