Floorplan and clocking of kvc_top
=================================

The top level is L-shaped, its bounding box less the north-east quarter,
which holds the core's NoC router. OpenROAD takes a rectangular die, so the die is
the bounding box and the notch carries a placement blockage and a routing
blockage on every layer, with no rows and no supply wires. The three
quadrants that remain are the elbow (south-west), the north arm (north-west)
and the east arm (south-east). Each arm holds two copies of the hardened
partition ``kvc_bank``, stacked, with their signal pins (the front) facing
the top's logic.

.. list-table:: Regions
   :header-rows: 1
   :widths: 18 82

   * - region
     - contents
   * - north arm
     - ``u_bank0`` (FN) at the tip and ``u_bank1`` (S) below it, fronts facing
       east onto the north arm channel, which runs along the notch edge and
       opens south into the elbow at the inner corner
   * - east arm
     - ``u_bank2`` (N) above ``u_bank3`` (FS), fronts facing west onto the
       elbow, and a pin strip between ``u_bank2`` and the notch edge
   * - elbow
     - move generator, hazard stages, crossbar and the two top macros near the
       inner corner and the east arm fronts, attention lanes towards the west
       edge, fill logic towards the south edge
   * - notch
     - blockages only

Outline
-------

The quadrant sizes follow from the arms. With the partition outline
:math:`W_b \times H_b`, the channel between stacked partitions :math:`c`, the
north arm channel :math:`n` and the east arm pin strip :math:`s`:

.. math::

   X_i &= W_b + n, \qquad W = X_i + W_b \\
   H_n &= 2 H_b + c, \qquad Y_i = 2 H_b + c + s, \qquad H = Y_i + H_n

where :math:`(X_i, Y_i)` is the inner corner, the lower left corner of the
notch. The partitions sit flush with the die edges and with the quadrant
boundaries, so nothing else enters the sums. The flow takes
:math:`W_b \times H_b` from the partition's abstract and derives the outline
from it, so the numbers below follow the partition. Until the partition has
written an abstract, a stand-in of the planned 150.12 x 116.10 um outline
takes its place, which gives a box of 350.19 x 496.80 um.

.. list-table:: Sizes (um)
   :header-rows: 1
   :widths: 46 18 36

   * - quantity
     - value
     - origin
   * - partition outline :math:`W_b \times H_b`
     - 154.224 x 112.32
     - the partition's abstract
   * - channel between stacked partitions :math:`c`
     - 10.80
     - at most 12 um
   * - north arm channel :math:`n`
     - 49.95
     - global-route congestion of the partition buses
   * - east arm pin strip :math:`s`
     - 10.80
     - room for ``pkt_out`` and its routes into the elbow
   * - inner corner :math:`(X_i, Y_i)`
     - (204.174, 246.24)
     -
   * - bounding box :math:`W \times H`
     - 358.398 x 481.68
     -
   * - elbow
     - 204.174 x 246.24
     -
   * - north arm
     - 204.174 x 235.44
     -
   * - east arm
     - 154.224 x 246.24
     -
   * - notch
     - 154.224 x 235.44
     -

The L covers 136,323 um², of which the partitions take 69,290 um² and the
top's rows about 65,033 um². The top's cells fill about 16% of its rows, so
the elbow is sized by the arms and not by the logic.

The y-mirrored partitions (``u_bank1`` in S, ``u_bank3`` in FS) are placed
on track, which moves them by up to 0.19 um. The channels between stacked
partitions then measure 10.54 um in the north arm and 10.73 um in the east
arm. A mirrored copy can be on track only if the partition's M4 and M6 pins
share one track offset, so both levels must lay their M6 tracks at an offset
of 0.012 um, the same as M4, in place of the platform's 0.016 um.

The north arm channel started at the planned 50 um and was held there. At
the middle of ``u_bank1`` its buses use 48% of the channel's M3 tracks, 40%
of M5 and 46% of M7 at the global route estimate. Top logic is kept out of
the channel by a soft placement blockage, which also covers 10.8 um of the
elbow below its mouth. Without it the packet logic, which its pins pull
north, filled the channel's mouth and overflowed there. Buffers may still be
placed in the channel. The only overflows left lie at the mouth, in the
first gcells beside the corner of ``u_bank1``, where the partition's lowest
pins and the channel's buses turn into the elbow: from none to four gcells,
each one to three tracks over, depending on the placement. A channel of
55 um did not remove them and crowded the elbow more.

Partitions and macros
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - instance
     - orientation
     - lower left (um)
     - front
   * - ``u_bank0``
     - FN
     - (0, 369.22)
     - east, onto the channel
   * - ``u_bank1``
     - S
     - (0, 246.36)
     - east, onto the channel
   * - ``u_bank2``
     - N
     - (204.174, 123.07)
     - west, onto the elbow
   * - ``u_bank3``
     - FS
     - (204.174, 0.02)
     - west, onto the elbow
   * - slot map (``fakeram7_256x32``)
     - N
     - (168.16, 144.19)
     - pins west
   * - descriptor queue (``fakeregfile_128x64``)
     - N
     - (138.19, 152.59)
     - pins west

The two top macros stand side by side under the inner corner. Their tops lie
60 um below ``u_bank1``, which leaves a corridor for the buses that turn
west out of the channel and keeps both macros below the response pins of
``u_bank2`` (y 197 to 231 um). With the tops 40 um below, that bus crossed
both macros on M6 alone, and 30 gcells over the macros overflowed at the
global route estimate. 22 um lie between the descriptor queue and the slot
map's pins. With 20 um and 16 um the macros' surroundings held most of the
elbow's overflow (up to 600 gcells, against under 100). Stacked in one
column, they closed about 80 um of the elbow's east-west routes on M1 to M4.
Every macro and partition has a row halo of 2.16 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 28 30 12 30

   * - ports
     - edge
     - layer
     - stretch (um)
   * - ``att_*``
     - west edge of the elbow
     - M4
     - y 4 to :math:`Y_i - 4`, lane 0 to the north, lane 3 to the south
   * - ``fill_*``
     - south edge of the elbow
     - M5
     - x 4 to :math:`X_i - 32`
   * - ``scan_*``
     - south edge of the elbow
     - M5
     - x :math:`X_i - 28` to :math:`X_i - 4`
   * - ``clk``, ``rst_n``
     - notch edge of the north arm, at the inner corner
     - M4
     - y :math:`Y_i + 1.5` and :math:`Y_i + 2.5`
   * - ``pkt_in_*``
     - notch edge of the north arm
     - M4
     - y :math:`Y_i + 6` to :math:`Y_i + 40`
   * - ``pkt_out_*``
     - notch edge of the east arm
     - M5
     - x :math:`X_i + 2` to :math:`X_i + 22`

Pins on a notch edge keep 0.096 um from the notch blockage.

Power grid
----------

The top is fed at bumps on M9: a 50 um grid for each supply, VDD at
(4.19 + 50.004i, 15.5 + 50j) um and VSS at (29.192 + 50.004i, 40.5 + 50j),
leaving out those in the notch (60 VDD and 51 VSS bumps). Every bump is
centred on an M9 strap of its own supply. M8 and M9 carry only the supplies,
and over the partitions M7 carries only the landings of the stacks that
reach the partitions' M6 pins.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 48

   * - layer
     - width (um)
     - pitch per supply (um)
     - extent
   * - M1, M2
     - 0.018
     - 0.54
     - rails in the top's rows
   * - M5
     - 0.12
     - 2.16, first pair 1.38 um from the west edge
     - straps in the top's cell areas
   * - M8
     - 1.2
     - 5, VSS centred on y = 1.7 + 5k, VDD on 4.2 + 5k
     - the top's own area
   * - M8
     - 1.2
     - 5.4, one strap of each supply in every gap between the partition's
       pin pairs, 0.6 um clear of them
     - over each partition
   * - M9
     - 1.7
     - 50/9, VSS centred on x = 1.412 + 5.556k, VDD 2.778 um further
     - whole outline, notch excepted; the block's supply pins

The M9 pitch follows from the bumps. The bumps of one supply are 50 um
apart and those of the other stand 25 um to the side, so a pitch of 50/n um
with the supplies half a pitch apart keeps every bump on a strap of its own
net only for odd n. At n = 9 a strap of 1.7 um keeps the 1.0 um spacing
that wide M9 needs. The offset puts VDD straps within 0.7 um of each
partition's vertical centre line.

M5 reaches the mesh through a stack at each crossing with an M8 strap of its
supply, at most five cuts tall, so that the M6 and M7 pads stay within the
0.64 um that M6 and M7 allow. Over each partition, every M9 strap lands on
each of the partition's M6 supply pins that it crosses through a stack five
cuts wide (M7 and M8 landings about 0.51 um wide). The partition's VSS and
VDD pins lie 0.096 um apart in pairs every 5.4 um, and the phase of the
pairs differs between the arms, so the M8 straps over a partition are laid
by a script of their own in the gaps between the pairs, after pdngen, and
joined to M9 by a second pdngen pass. Vias up to M8 use a cut pitch of
0.12 um and M8 to M9 0.114 um. The wide V6 rule is not used, because its
cut is a bar as wide as the strap. The top draws no M6 straps.

Static drop is shared as 2% for the top and 1% inside a partition. The
sign-off analysis draws each partition's current at the middle of each of
its M6 supply pins, so the drop at a partition is set by the stacks nearest
its centre line and by the mesh that carries the current sideways from the
bumped M9 straps. On the sixth route, with 0.544 um M7 straps over the
partitions, the analysis of the routed top was run again with one layer at
a time made lossless, which shows where the 15.5 mV (2.21%) of VDD drop
accrued:

.. list-table::
   :header-rows: 1

   * - lossless
     - VDD drop (mV)
   * - none
     - 15.5
   * - M8
     - 5.4
   * - M6 (the partitions' pins)
     - 11.0
   * - M9
     - 11.3
   * - M7
     - 14.1
   * - V6 to V8
     - 14.1

The narrow M8 straps carried most of it, on the way from the bumped M9
straps to the M7 straps. Grids tried at the floorplan, with each partition at
its sign-off power of 25.7 mW (the sixth route's grid read 2.20% and 1.46%
there, as at sign-off):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - sixth route
     - 2.20%
     - 1.46%
   * - stacks from M9 to the M6 pins, no M7 straps, no M8 over the partitions
     - 5.33%
     - 2.93%
   * - the same with 1.2 um M8 straps between the pin pairs
     - 2.33%
     - 2.10%
   * - the same with 1.2 um M8 in the top's area and M9 moved by 4.2 um
     - 2.19%
     - 2.18%
   * - 1.7 um M9 every 50/9 um and stacks five cuts wide (as built)
     - 1.62%
     - 1.33%

On the eighth route with the changed partition the sign-off reads 1.86% on
VDD and 1.57% on VSS, the worst at ``u_bank0``, within the top's share; with
the partition's 0.52% and 0.50% the rails drop 2.38% and 2.07% in all.

Clocking
--------

``clk`` enters at the inner corner. Each partition has one clock pin, at the
middle of its front edge, and the top's tree starts at the corner and reaches
the four partition pins with equal arrival. From the corner these pins lie
about 67 um (``u_bank2``), 106 um (``u_bank1``), 190 um (``u_bank3``) and
229 um (``u_bank0``) away, so the trunk is balanced by its wire and buffers
and not by its shape.

The top's registers get a latency equal to the partitions' internal
insertion delay, so that a register in the top and a register behind a
partition pin are clocked at the same time. The partition's timing views
carry its routed tree as a clock-tree path (163 to 225 ps at SS), and the
tree builder balances the partition pins against the top's registers with
it. The top macros are sinks of the same tree. Port budgets then count from
the registers' mean clock arrival, and the constraints are read again before
timing repair.

The sign-off command counts only one level's registers, so skew and
insertion across both levels are measured by the flat timing run, which
reports the arrival at every register and macro clock pin of the top and
the four partitions.

Scan
----

There are 20 chains. Chains 4b to 4b + 3 run inside ``u_bank<b>`` and are
wired to their ports in the RTL. Chains 16 to 19 hold the top's own
flip-flops. Each DFFHQN becomes the SDFH of its drive and flavour after the
floorplan, and the chains are stitched by location after global placement:
the flip-flops are sorted into 40 strips by x, each chain takes ten of them
and runs north and back south, so that it starts and ends at its ports on
the south edge. Within a strip the flip-flops of one clock branch (the root
or one clock gate's output) follow each other, the branches in the order of
their mean height. A shift between two branches meets the skew between
them, and on the sixth route such links took most of the top's 8,515 hold
buffers; with the branches kept together the seventh route has 4,102. The two flip-flops of the reset synchronizer have an
asynchronous clear and no scan twin, and stay out of the chains.

Spare cells
-----------

From release 1.3 the top holds the same spare groups as the partition (see
the partition's floorplan, Spare cells), added by the same script after
global placement and before the chains 16 to 19 are stitched. The grid
covers every row of the top, the channels between the partitions included,
so that repair buffers there also have a group in reach. At the top the
share decides the pitch as well: about 140 groups on a grid of about 25 um,
2.2% of the standard-cell area as globally placed. The spare flip-flops are
placed on ``clk`` before the tree is built, so the tree builder makes them
leaves like any ungated register, and they join the chain that passes them.

Metal-only changes
------------------

A change after tape-out keeps every cell where it is and changes only wires
and vias from M1 to M5. The spare cells give the new logic. Release 1.4 is
made this way on release 1.3's routed top, and the next change follows the
same steps:

#. The changed RTL is synthesized with the same script and constraints as
   the released one. Synthesis restructures far more than the change (the
   whole netlist differs), so its cones are not copied. The change is
   written instead as a patch on the routed netlist, at cut points where the
   new function is an existing net combined with the new logic, clock-gate
   enables included, and the patched netlist is proved equal to the new
   synthesis. Existing cells on the changed paths stay, hold buffers
   included.
#. The patch is written in the gates that a group offers (NAND, NOR, AOI,
   OAI, AND, OR, XOR, inverter, buffer), and each gate and new register is
   mapped onto a free spare of that kind, taking the groups nearest to the
   nets that the change reads and drives. A new register takes a spare
   flip-flop, whose clock and chain stay as they are, and its D input leaves
   the tie net. A used gate's inputs leave their tie net, and its output
   drives the net that the change gives it.
#. Cut points are chosen on nets with no wire above M5, and only the
   changed connections lose their wires. The changed nets are routed in a
   session of their own from the DEF, with every other net held as special
   wires and the router limited to M1 to M5, and their new wiring is
   spliced into the DEF. The router's top layer is never lowered on the
   database, which would reroute every net that reaches above it.
#. The routed database, its GDS and netlist are written as a new stage,
   and the change is judged like the earlier ones: equivalence of the routed
   netlist with the changed RTL, the bench with the change's new test on the
   routed netlist, the scan flush through the chain that holds the used
   flip-flop, flat timing at SS and FF in both modes, the four-state check,
   and the sign-off's comparison with the start database, which keeps the
   cells and their places, the clock tree, the pins and the outline, and
   every shape from V5 up. The record names each mask that the change
   touched and each spare cell that it used.

Routing results
---------------

The top's repairs take no cures against the noise that neighbouring wires
could cause on nets into and over the partitions, since no limit asks for
them: with them, repair at global route put 24,000 buffers into the mouth of
the north arm channel, and detailed routing could not finish there. After
detailed routing the top is repaired once more on its extracted parasitics,
then routed and extracted again, which mends the slew misses on the long
nets into the partitions and the last hold misses.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells in the routed database (taps included, fill excluded)
     - 84,959, of which 13,260 registers and 626 clock buffers
   * - global route
     - 187 gcells over capacity before repair, the tightest at the mouth of
       the north arm channel
   * - setup and hold, sign-off, worst of every mode and corner
     - +50.5 ps and +12.1 ps
   * - flat timing across both levels, SS and FF
     - +44.9 ps setup, +8.7 ps hold (FF)
   * - clock arrival at SS, both levels
     - 384.2 to 447.2 ps at every register and macro clock pin; 190.5 to
       205.4 ps at the partition pins
   * - static drop, top and both levels added
     - 2.21% and 2.73% on VDD, 1.47% and 1.97% on VSS

The figures come from the top's sixth route (run record: top to GDS); the
fifth, with 4 um M9 straps, gave the same timing within 0.1 ps.
