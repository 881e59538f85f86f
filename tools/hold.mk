# ----------------------------------------------------------------------------
# hold.mk    Tool commands behind the launch hold revisions
# ----------------------------------------------------------------------------

# Each routed revision takes the launch hold patch (eco/hold/launch_hold.patch)
# by a functional ECO on its own routed database: the patched RTL goes through
# the revision's synthesis, the netlist edits are computed against the routed
# netlist, placed and routed by eco/fix/edit.tcl, and hold and transitions are
# repaired in two rounds of eco/eco.tcl. The metal revisions are made again on
# the patched spares layout and derivative by their own metal changes.
HOLD_THREADS ?= 4
HOLD_BUILD   ?= $(abspath build/hold)
HOLD_PATCH    = eco/hold/launch_hold.patch
HOLD_EDIT     = eco/fix/edit.tcl
HOLD_EDITS    = eco/hold/launch_hold.tcl

# ----------------------------------------------------------------------------
# One revision
# ----------------------------------------------------------------------------

# hold_sources: name, sources' stamp, folder holding rtl/ and tb/, the
# revision's design.json, synthesis environment, old ID code, new ID code
define hold_sources

$(HOLD_BUILD)/$(1)/src/applied: $(2) $(HOLD_PATCH) $(4)
	rm -rf $(HOLD_BUILD)/$(1)/src
	mkdir -p $(HOLD_BUILD)/$(1)/src
	cp -r $(3)/rtl $(3)/tb $(HOLD_BUILD)/$(1)/src/
	patch -d $(HOLD_BUILD)/$(1)/src -p1 --no-backup-if-mismatch --forward --batch < $(HOLD_PATCH)
	grep -q "BLOCK_ID        = 32'h$(6);" $(HOLD_BUILD)/$(1)/src/rtl/ring_node.sv
	grep -q "ID_VALUE = 32'h$(6);" $(HOLD_BUILD)/$(1)/src/tb/tb_isaba_xcs.sv
	sed -i "s/BLOCK_ID        = 32'h$(6);/BLOCK_ID        = 32'h$(7);/" $(HOLD_BUILD)/$(1)/src/rtl/ring_node.sv
	sed -i "s/ID_VALUE = 32'h$(6);/ID_VALUE = 32'h$(7);/" $(HOLD_BUILD)/$(1)/src/tb/tb_isaba_xcs.sv
	python3 -c 'import json, sys, os; d = json.load(open(sys.argv[1])); \
	    swap = lambda f: os.path.join(sys.argv[3], os.path.relpath(f, sys.argv[2])); \
	    d["files"] = [swap(f) for f in d["files"]]; \
	    d["bench"]["files"] = [swap(f) for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[4], "w"), indent=2)' \
	    $(4) $(3) build/hold/$(1)/src $(HOLD_BUILD)/$(1)/design.json
	touch $$@

$(HOLD_BUILD)/$(1)/rtl.sha: $(HOLD_BUILD)/$(1)/src/applied
	cat $(HOLD_BUILD)/$(1)/src/rtl/*.sv | sha256sum > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HOLD_BUILD)/$(1)/synth/1_synth.v: $(HOLD_BUILD)/$(1)/rtl.sha constraints/func.sdc tools/synth.tcl
	mkdir -p $(HOLD_BUILD)/$(1)/logs $(HOLD_BUILD)/$(1)/synth
	rm -rf $(HOLD_BUILD)/$(1)/synth/stages
	ls $(HOLD_BUILD)/$(1)/src/rtl/*.sv > $(HOLD_BUILD)/$(1)/synth/rtl_files.f
	$(5) $(SYNTHESIS) tools/synth.tcl $(HOLD_BUILD)/$(1)/synth $(HOLD_BUILD)/$(1)/synth/rtl_files.f constraints/func.sdc \
	    $(HOLD_THREADS) > $(HOLD_BUILD)/$(1)/logs/1_synth.log 2>&1 || { tail -20 $(HOLD_BUILD)/$(1)/logs/1_synth.log; exit 1; }
endef

# hold_layout: name, routed layout stem, layout environment, macros that
# the GDS merge must be told of
define hold_layout
# The edits applied to the routed netlist alone, proved against the
# patched RTL's synthesis with registers paired by name
$(HOLD_BUILD)/$(1)/proof/edited.v: $(2).odb $(HOLD_EDITS) eco/hold/rename.tcl
	mkdir -p $(HOLD_BUILD)/$(1)/proof
	{ echo 'source $(abspath eco/scenes.tcl)'; \
	  echo 'read_timing_scenes $(2).odb'; \
	  echo 'source $(abspath $(HOLD_EDITS))'; \
	  echo 'source $(abspath eco/hold/rename.tcl)'; \
	  echo 'write_verilog $$@.part'; } > $(HOLD_BUILD)/$(1)/proof/apply.tcl
	$(3) FLOW_BUILD=$(HOLD_BUILD)/$(1)/proof FLOW_THREADS=$(HOLD_THREADS) \
	    $(LAYOUT) -threads $(HOLD_THREADS) -exit $(HOLD_BUILD)/$(1)/proof/apply.tcl > $(HOLD_BUILD)/$(1)/proof/apply.log 2>&1 \
	    || { tail -20 $(HOLD_BUILD)/$(1)/proof/apply.log; exit 1; }
	mv $$@.part $$@

$(HOLD_BUILD)/$(1)/proof/passed: $(HOLD_BUILD)/$(1)/proof/edited.v $(HOLD_BUILD)/$(1)/synth/1_synth.v
	$$(call patch_proof,$$$$(realpath -m $(HOLD_BUILD)/$(1)/proof/run),$(HOLD_BUILD)/$(1)/synth/1_synth.v,$(HOLD_BUILD)/$(1)/proof/edited.v)
	cd $$$$(realpath $(HOLD_BUILD)/$(1)/proof/run) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -30 equivalence.log; exit 1; }
	touch $$@

$(HOLD_BUILD)/$(1)/start_slow.spef $(HOLD_BUILD)/$(1)/start_fast.spef &: $(2).spef scripts/spef_corners.py
	mkdir -p $(HOLD_BUILD)/$(1)
	python3 scripts/spef_corners.py $(2).spef $(HOLD_BUILD)/$(1)/start_slow.spef $(HOLD_BUILD)/$(1)/start_fast.spef

# Edits on the routed database
$(HOLD_BUILD)/$(1)/edit/8_fix.odb $(HOLD_BUILD)/$(1)/edit/8_fix.spef &: $(2).odb $(HOLD_EDITS) \
        $(HOLD_BUILD)/$(1)/start_slow.spef $(HOLD_BUILD)/$(1)/start_fast.spef $(HOLD_EDIT) $(ECO_SCRIPTS)
	mkdir -p $(HOLD_BUILD)/$(1)/logs $(HOLD_BUILD)/$(1)/edit
	FIX_BASE=$(2).odb FIX_EDITS=$(abspath $(HOLD_EDITS)) FIX_OUT=$(HOLD_BUILD)/$(1)/edit \
	FIX_SPEF_SLOW=$(HOLD_BUILD)/$(1)/start_slow.spef FIX_SPEF_FAST=$(HOLD_BUILD)/$(1)/start_fast.spef \
	$(3) FLOW_THREADS=$(HOLD_THREADS) $(LAYOUT) -threads $(HOLD_THREADS) -exit $(HOLD_EDIT) \
	    > $(HOLD_BUILD)/$(1)/logs/8_edit.log 2>&1 || { tail -20 $(HOLD_BUILD)/$(1)/logs/8_edit.log; exit 1; }
	tools/log_check.sh $(HOLD_BUILD)/$(1)/logs/8_edit.log

$(HOLD_BUILD)/$(1)/edit/slow.spef $(HOLD_BUILD)/$(1)/edit/fast.spef &: $(HOLD_BUILD)/$(1)/edit/8_fix.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $(HOLD_BUILD)/$(1)/edit/8_fix.spef $(HOLD_BUILD)/$(1)/edit/slow.spef $(HOLD_BUILD)/$(1)/edit/fast.spef

# Hold and transition repair, two rounds
$(HOLD_BUILD)/$(1)/round1/7_eco.odb $(HOLD_BUILD)/$(1)/round1/7_eco.spef &: $(HOLD_BUILD)/$(1)/edit/8_fix.odb \
        $(HOLD_BUILD)/$(1)/edit/slow.spef $(HOLD_BUILD)/$(1)/edit/fast.spef $(ECO_SCRIPTS)
	mkdir -p $(HOLD_BUILD)/$(1)/round1
	ECO_BASE=$(HOLD_BUILD)/$(1)/edit/8_fix.odb ECO_BUILD=$(HOLD_BUILD)/$(1)/round1 \
	ECO_SPEF_SLOW=$(HOLD_BUILD)/$(1)/edit/slow.spef ECO_SPEF_FAST=$(HOLD_BUILD)/$(1)/edit/fast.spef \
	$(3) FLOW_THREADS=$(HOLD_THREADS) $(LAYOUT) -threads $(HOLD_THREADS) -exit eco/eco.tcl \
	    > $(HOLD_BUILD)/$(1)/logs/9_round1.log 2>&1 || { tail -20 $(HOLD_BUILD)/$(1)/logs/9_round1.log; exit 1; }
	tools/log_check.sh $(HOLD_BUILD)/$(1)/logs/9_round1.log

$(HOLD_BUILD)/$(1)/round1/eco_slow.spef $(HOLD_BUILD)/$(1)/round1/eco_fast.spef &: $(HOLD_BUILD)/$(1)/round1/7_eco.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $(HOLD_BUILD)/$(1)/round1/7_eco.spef $(HOLD_BUILD)/$(1)/round1/eco_slow.spef \
	    $(HOLD_BUILD)/$(1)/round1/eco_fast.spef

$(HOLD_BUILD)/$(1)/round2/7_eco.odb $(HOLD_BUILD)/$(1)/round2/7_eco.def $(HOLD_BUILD)/$(1)/round2/7_eco.v \
        $(HOLD_BUILD)/$(1)/round2/7_eco.spef &: $(HOLD_BUILD)/$(1)/round1/7_eco.odb \
        $(HOLD_BUILD)/$(1)/round1/eco_slow.spef $(HOLD_BUILD)/$(1)/round1/eco_fast.spef $(ECO_SCRIPTS)
	mkdir -p $(HOLD_BUILD)/$(1)/round2
	ECO_BASE=$(HOLD_BUILD)/$(1)/round1/7_eco.odb ECO_BUILD=$(HOLD_BUILD)/$(1)/round2 \
	ECO_SPEF_SLOW=$(HOLD_BUILD)/$(1)/round1/eco_slow.spef ECO_SPEF_FAST=$(HOLD_BUILD)/$(1)/round1/eco_fast.spef \
	$(3) FLOW_THREADS=$(HOLD_THREADS) $(LAYOUT) -threads $(HOLD_THREADS) -exit eco/eco.tcl \
	    > $(HOLD_BUILD)/$(1)/logs/9_round2.log 2>&1 || { tail -20 $(HOLD_BUILD)/$(1)/logs/9_round2.log; exit 1; }
	tools/log_check.sh $(HOLD_BUILD)/$(1)/logs/9_round2.log

# The last round's layout, renamed and checked, is the revision's
$(HOLD_BUILD)/$(1)/9_hold.odb $(HOLD_BUILD)/$(1)/9_hold.def $(HOLD_BUILD)/$(1)/9_hold.v $(HOLD_BUILD)/$(1)/9_hold.spef &: \
        $(HOLD_BUILD)/$(1)/round2/7_eco.odb eco/hold/finish.tcl eco/hold/rename.tcl $(ECO_SCRIPTS)
	HOLD_DB=$(HOLD_BUILD)/$(1)/round2/7_eco.odb HOLD_OUT=$(HOLD_BUILD)/$(1)/9_hold \
	$(3) FLOW_THREADS=$(HOLD_THREADS) $(LAYOUT) -threads $(HOLD_THREADS) -exit eco/hold/finish.tcl \
	    > $(HOLD_BUILD)/$(1)/logs/9_finish.log 2>&1 || { tail -20 $(HOLD_BUILD)/$(1)/logs/9_finish.log; exit 1; }
	tools/log_check.sh $(HOLD_BUILD)/$(1)/logs/9_finish.log

$(HOLD_BUILD)/$(1)/9_hold.gds: $(HOLD_BUILD)/$(1)/9_hold.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(HOLD_BUILD)/$(1)/9_hold.def $$@ $(4) > $(HOLD_BUILD)/$(1)/logs/9_gds.log 2>&1 \
	    || { tail -20 $(HOLD_BUILD)/$(1)/logs/9_gds.log; exit 1; }

$(HOLD_BUILD)/$(1)/9_hold_slow.spef $(HOLD_BUILD)/$(1)/9_hold_fast.spef &: $(HOLD_BUILD)/$(1)/9_hold.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $(HOLD_BUILD)/$(1)/9_hold.spef $(HOLD_BUILD)/$(1)/9_hold_slow.spef $(HOLD_BUILD)/$(1)/9_hold_fast.spef

$(HOLD_BUILD)/$(1)/reports/9_hold_summary.txt: $(HOLD_BUILD)/$(1)/9_hold_slow.spef $(HOLD_BUILD)/$(1)/9_hold_fast.spef eco/timing.tcl $(ECO_SCRIPTS)
	ECO_DB=$(HOLD_BUILD)/$(1)/9_hold.odb ECO_REPORTS=$(HOLD_BUILD)/$(1)/reports ECO_STAGE=9_hold \
	ECO_SPEF_SLOW=$(HOLD_BUILD)/$(1)/9_hold_slow.spef ECO_SPEF_FAST=$(HOLD_BUILD)/$(1)/9_hold_fast.spef \
	$(3) FLOW_THREADS=$(HOLD_THREADS) $(LAYOUT) -threads $(HOLD_THREADS) -exit eco/timing.tcl \
	    > $(HOLD_BUILD)/$(1)/logs/9_timing.log 2>&1 || { tail -20 $(HOLD_BUILD)/$(1)/logs/9_timing.log; exit 1; }

# The sign-off command reads the patched RTL's copy, its design.json and
# its synthesis, so the revision's target makes them with the layout
.PHONY: hold-$(1) hold-$(1)-proof
hold-$(1): $(HOLD_BUILD)/$(1)/9_hold.gds $(HOLD_BUILD)/$(1)/reports/9_hold_summary.txt $(HOLD_BUILD)/$(1)/synth/1_synth.v
hold-$(1)-proof: $(HOLD_BUILD)/$(1)/proof/passed
endef

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

HOLD_COMPACT_SYNTH = SYNTH_MACROS="$(COMPACT_SRAMS)"
HOLD_GRADE_SYNTH   = CORE_PERIOD=$(GRADE_PERIOD)

$(eval $(call hold_sources,base,$(RTL_FILES) $(wildcard tb/*.sv),.,design.json,,4958_0100,4958_0102))
$(eval $(call hold_sources,fix,$(FIX_SRC)/applied,$(FIX_SRC),$(FIX_BUILD)/design.json,,4958_0101,4958_0103))
$(eval $(call hold_sources,grade,$(FIX_SRC)/applied,$(FIX_SRC),$(FIX_BUILD)/design.json,$(HOLD_GRADE_SYNTH),4958_0101,4958_0103))
$(eval $(call hold_sources,lp,$(LP_SRC)/applied,$(LP_SRC),$(LP_BUILD)/design.json,,4958_0101,4958_0103))
$(eval $(call hold_sources,spare,$(LP_SRC)/applied,$(LP_SRC),$(LP_BUILD)/design.json,,4958_0101,4958_0103))
$(eval $(call hold_sources,metal,$(METAL_SRC)/applied,$(METAL_SRC),$(METAL_BUILD)/design.json,,4958_0101,4958_0103))
$(eval $(call hold_sources,compact,$(COMPACT_SRC)/applied,$(COMPACT_SRC),$(COMPACT_BUILD)/design.json,$(HOLD_COMPACT_SYNTH),4958_0101,4958_0103))
$(eval $(call hold_sources,compact_metal,$(CM_SRC)/applied,$(CM_SRC),$(CM_BUILD)/design.json,$(HOLD_COMPACT_SYNTH),4958_0201,4958_0203))

$(eval $(call hold_layout,base,$(FLOW_BUILD)/6_final,))
$(eval $(call hold_layout,fix,$(FIX_BUILD)/8_fix,))
$(eval $(call hold_layout,grade,$(GRADE_BUILD)/7_grade,CORE_PERIOD=$(GRADE_PERIOD) FLOW_SETTINGS=flow/grade_155.tcl))
$(eval $(call hold_layout,lp,$(LP_BUILD)/7_lp,FLOW_SETTINGS=$(LP_SETTINGS)))
$(eval $(call hold_layout,spare,$(SPARE_BUILD)/7_spare,FLOW_SETTINGS=$(SPARE_SETTINGS)))
$(eval $(call hold_layout,compact,$(COMPACT_BUILD)/7_compact,FLOW_SETTINGS=$(COMPACT_SETTINGS),$(COMPACT_SRAMS)))

$(HOLD_BUILD)/compact/proof/passed: EQ_LIBS = $(COMPACT_EQ_LIBS)

# ----------------------------------------------------------------------------
# Metal revisions on the patched layouts
# ----------------------------------------------------------------------------

# The metal revision's change of wires and spares, on the patched spares
# layout
HOLD_METAL = $(HOLD_BUILD)/metal
HOLD_METAL_RUN = FLOW_BUILD=$(HOLD_METAL) FLOW_THREADS=$(HOLD_THREADS) FLOW_SDC_DIR=eco FLOW_SETTINGS=$(SPARE_SETTINGS) \
                 $(LAYOUT) -threads $(HOLD_THREADS) -exit

$(HOLD_METAL)/7_metal.odb $(HOLD_METAL)/7_metal.def $(HOLD_METAL)/7_metal.v $(HOLD_METAL)/7_metal.spef &: \
        $(HOLD_BUILD)/spare/9_hold.odb eco/metal/edit.tcl $(ECO_SCRIPTS) $(SPARE_LATE)
	mkdir -p $(HOLD_METAL)/logs
	METAL_BASE=$(HOLD_BUILD)/spare/9_hold.odb METAL_OUT=$(HOLD_METAL) \
	    $(HOLD_METAL_RUN) eco/metal/edit.tcl > $(HOLD_METAL)/logs/7_metal.log 2>&1 || { tail -20 $(HOLD_METAL)/logs/7_metal.log; exit 1; }
	tools/log_check.sh $(HOLD_METAL)/logs/7_metal.log

$(HOLD_METAL)/7_metal.gds: $(HOLD_METAL)/7_metal.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(HOLD_METAL)/7_metal.def $@ > $(HOLD_METAL)/logs/7_gds.log 2>&1 || { tail -20 $(HOLD_METAL)/logs/7_gds.log; exit 1; }

$(HOLD_METAL)/7_metal_slow.spef $(HOLD_METAL)/7_metal_fast.spef &: $(HOLD_METAL)/7_metal.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(HOLD_METAL)/7_metal_slow.spef $(HOLD_METAL)/7_metal_fast.spef

$(HOLD_METAL)/reports/7_metal_summary.txt: $(HOLD_METAL)/7_metal_slow.spef $(HOLD_METAL)/7_metal_fast.spef eco/timing.tcl eco/scenes.tcl
	ECO_DB=$(HOLD_METAL)/7_metal.odb ECO_REPORTS=$(HOLD_METAL)/reports ECO_STAGE=7_metal \
	ECO_SPEF_SLOW=$(HOLD_METAL)/7_metal_slow.spef ECO_SPEF_FAST=$(HOLD_METAL)/7_metal_fast.spef \
	    $(HOLD_METAL_RUN) eco/timing.tcl > $(HOLD_METAL)/logs/7_timing.log 2>&1 || { tail -20 $(HOLD_METAL)/logs/7_timing.log; exit 1; }

.PHONY: hold-metal
hold-metal: $(HOLD_METAL)/7_metal.gds $(HOLD_METAL)/reports/7_metal_summary.txt $(HOLD_METAL)/synth/1_synth.v

# The compact metal revision's change, on the patched derivative
HOLD_CM = $(HOLD_BUILD)/compact_metal
HOLD_CM_RUN = FLOW_BUILD=$(HOLD_CM) FLOW_THREADS=$(HOLD_THREADS) FLOW_SDC_DIR=eco FLOW_SETTINGS=$(COMPACT_SETTINGS) \
              $(LAYOUT) -threads $(HOLD_THREADS) -exit

$(HOLD_CM)/7_route.def $(HOLD_CM)/reports/moved_nets.txt $(HOLD_CM)/reports/metal_changes.txt &: \
        $(HOLD_BUILD)/compact/9_hold.odb $(CM_EDIT) $(ECO_SCRIPTS) $(COMPACT_LATE)
	mkdir -p $(HOLD_CM)/logs
	CM_BASE=$(HOLD_BUILD)/compact/9_hold.odb CM_OUT=$(HOLD_CM) \
	    $(HOLD_CM_RUN) $(CM_EDIT) > $(HOLD_CM)/logs/7_route.log 2>&1 || { tail -20 $(HOLD_CM)/logs/7_route.log; exit 1; }
	tools/log_check.sh $(HOLD_CM)/logs/7_route.log

$(HOLD_CM)/7_restored.def: $(HOLD_CM)/7_route.def $(HOLD_CM)/reports/moved_nets.txt $(HOLD_BUILD)/compact/9_hold.def scripts/restore_wires.py
	python3 scripts/restore_wires.py $(HOLD_BUILD)/compact/9_hold.def $(HOLD_CM)/7_route.def \
	    $(HOLD_CM)/reports/moved_nets.txt $@.part > $(HOLD_CM)/logs/7_restore.log 2>&1 || { cat $(HOLD_CM)/logs/7_restore.log; exit 1; }
	mv $@.part $@
	cat $(HOLD_CM)/logs/7_restore.log

$(HOLD_CM)/7_compact_metal.odb $(HOLD_CM)/7_compact_metal.def $(HOLD_CM)/7_compact_metal.v $(HOLD_CM)/7_compact_metal.spef &: \
        $(HOLD_CM)/7_restored.def eco/compact_metal/finish.tcl $(ECO_SCRIPTS) $(COMPACT_LATE)
	CM_DEF=$(HOLD_CM)/7_restored.def CM_OUT=$(HOLD_CM) \
	    $(HOLD_CM_RUN) eco/compact_metal/finish.tcl > $(HOLD_CM)/logs/7_finish.log 2>&1 || { tail -20 $(HOLD_CM)/logs/7_finish.log; exit 1; }
	tools/log_check.sh $(HOLD_CM)/logs/7_finish.log

$(HOLD_CM)/7_compact_metal.gds: $(HOLD_CM)/7_compact_metal.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(HOLD_CM)/7_compact_metal.def $@ $(COMPACT_SRAMS) > $(HOLD_CM)/logs/7_gds.log 2>&1 \
	    || { tail -20 $(HOLD_CM)/logs/7_gds.log; exit 1; }

$(HOLD_CM)/7_compact_metal_slow.spef $(HOLD_CM)/7_compact_metal_fast.spef &: $(HOLD_CM)/7_compact_metal.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(HOLD_CM)/7_compact_metal_slow.spef $(HOLD_CM)/7_compact_metal_fast.spef

$(HOLD_CM)/reports/7_compact_metal_summary.txt: $(HOLD_CM)/7_compact_metal_slow.spef $(HOLD_CM)/7_compact_metal_fast.spef \
        eco/timing.tcl eco/scenes.tcl
	ECO_DB=$(HOLD_CM)/7_compact_metal.odb ECO_REPORTS=$(HOLD_CM)/reports ECO_STAGE=7_compact_metal \
	ECO_SPEF_SLOW=$(HOLD_CM)/7_compact_metal_slow.spef ECO_SPEF_FAST=$(HOLD_CM)/7_compact_metal_fast.spef \
	    $(HOLD_CM_RUN) eco/timing.tcl > $(HOLD_CM)/logs/7_timing.log 2>&1 || { tail -20 $(HOLD_CM)/logs/7_timing.log; exit 1; }

.PHONY: hold-compact_metal
hold-compact_metal: $(HOLD_CM)/7_compact_metal.gds $(HOLD_CM)/reports/7_compact_metal_summary.txt $(HOLD_CM)/synth/1_synth.v

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# hold_checks: name, layout stem, layout environment, the layout it was
# made from, the router's report of its last route, settings that the
# floorplan check reads after flow/settings.tcl, and extra variables of
# the scan shift and reset runs
define hold_checks
$(HOLD_BUILD)/$(1)/checks/clock_%.txt: $(2).spef scripts/clock_checks.tcl scripts/spef_corners.py
	mkdir -p $(HOLD_BUILD)/$(1)/checks
	test -f $(2)_$$$$(echo $$* | cut -d_ -f1).spef || python3 scripts/spef_corners.py $(2).spef $(2)_slow.spef $(2)_fast.spef
	CHECK_DB=$(2).odb CHECK_SPEF=$(2)_$$(word 1,$$(subst _, ,$$*)).spef \
	CHECK_CORNER=$$(word 1,$$(subst _, ,$$*)) CHECK_MODE=$$(word 2,$$(subst _, ,$$*)) CHECK_OUT=$$@.part \
	$(3) FLOW_THREADS=$(HOLD_THREADS) $(LAYOUT) -threads $(HOLD_THREADS) -exit scripts/clock_checks.tcl \
	    > $(HOLD_BUILD)/$(1)/checks/clock_$$*.log 2>&1 || { tail -20 $(HOLD_BUILD)/$(1)/checks/clock_$$*.log; exit 1; }
	mv $$@.part $$@

$(HOLD_BUILD)/$(1)/checks/hold_area.txt: $(2).def scripts/hold_area.py
	mkdir -p $(HOLD_BUILD)/$(1)/checks
	python3 scripts/hold_area.py $(2).def > $$@.part || { cat $$@.part; exit 1; }
	mv $$@.part $$@

$(HOLD_BUILD)/$(1)/checks/floorplan.txt: $(2).def scripts/check_floorplan.py
	mkdir -p $(HOLD_BUILD)/$(1)/checks
	python3 scripts/check_floorplan.py $(2).def flow/settings.tcl $(6) > $$@.part || { cat $$@.part; exit 1; }
	mv $$@.part $$@

$(HOLD_BUILD)/$(1)/checks/changes.txt: $(2).def $(4) scripts/eco_changes.py
	mkdir -p $(HOLD_BUILD)/$(1)/checks
	python3 scripts/eco_changes.py $(4) $(2).def $(5) > $$@.part || { head -12 $$@.part; exit 1; }
	mv $$@.part $$@

.PHONY: hold-$(1)-checks hold-$(1)-scan-flush hold-$(1)-reset-x
hold-$(1)-checks: $(addprefix $(HOLD_BUILD)/$(1)/checks/,hold_area.txt floorplan.txt changes.txt \
                  clock_slow_func.txt clock_slow_shift.txt clock_fast_func.txt clock_fast_shift.txt)
	cat $$^

hold-$(1)-scan-flush: $(2).v
	$$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(2).v SCAN_BUILD=$(HOLD_BUILD)/$(1)/scan $(7)

hold-$(1)-reset-x: $(HOLD_BUILD)/$(1)/src/applied
	$$(MAKE) --no-print-directory reset-x SIM_BUILD=$(HOLD_BUILD)/$(1)/sim \
	    SIM_RTL="$$$$(echo $(HOLD_BUILD)/$(1)/src/rtl/*.sv)" $(8)
endef

HOLD_COMPACT_SCAN  = SCAN_MODELS="$(COMPACT_SCAN_MODELS)"
HOLD_COMPACT_RESET = SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)"

$(eval $(call hold_checks,base,$(HOLD_BUILD)/base/9_hold,,$(FLOW_BUILD)/6_final.def,$(HOLD_BUILD)/base/round2/reports/route_drc.rpt,,,))
$(eval $(call hold_checks,fix,$(HOLD_BUILD)/fix/9_hold,,$(FIX_BUILD)/8_fix.def,$(HOLD_BUILD)/fix/round2/reports/route_drc.rpt,,,))
$(eval $(call hold_checks,grade,$(HOLD_BUILD)/grade/9_hold,CORE_PERIOD=$(GRADE_PERIOD) FLOW_SETTINGS=flow/grade_155.tcl,$(GRADE_BUILD)/7_grade.def,$(HOLD_BUILD)/grade/round2/reports/route_drc.rpt,,,))
$(eval $(call hold_checks,lp,$(HOLD_BUILD)/lp/9_hold,FLOW_SETTINGS=$(LP_SETTINGS),$(LP_BUILD)/7_lp.def,$(HOLD_BUILD)/lp/round2/reports/route_drc.rpt,,,))
$(eval $(call hold_checks,spare,$(HOLD_BUILD)/spare/9_hold,FLOW_SETTINGS=$(SPARE_SETTINGS),$(SPARE_BUILD)/7_spare.def,$(HOLD_BUILD)/spare/round2/reports/route_drc.rpt,,,))
$(eval $(call hold_checks,compact,$(HOLD_BUILD)/compact/9_hold,FLOW_SETTINGS=$(COMPACT_SETTINGS),$(COMPACT_BUILD)/7_compact.def,$(HOLD_BUILD)/compact/round2/reports/route_drc.rpt,$(COMPACT_SETTINGS),$(HOLD_COMPACT_SCAN),$(HOLD_COMPACT_RESET)))
$(eval $(call hold_checks,metal,$(HOLD_METAL)/7_metal,FLOW_SETTINGS=$(SPARE_SETTINGS),$(HOLD_BUILD)/spare/9_hold.def,$(HOLD_METAL)/reports/route_drc.rpt,,,))
$(eval $(call hold_checks,compact_metal,$(HOLD_CM)/7_compact_metal,FLOW_SETTINGS=$(COMPACT_SETTINGS),$(HOLD_BUILD)/compact/9_hold.def,$(HOLD_CM)/reports/finish_drc.rpt,$(COMPACT_SETTINGS),$(HOLD_COMPACT_SCAN),$(HOLD_COMPACT_RESET)))

# ----------------------------------------------------------------------------
# Synchronizer model runs on the patched RTL
# ----------------------------------------------------------------------------

# hold_sync: name, extra variables of the model runs
define hold_sync
.PHONY: hold-$(1)-sync-model
hold-$(1)-sync-model: $(HOLD_BUILD)/$(1)/src/applied
	$$(MAKE) --no-print-directory sync-model SYNC_MODEL_RTL="$$$$(echo $(HOLD_BUILD)/$(1)/src/rtl/*.sv)" \
	    SYNC_MODEL_BENCH="$(HOLD_BUILD)/$(1)/src/tb/xcs_reference.sv $(HOLD_BUILD)/$(1)/src/tb/tb_isaba_xcs.sv" \
	    SYNC_MODEL_BUILD=$(HOLD_BUILD)/$(1)/sim_model SYNC_MODEL_RUNS=$(FIX_SYNC_RUNS) $(2)
endef

$(eval $(call hold_sync,fix,))
$(eval $(call hold_sync,lp,))
$(eval $(call hold_sync,metal,))
$(eval $(call hold_sync,compact,SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)" SYNC_MODEL_COUNT=14))
$(eval $(call hold_sync,compact_metal,SIM_SRAMS="$(COMPACT_CHECKS_SRAMS)" SYNC_MODEL_COUNT=15))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# hold_handoff: name, layout stem
define hold_handoff
.PHONY: handoff-hold-$(1)
handoff-hold-$(1): $(abspath build/handoff_hold_$(1))/isaba_xcs.lef

$(abspath build/handoff_hold_$(1))/isaba_xcs.lef: $(2).odb $(2).gds $(HANDOFF_INPUTS) $(ECO_SDC)
	$$(call handoff_views,$(abspath build/handoff_hold_$(1)),$(abspath build/handoff_hold_$(1))_work,$(2).odb,$(2).def,$(2).v,$(2).gds,eco)
endef

$(eval $(call hold_handoff,base,$(HOLD_BUILD)/base/9_hold))
$(eval $(call hold_handoff,fix,$(HOLD_BUILD)/fix/9_hold))
$(eval $(call hold_handoff,grade,$(HOLD_BUILD)/grade/9_hold))
$(eval $(call hold_handoff,lp,$(HOLD_BUILD)/lp/9_hold))
$(eval $(call hold_handoff,spare,$(HOLD_BUILD)/spare/9_hold))
$(eval $(call hold_handoff,compact,$(HOLD_BUILD)/compact/9_hold))
$(eval $(call hold_handoff,metal,$(HOLD_METAL)/7_metal))
$(eval $(call hold_handoff,compact_metal,$(HOLD_CM)/7_compact_metal))

$(abspath build/handoff_hold_grade)/isaba_xcs.lef: export CORE_PERIOD = $(GRADE_PERIOD)
$(abspath build/handoff_hold_compact)/isaba_xcs.lef: export FLOW_SETTINGS = $(COMPACT_SETTINGS)
$(abspath build/handoff_hold_compact_metal)/isaba_xcs.lef: export FLOW_SETTINGS = $(COMPACT_SETTINGS)

# ----------------------------------------------------------------------------
# Masks of the metal revisions against their patched starts
# ----------------------------------------------------------------------------

.PHONY: hold-metal-layers hold-compact_metal-layers
hold-metal-layers: $(HOLD_METAL)/checks/layers.txt
hold-compact_metal-layers: $(HOLD_CM)/checks/layers.txt

$(HOLD_METAL)/checks/layers.txt: $(HOLD_METAL)/7_metal.gds $(HOLD_BUILD)/spare/9_hold.gds scripts/compare_layers.py
	mkdir -p $(HOLD_METAL)/checks
	$(PYTHON_EXE) scripts/compare_layers.py $(HOLD_BUILD)/spare/9_hold.gds $(HOLD_METAL)/7_metal.gds \
	    --may-change $(METAL_MASKS) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

$(HOLD_CM)/checks/layers.txt: $(HOLD_CM)/7_compact_metal.gds $(HOLD_BUILD)/compact/9_hold.gds scripts/compare_layers.py
	mkdir -p $(HOLD_CM)/checks
	$(PYTHON_EXE) scripts/compare_layers.py $(HOLD_BUILD)/compact/9_hold.gds $(HOLD_CM)/7_compact_metal.gds \
	    --may-change $(CM_MASKS) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# ----------------------------------------------------------------------------
# Fault run of the proof
# ----------------------------------------------------------------------------

# The base's edited netlist with the core side's wait taken out of its hold
# term must be found different from the patched synthesis
.PHONY: hold-proof-fault
hold-proof-fault: $(HOLD_BUILD)/base/proof/edited.v $(HOLD_BUILD)/base/synth/1_synth.v
	mkdir -p $(HOLD_BUILD)/base/proof_fault
	sed '/hold_status_hold (/,/;/s/\.B(\\u_cfg_sync\.status_wait\[5\]_n )/.B(1'"'"'b0)/' \
	    $(HOLD_BUILD)/base/proof/edited.v > $(HOLD_BUILD)/base/proof_fault/candidate.v
	test "$$(diff $(HOLD_BUILD)/base/proof/edited.v $(HOLD_BUILD)/base/proof_fault/candidate.v | grep -c '^>')" -eq 1 \
	    || { echo "hold-proof-fault: the wait's pin was not found"; exit 1; }
	$(call patch_proof,$$(realpath -m $(HOLD_BUILD)/base/proof_fault/run),$(HOLD_BUILD)/base/synth/1_synth.v,$(HOLD_BUILD)/base/proof_fault/candidate.v)
	cd $$(realpath $(HOLD_BUILD)/base/proof_fault/run) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; \
	status=$$?; grep -h 'Verdict' equivalence.log; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' equivalence.log; then \
	    echo "hold-proof-fault: the missing wait was found"; \
	else \
	    echo "hold-proof-fault: FAIL, exit $$status"; exit 1; \
	fi
