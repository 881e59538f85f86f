# ----------------------------------------------------------------------------
# compact_metal_tests.mk    Page meeting, scan write, ID and batch reset runs
# ----------------------------------------------------------------------------

# Uses POPPY and KIT_REF of sim.mk, COMPACT_CHECKS_SRAMS of compact_checks.mk,
# compact.mk and compact_metal.mk, so it is included after them. The
# derivative is the fault run of the meeting, scan write and ID checks: it
# must fail every one that its metal revision passes. The batch reset test
# must pass on both, and its fault run is a patched copy of the revision.
CM_TEST_BUILD   ?= $(abspath build/compact_metal_tests)
CM_TEST_THREADS ?= 4
CM_TEST_TIMEOUT ?= 600
CM_TEST_SEED    ?= 1

# Routed netlists
CM_TEST_COMPACT_NETLIST ?= $(COMPACT_BUILD)/7_compact.v
CM_TEST_NETLIST         ?= $(CM_BUILD)/7_compact_metal.v

# Block identifiers
CM_TEST_COMPACT_ID = 49580101
CM_TEST_METAL_ID   = 49580201

CM_TEST_DIR     = $(abspath tests/compact_metal)
CM_TEST_MODELS  = $(foreach sram,$(COMPACT_CHECKS_SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
CM_TEST_MONITOR = $(CM_TEST_DIR)/page_meeting.sv $(CM_TEST_DIR)/page_meeting_monitor.sv

# Sources of each design, the RTL taken when the recipe runs, since the
# patched copies may not exist when make reads this file
CM_TEST_COMPACT_RTL  = $(CM_TEST_MODELS) $$(echo $(COMPACT_SRC)/rtl/*.sv) \
                       $(CM_TEST_MONITOR) $(CM_TEST_DIR)/page_meeting_rtl_bind.sv
CM_TEST_METAL_RTL    = $(CM_TEST_MODELS) $$(echo $(CM_SRC)/rtl/*.sv) \
                       $(CM_TEST_MONITOR) $(CM_TEST_DIR)/page_meeting_rtl_bind.sv
CM_TEST_COMPACT_GATE = $(CM_TEST_MODELS) $(abspath $(CM_TEST_COMPACT_NETLIST)) \
                       $(CM_TEST_MONITOR) $(CM_TEST_DIR)/page_meeting_gate_bind.sv
CM_TEST_METAL_GATE   = $(CM_TEST_MODELS) $(abspath $(CM_TEST_NETLIST)) \
                       $(CM_TEST_MONITOR) $(CM_TEST_DIR)/page_meeting_gate_bind.sv

# RTL with timing checks off, as the four-state bench runs. Netlists
# without their specify blocks, as the scan flush. The scan runs also
# start from a random state, since from X the chains hold unknowns for
# their first 700 or so shifts.
CM_TEST_POPPY  = $(POPPY) sim --seed $(CM_TEST_SEED) --threads $(CM_TEST_THREADS) --build-threads $(CM_TEST_THREADS)
CM_TEST_RTL    = -notimingchecks
CM_TEST_GATE   = -nospecify
CM_TEST_RANDOM = -nospecify --two-state=random:$(CM_TEST_SEED) --two-state-module isaba_xcs

.PHONY: compact-metal-meeting compact-metal-scan-write compact-metal-id compact-metal-batch-reset \
        compact-metal-batch-reset-netlist compact-metal-tests

compact-metal-tests: compact-metal-meeting compact-metal-scan-write compact-metal-id compact-metal-batch-reset \
                     compact-metal-batch-reset-netlist

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------

# One run: folder, top, sources, simulator options and plusargs, kind
# (meeting, scan or id), expectation (pass, or fault for a run that must
# fail), label. The run never stops the recipe; its verdict is kept.
define cm_test_run
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@status=0; \
	timeout $(CM_TEST_TIMEOUT) $(CM_TEST_POPPY) -f $(1)/files.f --top $(2) $(4) > $(1)/simulation.log 2>&1 \
	    || status=$$?; \
	echo $$status > $(1)/simulation.status
	@python3 $(CM_TEST_DIR)/verdict.py $(5) $(6) $(1) "$(7)" > $(1)/verdict.txt; \
	echo $$? > $(1)/verdict.status; \
	cat $(1)/verdict.txt
endef

# Target name, folders of its runs
define cm_test_tally
	@runs=0; missed=0; \
	for folder in $(2); do \
	    runs=$$((runs + 1)); \
	    test "$$(cat $$folder/verdict.status 2>/dev/null)" = 0 || missed=$$((missed + 1)); \
	done; \
	if [ $$missed -eq 0 ]; then \
	    echo "$(1): PASS, all $$runs runs as expected"; \
	else \
	    echo "$(1): FAIL, $$missed of $$runs runs not as expected"; exit 1; \
	fi
endef

# A missing netlist fails the check
define cm_test_netlists
	@for netlist in $(1); do \
	    test -s $$netlist || { echo "$@: FAIL, no netlist $$netlist"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Page macro meeting (Isaba-XCS Design Review, section 9, row C8)
# ----------------------------------------------------------------------------

# A fab reset with fab_clk stopped and page 1 active, the restart swept in
# quarter core periods over the core edge that rewrites the held slot
CM_TEST_MEETING = $(CM_TEST_BUILD)/meeting
CM_TEST_MEETING_TOP = $(CM_TEST_DIR)/tb_page_meeting.sv

compact-metal-meeting: compact-rtl compact-metal-rtl
	$(call cm_test_netlists,$(CM_TEST_COMPACT_NETLIST) $(CM_TEST_NETLIST))
	$(call cm_test_run,$(CM_TEST_MEETING)/compact_rtl,tb_page_meeting,$(CM_TEST_COMPACT_RTL) $(CM_TEST_MEETING_TOP),\
	    $(CM_TEST_RTL),meeting,fault,compact RTL)
	$(call cm_test_run,$(CM_TEST_MEETING)/metal_rtl,tb_page_meeting,$(CM_TEST_METAL_RTL) $(CM_TEST_MEETING_TOP),\
	    $(CM_TEST_RTL),meeting,pass,compact metal RTL)
	$(call cm_test_run,$(CM_TEST_MEETING)/compact_netlist,tb_page_meeting,$(CM_TEST_COMPACT_GATE) $(CM_TEST_MEETING_TOP),\
	    $(CM_TEST_GATE),meeting,fault,compact netlist)
	$(call cm_test_run,$(CM_TEST_MEETING)/metal_netlist,tb_page_meeting,$(CM_TEST_METAL_GATE) $(CM_TEST_MEETING_TOP),\
	    $(CM_TEST_GATE),meeting,pass,compact metal netlist)
	$(call cm_test_tally,$@,$(addprefix $(CM_TEST_MEETING)/,compact_rtl metal_rtl compact_netlist metal_netlist))

# ----------------------------------------------------------------------------
# Port A writes in scan shift (Isaba-XCS Design Review, section 9, row C10)
# ----------------------------------------------------------------------------

CM_TEST_SCAN     = $(CM_TEST_BUILD)/scan_write
CM_TEST_SCAN_TOP = $(CM_TEST_DIR)/tb_scan_write.sv

compact-metal-scan-write:
	$(call cm_test_netlists,$(CM_TEST_COMPACT_NETLIST) $(CM_TEST_NETLIST))
	$(call cm_test_run,$(CM_TEST_SCAN)/compact_netlist,tb_scan_write,$(CM_TEST_COMPACT_GATE) $(CM_TEST_SCAN_TOP),\
	    $(CM_TEST_GATE) +shift_cycles=3000,scan,fault,compact netlist)
	$(call cm_test_run,$(CM_TEST_SCAN)/metal_netlist,tb_scan_write,$(CM_TEST_METAL_GATE) $(CM_TEST_SCAN_TOP),\
	    $(CM_TEST_GATE) +shift_cycles=3000,scan,pass,compact metal netlist)
	$(call cm_test_run,$(CM_TEST_SCAN)/compact_netlist_random,tb_scan_write,$(CM_TEST_COMPACT_GATE) $(CM_TEST_SCAN_TOP),\
	    $(CM_TEST_RANDOM) +shift_cycles=3000,scan,fault,compact netlist from a random start)
	$(call cm_test_run,$(CM_TEST_SCAN)/metal_netlist_random,tb_scan_write,$(CM_TEST_METAL_GATE) $(CM_TEST_SCAN_TOP),\
	    $(CM_TEST_RANDOM) +shift_cycles=3000,scan,pass,compact metal netlist from a random start)
	$(call cm_test_tally,$@,$(addprefix $(CM_TEST_SCAN)/,compact_netlist metal_netlist \
	    compact_netlist_random metal_netlist_random))

# ----------------------------------------------------------------------------
# ID register over the ring
# ----------------------------------------------------------------------------

# The read that expects the metal revision's code must fail on the
# derivative, whose own code it reads.
CM_TEST_ID     = $(CM_TEST_BUILD)/id
CM_TEST_ID_TOP = $(CM_TEST_DIR)/tb_ring_id.sv

compact-metal-id: compact-metal-rtl
	$(call cm_test_netlists,$(CM_TEST_COMPACT_NETLIST) $(CM_TEST_NETLIST))
	$(call cm_test_run,$(CM_TEST_ID)/metal_netlist,tb_ring_id,$(CM_TEST_METAL_GATE) $(CM_TEST_ID_TOP),\
	    $(CM_TEST_GATE) +id=$(CM_TEST_METAL_ID),id,pass,compact metal netlist)
	$(call cm_test_run,$(CM_TEST_ID)/compact_netlist_fault,tb_ring_id,$(CM_TEST_COMPACT_GATE) $(CM_TEST_ID_TOP),\
	    $(CM_TEST_GATE) +id=$(CM_TEST_METAL_ID),id,fault,compact netlist expecting the metal ID)
	$(call cm_test_run,$(CM_TEST_ID)/compact_netlist,tb_ring_id,$(CM_TEST_COMPACT_GATE) $(CM_TEST_ID_TOP),\
	    $(CM_TEST_GATE) +id=$(CM_TEST_COMPACT_ID),id,pass,compact netlist)
	$(call cm_test_run,$(CM_TEST_ID)/metal_rtl,tb_ring_id,$(CM_TEST_METAL_RTL) $(CM_TEST_ID_TOP),\
	    $(CM_TEST_RTL) +id=$(CM_TEST_METAL_ID),id,pass,compact metal RTL)
	$(call cm_test_tally,$@,$(addprefix $(CM_TEST_ID)/,metal_netlist compact_netlist_fault compact_netlist metal_rtl))

# ----------------------------------------------------------------------------
# Fabric reset across a COMMIT's batch
# ----------------------------------------------------------------------------

# The testbench's batch case with resets of 4 to 400 fab_clk cycles before
# the batch's last command, and with fab_clk stopped through one reset
# (Isaba-XCS Interface Specification, section 12.2, and Isaba-XCS
# Specification, section 17.3). Each design runs its own testbench, which
# the bench patch extends by the test batch_reset_lengths. The fault copy
# flags the page-valid fall only once fab_down is low.
CM_TEST_BATCH       = $(CM_TEST_BUILD)/batch_reset
CM_TEST_BATCH_BENCH = $(CM_TEST_DIR)/batch_reset_bench.patch
CM_TEST_BATCH_FAULT = $(abspath tests/faults/compact_metal_fall_held.patch)
CM_TEST_BATCH_ARGS  = +test=batch_reset_lengths +error_limit=1000

# Source folder, copy, patches. A patch that does not apply fails the target.
define cm_test_batch_copy
	@rm -rf $(2) && mkdir -p $(2) && cp -r $(1)/rtl $(1)/tb $(2)/
	@for patch in $(3); do \
	    patch -s -d $(2) -p1 --no-backup-if-mismatch --batch < $$patch \
	        || { echo "$@: FAIL, $$patch does not apply to $(1)"; exit 1; }; \
	done
endef

# Sources of a run: the copy's RTL, or a netlist, and the copy's testbench
cm_test_batch_rtl  = $(CM_TEST_MODELS) $$(echo $(1)/rtl/*.sv) $(1)/tb/xcs_reference.sv $(1)/tb/tb_isaba_xcs.sv
cm_test_batch_gate = $(CM_TEST_MODELS) $(abspath $(2)) $(1)/tb/xcs_reference.sv $(1)/tb/tb_isaba_xcs.sv

compact-metal-batch-reset: compact-rtl compact-metal-rtl
	$(call cm_test_batch_copy,$(COMPACT_SRC),$(CM_TEST_BATCH)/compact_src,$(CM_TEST_BATCH_BENCH))
	$(call cm_test_batch_copy,$(CM_SRC),$(CM_TEST_BATCH)/metal_src,$(CM_TEST_BATCH_BENCH))
	$(call cm_test_batch_copy,$(CM_SRC),$(CM_TEST_BATCH)/fall_held_src,$(CM_TEST_BATCH_FAULT) $(CM_TEST_BATCH_BENCH))
	$(call cm_test_run,$(CM_TEST_BATCH)/compact_rtl,tb_isaba_xcs,$(call cm_test_batch_rtl,$(CM_TEST_BATCH)/compact_src),\
	    $(CM_TEST_RTL) $(CM_TEST_BATCH_ARGS),batch,pass,compact RTL)
	$(call cm_test_run,$(CM_TEST_BATCH)/metal_rtl,tb_isaba_xcs,$(call cm_test_batch_rtl,$(CM_TEST_BATCH)/metal_src),\
	    $(CM_TEST_RTL) $(CM_TEST_BATCH_ARGS),batch,pass,compact metal RTL)
	$(call cm_test_run,$(CM_TEST_BATCH)/fall_held_rtl,tb_isaba_xcs,$(call cm_test_batch_rtl,$(CM_TEST_BATCH)/fall_held_src),\
	    $(CM_TEST_RTL) $(CM_TEST_BATCH_ARGS),batch,fault,compact metal RTL with the fall held)
	$(call cm_test_tally,$@,$(addprefix $(CM_TEST_BATCH)/,compact_rtl metal_rtl fall_held_rtl))

# The routed netlists, each with its own derivative's testbench
CM_TEST_BATCH_GATE = $(CM_TEST_BUILD)/batch_reset_netlist

compact-metal-batch-reset-netlist: compact-rtl compact-metal-rtl
	$(call cm_test_netlists,$(CM_TEST_COMPACT_NETLIST) $(CM_TEST_NETLIST))
	$(call cm_test_batch_copy,$(COMPACT_SRC),$(CM_TEST_BATCH_GATE)/compact_src,$(CM_TEST_BATCH_BENCH))
	$(call cm_test_batch_copy,$(CM_SRC),$(CM_TEST_BATCH_GATE)/metal_src,$(CM_TEST_BATCH_BENCH))
	$(call cm_test_run,$(CM_TEST_BATCH_GATE)/compact_netlist,tb_isaba_xcs,\
	    $(call cm_test_batch_gate,$(CM_TEST_BATCH_GATE)/compact_src,$(CM_TEST_COMPACT_NETLIST)),\
	    $(CM_TEST_GATE) $(CM_TEST_BATCH_ARGS),batch,pass,compact netlist)
	$(call cm_test_run,$(CM_TEST_BATCH_GATE)/metal_netlist,tb_isaba_xcs,\
	    $(call cm_test_batch_gate,$(CM_TEST_BATCH_GATE)/metal_src,$(CM_TEST_NETLIST)),\
	    $(CM_TEST_GATE) $(CM_TEST_BATCH_ARGS),batch,pass,compact metal netlist)
	$(call cm_test_tally,$@,$(addprefix $(CM_TEST_BATCH_GATE)/,compact_netlist metal_netlist))
