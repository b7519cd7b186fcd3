Floorplan of kvc_bank
=====================

The partition is a rectangle of 154.224 x 112.32 um. Its front edge is the
west edge in orientation N and carries every signal pin. The four
``fakeram_256x128`` macros stand at the back, along the east edge, as two
facing pairs, one pair per sub-bank. The logic fills the west part of the
core and the strip of rows above the macros. The supply pins are the M6
straps, which the top joins from above, and routing stays on M1 to M6.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - lower left (um)
     - upper right (um)
   * - die
     - (0, 0)
     - (154.224, 112.32)
   * - core
     - (1.08, 2.16)
     - (153.144, 110.16)
   * - ``u_sram0.u_low`` (FN)
     - (62.208, 2.160)
     - (78.928, 86.160)
   * - ``u_sram0.u_high`` (N)
     - (90.936, 2.160)
     - (107.656, 86.160)
   * - ``u_sram1.u_low`` (FN)
     - (107.676, 2.160)
     - (124.396, 86.160)
   * - ``u_sram1.u_high`` (N)
     - (136.404, 2.160)
     - (153.124, 86.160)

Size
----

The core is sized for a utilization of 54% at the routed database, counting
standard cells (taps, tree and repair cells included) and macros over the
core area. The figures come from the synthesis at ``SKID_DEPTH`` = 12 and from
the floorplan and placement of that netlist; the rows marked as estimates
come from a trial of the clock tree stage at ``SKID_DEPTH`` = 8.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - part
     - area (um²)
     - origin
   * - four macros, 16.72 x 84 um each
     - 5,617.9
     - LEF
   * - logic, clock gates and registers of the synthesis
     - 2,145.6
     - 10,897 cells, 5,885 registers
   * - registers swapped to SDFHx1 scan flip-flops
     - 429.0
     - 5,885 x 0.0729 um²
   * - taps, port buffers and repair at placement
     - 381.5
     - placed database
   * - clock tree, hold buffers and repair after the tree
     - 250
     - estimate, 1.5 points in the trial
   * - total at the routed database
     - 8,824
     -

The core then needs 8,824 / 0.54 = 16,341 um². Its height is set by the
macros: 84 um of macro and a strip of 24 um above them, which holds a full
row of logic across the partition and takes the channels' routes north,
give 108 um or 400 rows. The width follows as 152.064 um (2,816 sites), for
a core of 16,423 um² and an expected 53.7% at the routed database. The
placed database reaches 52.2%.

The core sits 2.16 um above the die's lower edge, because 2.16 um is the
least multiple of both the row height (0.27 um) and the M4 pitch (0.048 um):
the macros stand on the core's lowest row with their M4 pins on M4 tracks.
The core is 1.08 um (20 sites) inside the die on the other edges.

.. list-table:: Cells at the first synthesis, SKID_DEPTH = 8
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - instances
     - cells each
     - registers each
   * - ``kvc_bank``, its own logic
     - 1
     - 2,364
     - 884
   * - ``kvc_bank_skid``
     - 1
     - 4,747
     - 2,620
   * - ``kvc_bank_fill_buffer``
     - 1
     - 2,182
     - 1,072
   * - ``kvc_bank_req_buffer``
     - 1
     - 383
     - 96
   * - ``kvc_bank_parity_check``, its generator included
     - 1
     - 206
     - 0
   * - ``kvc_bank_parity_gen`` (read data)
     - 1
     - 158
     - 0
   * - ``kvc_bank_arbiter``
     - 1
     - 12
     - 0
   * - ``kvc_clock_gate``
     - 15
     - 1
     - 0
   * - ``kvc_sram_256x256``
     - 2
     - 2 macros
     - 0

With the hierarchy kept the units add up to 10,071 cells. Synthesized flat,
as the layout takes it, the partition has 9,041 cells, of which 4,672
registers, 15 clock gates and 4 macros.

Macros and channels
-------------------

Each sub-bank's two macros share address and control and face each other
across a channel of 12 um: the low half (``u_low``) in FN with its pins on its
east edge, the high half (``u_high``) in N with its pins on its west edge. The
two pairs stand back to back, sub-bank 0 to the west, and the east macro of
sub-bank 1 ends at the core's east edge. All four macros sit on the core's
lowest row.

A channel carries the 534 pins of its pair on M4 and has room for the hold
buffers of the pair's 276 inputs, at which the macros ask 50 ps of hold. With
a row halo of 2 um at each macro edge, 8 um of rows remain in each channel,
with end caps at both ends of every row. The routes of a channel leave over
the macros on M5 and M6, which the macros leave free, and north through the
strip above them. The macros are placed by script, with status FIXED, before
the stock macro placer runs, which then finds nothing to move.

Pins
----

Every signal pin lies on the front edge, on M4 and M6 in turn, at least 2 um
from the die's corners. Pins are spread evenly in interface groups from
north to south, buses by name and bits by index, and each pin sits on the
nearest track of its layer. M6 tracks take the M4 offset of
0.012 um, as at the top, so that a y-mirrored copy stays on track.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - group
     - pins
     - ports
   * - ``scan_``
     - 9
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
   * - ``req_``
     - 11
     - attention requests and ``req_credit``
   * - ``rsp_``
     - 290
     - attention returns and ``rsp_credit``
   * - ``rst_n``
     - 1
     - reset
   * - ``mv_``
     - 15
     - move commands and ``mv_refuse``
   * - ``mvo_``
     - 289
     - move read data
   * - ``wr_``
     - 300
     - write bus and ``wr_credit``
   * - ``err_``
     - 11
     - parity errors

``clk`` stands alone at the middle of the edge (y = 56.14 um), inside the
``mvo_`` group, where the top's tree delivers it.

Port budgets
------------

Every input is registered right behind its pin and every output comes from
a register, so a port's path inside the partition is a port buffer, a wire
to or from the front rows and one register. The budgets are set by the
longest route of the top: a partition in the north arm sits up to 500 um of
route from the top's registers at the elbow, about 570 ps at the slow corner
with repeaters.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - term at SS (ps)
     - input
     - output
     - source
   * - launch of the top's register (DFFHQNx2, clock to output)
     - 90
     -
     - Liberty, 5% derate
   * - route of 500 um with repeaters
     - 570
     - 570
     - the top's floorplan
   * - setup of the top's register (DFFHQNx2)
     -
     - 20
     - Liberty, 5% derate
   * - external delay (``-max``), rounded up to 10 ps
     - 660
     - 600
     -
   * - left inside, after 30 ps of uncertainty
     - 310
     - 370
     -
   * - used inside at placement: port buffer, wire, reset gate and setup,
       or clock to output and port buffer
     - 157
     - 240
     - placed partition

The minimum external delay of an input is 30 ps, the clock to output of the
top's register at the fast corner (DFFHQNx1, 5% early derate) with no route,
since the top may place that register right at the pin. Outputs have a
minimum of 0. Inputs are driven by ``BUFx4``, the last repeater of the top's
route, and outputs see 4 fF, the first repeater and about 20 um of wire at
0.17 fF/um. Each interface group keeps lines of its own in the constraints,
so that a later top floorplan can set the groups apart. At present they share
the budgets above. In shift mode every port has 3.0 ns of the 10 ns clock, as
at the top, but for ``scan_en``. It reaches the partition through the top's
scan_en tree, which takes up to 1.7 ns at SS behind the top's port with its
3.0 ns, so its budget is 5.0 ns, and flat timing checks the tree against it. The budgets count from the registers' mean clock arrival
(signoff's helper), and the constraints are read again after the clock tree
is built.

In mission mode ``scan_en`` is held at 0. In shift mode it is left free,
because it switches between shift and capture at the scan clock, so its own
paths and the capture paths are both timed. The layout leaves it free in
mission mode too, so that repair also sees the hold of the chains, and times
its paths over ten mission cycles, which is what the shift clock gives them.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - 0.12
     - 5.4
     - straps over the whole core, the macros included
   * - M6
     - 0.288
     - 5.4
     - straps over the whole core, which are also the block's VDD and VSS
       pins

The macros' M4 supply bars take the M5 straps that cross them, through a
macro grid with a halo of 2 um. The partition draws nothing above M6, so the
top reaches the M6 pins from M7 and above. The top leaves 1% of static drop
to the partition.

Scan
----

After the floorplan every DFFHQNx<n> becomes the SDFHx<n> of the same drive
under the same name, with SE on ``scan_en``. Both have the output QN only,
so no polarity changes. After the first global placement the 5,885 flip-flops
are stitched by location into four chains of 1,471 or 1,472, ``scan_in[k]``
to ``scan_out[k]``: the flip-flops are sorted by height into four bands, and
each chain snakes through its band east and back west in six strips, so that
it starts and ends at the front edge. The RTL reads no scan input and ties
the scan outputs low, so the stitching also gives each scan port a buffer of
its own and removes the tie cells.

Spare cells
-----------

From release 1.3 the partition holds spare cells, so that a fix found after
tape-out can be made in metal alone. They come in groups of 16 cells with
1.72 um2 of area, all in the RVT flavour:

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 15 55

   * - cell
     - count
     - inputs
   * - ``SDFHx1`` (scan flip-flop)
     - 1
     - CLK on ``clk`` ahead of the tree, SE on ``scan_en``, SI on its
       chain, D tied
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - tied
   * - ``AOI21x1``, ``OAI21x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``
     - 1 each
     - tied
   * - ``INVx2``
     - 2
     - tied
   * - ``BUFx8``
     - 1
     - tied
   * - ``TIELOx1``
     - 3
     - none; the first holds the flip-flop's D, the inverters, the buffer
       and the XOR, the second the NAND and NOR gates, the third the rest

Every input is held low by a tie cell of its own group, so a change rewires
an input by moving it off a tie net, and the outputs are left open. The
flip-flop is a sink of the built clock tree and a link of a scan chain, so
using it changes neither. The gates, the tie cells and their nets are
marked do-not-touch, so that no repair sizes or removes them. The flip-flop
is not, because the tree builder stops on a do-not-touch sink.

The groups are added after global placement
(``flow/scripts/spare_cells.tcl``), before the scan chains are stitched,
and the detailed placer legalizes them with the logic. The core is cut
into squares of one pitch, and each square that holds a row gets a group at
the row point nearest its centre. The pitch is the smaller of two values:
the one that makes the groups 2.2% of the standard-cell area as globally
placed, and the one that keeps every cell within 30 um of a group (the
half-diagonal of a square, less 4 um for a group's spread). In the
partition the share decides: 36 groups on a 19.4 um grid, 576 cells and
61.9 um2, which is 2.1% of the standard-cell area and adds about one point
of utilization. Instances are named ``spare_<group>_<role><n>``, for example
``spare_017_nand1``, the ties ``spare_<group>_tie<n>`` and their nets
``spare_<group>_low<n>``.

``flow/checks/spare_check.py`` reads a placed or routed DEF and checks that
every group is complete and tied, that its flip-flop is clocked and on a
chain, that the groups take 1.5% to 3% of the standard-cell area, and that
every standard cell lies within 30 um of the centre of a complete group.

Clock tree and routing
----------------------

The clock enters at the middle of the front edge. The tree is built by the
flow's tree builder, and timing repair waits until the constraints have been
read again, since the port budgets count from the tree's mean arrival. At SS
the tree reaches the port registers at a mean of 224.5 ps, with 8.4 ps of
skew among them, and the partition's timing views carry it as a clock-tree
path of 163 to 225 ps. About 3,800 hold buffers are added, mostly on the
macros' inputs, whose views ask for 50 ps of hold at every corner, and on
the scan paths between neighbouring flip-flops.

The macro pairs keep a gap of 1.05 um at their backs, since their M4
blockages break the spacing rule where they abut. The routed partition holds
19,757 cells (taps included, fill excluded) at 54.4% utilization, and signs
off with +113.5 ps of setup and +8.5 ps of hold slack and 0.52% of static
drop (run record: partition to GDS).
