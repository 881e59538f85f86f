# ----------------------------------------------------------------------------
# compact_metal.mk    Metal-only revision of the compact derivative
# ----------------------------------------------------------------------------

CM_THREADS ?= 4
CM_BUILD   ?= $(abspath build/compact_metal)
CM_LOGS     = $(CM_BUILD)/logs
CM_SRC      = $(CM_BUILD)/src
CM_PATCH    = eco/compact_metal/guards.patch
CM_EDIT     = eco/compact_metal/edit.tcl
CM_RTL_PATHS = $(sort $(wildcard $(CM_SRC)/rtl/*.sv))

.PHONY: compact-metal-rtl compact-metal-synth compact-metal compact-metal-edit

compact-metal-rtl:   $(CM_SRC)/applied
compact-metal-synth: $(CM_BUILD)/1_synth.v
compact-metal-edit:  $(CM_BUILD)/7_compact_metal.odb
compact-metal:       $(CM_BUILD)/7_compact_metal.gds $(CM_BUILD)/1_synth.v $(CM_BUILD)/reports/7_compact_metal_summary.txt

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The derivative's sources with the fifth patch on top
$(CM_SRC)/applied: $(COMPACT_SRC)/applied $(CM_PATCH)
	rm -rf $(CM_SRC)
	mkdir -p $(CM_SRC)
	cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(CM_SRC)/
	patch -d $(CM_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(CM_PATCH)
	python3 -c 'import json, sys, glob, os; d = json.load(open(sys.argv[1])); \
	    d["files"] = sorted(os.path.relpath(f) for f in glob.glob(sys.argv[2] + "/rtl/*.sv")); \
	    d["bench"]["files"] = [f.replace("/compact/src/", "/compact_metal/src/") for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(COMPACT_BUILD)/design.json $(CM_SRC) $(CM_BUILD)/design.json
	touch $@

$(CM_BUILD)/rtl.sha: $(CM_SRC)/applied
	cat $(CM_SRC)/rtl/*.sv | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis of the fifth patch's RTL
# ----------------------------------------------------------------------------

# The netlist that the revision is proved against: the patched RTL through
# the derivative's synthesis. It is not laid out.
$(CM_BUILD)/1_synth.v: $(CM_BUILD)/rtl.sha constraints/func.sdc tools/synth.tcl
	mkdir -p $(CM_LOGS)
	rm -rf $(CM_BUILD)/stages
	printf '%s\n' $(CM_RTL_PATHS) > $(CM_BUILD)/rtl_files.f
	SYNTH_MACROS="$(COMPACT_SRAMS)" $(SYNTHESIS) tools/synth.tcl $(CM_BUILD) $(CM_BUILD)/rtl_files.f \
	    constraints/func.sdc $(CM_THREADS) > $(CM_LOGS)/1_synth.log 2>&1 || { tail -20 $(CM_LOGS)/1_synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Metal-only change on the derivative's routed database
# ----------------------------------------------------------------------------

CM_ENV = FLOW_BUILD=$(CM_BUILD) FLOW_THREADS=$(CM_THREADS) FLOW_SDC_DIR=eco FLOW_SETTINGS=$(COMPACT_SETTINGS)
CM_RUN = $(CM_ENV) $(LAYOUT) -threads $(CM_THREADS) -exit

# Netlist change and routes on the derivative's database
$(CM_BUILD)/7_route.def $(CM_BUILD)/reports/moved_nets.txt $(CM_BUILD)/reports/metal_changes.txt &: \
        $(COMPACT_BUILD)/7_compact.odb $(CM_EDIT) $(ECO_SCRIPTS) $(COMPACT_LATE)
	mkdir -p $(CM_LOGS)
	CM_BASE=$(COMPACT_BUILD)/7_compact.odb CM_OUT=$(CM_BUILD) \
	    $(CM_RUN) $(CM_EDIT) > $(CM_LOGS)/7_route.log 2>&1 || { tail -20 $(CM_LOGS)/7_route.log; exit 1; }
	tools/log_check.sh $(CM_LOGS)/7_route.log

# Nets that the router moved from Via3 up take the derivative's wires back
$(CM_BUILD)/7_restored.def: $(CM_BUILD)/7_route.def $(CM_BUILD)/reports/moved_nets.txt $(COMPACT_BUILD)/7_compact.def scripts/restore_wires.py
	python3 scripts/restore_wires.py $(COMPACT_BUILD)/7_compact.def $(CM_BUILD)/7_route.def \
	    $(CM_BUILD)/reports/moved_nets.txt $@.part > $(CM_LOGS)/7_restore.log 2>&1 || { cat $(CM_LOGS)/7_restore.log; exit 1; }
	mv $@.part $@
	cat $(CM_LOGS)/7_restore.log

# A new database from that DEF, the router's check and the parasitics
$(CM_BUILD)/7_compact_metal.odb $(CM_BUILD)/7_compact_metal.def $(CM_BUILD)/7_compact_metal.v $(CM_BUILD)/7_compact_metal.spef &: \
        $(CM_BUILD)/7_restored.def eco/compact_metal/finish.tcl $(ECO_SCRIPTS) $(COMPACT_LATE)
	CM_DEF=$(CM_BUILD)/7_restored.def CM_OUT=$(CM_BUILD) \
	    $(CM_RUN) eco/compact_metal/finish.tcl > $(CM_LOGS)/7_finish.log 2>&1 || { tail -20 $(CM_LOGS)/7_finish.log; exit 1; }
	tools/log_check.sh $(CM_LOGS)/7_finish.log

$(CM_BUILD)/7_compact_metal.gds: $(CM_BUILD)/7_compact_metal.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(CM_BUILD)/7_compact_metal.def $@ $(COMPACT_SRAMS) > $(CM_LOGS)/7_gds.log 2>&1 || { tail -20 $(CM_LOGS)/7_gds.log; exit 1; }

$(CM_BUILD)/7_compact_metal_slow.spef $(CM_BUILD)/7_compact_metal_fast.spef &: $(CM_BUILD)/7_compact_metal.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(CM_BUILD)/7_compact_metal_slow.spef $(CM_BUILD)/7_compact_metal_fast.spef

$(CM_BUILD)/reports/7_compact_metal_summary.txt: $(CM_BUILD)/7_compact_metal_slow.spef $(CM_BUILD)/7_compact_metal_fast.spef eco/timing.tcl eco/scenes.tcl
	ECO_DB=$(CM_BUILD)/7_compact_metal.odb ECO_REPORTS=$(CM_BUILD)/reports ECO_STAGE=7_compact_metal \
	ECO_SPEF_SLOW=$(CM_BUILD)/7_compact_metal_slow.spef ECO_SPEF_FAST=$(CM_BUILD)/7_compact_metal_fast.spef \
	    $(CM_RUN) eco/timing.tcl > $(CM_LOGS)/7_timing.log 2>&1 || { tail -20 $(CM_LOGS)/7_timing.log; exit 1; }

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Clock pins and tree, hold buffers, floorplan, flow checks and the reach
# of the spares left free. The revision has no global route of its own: its
# overflow is the derivative's.
CM_CHECKS = $(CM_BUILD)/checks

$(CM_CHECKS)/clock_%.txt: $(CM_BUILD)/7_compact_metal_slow.spef $(CM_BUILD)/7_compact_metal_fast.spef scripts/clock_checks.tcl
	mkdir -p $(CM_CHECKS)
	CHECK_DB=$(CM_BUILD)/7_compact_metal.odb CHECK_SPEF=$(CM_BUILD)/7_compact_metal_$(word 1,$(subst _, ,$*)).spef \
	CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_OUT=$@.part \
	    $(CM_RUN) scripts/clock_checks.tcl > $(CM_CHECKS)/clock_$*.log 2>&1 || { tail -20 $(CM_CHECKS)/clock_$*.log; exit 1; }
	mv $@.part $@

$(CM_CHECKS)/%.txt: $(CM_BUILD)/7_compact_metal.def scripts/hold_area.py scripts/check_floorplan.py scripts/spare_reach.py
	mkdir -p $(CM_CHECKS)
	case $* in \
	    hold_area) python3 scripts/hold_area.py $< > $@.part ;; \
	    floorplan) python3 scripts/check_floorplan.py $< flow/settings.tcl $(COMPACT_SETTINGS) > $@.part ;; \
	    free_reach) python3 scripts/spare_reach.py --report $< $(SPARE_REACH_UM) > $@.part ;; \
	    setup) CHECK_DB=$(CM_BUILD)/7_compact_metal.odb $(CM_RUN) flow/final_checks.tcl > $@.log 2>&1 \
	        && grep -h '^flow checks' $@.log > $@.part ;; \
	    *) echo "no check $*" > $@.part; false ;; \
	esac || { cat $@.part $(if $(filter setup,$*),$@.log); exit 1; }
	mv $@.part $@

.PHONY: compact-metal-checks compact-metal-scan-flush compact-metal-layers compact-metal-layers-fault

compact-metal-checks: $(addprefix $(CM_CHECKS)/,free_reach.txt $(REVISION_CHECKS)) $(COMPACT_CHECKS)/overflow.txt

compact-metal-scan-flush: $(CM_BUILD)/7_compact_metal.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(CM_BUILD)/7_compact_metal.v SCAN_BUILD=$(CM_BUILD)/scan \
	    SCAN_MODELS="$(COMPACT_SCAN_MODELS)"

# ----------------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------------

# The masks that the revision may change, by the specification's section
# on the revision. Metal1 is compared as a mask too: Via1 cuts land on the
# cells' Metal1 pins, and no Metal1 shape may change.
CM_MASKS = Via1,Metal2,Via2,Metal3

compact-metal-layers: $(CM_CHECKS)/layers.txt

$(CM_CHECKS)/layers.txt: $(CM_BUILD)/7_compact_metal.gds $(COMPACT_BUILD)/7_compact.gds scripts/compare_layers.py
	mkdir -p $(CM_CHECKS)
	$(PYTHON_EXE) scripts/compare_layers.py $(COMPACT_BUILD)/7_compact.gds $(CM_BUILD)/7_compact_metal.gds \
	    --may-change $(CM_MASKS) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# The metal revision's GDS, which changes Via1 to Metal5 of its own start,
# compared with the derivative's must fail on layers outside the four
compact-metal-layers-fault: $(CM_BUILD)/7_compact_metal.gds $(COMPACT_BUILD)/7_compact.gds
	@mkdir -p $(CM_BUILD)/layers_fault
	@$(PYTHON_EXE) scripts/compare_layers.py $(SPARE_BUILD)/7_spare.gds $(METAL_BUILD)/7_metal.gds \
	    --may-change $(CM_MASKS) > $(CM_BUILD)/layers_fault/compare.txt 2>&1; \
	status=$$?; cat $(CM_BUILD)/layers_fault/compare.txt; \
	if [ $$status -ne 0 ] && grep -q 'Metal4' $(CM_BUILD)/layers_fault/compare.txt; then \
	    echo "compact-metal-layers-fault: the changes on Metal4 were caught"; \
	else \
	    echo "compact-metal-layers-fault: FAIL, the changes outside the four masks were not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_CM      ?= $(abspath build/handoff_compact_metal)
HANDOFF_CM_WORK ?= $(HANDOFF_CM)_work

.PHONY: handoff-compact-metal compact-metal-views

handoff-compact-metal: $(HANDOFF_CM)/isaba_xcs.lef

$(HANDOFF_CM)/isaba_xcs.lef: export FLOW_SETTINGS = $(COMPACT_SETTINGS)
$(HANDOFF_CM)/isaba_xcs.lef: $(CM_BUILD)/7_compact_metal.odb $(CM_BUILD)/7_compact_metal.gds $(HANDOFF_INPUTS) $(ECO_SDC) $(CM_CHECKS)/layers.txt
	$(call handoff_views,$(HANDOFF_CM),$(HANDOFF_CM_WORK),$(CM_BUILD)/7_compact_metal.odb,$(CM_BUILD)/7_compact_metal.def,$(CM_BUILD)/7_compact_metal.v,$(CM_BUILD)/7_compact_metal.gds,eco)
	cp $(CM_CHECKS)/layers.txt $(HANDOFF_CM)/changed_layers.txt

# Abstract, pins and pin order against the derivative's
compact-metal-views: $(HANDOFF_CM)/isaba_xcs.lef $(HANDOFF_COMPACT)/isaba_xcs.lef scripts/compare_views.py
	python3 scripts/compare_views.py $(HANDOFF_COMPACT) $(HANDOFF_CM) > $(CM_BUILD)/views.txt.part \
	    || { cat $(CM_BUILD)/views.txt.part; exit 1; }
	mv $(CM_BUILD)/views.txt.part $(CM_BUILD)/views.txt
	cat $(CM_BUILD)/views.txt
