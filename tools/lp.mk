# ----------------------------------------------------------------------------
# lp.mk    Tool commands behind the low-power stepping
# ----------------------------------------------------------------------------

# The low-power stepping is the fixed stepping's RTL with a second patch
# (clock gates on the SRAM wrappers' and the scheduler's registers, and a
# page read enable), laid out anew at 137.5 MHz through the base's layout
# scripts. Its own settings (flow/lp.tcl) and the second stepping's
# constraints (eco/) reach the scripts by environment.
LP_THREADS ?= 4
LP_BUILD   ?= $(abspath build/lp)
LP_LOGS     = $(LP_BUILD)/logs
LP_SRC      = $(LP_BUILD)/src
LP_PATCH    = eco/lp/low_power.patch
LP_SETTINGS = flow/lp.tcl

LP_ENV = FLOW_BUILD=$(LP_BUILD) FLOW_THREADS=$(LP_THREADS) FLOW_SDC_DIR=eco FLOW_SETTINGS=$(LP_SETTINGS)
LP_RUN = $(LP_ENV) $(LAYOUT) -threads $(LP_THREADS) -exit

LP_SDC     = eco/func.sdc eco/shift.sdc constraints/func.sdc constraints/shift.sdc
LP_FLOOR   = $(FLOOR_SCRIPTS) $(LP_SETTINGS) $(LP_SDC)
LP_LATE    = flow/scenes.tcl $(LP_FLOOR)

LP_RTL_PATHS = $(addprefix $(LP_SRC)/rtl/,$(notdir $(RTL_FILES)))

# Runs one layout stage: script, log name, and the log check if asked
define lp_stage
	mkdir -p $(LP_LOGS)
	$(LP_RUN) $(1) > $(LP_LOGS)/$(2).log 2>&1 || { tail -20 $(LP_LOGS)/$(2).log; exit 1; }
	$(if $(3),tools/log_check.sh $(LP_LOGS)/$(2).log)
endef

.PHONY: lp lp-rtl lp-synth lp-place lp-cts lp-grt lp-route lp-eco

lp-rtl:   $(LP_SRC)/applied
lp-synth: $(LP_BUILD)/1_synth.v
lp-place: $(LP_BUILD)/3_place.odb
lp-cts:   $(LP_BUILD)/4_cts.odb
lp-grt:   $(LP_BUILD)/5_1_grt.odb
lp-route: $(LP_BUILD)/6_final.odb
lp-eco:   $(LP_BUILD)/7_lp.odb
lp:       $(LP_BUILD)/7_lp.gds $(LP_BUILD)/reports/7_lp_summary.txt

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of the released RTL and bench with the fix's patch and then the
# low-power patch, made again whenever a patch or a source changes. The
# bench and its runs are the fixed stepping's: the low-power patch touches
# only rtl/.
$(LP_SRC)/applied: $(FIX_PATCH) $(LP_PATCH) $(RTL_FILES) $(wildcard tb/*.sv) design.json eco/fix/bench_runs.txt
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(FIX_PATCH)
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(LP_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	    d["bench"]["plusargs"] += [l.strip() for l in open(sys.argv[3]) if l.strip()]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' build/lp/src $(LP_BUILD)/design.json eco/fix/bench_runs.txt
	touch $@

# Stages behind the patched RTL are redone when its content changes
$(LP_BUILD)/rtl.sha: $(LP_SRC)/applied
	cat $(LP_SRC)/rtl/*.sv | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis of the low-power RTL
# ----------------------------------------------------------------------------

# The base's synthesis script and functional constraints at 137.5 MHz, as
# for both released steppings. The clock gates are instantiated in the RTL
# through the clock-gate wrapper and kept as they are.
$(LP_BUILD)/1_synth.v: $(LP_BUILD)/rtl.sha constraints/func.sdc tools/synth.tcl
	mkdir -p $(LP_LOGS)
	rm -rf $(LP_BUILD)/stages
	printf '%s\n' $(LP_RTL_PATHS) > $(LP_BUILD)/rtl_files.f
	$(SYNTHESIS) tools/synth.tcl $(LP_BUILD) $(LP_BUILD)/rtl_files.f constraints/func.sdc \
	    $(LP_THREADS) > $(LP_LOGS)/1_synth.log 2>&1 || { tail -20 $(LP_LOGS)/1_synth.log; exit 1; }
	$(SYNTHESIS) counts --top isaba_xcs $(addprefix --lib ,$(SLOW_LIBS)) -o $(LP_BUILD)/synth_counts.txt $@ \
	    >> $(LP_LOGS)/1_synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout stages, each from the last one's database
# ----------------------------------------------------------------------------

$(LP_BUILD)/2_1_floorplan.odb: $(LP_BUILD)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(LP_FLOOR)
	$(call lp_stage,flow/floorplan.tcl,2_1_floorplan)

$(LP_BUILD)/2_2_pdn.odb: $(LP_BUILD)/2_1_floorplan.odb flow/pdn.tcl $(LP_FLOOR)
	$(call lp_stage,flow/pdn.tcl,2_2_pdn)

$(LP_BUILD)/3_1_global.odb: $(LP_BUILD)/2_2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/sram_capture.tcl $(LP_FLOOR)
	$(call lp_stage,flow/global_place.tcl,3_1_global)

$(LP_BUILD)/3_place.odb: $(LP_BUILD)/3_1_global.odb flow/place.tcl flow/checks.tcl $(LP_FLOOR)
	$(call lp_stage,flow/place.tcl,3_place,check)

$(LP_BUILD)/3_place.v $(LP_BUILD)/3_place.def: $(LP_BUILD)/3_place.odb ;

$(LP_BUILD)/4_cts.odb: $(LP_BUILD)/3_place.odb flow/clock_tree.tcl flow/hold_classes.tcl $(LP_LATE)
	$(call lp_stage,flow/clock_tree.tcl,4_cts,check)

$(LP_BUILD)/5_1_grt.odb: $(LP_BUILD)/4_cts.odb flow/global_route.tcl flow/hold_classes.tcl $(LP_LATE)
	$(call lp_stage,flow/global_route.tcl,5_1_grt,check)

$(LP_BUILD)/6_final.odb: $(LP_BUILD)/5_1_grt.odb flow/route.tcl $(LP_LATE)
	$(call lp_stage,flow/route.tcl,5_2_route,check)

$(LP_BUILD)/6_final.v $(LP_BUILD)/6_final.def: $(LP_BUILD)/6_final.odb ;

$(LP_BUILD)/6_final.spef: $(LP_BUILD)/6_final.odb flow/final_report.tcl $(LP_LATE)
	$(call lp_stage,flow/final_report.tcl,6_report)

$(LP_BUILD)/6_final_slow.spef $(LP_BUILD)/6_final_fast.spef &: $(LP_BUILD)/6_final.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(LP_BUILD)/6_final_slow.spef $(LP_BUILD)/6_final_fast.spef

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

# Two rounds of the second stepping's ECO script on the routed layout's
# extraction, with the delay of early core_clk leaves asked for (leaves more
# than 0.18 ns before the latest flip-flop, 20 ps inside the 0.2 ns skew
# target), then hold and transitions. Setup is repaired only where
# LP_SETUP_MARGIN is given. The new and resized cells are legalized around
# the locked others, and only their nets are routed again. The second round
# mends what the first round's routes broke.
LP_SETUP_MARGIN ?=
LP_SKEW_TARGET  ?= 0.18
LP_ECO_RUN = $(if $(LP_SETUP_MARGIN),ECO_SETUP_MARGIN=$(LP_SETUP_MARGIN)) ECO_SKEW_TARGET=$(LP_SKEW_TARGET) $(LP_RUN)

$(LP_BUILD)/eco1/7_eco.odb $(LP_BUILD)/eco1/7_eco.spef &: \
        $(LP_BUILD)/6_final.odb $(LP_BUILD)/6_final_slow.spef $(LP_BUILD)/6_final_fast.spef \
        $(ECO_SCRIPTS) $(LP_LATE)
	mkdir -p $(LP_LOGS) $(LP_BUILD)/eco1
	ECO_BASE=$(LP_BUILD)/6_final.odb ECO_BUILD=$(LP_BUILD)/eco1 \
	ECO_SPEF_SLOW=$(LP_BUILD)/6_final_slow.spef ECO_SPEF_FAST=$(LP_BUILD)/6_final_fast.spef \
	    $(LP_ECO_RUN) eco/eco.tcl > $(LP_LOGS)/7_eco1.log 2>&1 || { tail -20 $(LP_LOGS)/7_eco1.log; exit 1; }
	tools/log_check.sh $(LP_LOGS)/7_eco1.log

$(LP_BUILD)/eco%/eco_slow.spef $(LP_BUILD)/eco%/eco_fast.spef: $(LP_BUILD)/eco%/7_eco.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(LP_BUILD)/eco$*/eco_slow.spef $(LP_BUILD)/eco$*/eco_fast.spef

$(LP_BUILD)/eco2/7_eco.odb $(LP_BUILD)/eco2/7_eco.def $(LP_BUILD)/eco2/7_eco.v $(LP_BUILD)/eco2/7_eco.spef &: \
        $(LP_BUILD)/eco1/7_eco.odb $(LP_BUILD)/eco1/eco_slow.spef $(LP_BUILD)/eco1/eco_fast.spef
	mkdir -p $(LP_LOGS) $(LP_BUILD)/eco2
	ECO_BASE=$(LP_BUILD)/eco1/7_eco.odb ECO_BUILD=$(LP_BUILD)/eco2 \
	ECO_SPEF_SLOW=$(LP_BUILD)/eco1/eco_slow.spef ECO_SPEF_FAST=$(LP_BUILD)/eco1/eco_fast.spef \
	    $(LP_ECO_RUN) eco/eco.tcl > $(LP_LOGS)/7_eco2.log 2>&1 || { tail -20 $(LP_LOGS)/7_eco2.log; exit 1; }
	tools/log_check.sh $(LP_LOGS)/7_eco2.log

# The last round's layout is the stepping's
$(LP_BUILD)/7_lp.odb $(LP_BUILD)/7_lp.def $(LP_BUILD)/7_lp.v $(LP_BUILD)/7_lp.spef &: \
        $(LP_BUILD)/eco2/7_eco.odb $(LP_BUILD)/eco2/7_eco.def $(LP_BUILD)/eco2/7_eco.v $(LP_BUILD)/eco2/7_eco.spef
	for kind in odb def v spef; do cp $(LP_BUILD)/eco2/7_eco.$$kind $(LP_BUILD)/7_lp.$$kind; done

$(LP_BUILD)/7_lp.gds: $(LP_BUILD)/7_lp.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(LP_BUILD)/7_lp.def $@ > $(LP_LOGS)/7_gds.log 2>&1 || { tail -20 $(LP_LOGS)/7_gds.log; exit 1; }

$(LP_BUILD)/7_lp_slow.spef $(LP_BUILD)/7_lp_fast.spef &: $(LP_BUILD)/7_lp.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(LP_BUILD)/7_lp_slow.spef $(LP_BUILD)/7_lp_fast.spef

$(LP_BUILD)/reports/7_lp_summary.txt: $(LP_BUILD)/7_lp_slow.spef $(LP_BUILD)/7_lp_fast.spef eco/timing.tcl eco/scenes.tcl
	ECO_DB=$(LP_BUILD)/7_lp.odb ECO_REPORTS=$(LP_BUILD)/reports ECO_STAGE=7_lp \
	ECO_SPEF_SLOW=$(LP_BUILD)/7_lp_slow.spef ECO_SPEF_FAST=$(LP_BUILD)/7_lp_fast.spef \
	    $(LP_RUN) eco/timing.tcl > $(LP_LOGS)/7_timing.log 2>&1 || { tail -20 $(LP_LOGS)/7_timing.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the stepping's layout with its RTL
# ----------------------------------------------------------------------------

# As the fixed stepping's proof, on the low-power RTL and the stepping's
# routed netlist, with its synthesis stages as hints
LP_EQ_DIR = $(realpath $(LP_BUILD))/equivalence

$(LP_BUILD)/equivalence/passed: $(LP_BUILD)/7_lp.odb $(LP_BUILD)/1_synth.v flow/netlist_for_proof.tcl
	rm -rf $(LP_EQ_DIR) && mkdir -p $(LP_EQ_DIR)/inputs
	$(SYNTHESIS) ref --top isaba_xcs $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(LP_EQ_DIR)/inputs/reference.v $(LP_RTL_PATHS) > $(LP_LOGS)/equivalence.log 2>&1
	EQUIVALENCE_DB=$(LP_BUILD)/7_lp.odb EQUIVALENCE_NETLIST=$(LP_EQ_DIR)/inputs/netlist.v \
	    $(LP_RUN) flow/netlist_for_proof.tcl >> $(LP_LOGS)/equivalence.log 2>&1
	cp -r $(LP_BUILD)/stages $(LP_EQ_DIR)/inputs/stages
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
	  echo "threads: $(LP_THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json"; } > $(LP_EQ_DIR)/job.yaml
	cd $(LP_EQ_DIR) && $(EQUIVALENCE) --config job.yaml >> $(LP_LOGS)/equivalence.log 2>&1 \
	    || { tail -30 $(LP_LOGS)/equivalence.log; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Own checks on the stepping's layout
# ----------------------------------------------------------------------------

LP_CHECKS = $(LP_BUILD)/checks

$(LP_CHECKS)/clock_%.txt: $(LP_BUILD)/7_lp_slow.spef $(LP_BUILD)/7_lp_fast.spef scripts/clock_checks.tcl
	mkdir -p $(LP_CHECKS)
	CHECK_DB=$(LP_BUILD)/7_lp.odb CHECK_SPEF=$(LP_BUILD)/7_lp_$(word 1,$(subst _, ,$*)).spef \
	CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_OUT=$@.part \
	    $(LP_RUN) scripts/clock_checks.tcl > $(LP_CHECKS)/clock_$*.log 2>&1 || { tail -20 $(LP_CHECKS)/clock_$*.log; exit 1; }
	mv $@.part $@

$(LP_CHECKS)/overflow.txt: $(LP_BUILD)/5_1_grt.odb tools/overflow_check.sh
	mkdir -p $(LP_CHECKS)
	tools/overflow_check.sh $(LP_LOGS)/5_1_grt.log > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(LP_CHECKS)/hold_area.txt: $(LP_BUILD)/7_lp.def scripts/hold_area.py
	mkdir -p $(LP_CHECKS)
	python3 scripts/hold_area.py $(LP_BUILD)/7_lp.def > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(LP_CHECKS)/floorplan.txt: $(LP_BUILD)/7_lp.def scripts/check_floorplan.py
	mkdir -p $(LP_CHECKS)
	python3 scripts/check_floorplan.py $(LP_BUILD)/7_lp.def flow/settings.tcl > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

LP_CHECK_FILES = $(addprefix $(LP_CHECKS)/,overflow.txt hold_area.txt floorplan.txt) \
                    $(foreach case,slow_func slow_shift fast_func fast_shift,$(LP_CHECKS)/clock_$(case).txt)

.PHONY: lp-checks lp-equivalence lp-scan-flush lp-early

lp-checks: $(LP_CHECK_FILES)
lp-equivalence: $(LP_BUILD)/equivalence/passed

lp-scan-flush: $(LP_BUILD)/7_lp.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(LP_BUILD)/7_lp.v SCAN_BUILD=$(LP_BUILD)/scan

# Constraints and placement rules on the stepping's placed DEF
lp-early: $(LP_BUILD)/3_place.odb
	signoff run signoff/isaba_xcs_lp.toml --early $(LP_BUILD)/3_place.def --out build/signoff/isaba_xcs_lp_early

# ----------------------------------------------------------------------------
# Hand-off views of the stepping
# ----------------------------------------------------------------------------

HANDOFF_LP      ?= $(abspath build/handoff_lp)
HANDOFF_LP_WORK ?= $(HANDOFF_LP)_work

.PHONY: handoff-lp handoff-lp-check lp-views

handoff-lp: $(HANDOFF_LP)/isaba_xcs.lef

$(HANDOFF_LP)/isaba_xcs.lef: $(LP_BUILD)/7_lp.odb $(LP_BUILD)/7_lp.gds $(HANDOFF_INPUTS) $(ECO_SDC)
	$(call handoff_views,$(HANDOFF_LP),$(HANDOFF_LP_WORK),$(LP_BUILD)/7_lp.odb,$(LP_BUILD)/7_lp.def,$(LP_BUILD)/7_lp.v,$(LP_BUILD)/7_lp.gds,eco)

handoff-lp-check:
	python3 scripts/check_handoff.py $(HANDOFF_LP) $(LP_BUILD)/7_lp.def $(HANDOFF_LP_WORK)

# Abstract and pin order against the fixed stepping's, which the
# low-power stepping replaces in the chip's floorplan
lp-views: $(HANDOFF_LP)/isaba_xcs.lef $(HANDOFF_FIX)/isaba_xcs.lef scripts/compare_views.py
	python3 scripts/compare_views.py $(HANDOFF_FIX) $(HANDOFF_LP) > $(LP_BUILD)/views.txt.part \
	    || { cat $(LP_BUILD)/views.txt.part; exit 1; }
	mv $(LP_BUILD)/views.txt.part $(LP_BUILD)/views.txt
	cat $(LP_BUILD)/views.txt

# ----------------------------------------------------------------------------
# Reset check and synchronizer model runs on the low-power RTL
# ----------------------------------------------------------------------------

LP_BENCH_FILES = $(LP_SRC)/tb/xcs_reference.sv $(LP_SRC)/tb/tb_isaba_xcs.sv

.PHONY: lp-reset-x lp-sync-model lp-sync-short

lp-reset-x: $(LP_SRC)/applied
	$(MAKE) --no-print-directory reset-x SIM_BUILD=$(LP_BUILD)/sim SIM_RTL="$(LP_RTL_PATHS)"

lp-sync-model: $(LP_SRC)/applied
	$(MAKE) --no-print-directory sync-model SYNC_MODEL_RTL="$(LP_RTL_PATHS)" SYNC_MODEL_BENCH="$(LP_BENCH_FILES)" \
	    SYNC_MODEL_BUILD=$(LP_BUILD)/sim_model SYNC_MODEL_RUNS=$(FIX_SYNC_RUNS)

lp-sync-short: $(LP_SRC)/applied
	$(MAKE) --no-print-directory sync-model SYNC_MODEL_RTL="$(LP_RTL_PATHS)" SYNC_MODEL_BENCH="$(LP_BENCH_FILES)" \
	    SYNC_MODEL_BUILD=$(LP_BUILD)/sim_model SYNC_MODEL_RUNS=$(FIX_SYNC_SHORT)
