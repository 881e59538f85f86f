# ----------------------------------------------------------------------------
# compact_metal_ports.mk    Port comparison of the metal-only revision
# ----------------------------------------------------------------------------

# Runs the rules of compact_ports.mk with the compact derivative's RTL as
# reference and the metal-only revision's RTL as candidate, so it is included
# after compact.mk, compact_ports.mk and compact_metal.mk.
CM_PORTS_BUILD       ?= $(CM_BUILD)/ports
CM_PORTS_ALLOWED     ?= tests/compact_metal/port_differences.txt
CM_PORTS_FAULT       ?= tests/faults/compact_metal_id_bit.patch
CM_PORTS_FAULT_BUILD  = $(CM_PORTS_BUILD)/fault
CM_PORTS_FAULT_SRC    = $(CM_PORTS_FAULT_BUILD)/src

.PHONY: compact-metal-ports compact-metal-ports-fault

# ----------------------------------------------------------------------------
# Run list
# ----------------------------------------------------------------------------

# Directed runs by name. Each has its top's file in CM_PORTS_TOP_name and
# may have plusargs in CM_PORTS_ARGS_name. The top module is named as its
# file, and the monitors, binds and inner benches that the tops need go in
# CM_PORTS_MONITORS.
CM_PORTS_DIRECTED_RUNS   = flip_reset flip_settle meeting
CM_PORTS_TOP_flip_reset  = tests/metal/tb_flip_reset.sv
CM_PORTS_TOP_flip_settle = tests/compact/tb_flip_settle.sv
CM_PORTS_TOP_meeting     = tests/compact_metal/tb_page_meeting_ports.sv
CM_PORTS_MONITORS        = tests/metal/enable_watch.sv tests/compact/flip_mark.sv \
                           tests/compact_metal/page_meeting.sv tests/compact_metal/page_meeting_monitor.sv \
                           tests/compact_metal/page_meeting_rtl_bind.sv tests/compact_metal/tb_page_meeting.sv

# The meeting run restarts fab_clk from what it sees of port A, so its own
# stimulus differs between the two RTLs from the first stop on. Its bench
# comparison ends there, and its replay holds the revision to the
# derivative's stimulus. The meeting monitor is bound into every directed
# top, where it only counts.

CM_PORTS_TOPS = $(foreach run,$(CM_PORTS_DIRECTED_RUNS),$(CM_PORTS_TOP_$(run)))

# The bench runs of the revision's design.json, then the directed runs,
# into $(1)/runs.txt. compact_ports.mk's own rule for that file knows only
# its two directed runs, so the file is kept newer than the metal
# design.json on which that rule depends, and is rewritten only when it
# changes, since the reference runs depend on it.
define cm_ports_runs
	@mkdir -p $(1)
	@python3 -c 'import json, re, sys; \
	    runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    names = [re.search(r"\+test=(\w+)", run)[1] + "".join("_seed" + s for s in re.findall(r"\+seed=(\d+)", run)) \
	             for run in runs]; \
	    assert len(set(names)) == len(names), "run names repeat"; \
	    [print(name, "bench", run) for name, run in zip(names, runs)]' $(CM_BUILD)/design.json > $(1)/runs.txt.new
	@$(foreach run,$(CM_PORTS_DIRECTED_RUNS), \
	    test -f "$(CM_PORTS_TOP_$(run))" || { echo "PORTS FAIL: directed run $(run) has no top file"; exit 1; }; \
	    echo $(run) $(basename $(notdir $(CM_PORTS_TOP_$(run)))) $(CM_PORTS_ARGS_$(run)) >> $(1)/runs.txt.new;)
	@test $$(grep -c ' bench ' $(1)/runs.txt.new) -ge 1 || { echo "PORTS FAIL: no bench runs in $(CM_BUILD)/design.json"; exit 1; }
	@if cmp -s $(1)/runs.txt.new $(1)/runs.txt && [ ! $(METAL_BUILD)/design.json -nt $(1)/runs.txt ]; then \
	    rm $(1)/runs.txt.new; else mv $(1)/runs.txt.new $(1)/runs.txt; fi
endef

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Each RTL runs under its own revision's bench, which differ in the ID value
# that they expect. compact_ports.mk takes one bench for both, so the
# reference runs are made first with the derivative's bench and the
# candidate's with the revision's. The bench lists are read when the recipe
# runs, after the sources are made.
CM_PORTS_BENCH = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; \
                     [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' $(1)/design.json 2>/dev/null))

CM_PORTS_MAKE = $(MAKE) --no-print-directory COMPACT_PORTS_JOBS=4 COMPACT_PORTS_REFERENCE=$(COMPACT_SRC)/rtl \
                COMPACT_PORTS_ALLOWED=$(CM_PORTS_ALLOWED) COMPACT_PORTS_TOPS="$(CM_PORTS_TOPS)" \
                COMPACT_PORTS_DIRECTED="$(CM_PORTS_MONITORS)"

# Comparison in folder $(1) of candidate RTL folder $(2), with the outcome of
# compact-ports in $(1)/ports.status
define cm_ports_compare
	$(call cm_ports_runs,$(1))
	@test -n "$(call CM_PORTS_BENCH,$(COMPACT_BUILD))" && test -n "$(call CM_PORTS_BENCH,$(CM_BUILD))" \
	    || { echo "PORTS FAIL: no bench files in the design.json of $(COMPACT_BUILD) or $(CM_BUILD)"; exit 1; }
	@$(CM_PORTS_MAKE) COMPACT_PORTS_BUILD=$(1) COMPACT_PORTS_CANDIDATE=$(2) \
	    COMPACT_PORTS_BENCH="$(call CM_PORTS_BENCH,$(COMPACT_BUILD))" $(1)/reference/runs.done
	@rm -f $(1)/ports.status
	@{ $(CM_PORTS_MAKE) COMPACT_PORTS_BUILD=$(1) COMPACT_PORTS_CANDIDATE=$(2) \
	    COMPACT_PORTS_BENCH="$(call CM_PORTS_BENCH,$(CM_BUILD))" compact-ports; echo $$? > $(1)/ports.status; } \
	    2>&1 | tee $(1)/ports.log
	@for file in $(call CM_PORTS_BENCH,$(COMPACT_BUILD)); do \
	    grep -qx $$file $(1)/reference/bench.f || { echo "PORTS FAIL: reference runs without $$file"; exit 1; }; \
	done
	@for file in $(call CM_PORTS_BENCH,$(CM_BUILD)); do \
	    grep -qx $$file $(1)/candidate/bench.f || { echo "PORTS FAIL: candidate runs without $$file"; exit 1; }; \
	done
endef

compact-metal-ports: $(CM_SRC)/applied $(COMPACT_SRC)/applied $(CM_PORTS_ALLOWED) tools/compact_metal_ports.mk
	$(call cm_ports_compare,$(CM_PORTS_BUILD),$(CM_SRC)/rtl)
	@test "$$(cat $(CM_PORTS_BUILD)/ports.status)" = 0

# ----------------------------------------------------------------------------
# Fault copy
# ----------------------------------------------------------------------------

# The revision's RTL with its ID register one bit off, in the byte that the
# revision changes, must fail on ring_out_data in the replays, where both
# RTLs see the same inputs.
compact-metal-ports-fault: $(CM_SRC)/applied $(COMPACT_SRC)/applied $(CM_PORTS_ALLOWED) \
        $(CM_PORTS_FAULT)
	@rm -rf $(CM_PORTS_FAULT_SRC) && mkdir -p $(CM_PORTS_FAULT_SRC)
	@cp -r $(CM_SRC)/rtl $(CM_PORTS_FAULT_SRC)/rtl
	@patch -s -d $(CM_PORTS_FAULT_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(CM_PORTS_FAULT)
	@touch $(CM_PORTS_FAULT_SRC)/applied
	$(call cm_ports_compare,$(CM_PORTS_FAULT_BUILD),$(CM_PORTS_FAULT_SRC)/rtl)
	@grep -q '$(CM_PORTS_FAULT_SRC)/rtl/ring_node.sv' $(CM_PORTS_FAULT_BUILD)/candidate/rtl.f \
	    || { echo "compact-metal-ports-fault: the file list does not name the fault copy"; exit 1; }
	@caught=$$(grep -c '^replay .*: FAIL, .*not allowed by port: .*ring_out_data [1-9]' \
	    $(CM_PORTS_FAULT_BUILD)/candidate/compare.txt); \
	if [ "$$(cat $(CM_PORTS_FAULT_BUILD)/ports.status)" != 0 ] && [ $$caught -gt 0 ]; then \
	    echo "compact-metal-ports-fault: $(CM_PORTS_FAULT) was caught on ring_out_data in $$caught replays"; \
	else \
	    echo "compact-metal-ports-fault: $(CM_PORTS_FAULT) was not caught on ring_out_data"; exit 1; \
	fi
