Integration of kvc_top
======================

``kvc_top`` is delivered as a hard block in ASAP7: an L-shaped layout that
runs at 1.0 GHz on one clock, ``clk``, with one reset, ``rst_n``, and holds
four instances of the hardened partition ``kvc_bank``. The ports and their
protocols are given in the interface specification (Interface of kvc_top).
The hand-off (``make handoff``, in ``build/handoff``) carries the views of
both levels, so that the chip can time the block by its own views or flat
with the partitions.

The figures below come from the current run records: the partition's second
route (commit 46c0f9b), the top's sixth route (commit dc09126) and the flat
timing on those two (``make flat-timing``). The top's closure runs and the
planned ECO of the bank arbiter are still going on, and both will change the
layouts and the views. No figure here is final. Each hand-off names its
sources in its MANIFEST.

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
The coordinates are those of the top's LEF of its sixth route.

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
     - 2 um wide, VDD centred on x = 5.5 + 10k, VSS on x = 10.5 + 10k

Pins on a notch edge stop 0.096 um short of it.

Power
-----

The block is fed at bumps on its M9 straps: a 50 um grid for each supply,
VDD at (5.5 + 50i, 15.5 + 50j) um and VSS 25 um further in x and y, none in
the notch. That gives 60 VDD and 51 VSS bumps, each on a strap of its own
supply. The static drop of each rail is shared between the levels, and is
measured with the bumps as ideal sources.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - level
     - share
     - VDD
     - VSS
   * - top, bumps to the partitions' pins
     - 2%
     - 2.21% (15.5 mV), over its share
     - 1.47%
   * - partition, pins to its cells
     - 1%
     - 0.52%
     - 0.50%
   * - rail, both added
     - 3%
     - 2.73%
     - 1.97%

The drops are the sign-off command's at TT (0.7 V), with the workload's
power: 136.86 mW for the block, of which 25.7 mW for each partition (run
records: top to GDS, sixth route; partition to GDS, second route). The top's
VDD share is an open item.

Clock
-----

``clk`` enters at the inner corner. The top's tree reaches the four
partition clock pins and gives the top's own registers the partitions'
internal insertion delay, so that both levels are clocked together. The
chip's clock is balanced to the arrival at the registers, which the views
carry as clock-tree arcs.

.. list-table:: Clock arrival after the edge at ``clk`` (ps)
   :header-rows: 1
   :widths: 16 14 14 34 22

   * - partition
     - pin, SS
     - pin, FF
     - inside the partition, SS: mean (range)
     - inside, FF: mean
   * - ``u_bank0``
     - 205.4
     - 121.3
     - 215.6 (207.0 to 225.6)
     - 114.4
   * - ``u_bank1``
     - 196.8
     - 112.1
     - 217.3 (208.8 to 227.4)
     - 114.9
   * - ``u_bank2``
     - 190.5
     - 110.0
     - 217.1 (208.5 to 227.1)
     - 114.8
   * - ``u_bank3``
     - 193.9
     - 113.2
     - 217.1 (208.5 to 227.1)
     - 114.8

Over every register and macro clock pin of both levels (36,819 pins) the
clock arrives between 384.2 and 447.2 ps at SS (mean 409.3 ps, the top's own
registers 402.1 ps) and between 208.7 and 266.6 ps at FF. These figures come
from the flat timing on the sixth top route. The timing views of that route
and of the partition's second route give, at zero input transition, a
clock-tree path of 339.3 to 429.9 ps at SS and 188.8 to
258.4 ps at FF for ``kvc_top``, and of 192.4 to 226.8 ps at SS and 100.8 to
124.2 ps at FF for ``kvc_bank`` from its pin. The views' arcs are the early
and late arrivals under the 5% OCV derates, while the flat figures are taken
midway between the two.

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
   * - 4b to 4b + 2
     - ``u_bank<b>``
     - 1,471
     - yes
   * - 4b + 3
     - ``u_bank<b>``
     - 1,472
     - no
   * - 16, 18
     - ``kvc_top``
     - 3,314
     - no
   * - 17, 19
     - ``kvc_top``
     - 3,315
     - yes

All 20 chains were flushed on the routed netlists of the sixth top route
(``make scan-flush``).

Port budgets
------------

A budget is the external delay that the block's constraints assume at a port,
counted from the mean clock arrival at the registers of the level. For the
block's ports that mean lies about 400 ps after the edge at ``clk`` at SS
(402.1 ps over the top's own registers in the flat timing).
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
     -
   * - ``scan_in``, ``scan_out``
     - 500
     - 3,000
     - no setup check in mission mode
   * - ``scan_en``
     - held at 0
     - held at 1
     -

Inside the block each partition has its own budgets at its pins, which the
top's routes must meet: in mission mode 660 ps for inputs and 600 ps for
outputs, which leave the partition 310 and 370 ps of the 1,000 ps cycle
after 30 ps of uncertainty, and 3,000 ps in shift. Inputs have a minimum of
30 ps and outputs 0. The budgets count from the partition's mean register
arrival, about 217 ps after its clock pin at SS. The derivation is in the
floorplan document of kvc_bank (port budgets section), and
``kvc_bank.budgets.csv`` lists every port for each mode.

Hand-off views
--------------

``build/handoff`` holds a folder for each level, ``kvc_top`` and ``kvc_bank``.
Corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - built from
   * - ``LEVEL.gds``
     - the final stage of the level's layout flow. The top's GDS holds the
       partition's.
   * - ``LEVEL.lef``
     - the routed database (``make bank-abstract``, ``make top-abstract``).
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
       one corner in each session. The top's are written over the
       partition's model of the same corner.
   * - ``LEVEL_shift_ss.lib``, ``_tt``, ``_ff``
     - the same under ``LEVEL.shift.sdc``, over the partition's shift-mode
       models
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
  Their delays are derated by 10% at every corner, so paths through them are
  estimates, and so is their power in the supply drop.
- The macros have no layout. Both GDS files hold them as empty cells, and
  DRC and LVS take them at their LEF pins.
- The kit's extraction rules hold a single model, so the three SPEF files of
  a level are equal and the corners differ only in their cells.
- The partition's parasitics leave out the top's M7 straps, which cover 22%
  of each partition above its M6 wires. Its views and the flat timing miss
  that load.
- The supply drop rests on the workload's power, with each partition's from
  its own run and the top macros' from their Liberty alone.

Open items that bear on the hand-off are the top's VDD drop over its share,
the top's size over its locked limit, and the age limit in the bank arbiter.
That ECO will give the partition a new netlist, GDS and views, and the top a
new GDS.
