Partition to GDS
================

The placed ``kvc_bank`` of the trial placement was taken through the clock
tree, global and detailed routing, the final database and its GDS
(``make bank-route``), then through the whole sign-off command
(``signoff run signoff/kvc_bank.toml``). Two runs were made. The second,
from commit 46c0f9b, gives SIGNOFF PASS.

First run
---------

The tree and routing were clean (one router violation left, no antenna
fault), but sign-off failed in five checks:

::

  FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": mv_age[0], ...
  FAIL  parasitics   fail SS: 16 of 18145 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], ...
  FAIL  slack        fail hold/func/SS: -0.010435 ns (at least 0), scan_in[2] to mvo_data[127]$_DFF_P_/SI
  FAIL  gatesim      fail final/test=workload: ... BENCH FAIL, after: 13 ERROR scan_out 0ebe9
  ERROR power, ir    the workload test=workload fails on the final netlist

The router's one violation was an M4 spacing fault along the seam where the
two macro pairs stood back to back, between ``u_sram0.u_high`` and
``u_sram1.u_low``: the macros' M4 blockages abut.

Diagnosis and fixes:

- ``mv_age`` carries the beat's age for the planned age limit and is read by
  no logic yet. It is listed under ``[[allow]]`` with that reason.
- The 16 nets without parasitics were exactly those that the scan stitching
  creates or reconnects, and they were routed in the DEF. Their buffers and
  nets were named after the ports, with brackets inside the name
  (``scan_in[0]_buffer``), and the extraction matched none of them. They are
  now named without brackets (``scan_in_0_buffer``). The hold miss was on
  one of those nets, timed without its wire.
- The bench checked that ``scan_out`` stays low outside reset, which holds
  only in the RTL. Once the chains are stitched, ``scan_out`` carries the last
  flop of each chain in mission mode, and the interface leaves it free. The
  bench no longer checks it.
- The macro pairs keep a gap of 1 um (1.05 um on the site grid) at their
  backs.

Second run
----------

::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           drop/VDD 0.51657 % (at most 1), drop/VSS 0.50414 %
  PASS  clocks       port_skew/func/SS/clk 0.0083775 ns (at most 0.05)
  PASS  coverage     lines 100 %, branches 100 %
  PASS  mutants      28 of 30 caught, 20 of 20 in control logic
  SIGNOFF PASS kvc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, SS (ps)
     - +111.7
     - +113.5
   * - hold slack, worst corner (ps)
     - -10.4 (SS, on a net without parasitics)
     - +8.5
   * - router violations
     - 1
     - 0
   * - cells (sign-off count, buffers and ties aside)
     - 10,893
     - 10,888
   * - cells in the routed database (taps included, fill aside)
     - 19,953
     - 19,757
   * - utilization at the routed database
     - 54.3%
     - 54.4%
   * - power, workload at TT
     - not run
     - 25.7 mW
   * - clock insertion at SS (mean at the port registers)
     - not measured
     - 224.5 ps

About 3,800 of the routed database's cells are hold buffers. The flow adds
2,750 after the tree and 1,040 at global route, mostly on the macros' inputs
(the macros' views ask for 50 ps of hold at every corner) and on the scan
paths between neighbouring flops. The partition's timing views for the top
are written from this database, one corner in each session, from the
mission-mode constraints without their driving cells
(``make bank-abstract``). The views carry the tree as a clock-tree path of
163 to 225 ps at SS.
