# ----------------------------------------------------------------------------
# metal.mk    Spares layout and metal-only ECO of the low-power stepping
# ----------------------------------------------------------------------------

METAL_BUILD  ?= $(abspath build/metal)
METAL_SRC     = $(METAL_BUILD)/src
METAL_PATCH   = eco/metal/read_enable.patch
METAL_RTL_PATHS = $(addprefix $(METAL_SRC)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: metal-rtl

metal-rtl: $(METAL_SRC)/applied

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The low-power sources with the read-enable patch on top
$(METAL_SRC)/applied: $(LP_SRC)/applied $(METAL_PATCH)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(METAL_SRC)/
	patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(METAL_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [f.replace("/lp/src/", "/metal/src/") for f in d["files"]]; \
	    d["bench"]["files"] = [f.replace("/lp/src/", "/metal/src/") for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(LP_BUILD)/design.json $(METAL_BUILD)/design.json
	touch $@

# ----------------------------------------------------------------------------
# Spares layout
# ----------------------------------------------------------------------------

# The low-power RTL (fix and low-power patches, not the read-enable patch)
# laid out anew with the low-power settings and the spare plan
# (flow/spare.tcl). Its synthesis is the low-power stepping's.
SPARE_THREADS ?= 4
SPARE_BUILD   ?= $(abspath build/spare)
SPARE_LOGS     = $(SPARE_BUILD)/logs
SPARE_SETTINGS = flow/spare.tcl

SPARE_ENV = FLOW_BUILD=$(SPARE_BUILD) FLOW_THREADS=$(SPARE_THREADS) FLOW_SDC_DIR=eco FLOW_SETTINGS=$(SPARE_SETTINGS)
SPARE_RUN = $(SPARE_ENV) $(LAYOUT) -threads $(SPARE_THREADS) -exit

SPARE_FLOOR = $(FLOOR_SCRIPTS) $(SPARE_SETTINGS) flow/lp.tcl $(LP_SDC)
SPARE_LATE  = flow/scenes.tcl $(SPARE_FLOOR)

define spare_stage
	mkdir -p $(SPARE_LOGS)
	$(SPARE_RUN) $(1) > $(SPARE_LOGS)/$(2).log 2>&1 || { tail -20 $(SPARE_LOGS)/$(2).log; exit 1; }
	$(if $(3),tools/log_check.sh $(SPARE_LOGS)/$(2).log)
endef

.PHONY: spare spare-place spare-cts spare-grt spare-route spare-eco

spare-place: $(SPARE_BUILD)/3_place.odb
spare-cts:   $(SPARE_BUILD)/4_cts.odb
spare-grt:   $(SPARE_BUILD)/5_1_grt.odb
spare-route: $(SPARE_BUILD)/6_final.odb
spare-eco:   $(SPARE_BUILD)/7_spare.odb
spare:       $(SPARE_BUILD)/7_spare.gds $(SPARE_BUILD)/reports/7_spare_summary.txt

$(SPARE_BUILD)/1_synth.v: $(LP_BUILD)/1_synth.v
	mkdir -p $(SPARE_BUILD)
	rm -rf $(SPARE_BUILD)/stages
	cp -r $(LP_BUILD)/stages $(SPARE_BUILD)/stages
	cp $(LP_BUILD)/synth_counts.txt $(SPARE_BUILD)/synth_counts.txt
	cp $< $@

$(SPARE_BUILD)/2_1_floorplan.odb: $(SPARE_BUILD)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(SPARE_FLOOR)
	$(call spare_stage,flow/floorplan.tcl,2_1_floorplan)

$(SPARE_BUILD)/2_2_pdn.odb: $(SPARE_BUILD)/2_1_floorplan.odb flow/pdn.tcl $(SPARE_FLOOR)
	$(call spare_stage,flow/pdn.tcl,2_2_pdn)

$(SPARE_BUILD)/3_1_global.odb: $(SPARE_BUILD)/2_2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/sram_capture.tcl $(SPARE_FLOOR)
	$(call spare_stage,flow/global_place.tcl,3_1_global)

$(SPARE_BUILD)/3_place.odb: $(SPARE_BUILD)/3_1_global.odb flow/place.tcl flow/spares.tcl flow/checks.tcl $(SPARE_FLOOR)
	$(call spare_stage,flow/place.tcl,3_place,check)

$(SPARE_BUILD)/3_place.v $(SPARE_BUILD)/3_place.def: $(SPARE_BUILD)/3_place.odb ;

$(SPARE_BUILD)/4_cts.odb: $(SPARE_BUILD)/3_place.odb flow/clock_tree.tcl flow/hold_classes.tcl $(SPARE_LATE)
	$(call spare_stage,flow/clock_tree.tcl,4_cts,check)

$(SPARE_BUILD)/5_1_grt.odb: $(SPARE_BUILD)/4_cts.odb flow/global_route.tcl flow/hold_classes.tcl $(SPARE_LATE)
	$(call spare_stage,flow/global_route.tcl,5_1_grt,check)

$(SPARE_BUILD)/6_final.odb: $(SPARE_BUILD)/5_1_grt.odb flow/route.tcl $(SPARE_LATE)
	$(call spare_stage,flow/route.tcl,5_2_route,check)

$(SPARE_BUILD)/6_final.v $(SPARE_BUILD)/6_final.def: $(SPARE_BUILD)/6_final.odb ;

$(SPARE_BUILD)/6_final.spef: $(SPARE_BUILD)/6_final.odb flow/final_report.tcl $(SPARE_LATE)
	$(call spare_stage,flow/final_report.tcl,6_report)

$(SPARE_BUILD)/6_final_slow.spef $(SPARE_BUILD)/6_final_fast.spef &: $(SPARE_BUILD)/6_final.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(SPARE_BUILD)/6_final_slow.spef $(SPARE_BUILD)/6_final_fast.spef

# Timing ECO rounds as the low-power stepping's
SPARE_ECO_RUN = ECO_SKEW_TARGET=$(LP_SKEW_TARGET) $(SPARE_RUN)

$(SPARE_BUILD)/eco1/7_eco.odb $(SPARE_BUILD)/eco1/7_eco.spef &: \
        $(SPARE_BUILD)/6_final.odb $(SPARE_BUILD)/6_final_slow.spef $(SPARE_BUILD)/6_final_fast.spef \
        $(ECO_SCRIPTS) $(SPARE_LATE)
	mkdir -p $(SPARE_LOGS) $(SPARE_BUILD)/eco1
	ECO_BASE=$(SPARE_BUILD)/6_final.odb ECO_BUILD=$(SPARE_BUILD)/eco1 \
	ECO_SPEF_SLOW=$(SPARE_BUILD)/6_final_slow.spef ECO_SPEF_FAST=$(SPARE_BUILD)/6_final_fast.spef \
	    $(SPARE_ECO_RUN) eco/eco.tcl > $(SPARE_LOGS)/7_eco1.log 2>&1 || { tail -20 $(SPARE_LOGS)/7_eco1.log; exit 1; }
	tools/log_check.sh $(SPARE_LOGS)/7_eco1.log

$(SPARE_BUILD)/eco%/eco_slow.spef $(SPARE_BUILD)/eco%/eco_fast.spef: $(SPARE_BUILD)/eco%/7_eco.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(SPARE_BUILD)/eco$*/eco_slow.spef $(SPARE_BUILD)/eco$*/eco_fast.spef

$(SPARE_BUILD)/eco2/7_eco.odb $(SPARE_BUILD)/eco2/7_eco.def $(SPARE_BUILD)/eco2/7_eco.v $(SPARE_BUILD)/eco2/7_eco.spef &: \
        $(SPARE_BUILD)/eco1/7_eco.odb $(SPARE_BUILD)/eco1/eco_slow.spef $(SPARE_BUILD)/eco1/eco_fast.spef
	mkdir -p $(SPARE_LOGS) $(SPARE_BUILD)/eco2
	ECO_BASE=$(SPARE_BUILD)/eco1/7_eco.odb ECO_BUILD=$(SPARE_BUILD)/eco2 \
	ECO_SPEF_SLOW=$(SPARE_BUILD)/eco1/eco_slow.spef ECO_SPEF_FAST=$(SPARE_BUILD)/eco1/eco_fast.spef \
	    $(SPARE_ECO_RUN) eco/eco.tcl > $(SPARE_LOGS)/7_eco2.log 2>&1 || { tail -20 $(SPARE_LOGS)/7_eco2.log; exit 1; }
	tools/log_check.sh $(SPARE_LOGS)/7_eco2.log

$(SPARE_BUILD)/7_spare.odb $(SPARE_BUILD)/7_spare.def $(SPARE_BUILD)/7_spare.v $(SPARE_BUILD)/7_spare.spef &: \
        $(SPARE_BUILD)/eco2/7_eco.odb $(SPARE_BUILD)/eco2/7_eco.def $(SPARE_BUILD)/eco2/7_eco.v $(SPARE_BUILD)/eco2/7_eco.spef
	for kind in odb def v spef; do cp $(SPARE_BUILD)/eco2/7_eco.$$kind $(SPARE_BUILD)/7_spare.$$kind; done

$(SPARE_BUILD)/7_spare.gds: $(SPARE_BUILD)/7_spare.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(SPARE_BUILD)/7_spare.def $@ > $(SPARE_LOGS)/7_gds.log 2>&1 || { tail -20 $(SPARE_LOGS)/7_gds.log; exit 1; }

$(SPARE_BUILD)/7_spare_slow.spef $(SPARE_BUILD)/7_spare_fast.spef &: $(SPARE_BUILD)/7_spare.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(SPARE_BUILD)/7_spare_slow.spef $(SPARE_BUILD)/7_spare_fast.spef

$(SPARE_BUILD)/reports/7_spare_summary.txt: $(SPARE_BUILD)/7_spare_slow.spef $(SPARE_BUILD)/7_spare_fast.spef eco/timing.tcl eco/scenes.tcl
	ECO_DB=$(SPARE_BUILD)/7_spare.odb ECO_REPORTS=$(SPARE_BUILD)/reports ECO_STAGE=7_spare \
	ECO_SPEF_SLOW=$(SPARE_BUILD)/7_spare_slow.spef ECO_SPEF_FAST=$(SPARE_BUILD)/7_spare_fast.spef \
	    $(SPARE_RUN) eco/timing.tcl > $(SPARE_LOGS)/7_timing.log 2>&1 || { tail -20 $(SPARE_LOGS)/7_timing.log; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis of the read-enable RTL
# ----------------------------------------------------------------------------

# The netlist that the metal-only revision is proved against: the three
# patches' RTL through the base's synthesis script, as for the low-power
# stepping. It is not laid out.
METAL_THREADS ?= 4
METAL_LOGS     = $(METAL_BUILD)/logs

$(METAL_BUILD)/rtl.sha: $(METAL_SRC)/applied
	cat $(METAL_SRC)/rtl/*.sv | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_BUILD)/1_synth.v: $(METAL_BUILD)/rtl.sha constraints/func.sdc tools/synth.tcl
	mkdir -p $(METAL_LOGS)
	rm -rf $(METAL_BUILD)/stages
	printf '%s\n' $(METAL_RTL_PATHS) > $(METAL_BUILD)/rtl_files.f
	$(SYNTHESIS) tools/synth.tcl $(METAL_BUILD) $(METAL_BUILD)/rtl_files.f constraints/func.sdc \
	    $(METAL_THREADS) > $(METAL_LOGS)/1_synth.log 2>&1 || { tail -20 $(METAL_LOGS)/1_synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Metal-only ECO on the routed spares layout
# ----------------------------------------------------------------------------

METAL_ENV = FLOW_BUILD=$(METAL_BUILD) FLOW_THREADS=$(METAL_THREADS) FLOW_SDC_DIR=eco FLOW_SETTINGS=$(SPARE_SETTINGS)
METAL_RUN = $(METAL_ENV) $(LAYOUT) -threads $(METAL_THREADS) -exit

.PHONY: metal metal-synth metal-edit

metal-synth: $(METAL_BUILD)/1_synth.v
metal-edit:  $(METAL_BUILD)/7_metal.odb
metal:       $(METAL_BUILD)/7_metal.gds $(METAL_BUILD)/1_synth.v $(METAL_BUILD)/reports/7_metal_summary.txt

$(METAL_BUILD)/7_metal.odb $(METAL_BUILD)/7_metal.def $(METAL_BUILD)/7_metal.v $(METAL_BUILD)/7_metal.spef &: \
        $(SPARE_BUILD)/7_spare.odb eco/metal/edit.tcl $(ECO_SCRIPTS) $(SPARE_LATE)
	mkdir -p $(METAL_LOGS)
	METAL_BASE=$(SPARE_BUILD)/7_spare.odb METAL_OUT=$(METAL_BUILD) \
	    $(METAL_RUN) eco/metal/edit.tcl > $(METAL_LOGS)/7_metal.log 2>&1 || { tail -20 $(METAL_LOGS)/7_metal.log; exit 1; }
	tools/log_check.sh $(METAL_LOGS)/7_metal.log

$(METAL_BUILD)/7_metal.gds: $(METAL_BUILD)/7_metal.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(METAL_BUILD)/7_metal.def $@ > $(METAL_LOGS)/7_gds.log 2>&1 || { tail -20 $(METAL_LOGS)/7_gds.log; exit 1; }

$(METAL_BUILD)/7_metal_slow.spef $(METAL_BUILD)/7_metal_fast.spef &: $(METAL_BUILD)/7_metal.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(METAL_BUILD)/7_metal_slow.spef $(METAL_BUILD)/7_metal_fast.spef

$(METAL_BUILD)/reports/7_metal_summary.txt: $(METAL_BUILD)/7_metal_slow.spef $(METAL_BUILD)/7_metal_fast.spef eco/timing.tcl eco/scenes.tcl
	ECO_DB=$(METAL_BUILD)/7_metal.odb ECO_REPORTS=$(METAL_BUILD)/reports ECO_STAGE=7_metal \
	ECO_SPEF_SLOW=$(METAL_BUILD)/7_metal_slow.spef ECO_SPEF_FAST=$(METAL_BUILD)/7_metal_fast.spef \
	    $(METAL_RUN) eco/timing.tcl > $(METAL_LOGS)/7_timing.log 2>&1 || { tail -20 $(METAL_LOGS)/7_timing.log; exit 1; }

# ----------------------------------------------------------------------------
# Own checks on the spares layout and the metal revision
# ----------------------------------------------------------------------------

# Each revision by its stem: spare or metal
SPARE_CHECKS = $(SPARE_BUILD)/checks
METAL_CHECKS = $(METAL_BUILD)/checks
SPARE_REACH_UM = 330

$(SPARE_CHECKS)/clock_%.txt: $(SPARE_BUILD)/7_spare_slow.spef $(SPARE_BUILD)/7_spare_fast.spef scripts/clock_checks.tcl
	mkdir -p $(SPARE_CHECKS)
	CHECK_DB=$(SPARE_BUILD)/7_spare.odb CHECK_SPEF=$(SPARE_BUILD)/7_spare_$(word 1,$(subst _, ,$*)).spef \
	CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_OUT=$@.part \
	    $(SPARE_RUN) scripts/clock_checks.tcl > $(SPARE_CHECKS)/clock_$*.log 2>&1 || { tail -20 $(SPARE_CHECKS)/clock_$*.log; exit 1; }
	mv $@.part $@

$(METAL_CHECKS)/clock_%.txt: $(METAL_BUILD)/7_metal_slow.spef $(METAL_BUILD)/7_metal_fast.spef scripts/clock_checks.tcl
	mkdir -p $(METAL_CHECKS)
	CHECK_DB=$(METAL_BUILD)/7_metal.odb CHECK_SPEF=$(METAL_BUILD)/7_metal_$(word 1,$(subst _, ,$*)).spef \
	CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_OUT=$@.part \
	    $(METAL_RUN) scripts/clock_checks.tcl > $(METAL_CHECKS)/clock_$*.log 2>&1 || { tail -20 $(METAL_CHECKS)/clock_$*.log; exit 1; }
	mv $@.part $@

# The metal revision has no global route of its own: its overflow is the
# spares layout's
$(SPARE_CHECKS)/overflow.txt: $(SPARE_BUILD)/5_1_grt.odb tools/overflow_check.sh
	mkdir -p $(SPARE_CHECKS)
	tools/overflow_check.sh $(SPARE_LOGS)/5_1_grt.log > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(SPARE_CHECKS)/%.txt: $(SPARE_BUILD)/7_spare.def scripts/hold_area.py scripts/check_floorplan.py scripts/spare_reach.py
	mkdir -p $(SPARE_CHECKS)
	$(call revision_check,$*,$(SPARE_BUILD)/7_spare.def,$(SPARE_BUILD)/7_spare.odb,$(SPARE_RUN))

$(METAL_CHECKS)/%.txt: $(METAL_BUILD)/7_metal.def scripts/hold_area.py scripts/check_floorplan.py scripts/spare_reach.py
	mkdir -p $(METAL_CHECKS)
	$(call revision_check,$*,$(METAL_BUILD)/7_metal.def,$(METAL_BUILD)/7_metal.odb,$(METAL_RUN))

# One own check on a routed revision: check name, DEF, database, tool run
define revision_check
	case $(1) in \
	    hold_area) python3 scripts/hold_area.py $(2) > $@.part ;; \
	    floorplan) python3 scripts/check_floorplan.py $(2) flow/settings.tcl > $@.part ;; \
	    spare_reach) python3 scripts/spare_reach.py $(2) $(SPARE_REACH_UM) > $@.part ;; \
	    free_reach) python3 scripts/spare_reach.py --report $(2) $(SPARE_REACH_UM) > $@.part ;; \
	    setup) CHECK_DB=$(3) $(4) flow/final_checks.tcl > $@.log 2>&1 \
	        && grep -h '^flow checks' $@.log > $@.part ;; \
	    *) echo "no check $(1)" > $@.part; false ;; \
	esac || { cat $@.part $(if $(filter setup,$(1)),$@.log); exit 1; }
	mv $@.part $@
endef

REVISION_CHECKS = hold_area.txt floorplan.txt setup.txt \
                  $(foreach case,slow_func slow_shift fast_func fast_shift,clock_$(case).txt)

.PHONY: spare-checks metal-checks spare-setup-fault

# The reach target holds for the spares layout. On the metal revision the
# reach of the spares left free is reported, not judged.
spare-checks: $(addprefix $(SPARE_CHECKS)/,overflow.txt spare_reach.txt $(REVISION_CHECKS))
metal-checks: $(addprefix $(METAL_CHECKS)/,free_reach.txt $(REVISION_CHECKS))

# The setup check with a logic flip-flop's clock taken off must fail
spare-setup-fault: $(SPARE_BUILD)/7_spare.odb
	@CHECK_DB=$(SPARE_BUILD)/7_spare.odb CHECK_BREAK='u_page_flip.ack$$_DFFE_PP0P_' \
	    $(SPARE_RUN) flow/final_checks.tcl > $(SPARE_BUILD)/setup_fault.log 2>&1; \
	if grep -q 'FLOW CHECK FAILED: check_setup' $(SPARE_BUILD)/setup_fault.log \
	        && grep -q 'u_page_flip.ack' $(SPARE_BUILD)/setup_fault.log; then \
	    echo "spare-setup-fault: the unclocked logic flip-flop was caught"; \
	else \
	    echo "spare-setup-fault: FAIL, not caught ($(SPARE_BUILD)/setup_fault.log)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Masks of the metal revision
# ----------------------------------------------------------------------------

# Layers that a metal-only change may change, by the specification's
# spares section. The comparison lists every GDS layer that differs from
# the spares layout's and fails on any other.
METAL_MASKS = Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5

.PHONY: metal-layers metal-layers-fault

metal-layers: $(METAL_CHECKS)/layers.txt

$(METAL_CHECKS)/layers.txt: $(METAL_BUILD)/7_metal.gds $(SPARE_BUILD)/7_spare.gds scripts/compare_layers.py
	mkdir -p $(METAL_CHECKS)
	$(PYTHON_EXE) scripts/compare_layers.py $(SPARE_BUILD)/7_spare.gds $(METAL_BUILD)/7_metal.gds \
	    --may-change $(METAL_MASKS) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# A copy of the spares layout with one spare cell moved by ten sites must
# fail the comparison on base layers
metal-layers-fault: $(SPARE_BUILD)/7_spare.odb $(SPARE_BUILD)/7_spare.gds
	@mkdir -p $(METAL_BUILD)/layers_fault
	@MOVE_DB=$(SPARE_BUILD)/7_spare.odb MOVE_OUT=$(METAL_BUILD)/layers_fault/moved.def MOVE_CELL=spare_00_xor2_1_15 \
	    $(METAL_RUN) flow/move_cell.tcl > $(METAL_BUILD)/layers_fault/move.log 2>&1 \
	    || { tail -5 $(METAL_BUILD)/layers_fault/move.log; exit 1; }
	@$(PYTHON_EXE) flow/gds.py $(METAL_BUILD)/layers_fault/moved.def $(METAL_BUILD)/layers_fault/moved.gds \
	    > $(METAL_BUILD)/layers_fault/gds.log 2>&1 || { tail -5 $(METAL_BUILD)/layers_fault/gds.log; exit 1; }
	@$(PYTHON_EXE) scripts/compare_layers.py $(SPARE_BUILD)/7_spare.gds $(METAL_BUILD)/layers_fault/moved.gds \
	    --may-change $(METAL_MASKS) > $(METAL_BUILD)/layers_fault/compare.txt 2>&1; \
	status=$$?; cat $(METAL_BUILD)/layers_fault/compare.txt; \
	if [ $$status -ne 0 ] && grep -q 'Activ' $(METAL_BUILD)/layers_fault/compare.txt; then \
	    echo "metal-layers-fault: the moved cell was caught"; \
	else \
	    echo "metal-layers-fault: FAIL, the moved cell was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan, reset and synchronizer runs
# ----------------------------------------------------------------------------

METAL_BENCH_FILES = $(METAL_SRC)/tb/xcs_reference.sv $(METAL_SRC)/tb/tb_isaba_xcs.sv

.PHONY: spare-scan-flush metal-scan-flush metal-reset-x metal-sync-model metal-gating

spare-scan-flush: $(SPARE_BUILD)/7_spare.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(SPARE_BUILD)/7_spare.v SCAN_BUILD=$(SPARE_BUILD)/scan

metal-scan-flush: $(METAL_BUILD)/7_metal.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(METAL_BUILD)/7_metal.v SCAN_BUILD=$(METAL_BUILD)/scan

metal-reset-x: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory reset-x SIM_BUILD=$(METAL_BUILD)/sim SIM_RTL="$(METAL_RTL_PATHS)"

metal-sync-model: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory sync-model SYNC_MODEL_RTL="$(METAL_RTL_PATHS)" SYNC_MODEL_BENCH="$(METAL_BENCH_FILES)" \
	    SYNC_MODEL_BUILD=$(METAL_BUILD)/sim_model SYNC_MODEL_RUNS=$(FIX_SYNC_RUNS)

metal-gating: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory lp-gating-check LP_GATING_SRC=$(METAL_SRC) LP_GATING_OUT=$(LP_GATING_BUILD)/metal

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_SPARE      ?= $(abspath build/handoff_spare)
HANDOFF_SPARE_WORK ?= $(HANDOFF_SPARE)_work
HANDOFF_METAL      ?= $(abspath build/handoff_metal)
HANDOFF_METAL_WORK ?= $(HANDOFF_METAL)_work

.PHONY: handoff-spare handoff-metal spare-views metal-views

handoff-spare: $(HANDOFF_SPARE)/isaba_xcs.lef
handoff-metal: $(HANDOFF_METAL)/isaba_xcs.lef

$(HANDOFF_SPARE)/isaba_xcs.lef: $(SPARE_BUILD)/7_spare.odb $(SPARE_BUILD)/7_spare.gds $(HANDOFF_INPUTS) $(ECO_SDC)
	$(call handoff_views,$(HANDOFF_SPARE),$(HANDOFF_SPARE_WORK),$(SPARE_BUILD)/7_spare.odb,$(SPARE_BUILD)/7_spare.def,$(SPARE_BUILD)/7_spare.v,$(SPARE_BUILD)/7_spare.gds,eco)

$(HANDOFF_METAL)/isaba_xcs.lef: $(METAL_BUILD)/7_metal.odb $(METAL_BUILD)/7_metal.gds $(HANDOFF_INPUTS) $(ECO_SDC)
	$(call handoff_views,$(HANDOFF_METAL),$(HANDOFF_METAL_WORK),$(METAL_BUILD)/7_metal.odb,$(METAL_BUILD)/7_metal.def,$(METAL_BUILD)/7_metal.v,$(METAL_BUILD)/7_metal.gds,eco)
	cp $(METAL_CHECKS)/layers.txt $(HANDOFF_METAL)/changed_layers.txt

$(HANDOFF_METAL)/isaba_xcs.lef: $(METAL_CHECKS)/layers.txt

# Abstract and pin order against the fixed and low-power steppings', whose
# place in the chip's floorplan both revisions take
spare-views: $(HANDOFF_SPARE)/isaba_xcs.lef $(HANDOFF_FIX)/isaba_xcs.lef $(HANDOFF_LP)/isaba_xcs.lef scripts/compare_views.py
	python3 scripts/compare_views.py $(HANDOFF_FIX) $(HANDOFF_SPARE) > $(SPARE_BUILD)/views.txt.part \
	    || { cat $(SPARE_BUILD)/views.txt.part; exit 1; }
	python3 scripts/compare_views.py $(HANDOFF_LP) $(HANDOFF_SPARE) >> $(SPARE_BUILD)/views.txt.part \
	    || { cat $(SPARE_BUILD)/views.txt.part; exit 1; }
	mv $(SPARE_BUILD)/views.txt.part $(SPARE_BUILD)/views.txt
	cat $(SPARE_BUILD)/views.txt

metal-views: $(HANDOFF_METAL)/isaba_xcs.lef $(HANDOFF_SPARE)/isaba_xcs.lef $(HANDOFF_LP)/isaba_xcs.lef scripts/compare_views.py
	python3 scripts/compare_views.py $(HANDOFF_SPARE) $(HANDOFF_METAL) > $(METAL_BUILD)/views.txt.part \
	    || { cat $(METAL_BUILD)/views.txt.part; exit 1; }
	python3 scripts/compare_views.py $(HANDOFF_LP) $(HANDOFF_METAL) >> $(METAL_BUILD)/views.txt.part \
	    || { cat $(METAL_BUILD)/views.txt.part; exit 1; }
	mv $(METAL_BUILD)/views.txt.part $(METAL_BUILD)/views.txt
	cat $(METAL_BUILD)/views.txt
