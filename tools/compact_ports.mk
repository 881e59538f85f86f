# ----------------------------------------------------------------------------
# compact_ports.mk    Port comparison of two RTL revisions
# ----------------------------------------------------------------------------

# Uses POPPY, SIM_MODELS, SIM_PERIOD, SIM_SEED and FORCE of sim.mk, METAL_SRC
# and METAL_BUILD of metal.mk and COMPACT_SRC of compact.mk, so it is
# included after them.
COMPACT_PORTS_BUILD   ?= $(abspath build/compact_ports)
COMPACT_PORTS_JOBS    ?= 4
COMPACT_PORTS_TIMEOUT ?= 900

# Reference and candidate RTL folders and the differences allowed between
# them. Each folder is made by the rule of the applied mark beside it. A
# folder with the 512-word page wrapper gets that macro's model, and the
# flip marker binds to flip_due where page_flip has it, else to flip_now.
COMPACT_PORTS_REFERENCE ?= $(METAL_SRC)/rtl
COMPACT_PORTS_CANDIDATE ?= $(COMPACT_SRC)/rtl
COMPACT_PORTS_ALLOWED   ?= tests/compact/port_differences.txt

COMPACT_PORTS_FAULT    = tests/faults/compact_page_late.patch
COMPACT_PORTS_COMPARE  = scripts/compare_ports.py

COMPACT_PORTS_TRACE    = tests/compact/port_trace.sv tests/compact/input_trace.sv tests/compact/port_trace_bind.sv
COMPACT_PORTS_REPLAY   = tests/compact/tb_port_replay.sv
COMPACT_PORTS_DIRECTED = tests/metal/enable_watch.sv tests/compact/flip_mark.sv
COMPACT_PORTS_TOPS     = tests/metal/tb_flip_reset.sv tests/compact/tb_flip_settle.sv
COMPACT_PORTS_MARKS    = tests/compact/flip_mark_metal_bind.sv tests/compact/flip_mark_compact_bind.sv
COMPACT_PORTS_SOURCES  = $(COMPACT_PORTS_TRACE) $(COMPACT_PORTS_REPLAY) $(COMPACT_PORTS_DIRECTED) \
                         $(COMPACT_PORTS_TOPS) $(COMPACT_PORTS_MARKS)

# The bench files are the metal revision's patched copies, as design.json
# gives them.
COMPACT_PORTS_BENCH    = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; \
                             [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' \
                             $(METAL_BUILD)/design.json 2>/dev/null))
COMPACT_PORTS_MODELS   = $(subst RM_IHPSG13_2P_256x32_c2_bm_bist,RM_IHPSG13_2P_512x32_c2_bm_bist,$(SIM_MODELS))

COMPACT_PORTS_POPPY    = $(POPPY) sim --seed $(SIM_SEED) --threads 1 --build-threads 1 -notimingchecks

COMPACT_PORTS_REFERENCE_RTL = $(abspath $(COMPACT_PORTS_REFERENCE))
COMPACT_PORTS_CANDIDATE_RTL = $(abspath $(COMPACT_PORTS_CANDIDATE))

.PHONY: compact-ports compact-ports-fault

# ----------------------------------------------------------------------------
# Run list and file lists
# ----------------------------------------------------------------------------

# One line a run: its name, its top (bench, or the directed top's module)
# and its plusargs. The bench runs are those of design.json. The directed
# runs are the flip-cycle fab reset sweep of the read enable check and the
# flip request settled at E1, E-1 and E0 of the multiframe slot.
$(COMPACT_PORTS_BUILD)/runs.txt: $(METAL_BUILD)/design.json
	@mkdir -p $(COMPACT_PORTS_BUILD)
	@python3 -c 'import json, re, sys; \
	    runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    names = [re.search(r"\+test=(\w+)", run)[1] + "".join("_seed" + s for s in re.findall(r"\+seed=(\d+)", run)) \
	             for run in runs]; \
	    assert len(set(names)) == len(names), "run names repeat"; \
	    [print(name, "bench", run) for name, run in zip(names, runs)]; \
	    print("flip_reset tb_flip_reset"); \
	    print("flip_settle tb_flip_settle")' $< > $@.new
	@test $$(grep -c . $@.new) -ge 3 || { echo "PORTS FAIL: no runs in $<"; exit 1; }
	@mv $@.new $@

# The RTL files of folder $(2) and their macro models, into $(1)/rtl.f,
# which is rewritten only when it changes, so that the runs are redone for
# another folder.
define compact_ports_rtl
	@mkdir -p $(1)
	@ls $(2)/*.sv > $(1)/rtl.f.new 2>/dev/null || { echo "PORTS FAIL: no RTL files in $(2)"; exit 1; }
	@if [ -f $(2)/sram_2p_512x32.sv ]; then printf '%s\n' $(COMPACT_PORTS_MODELS); \
	else printf '%s\n' $(SIM_MODELS); fi >> $(1)/rtl.f.new
	@cmp -s $(1)/rtl.f.new $(1)/rtl.f && rm $(1)/rtl.f.new || mv $(1)/rtl.f.new $(1)/rtl.f
endef

$(COMPACT_PORTS_BUILD)/reference/rtl.f: $(abspath $(COMPACT_PORTS_REFERENCE_RTL)/../applied) FORCE
	$(call compact_ports_rtl,$(@D),$(COMPACT_PORTS_REFERENCE_RTL))

$(COMPACT_PORTS_BUILD)/candidate/rtl.f: $(abspath $(COMPACT_PORTS_CANDIDATE_RTL)/../applied) FORCE
	$(call compact_ports_rtl,$(@D),$(COMPACT_PORTS_CANDIDATE_RTL))

# Writes bench.f, directed.f and replay.f into $(1) from its rtl.f, with the
# flip marker bind that the page_flip.sv of rtl.f takes.
define compact_ports_lists
	@test -s $(1)/rtl.f || { echo "PORTS FAIL: no RTL files for $(1)"; exit 1; }
	@flip=$$(grep '/page_flip\.sv$$' $(1)/rtl.f); \
	if grep -qw 'logic *flip_due' $$flip; then mark=$(abspath tests/compact/flip_mark_compact_bind.sv); \
	elif grep -qw 'logic *flip_now' $$flip; then mark=$(abspath tests/compact/flip_mark_metal_bind.sv); \
	else echo "PORTS FAIL: no flip term in '$$flip'"; exit 1; fi; \
	{ cat $(1)/rtl.f; printf '%s\n' $(abspath $(COMPACT_PORTS_TRACE)) $(COMPACT_PORTS_BENCH); } > $(1)/bench.f; \
	{ cat $(1)/rtl.f; printf '%s\n' $(abspath $(COMPACT_PORTS_TRACE) $(COMPACT_PORTS_DIRECTED)) $$mark \
	    $(abspath $(COMPACT_PORTS_TOPS)); } > $(1)/directed.f; \
	{ cat $(1)/rtl.f; printf '%s\n' $(abspath $(COMPACT_PORTS_TRACE) $(COMPACT_PORTS_REPLAY)); } > $(1)/replay.f
	@for list in bench directed replay; do \
	    for file in $$(cat $(1)/$$list.f); do test -f $$file || { echo "PORTS FAIL: $$file missing"; exit 1; }; done; \
	done
endef

# ----------------------------------------------------------------------------
# Simulator runs
# ----------------------------------------------------------------------------

# Runs every line of runs.txt in folder $(1): its own bench or directed top,
# which writes NAME.out, NAME.in and NAME.log. A run that asks for a random
# start gets one here as in bench-four-state.
define compact_ports_bench
	@rm -f $(1)/*.out $(1)/*.in $(1)/*.log $(1)/*.status
	@xargs -P $(COMPACT_PORTS_JOBS) -L 1 sh -c ' \
	    name=$$0; kind=$$1; shift; \
	    case $$kind in bench) top=tb_isaba_xcs; list=bench;; *) top=$$kind; list=directed;; esac; \
	    start=""; \
	    case "$$*" in *rand+reset*) start="--two-state=random:$(SIM_SEED) --two-state-module isaba_xcs";; esac; \
	    timeout $(COMPACT_PORTS_TIMEOUT) $(COMPACT_PORTS_POPPY) -f $(1)/$$list.f --top $$top $$start "$$@" \
	        +period_ns=$(SIM_PERIOD) +port_trace=$(1)/$$name.out +input_trace=$(1)/$$name.in > $(1)/$$name.log 2>&1; \
	    echo $$? > $(1)/$$name.status' < $(COMPACT_PORTS_BUILD)/runs.txt
endef

# Replays the reference runs' recorded inputs into the RTL of folder $(1),
# which writes NAME.replay.out and NAME.replay.in
define compact_ports_replay
	@rm -f $(1)/*.replay.*
	@xargs -P $(COMPACT_PORTS_JOBS) -L 1 sh -c ' \
	    name=$$0; kind=$$1; shift; \
	    start=""; \
	    case "$$*" in *rand+reset*) start="--two-state=random:$(SIM_SEED) --two-state-module isaba_xcs";; esac; \
	    timeout $(COMPACT_PORTS_TIMEOUT) $(COMPACT_PORTS_POPPY) -f $(1)/replay.f --top tb_isaba_xcs $$start \
	        +input_replay=$(COMPACT_PORTS_BUILD)/reference/$$name.in +port_trace=$(1)/$$name.replay.out \
	        +input_trace=$(1)/$$name.replay.in > $(1)/$$name.replay.log 2>&1; \
	    echo $$? > $(1)/$$name.replay.status' < $(COMPACT_PORTS_BUILD)/runs.txt
endef

# A bench run is complete on a zero exit with its top's PASS line last and
# no FAIL line, a replay on a zero exit with the REPLAY DONE line.
define compact_ports_verdicts
	@failed=0; \
	while read -r name kind arguments; do \
	    case $$kind in bench) top=BENCH;; *) top=DIRECTED;; esac; \
	    log=$(1)/$$name.log; \
	    status=$$(cat $(1)/$$name.status 2>/dev/null || echo none); \
	    last=$$(grep -v '^- ' $$log 2>/dev/null | tail -1); \
	    if [ "$$status" = 0 ] && [ "$$last" = "$$top PASS" ] && ! grep -q "$$top FAIL" $$log; then \
	        echo "$(2): $$name: $$top PASS"; \
	    else \
	        echo "$(2): $$name: $$top FAIL (exit $$status, $$log)"; failed=$$((failed + 1)); \
	    fi; \
	    status=$$(cat $(1)/$$name.replay.status 2>/dev/null || echo none); \
	    if [ "$$status" != 0 ] || ! grep -q '^REPLAY DONE' $(1)/$$name.replay.log; then \
	        echo "$(2): $$name: replay FAIL (exit $$status, $(1)/$$name.replay.log)"; failed=$$((failed + 1)); \
	    fi; \
	done < $(COMPACT_PORTS_BUILD)/runs.txt; \
	echo $$failed > $(1)/runs.failed
endef

# Compares folder $(1) with the reference runs: the bench runs up to the
# first input that differs, and the replays over the whole run. Each line of
# the result goes to $(1)/compare.txt, and the edges compared and left out
# of every run are summed in $(1)/totals.txt.
define compact_ports_compare
	@rm -f $(1)/compare.txt $(1)/totals.txt
	@while read -r name kind arguments; do \
	    python3 $(COMPACT_PORTS_COMPARE) --label bench --run $$name --allowed $(COMPACT_PORTS_ALLOWED) \
	        --reference $(COMPACT_PORTS_BUILD)/reference/$$name.out --candidate $(1)/$$name.out \
	        --reference-inputs $(COMPACT_PORTS_BUILD)/reference/$$name.in --candidate-inputs $(1)/$$name.in \
	        >> $(1)/compare.txt 2>&1 || true; \
	    python3 $(COMPACT_PORTS_COMPARE) --label replay --run $$name --allowed $(COMPACT_PORTS_ALLOWED) \
	        --reference $(COMPACT_PORTS_BUILD)/reference/$$name.out --candidate $(1)/$$name.replay.out \
	        --reference-inputs $(COMPACT_PORTS_BUILD)/reference/$$name.in --candidate-inputs $(1)/$$name.replay.in \
	        >> $(1)/compare.txt 2>&1 || true; \
	done < $(COMPACT_PORTS_BUILD)/runs.txt
	@grep -v ': PASS, \|: FAIL, ' $(1)/compare.txt | head -200 || true
	@grep ': PASS, \|: FAIL, ' $(1)/compare.txt
	@python3 $(COMPACT_PORTS_COMPARE) --totals $(1)/compare.txt > $(1)/totals.txt || echo FAIL >> $(1)/totals.txt
	@cat $(1)/totals.txt
endef

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# The reference RTL under the bench and directed tops, and its replay,
# whose output trace is compared with the bench run's in compact-ports
$(COMPACT_PORTS_BUILD)/reference/runs.done: $(COMPACT_PORTS_BUILD)/reference/rtl.f \
        $(abspath $(COMPACT_PORTS_REFERENCE_RTL)/../applied) $(COMPACT_PORTS_BUILD)/runs.txt $(COMPACT_PORTS_SOURCES)
	@command -v $(POPPY) > /dev/null || { echo "PORTS FAIL: simulator $(POPPY) not found"; exit 1; }
	@rm -f $@
	$(call compact_ports_lists,$(COMPACT_PORTS_BUILD)/reference)
	$(call compact_ports_bench,$(COMPACT_PORTS_BUILD)/reference)
	$(call compact_ports_replay,$(COMPACT_PORTS_BUILD)/reference)
	$(call compact_ports_verdicts,$(COMPACT_PORTS_BUILD)/reference,reference)
	@failed=$$(cat $(COMPACT_PORTS_BUILD)/reference/runs.failed); \
	if [ $$failed -eq 0 ]; then touch $@; else echo "PORTS FAIL: reference, $$failed runs incomplete"; exit 1; fi

# The replay must give the reference RTL's output trace to the bit, so that
# it is known to be faithful.
define compact_ports_fidelity
	@rm -f $(COMPACT_PORTS_BUILD)/reference/fidelity.txt
	@while read -r name kind arguments; do \
	    python3 $(COMPACT_PORTS_COMPARE) --label fidelity --run $$name --exact \
	        --reference $(COMPACT_PORTS_BUILD)/reference/$$name.out \
	        --candidate $(COMPACT_PORTS_BUILD)/reference/$$name.replay.out \
	        --reference-inputs $(COMPACT_PORTS_BUILD)/reference/$$name.in \
	        --candidate-inputs $(COMPACT_PORTS_BUILD)/reference/$$name.replay.in \
	        >> $(COMPACT_PORTS_BUILD)/reference/fidelity.txt 2>&1 || true; \
	done < $(COMPACT_PORTS_BUILD)/runs.txt
	@grep ': PASS, \|: FAIL, ' $(COMPACT_PORTS_BUILD)/reference/fidelity.txt
	@runs=$$(grep -c . $(COMPACT_PORTS_BUILD)/runs.txt); \
	faithful=$$(grep -c '^fidelity .*: PASS, ' $(COMPACT_PORTS_BUILD)/reference/fidelity.txt); \
	test $$faithful -eq $$runs || { echo "PORTS FAIL: $$faithful of $$runs reference replays faithful"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------

# Passes with every run complete and every difference on the allowed list.
compact-ports: $(COMPACT_PORTS_BUILD)/reference/runs.done $(COMPACT_PORTS_BUILD)/candidate/rtl.f \
        $(COMPACT_PORTS_ALLOWED)
	$(call compact_ports_fidelity)
	$(call compact_ports_lists,$(COMPACT_PORTS_BUILD)/candidate)
	$(call compact_ports_bench,$(COMPACT_PORTS_BUILD)/candidate)
	$(call compact_ports_replay,$(COMPACT_PORTS_BUILD)/candidate)
	$(call compact_ports_verdicts,$(COMPACT_PORTS_BUILD)/candidate,candidate)
	$(call compact_ports_compare,$(COMPACT_PORTS_BUILD)/candidate)
	@failed=$$(cat $(COMPACT_PORTS_BUILD)/candidate/runs.failed); \
	runs=$$(grep -c . $(COMPACT_PORTS_BUILD)/runs.txt); \
	passed=$$(grep -c '^\(bench\|replay\) .*: PASS, ' $(COMPACT_PORTS_BUILD)/candidate/compare.txt); \
	if grep -q '^FAIL' $(COMPACT_PORTS_BUILD)/candidate/totals.txt; then \
	    echo "PORTS FAIL: the compared and left-out edges could not be summed"; exit 1; \
	elif [ $$failed -eq 0 ] && [ $$passed -eq $$((2 * runs)) ]; then \
	    echo "PORTS PASS: $$runs runs, $$passed comparisons, every difference allowed"; \
	else \
	    echo "PORTS FAIL: $$failed runs incomplete, $$passed of $$((2 * runs)) comparisons passed"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Fault copy
# ----------------------------------------------------------------------------

# The candidate RTL with the page bit one fab_clk edge late at the macros
# must fail the comparison with differences on fab_map that no row allows.
COMPACT_PORTS_FAULT_SRC = $(COMPACT_PORTS_BUILD)/fault/src

compact-ports-fault: $(COMPACT_PORTS_BUILD)/reference/runs.done $(COMPACT_PORTS_BUILD)/candidate/rtl.f \
        $(COMPACT_PORTS_ALLOWED) $(COMPACT_PORTS_FAULT)
	@rm -rf $(COMPACT_PORTS_FAULT_SRC) && mkdir -p $(COMPACT_PORTS_FAULT_SRC)
	@cp -r $(COMPACT_PORTS_CANDIDATE_RTL) $(COMPACT_PORTS_FAULT_SRC)/rtl
	@patch -s -d $(COMPACT_PORTS_FAULT_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(COMPACT_PORTS_FAULT)
	@rm -f $(COMPACT_PORTS_BUILD)/fault/rtl.f
	$(call compact_ports_rtl,$(COMPACT_PORTS_BUILD)/fault,$(COMPACT_PORTS_FAULT_SRC)/rtl)
	$(call compact_ports_lists,$(COMPACT_PORTS_BUILD)/fault)
	@grep -q '$(COMPACT_PORTS_FAULT_SRC)/rtl/page_flip.sv' $(COMPACT_PORTS_BUILD)/fault/rtl.f \
	    || { echo "compact-ports-fault: the file list does not name the fault copy"; exit 1; }
	$(call compact_ports_bench,$(COMPACT_PORTS_BUILD)/fault)
	$(call compact_ports_replay,$(COMPACT_PORTS_BUILD)/fault)
	$(call compact_ports_verdicts,$(COMPACT_PORTS_BUILD)/fault,fault)
	$(call compact_ports_compare,$(COMPACT_PORTS_BUILD)/fault)
	@if grep -q '^\(bench\|replay\) .*: FAIL, .*not allowed by port: .*fab_map [1-9]' \
	        $(COMPACT_PORTS_BUILD)/fault/compare.txt; then \
	    echo "compact-ports-fault: $(COMPACT_PORTS_FAULT) was caught on fab_map"; \
	else \
	    echo "compact-ports-fault: $(COMPACT_PORTS_FAULT) was not caught on fab_map"; exit 1; \
	fi
