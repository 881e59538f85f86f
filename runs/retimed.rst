==========================================
Register comparison and the retimed entry
==========================================

Sign-off's rtl check compares the netlist with the RTL register by register.
Until now a ``[[retimed]]`` entry in both sign-off configurations exempted
every register of ``u_cmd_gen``, ``u_recolor_engine``, ``u_map_vld`` and the
six page wrappers. The entry said that synthesis used reset-reachable states
and reads that the RTL left open. This record measures what differed, finds
the cause and gives the result without the entry.

The RTL of commit af7ea23 was synthesized with ``make synth`` at four threads
into a private build folder. The rtl check takes its netlist from the layout
(``[files] def``), not from ``[files] synth``, so a scratch configuration that
points only ``synth`` at a new netlist still judges the routed layout of run
R10. The synthesized netlist was therefore written as an unplaced DEF by
OpenROAD (``read_verilog``, ``link_design``, ``write_def``) and passed with
``-D layout=``. Each measurement was a run of
``signoff run <scratch configuration> --only rtl`` without the
``[[retimed]]`` entry, from the repository's root.

Before the change, 426 of 4,749 registers differed, both on the synthesized
netlist and on the routed layout of run R10. They were the 48 plane valid
bits of the recoloring engine (``column_a_valid``, ``column_b_valid`` and
``row_b_valid``) and every register that reads them: the engine's walk
registers and ``state[0]``, bits 23 to 26 and 28 of the command FIFO's words,
the valid macro's write data and the page macros' write data.

::

   FAIL  rtl          5 of 6 items passed, 90 s
     fail registers: 426 of 4749 registers' next states differ from the RTL:
     u_cmd_gen.cmd_data[23], u_cmd_gen.cmd_data[24], ... and 421 more

The cause was not an open read or the use of reset-reachable states.
Synthesis reports no read left open in this RTL, and it builds the same
netlist when guesses at unknown values and constant indexes past an end are
made errors. The indexed head reads that could pass the last entry were
replaced by a comparison with each entry in commits 1649769 (command FIFO)
and 578e594 (request queue), before run R9. The equivalence checker proved the recoloring engine,
synthesized alone, equal to its RTL register by register from any start
state. The next-state logic of ``column_a_valid[3]`` in the whole netlist,
evaluated over all 8,192 values of its 13 inputs, equals the RTL's.

The cause was the names of the bits of one-bit unpacked arrays. The RTL
reader of the check (slang) stores element k of ``logic column_a_valid
[PORTS]`` as bit 15-k, and the check pairs registers by those names, while
synthesis named element k as bit k. Each of the 48 bits was therefore paired
with its mirror image, and each reader then differed too. A netlist in which
only these 48 names were mirrored by hand passed the check with no register
differing, which confirmed the cause. The four-bit arrays were not affected.
Their bits carry two indexes in the netlist (``column_a_input[0][0]``), a
name that the check's reader never gives, so no bit took a wrong partner.

The synthesis script now names the bits of unpacked arrays as slang does
(``tools/synth.tcl``, commit 41a44bd). The synthesized netlist then passes
the rtl check with no ``[[retimed]]`` entry, and the entry was removed from
``signoff/isaba_xcs.toml`` and ``signoff/isaba_xcs_eco.toml`` (commit
57f2ded). The counts by unit are given in the table below.

================================  =========  ================  ===============
Unit                              Registers  Differing before  Differing after
================================  =========  ================  ===============
``u_cmd_gen``                     1,041      160               0
``u_recolor_engine``              256        58                0
``u_map_vld``                     59         16                0
``u_page0_*`` and ``u_page1_*``   438        192               0
All others                        2,955      0                 0
Whole block                       4,749      426               0
================================  =========  ================  ===============

::

   PASS  rtl          6 of 6 items passed, 26 s
     note: compared only with scan_en = 0

Under the new naming the synthesized netlist has 14,012 cells, against
14,035 before, and still 4,749 registers. A few registers now carry the
name of a wire that copies them (``u_recolor_engine.b_select`` and
``b_valid`` for the column-b plane, ``u_page_writer.map_addr`` and
``map_read``, ``u_slot_search.bitmap_read``). The check pairs these
without help, and no constraint, crossing entry or flow script names them.
The proof from reset with the flow's own job settings passed on the
synthesized netlist.

The RTL did not change, so the design and bench checks were not run
again. ``signoff run signoff/isaba_xcs.toml --only coverage,mutants`` passed
on the checkout after commit 57f2ded, whose working tree also held
uncommitted changes to the testbench and the model. Lines were 99.6%
covered (901 of 905) and branches 98.9% (358 of 362). The benches caught 27
of 30 mutants over all modules and 20 of 20 in control logic. The three
survivors are the listed ones: REQUESTS bit 30, the parity constant in
``fabric_read`` and the engine's load enable.

Nothing remains in ``[[retimed]]``. The following was not run or still
fails:

* The routed layouts of runs R10 and E5 carry the old names. The rtl check
  of ``signoff/isaba_xcs.toml`` on the R10 layout still fails with the same
  426 registers. Both revisions pass only after the base is rebuilt from
  this synthesis.
* The ECO configuration's rtl check was not run, since no ECO layout exists
  on the new synthesis yet.
* The proof of the placed netlist (``make equivalence``) was not run. The
  same job was run on the synthesized netlist instead.
* The pairing still depends on synthesis and the check agreeing on the
  names of array bits. Packed vectors in the RTL would remove that
  dependence. They were not made, because the RTL was changed only for
  defined reads and none was needed.
