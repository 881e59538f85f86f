# ----------------------------------------------------------------------------
# compact_ports.mk    Port comparison of the compact and metal RTL
# ----------------------------------------------------------------------------

# Uses POPPY, SIM_MODELS, SIM_PERIOD and SIM_SEED of sim.mk, METAL_SRC and
# METAL_BUILD of metal.mk and COMPACT_SRC and COMPACT_BUILD of compact.mk, so
# it is included after them.
COMPACT_PORTS_BUILD   ?= $(abspath build/compact_ports)
COMPACT_PORTS_JOBS    ?= 4
COMPACT_PORTS_TIMEOUT ?= 900
COMPACT_PORTS_ALLOWED  = tests/compact/port_differences.txt
COMPACT_PORTS_FAULT    = tests/faults/compact_page_late.patch
COMPACT_PORTS_COMPARE  = scripts/compare_ports.py

COMPACT_PORTS_TRACE    = tests/compact/port_trace.sv tests/compact/input_trace.sv tests/compact/port_trace_bind.sv
COMPACT_PORTS_REPLAY   = tests/compact/tb_port_replay.sv
COMPACT_PORTS_DIRECTED = tests/metal/enable_watch.sv tests/compact/flip_mark.sv
COMPACT_PORTS_FLIP_TOP = tests/metal/tb_flip_reset.sv
COMPACT_PORTS_SOURCES  = $(COMPACT_PORTS_TRACE) $(COMPACT_PORTS_REPLAY) $(COMPACT_PORTS_DIRECTED) \
                         $(COMPACT_PORTS_FLIP_TOP) tests/compact/flip_mark_metal_bind.sv \
                         tests/compact/flip_mark_compact_bind.sv

# The bench files are the metal revision's patched copies, as design.json
# gives them. The compact RTL takes the 512-word page macro model.
COMPACT_PORTS_BENCH    = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; \
                             [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' \
                             $(METAL_BUILD)/design.json 2>/dev/null))
COMPACT_PORTS_MODELS   = $(subst RM_IHPSG13_2P_256x32_c2_bm_bist,RM_IHPSG13_2P_512x32_c2_bm_bist,$(SIM_MODELS))
COMPACT_PORTS_RTL      = python3 -c 'import json, os, sys; \
                             [print(os.path.abspath(f)) for f in json.load(open(sys.argv[1]))["files"]]'

COMPACT_PORTS_POPPY    = $(POPPY) sim --seed $(SIM_SEED) --threads 1 --build-threads 1 -notimingchecks

.PHONY: compact-ports compact-ports-fault

# ----------------------------------------------------------------------------
# Run list and file lists
# ----------------------------------------------------------------------------

# One line a run: its name, its top (bench or directed) and its plusargs.
# The bench runs are those of design.json, and the directed run is the
# flip-cycle fab reset sweep of the read enable check.
$(COMPACT_PORTS_BUILD)/runs.txt: $(METAL_BUILD)/design.json
	@mkdir -p $(COMPACT_PORTS_BUILD)
	@python3 -c 'import json, re, sys; \
	    runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    names = [re.search(r"\+test=(\w+)", run)[1] + "".join("_seed" + s for s in re.findall(r"\+seed=(\d+)", run)) \
	             for run in runs]; \
	    assert len(set(names)) == len(names), "run names repeat"; \
	    [print(name, "bench", run) for name, run in zip(names, runs)]; \
	    print("flip_reset directed")' $< > $@.new
	@test $$(grep -c . $@.new) -ge 2 || { echo "PORTS FAIL: no runs in $<"; exit 1; }
	@mv $@.new $@

# Writes bench.f, directed.f and replay.f into $(1) for the RTL files that
# $(2) prints, the page macro models $(3) and the flip marker bind $(4).
define compact_ports_lists
	@mkdir -p $(1)
	@$(2) > $(1)/rtl.f
	@test -s $(1)/rtl.f || { echo "PORTS FAIL: no RTL files for $(1)"; exit 1; }
	@{ cat $(1)/rtl.f; printf '%s\n' $(3) $(abspath $(COMPACT_PORTS_TRACE)) $(COMPACT_PORTS_BENCH); } > $(1)/bench.f
	@{ cat $(1)/rtl.f; printf '%s\n' $(3) $(abspath $(COMPACT_PORTS_TRACE) $(COMPACT_PORTS_DIRECTED) $(4) \
	    $(COMPACT_PORTS_FLIP_TOP)); } > $(1)/directed.f
	@{ cat $(1)/rtl.f; printf '%s\n' $(3) $(abspath $(COMPACT_PORTS_TRACE) $(COMPACT_PORTS_REPLAY)); } > $(1)/replay.f
	@for list in bench directed replay; do \
	    for file in $$(cat $(1)/$$list.f); do test -f $$file || { echo "PORTS FAIL: $$file missing"; exit 1; }; done; \
	done
endef

# ----------------------------------------------------------------------------
# Simulator runs
# ----------------------------------------------------------------------------

# Runs every line of runs.txt in folder $(1): its own bench, which writes
# NAME.out, NAME.in and NAME.log. A run that asks for a random start gets
# one here as in bench-four-state.
define compact_ports_bench
	@rm -f $(1)/*.out $(1)/*.in $(1)/*.log $(1)/*.status
	@xargs -P $(COMPACT_PORTS_JOBS) -L 1 sh -c ' \
	    name=$$0; kind=$$1; shift; \
	    case $$kind in bench) top=tb_isaba_xcs;; *) top=tb_flip_reset;; esac; \
	    start=""; \
	    case "$$*" in *rand+reset*) start="--two-state=random:$(SIM_SEED) --two-state-module isaba_xcs";; esac; \
	    timeout $(COMPACT_PORTS_TIMEOUT) $(COMPACT_PORTS_POPPY) -f $(1)/$$kind.f --top $$top $$start "$$@" \
	        +period_ns=$(SIM_PERIOD) +port_trace=$(1)/$$name.out +input_trace=$(1)/$$name.in > $(1)/$$name.log 2>&1; \
	    echo $$? > $(1)/$$name.status' < $(COMPACT_PORTS_BUILD)/runs.txt
endef

# Replays the metal runs' recorded inputs into the RTL of folder $(1),
# which writes NAME.replay.out and NAME.replay.in
define compact_ports_replay
	@rm -f $(1)/*.replay.*
	@xargs -P $(COMPACT_PORTS_JOBS) -L 1 sh -c ' \
	    name=$$0; kind=$$1; shift; \
	    start=""; \
	    case "$$*" in *rand+reset*) start="--two-state=random:$(SIM_SEED) --two-state-module isaba_xcs";; esac; \
	    timeout $(COMPACT_PORTS_TIMEOUT) $(COMPACT_PORTS_POPPY) -f $(1)/replay.f --top tb_isaba_xcs $$start \
	        +input_replay=$(COMPACT_PORTS_BUILD)/metal/$$name.in +port_trace=$(1)/$$name.replay.out \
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

# Compares folder $(1) with the metal runs: the bench runs up to the first
# input that differs, and the replays over the whole run. Each line of the
# result goes to $(1)/compare.txt.
define compact_ports_compare
	@rm -f $(1)/compare.txt
	@while read -r name kind arguments; do \
	    python3 $(COMPACT_PORTS_COMPARE) --label bench --run $$name --allowed $(COMPACT_PORTS_ALLOWED) \
	        --reference $(COMPACT_PORTS_BUILD)/metal/$$name.out --candidate $(1)/$$name.out \
	        --reference-inputs $(COMPACT_PORTS_BUILD)/metal/$$name.in --candidate-inputs $(1)/$$name.in \
	        >> $(1)/compare.txt 2>&1 || true; \
	    python3 $(COMPACT_PORTS_COMPARE) --label replay --run $$name --allowed $(COMPACT_PORTS_ALLOWED) \
	        --reference $(COMPACT_PORTS_BUILD)/metal/$$name.out --candidate $(1)/$$name.replay.out \
	        --reference-inputs $(COMPACT_PORTS_BUILD)/metal/$$name.in --candidate-inputs $(1)/$$name.replay.in \
	        >> $(1)/compare.txt 2>&1 || true; \
	done < $(COMPACT_PORTS_BUILD)/runs.txt
	@grep -v ': PASS, \|: FAIL, ' $(1)/compare.txt | head -200 || true
	@grep ': PASS, \|: FAIL, ' $(1)/compare.txt
endef

# ----------------------------------------------------------------------------
# Metal reference
# ----------------------------------------------------------------------------

# The metal RTL under its bench, and its replay, whose output trace is
# compared with the bench run's in compact-ports
$(COMPACT_PORTS_BUILD)/metal/runs.done: $(METAL_SRC)/applied $(COMPACT_PORTS_BUILD)/runs.txt $(COMPACT_PORTS_SOURCES)
	@command -v $(POPPY) > /dev/null || { echo "PORTS FAIL: simulator $(POPPY) not found"; exit 1; }
	@rm -f $@
	$(call compact_ports_lists,$(COMPACT_PORTS_BUILD)/metal,$(COMPACT_PORTS_RTL) $(METAL_BUILD)/design.json,\
	    $(SIM_MODELS),tests/compact/flip_mark_metal_bind.sv)
	$(call compact_ports_bench,$(COMPACT_PORTS_BUILD)/metal)
	$(call compact_ports_replay,$(COMPACT_PORTS_BUILD)/metal)
	$(call compact_ports_verdicts,$(COMPACT_PORTS_BUILD)/metal,metal)
	@failed=$$(cat $(COMPACT_PORTS_BUILD)/metal/runs.failed); \
	if [ $$failed -eq 0 ]; then touch $@; else echo "PORTS FAIL: metal reference, $$failed runs incomplete"; exit 1; fi

# The replay must give the metal RTL's output trace to the bit, so that it
# is known to be faithful.
define compact_ports_fidelity
	@rm -f $(COMPACT_PORTS_BUILD)/metal/fidelity.txt
	@while read -r name kind arguments; do \
	    python3 $(COMPACT_PORTS_COMPARE) --label fidelity --run $$name --exact \
	        --reference $(COMPACT_PORTS_BUILD)/metal/$$name.out \
	        --candidate $(COMPACT_PORTS_BUILD)/metal/$$name.replay.out \
	        --reference-inputs $(COMPACT_PORTS_BUILD)/metal/$$name.in \
	        --candidate-inputs $(COMPACT_PORTS_BUILD)/metal/$$name.replay.in \
	        >> $(COMPACT_PORTS_BUILD)/metal/fidelity.txt 2>&1 || true; \
	done < $(COMPACT_PORTS_BUILD)/runs.txt
	@grep ': PASS, \|: FAIL, ' $(COMPACT_PORTS_BUILD)/metal/fidelity.txt
	@runs=$$(grep -c . $(COMPACT_PORTS_BUILD)/runs.txt); \
	faithful=$$(grep -c '^fidelity .*: PASS, ' $(COMPACT_PORTS_BUILD)/metal/fidelity.txt); \
	test $$faithful -eq $$runs || { echo "PORTS FAIL: $$faithful of $$runs metal replays faithful"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Compact RTL
# ----------------------------------------------------------------------------

# Passes with every run complete and every difference on the allowed list.
compact-ports: $(COMPACT_PORTS_BUILD)/metal/runs.done $(COMPACT_SRC)/applied $(COMPACT_PORTS_ALLOWED)
	$(call compact_ports_fidelity)
	$(call compact_ports_lists,$(COMPACT_PORTS_BUILD)/compact,$(COMPACT_PORTS_RTL) $(COMPACT_BUILD)/design.json,\
	    $(COMPACT_PORTS_MODELS),tests/compact/flip_mark_compact_bind.sv)
	$(call compact_ports_bench,$(COMPACT_PORTS_BUILD)/compact)
	$(call compact_ports_replay,$(COMPACT_PORTS_BUILD)/compact)
	$(call compact_ports_verdicts,$(COMPACT_PORTS_BUILD)/compact,compact)
	$(call compact_ports_compare,$(COMPACT_PORTS_BUILD)/compact)
	@failed=$$(cat $(COMPACT_PORTS_BUILD)/compact/runs.failed); \
	runs=$$(grep -c . $(COMPACT_PORTS_BUILD)/runs.txt); \
	passed=$$(grep -c '^\(bench\|replay\) .*: PASS, ' $(COMPACT_PORTS_BUILD)/compact/compare.txt); \
	if [ $$failed -eq 0 ] && [ $$passed -eq $$((2 * runs)) ]; then \
	    echo "PORTS PASS: $$runs runs, $$passed comparisons, every difference allowed"; \
	else \
	    echo "PORTS FAIL: $$failed runs incomplete, $$passed of $$((2 * runs)) comparisons passed"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Fault copy
# ----------------------------------------------------------------------------

# The compact RTL with the page bit one fab_clk edge late at the macros must
# fail the comparison with differences on fab_map that no row allows.
COMPACT_PORTS_FAULT_SRC = $(COMPACT_PORTS_BUILD)/fault/src

compact-ports-fault: $(COMPACT_PORTS_BUILD)/metal/runs.done $(COMPACT_SRC)/applied $(COMPACT_PORTS_ALLOWED) \
        $(COMPACT_PORTS_FAULT)
	@rm -rf $(COMPACT_PORTS_FAULT_SRC) && mkdir -p $(COMPACT_PORTS_FAULT_SRC)
	@cp -r $(COMPACT_SRC)/rtl $(COMPACT_PORTS_FAULT_SRC)/
	@patch -s -d $(COMPACT_PORTS_FAULT_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(COMPACT_PORTS_FAULT)
	$(call compact_ports_lists,$(COMPACT_PORTS_BUILD)/fault,$(COMPACT_PORTS_RTL) $(COMPACT_BUILD)/design.json \
	    | sed 's|$(COMPACT_SRC)/|$(COMPACT_PORTS_FAULT_SRC)/|',$(COMPACT_PORTS_MODELS),tests/compact/flip_mark_compact_bind.sv)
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
