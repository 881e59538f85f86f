# ----------------------------------------------------------------------------
# Makefile    Build targets of the isaba_xcs block
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := place

include tools/flow.mk
include tools/scan.mk
include tools/sim.mk
include tools/eco.mk
include tools/parity.mk
include tools/mutant_proof.mk
include tools/fix.mk
include tools/grade.mk
include tools/lp.mk
include tools/lp_gating.mk
include tools/direct_hold.mk
include tools/metal.mk
include tools/read_enable.mk
include tools/flip_stop.mk
include tools/compact.mk
include tools/compact_checks.mk
include tools/compact_ports.mk
include tools/compact_parity.mk
include tools/compact_metal.mk
include tools/compact_metal_checks.mk
include tools/compact_metal_tests.mk
include tools/compact_metal_ports.mk
include tools/macro_power.mk
include tools/cfg_reset.mk
include tools/hold.mk

.PHONY: synth units floorplan pdn place cts grt route final gds handoff checks equivalence early check-floorplan \
        picture layout-picture function ci signoff quick clean-flow \
        scan-flush scan-flush-placed scan-flush-fault scan-flush-fault-placed bench-four-state bench-verilator reset-x reset-x-fault \
        eco eco-equivalence eco-checks eco-signoff eco-quick fix-signoff fix-quick grade-signoff grade-quick \
        lp-signoff lp-quick spare-signoff spare-quick metal-signoff metal-quick compact-signoff compact-quick

synth: $(FLOW_BUILD)/1_synth.v
units: $(FLOW_BUILD)/unit_cells.txt
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
pdn: $(FLOW_BUILD)/2_2_pdn.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/6_final.odb
final: $(FLOW_BUILD)/6_final.spef
gds: $(FLOW_BUILD)/6_final.gds
handoff: $(HANDOFF)/isaba_xcs.lef
checks: $(CLOCK_CHECKS) $(CHECKS)/overflow.txt $(CHECKS)/hold_area.txt $(CHECKS)/floorplan.txt
equivalence: $(FLOW_BUILD)/equivalence/passed

# Netlists and DEFs are written with each database
$(FLOW_BUILD)/3_place.v $(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/3_place.odb ;
$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.odb ;

# Constraints and placement rules on the placed DEF
early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/isaba_xcs.toml --early $(FLOW_BUILD)/3_place.def

check-floorplan: $(FLOW_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/3_place.def flow/settings.tcl

# Bench, coverage, mutants and the lock on the sources alone
function:
	signoff run signoff/isaba_xcs.toml --only $(FUNCTION_CHECKS) --out build/signoff/function

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Scan shift on the placed netlist, since the chains are stitched at placement
scan-flush-placed: $(FLOW_BUILD)/3_place.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FLOW_BUILD)/3_place.v SCAN_BUILD=$(abspath build/scan_placed)

scan-flush-fault-placed: $(FLOW_BUILD)/3_place.v
	$(MAKE) --no-print-directory scan-flush-fault SCAN_NETLIST=$(FLOW_BUILD)/3_place.v

# Each step runs even when an earlier one fails, so that one landing shows
# every failure. The steps run in three lanes side by side, after the
# patched sources that two lanes share are made once.
CI_RTL    = function parity parity-fault engine-mutant-proof engine-mutant-proof-fault engine-mask-proof \
            cfg-reset cfg-reset-fault cfg-reset-fault-wait cfg-reset-mutants
CI_LAYOUT = place check-floorplan equivalence early scan-flush-placed scan-flush-fault-placed \
            grade-place grade-early compact-place compact-check-floorplan compact-early
CI_MODEL  = flip-erratum fix-sync-short
CI_STEPS  = $(CI_RTL) $(CI_LAYOUT) $(CI_MODEL)
CI_DIR    = build/ci

define ci_lane
( passed=0; failed=0; \
  for step in $(2); do \
      if $(MAKE) --no-print-directory $$step >> $(CI_DIR)/$(1).log 2>&1; then passed=$$((passed + 1)); \
      else failed=$$((failed + 1)); echo "ci: step $$step failed" >> $(CI_DIR)/$(1).log; fi; \
  done; \
  echo "$$passed $$failed" > $(CI_DIR)/$(1).count ) &
endef

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory $(FIX_SRC)/applied $(COMPACT_SRC)/applied > $(CI_DIR)/sources.log 2>&1 \
	    || { cat $(CI_DIR)/sources.log; echo "ci: the patched sources could not be made"; exit 1; }
	@$(call ci_lane,rtl,$(CI_RTL)) \
	$(call ci_lane,layout,$(CI_LAYOUT)) \
	$(call ci_lane,model,$(CI_MODEL)) \
	wait; \
	passed=0; failed=0; \
	for lane in rtl layout model; do \
	    echo "ci: lane $$lane"; cat $(CI_DIR)/$$lane.log; \
	    if [ -s $(CI_DIR)/$$lane.count ]; then \
	        read lane_passed lane_failed < $(CI_DIR)/$$lane.count; \
	        passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	    else echo "ci: lane $$lane ended without its count"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed of $(words $(CI_STEPS)) steps"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

PICTURE_DEF ?= $(FLOW_BUILD)/3_place.def
PICTURE_WIDTH ?= 800

picture: $(PICTURE_DEF)
	mkdir -p $(FLOW_BUILD)/picture
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(FLOW_BUILD)/picture/layout.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit flow/picture.tcl > $(FLOW_BUILD)/picture/picture.log 2>&1
	@echo "picture: $(FLOW_BUILD)/picture/layout.png"

# The README's picture is the delivered base revision's routed layout
layout-picture:
	$(MAKE) picture PICTURE_DEF=$(HOLD_BUILD)/base/9_hold.def PICTURE_WIDTH=640
	cp $(FLOW_BUILD)/picture/layout.png doc/layout.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/isaba_xcs.toml

# Every layout that the delivered revisions start from, the eight launch
# hold revisions and their hand-off views, then the sign-off command on
# each revision, one run at a time, and beside it in a second lane each
# revision's own checks: the base, the fixed revision and the speed grade
# with the cfg_sync reset sweep and the base's flip erratum, the low-power
# stepping, the spares layout and the metal revision with the direct-hold
# assertion, and the compact derivative and its metal revision. Every
# layout and view is built first, one after another with pinned threads,
# and neither lane builds one. All of them run, and the target fails if
# any failed. The checks of the page logic that the launch hold leaves as
# it was (gating, read enable, stopped clock, port comparison, parity and
# the compact metal revision's tests) run on the RTL of the revisions that
# the launch hold revisions were made from, and the compact metal
# revision's tests on its routed netlist too, so that layout is built as
# well.
HOLD_REVISIONS  = base fix grade lp spare metal compact compact_metal
SIGNOFF_LAYOUTS = gds fix grade lp spare compact compact-metal \
                  $(addprefix hold-,$(HOLD_REVISIONS)) $(addprefix handoff-hold-,$(HOLD_REVISIONS))
SIGNOFF_CORES  ?= 12
SIGNOFF_FLAGS  ?=

signoff:
	$(MAKE) $(SIGNOFF_LAYOUTS)
	status=0; \
	$(MAKE) -j2 --output-sync=recurse signoff-runs signoff-own-checks || status=1; \
	exit $$status

.PHONY: signoff-runs signoff-own-checks

signoff-runs:
	status=0; \
	for revision in $(HOLD_REVISIONS); do $(MAKE) hold-signoff-$$revision || status=1; done; \
	exit $$status

signoff-own-checks:
	status=0; \
	for revision in $(HOLD_REVISIONS); do $(MAKE) hold-own-checks-$$revision || status=1; done; \
	exit $$status

# Launch hold revisions: configuration and the runs after the own checks
HOLD_CONFIG_base          = signoff/isaba_xcs_hold.toml
HOLD_CONFIG_fix           = signoff/isaba_xcs_hold_fix.toml
HOLD_CONFIG_grade         = signoff/isaba_xcs_hold_155.toml
HOLD_CONFIG_lp            = signoff/isaba_xcs_hold_lp.toml
HOLD_CONFIG_spare         = signoff/isaba_xcs_hold_spare.toml
HOLD_CONFIG_metal         = signoff/isaba_xcs_hold_metal.toml
HOLD_CONFIG_compact       = signoff/isaba_xcs_hold_compact.toml
HOLD_CONFIG_compact_metal = signoff/isaba_xcs_hold_compact_metal.toml

HOLD_RUNS_base          = hold-base-proof hold-proof-fault hold-base-reset-x flip-erratum \
                          cfg-reset cfg-reset-fault cfg-reset-fault-wait cfg-reset-mutants
HOLD_RUNS_fix           = hold-fix-proof hold-fix-reset-x hold-fix-sync-model
HOLD_RUNS_grade         = hold-grade-proof
HOLD_RUNS_lp            = hold-lp-proof hold-lp-reset-x hold-lp-sync-model lp-gating
HOLD_RUNS_spare         = hold-spare-proof
HOLD_RUNS_metal         = hold-metal-layers hold-metal-reset-x hold-metal-sync-model metal-gating flip-stop \
                          flip-stop-fault read-enable read-enable-lp hold-metal-read-enable-gate direct-hold
HOLD_RUNS_compact       = hold-compact-proof hold-compact-reset-x hold-compact-sync-model hold-compact-read-enable-gate \
                          $(filter-out compact-reset-x compact-sync-model compact-read-enable-gate-routed,$(COMPACT_RUNS))
HOLD_RUNS_compact_metal = hold-compact_metal-layers hold-compact_metal-reset-x hold-compact_metal-sync-model \
                          hold-compact_metal-read-enable-gate \
                          $(filter-out compact-metal-layers-fault compact-metal-reset-x compact-metal-sync-model \
                              compact-metal-read-enable-gate-routed,$(CM_RUNS))

hold-signoff-%:
	signoff run $(HOLD_CONFIG_$*) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/hold_$*

hold-own-checks-%:
	status=0; \
	$(MAKE) -k hold-$*-checks || status=1; \
	$(MAKE) hold-$*-scan-flush || status=1; \
	for run in $(HOLD_RUNS_$*); do $(MAKE) $$run || status=1; done; \
	exit $$status

# The read enable check on the routed netlists of the revisions with the
# page read enable
.PHONY: hold-metal-read-enable-gate hold-compact-read-enable-gate hold-compact_metal-read-enable-gate

hold-metal-read-enable-gate: $(HOLD_METAL)/src/applied
	$(MAKE) --no-print-directory read-enable-gate NETLIST=$(HOLD_METAL)/7_metal.v \
	    READ_ENABLE_SRC=$(HOLD_METAL)/src READ_ENABLE_GATE_OUT=$(HOLD_METAL)/read_enable_gate

hold-compact-read-enable-gate: $(HOLD_BUILD)/compact/src/applied
	$(MAKE) --no-print-directory read-enable-gate NETLIST=$(HOLD_BUILD)/compact/9_hold.v \
	    READ_ENABLE_SRC=$(HOLD_BUILD)/compact/src READ_ENABLE_GATE_OUT=$(HOLD_BUILD)/compact/read_enable_gate \
	    $(COMPACT_ENABLE_VARS)

hold-compact_metal-read-enable-gate: $(HOLD_CM)/src/applied
	$(MAKE) --no-print-directory read-enable-gate NETLIST=$(HOLD_CM)/7_compact_metal.v \
	    READ_ENABLE_SRC=$(HOLD_CM)/src READ_ENABLE_GATE_OUT=$(HOLD_CM)/read_enable_gate $(CM_ENABLE_VARS)

# The earlier revisions, which the launch hold revisions replace: every
# layout and view, and their sign-offs with their own checks, as release
# 1.6 ran them
EARLIER_LAYOUTS = gds handoff fix handoff-fix grade handoff-grade lp handoff-lp \
                  spare handoff-spare metal handoff-metal compact handoff-compact \
                  compact-metal handoff-compact-metal

.PHONY: signoff-earlier signoff-earlier-base signoff-earlier-lp signoff-earlier-compact

signoff-earlier:
	$(MAKE) $(EARLIER_LAYOUTS)
	status=0; \
	$(MAKE) -j3 --output-sync=recurse signoff-earlier-base signoff-earlier-lp signoff-earlier-compact || status=1; \
	exit $$status

signoff-earlier-base:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k checks || status=1; \
	cat $(CHECKS)/*.txt; \
	$(MAKE) scan-flush SCAN_NETLIST=$(FLOW_BUILD)/6_final.v || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) flip-erratum || status=1; \
	$(MAKE) fix-signoff || status=1; \
	$(MAKE) grade-signoff GRADE_RTL_RUNS= || status=1; \
	exit $$status

signoff-earlier-lp:
	status=0; \
	$(MAKE) lp-signoff || status=1; \
	$(MAKE) spare-signoff || status=1; \
	$(MAKE) metal-signoff || status=1; \
	$(MAKE) direct-hold || status=1; \
	exit $$status

signoff-earlier-compact:
	status=0; \
	$(MAKE) compact-signoff || status=1; \
	$(MAKE) compact-metal-signoff || status=1; \
	exit $$status

# Timing and electrical rules only, between layouts
quick: gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/quick

# Second stepping: sign-off of the ECO, whole and quick
ECO_SIGNOFF_CONFIG = signoff/isaba_xcs_eco.toml

eco-signoff: eco
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out build/signoff/isaba_xcs_eco || status=1; \
	$(MAKE) -k eco-checks eco-equivalence || status=1; \
	cat $(ECO_CHECKS)/*.txt; \
	exit $$status

# Speed grade: sign-off, own checks, the proof against the fixed RTL, the
# views against the fixed stepping's, and the scan shift. Its RTL is the
# fixed stepping's patched copy, so the reset check and the synchronizer
# model runs are that stepping's. make signoff has just run them in
# fix-signoff and leaves them out here.
GRADE_SIGNOFF_CONFIG = signoff/isaba_xcs_155.toml
GRADE_RTL_RUNS ?= fix-reset-x fix-sync-model

grade-signoff: grade handoff-grade
	status=0; \
	signoff run $(GRADE_SIGNOFF_CONFIG) --out build/signoff/isaba_xcs_155 || status=1; \
	$(MAKE) -k grade-checks grade-equivalence grade-views || status=1; \
	cat $(GRADE_CHECKS)/*.txt; \
	$(MAKE) grade-scan-flush || status=1; \
	for run in $(GRADE_RTL_RUNS); do $(MAKE) $$run || status=1; done; \
	exit $$status

grade-quick: grade
	signoff run $(GRADE_SIGNOFF_CONFIG) --only slack,electrical,frozen,equiv --out build/signoff/grade_quick

# Low-power stepping: sign-off, own checks, the views against the fixed
# stepping's, the scan shift, the reset check, the synchronizer model runs
# and the gating check. The gating check's fault runs take a quarter of an
# hour and have their own target, lp-gating-fault. The proof against the
# low-power RTL (lp-equivalence) is left out, because it ends without a
# verdict; the sign-off command's rtl check proves that netlist against
# the RTL register by register.
LP_SIGNOFF_CONFIG = signoff/isaba_xcs_lp.toml

lp-signoff: lp handoff-lp
	status=0; \
	signoff run $(LP_SIGNOFF_CONFIG) --out build/signoff/isaba_xcs_lp || status=1; \
	$(MAKE) -k lp-checks lp-views || status=1; \
	cat $(LP_CHECKS)/*.txt; \
	$(MAKE) lp-scan-flush || status=1; \
	for run in lp-reset-x lp-sync-model lp-gating; do $(MAKE) $$run || status=1; done; \
	exit $$status

lp-quick: lp
	signoff run $(LP_SIGNOFF_CONFIG) --only slack,electrical,frozen,equiv --out build/signoff/lp_quick

# Spares layout: sign-off, own checks, the views against the fixed and
# low-power steppings' and the scan shift. Its RTL is the low-power
# stepping's, whose reset check, model runs and gating check lp-signoff
# has just run.
SPARE_SIGNOFF_CONFIG = signoff/isaba_xcs_spare.toml

spare-signoff: spare handoff-spare
	status=0; \
	signoff run $(SPARE_SIGNOFF_CONFIG) --out build/signoff/isaba_xcs_spare || status=1; \
	$(MAKE) -k spare-checks spare-views || status=1; \
	cat $(SPARE_CHECKS)/*.txt; \
	$(MAKE) spare-scan-flush || status=1; \
	exit $$status

spare-quick: spare
	signoff run $(SPARE_SIGNOFF_CONFIG) --only slack,electrical,frozen,equiv --out build/signoff/spare_quick

# Metal revision: sign-off, own checks, the changed masks, the views, the
# scan shift, and the reset check, model runs, gating check and read
# enable check on the patched RTL, with the read enable check on the
# revision's netlist too
METAL_SIGNOFF_CONFIG = signoff/isaba_xcs_metal.toml

metal-signoff: metal handoff-metal
	status=0; \
	signoff run $(METAL_SIGNOFF_CONFIG) --out build/signoff/isaba_xcs_metal || status=1; \
	$(MAKE) -k metal-checks metal-layers metal-views || status=1; \
	cat $(METAL_CHECKS)/*.txt; \
	$(MAKE) metal-scan-flush || status=1; \
	for run in metal-reset-x metal-sync-model metal-gating flip-stop flip-stop-fault \
	        read-enable read-enable-lp read-enable-gate-metal; do \
	    $(MAKE) $$run || status=1; \
	done; \
	exit $$status

# The read enable check on the metal revision's routed netlist
.PHONY: read-enable-gate-metal

read-enable-gate-metal: metal
	$(MAKE) --no-print-directory read-enable-gate NETLIST=$(METAL_BUILD)/7_metal.v

metal-quick: metal
	signoff run $(METAL_SIGNOFF_CONFIG) --only slack,electrical,frozen,equiv --out build/signoff/metal_quick

# Compact derivative: sign-off, own checks, pin order against the fixed
# stepping's, the scan shift, and the checks of its RTL: reset, model runs,
# gating, stopped clock, read enable on the RTL and the routed netlist, port
# comparison with the metal revision, and the parity test of its macros,
# each with its fault run. The proof of the placed netlist against the RTL
# (compact-equivalence) is left out, because like the low-power stepping's
# it ends without a verdict; the sign-off command's rtl and equiv checks
# prove the routed netlist register by register.
COMPACT_SIGNOFF_CONFIG = signoff/isaba_xcs_compact.toml
COMPACT_RUNS = compact-reset-x compact-sync-model compact-gating \
               compact-flip-stop compact-flip-stop-fault compact-flip-stop-fault-sync compact-read-enable \
               compact-read-enable-fault compact-read-enable-gate-routed compact-ports compact-ports-fault \
               compact-parity compact-parity-fault compact-direct-hold

compact-signoff: compact handoff-compact
	status=0; \
	signoff run $(COMPACT_SIGNOFF_CONFIG) --out build/signoff/isaba_xcs_compact || status=1; \
	$(MAKE) -k compact-checks compact-views compact-views-fault || status=1; \
	cat $(COMPACT_CHECKS)/*.txt; \
	$(MAKE) compact-scan-flush || status=1; \
	for run in $(COMPACT_RUNS); do $(MAKE) $$run || status=1; done; \
	exit $$status

.PHONY: compact-read-enable-gate-routed compact-service-power compact-picture

# The read enable check on the derivative's routed netlist
compact-read-enable-gate-routed: compact
	$(MAKE) --no-print-directory compact-read-enable-gate NETLIST=$(COMPACT_BUILD)/7_compact.v

compact-quick: compact
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/compact_quick

# Compact metal revision: sign-off, own checks, the changed masks and their
# fault run, the views against the derivative's, the scan shift, and the
# checks of the fifth patch's RTL and netlist with their fault runs
CM_SIGNOFF_CONFIG = signoff/isaba_xcs_compact_metal.toml
CM_RUNS = compact-metal-layers-fault compact-metal-reset-x compact-metal-sync-model \
          compact-metal-gating compact-metal-gating-fault compact-metal-flip-stop compact-metal-flip-stop-fault \
          compact-metal-flip-stop-fault-sync compact-metal-read-enable compact-metal-read-enable-fault \
          compact-metal-read-enable-gate-routed compact-metal-parity compact-metal-parity-fault \
          compact-metal-direct-hold compact-metal-tests compact-metal-ports compact-metal-ports-fault

compact-metal-signoff: compact-metal handoff-compact-metal
	status=0; \
	signoff run $(CM_SIGNOFF_CONFIG) --out build/signoff/isaba_xcs_compact_metal || status=1; \
	$(MAKE) -k compact-metal-checks compact-metal-layers compact-metal-views || status=1; \
	cat $(CM_CHECKS)/*.txt; \
	$(MAKE) compact-metal-scan-flush || status=1; \
	for run in $(CM_RUNS); do $(MAKE) $$run || status=1; done; \
	exit $$status

# The read enable check on the revision's routed netlist
compact-metal-read-enable-gate-routed: compact-metal
	$(MAKE) --no-print-directory compact-metal-read-enable-gate NETLIST=$(CM_BUILD)/7_compact_metal.v

compact-metal-quick: compact-metal
	signoff run $(CM_SIGNOFF_CONFIG) --only slack,electrical,frozen --out build/signoff/compact_metal_quick

.PHONY: compact-metal-signoff compact-metal-quick compact-metal-service-power compact-metal-picture \
        compact-metal-read-enable-gate-routed

compact-metal-service-power: compact-metal
	signoff run signoff/analysis/isaba_xcs_compact_service.toml --only power -j 4 --out build/signoff/compact_metal_service \
	    -D revision=compact_metal -D layout=build/compact_metal/7_compact_metal -D design=build/compact_metal/design.json

# Routed layout of the revision with its changed nets marked
compact-metal-picture: $(CM_BUILD)/7_compact_metal.def $(CM_BUILD)/reports/metal_changes.txt flow/picture_spares.py
	mkdir -p $(CM_BUILD)/picture
	awk '/^nets changed:/ {want = $$3; on = 1; next} /^[^ ]/ {on = 0} on && NF {print $$1; count++} \
	    END {if (!want || count != want) {print "nets changed: " count + 0 " names for " want + 0 > "/dev/stderr"; exit 1}}' \
	    $(CM_BUILD)/reports/metal_changes.txt > $(CM_BUILD)/picture/changed_nets.txt
	$(PYTHON_EXE) flow/picture_spares.py $(CM_BUILD)/7_compact_metal.def doc/layout_compact_metal.png 800 \
	    --outline --macro-names --legend --nets $(CM_BUILD)/picture/changed_nets.txt

# Power in service, an analysis outside the sign-off: the bench's random
# run after its first flip, with the power check of the sign-off command
SERVICE_POWER_CONFIG = signoff/analysis/isaba_xcs_lp_service.toml

.PHONY: lp-service-power metal-service-power spare-picture

lp-service-power: lp
	signoff run $(SERVICE_POWER_CONFIG) --only power -j 4 --out build/signoff/lp_service

compact-service-power: compact
	signoff run signoff/analysis/isaba_xcs_compact_service.toml --only power -j 4 --out build/signoff/compact_service

# Routed layout of the derivative with the page buses' channel hatched
COMPACT_CHANNELS = --channel 879.41,7.56,999.84,946.87 --channel 829.60,946.87,989.28,1065.65

compact-picture: $(COMPACT_BUILD)/7_compact.def flow/picture_spares.py
	$(PYTHON_EXE) flow/picture_spares.py $(COMPACT_BUILD)/7_compact.def doc/layout_compact.png 800 \
	    --outline --macro-names --legend --channel-label "page buses" $(COMPACT_CHANNELS)

metal-service-power: metal
	signoff run $(SERVICE_POWER_CONFIG) --only power -j 4 --out build/signoff/metal_service \
	    -D revision=metal -D layout=build/metal/7_metal -D design=build/metal/design.json

# Placement of the spares layout with its spare groups marked
spare-picture: $(SPARE_BUILD)/7_spare.def flow/picture_spares.py
	$(PYTHON_EXE) flow/picture_spares.py $(SPARE_BUILD)/7_spare.def doc/layout_spare.png 800

# Second stepping with the flip fix: sign-off, own checks, the patch's
# proofs, scan shift, reset check and the synchronizer model runs
FIX_SIGNOFF_CONFIG = signoff/isaba_xcs_fix.toml

fix-signoff: fix handoff-fix
	status=0; \
	signoff run $(FIX_SIGNOFF_CONFIG) --out build/signoff/isaba_xcs_fix || status=1; \
	$(MAKE) -k fix-checks fix-equivalence fix-patch || status=1; \
	cat $(FIX_CHECKS)/*.txt; \
	$(MAKE) fix-scan-flush || status=1; \
	$(MAKE) fix-reset-x || status=1; \
	$(MAKE) fix-sync-model || status=1; \
	exit $$status

fix-quick: fix
	signoff run $(FIX_SIGNOFF_CONFIG) --only slack,electrical,frozen,equiv --out build/signoff/fix_quick

eco-quick: eco
	signoff run $(ECO_SIGNOFF_CONFIG) --only slack,electrical,frozen,equiv --out build/signoff/eco_quick

clean-flow:
	rm -rf $(FLOW_BUILD)
