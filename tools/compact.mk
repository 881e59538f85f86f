# ----------------------------------------------------------------------------
# compact.mk    Compact derivative with three two-page macros
# ----------------------------------------------------------------------------

COMPACT_THREADS ?= 4
COMPACT_BUILD   ?= $(abspath build/compact)
COMPACT_LOGS     = $(COMPACT_BUILD)/logs
COMPACT_SRC      = $(COMPACT_BUILD)/src
COMPACT_PATCH    = eco/compact/two_page.patch
COMPACT_SRAMS    = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
                   RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
COMPACT_RTL_PATHS = $(sort $(wildcard $(COMPACT_SRC)/rtl/*.sv))

.PHONY: compact-rtl compact-synth

compact-rtl:   $(COMPACT_SRC)/applied
compact-synth: $(COMPACT_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The metal revision's sources with the two-page patch on top. The patch
# replaces the page wrapper, so the file list and the macro list of
# design.json are taken from the copy.
$(COMPACT_SRC)/applied: $(METAL_SRC)/applied $(COMPACT_PATCH)
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(COMPACT_SRC)/
	patch -d $(COMPACT_SRC) -p1 -E --no-backup-if-mismatch --forward --batch < $(COMPACT_PATCH)
	python3 -c 'import json, sys, glob, os; d = json.load(open(sys.argv[1])); \
	    d["files"] = sorted(os.path.relpath(f) for f in glob.glob(sys.argv[2] + "/rtl/*.sv")); \
	    d["bench"]["files"] = [f.replace("/metal/src/", "/compact/src/") for f in d["bench"]["files"]]; \
	    d["macros"] = sys.argv[4:]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(METAL_BUILD)/design.json $(COMPACT_SRC) $(COMPACT_BUILD)/design.json $(COMPACT_SRAMS)
	touch $@

$(COMPACT_BUILD)/rtl.sha: $(COMPACT_SRC)/applied
	cat $(COMPACT_SRC)/rtl/*.sv | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis of the two-page RTL
# ----------------------------------------------------------------------------

COMPACT_SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach sram,$(COMPACT_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

$(COMPACT_BUILD)/1_synth.v: $(COMPACT_BUILD)/rtl.sha constraints/func.sdc tools/synth.tcl
	mkdir -p $(COMPACT_LOGS)
	rm -rf $(COMPACT_BUILD)/stages
	printf '%s\n' $(COMPACT_RTL_PATHS) > $(COMPACT_BUILD)/rtl_files.f
	SYNTH_MACROS="$(COMPACT_SRAMS)" $(SYNTHESIS) tools/synth.tcl $(COMPACT_BUILD) $(COMPACT_BUILD)/rtl_files.f \
	    constraints/func.sdc $(COMPACT_THREADS) > $(COMPACT_LOGS)/1_synth.log 2>&1 || { tail -20 $(COMPACT_LOGS)/1_synth.log; exit 1; }
	$(SYNTHESIS) counts --top isaba_xcs $(addprefix --lib ,$(COMPACT_SLOW_LIBS)) -o $(COMPACT_BUILD)/synth_counts.txt $@ \
	    >> $(COMPACT_LOGS)/1_synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# The low-power stepping's settings and the spare plan on the derivative's
# own outline and macro plan (flow/compact.tcl)
COMPACT_SETTINGS = flow/compact.tcl
COMPACT_ENV = FLOW_BUILD=$(COMPACT_BUILD) FLOW_THREADS=$(COMPACT_THREADS) FLOW_SDC_DIR=eco FLOW_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_RUN = $(COMPACT_ENV) $(LAYOUT) -threads $(COMPACT_THREADS) -exit

COMPACT_FLOOR = $(FLOOR_SCRIPTS) $(COMPACT_SETTINGS) $(SPARE_SETTINGS) flow/lp.tcl $(LP_SDC)
COMPACT_LATE  = flow/scenes.tcl $(COMPACT_FLOOR)

define compact_stage
	mkdir -p $(COMPACT_LOGS)
	$(COMPACT_RUN) $(1) > $(COMPACT_LOGS)/$(2).log 2>&1 || { tail -20 $(COMPACT_LOGS)/$(2).log; exit 1; }
	$(if $(3),tools/log_check.sh $(COMPACT_LOGS)/$(2).log)
endef

.PHONY: compact compact-floorplan compact-place compact-cts compact-grt compact-route compact-eco

compact-floorplan: $(COMPACT_BUILD)/2_1_floorplan.odb
compact-place:     $(COMPACT_BUILD)/3_place.odb
compact-cts:       $(COMPACT_BUILD)/4_cts.odb
compact-grt:       $(COMPACT_BUILD)/5_1_grt.odb
compact-route:     $(COMPACT_BUILD)/6_final.odb
compact-eco:       $(COMPACT_BUILD)/7_compact.odb
compact:           $(COMPACT_BUILD)/7_compact.gds $(COMPACT_BUILD)/reports/7_compact_summary.txt

$(COMPACT_BUILD)/2_1_floorplan.odb: $(COMPACT_BUILD)/1_synth.v flow/floorplan_compact.tcl flow/scan_swap.tcl $(COMPACT_FLOOR)
	$(call compact_stage,flow/floorplan_compact.tcl,2_1_floorplan)

$(COMPACT_BUILD)/2_2_pdn.odb: $(COMPACT_BUILD)/2_1_floorplan.odb flow/pdn.tcl $(COMPACT_FLOOR)
	$(call compact_stage,flow/pdn.tcl,2_2_pdn)

$(COMPACT_BUILD)/3_1_global.odb: $(COMPACT_BUILD)/2_2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/sram_capture.tcl $(COMPACT_FLOOR)
	$(call compact_stage,flow/global_place.tcl,3_1_global)

$(COMPACT_BUILD)/3_place.odb: $(COMPACT_BUILD)/3_1_global.odb flow/place.tcl flow/spares.tcl flow/checks.tcl $(COMPACT_FLOOR)
	$(call compact_stage,flow/place.tcl,3_place,check)

$(COMPACT_BUILD)/3_place.v $(COMPACT_BUILD)/3_place.def: $(COMPACT_BUILD)/3_place.odb ;

$(COMPACT_BUILD)/4_cts.odb: $(COMPACT_BUILD)/3_place.odb flow/clock_tree.tcl flow/hold_classes.tcl $(COMPACT_LATE)
	$(call compact_stage,flow/clock_tree.tcl,4_cts,check)

$(COMPACT_BUILD)/5_1_grt.odb: $(COMPACT_BUILD)/4_cts.odb flow/global_route.tcl flow/hold_classes.tcl $(COMPACT_LATE)
	$(call compact_stage,flow/global_route.tcl,5_1_grt,check)

$(COMPACT_BUILD)/6_final.odb: $(COMPACT_BUILD)/5_1_grt.odb flow/route.tcl $(COMPACT_LATE)
	$(call compact_stage,flow/route.tcl,5_2_route,check)

$(COMPACT_BUILD)/6_final.v $(COMPACT_BUILD)/6_final.def: $(COMPACT_BUILD)/6_final.odb ;

$(COMPACT_BUILD)/6_final.spef: $(COMPACT_BUILD)/6_final.odb flow/final_report.tcl $(COMPACT_LATE)
	$(call compact_stage,flow/final_report.tcl,6_report)

$(COMPACT_BUILD)/6_final_slow.spef $(COMPACT_BUILD)/6_final_fast.spef &: $(COMPACT_BUILD)/6_final.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(COMPACT_BUILD)/6_final_slow.spef $(COMPACT_BUILD)/6_final_fast.spef

# Timing ECO rounds as the low-power stepping's
COMPACT_ECO_RUN = ECO_SKEW_TARGET=$(LP_SKEW_TARGET) $(COMPACT_RUN)

$(COMPACT_BUILD)/eco1/7_eco.odb $(COMPACT_BUILD)/eco1/7_eco.spef &: \
        $(COMPACT_BUILD)/6_final.odb $(COMPACT_BUILD)/6_final_slow.spef $(COMPACT_BUILD)/6_final_fast.spef \
        $(ECO_SCRIPTS) $(COMPACT_LATE)
	mkdir -p $(COMPACT_LOGS) $(COMPACT_BUILD)/eco1
	ECO_BASE=$(COMPACT_BUILD)/6_final.odb ECO_BUILD=$(COMPACT_BUILD)/eco1 \
	ECO_SPEF_SLOW=$(COMPACT_BUILD)/6_final_slow.spef ECO_SPEF_FAST=$(COMPACT_BUILD)/6_final_fast.spef \
	    $(COMPACT_ECO_RUN) eco/eco.tcl > $(COMPACT_LOGS)/7_eco1.log 2>&1 || { tail -20 $(COMPACT_LOGS)/7_eco1.log; exit 1; }
	tools/log_check.sh $(COMPACT_LOGS)/7_eco1.log

$(COMPACT_BUILD)/eco%/eco_slow.spef $(COMPACT_BUILD)/eco%/eco_fast.spef: $(COMPACT_BUILD)/eco%/7_eco.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(COMPACT_BUILD)/eco$*/eco_slow.spef $(COMPACT_BUILD)/eco$*/eco_fast.spef

$(COMPACT_BUILD)/eco2/7_eco.odb $(COMPACT_BUILD)/eco2/7_eco.def $(COMPACT_BUILD)/eco2/7_eco.v $(COMPACT_BUILD)/eco2/7_eco.spef &: \
        $(COMPACT_BUILD)/eco1/7_eco.odb $(COMPACT_BUILD)/eco1/eco_slow.spef $(COMPACT_BUILD)/eco1/eco_fast.spef
	mkdir -p $(COMPACT_LOGS) $(COMPACT_BUILD)/eco2
	ECO_BASE=$(COMPACT_BUILD)/eco1/7_eco.odb ECO_BUILD=$(COMPACT_BUILD)/eco2 \
	ECO_SPEF_SLOW=$(COMPACT_BUILD)/eco1/eco_slow.spef ECO_SPEF_FAST=$(COMPACT_BUILD)/eco1/eco_fast.spef \
	    $(COMPACT_ECO_RUN) eco/eco.tcl > $(COMPACT_LOGS)/7_eco2.log 2>&1 || { tail -20 $(COMPACT_LOGS)/7_eco2.log; exit 1; }
	tools/log_check.sh $(COMPACT_LOGS)/7_eco2.log

$(COMPACT_BUILD)/7_compact.odb $(COMPACT_BUILD)/7_compact.def $(COMPACT_BUILD)/7_compact.v $(COMPACT_BUILD)/7_compact.spef &: \
        $(COMPACT_BUILD)/eco2/7_eco.odb $(COMPACT_BUILD)/eco2/7_eco.def $(COMPACT_BUILD)/eco2/7_eco.v $(COMPACT_BUILD)/eco2/7_eco.spef
	for kind in odb def v spef; do cp $(COMPACT_BUILD)/eco2/7_eco.$$kind $(COMPACT_BUILD)/7_compact.$$kind; done

$(COMPACT_BUILD)/7_compact.gds: $(COMPACT_BUILD)/7_compact.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(COMPACT_BUILD)/7_compact.def $@ $(COMPACT_SRAMS) > $(COMPACT_LOGS)/7_gds.log 2>&1 || { tail -20 $(COMPACT_LOGS)/7_gds.log; exit 1; }

$(COMPACT_BUILD)/7_compact_slow.spef $(COMPACT_BUILD)/7_compact_fast.spef &: $(COMPACT_BUILD)/7_compact.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(COMPACT_BUILD)/7_compact_slow.spef $(COMPACT_BUILD)/7_compact_fast.spef

$(COMPACT_BUILD)/reports/7_compact_summary.txt: $(COMPACT_BUILD)/7_compact_slow.spef $(COMPACT_BUILD)/7_compact_fast.spef eco/timing.tcl eco/scenes.tcl
	ECO_DB=$(COMPACT_BUILD)/7_compact.odb ECO_REPORTS=$(COMPACT_BUILD)/reports ECO_STAGE=7_compact \
	ECO_SPEF_SLOW=$(COMPACT_BUILD)/7_compact_slow.spef ECO_SPEF_FAST=$(COMPACT_BUILD)/7_compact_fast.spef \
	    $(COMPACT_RUN) eco/timing.tcl > $(COMPACT_LOGS)/7_timing.log 2>&1 || { tail -20 $(COMPACT_LOGS)/7_timing.log; exit 1; }

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

COMPACT_CHECKS = $(COMPACT_BUILD)/checks

$(COMPACT_CHECKS)/clock_%.txt: $(COMPACT_BUILD)/7_compact_slow.spef $(COMPACT_BUILD)/7_compact_fast.spef scripts/clock_checks.tcl
	mkdir -p $(COMPACT_CHECKS)
	CHECK_DB=$(COMPACT_BUILD)/7_compact.odb CHECK_SPEF=$(COMPACT_BUILD)/7_compact_$(word 1,$(subst _, ,$*)).spef \
	CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_OUT=$@.part \
	    $(COMPACT_RUN) scripts/clock_checks.tcl > $(COMPACT_CHECKS)/clock_$*.log 2>&1 || { tail -20 $(COMPACT_CHECKS)/clock_$*.log; exit 1; }
	mv $@.part $@

$(COMPACT_CHECKS)/overflow.txt: $(COMPACT_BUILD)/5_1_grt.odb tools/overflow_check.sh
	mkdir -p $(COMPACT_CHECKS)
	tools/overflow_check.sh $(COMPACT_LOGS)/5_1_grt.log > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# The floorplan check reads the derivative's settings over the base's
$(COMPACT_CHECKS)/%.txt: $(COMPACT_BUILD)/7_compact.def scripts/hold_area.py scripts/check_floorplan.py scripts/spare_reach.py
	mkdir -p $(COMPACT_CHECKS)
	case $* in \
	    hold_area) python3 scripts/hold_area.py $< > $@.part ;; \
	    floorplan) python3 scripts/check_floorplan.py $< flow/settings.tcl $(COMPACT_SETTINGS) > $@.part ;; \
	    spare_reach) python3 scripts/spare_reach.py $< $(SPARE_REACH_UM) > $@.part ;; \
	    setup) CHECK_DB=$(COMPACT_BUILD)/7_compact.odb $(COMPACT_RUN) flow/final_checks.tcl > $@.log 2>&1 \
	        && grep -h '^flow checks' $@.log > $@.part ;; \
	    *) echo "no check $*" > $@.part; false ;; \
	esac || { cat $@.part $(if $(filter setup,$*),$@.log); exit 1; }
	mv $@.part $@

.PHONY: compact-checks compact-scan-flush compact-equivalence

compact-checks: $(addprefix $(COMPACT_CHECKS)/,overflow.txt spare_reach.txt $(REVISION_CHECKS))

COMPACT_SCAN_MODELS = $(filter-out %/RM_IHPSG13_2P_256x32_c2_bm_bist.v,$(SCAN_MODELS)) \
                      $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

compact-scan-flush: $(COMPACT_BUILD)/7_compact.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(COMPACT_BUILD)/7_compact.v SCAN_BUILD=$(COMPACT_BUILD)/scan \
	    SCAN_MODELS="$(COMPACT_SCAN_MODELS)"

# Equivalence of the placed netlist with the two-page RTL, as the base's
COMPACT_EQ_DIR  = $(realpath $(COMPACT_BUILD))/equivalence
COMPACT_EQ_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(COMPACT_SLOW_LIBS),'$(lib)'))

compact-equivalence: $(COMPACT_BUILD)/equivalence/passed

$(COMPACT_BUILD)/equivalence/passed: $(COMPACT_BUILD)/3_place.odb flow/netlist_for_proof.tcl $(COMPACT_BUILD)/rtl.sha
	rm -rf $(COMPACT_EQ_DIR) && mkdir -p $(COMPACT_EQ_DIR)/inputs
	$(SYNTHESIS) ref --top isaba_xcs $(addprefix --lib ,$(COMPACT_SLOW_LIBS)) --remove-port scan_out \
	    -o $(COMPACT_EQ_DIR)/inputs/reference.v $(COMPACT_RTL_PATHS) > $(COMPACT_LOGS)/equivalence.log 2>&1
	EQUIVALENCE_NETLIST=$(COMPACT_EQ_DIR)/inputs/netlist.v $(COMPACT_RUN) flow/netlist_for_proof.tcl >> $(COMPACT_LOGS)/equivalence.log 2>&1
	cp -r $(COMPACT_BUILD)/stages $(COMPACT_EQ_DIR)/inputs/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'isaba_xcs'"; \
	  echo "verilog_design2_top: 'isaba_xcs'"; \
	  echo "liberty_files: [$(COMPACT_EQ_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "reset: {core_rst_n: 0, fab_rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 3"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'fab_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(COMPACT_THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json"; } > $(COMPACT_EQ_DIR)/job.yaml
	cd $(COMPACT_EQ_DIR) && $(EQUIVALENCE) --config job.yaml >> $(COMPACT_LOGS)/equivalence.log 2>&1 \
	    || { tail -30 $(COMPACT_LOGS)/equivalence.log; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_COMPACT      ?= $(abspath build/handoff_compact)
HANDOFF_COMPACT_WORK ?= $(HANDOFF_COMPACT)_work

.PHONY: handoff-compact compact-views

handoff-compact: $(HANDOFF_COMPACT)/isaba_xcs.lef

# The views read the derivative's macro kinds through its settings
$(HANDOFF_COMPACT)/isaba_xcs.lef: export FLOW_SETTINGS = $(COMPACT_SETTINGS)
$(HANDOFF_COMPACT)/isaba_xcs.lef: $(COMPACT_BUILD)/7_compact.odb $(COMPACT_BUILD)/7_compact.gds $(HANDOFF_INPUTS) $(ECO_SDC)
	$(call handoff_views,$(HANDOFF_COMPACT),$(HANDOFF_COMPACT_WORK),$(COMPACT_BUILD)/7_compact.odb,$(COMPACT_BUILD)/7_compact.def,$(COMPACT_BUILD)/7_compact.v,$(COMPACT_BUILD)/7_compact.gds,eco)

# Pin names, directions, layers and order by edge against the fixed
# stepping's, whose pins the derivative keeps on an outline of its own
compact-views: $(HANDOFF_COMPACT)/isaba_xcs.lef $(HANDOFF_FIX)/isaba_xcs.lef scripts/compare_views.py
	python3 scripts/compare_views.py --order $(HANDOFF_FIX) $(HANDOFF_COMPACT) > $(COMPACT_BUILD)/views.txt.part \
	    || { cat $(COMPACT_BUILD)/views.txt.part; exit 1; }
	mv $(COMPACT_BUILD)/views.txt.part $(COMPACT_BUILD)/views.txt
	cat $(COMPACT_BUILD)/views.txt

# A copy of the views with two fabric pins swapped on their edge must fail
.PHONY: compact-views-fault

compact-views-fault: $(HANDOFF_COMPACT)/isaba_xcs.lef $(HANDOFF_FIX)/isaba_xcs.lef scripts/compare_views.py
	@rm -rf $(COMPACT_BUILD)/views_fault && cp -r $(HANDOFF_COMPACT) $(COMPACT_BUILD)/views_fault
	@python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); \
	    rows = [i for i, line in enumerate(lines) if line.split()[-1:] in (["fab_slot[0]"], ["fab_slot[1]"])]; \
	    assert len(rows) == 2, rows; first, second = rows; \
	    a, b = lines[first].split(), lines[second].split(); a[4], b[4] = b[4], a[4]; \
	    lines[first], lines[second] = " ".join(a), " ".join(b); open(path, "w").write("\n".join(lines))' \
	    $(COMPACT_BUILD)/views_fault/isaba_xcs.pins
	@if python3 scripts/compare_views.py --order $(HANDOFF_FIX) $(COMPACT_BUILD)/views_fault \
	        > $(COMPACT_BUILD)/views_fault/compare.txt 2>&1; then \
	    cat $(COMPACT_BUILD)/views_fault/compare.txt; echo "compact-views-fault: FAIL, the swapped pins passed"; exit 1; \
	elif grep -q 'FAIL  pin order and layer by edge.*fab_slot' $(COMPACT_BUILD)/views_fault/compare.txt; then \
	    echo "compact-views-fault: the swapped pins were caught"; \
	else \
	    cat $(COMPACT_BUILD)/views_fault/compare.txt; echo "compact-views-fault: FAIL, not caught as a pin order fault"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Placed database in CI
# ----------------------------------------------------------------------------

.PHONY: compact-early compact-check-floorplan

compact-early: $(COMPACT_BUILD)/3_place.odb
	signoff run signoff/isaba_xcs_compact.toml --early $(COMPACT_BUILD)/3_place.def --out build/signoff/isaba_xcs_compact_early

compact-check-floorplan: $(COMPACT_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(COMPACT_BUILD)/3_place.def flow/settings.tcl $(COMPACT_SETTINGS)
