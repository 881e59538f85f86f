# ----------------------------------------------------------------------------
# flow.mk    Tool commands behind the flow's make targets
# ----------------------------------------------------------------------------

FLOW_THREADS ?= 8
FLOW_BUILD   ?= $(abspath build/flow)
FLOW_LOGS     = $(FLOW_BUILD)/logs

SYNTHESIS = gatesyn
LAYOUT    = laypnr
EQUIVALENCE = eqcheck

RTL_FILES = $(sort $(wildcard rtl/*.sv))

KIT_REF   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS     = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
            RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

export FLOW_BUILD FLOW_THREADS

LAYOUT_RUN = $(LAYOUT) -threads $(FLOW_THREADS) -exit

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/1_synth.v: $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(FLOW_LOGS)
	rm -rf $(FLOW_BUILD)/stages
	printf '%s\n' $(abspath $(RTL_FILES)) > $(FLOW_BUILD)/rtl_files.f
	$(SYNTHESIS) tools/synth.tcl $(FLOW_BUILD) $(FLOW_BUILD)/rtl_files.f constraints/func.sdc $(FLOW_THREADS) \
	    > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }
	$(SYNTHESIS) counts --top isaba_xcs $(addprefix --lib ,$(SLOW_LIBS)) -o $(FLOW_BUILD)/synth_counts.txt $@ \
	    >> $(FLOW_LOGS)/1_synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

FLOOR_SCRIPTS = flow/settings.tcl flow/common.tcl

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(FLOOR_SCRIPTS) constraints/func.sdc
	$(LAYOUT_RUN) flow/floorplan.tcl > $(FLOW_LOGS)/2_1_floorplan.log 2>&1 || { tail -20 $(FLOW_LOGS)/2_1_floorplan.log; exit 1; }

$(FLOW_BUILD)/2_2_pdn.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/pdn.tcl $(FLOOR_SCRIPTS)
	$(LAYOUT_RUN) flow/pdn.tcl > $(FLOW_LOGS)/2_2_pdn.log 2>&1 || { tail -20 $(FLOW_LOGS)/2_2_pdn.log; exit 1; }

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/2_2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(FLOOR_SCRIPTS)
	$(LAYOUT_RUN) flow/global_place.tcl > $(FLOW_LOGS)/3_1_global.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_1_global.log; exit 1; }

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_global.odb flow/place.tcl flow/checks.tcl $(FLOOR_SCRIPTS)
	$(LAYOUT_RUN) flow/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place.log; exit 1; }
	tools/log_check.sh $(FLOW_LOGS)/3_place.log

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved build folder with its inputs one level below. Scan
# shift is held off and the scan outputs leave both designs. With three
# clocks the pulse guards are off, so glitches and crossings are not proved.
# The RTL leaves some reads open (x), which the netlist may fill with any
# value, and registers start from the three resets held for three cycles.
EQ_DIR  = $(realpath $(FLOW_BUILD))/equivalence
comma  := ,
empty  :=
space  := $(empty) $(empty)
EQ_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))

$(FLOW_BUILD)/equivalence/passed: $(FLOW_BUILD)/3_place.odb flow/netlist_for_proof.tcl $(RTL_FILES)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	$(SYNTHESIS) ref --top isaba_xcs $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(EQ_DIR)/inputs/reference.v $(RTL_FILES) > $(FLOW_LOGS)/equivalence.log 2>&1
	EQUIVALENCE_NETLIST=$(EQ_DIR)/inputs/netlist.v $(LAYOUT_RUN) flow/netlist_for_proof.tcl >> $(FLOW_LOGS)/equivalence.log 2>&1
	cp -r $(FLOW_BUILD)/stages $(EQ_DIR)/inputs/stages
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
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml >> $(FLOW_LOGS)/equivalence.log 2>&1 \
	    || { tail -30 $(FLOW_LOGS)/equivalence.log; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/unit_cells.txt: $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(FLOW_LOGS)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(FLOW_BUILD)/rtl_files.f
	$(SYNTHESIS) tools/synth.tcl $(FLOW_BUILD) $(FLOW_BUILD)/rtl_files.f constraints/func.sdc $(FLOW_THREADS) units \
	    > $(FLOW_LOGS)/unit_cells.log 2>&1 || { tail -20 $(FLOW_LOGS)/unit_cells.log; exit 1; }

# ----------------------------------------------------------------------------
# Clock tree, routing and the final database
# ----------------------------------------------------------------------------

LATE_SCRIPTS = flow/scenes.tcl $(FLOOR_SCRIPTS) constraints/func.sdc constraints/shift.sdc

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb flow/clock_tree.tcl $(LATE_SCRIPTS)
	$(LAYOUT_RUN) flow/clock_tree.tcl > $(FLOW_LOGS)/4_cts.log 2>&1 || { tail -20 $(FLOW_LOGS)/4_cts.log; exit 1; }
	tools/log_check.sh $(FLOW_LOGS)/4_cts.log

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl $(LATE_SCRIPTS)
	$(LAYOUT_RUN) flow/global_route.tcl > $(FLOW_LOGS)/5_1_grt.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_1_grt.log; exit 1; }
	tools/log_check.sh $(FLOW_LOGS)/5_1_grt.log

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_1_grt.odb flow/route.tcl $(LATE_SCRIPTS)
	$(LAYOUT_RUN) flow/route.tcl > $(FLOW_LOGS)/5_2_route.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_2_route.log; exit 1; }
	tools/log_check.sh $(FLOW_LOGS)/5_2_route.log

$(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb flow/final_report.tcl $(LATE_SCRIPTS)
	$(LAYOUT_RUN) flow/final_report.tcl > $(FLOW_LOGS)/6_report.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_report.log; exit 1; }

# ----------------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/6_final.def $@ > $(FLOW_LOGS)/6_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_gds.log; exit 1; }

# Both revisions go through one recipe, called with the output and work
# folders, the routed database, DEF, netlist and GDS, and the folder of the
# revision's constraints. Each step is a session of its own, so that each
# corner's timing model is written with that corner alone loaded. The views
# are checked last, and a failed check removes the abstract, so that the
# next make writes them again.
HANDOFF         ?= $(abspath build/handoff)
HANDOFF_WORK    ?= $(HANDOFF)_work
HANDOFF_THREADS ?= 4
HANDOFF_STEPS    = parasitics slow fast views

define handoff_views
	rm -rf $(1) $(2) && mkdir -p $(1) $(2)
	for step in $(HANDOFF_STEPS); do \
	    HANDOFF_STEP=$$step HANDOFF_DIR=$(1) HANDOFF_WORK=$(2) HANDOFF_DB=$(3) HANDOFF_NETLIST=$(5) \
	    HANDOFF_SDC_DIR=$(abspath $(7)) FLOW_THREADS=$(HANDOFF_THREADS) \
	        $(LAYOUT) -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(2)/handoff_$$step.log 2>&1 \
	        || { tail -20 $(2)/handoff_$$step.log; exit 1; }; \
	done
	python3 flow/abstract.py $(2)/isaba_xcs_raw.lef $(4) $(1)/isaba_xcs.lef > $(2)/abstract.log 2>&1 \
	    || { cat $(2)/abstract.log; rm -f $(1)/isaba_xcs.lef; exit 1; }
	cp $(6) $(1)/isaba_xcs.gds
	python3 scripts/check_handoff.py $(1) $(4) $(2) > $(2)/check.txt 2>&1 \
	    || { cat $(2)/check.txt; rm -f $(1)/isaba_xcs.lef; exit 1; }
	cat $(2)/check.txt
endef

HANDOFF_INPUTS = flow/handoff.tcl flow/abstract.py scripts/check_handoff.py $(FLOOR_SCRIPTS)

$(HANDOFF)/isaba_xcs.lef: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds $(HANDOFF_INPUTS) \
        constraints/func.sdc constraints/shift.sdc
	$(call handoff_views,$(HANDOFF),$(HANDOFF_WORK),$(FLOW_BUILD)/6_final.odb,$(FLOW_BUILD)/6_final.def,$(FLOW_BUILD)/6_final.v,$(FLOW_BUILD)/6_final.gds,constraints)

# Check alone, on views already written
.PHONY: handoff-check

handoff-check:
	python3 scripts/check_handoff.py $(HANDOFF) $(FLOW_BUILD)/6_final.def $(HANDOFF_WORK)

# ----------------------------------------------------------------------------
# Own checks on the routed block
# ----------------------------------------------------------------------------

CHECKS = $(FLOW_BUILD)/checks

# Each corner's checks read the extraction at that corner's RC, as sign-off
# times it: maximum at slow, minimum at fast.
$(FLOW_BUILD)/6_final_slow.spef $(FLOW_BUILD)/6_final_fast.spef &: $(FLOW_BUILD)/6_final.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(FLOW_BUILD)/6_final_slow.spef $(FLOW_BUILD)/6_final_fast.spef

$(CHECKS)/clock_%.txt: $(FLOW_BUILD)/6_final_slow.spef $(FLOW_BUILD)/6_final_fast.spef scripts/clock_checks.tcl
	mkdir -p $(CHECKS)
	CHECK_DB=$(FLOW_BUILD)/6_final.odb CHECK_SPEF=$(FLOW_BUILD)/6_final_$(word 1,$(subst _, ,$*)).spef \
	CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_OUT=$@.part \
	    $(LAYOUT_RUN) scripts/clock_checks.tcl > $(CHECKS)/clock_$*.log 2>&1 || { tail -20 $(CHECKS)/clock_$*.log; exit 1; }
	mv $@.part $@

CLOCK_CHECKS = $(foreach case,slow_func slow_shift fast_func fast_shift,$(CHECKS)/clock_$(case).txt)

# Overflow is judged with the other checks, so that a layout with a few
# gcell edges over their share still reaches the router and the sign-off.
$(CHECKS)/overflow.txt: $(FLOW_BUILD)/5_1_grt.odb tools/overflow_check.sh
	mkdir -p $(CHECKS)
	tools/overflow_check.sh $(FLOW_LOGS)/5_1_grt.log > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(CHECKS)/hold_area.txt: $(FLOW_BUILD)/6_final.odb scripts/hold_area.py
	mkdir -p $(CHECKS)
	python3 scripts/hold_area.py $(FLOW_BUILD)/6_final.def > $@.part
	mv $@.part $@

$(CHECKS)/floorplan.txt: $(FLOW_BUILD)/6_final.odb scripts/check_floorplan.py
	mkdir -p $(CHECKS)
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/6_final.def flow/settings.tcl > $@.part
	mv $@.part $@
