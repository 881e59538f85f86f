# ----------------------------------------------------------------------------
# eco.mk    Tool commands behind the second stepping's ECO
# ----------------------------------------------------------------------------

ECO_THREADS ?= 4
ECO_BUILD   ?= $(abspath build/eco)
ECO_LOGS     = $(ECO_BUILD)/logs
ECO_CHECKS   = $(ECO_BUILD)/checks

HANDOFF_ECO ?= $(abspath build/handoff_eco)

ECO_SCRIPTS = eco/eco.tcl eco/scenes.tcl eco/func.sdc eco/shift.sdc \
              constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/common.tcl

ECO_LAYOUT = FLOW_THREADS=$(ECO_THREADS) $(LAYOUT) -threads $(ECO_THREADS) -exit

.PHONY: eco eco-equivalence eco-checks handoff-eco handoff-eco-check

eco: $(ECO_BUILD)/7_eco.gds $(ECO_BUILD)/reports/before_summary.txt $(ECO_BUILD)/reports/after_summary.txt

eco-equivalence: $(ECO_BUILD)/equivalence/passed

handoff-eco: $(HANDOFF_ECO)/isaba_xcs.lef

eco-checks: $(ECO_CHECKS)/changes.txt $(ECO_CHECKS)/hold_area.txt \
            $(foreach case,slow_func slow_shift fast_func fast_shift,$(ECO_CHECKS)/clock_$(case).txt)

# ----------------------------------------------------------------------------
# Parasitics of the base at each corner
# ----------------------------------------------------------------------------

$(ECO_BUILD)/base_slow.spef $(ECO_BUILD)/base_fast.spef &: $(FLOW_BUILD)/6_final.spef scripts/spef_corners.py
	mkdir -p $(ECO_LOGS)
	python3 scripts/spef_corners.py $< $(ECO_BUILD)/base_slow.spef $(ECO_BUILD)/base_fast.spef

# Work list of the ECO: the base timed to the second stepping's constraints
$(ECO_BUILD)/reports/before_summary.txt: $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/base_slow.spef $(ECO_BUILD)/base_fast.spef \
        eco/timing.tcl $(ECO_SCRIPTS)
	ECO_DB=$(FLOW_BUILD)/6_final.odb ECO_REPORTS=$(ECO_BUILD)/reports ECO_STAGE=before \
	ECO_SPEF_SLOW=$(ECO_BUILD)/base_slow.spef ECO_SPEF_FAST=$(ECO_BUILD)/base_fast.spef \
	    $(ECO_LAYOUT) eco/timing.tcl > $(ECO_LOGS)/6_base_timing.log 2>&1 || { tail -20 $(ECO_LOGS)/6_base_timing.log; exit 1; }

# ----------------------------------------------------------------------------
# ECO database, GDS and timing
# ----------------------------------------------------------------------------

# The base is read from the flow's folder, and a new base routes the ECO
# again. The base's netlist and DEF are written with its database, so the
# targets below name the database for both.
ECO_ROUND = $(ECO_BUILD)/round1

$(ECO_ROUND)/7_eco.odb $(ECO_ROUND)/7_eco.def $(ECO_ROUND)/7_eco.v $(ECO_ROUND)/7_eco.spef &: \
        $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/base_slow.spef $(ECO_BUILD)/base_fast.spef $(ECO_SCRIPTS)
	mkdir -p $(ECO_LOGS) $(ECO_ROUND)
	ECO_BASE=$(FLOW_BUILD)/6_final.odb ECO_BUILD=$(ECO_ROUND) \
	ECO_SPEF_SLOW=$(ECO_BUILD)/base_slow.spef ECO_SPEF_FAST=$(ECO_BUILD)/base_fast.spef \
	    $(ECO_LAYOUT) eco/eco.tcl > $(ECO_LOGS)/7_eco_round1.log 2>&1 || { tail -20 $(ECO_LOGS)/7_eco_round1.log; exit 1; }
	tools/log_check.sh $(ECO_LOGS)/7_eco_round1.log

$(ECO_ROUND)/eco_slow.spef $(ECO_ROUND)/eco_fast.spef &: $(ECO_ROUND)/7_eco.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(ECO_ROUND)/eco_slow.spef $(ECO_ROUND)/eco_fast.spef

# Second round on the first round's extraction, for nets that the router
# lengthened past the limits
ECO_ROUND2 = $(ECO_BUILD)/round2

$(ECO_ROUND2)/7_eco.odb $(ECO_ROUND2)/7_eco.def $(ECO_ROUND2)/7_eco.v $(ECO_ROUND2)/7_eco.spef &: \
        $(ECO_ROUND)/7_eco.odb $(ECO_ROUND)/eco_slow.spef $(ECO_ROUND)/eco_fast.spef $(ECO_SCRIPTS)
	mkdir -p $(ECO_ROUND2)
	ECO_BASE=$(ECO_ROUND)/7_eco.odb ECO_BUILD=$(ECO_ROUND2) \
	ECO_SPEF_SLOW=$(ECO_ROUND)/eco_slow.spef ECO_SPEF_FAST=$(ECO_ROUND)/eco_fast.spef \
	    $(ECO_LAYOUT) eco/eco.tcl > $(ECO_LOGS)/7_eco_round2.log 2>&1 || { tail -20 $(ECO_LOGS)/7_eco_round2.log; exit 1; }
	tools/log_check.sh $(ECO_LOGS)/7_eco_round2.log

$(ECO_ROUND2)/eco_slow.spef $(ECO_ROUND2)/eco_fast.spef &: $(ECO_ROUND2)/7_eco.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(ECO_ROUND2)/eco_slow.spef $(ECO_ROUND2)/eco_fast.spef

# Third round, for a net that the second round's resizing sent on a detour
$(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.v $(ECO_BUILD)/7_eco.spef &: \
        $(ECO_ROUND2)/7_eco.odb $(ECO_ROUND2)/eco_slow.spef $(ECO_ROUND2)/eco_fast.spef $(ECO_SCRIPTS)
	ECO_BASE=$(ECO_ROUND2)/7_eco.odb ECO_BUILD=$(ECO_BUILD) \
	ECO_SPEF_SLOW=$(ECO_ROUND2)/eco_slow.spef ECO_SPEF_FAST=$(ECO_ROUND2)/eco_fast.spef \
	    $(ECO_LAYOUT) eco/eco.tcl > $(ECO_LOGS)/7_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/7_eco.log; exit 1; }
	tools/log_check.sh $(ECO_LOGS)/7_eco.log

$(ECO_BUILD)/7_eco.gds: $(ECO_BUILD)/7_eco.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/7_eco.def $@ > $(ECO_LOGS)/7_eco_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/7_eco_gds.log; exit 1; }

$(ECO_BUILD)/eco_slow.spef $(ECO_BUILD)/eco_fast.spef &: $(ECO_BUILD)/7_eco.spef scripts/spef_corners.py
	python3 scripts/spef_corners.py $< $(ECO_BUILD)/eco_slow.spef $(ECO_BUILD)/eco_fast.spef

$(ECO_BUILD)/reports/after_summary.txt: $(ECO_BUILD)/eco_slow.spef $(ECO_BUILD)/eco_fast.spef eco/timing.tcl $(ECO_SCRIPTS)
	ECO_DB=$(ECO_BUILD)/7_eco.odb ECO_REPORTS=$(ECO_BUILD)/reports ECO_STAGE=after \
	ECO_SPEF_SLOW=$(ECO_BUILD)/eco_slow.spef ECO_SPEF_FAST=$(ECO_BUILD)/eco_fast.spef \
	    $(ECO_LAYOUT) eco/timing.tcl > $(ECO_LOGS)/7_eco_timing.log 2>&1 || { tail -20 $(ECO_LOGS)/7_eco_timing.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the base netlist
# ----------------------------------------------------------------------------

# Both netlists hold the same scan chains, so every mode is compared, and
# register by register. The checker refuses paths through links and inputs
# in its own folder, so it runs in the resolved folder with its inputs one
# level below.
ECO_EQ_LIBS = $(addprefix --lib ,$(SLOW_LIBS))

$(ECO_BUILD)/equivalence/passed: $(ECO_BUILD)/7_eco.v $(FLOW_BUILD)/6_final.odb
	folder=$$(realpath -m $(ECO_BUILD))/equivalence; \
	rm -rf $$folder && mkdir -p $$folder/inputs && \
	cp $(FLOW_BUILD)/6_final.v $$folder/inputs/base.v && \
	cp $(ECO_BUILD)/7_eco.v $$folder/inputs/eco.v && \
	cd $$folder && $(EQUIVALENCE) inputs/base.v inputs/eco.v --top isaba_xcs $(ECO_EQ_LIBS) --paired \
	    --clock core_clk --clock fab_clk --clock ring_clk --threads $(ECO_THREADS) --wall 1500 \
	    --report report.json > equivalence.log 2>&1 \
	    || { tail -30 equivalence.log; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Own checks on the ECO
# ----------------------------------------------------------------------------

$(ECO_CHECKS)/changes.txt: $(ECO_BUILD)/7_eco.def $(FLOW_BUILD)/6_final.odb scripts/eco_changes.py
	mkdir -p $(ECO_CHECKS)
	python3 scripts/eco_changes.py $(FLOW_BUILD)/6_final.def $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/reports/route_drc.rpt > $@.part || { head -12 $@.part; exit 1; }
	mv $@.part $@

$(ECO_CHECKS)/hold_area.txt: $(ECO_BUILD)/7_eco.def scripts/hold_area.py
	mkdir -p $(ECO_CHECKS)
	python3 scripts/hold_area.py $(ECO_BUILD)/7_eco.def > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(ECO_CHECKS)/clock_%.txt: $(ECO_BUILD)/eco_slow.spef $(ECO_BUILD)/eco_fast.spef scripts/clock_checks.tcl
	mkdir -p $(ECO_CHECKS)
	CHECK_DB=$(ECO_BUILD)/7_eco.odb CHECK_SPEF=$(ECO_BUILD)/eco_$(word 1,$(subst _, ,$*)).spef \
	CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_OUT=$@.part \
	    $(ECO_LAYOUT) scripts/clock_checks.tcl > $(ECO_CHECKS)/clock_$*.log 2>&1 || { tail -20 $(ECO_CHECKS)/clock_$*.log; exit 1; }
	mv $@.part $@

# ----------------------------------------------------------------------------
# Hand-off views of the ECO
# ----------------------------------------------------------------------------

# The same recipe as the base's, on the ECO's layout and constraints. The
# ECO's functional constraints source the base's, and the model's copies keep
# that link.
HANDOFF_ECO_WORK ?= $(HANDOFF_ECO)_work

ECO_SDC = eco/func.sdc eco/shift.sdc constraints/func.sdc constraints/shift.sdc

$(HANDOFF_ECO)/isaba_xcs.lef: $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/7_eco.gds $(HANDOFF_INPUTS) $(ECO_SDC)
	$(call handoff_views,$(HANDOFF_ECO),$(HANDOFF_ECO_WORK),$(ECO_BUILD)/7_eco.odb,$(ECO_BUILD)/7_eco.def,$(ECO_BUILD)/7_eco.v,$(ECO_BUILD)/7_eco.gds,eco)

handoff-eco-check:
	python3 scripts/check_handoff.py $(HANDOFF_ECO) $(ECO_BUILD)/7_eco.def $(HANDOFF_ECO_WORK)
