..
   ----------------------------------------------------------------------------
   layout-r11.rst    Clock trees, hold repair and run R11
   ----------------------------------------------------------------------------

==========================================================
Run R11: designed clock trees and hold repair at its cause
==========================================================

1. Runs
=======

Run R11 rebuilds the base from synthesis on the RTL frozen at commit
d61dfac, which has not changed since. Synthesis now names the bits of
unpacked arrays as sign-off's register comparison does (runs/retimed.rst),
and gives 14,012 cells. The layout scripts are those of commit 0a6efc0,
with the final report of commit 284e9e3, at eight threads. The trials
below ran at four or six threads in folders of their own. Trials T1 to T3
reused run R10's placed database, and T4 to T6 the new synthesis.

=====  ============================================  ====================================
Run    Change                                        Result
=====  ============================================  ====================================
T1     root buffer at each pin, hub at the core_clk  SRAM inputs short of hold by up to
       sinks' centre, wide trunk, tree builder       0.71 ns at slow; core_clk 1.08 to
       without a buffer distance                     1.35 ns on placement estimates
T2     T1 with the SRAM clock pins built 0.75 ns     every SRAM input met hold before
       (core_clk) and 0.5 ns (fab_clk) early as      repair; core_clk 1.49 to 1.68 ns,
       skew, cut resistances from the LEF            hold buffers 2.9%
T3     T2 with a 0.6 ns lead, a 0.10 ns skew aim     no overflow; core_clk 1.52 to
       and the wide rule on the root level only      1.66 ns, skew 0.15 ns, hold
                                                     buffers 3.2%
T4     T3 on the new synthesis                       core_clk 1.59 to 1.80 ns, skew
                                                     0.21 ns; 18 tracks over in the
                                                     engine band
T5     SRAM core_clk pins on a branch of their own   core_clk 1.13 to 1.34 ns, skew
       at the hub, trees of buf_4 to buf_16          0.20 ns; 1 track over
T6     T5 placed at a density of 0.55 (was 0.60)     all targets met; taken as R11
=====  ============================================  ====================================

2. Clock trees
==============

Run R10's tree ran a trunk of single-strength buffers from the west pin to
the middle of the die and back, because the tree builder was asked for a
cell every 160 um. Now each clock enters through an ``sg13g2_buf_16`` at
its pin. For ``core_clk`` and ``ring_clk`` a second one stands at the
centre of the sinks that the script finds by query, and the trunk between
them runs on Metal4 and Metal5 at twice the width and spacing. The tree
builder builds the leaves of buf_4 to buf_16 cells. The sink groups and
the hub are given in the table below (``reports/4_0_clock_groups.txt``).

==================  =======  =======================  ===================
Group (core_clk)    Sinks    Centre (um)              Distance from hub
==================  =======  =======================  ===================
queue               1,555    250, 984                 410 um
command store       1,041    1,086, 1,104             440 um
engine band         581      656, 1,266               190 um
bitmaps             404      894, 1,551               540 um
control             364      399, 829                 350 um
page-1 stack        225      616, 482                 590 um
page-0 stack        225      1,385, 1,167             740 um
all, hub            4,390    650, 1,073               pin 600 um west
==================  =======  =======================  ===================

The SRAM inputs need 0.88 ns of hold at slow, and their input registers
sit beside them. On the balanced tree of trial T1 about 850 SRAM pins
missed hold by up to 0.71 ns, which run R10 had padded with 1,663 delay
cells. The ten SRAMs' ``core_clk`` pins now hang on a branch of their own
from a buffer beside the hub, one level deep, which leads the flip-flops
by about 0.6 ns without delaying them. The ``fab_clk`` flip-flops sit by
their pin and the SRAMs up to 800 um away, so there the tree builder
delays the flip-flops to give a 0.5 ns lead. Building the core_clk lead
as skew in the same way (trial T4) put the flip-flops at up to 1.80 ns.

The own clock check reads each corner's extraction scaled to its RC. Its
figures on run R11 are given in the table below.

================================  ===============  ===============  ===============
Figure                            core_clk         fab_clk          ring_clk
================================  ===============  ===============  ===============
Cells from pin to flip-flop       6 to 10          3 to 6           7
Insertion at slow, flip-flops     1.351 to 1.485   1.007 to 1.030   0.811 to 0.825
Insertion at slow, clock gates    0.669 to 0.896   none             none
Insertion at slow, SRAM pins      0.761 to 0.815   0.502 to 0.571   none
Skew at slow, flip-flops          0.134            0.023            0.014
SRAM lead at slow                 0.622            0.484            none
Insertion at fast, flip-flops     0.584 to 0.654   0.436 to 0.450   0.356 to 0.367
Worst clock pin slew, slow        0.326            0.313            0.118
================================  ===============  ===============  ===============

Run R10 had 5.22 to 5.53 ns at the core_clk flip-flops in the same check.
The deepest core_clk leaves are those behind the recoloring engine's plane
gate, whose branch the tree builder balances only coarsely. A further
step would build that gate's branch first and the rest of the tree to it.

3. Hold repair
==============

Hold repair now keeps 0.08 ns at the SRAM and scan data inputs and
0.03 ns on other paths on placement and global-route estimates, and
0.03 ns everywhere on extracted wires (the Isaba-XCS Specification,
section 10.6). The final report walks back from each hold cell to the pin
that it feeds. The 1,980 hold cells of run R11 pad 1,114 endpoints, by
class and by the scene whose hold slack is least there, as the table
below shows.

===============================  =======  ======  ==========  ========
Class                            fast     shift   ends on a   Total
                                 func     fast    buffer
===============================  =======  ======  ==========  ========
SRAM data, address, enable       765      56      0           821
Scan data inputs                 195      37      0           232
Register to register             21       0       28          49
Port paths                       2        0       10          12
===============================  =======  ======  ==========  ========

Most cells were added at global routing (1,239 cells on 744 endpoints),
whose routes lengthened the clock branch to the SRAMs against its
placement estimate, and on extracted wires (684 cells on 146 endpoints).
The hold cells take 21,515 um2, 4.50% of the cell area, against 7.39% in
run R10. The SRAM lead of 0.6 ns is a little under their worst miss, so
the SRAM inputs remain the largest class. A lead nearer 0.8 ns, from a
branch that starts at the root buffer, would be the next step.

4. Global routing
=================

Global routing ends with no overflow. The tightest gcells lie in the
engine band below the east end of the row bitmap, at 99% of what detailed
routing can fill. At a placement density of 0.60 that spot and one west
of the valid macro went one to 18 tracks over (trials T4 and T5). The
layers' use is given in the table below.

===========  =======  ========
Layer        Usage    Overflow
===========  =======  ========
Metal2       33.4%    0
Metal3       23.4%    0
Metal4       17.7%    0
Metal5       13.1%    0
TopMetal1    18.5%    0
===========  =======  ========

5. Figures
==========

The layout tool's figures of run R10 and run R11 are given in the table
below.

==================================  ===========  ===========
Figure                              R10          R11
==================================  ===========  ===========
Setup WNS, func, slow (ns)          +0.326       +0.899
Hold WNS, func, fast (ns)           +0.094       +0.097
Setup and hold TNS (ns)             0            0
Global route overflow (tracks)      0            0
Cell area, no fill (um2)            488,585      477,788
Hold cell area (share)              7.39%        4.50%
Utilization of the L core           51.7%        51.3%
==================================  ===========  ===========

6. Worst paths
==============

The worst path of each clock, from the sign-off command's timing of run
R11 (setup at slow with maximum RC, hold at fast with minimum RC), is given
in the table below. The shift mode has the same hold paths as func, and
its setup paths have over 18 ns to spare.

=====  ======  =========  =======  =====================================================
Mode   Check   Clock      Slack    Path
=====  ======  =========  =======  =====================================================
func   setup   core_clk   +0.929   ``u_map_sel.u_macro`` to ``u_map_sel.rdata[34]``
func   setup   fab_clk    +4.043   ``u_page0_2.u_macro`` to ``u_fabric_read.parity_error``
func   setup   ring_clk   +18.579  ``ring_in_frame`` to ``u_ring_node.read_word[9]``
func   hold    core_clk   +0.102   ``u_map_sel.macro_wdata[30]`` to ``u_map_sel.u_macro``
func   hold    fab_clk    +0.127   ``fab_slot[3]`` to ``u_fabric_read.read_addr[3]``
func   hold    ring_clk   +0.142   ``ring_in_frame`` to ``u_ring_node.out_frame``
shift  setup   core_clk   +20.362  ``req_valid`` to ``u_req_queue.req_ready``
=====  ======  =========  =======  =====================================================

The core_clk setup path is an SRAM read, as the Isaba-XCS Specification,
section 8.2, foresees. The lines below are from it.

::

   0.1331    0.1616 ^ core_clk_root8479/X (sg13g2_buf_16)
   0.2404    0.4020 ^ core_clk_sram_root/X (sg13g2_buf_16)
   0.4041    0.8061 ^ clkbuf_leaf_2_core_clk_sram/X (sg13g2_buf_4)
   0.0024    0.8086 ^ u_map_sel.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   5.4707    6.2793 ^ u_map_sel.u_macro/A_DOUT[34] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.6057    6.8850 ^ max_cap10271/X (sg13g2_buf_1)
   0.0336    6.9186 ^ u_map_sel.rdata[34]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   ...
   8.5665 ^ u_map_sel.rdata[34]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.5152    7.8477   library setup time
   0.9291   slack (MET)

The SRAM's lead gives the read 0.6 ns more than on a balanced tree. What
limits it now is the 5.47 ns access and the capture flip-flop standing
away from the data pin, behind a ``sg13g2_buf_1`` that drives 115 fF with a
0.73 ns edge, which also raises the flip-flop's setup time to 0.52 ns. The
next step would be to place the capture flip-flops at the SRAMs' data
pins. The hold paths are limited by the hold margins of section 3 and by
the port budgets' minimum delays of 0 ns, which the fabric and ring inputs
meet with 0.13 and 0.14 ns. The fab_clk and ring_clk paths have slack to
spare, and nothing would be tried on them.
