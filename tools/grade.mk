# ----------------------------------------------------------------------------
# grade.mk    Tool commands behind the 155.52 MHz speed grade
# ----------------------------------------------------------------------------

# The speed grade lays out the fixed stepping's RTL (the released RTL with the
# flip fix's patch) anew at 155.52 MHz, through the base's layout scripts. Its
# own settings (flow/grade_155.tcl), the second stepping's constraints (eco/)
# and the period reach the scripts by environment.
GRADE_THREADS ?= 4
GRADE_BUILD   ?= $(abspath build/g155)
GRADE_LOGS     = $(GRADE_BUILD)/logs
GRADE_PERIOD   = 6.430
GRADE_SETTINGS = flow/grade_155.tcl

GRADE_ENV = FLOW_BUILD=$(GRADE_BUILD) FLOW_THREADS=$(GRADE_THREADS) CORE_PERIOD=$(GRADE_PERIOD) \
            FLOW_SDC_DIR=eco FLOW_SETTINGS=$(GRADE_SETTINGS)
GRADE_RUN = $(GRADE_ENV) $(LAYOUT) -threads $(GRADE_THREADS) -exit

GRADE_SDC     = eco/func.sdc eco/shift.sdc constraints/func.sdc constraints/shift.sdc
GRADE_FLOOR   = $(FLOOR_SCRIPTS) $(GRADE_SETTINGS) $(GRADE_SDC)
GRADE_LATE    = flow/scenes.tcl $(GRADE_FLOOR)

# Runs one layout stage: script, log name, and the log check if asked
define grade_stage
	mkdir -p $(GRADE_LOGS)
	$(GRADE_RUN) $(1) > $(GRADE_LOGS)/$(2).log 2>&1 || { tail -20 $(GRADE_LOGS)/$(2).log; exit 1; }
	$(if $(3),tools/log_check.sh $(GRADE_LOGS)/$(2).log)
endef

.PHONY: grade grade-synth grade-place grade-cts grade-grt grade-route grade-eco

grade-synth: $(GRADE_BUILD)/1_synth.v
grade-place: $(GRADE_BUILD)/3_place.odb
grade-cts:   $(GRADE_BUILD)/4_cts.odb
grade-grt:   $(GRADE_BUILD)/5_1_grt.odb
grade-route: $(GRADE_BUILD)/6_final.odb
grade-eco:   $(GRADE_BUILD)/7_grade.odb
grade:       $(GRADE_BUILD)/7_grade.gds $(GRADE_BUILD)/reports/7_grade_summary.txt

# ----------------------------------------------------------------------------
# Synthesis of the fixed RTL at the grade's period
# ----------------------------------------------------------------------------

# The patched copy is the fixed stepping's, and its content hash gates the
# synthesis, as for that stepping. Synthesis reads the base's functional
# constraints at the grade's period, as both steppings' synthesis does: the
# second stepping's file adds only hold uncertainty and the transition
# limit, which the layout repairs to, and it sources the base's file from a
# folder that synthesis does not read.
$(GRADE_BUILD)/1_synth.v: $(FIX_BUILD)/rtl.sha constraints/func.sdc tools/synth.tcl
	mkdir -p $(GRADE_LOGS)
	rm -rf $(GRADE_BUILD)/stages
	printf '%s\n' $(FIX_RTL_PATHS) > $(GRADE_BUILD)/rtl_files.f
	CORE_PERIOD=$(GRADE_PERIOD) $(SYNTHESIS) tools/synth.tcl $(GRADE_BUILD) $(GRADE_BUILD)/rtl_files.f constraints/func.sdc \
	    $(GRADE_THREADS) > $(GRADE_LOGS)/1_synth.log 2>&1 || { tail -20 $(GRADE_LOGS)/1_synth.log; exit 1; }
	$(SYNTHESIS) counts --top isaba_xcs $(addprefix --lib ,$(SLOW_LIBS)) -o $(GRADE_BUILD)/synth_counts.txt $@ \
	    >> $(GRADE_LOGS)/1_synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout stages, each from the last one's database
# ----------------------------------------------------------------------------

$(GRADE_BUILD)/2_1_floorplan.odb: $(GRADE_BUILD)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(GRADE_FLOOR)
	$(call grade_stage,flow/floorplan.tcl,2_1_floorplan)

$(GRADE_BUILD)/2_2_pdn.odb: $(GRADE_BUILD)/2_1_floorplan.odb flow/pdn.tcl $(GRADE_FLOOR)
	$(call grade_stage,flow/pdn.tcl,2_2_pdn)

$(GRADE_BUILD)/3_1_global.odb: $(GRADE_BUILD)/2_2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/sram_capture.tcl $(GRADE_FLOOR)
	$(call grade_stage,flow/global_place.tcl,3_1_global)

$(GRADE_BUILD)/3_place.odb: $(GRADE_BUILD)/3_1_global.odb flow/place.tcl flow/checks.tcl $(GRADE_FLOOR)
	$(call grade_stage,flow/place.tcl,3_place,check)

$(GRADE_BUILD)/3_place.v $(GRADE_BUILD)/3_place.def: $(GRADE_BUILD)/3_place.odb ;

$(GRADE_BUILD)/4_cts.odb: $(GRADE_BUILD)/3_place.odb flow/clock_tree.tcl flow/hold_classes.tcl $(GRADE_LATE)
	$(call grade_stage,flow/clock_tree.tcl,4_cts,check)

$(GRADE_BUILD)/5_1_grt.odb: $(GRADE_BUILD)/4_cts.odb flow/global_route.tcl flow/hold_classes.tcl $(GRADE_LATE)
	$(call grade_stage,flow/global_route.tcl,5_1_grt,check)

$(GRADE_BUILD)/6_final.odb: $(GRADE_BUILD)/5_1_grt.odb flow/route.tcl $(GRADE_LATE)
	$(call grade_stage,flow/route.tcl,5_2_route,check)

$(GRADE_BUILD)/6_final.v $(GRADE_BUILD)/6_final.def: $(GRADE_BUILD)/6_final.odb ;

$(GRADE_BUILD)/6_final.spef: $(GRADE_BUILD)/6_final.odb flow/final_report.tcl $(GRADE_LATE)
	$(call grade_stage,flow/final_report.tcl,6_report)

$(GRADE_BUILD)/6_final_slow.spef $(GRADE_BUILD)/6_final_fast.spef &: $(GRADE_BUILD)/6_final.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(GRADE_BUILD)/6_final_slow.spef $(GRADE_BUILD)/6_final_fast.spef

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

# Two rounds of the second stepping's ECO script on the routed layout's
# extraction, with setup repair and the delay of early core_clk leaves asked
# for (leaves more than 0.18 ns before the latest flip-flop, 20 ps inside the
# 0.2 ns skew target), then hold and transitions. The new and resized cells
# are legalized around the locked others, and only their nets are routed
# again. The second round mends what the first round's routes broke.
GRADE_SETUP_MARGIN ?= 0.02
GRADE_SKEW_TARGET ?= 0.18
GRADE_ECO_RUN = ECO_SETUP_MARGIN=$(GRADE_SETUP_MARGIN) ECO_SKEW_TARGET=$(GRADE_SKEW_TARGET) $(GRADE_RUN)

$(GRADE_BUILD)/eco1/7_eco.odb $(GRADE_BUILD)/eco1/7_eco.spef &: \
        $(GRADE_BUILD)/6_final.odb $(GRADE_BUILD)/6_final_slow.spef $(GRADE_BUILD)/6_final_fast.spef \
        $(ECO_SCRIPTS) $(GRADE_LATE)
	mkdir -p $(GRADE_LOGS) $(GRADE_BUILD)/eco1
	ECO_BASE=$(GRADE_BUILD)/6_final.odb ECO_BUILD=$(GRADE_BUILD)/eco1 \
	ECO_SPEF_SLOW=$(GRADE_BUILD)/6_final_slow.spef ECO_SPEF_FAST=$(GRADE_BUILD)/6_final_fast.spef \
	    $(GRADE_ECO_RUN) eco/eco.tcl > $(GRADE_LOGS)/7_eco1.log 2>&1 || { tail -20 $(GRADE_LOGS)/7_eco1.log; exit 1; }
	tools/log_check.sh $(GRADE_LOGS)/7_eco1.log

$(GRADE_BUILD)/eco%/eco_slow.spef $(GRADE_BUILD)/eco%/eco_fast.spef: $(GRADE_BUILD)/eco%/7_eco.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(GRADE_BUILD)/eco$*/eco_slow.spef $(GRADE_BUILD)/eco$*/eco_fast.spef

$(GRADE_BUILD)/eco2/7_eco.odb $(GRADE_BUILD)/eco2/7_eco.def $(GRADE_BUILD)/eco2/7_eco.v $(GRADE_BUILD)/eco2/7_eco.spef &: \
        $(GRADE_BUILD)/eco1/7_eco.odb $(GRADE_BUILD)/eco1/eco_slow.spef $(GRADE_BUILD)/eco1/eco_fast.spef
	mkdir -p $(GRADE_LOGS) $(GRADE_BUILD)/eco2
	ECO_BASE=$(GRADE_BUILD)/eco1/7_eco.odb ECO_BUILD=$(GRADE_BUILD)/eco2 \
	ECO_SPEF_SLOW=$(GRADE_BUILD)/eco1/eco_slow.spef ECO_SPEF_FAST=$(GRADE_BUILD)/eco1/eco_fast.spef \
	    $(GRADE_ECO_RUN) eco/eco.tcl > $(GRADE_LOGS)/7_eco2.log 2>&1 || { tail -20 $(GRADE_LOGS)/7_eco2.log; exit 1; }
	tools/log_check.sh $(GRADE_LOGS)/7_eco2.log

# The last round's layout is the grade's
$(GRADE_BUILD)/7_grade.odb $(GRADE_BUILD)/7_grade.def $(GRADE_BUILD)/7_grade.v $(GRADE_BUILD)/7_grade.spef &: \
        $(GRADE_BUILD)/eco2/7_eco.odb $(GRADE_BUILD)/eco2/7_eco.def $(GRADE_BUILD)/eco2/7_eco.v $(GRADE_BUILD)/eco2/7_eco.spef
	for kind in odb def v spef; do cp $(GRADE_BUILD)/eco2/7_eco.$$kind $(GRADE_BUILD)/7_grade.$$kind; done

$(GRADE_BUILD)/7_grade.gds: $(GRADE_BUILD)/7_grade.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(GRADE_BUILD)/7_grade.def $@ > $(GRADE_LOGS)/7_gds.log 2>&1 || { tail -20 $(GRADE_LOGS)/7_gds.log; exit 1; }

$(GRADE_BUILD)/7_grade_slow.spef $(GRADE_BUILD)/7_grade_fast.spef &: $(GRADE_BUILD)/7_grade.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(GRADE_BUILD)/7_grade_slow.spef $(GRADE_BUILD)/7_grade_fast.spef

$(GRADE_BUILD)/reports/7_grade_summary.txt: $(GRADE_BUILD)/7_grade_slow.spef $(GRADE_BUILD)/7_grade_fast.spef eco/timing.tcl eco/scenes.tcl
	ECO_DB=$(GRADE_BUILD)/7_grade.odb ECO_REPORTS=$(GRADE_BUILD)/reports ECO_STAGE=7_grade \
	ECO_SPEF_SLOW=$(GRADE_BUILD)/7_grade_slow.spef ECO_SPEF_FAST=$(GRADE_BUILD)/7_grade_fast.spef \
	    $(GRADE_RUN) eco/timing.tcl > $(GRADE_LOGS)/7_timing.log 2>&1 || { tail -20 $(GRADE_LOGS)/7_timing.log; exit 1; }

# ----------------------------------------------------------------------------
# Core clock paths by class
# ----------------------------------------------------------------------------

# Any routed layout with its corner extractions, timed at the grade's period:
# CLASS_STEM names the database and CLASS_SPEF the extractions' stem.
CLASS_MARGIN ?= 0.3

.PHONY: grade-classes grade-classes-f1

grade-classes: $(GRADE_BUILD)/7_grade_slow.spef
	$(MAKE) --no-print-directory path-classes CLASS_DB=$(GRADE_BUILD)/7_grade.odb \
	    CLASS_SPEF=$(GRADE_BUILD)/7_grade CLASS_OUT=$(GRADE_BUILD)/reports/7_grade_classes.txt

# The fixed stepping's routed database timed at the grade's period
grade-classes-f1: $(FIX_BUILD)/fix_slow.spef
	$(MAKE) --no-print-directory path-classes CLASS_DB=$(FIX_BUILD)/8_fix.odb \
	    CLASS_SPEF=$(FIX_BUILD)/fix CLASS_OUT=$(GRADE_BUILD)/reports/f1_classes.txt

path-classes:
	mkdir -p $(dir $(CLASS_OUT)) $(GRADE_LOGS)
	CLASS_DB=$(CLASS_DB) CLASS_SPEF_SLOW=$(CLASS_SPEF)_slow.spef CLASS_SPEF_FAST=$(CLASS_SPEF)_fast.spef \
	CLASS_OUT=$(CLASS_OUT) CLASS_MARGIN=$(CLASS_MARGIN) CLASS_SDC_DIR=eco \
	    $(GRADE_RUN) scripts/path_classes.tcl > $(GRADE_LOGS)/$(notdir $(CLASS_OUT)).log 2>&1 \
	    || { tail -20 $(GRADE_LOGS)/$(notdir $(CLASS_OUT)).log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the grade's layout with the fixed RTL
# ----------------------------------------------------------------------------

# As the fixed stepping's proof, on the grade's routed netlist, with the
# grade's synthesis stages as hints
GRADE_EQ_DIR = $(realpath $(GRADE_BUILD))/equivalence

$(GRADE_BUILD)/equivalence/passed: $(GRADE_BUILD)/7_grade.odb $(GRADE_BUILD)/1_synth.v flow/netlist_for_proof.tcl
	rm -rf $(GRADE_EQ_DIR) && mkdir -p $(GRADE_EQ_DIR)/inputs
	$(SYNTHESIS) ref --top isaba_xcs $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(GRADE_EQ_DIR)/inputs/reference.v $(FIX_RTL_PATHS) > $(GRADE_LOGS)/equivalence.log 2>&1
	EQUIVALENCE_DB=$(GRADE_BUILD)/7_grade.odb EQUIVALENCE_NETLIST=$(GRADE_EQ_DIR)/inputs/netlist.v \
	    $(GRADE_RUN) flow/netlist_for_proof.tcl >> $(GRADE_LOGS)/equivalence.log 2>&1
	cp -r $(GRADE_BUILD)/stages $(GRADE_EQ_DIR)/inputs/stages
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
	  echo "threads: $(GRADE_THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json"; } > $(GRADE_EQ_DIR)/job.yaml
	cd $(GRADE_EQ_DIR) && $(EQUIVALENCE) --config job.yaml >> $(GRADE_LOGS)/equivalence.log 2>&1 \
	    || { tail -30 $(GRADE_LOGS)/equivalence.log; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Own checks on the grade's layout
# ----------------------------------------------------------------------------

GRADE_CHECKS = $(GRADE_BUILD)/checks

$(GRADE_CHECKS)/clock_%.txt: $(GRADE_BUILD)/7_grade_slow.spef $(GRADE_BUILD)/7_grade_fast.spef scripts/clock_checks.tcl
	mkdir -p $(GRADE_CHECKS)
	CHECK_DB=$(GRADE_BUILD)/7_grade.odb CHECK_SPEF=$(GRADE_BUILD)/7_grade_$(word 1,$(subst _, ,$*)).spef \
	CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_OUT=$@.part \
	    $(GRADE_RUN) scripts/clock_checks.tcl > $(GRADE_CHECKS)/clock_$*.log 2>&1 || { tail -20 $(GRADE_CHECKS)/clock_$*.log; exit 1; }
	mv $@.part $@

$(GRADE_CHECKS)/overflow.txt: $(GRADE_BUILD)/5_1_grt.odb tools/overflow_check.sh
	mkdir -p $(GRADE_CHECKS)
	tools/overflow_check.sh $(GRADE_LOGS)/5_1_grt.log > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(GRADE_CHECKS)/hold_area.txt: $(GRADE_BUILD)/7_grade.def scripts/hold_area.py
	mkdir -p $(GRADE_CHECKS)
	python3 scripts/hold_area.py $(GRADE_BUILD)/7_grade.def > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(GRADE_CHECKS)/floorplan.txt: $(GRADE_BUILD)/7_grade.def scripts/check_floorplan.py
	mkdir -p $(GRADE_CHECKS)
	python3 scripts/check_floorplan.py $(GRADE_BUILD)/7_grade.def flow/settings.tcl > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

GRADE_CHECK_FILES = $(addprefix $(GRADE_CHECKS)/,overflow.txt hold_area.txt floorplan.txt) \
                    $(foreach case,slow_func slow_shift fast_func fast_shift,$(GRADE_CHECKS)/clock_$(case).txt)

.PHONY: grade-checks grade-equivalence grade-scan-flush grade-early

grade-checks: $(GRADE_CHECK_FILES)
grade-equivalence: $(GRADE_BUILD)/equivalence/passed

grade-scan-flush: $(GRADE_BUILD)/7_grade.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(GRADE_BUILD)/7_grade.v SCAN_BUILD=$(GRADE_BUILD)/scan

# Constraints and placement rules on the grade's placed DEF
grade-early: $(GRADE_BUILD)/3_place.odb
	signoff run signoff/isaba_xcs_155.toml --early $(GRADE_BUILD)/3_place.def --out build/signoff/isaba_xcs_155_early

# ----------------------------------------------------------------------------
# Hand-off views of the grade
# ----------------------------------------------------------------------------

HANDOFF_GRADE      ?= $(abspath build/handoff_155)
HANDOFF_GRADE_WORK ?= $(HANDOFF_GRADE)_work

.PHONY: handoff-grade handoff-grade-check grade-views

handoff-grade: $(HANDOFF_GRADE)/isaba_xcs.lef

# The views are timed at the grade's period, which the constraints read from
# the environment
$(HANDOFF_GRADE)/isaba_xcs.lef: export CORE_PERIOD = $(GRADE_PERIOD)
$(HANDOFF_GRADE)/isaba_xcs.lef: $(GRADE_BUILD)/7_grade.odb $(GRADE_BUILD)/7_grade.gds $(HANDOFF_INPUTS) $(ECO_SDC)
	$(call handoff_views,$(HANDOFF_GRADE),$(HANDOFF_GRADE_WORK),$(GRADE_BUILD)/7_grade.odb,$(GRADE_BUILD)/7_grade.def,$(GRADE_BUILD)/7_grade.v,$(GRADE_BUILD)/7_grade.gds,eco)

handoff-grade-check:
	python3 scripts/check_handoff.py $(HANDOFF_GRADE) $(GRADE_BUILD)/7_grade.def $(HANDOFF_GRADE_WORK)

# Abstract and pin order against the fixed stepping's, which the grade
# replaces in the chip's floorplan
grade-views: $(HANDOFF_GRADE)/isaba_xcs.lef $(HANDOFF_FIX)/isaba_xcs.lef scripts/compare_views.py
	python3 scripts/compare_views.py $(HANDOFF_FIX) $(HANDOFF_GRADE) > $(GRADE_BUILD)/views.txt.part \
	    || { cat $(GRADE_BUILD)/views.txt.part; exit 1; }
	mv $(GRADE_BUILD)/views.txt.part $(GRADE_BUILD)/views.txt
	cat $(GRADE_BUILD)/views.txt
