Top to GDS
==========

The top was taken from the floorplan through the clock tree, routing and the
final database with the routed partition's views (``make top-route``), and
then through the whole sign-off command. Three layout runs were made; the
third routed and was signed off in full.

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
