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

Third run
---------

The overflow of the second run was not at the macros' pin edges. Of its 128
gcells, 30 lay over the two macros, where only M6 runs east to west, and the
nets there were the response bus of ``u_bank2`` on its way to lane 2. Its
pins (y 197 to 231 um) faced the slot map, and buffers of the bus collected
between the two macros. Most of the rest lay in the corridor above the
macros, between x 151 and 170 um, where the buses of the north arm turn west.
The 64 write-mask pins of the descriptor queue, each tied by its own cell
just west of its pin edge, and the nets of both macros appear in none of the
overflowing gcells, so wider halos were not tried.

The macros were lowered by 20 um, so that their tops lie 60 um below
``u_bank1`` (``make top-place``):

::

  func: worst setup slack 63.0 ps, total negative 0.0 ps, worst hold slack 21.9 ps
  Percentage drop  : 2.40 % (VDD), 2.01 % (VSS)

No gcell over a macro overflows now. The corridor took the response bus of
``u_bank2`` as well, and its overflow grew, mostly in the gcell columns at
x 151 to 154 um below the corner of ``u_bank1``. At x 151 um, between y 186
and 246 um, 2077 nets cross on M2, M4 and M6: 569 of the responses of
``u_bank0`` and ``u_bank1``, 287 of ``u_bank2``, 372 of the move buses to the
crossbar and 560 of the top's own logic. That is about three quarters of the
adjusted capacity, and the columns under the M5 straps overflow first.

A second arrangement placed both macros back to back just south of the
channel's mouth (x 158.2 um, the slot map in MY with its pins east), to open
the west side of the corridor. It gave 171 gcells, 157 of them in the mouth
and 12 along the slot map's pins, and was dropped.

.. list-table::
   :header-rows: 1

   * - macros
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflowing gcells (at the macros, corridor, north arm)
     - IR drop VDD / VSS
   * - tops 40 um below ``u_bank1``
     - +49.3
     - 0
     - +8.1
     - 128 (33, 92, 3)
     - 1.83% / 1.94%
   * - back to back below the mouth
     - +52.4
     - 0
     - +8.5
     - 171 (12, 157, 2)
     - 1.93% / 2.28%
   * - tops 60 um below ``u_bank1``
     - +63.0
     - 0
     - +21.9
     - 120 (0, 118, 2)
     - 2.40% / 2.01%

Open: the corridor still overflows by one to four tracks in 118 gcells. The
remedy lies in the channel's mouth or in the buses' layers, not in the
macros. The two gcells left in the north arm lie at the south-east corner of
``u_bank1``, whose front carries pins to within 2 um of each end (its lowest,
the scan and request pins, at y 248.4 um). These pins are fixed by the
partition's own flow. The supply drop now exceeds the top's 2% share at an
assumed activity, at the lane logic near (47, 202) um, away from the macros.
