Top to GDS
==========

The top was taken from the floorplan through the clock tree, routing and the
final database with the routed partition's views (``make top-route``), and
then through the whole sign-off command. Six layout runs were made. The
fifth, from commit 47c6a79, gave SIGNOFF OPEN: every check passed but the
locked size, which is listed as open. ``make signoff`` from a clean checkout
rebuilt it to the same figures. The sixth, from commit dc09126, mends what
a review of the supply grid found, and its top VDD drop then misses the
top's share.

First run: routing stopped at the channel's mouth
-------------------------------------------------

Timing repair at global route put 23,922 buffers into 20,482 nets, with the
note ``Found 16810 net(s) into or over blocks that need sharper edges``. The
router's repairs cure the noise that neighbouring wires could cause on nets
into and over hardened blocks, which no limit of the specification asks for.
About 5,800 cells, most of them these buffers, stood in 55 x 26 um at the
mouth of the north arm channel, just south-east of ``u_bank1``. Detailed
routing gave up there:

::

  [WARNING DRT-9910] 6189 violations are left after 6 rounds; this call does not close the route.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0 (5505 to 5228 in 16 passes).

Of the 6,189 violations, 5,944 lay in x 140 to 180 um, y 220 to 240 um.

Second run: the setting did not reach the flow
----------------------------------------------

The cures were turned off through an environment setting of the router, which
the flow's steps did not read: global route again added 24,599 buffers. A
session on the tree's database then showed the effect directly: repair after
global route inserted 41,161 buffers with the cures and 825 without them.

Third run
---------

The cures are now turned off by a hook before global route. Repair at global
route inserted 820 buffers and 6,268 hold buffers, the mouth of the channel
held 1,500 cells in place of 5,800, and detailed routing converged from 8,365
violations to 0 and ended its last round with 34. The flow's own slack at
global route read -235 ps, from its estimate of the wires.

The sign-off command then gave, with extracted parasitics:

::

  PASS  slack        48 of 48 items passed
  FAIL  electrical   slew/func/SS: 21 pins over; worst u_bank1/req_valid 0.3949 ns (at most 0.3127)
  OPEN  size         54821 cells (at most 51000), buffers and ties aside; 34000 planned
  FAIL  structure    8 unread inputs: att_req_slot[0], att_req_slot[16], ...
  FAIL  crossings    16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_bank3.scan_in[3]
  ERROR ir           power.sources: ['M9', 12.5, 12.5] lies on no wire of VDD

Diagnosis and fixes:

- Slew: the 21 pins are on long nets into the partitions and the crossbar,
  whose extraction reads slower than the estimate that repair used at
  global route. Repair now keeps 20% of each slew and load limit in hand.
- The unread inputs are the two bank bits of each lane's slot, which name
  the lane's own bank. The interface now states that they must equal the
  lane number, and the configuration lists them with that reason.
- The scan inputs into the partitions are excepted from setup in mission
  mode, which makes them asynchronous to the crossing check. They are listed
  as scheme ``other``: in mission mode no scan flop samples them.
- The supply bumps were placed for VDD straps centred on 2.5 um, but
  pdngen lays the ground strap first at the offset, so on M9 VSS is centred
  on 0.5 + 10k um and VDD on 5.5 + 10k um. The bumps now stand on those
  straps: VDD at (5.5 + 50i, 15.5 + 50j) um and VSS 25 um further.

Flat timing
-----------

Flat timing across both levels (``make flat-timing``) reads the sign-off
command's final netlists of both levels and their SPEF files, each
partition's at its instance, one corner in each session:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - boundary paths, setup into / out of the partitions (ps)
   * - func SS
     - +39.9
     - 0
     - +24.1
     - +91.6 / +98.7
   * - func FF
     - +246.0
     - 0
     - +8.3
     - +522.0 / +487.4
   * - shift SS
     - +6,185.9
     - 0
     - +24.1
     - +6,185.9 / +6,201.6
   * - shift FF
     - +6,538.5
     - 0
     - +8.3
     - +6,562.0 / +6,538.5

Clock arrival at SS, over every register and macro clock pin of both levels
(36,819 pins): 378.7 to 450.2 ps, skew 71.4 ps. The top's own pins span
378.7 to 450.2 ps (mean 395.1), the partitions' 395.3 to 445.6 ps (means
403.8 to 435.6). The tree reaches the partition pins at 188.6 ps
(``u_bank2``) to 221.6 ps (``u_bank0``), so the arrivals at the four pins
differ by 33 ps, the far tip of the north arm latest.

Fourth run: ``make signoff`` from a clean checkout
--------------------------------------------------

``make signoff`` was run in a fresh clone at commit 0269530, with repair
keeping 20% of the slew and load limits in hand. The partition rebuilt to
the same figures and gave SIGNOFF PASS. The top's sign-off was stopped by the
kernel for want of memory at its supply drop check, because a second top
sign-off ran beside it. The checks up to then:

::

  FAIL  electrical   slew/func/SS: 47 pins over; worst u_bank1/req_valid 0.3939 ns (at most 0.3127)
  FAIL  slack        hold/func/FF: -0.017805 ns (at least 0), u_bank1/mvo_data[255] to u_crossbar.g_source[1].value[255]$_DFF_P_/D
  FAIL  ir           drop/VDD: 4.4737 % (at most 2), 31.3 mV at u_bank0 (77.112, 423.573)

The margin had not mended the slew misses, so estimates were not their only
cause. The run's own checks passed except the supply drop, which had no top
report to read: the scan flush through all 20 chains, the four-state check,
the checks of the routed layouts, the read bound (7 cycles) and the hazard
compare (96 of 96 entry and lane pairs in one cycle, worst slack 95.6 ps).
Flat timing read +17.9 ps of setup and +10.6 ps of hold at SS.

The first full sign-off of the third run had also found the top's DRC
faults:

::

  FAIL  drc   rule/M6.W.2: 2733 of 'Max. vertical width of M6 : 640nm' at (149.53, 196.70) ...
              rule/M7.W.2: 144 of 'Max. horizontal width of M7 : 640nm' at (150.50, 253.41) ...
              rule/V6.S.1-2-3: 1251 of 'Min. spacing between V6 : 45nm' at (150.18, 253.52) ...

The M6 faults were the pads of the stacks from M5 to the 1.6 um M8 straps,
the M7 faults the pads of the stacks from the partitions' M6 pins to the
4 um M9 straps. M6 and M7 allow no shape wider than 0.64 um.

Fifth run: supply grid within the width rules and repair on the routed top
----------------------------------------------------------------------------

Two changes went in together. The supply grid has M8 straps of 0.544 um
every 5 um for each supply, and M7 straps of 0.544 um every 5 um over each
partition, with vias at every crossing of the partitions' M6 pins, the M7
straps and the M8 mesh; vias up to M8 use a cut pitch of 0.12 um. And after
detailed routing, the top is repaired on its extracted parasitics and routed
and extracted again:

::

  [INFO RCX-0910] Routed: setup slack 33.460, total 0.000, hold slack -3.002, pins at or over limits 70.
  [INFO RCX-0911] Round 1 kept: setup slack 33.460, total 0.000, hold slack 12.544, pins at or over limits 0.

The whole sign-off command then gave SIGNOFF OPEN, with the locked size as
the only item that is not met (listed as open):

::

  PASS  ir           drop/VDD 1.6597 % (at most 2), 11.6 mV at u_bank0 (77.112, 423.573); drop/VSS 1.1676 %
  PASS  slack        48 of 48 items passed; setup/func/SS 0.050619 ns, hold/func/SS 0.013024 ns
  PASS  electrical   slew/func/SS 0 pins over; worst load_slew17579/A 0.295 ns (at most 0.32)
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  OPEN  size         54821 cells (at most 51000), buffers and ties aside; 34000 planned
  SIGNOFF OPEN kvc_top (not signed off): 28 passed; open: size

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - fifth run
   * - setup slack, SS (ps)
     - +57.7
     - +50.6
   * - hold slack, worst corner (ps)
     - +8.4
     - +12.1
   * - pins over the slew limit at SS
     - 21
     - 0
   * - DRC rules failing
     - 3 (M6.W.2, M7.W.2, V6.S.1-2-3)
     - 0
   * - static drop, VDD / VSS
     - not computed (bumps off the straps)
     - 1.66% / 1.17%
   * - global-route overflow (gcells)
     - 173
     - 187
   * - router violations at its last round / in sign-off
     - 34 / 0
     - 54 / 0
   * - cells in the routed database (taps included, fill aside)
     - 86,715
     - 84,959
   * - power, workload at TT
     - 136.8 mW
     - 136.8 mW

Flat timing on the fifth run, from the sign-off command's netlists and SPEF
files, one corner in each session:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
     - boundary paths, setup into / out of the partitions (ps)
   * - func SS
     - +45.1
     - +19.6
     - +62.8 / +131.4
   * - func FF
     - +248.9
     - +8.7
     - +467.4 / +503.7
   * - shift SS
     - +6,129.0
     - +19.6
     - +6,129.0 / +6,223.2
   * - shift FF
     - +6,561.0
     - +8.7
     - +6,564.0 / +6,561.0

The clock reaches every register and macro clock pin of both levels between
382.9 and 446.1 ps at SS (skew 63.2 ps); the top's own pins span 382.9 to
446.1 ps (mean 401.0), the partitions' 398.4 to 430.6 ps (means 407.0 to
420.5), and the four partition pins 189.9 to 204.9 ps. The sum of both
levels' drops (``make targets-check``) is 2.18% on VDD and 1.67% on VSS,
against 3%.

The routed top is drawn in ``kvc_top_route.png`` (``make top-route``) and the
routed partition in ``kvc_bank_route.png`` (``make bank-route``).

``make signoff`` from a clean checkout
--------------------------------------

``make signoff`` was run in a fresh clone at commit 3949558, alone on the
machine, and took 56 minutes. Both levels rebuilt to the same figures as the
second partition route and the fifth top route, down to the post-route
repair's rounds (setup +33.460 ps, hold from -3.002 to +12.544 ps, 70 pins
over limits mended). The verdicts:

::

  SIGNOFF PASS kvc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN kvc_top (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults

and every check of the project's own passed: flat timing (+45.1 ps setup
and +19.6 ps hold at SS, +8.7 ps hold at FF), the scan flush through all 20
chains, the four-state check at both levels, the routed layout checks of
both levels, the supply drop of both levels added (2.18% and 1.67%), the
read bound (7 cycles) and the hazard compare (96 of 96 pairs, +81.2 ps).

Sixth route: the supply grid after its review
---------------------------------------------

A review of the changed grid (design review, R19 to R22) found the 4 um M9
straps over the 2 um maximum width that M8 and M9 share, which the kit's
deck does not flag, and the top's LEF without M9 supply pins and blocked
over the whole bounding box, the notch included. The M9 straps are now 2 um
wide on the same centres and are the block's supply pins, and the top's LEF
grows its shapes instead of blocking the box. Detailed routing and the
repair after it came out as before (setup +37.9 ps, hold from -3.0 to
+12.6 ps, 70 pins over limits mended).

The whole sign-off run failed only ``levels``, because the partition had been
rebuilt for the hand-off views after its own sign-off, which then had not
judged the new GDS; without the partitions' power the drop read 1.54%. The
partition's sign-off was run again (SIGNOFF PASS, same figures), and then
the top's ``levels``, ``power`` and ``ir`` alone:

::

  PASS  levels       1 of 1 items passed
  PASS  power        136.86 mW
  FAIL  ir           drop/VDD: 2.2133 % (at most 2), 15.5 mV at u_bank3 (281.286, 57.987)
                     drop/VSS: 1.4666 % (at most 2)

.. list-table::
   :header-rows: 1

   * - figure
     - fifth route
     - sixth route
   * - M9 straps
     - 4 um every 10 um for each supply
     - 2 um every 10 um for each supply
   * - setup and hold slack, worst mode and corner (ps)
     - +50.6 and +12.1
     - +50.5 and +12.1
   * - static drop VDD / VSS, top
     - 1.66% / 1.17%
     - 2.21% / 1.47%
   * - both levels added, VDD / VSS
     - 2.18% / 1.67%
     - 2.73% / 1.97%
   * - DRC
     - clean
     - clean
   * - flat timing, setup at SS and hold at FF (ps)
     - +45.1 and +8.7
     - +44.9 and +8.7

The drop still meets the rail's 3% in all, but the top's VDD misses its 2%
share. A second grid of 1.5 um straps of each supply, 1 um beside the first,
was tried at the floorplan and pdngen laid only one of the two patterns; it
was not taken further, and the grid stays at one 2 um strap of each supply.
