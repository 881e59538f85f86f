..
   ----------------------------------------------------------------------------
   signoff-r11.rst    Sign-off of runs R11 and E6 and the release bars
   ----------------------------------------------------------------------------

==================================================
Sign-off of runs R11 and E6, with the release bars
==================================================

1. Runs
=======

Each revision was judged three times on the same layout, as the table
below shows. The first run left out the function checks while the bench
gained its last runs, and ran the kit's extra DRC rules, which a release
run of over 10,000 cells leaves out. The second renewed the recorded
figures with ``--record``, since the figures had moved from runs R10 and
E5 by more than the 2% that the record allows and ``--record`` cannot be
given together with ``--release``. The third was the whole run with the
release bars, in which nothing may be open.

========  ==================================================  =========  ===========================
Revision  Run                                                 Time       Verdict
========  ==================================================  =========  ===========================
R11       ``--only logic,timing,layout,decks``, extra rules   28 min     22 passed, PARTIAL
R11       ``--only`` the recorded checks, ``--record``        5 min      8 passed, PARTIAL
R11       whole, ``--release``, commit 38556a3                19 min     SIGNOFF PASS, 30 passed
E6        ``--only logic,timing,layout,decks``, extra rules   22 min     23 passed, PARTIAL
E6        ``--only`` the recorded checks, ``--record``        10 min     8 passed, PARTIAL
E6        whole, ``--release``                                17 min     SIGNOFF PASS, 31 passed
========  ==================================================  =========  ===========================

The release run of R11 printed the lines below.

::

   PASS  equiv        6 of 6 items passed, 245 s
   PASS  rtl          6 of 6 items passed, 619 s
   PASS  slack        39 of 39 items passed, 827 s
   PASS  drc          3 of 3 items passed, 945 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  bench        16 of 16 items passed, 947 s
   PASS  gatesim      22 of 22 items passed, 979 s
   PASS  ir           2 of 2 items passed, 1057 s
   PASS  lvs          13 of 13 items passed, 1066 s
   PASS  mutants      2 of 2 items passed, 1115 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS isaba_xcs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run of E6 ended with ``SIGNOFF PASS isaba_xcs-eco: 31
passed``, its frozen check finding 0 changes to logic, clock tree, pins,
pin order and outline. The release bars raised nothing on either revision, so nothing was
changed for them. The first R11 run's DRC with the extra rules passed its
3 items in 1,570 s.

2. Figures
==========

The recorded figures of both revisions are given in the table below
against those of runs R10 and E5.

====================  ===========  ===========  ===========  ===========
Figure                R10          R11          E5           E6
====================  ===========  ===========  ===========  ===========
setup_slack_ns        +0.407       +0.929       +0.405       +0.959
hold_slack_ns         +0.091       +0.102       +0.071       +0.082
cell_area_um2         488,656      477,860      488,939      478,090
wire_length_um        1,994,000    2,021,500    1,993,330    2,022,400
power_mw              33.70        34.39        33.71        34.39
synth_cells           14,025       14,002       23,966       22,848
bench_request_cycles  33           33           33           33
bench_reload_us       383.8        383.8        383.8        383.8
bench_commit_cycles   608          608          608          608
====================  ===========  ===========  ===========  ===========

The ECO's synth_cells counts the cells of the base's routed netlist, which
its configuration names as its synthesized netlist. The bench's register
comparison (rtl) passed with no retimed entry on both revisions. The
mutant check kept the three known survivors:

::

   survivor 1 (all): rtl/cfg_sync.sv:124: u_cfg_sync.ring_requests[30] stuck at 0
   survivor 14 (all): rtl/fabric_read.sv:60: bit 0 of a constant inverted in
       'field_failed[field] ? 6'd0 : page_word[6*field +: 6]'
   survivor 21 (all): rtl/recolor_engine.sv:164: u_recolor_engine.state[1]
       stuck at 0 in 'state == LOAD', in the logic of u_recolor_engine.load_a

3. Not judged
=============

The sign-off command notes that it does not check inside the SRAM macros
(the kit's), does not search the shift mode for crossings, leaves glitch
power out, and checks no density rule. The IR drop is static, with ideal
supplies on the TopMetal1 pins.
