..
   ----------------------------------------------------------------------------
   macro-power.rst    SRAM access power counted from the bench's activity
   ----------------------------------------------------------------------------

==========================================
Macro access power of LP2, M6, C6 and CM5
==========================================

The sign-off command's power check takes each macro's enable pins from the
bench's activity as independent toggle rates, and its macro figures looked
low. ``make macro-power`` counts each macro's accesses instead: it runs
the RTL bench with a trace of the macro pins on the power check's own
workload and service runs, counts every clock edge with the macro enabled,
read or write by its pins, and prices each from the macro's typical
Liberty view, with the datasheet's leakage. Energy on address, data and
mask pins is left out, so the own figure is a little low too. The counts
agree with the command's activity (duty times cycles) to one or two
accesses. The run folders were those of the whole sign-off runs of the
release (M6's with the release bars on commit 72ca054, C6's of run C6 and
CM5's with the release bars), and the figures are estimates at the
typical corner.

The macro figures are given in the table below, own against the command's.

============ ================== ================== ================== ==================
Revision     Workload, own      Workload, command  Service, own       Service, command
============ ================== ================== ================== ==================
LP2          6.456 mW           1.868 mW (3.46)    13.281 mW          4.611 mW (2.88)
M6           6.456 mW           1.868 mW (3.46)    13.281 mW          4.610 mW (2.88)
C6           6.796 mW           1.899 mW (3.58)    16.509 mW          10.564 mW (1.56)
CM5          6.796 mW           1.899 mW (3.58)    16.509 mW          10.564 mW (1.56)
============ ================== ================== ================== ==================

The command's total with its macro figure replaced by the own one is
given in the table below, against the specification's goal of 26.0 mW,
which is judged on the workload.

============ ============ ============ ============ ============
Revision     Workload     Restated     Service      Restated
============ ============ ============ ============ ============
LP2          11.322 mW    15.910 mW    13.433 mW    22.103 mW
M6           11.565 mW    16.153 mW    13.714 mW    22.386 mW
C6           10.680 mW    15.577 mW    18.666 mW    24.611 mW
CM5          10.714 mW    15.611 mW    18.699 mW    24.644 mW
============ ============ ============ ============ ============

In the workload the gap is largest for the macros whose enables are high
a small share of the time: the working map's ``u_map_sel`` and
``u_map_vld`` (8.0 and 8.2 times), the page macros of LP2 and M6 (7.8 to
9.0 times) and those of C6 and CM5 (9.2 to 9.3 times). C6's page enable is
high on every fabric clock in service, so there the command counts the
page reads nearly in full (1.3 times). ``make macro-power-fault`` gives
the check LP2's workload activity cut in half, and it failed as it must:
``macro-power: FAIL, the activity of the workload ends at 194469 ns,
before the window's end at 393780 ns``.
