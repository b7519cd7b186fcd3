Integration of kvc_top
======================

``kvc_top`` is delivered as a hard block in ASAP7: an L-shaped layout that
runs at 1.0 GHz on one clock, ``clk``, with one reset, ``rst_n``, and holds
four instances of the hardened partition ``kvc_bank``. The ports and their
protocols are given in the interface specification (Interface of kvc_top).
The hand-off is that of release 1.3: release 1.2's function laid out anew
at both levels with spare cells, on release 1.2's outline, pins and
floorplan, so that it takes release 1.2's place in the chip and a later fix
can be made in metal alone. ``make handoff`` writes it into
``build/handoff`` with the views of both levels, so that the chip can time
the block by its own views or flat with the partitions. ``make
handoff-1.2``, ``make handoff-1.1``, ``make handoff-eco`` and ``make
handoff-frozen`` still pack release 1.2, release 1.1, release 1.0 and the
frozen design into ``build/handoff_r12``, ``build/handoff_r11``,
``build/handoff_eco`` and ``build/handoff_frozen``.

The figures of release 1.3 come from its sign-off runs (README, Status), and
the sections after its changes keep release 1.2's figures where release 1.3
did not change them. Each hand-off names its sources in its MANIFEST.

Changes in release 1.3
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 1.2
     - release 1.3
   * - pins, outline and blockages
     - as released
     - unchanged: both LEFs equal release 1.2's in size, pin names, layers,
       shapes and places (``make r13-lef-check``)
   * - port budgets and constraints
     - as released
     - unchanged
   * - function
     - as released
     - unchanged; the RTL is release 1.2's
   * - spare cells
     - none
     - 36 groups of 16 cells in each partition and 138 in the top, 2.06%
       and 2.26% of the standard-cell area
   * - timing views
     - from release 1.2's routed databases
     - new, from release 1.3's routed databases
   * - top setup at SS / hold at FF, by its own views
     - +29.9 / +6.4 ps
     - +17.5 / +9.8 ps
   * - flat setup at SS / hold at FF
     - +18.5 / +10.1 ps
     - +2.5 / +9.5 ps
   * - power under the top bench's workload (TT)
     - 94.7 mW, 18.5 mW in each partition
     - 95.3 mW, 18.5 mW in each partition
   * - static IR drop, both levels added, VDD / VSS
     - 1.68% / 1.38%
     - 1.77% / 1.61%

Spare cells
~~~~~~~~~~~

The hand-off holds a map of each level's spare groups,
``kvc_bank/kvc_bank.spares.csv`` and ``kvc_top/kvc_top.spares.csv``: each
group's name, the centre of its cells in the level's coordinates, and its
state (complete, or the cells that a change has used). A group is a scan
flip-flop, two NAND2, two NOR2, an AOI21, an OAI21, an AND2, an OR2, an
XOR2, two inverters and a BUFx8, with three tie cells holding every input
low and every output open. The flip-flop is a leaf of the clock tree and a
link of a scan chain. A partition's groups sit inside the partition's
abstract, so a change to them is a change of the partition; the top's
groups serve the top's logic. Every standard cell lies within 30 um of a
complete group (farthest 14.6 um in a partition and 18.8 um in the top).

A fix made with them keeps every cell and its place and changes M1 to M5
and V1 to V4 alone. The steps are in the top's floorplan (Metal-only
changes): a patch on the routed netlist at cut points whose nets have no
wire above M5, mapped onto the nearest free spares and proved equal to the
changed RTL's synthesis, the changed nets routed with every other net held,
and the result judged against the released database.

Changes in release 1.2
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 1.1
     - release 1.2
   * - pins, outline and blockages
     - as released
     - unchanged: both LEFs equal release 1.1's in size, pin names, layers,
       shapes and places (``make r12-lef-check``)
   * - port budgets and constraints
     - as released
     - unchanged
   * - timing views
     - from release 1.1's routed databases
     - new, from release 1.2's routed databases; written one corner a
       session, without the SDC's driving cells
   * - partition clock arrival at its ports, SS / TT / FF
     - 224.7 / 156.7 / 118.9 ps
     - 226.6 / 157.7 / 119.8 ps
   * - top clock arrival at its ports, SS / TT / FF
     - 414.2 / 298.4 / 232.5 ps
     - 419.1 / 303.1 / 236.3 ps
   * - top setup at SS / hold at FF, by its own views
     - +11.5 / +9.6 ps
     - +29.9 / +6.4 ps
   * - power under the top bench's workload (TT)
     - 137.9 mW, 25.9 mW in each partition
     - 94.7 mW, 18.5 mW in each partition
   * - static IR drop, both levels added, VDD / VSS
     - 2.38% / 2.07%
     - 1.68% / 1.38%

The clock gates sit in the clock tree, so a partition's registers now take
a gate's delay on most branches; the arrivals at the ports moved by 1 to 5
ps, well within the ports' budgets. The SRAM macros draw no clock-pin power
in cycles without an access, which is most of the saving.

Outline
-------

The block's LEF is the bounding box of the L. The north-east quarter, the
notch, holds the core's NoC router: the LEF leaves it open on every layer,
and the block draws nothing in it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - value (um)
     - origin
   * - bounding box of the L
     - 358.398 x 481.68
     - outline section of the specification
   * - inner corner, the notch's lower left corner
     - (204.174, 246.24)
     - same
   * - notch
     - 154.224 x 235.44
     - same
   * - area of the L
     - 136,322.65 um²
     - same
   * - partition ``kvc_bank``
     - 154.224 x 112.32
     - partition's LEF

The block routes signals on M1 to M7 and uses M8 and M9 for its supplies
only. The partitions route on M1 to M6. ``u_bank0`` and ``u_bank1`` stand in
the north arm, ``u_bank2`` and ``u_bank3`` in the east arm; their placement
is given in the floorplan document of kvc_top (partitions and macros
section).

Pins
----

Every signal pin lies on the block's outer edges or on the two notch edges.
The coordinates are those of the eighth top route. Neither release's ECO
moves a pin of either level, and the changed partition's LEF is the frozen
partition's.

.. list-table::
   :header-rows: 1
   :widths: 22 34 8 36

   * - ports
     - edge
     - layer
     - stretch (um)
   * - ``att_*`` (1,212 pins)
     - west edge
     - M4
     - y 4.08 to 242.14, lane 0 to the north
   * - ``fill_*`` (302)
     - south edge
     - M5
     - x 4.27 to 171.91
   * - ``scan_en``, ``scan_in``, ``scan_out`` (41)
     - south edge
     - M5
     - x 176.45 to 199.90
   * - ``clk``
     - notch edge of the north arm (x 204.174)
     - M4
     - y 247.74
   * - ``rst_n``
     - notch edge of the north arm
     - M4
     - y 248.75
   * - ``pkt_in_*`` (67)
     - notch edge of the north arm
     - M4
     - y 252.48 to 286.01
   * - ``pkt_out_*`` (35)
     - notch edge of the east arm (y 246.24)
     - M5
     - x 206.45 to 225.91
   * - ``VDD``, ``VSS``
     - M9 straps over the whole L, notch excepted
     - M9
     - 1.7 um wide every 50/9 um (5.556 um on the grid), VSS centred on
       x = 1.412 + 5.556k, VDD on x = 4.19 + 5.556k

Pins on a notch edge stop 0.096 um short of it.

Power
-----

The block is fed at bumps on its M9 straps, in a 50 um grid for each
supply. VDD bumps stand at (4.19 + 50.004i, 15.5 + 50j) um and VSS bumps at
(29.192 + 50.004i, 40.5 + 50j) um, none in the notch. That gives 60 VDD and
51 VSS bumps, each centred on a strap of its own supply. Below M9 the top
has 1.2 um M8 straps, and every M9 strap reaches each partition M6 supply
pin that it crosses through a stack of its own. The top draws no M7 straps
(floorplan document of kvc_top, power grid section). The static drop of each
rail is shared between the levels, and is measured with the bumps as ideal
sources.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - level
     - share
     - VDD
     - VSS
   * - top, bumps to the partitions' pins
     - 2%
     - 1.33%
     - 1.12%
   * - partition, pins to its cells
     - 1%
     - 0.35%
     - 0.26%
   * - rail, both added
     - 3%
     - 1.68%
     - 1.38%

The drops are the sign-off command's at TT (0.7 V), on release 1.2 in the
clean run at commit 5d6933b, with the workload's power: 94.7 mW for the
block, of which 18.5 mW for each partition under the top bench's workload
(``make r12-bank-power``). The top's worst VDD drop is 9.3 mV. Every level
keeps its share. Release 1.1 read 1.86% and 1.57% at the top and 0.52% and
0.50% in the partition.

Clock
-----

``clk`` enters at the inner corner. The top's tree reaches the four
partition clock pins and gives the top's own registers a latency near the
partitions' internal insertion delay, so that both levels are clocked
together. The chip's clock is balanced to the arrival at the registers,
which the views carry as clock-tree arcs.

.. list-table:: Clock arrival after the edge at ``clk`` (ps)
   :header-rows: 1
   :widths: 16 14 14 34 22

   * - partition
     - pin, SS
     - pin, FF
     - inside the partition, SS: mean (range)
     - inside, FF: mean
   * - ``u_bank0``
     - 207.8
     - 115.0
     - 217.1 (208.4 to 226.9)
     - 114.9
   * - ``u_bank1``
     - 204.6
     - 111.9
     - 217.2 (208.6 to 227.1)
     - 114.9
   * - ``u_bank2``
     - 193.5
     - 107.1
     - 220.3 (211.6 to 230.1)
     - 115.9
   * - ``u_bank3``
     - 200.4
     - 118.6
     - 215.1 (206.5 to 225.0)
     - 114.2

Over every register and macro clock pin of both levels (36,843 pins) the
clock arrives between 405.1 and 434.7 ps at SS (mean 417.2 ps, the top's own
registers and macros 414.1 ps) and between 215.7 and 242.1 ps at FF (mean
229.7 ps). The latest pins at SS are inside ``u_bank0``. The figures inside
a partition are its registers' arrival less its pin's. They come from the
flat timing of release 1.1 (``make flat-timing-r11``) in the clean run at
commit f37c972 and were not tabulated again for release 1.2, whose clock
arrivals at the ports moved by 1 to 5 ps (Changes in release 1.2).

The sign-off command times one level at a time from its own ``clk`` port.
It puts the mean register arrival at 419.1 ps at SS, 303.1 ps at TT and
236.3 ps at FF for release 1.2's ``kvc_top`` with its partition's views, and
at 226.6, 157.7 and 119.8 ps for release 1.2's ``kvc_bank``. The changed
partition's timing views give, at zero input transition, a clock-tree path
of 192.5 to 226.8 ps at SS and 100.8 to 124.2 ps at FF from its pin. The
views' arcs are the early and late arrivals under the 5% OCV derates, while
the flat figures are taken midway between the two. These arcs were read on release 1.0's views and not again on release 1.1's.
The top's views with the changed partition are written by ``make handoff``.

The reset synchronizer's two flip-flops are not port registers: ``rst_n``
reaches only their asynchronous clears and carries a bound without the
clock's latency (Port budgets), so the skew over the registers at the
top's ports is 8.6 ps at SS and 9.1 ps at FF (at most 50 ps).

Reset and scan
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer inside the block. It must stay low for at least 8 cycles of
``clk``, and every port is ready within 4 cycles of its release (interface
specification, reset section). The tester holds it high during scan shift.
The two synchronizer flip-flops are on no chain.

``scan_en`` selects shift in every scan flip-flop and is the test enable of
every clock gate. It must be low in mission mode, where the constraints hold
it at 0. Shift runs at 100 MHz. The 20 chains start at ``scan_in[k]`` and end
at ``scan_out[k]``. The scan flip-flops have only an inverting output, so a
chain with an odd number of inversions returns its pattern inverted.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - chains
     - in
     - flip-flops
     - inverted
   * - 4b, 4b + 1
     - ``u_bank<b>``
     - 1,471
     - yes
   * - 4b + 2
     - ``u_bank<b>``
     - 1,472
     - no
   * - 4b + 3
     - ``u_bank<b>``
     - 1,477
     - yes
   * - 16, 18
     - ``kvc_top``
     - 3,314
     - no
   * - 17, 19
     - ``kvc_top``
     - 3,315
     - yes

Release 1.0's ECO put its two age flip-flops on chain 4b + 3. Release 1.1's
puts each of its four flip-flops next to the nearest flip-flop of its
clock, three on chain 4b + 3 and one on chain 4b + 2, which had 1,474 and
1,471 before. All 20 chains were flushed without a
wrong or unknown bit on release 1.1's routed netlists of both levels
(``make scan-flush-r11``, clean run at commit f37c972). Release 1.2 stitches
its chains anew, one clock branch after another at both levels: chains 0 to
15 hold 1,472 or 1,473 flip-flops and chains 16 to 19 hold 3,285, and all
20 were flushed without a wrong or unknown bit (``make scan-flush-r12``).

Port budgets
------------

A budget is the external delay that the block's constraints assume at a port,
counted from the mean clock arrival at the registers of the level. For the
block's ports that mean lies about 414 ps after the edge at ``clk`` at SS
(414.1 ps over the top's own registers in the flat timing, 414.2 ps in the
sign-off).
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 4 fF.
The minimum external delay is 0 at every port of the block.

.. list-table:: Block ports, maximum external delay (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - mission mode, 1.0 GHz
     - shift, 100 MHz
     - exceptions
   * - ``att_*``
     - 350
     - 3,000
     -
   * - ``fill_*``
     - 450
     - 3,000
     -
   * - ``pkt_*``
     - 500
     - 3,000
     -
   * - ``rst_n``
     - 500
     - 3,000
     - bound of 1,000 ps (10,000 ps in shift) to the synchronizer's
       asynchronous clears, without the clock's latency; no hold check
   * - ``scan_in``, ``scan_out``
     - 500
     - 3,000
     - no setup check in mission mode
   * - ``scan_en``
     - held at 0
     - 3,000
     - free in shift, since it switches between shift and capture at the
       scan clock

Inside the block each partition has its own budgets at its pins, which the
top's routes must meet: in mission mode 660 ps for inputs and 600 ps for
outputs, which leave the partition 310 and 370 ps of the 1,000 ps cycle
after 30 ps of uncertainty, and 3,000 ps in shift but 5,000 ps for
``scan_en``, which reaches the partitions through the top's scan_en tree. Inputs have a minimum
of 30 ps and outputs 0. The budgets count from the partition's mean register
arrival, about 217 ps after its clock pin at SS (215.1 to 220.2 ps in the
flat timing). The derivation is in the floorplan document of kvc_bank (port
budgets section), and ``kvc_bank.budgets.csv`` lists every port for each
mode. The ECO changes no budget, and the changed partition is signed off
under the same port rows as the frozen one.

Hand-off views
--------------

``build/handoff`` holds a folder for each level, ``kvc_top`` and
``kvc_bank``, and a folder ``rtl_patches`` with the RTL patches of releases
1.0 to 1.2, which release 1.3 keeps. The partition's files are written from
release 1.3's routed database,
``build/r13/bank_flow/orfs/results/asap7/kvc_bank/base``, with its views in
``build/r13/bank_flow/abstract`` (``make r13-bank-abstract``), and the top's
from ``build/r13/top_flow/orfs/results/asap7/kvc_top/base`` with its views
in ``build/r13/top_flow/abstract`` (``make r13-top-abstract``). Each level's
folder also holds its spare map.
The rest of this section describes release 1.1's hand-off, which ``make
handoff-1.1`` packs with a folder ``eco`` of both levels' ECO databases and
scripts. Corners are SS (0.63 V, 100 C), TT
(0.7 V, 25 C) and FF (0.77 V, 0 C). The partition's files are written from
release 1.1's routed database, ``build/eco11/orfs/results/asap7/kvc_bank/eco``,
and its LEF and timing models from the views of that database in
``build/eco11/abstract`` (``make r11-bank-abstract``). The top's LEF and
timing models are written over the changed partition's models, into
``build/eco11/top_abstract``. The top's GDS, netlist and parasitics come
from release 1.1's top, ``build/eco11/top/results/asap7/kvc_top/eco``
(``make r11-top``): the eighth route with release 1.0's repair of the nets
into the partitions' age pins and release 1.1's edit of the move generator,
and the GDS merged with the changed partition's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - built from
   * - ``LEVEL.gds``
     - the final stage of the level's layout flow. The top's GDS holds the
       changed partition's layout in its ``kvc_bank`` cell.
   * - ``LEVEL.lef``
     - the routed database (``make r11-bank-abstract``, and the top's
       abstract in ``make handoff``).
       The top's shapes are grown over its routes so that the notch stays
       open, and its supply pins are the M9 straps. The partition is
       blocked on the layers it uses, and its supply pins are its M6
       straps.
   * - ``LEVEL.v``
     - the routed database, physical cells left out. The top instantiates
       ``kvc_bank`` as a module of its own.
   * - ``LEVEL_ss.lib``, ``_tt``, ``_ff``
     - timing models in mission mode, from the routed database and the
       flow's extraction, under ``LEVEL.func.sdc`` without its driving cells,
       one corner in each session. The top's are written over the changed
       partition's model of the same corner.
   * - ``LEVEL_shift_ss.lib``, ``_tt``, ``_ff``
     - the same under ``LEVEL.shift.sdc``, over the changed partition's
       shift-mode models
   * - ``LEVEL_ss.spef``, ``_tt``, ``_ff``
     - extraction of the routed database for each corner. The top's files
       hold its own nets; the partition's nets are in the partition's files.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, as the sign-off command reads them
   * - ``kvc_bank.budgets.csv``
     - the partition's constraints, checked against the sign-off
       configuration's port rows
   * - ``MANIFEST``
     - every file with its MD5 sum, what built it and from where, and the
       commit of the tree that packed it

The constraints count their budgets from the mean register arrival through
a helper of the sign-off command (``at_mean_arrival``). A timer without it
can name a register clock pin near the mean with ``-reference_pin``, or take
``-clock clk``, which is earlier by the insertion delay and so pessimistic
for inputs.

The timing models leave out exceptions with ``-to``. The mission-mode models
of ``kvc_top`` therefore keep setup arcs to ``scan_out``, which its
constraints except, and the chip's constraints should except them as well.
The partition's shift-mode models leave ``scan_en`` free, so under the top's
shift mode they also carry the capture paths.

Estimates
---------

- The SRAM macros (``fakeram_256x128`` in each partition, ``fakeram7_256x32``
  and ``fakeregfile_128x64`` in the top) have a typical Liberty view only.
  Their delays and their setup checks are derated by 10% at every corner, so
  paths through them are estimates, and so is their power in the supply drop.
- The macros have no layout. Both GDS files hold them as empty cells, and
  DRC and LVS take them at their LEF pins.
- The kit's extraction rules hold a single model, so the three SPEF files of
  a level are equal and the corners differ only in their cells.
- Over a partition the top's M7 carries only the landings of its supply
  stacks and the top's own signal wires, which the partition's extraction
  leaves out, as usual for a hard block.
- The supply drop rests on the workload's power, with each partition's from
  its own run and the top macros' from what their Liberty and the sign-off
  configuration state.
- The top's supply analysis draws each partition's current at the middle of
  each of its M6 supply pins, so the top's drop at a partition rests on the
  stacks nearest its centre line and not on where its cells draw current.
- A read's latency now counts a fill head that has waited 3 cycles as
  contention, and a read with no earlier read of its lane outstanding
  transfers its data within 10 cycles of its request beside moves and fills
  of its bank, 8n + 14 with n outstanding that wait for no pending move,
  fill or accept in decode (interface specification, Attention reads).
  Reads with nothing else running still take 7 cycles.
  While a lane reads one sub-bank in every cycle and fills of it arrive at
  full rate, the bank serves 3 of the lane's reads in 4 cycles.

Open items
----------

No sign-off check fails on the hand-off's design. What the README lists as
open bears on the hand-off as follows:

- The nets into and over the partitions were routed without the router's
  cures against neighbours' noise, and no check measures crosstalk, so the
  views carry no noise margin.
- The top's global route ends 31 tracks over the adjusted capacity (34 in
  release 1.2); detailed routing and the sign-off DRC find no violation.
- Flat setup at SS is met by +2.5 ps, on ``fill_valid`` into the enables of
  the fill entries' clock gates, so the chip's drive of ``fill_valid`` has
  little room beyond its budget.
- The top's flow and sign-off read the partition's mission-mode views in
  both modes. The partition's shift-mode views are in the hand-off and the
  flat run times the scan paths inside the partitions, but no sign-off of
  the top has read them.
