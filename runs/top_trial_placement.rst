Top trial placement
===================

The top was synthesized with ``kvc_bank`` as a black box and placed on the L
floorplan with the partition's placed abstract. Clocks are ideal and
parasitics come from the placement. The clock tree, routing and the
partition's own timing inside the abstract's arcs were not judged.

First run
---------

The first run used the abstract of the partition at ``SKID_DEPTH`` = 8
(146.88 x 112.32 um, a 343.71 x 481.68 um box). After timing repair at
placement it missed by 86.5 ps, TNS -382 ps, on the eight scan ports of
``u_bank0``:

::

  u_bank0 -> scan_out[1]    -86.5
  u_bank0 -> scan_out[2], scan_out[0], scan_in[1], scan_in[0]
  u_bank0 -> scan_out[3]    -10.1
  next worst: scan_en into the move scheduler, +18.4

These ports sit on the south edge, about 450 um from the north tip, within
a 500 ps port budget, and the partition's clock-to-output at the top is
taken with an ideal top clock. In mission mode they carry nothing: the top
now holds ``scan_en`` at 0 by case analysis, so no scan flip-flop samples
its SI pin, and their setup paths are excepted with that reason (hold stays
checked, and shift mode times them at 100 MHz). The layout reads its own
SDC, which leaves ``scan_en`` free so that the chains get hold repair.

Second run
----------

With the scan exception and the partition at ``SKID_DEPTH`` = 12 (a
358.40 x 481.68 um box), commit 5712a24 (``make top-place top-early``):

::

  func: worst setup slack 49.3 ps, total negative 0.0 ps, worst hold slack 8.1 ps
  shift: worst setup slack 6498.2 ps, total negative 0.0 ps, worst hold slack 8.1 ps
  cells: total 69774 R 62214 SL 2098 L 5462 clock_gates 25 scan_flops 13258

The worst mission-mode register path runs from the move table's
destination field into the scheduler's choice register (+51.1 ps).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflowing gcells
     - SLVT share
   * - first
     - -86.5
     - -382
     - +16.2
     - 93 (4 in the north channel)
     - not measured
   * - second
     - +49.3
     - 0
     - +8.1
     - 128 (3 at the north channel's west edge, beside the front of ``u_bank1``)
     - 3.0%

Open: the global-route estimate overflows by one to three tracks in 125
gcells around the two top macros and in 3 beside the front edge of
``u_bank1``. The top macros have all their pins on one edge and need
wider halos or a turn so that their pin edges face the open elbow. The
static IR estimate of the top's grid gives 1.83% (VDD) and 1.94% (VSS)
against the top's 2% share, at an assumed activity, not the workload's.
