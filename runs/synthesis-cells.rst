..
   ----------------------------------------------------------------------------
   synthesis-cells.rst    Cells by unit at the first full synthesis
   ----------------------------------------------------------------------------

==========================================
Run S1: cells by unit at the first synthesis
==========================================

1. Run
======

Run S1 synthesized the complete RTL of commit 8f4336a at the slow corner
(1.08 V, 125 C) with the functional constraints, registers kept one for one
and in true polarity, and ``REQ_QUEUE_DEPTH`` at its planned 32. The flat
netlist of ``make synth`` gives the totals. A second run of the same RTL with
every module kept (``make`` target ``units``) gives the count by unit, which is
about 13% higher because logic is not shared across the module borders.

The totals of the flat netlist are given below.

==============================  ==============
Figure                          Value
==============================  ==============
Standard cells                  13,167
Registers                       4,311
Standard cell area              293,195 um2
SRAM macro area (10 macros)     799,886 um2
Estimated slack, core_clk       +0.002 ns
==============================  ==============

2. Cells by unit
================

The table below counts the standard cells of each unit from the run with the
hierarchy kept. A wrapper's cells are the capture flip-flops at the macro's
pins, the read buffers and the write registers, and its macro is not counted.

====================  =========  =======  ==========  ============
Unit                  Instances  Cells    Flip-flops  Area (um2)
====================  =========  =======  ==========  ============
recolor_engine        1          3,491    336         43,699
cmd_gen               1          2,275    1,040       63,121
req_queue             1          2,234    1,041       62,741
sched_ctrl            1          1,273    212         20,216
isaba_xcs (top glue)  1          1,232    1           10,177
cfg_sync              1          889      270         18,366
slot_search           1          663      40          6,887
sram_2p_256x32        6          642      438         22,949
ring_node             1          531      109         9,097
sram_1p_64x64         2          450      402         20,053
fabric_read           1          437      108         8,709
page_writer           1          390      21          4,297
sram_1p_256x64        1          228      203         10,132
sram_1p_256x16        1          70       59          2,976
clock_gate            64         64       0           1,974
sync_bit              10         20       20          980
page_flip             1          15       5           365
reset_sync            3          9        6           348
Total                            14,913   4,311       307,086
====================  =========  =======  ==========  ============

3. Findings
===========

The design has 13,167 cells against the 30,000 of the specification's size
target, so the function is well short of the planned size, as the plan's own
estimate of 16,000 to 20,000 cells suggested. The queue depth cannot close the
gap: ``req_queue`` holds 1,041 flip-flops and 2,234 cells at 32 entries, so the
whole accepted range of 16 to 48 entries moves the count by about 1,100 cells
either way. Nothing is added to reach a size. The ceiling of 60,000 cells in
the locked limits is far away.

After scan, placement and setup repair the standard cell area is 406,521 um2
(run P1 in ``place-p1.rst``), which is what the outline is sized on until the
routed area is known.

The synthesis log warns that ``cmd_gen`` reads its 31-entry command store at
an index that can reach 31, which the RTL leaves open (x). The equivalence
proof lets the netlist take any value there.
