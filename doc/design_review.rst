Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: ordinary operation, limits, errors and
mode changes, and the budgets. A second review of the plan added R13 to R18.
Every finding below had a failing case on the plan as first written. The
table gives the fix now in the specification and the test or run that covers
it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - An accept that moves nothing (window base 64, mask 0x0F, destination
       base 64, or mask 0) writes no descriptor, so no move retires and its
       rejected slots are never freed. Four such accepts use up the 256
       slots.
     - Every accept ends with an end-of-path entry in the descriptor queue,
       and its free report is sent when that entry retires.
     - bench ``paths``: masks 0x0F, 0x1 and 0 give free reports of 60, 63
       and 64 slots and the free count
   * - R2
     - serious
     - Destinations of moves still in the queue escape the hazard check. With
       one 16-slot path pending and a second queued, a read of the second
       path's destination returns the old content.
     - A 256-bit destination-pending map, set at decode and cleared when the
       move enters the table, read by the hazard stage beside the table
       compare. An accept in decode holds reads of its destination window.
     - bench ``paths``: reads of every destination of a queued path from
       one cycle after its accept; Murphi pipeline model
   * - R3
     - serious
     - Attention reads overtake fills. A fill of slot 9 beat 0 waits behind
       move writes into bank 1, and a read of that beat returns the old beat.
     - Pending fill entries of every fill beat accepted and not yet written;
       the hazard stage holds a read that matches one.
     - bench ``hazards``: fill then read of the same beat, with and without a
       path moving into that bank
   * - R4
     - serious
     - Compaction in place (window base 0, positions 1 to 16 accepted) chains
       all 16 moves under a slot-level hold, about 170 cycles against 32.
     - Per-beat ordering (rule 2) with cancel of the successor's write when
       the older beat is refused (rule 3).
     - bench ``paths``: shifts of 1 to 4 slots checking every destination;
       Murphi pipeline model with refusals
   * - R5
     - serious
     - The move path as first listed gives L = 6, so arriving writes and new
       reads share a parity and collide in one sub-bank.
     - The move path is stated edge by edge with L = 5; a later retiming
       stage goes on every pair and keeps L odd.
     - assertion in ``kvc_bank`` that a read and a write never meet in one
       sub-bank; bench ``workload``
   * - R6
     - serious
     - Upward overlap (base 0, destination base 8, mask 0xFFFF) writes slot 8
       before move 8 reads it. A younger path moving 40 to 60 can copy slot
       40 before an older path's refused beats write it.
     - Offsets 1 to 63 are refused with an error report. Rule 1 makes a move
       whose source or destination is an older move's destination wait for
       its retirement.
     - reference model tests and bench ``paths`` at offsets 0, 8, 63, 64
       and 248 with wrapped windows, and the chained pair of paths
   * - R7
     - serious
     - The age limit cannot be added in the bank alone, because refused beats
       come back only when the top re-issues them and the command carries no
       age.
     - The top re-issues a refused beat at edge 4, ahead of new beats, and the
       command carries the beat's age (saturating at 15) from the start.
     - bench ``hazards``: lane 1 reads bank 1 in every cycle while a path
       moves out of it (figure ``starved_path_cycles``)
   * - R8
     - serious
     - A reset of the engine alone breaks the fill credits and the packet
       framing.
     - ``fill_credit_reset`` during reset and four credits after release;
       first-word flags on both packet channels.
     - bench ``resets``: reset at each cycle of an accept and of a fill
       burst, then a fill and an accept in the first cycle after release;
       ``reset_random`` from a random start
   * - R9
     - moderate
     - An oldest-first matching finishes a path whose source banks each send
       one move to each destination bank in 40 cycles, not 32.
     - The generator first looks for a complete permutation of the four
       banks, preferring pairs with the most beats left.
     - bench ``workload``: ``path16_cycles`` on that pattern
   * - R10
     - moderate
     - ``fakeram_256x128`` has all its signal pins on one 84 um edge. Four
       macros in a row cannot all face the logic, and there is no room for
       their input hold buffers.
     - Two facing pairs at the back of the partition, one per sub-bank,
       sharing a pin channel.
     - CI floorplan check of macro orientation and keep-outs; congestion at
       the first partition placement
   * - R11
     - moderate
     - A count of the planned logic gives about 20,000 to 23,000 cells in the
       top and about 10,500 in a bank, against 17,000 and 21,000.
     - Cells are counted unit by unit at the first synthesis; the estimate is
       corrected in the specification, never met by padding or cutting.
     - cell count per level and unit in the specification's size section
   * - R12
     - moderate
     - A 2-entry return slice with a registered ready in the bank closes a
       3-cycle loop, so a streamed lane carries two beats in three cycles.
     - Return slices fed against credits by the bank's skid buffer. With
       every boundary registered the loop is four cycles, so the slices
       hold four entries.
     - bench ``hazards``: back-to-back reads on every lane, latency of every
       beat
   * - R13
     - serious
     - In-place shift by one: moves A (1 to 0), B (2 to 1) and C (3 to 2).
       A is refused, so B's write is cancelled and both are issued again. No
       rule cancels C, which writes slot 2. B's second read is then refused
       and B reads slot 2 after C has overwritten it, so slot 2's row is
       lost.
     - Rule 3: a refused or cancelled beat cancels the in-flight beat of its
       direct successor. Rule 2 issues a successor's beat only in a cycle
       after its predecessor's, so at most the direct successor is in flight
       when a refusal arrives.
     - bench ``hazards``: in-place shift by one with reads on every lane in
       every cycle; Murphi pipeline model
   * - R14
     - serious
     - A fill beat waiting in a bank's fill buffer behind move writes is
       written after an accept's move has read the slot (stale data moved),
       or after a move into that slot (moved row destroyed).
     - The remap waits until every fill beat accepted before the accept's
       last word has been written. A fill of a beat that is a pending move
       destination waits for the move.
     - bench ``hazards``: fills just before an accept under continuous move
       writes into the bank
   * - R15
     - serious
     - The accept message does not say which window positions belong to the
       accepting sequence, so an accept can free live slots of another
       sequence in its window.
     - The accept carries a 64-bit draft mask. Only draft positions that are
       not destinations are freed, and an accept bit outside the draft mask
       is refused with an error report.
     - reference model tests and bench ``packets``: two sequences in one
       window
   * - R16
     - moderate
     - A read that has passed the hazard stage waits in a bank whose return
       path is stalled, and a later accept's move overwrites its beat first.
     - A read leaves the hazard stage only with a reserved skid entry, so it
       reads the SRAM within a bounded number of cycles. The interface
       specification states which content a read may return when it meets a
       move.
     - bench ``hazards``: a stalled lane during an accept into the read's
       slot
   * - R17
     - serious
     - Two accepts that move into the same slot set its destination-pending
       bit twice, and the first retirement clears it while the second move is
       still queued, so a read returns the first accept's row.
     - The remap waits while any of its moved destinations is marked in the
       map, and marks only destinations that really move.
     - bench ``paths``: accept 1 with mask bits 1 to 40 and accept 2 with
       bits 1 to 39 on the same window, then reads of the destinations
   * - R18
     - moderate
     - With two fill buffer entries per bank and a four-cycle credit loop,
       fills of one slot run at half a beat per cycle.
     - Four fill buffer entries and four credits per bank.
     - bench ``workload``: figure ``fill_cycles_per_beat`` for sustained
       fills into one bank

Checked and found sound: the partition pin count against the front edge, the
longest crossings (about 500 um, 570 ps), the one-cycle hazard compare, the
SRAM read with the derate for a typical-only view, the north channel track
count, the read path length and the IR split, which rests on an estimate of
logic power.

Review of the top's supply grid
-------------------------------

The top's supply grid changed from the plan once the first routed top had
been signed off: the top draws no M6 straps, its M8 straps are 0.544 um wide
every 5 um for each supply, and M7 straps of 0.544 um every 5 um over each
partition join the partitions' M6 supply pins to the M8 mesh (floorplan of
kvc_top, power grid section). The change was reviewed on the routed top of
its fifth route, its sign-off reports and its LEF.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R19
     - serious
     - The top's LEF shows no M9 supply pins, only M8 slivers at the west
       edge and rail ends, and an obstruction over the whole bounding box on
       every layer, the notch included. An integrator cannot feed the block
       at the bumps that the drop budget assumes, and the router's quarter
       is blocked.
     - The M9 straps are the top's supply pins, and the top's LEF grows its
       shapes instead of blocking the whole box, so the notch stays open.
       The bump grid is stated in the floorplan document.
     - the sixth top route and its LEF (``make top-abstract``)
   * - R20
     - moderate
     - The M9 straps are 4 um wide, over the 2 um maximum width that M8 and
       M9 share; the kit's deck flags only widths over 4 um.
     - M9 straps of 2 um every 10 um for each supply, on the same centres.
       The top's VDD drop then reads 2.21%, over its 2% share, which stays
       open.
     - sign-off ``drc`` (clean) and ``ir`` (VDD over the share) on the
       sixth top route
   * - R21
     - minor
     - The partition's parasitics are extracted without the top's M7
       straps, which cover 22% of each partition above its M6 wires, so the
       partition's views and flat timing leave out that load.
     - None yet: listed among the weaknesses in the README.
     - not covered
   * - R22
     - minor
     - The documents named a VSS M9 strap at 0.5 um, which would cross the
       die edge and is not drawn.
     - The documents give the first VSS M9 strap at 10.5 um.
     - floorplan of kvc_top

Checked and found sound: no signal on M8 or M9; the M7 straps take about 28%
of M7 over a partition, where the top routes 4.4 mm of wire over
``u_bank1`` and almost none elsewhere; every M7 strap crosses every M6
supply pin of its partition in each orientation; the widths and spacings of
the M7 and M8 straps; every bump on an M9 strap of its own supply; the drop
shares of the two levels, which add with neither gap nor overlap.

Review of the age limit
-----------------------

The age limit in the bank arbiter (specification, Age limit) was reviewed
before its patch was written, against the move path edges, the refusal and
re-issue at edge 4, the cancel rules, the fill and skid rules and the reset.
Cases were worked cycle by cycle from the edge table, and the waits of the
request buffer's head by an exhaustive search over arrivals, sub-banks, move
writes and refusals.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R23
     - moderate
     - In-place shift by one under reads on every lane, one beat of moves 65
       to 64, 66 to 65 and 67 to 66, edges from the first issue of the
       first. 65 to 64 is refused at edge 2, re-issued at 4 and read at 6.
       66 to 65, issued at 2, is cancelled at 4 by that refusal, issues
       again at 8 with age 0, is refused at 10 and is read at 14, 12 cycles
       after its first issue. 67 to 66, issued at 4, is cancelled at 5 and
       again at 12 and is read at 22, 18 cycles after its first issue. The
       interface promised every beat within 8 cycles of its first attempt,
       and ``move_wait_cycles``, which restarts at a cancel, cannot show
       the loss.
     - Release 1.0 bounded the wait only from the latest first issue (6
       cycles). Release 1.1 removes the cancels: a refused first issue is
       re-issued at edge 4 with age 4 and read at edge 6, and its
       successor, which issues at edge 2 or later and writes at edge 9 or
       later, is kept. The scheduler chooses no beat for the cycle of a
       re-issue, so no chosen beat is dropped and no successor is chosen
       behind one.
       Every beat is read 2 or 6 cycles after its first issue, and both
       documents bound the wait from the first issue at 8 cycles.
     - Release 1.1 partition bench (the main bench of the changed
       partition): shifts in place under reads of either sub-bank in every
       cycle, each beat's wait from its first issue printed, FIGURE
       ``move_wait_cycles`` at most 8; top bench ``+test=wait_limits``:
       in-place shifts by 1 to 16 slots under reads on every lane, data
       read back; the probe beside it counts ``move_wait_cycles`` from the
       first issue and fails on a second issue of a beat at age 0
   * - R24
     - moderate
     - Lane 0 reads beat 0 of slot 0 in every cycle. A fill of slot 4 beat
       0 follows, then an accept that moves slot 129 to slot 64. The fill
       needs a cycle without a read of sub-bank 0 of bank 0 and never gets
       one, so the remap waits for it and the move never issues while lane
       0 reads, with or without the limit. The interface promised that a
       path finishes while every lane reads in every cycle, and a beat per
       cycle for fills into a bank that no move writes.
     - Release 1.0 stated the hold. Release 1.1 adds a wait limit for the
       head of the fill buffer (a two-bit count in the bank, no pin): a
       head that has waited 3 cycles holds the attention read for a cycle
       and is written, yielding to a move write and to a move read of its
       sub-bank. With no move write into its bank a fill head waits at most
       4 cycles, so the fill and the accepts behind it finish while the
       reads last. The head of the request buffer then waits up to 7
       cycles (R27).
     - Top bench ``+test=age_limit`` (this case, the free report while the
       reads last) and ``+test=wait_limits`` (one and four fills ahead of
       the accept, FIGURE ``held_fill_cycles``; fills at full rate into a
       sub-bank that lane 0 reads in every cycle); partition bench FIGURE
       ``fill_wait_cycles`` at most 4 with no move write
   * - R25
     - moderate
     - The interface bounded a read that contends only with moves of its
       bank at 12 cycles. A read of slot 64 beat 7 on lane 0 just after an
       in-place shift by one has marked its destinations is such a read.
       The hazard stage holds it until move 65 to 64 writes beat 7, which
       issues at least 6 cycles after beat 1 and writes 7 cycles after its
       issue, so the read takes well over 12 cycles. A read with no earlier
       read of its lane outstanding, on the other hand, never meets an aged
       move read, because an aged read comes 4 cycles after a grant to the
       same lane.
     - The bound covers a read that waits for no pending move or fill of
       its beat and no accept in decode, with its lane's return ready: its
       data transfers within 4n + 12 cycles of its request, n being the
       earlier reads of its lane not yet returned, and within 8 cycles when
       n is 0.
     - ECO bench case: single reads of bank 1 with nothing outstanding while
       a path moves out of bank 1 (at most 8 cycles), then streamed reads
       of lane 1 under the same path (at most 4n + 12); FIGURE
       ``att_read_cycles`` unchanged
   * - R26
     - minor
     - The specification's table of top units gave 3-entry return slices,
       while the bank section and the package give four entries and four
       credits (``RSP_SLICE_DEPTH`` = 4). A testbench written from the table
       would let a lane hold three beats in flight, not four.
     - The table gives 4-entry return slices.
     - bench ``hazards``: back-to-back reads on every lane

Checked and found sound: under reads on every lane a first issue refused at
edge 2 is re-issued at edge 4 with age 4 and read at edge 6, never refused,
because a move write in that cycle was issued at edge 1 on the other parity
and uses the other sub-bank (L = 5), so the ages 8 to 15 never occur and the
worst wait is 6 cycles; the head of the request buffer waits at most 5
cycles, and a request with n ahead is granted within 4n + 6 cycles of its
arrival (reached for even n); a waiting read keeps its reserved skid entry,
neither the request buffer nor the skid buffer can overflow, and the return
credits do not change; an older beat read at its re-issue after its
successor was cancelled is correct, since the successor's write could not
come before edge 9, and rule 1 keeps a younger move from passing an older
one at the same destination; the age flops need no reset, because the bank
clears its command valid and leaves reset one cycle after the top, so no
command or age survives a reset; fills under a move write in every cycle
wait only for the moves already accepted, because every later accept waits
for them, and ``fill_cycles_per_beat`` is measured with nothing else running
and does not change; the uncontended read stays at 7 cycles against the
bound of 10; ``starved_path_cycles`` stays within 282, because each beat
uses at most two command cycles of bank 1.

Review of the wait limits
-------------------------

Release 1.1 (specification, Age limit) was reviewed on its RTL before its
layout change, against the move path edges, the arbiter equations and R23
to R26. Chains of compaction in place were worked cycle by cycle from the
edge table, in a cycle model of the move generator and on the changed RTL
in the top testbench. The waits of one bank's heads were found by an
exhaustive search over request and fill arrivals, sub-banks, move reads
and writes, refusals and fill heads, and each worst case was replayed on
the changed partition in the simulator. The review was made on a first form
of the change: an urgent fill refused a new move read of its sub-bank and
held only the attention read of its own sub-bank, and the top's stage 1
counted only the chosen beats that leave. The fixes below are in the
released form. Two later changes, made for the layout change on the routed
databases, were not reviewed again: the urgent fill holds the attention
read of either sub-bank (specification, Age limit, Timing), and the top
chooses no beat for the cycle of a re-issue in place of the stage 1 count,
so that no chosen beat is dropped. Both were run through the same benches
and the probe, and the search of the bank's arbitration was run again on
the first.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R27
     - moderate
     - An urgent fill refuses a new move read of its sub-bank, and the
       re-issue 4 cycles later takes the read port from the attention read.
       With a head on sub-bank 0, two earlier refusals by attention grants
       and a fill of sub-bank 0 waiting, the head waits for a re-issue, the
       urgent fill (which refuses another first issue), move writes at 2,
       4, 6 and 8, the re-issues at 3 and 5 and the next urgent fill at 7,
       and is granted at 9. The pattern repeats every 10 cycles, so a
       request with n ahead is granted within 10n + 10 cycles, and a lone
       read beside moves and fills of its bank takes 12 cycles.
     - The urgent fill yields to every move read of its sub-bank, new or
       aged, so no move read is refused for a fill and refusals come only
       from a granted attention read. To keep the grant's logic depth, the
       fill's term holds the attention read of either sub-bank, in the
       cycle in which the fill is written. The head waits at most 7 cycles,
       a request with n ahead is granted within 8n + 8 cycles, and a read
       whose earlier reads of its lane wait for no pending move, fill or
       accept in decode transfers within 8n + 14 cycles, or 10 with n = 0.
     - Search of one bank's arbitration in the reference model's tests;
       partition bench head bound 7; top bench lone reads beside moves and
       fills (at most 10) and streamed reads (at most 8n + 14)
   * - R28
     - moderate
     - The interface counted a pending move or fill of the same beat and
       moves of the same bank as contention, but not a fill of another beat
       of the bank. Lane 0 reads slot 0 beat 0 in every cycle while fills of
       sub-bank 0 of bank 0 are sent against every credit and nothing else
       runs. Each fill head takes the port once it has waited 3 cycles, so
       the lane gets 3 grants in 4 cycles and its data follows the request
       by 17 cycles, above the read bound of 10 for a read without
       contention.
     - The interface lists a fill of the same bank that has waited 3 cycles
       as contention, and states (KV fills) that under reads of one
       sub-bank in every cycle the bank writes a fill of that sub-bank in
       one cycle of 4 and serves 3 reads in 4.
     - Top bench ``+test=wait_limits``: fills at full rate into a sub-bank
       that lane 0 reads in every cycle, every fill written; FIGURE
       ``att_read_cycles`` with nothing else running (7)
   * - R29
     - minor
     - The plan let each move write add one cycle to the fill head's wait.
       A move write can cost two: with a fill of sub-bank 0 urgent at 3, a
       move read of sub-bank 0 at 3, a move write at 4 and another move read
       of sub-bank 0 at 5, the fill is written at 6.
     - The documents bound the fill head's wait by 4 cycles with no move
       write into its bank and by 4 + 2w with w move writes.
     - Partition bench: every fill head against 4 + 2w, FIGURE
       ``fill_wait_cycles`` at most 4 with no move write
   * - R30
     - moderate
     - The plan kept release 1.0's benches. The partition bench judged
       release 1.0's arbiter and still cancelled re-issues; the top bench's
       age-limit run expected the held fill of R24 to stay unwritten; and
       the probe restarted ``move_wait_cycles`` at a second first issue, so
       a returning cancel would pass it.
     - A bench patch for the release: the partition bench takes release
       1.1's arbiter, its bounds and no cancels as its reference; the R24
       case expects the free report while the reads last; the probe counts
       from the first issue and fails on a second issue at age 0.
     - Partition bench seeds 1 and 2, top bench ``+test=age_limit`` and
       ``+test=wait_limits``, probe
   * - R31
     - moderate
     - The pipeline model applied rule 3, chose beats on the table's
       present state and had neither the drop of a chosen beat nor stage
       1's view ahead, so the order that release 1.1 rests on was not
       model-checked. Without cancels and with a dropped beat counted as
       issued, a shift by one under reads on every lane loses a row: move
       75 to 74 is dropped for a re-issue, 76 to 75 is chosen behind it and
       writes slot 75 beat 6 at edge 53, and 75 to 74 reads that beat at
       edge 54.
     - A model patch for the release: no rule 3, the re-issue never
       refused, no beat chosen behind a dropped one, and fault variants
       that must fail.
     - ``make model-r11``
   * - R32
     - minor
     - The specification's grant table had no urgent fill, and in the
       first form an urgent fill refused a new move read with no attention
       read, which the table's rule for a move read without an attention
       read denied.
     - The grant table gains the urgent fill. With R27's fix a move read
       without an attention read is granted again in every case.
     - Partition bench: every cycle against the grant equations, each row
       of the table met
   * - R33
     - minor
     - The move generator's score compare (``kvc_move_match``) stuck at 1, so
       the lowest complete permutation in lexicographic order is always
       taken. A test can see this only as timing. Two queued paths on fixed
       bank permutations, for every ordered pair of the 24 permutations,
       moved the gap between their free reports by at most 3 cycles (none
       of 384 cases at 6 and 8 slots, 18 of 552 at 10 and 12). A single
       accept of 4 to 15 moves from random source banks finished at most 2
       cycles apart (150 cases). Of 300 random pairs of paths, each run at
       three wavefront phases, one finished later at all three phases, by 3
       to 14 cycles, while the phase alone moved the real design's finish
       by up to 24 cycles (64 to 88). A bound that separates them would be
       a measured figure of the design, not one that the specification
       gives. The compare barely reaches the ports, because a complete
       permutation keeps every bank busy whichever one is chosen, and the
       table is loaded one descriptor a cycle, so an older path has mostly
       issued before a younger one can compete with it.
     - None in the design. The rule needs a check on the choice itself: a
       unit bench of the matcher against the specification's rule (classes
       of beats left, ties to the lowest permutation), or a probe of the
       scheduler's match beside the top bench.
     - Open. No top bench run catches it.
   * - R34
     - moderate
     - ``mark_older`` stuck at 1 where a fill record is charged
       (``kvc_fill_input``) marks fills that have left the fill queue as
       older than the accept in decode. With every record marked, an accept
       that waits for an older fill of slot 199 beat 3, itself held by the
       move into that beat, also waits for the 64 younger fills of bank 0
       that stream in behind it, and releases ``pkt_in`` 66 cycles after
       the earlier accept's free report instead of 2. The mutant drawn by
       the sign-off marks record 1 of one bank only. Its wait then ends at
       the first cycle in which that record is empty, so it adds 2 or 3
       cycles for banks 0 and 3 and none for banks 1 and 2, and the drawn
       mutant still survives.
     - None in the design. The bench gains the case: accepts of 4 and 12
       moves with 40 younger fills behind them release ``pkt_in`` by L + 5 +
       n (at least L + 9), and the accept behind an older fill waits no
       longer with 64 younger fills of any one bank than with none. To
       catch a single record, a younger fill must sit in that record when
       the older fill is written, for example held in the bank by move
       writes into it.
     - Top bench ``+test=hazards`` (younger fills, after the hazard
       cases); the drawn single-record mutant is open
   * - R35
     - minor
     - ``err_slot[4]`` of the partition stuck at 1 while no error is
       flagged. The value held between reports changes from the last
       error's slot (0 after reset) to one with bit 4 set. No port of
       ``kvc_top`` shows it, because the report encoder takes a bank's
       slot only in the cycle its ``err_valid`` is high, and the mutant
       leaves that cycle unchanged. The partition bench catches it at its
       pins in every seed: first at edge 9, the first edge out of reset
       (``err_slot`` 16), then at edge 10 (slot 16, expected 0).
     - None in the design. The partition bench now also judges the first
       edge out of reset, and writes 10 parity errors on slots that differ
       in bit 4 (16, 15, 47, 48, 31, 32, 63, 0, 20, 43), back to back and
       apart, so each report is judged in its cycle and while it is held.
     - Partition bench seeds 1 to 3
   * - R36
     - minor
     - The reset of ``data_move_q`` removed. Taken as a flop that keeps
       loading through reset, it loads a move read of the last cycle
       before the reset, so ``mvo_data`` reloads during the reset.
       Taken as a flop that holds through reset, it also raises
       ``mvo_valid`` at the first edge out of reset with no move read
       granted. No port of ``kvc_top`` shows either, because ``mvo_valid``
       only enables the crossbar's input register and the top's own
       in-flight pipeline, which reset empties, decides every write. The
       partition bench catches both forms in every seed (``mvo_data
       changed without mvo_valid`` during the resets of the shift in place,
       near edge 7200).
     - None in the design. The partition bench now also judges the first
       edge out of reset, where the held form shows ``mvo_valid`` 1.
     - Partition bench seeds 1 to 3

Checked and found sound: once a beat command has left the top nothing
withdraws it, because stages 1 to 4 of the in-flight pipeline only shift
and the crossbar write skips only a refused beat; a beat leaves at most
twice, as its first issue and its one re-issue; under reads on every lane
every beat was read 2 or 6 cycles after its first issue, in the cycle model
(shifts by 1 to 16 slots in windows 64 and 248, with and without fills) and
on the changed RTL; a successor's write came at least 3 cycles after its
predecessor's read of the same beat (edge 9 against edge 6), also for
successors that left before a refused predecessor was read; a beat dropped
for a re-issue stays waiting in stage 1 and keeps its successor behind it;
the re-issue is never refused, because the attention read yields to it,
the move write of that cycle uses the other sub-bank and the urgent fill
yields to a move read of its sub-bank; an overlapping upward shift cannot
be accepted (offsets 1 to 63 are refused), so every chain runs downward;
with an urgent fill, an aged move read and an attention read on one
sub-bank in one cycle the aged read is granted and the fill and the
attention read wait, and in the next cycle the fill is written unless a
move write comes; the request buffer holds at most the 12 requests that
reserved skid entries, and the return credits do not change; a reset in
each of 360 cycles of a shift by one under reads on every lane, followed by
a new shift, gave correct contents; the new flops are cleared by reset or
read only under a count that reset clears; the read with nothing else
running stays at 7 cycles; fills without moves hold the head of the
request buffer one cycle at most.

Review of the clock gating
--------------------------

Release 1.2 (specification, Clock gating) was reviewed on its RTL before its
layout, against release 1.1's RTL and the specification, together with the
two late changes of release 1.1 named above. Every gated group was read
against its release 1.1 load condition, and both releases ran side by side
in the simulator on the same inputs, with every output port and every
partition pin compared in every cycle: the 12 top bench runs and four more
random seeds, about 180,000 cycles. Directed benches covered the partition
cases and the switches between scan shift and mission mode. No case gave
release 1.2 a value that release 1.1 did not give. The one finding is a
fault of the top bench.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R37
     - minor
     - Random traffic of the top bench can end with the first word of an
       accept and nothing after it (``random_junk``, kind 3). The decoder
       then stays in ``ACCEPT_MASK`` with ``hold_valid`` high, as the
       interface specifies, so reads in that window wait for a first word
       that the bench never sends, and ``drain`` waits on its partial frame.
       In the simulator, ``+test=random +seed=3`` sends its last word, the
       first word ``1e655df000000000``, at cycle 5735, lanes 0 to 2 stop
       returning by cycle 5752, and the run fails at cycle 25740 with reads
       outstanding. Release 1.1 fails the same way. The frozen design passes
       because the traffic drawn depends on the design's timing, and the
       sign-off's simulator draws other numbers.
     - None in the design. The drain sends a configuration read when a
       partial packet is held and no word is queued, which ends the accept
       with its framing report (release 1.2's bench patch
       ``bench_top_drain.patch``).
     - Top bench ``+test=random +seed=3`` in the simulator fails before the
       patch and passes after it. ``make test-r12`` runs every top bench run
       of release 1.2 in the simulator as well, and CI runs them with
       release 1.3's added runs in ``make test-r13``.
   * - R38
     - serious
     - Release 1.4, with the change taken as every register whose next
       state differs and its fan-in cone from the new synthesis. The
       release 1.4 RTL, synthesized by the same script, changes the whole
       netlist (53,345 cells become 53,053, and the worst path moves to
       another unit). The registers whose next state changes are 16
       ``tokens``, 3 ``token_write``, 4 ``token_count``,
       ``overrun_pending``, ``report_word1[1]`` and the new register, and
       their cones hold 200 cells of 28 kinds (16 AO32, 5 XOR2, 3 XNOR2,
       3 MAJ, a full adder), against 13 logic cells and one XOR2 in a
       spare group.
     - The change is built as a patch on the routed netlist, at cut points
       where the new function is an old net combined with CTRL bit 1, and
       the patch is proved equal to the new synthesis. Existing cells on
       the paths stay, hold delay cells included. The plan's steps say so
       (floorplan of the top, Metal-only changes); worked through, the
       change takes one spare flip-flop and eight gates in two groups.
     - Release 1.4, not yet made: equivalence of the patched routed netlist
       with the new synthesis, and the record's list of spare cells used
   * - R39
     - moderate
     - Release 1.4. The fan-in cones of registers leave out clock-gate
       enables. In the new synthesis the enable of
       ``u_report.u_overrun_gate`` takes the new register. With bit 1 at
       0, no report waiting and an overrun of slot 5 beat 2, the RTL keeps
       ``overrun_pending_slot`` while a netlist patched by register cones
       loads 5. Equivalence fails at 11 registers although no port
       differs.
     - Clock-gate enables count as part of the change. A cut at the
       ``overrun_valid`` net, ahead of both the report logic and the
       gate's enable, covers them.
     - Release 1.4, not yet made: equivalence with the new synthesis
   * - R40
     - serious
     - Release 1.4. The routing step as planned cannot keep V5 and above.
       A changed net loses all its wire: in a trial on a routed partition,
       destroying the wires of two changed nets removed 45 M6 segments and
       62 V5 cuts. Lowering the router's top layer to M5 on the database
       rerouted 2,296 nets, cut V5 from 9,237 to 461 cuts and left 2,019
       violations after 849 s.
     - Cut points are chosen on nets with no wire above M5, and a net that
       must be cut keeps its other segments. The changed nets are routed in
       a scratch session from the DEF with every other net and every kept
       segment held as special wires, and the new wiring is spliced into
       the DEF. The router's top layer is never lowered on the database.
       The plan's steps say so.
     - Release 1.4, not yet made: the sign-off's ``frozen`` comparison
       with base layers and every layer from V5 up, and a comparison by
       layer in the run record
   * - R41
     - moderate
     - Release 1.4. The plan named only the change's new test, but the
       locked top bench fails on the release 1.4 RTL. In ``+test=packets``
       the first read of CTRL after reset returns 0x3 where 0x1 is
       expected, and the test's later write of 0x1 clears bit 1, so its
       fill without a credit gives no report and the run ends with
       responses pending. ``+test=random`` fails on seeds 1 and 2 with 14
       and 20 CTRL read errors.
     - Release 1.4's bench patch changes the bench's model of CTRL (the
       value read, and bit 1 gating the expected overrun report), as
       release 1.1's bench patches changed checks. The check of
       ``+test=packets`` that a fill went out without a credit also counts
       a beat that bit 1 lets go without a report, and the run's stimulus
       is unchanged. The reference model takes bit 1.
     - Every top bench run on the release 1.4 RTL (``make test-r14``) and
       the reference model's tests. The routed netlist is not yet made.
   * - R42
     - moderate
     - Release 1.4. The plan left open when a CTRL write takes effect
       against an overrun. A write word accepted in cycle p gives the
       configuration write in p + 1, so bit 1 is new from p + 2. A beat
       without a credit in cycle t gives ``overrun_valid`` in t + 1.
       Gating in the report uses the new value for t >= p + 1, and gating
       at the fill input for t >= p + 2, so a beat in p + 1 is reported by
       one and not by the other.
     - The interface states the rule: beats sent up to the cycle in which
       the write word is accepted follow the old value, beats sent after
       the data report of a following CTRL read follow the new value, and
       the outcome between the two is free. The specification names the
       gated register.
     - ``+test=overrun_enable`` (``make test-r14``), with beats at p - 1
       to p + 2 and in the cycle after the read's data report, judging
       only the fixed outcomes. It fails on a report unit that takes the
       bit in the cycle of the configuration write and on one that takes
       it eight cycles late (faults of the release 1.4 function
       configuration).
   * - R43
     - minor
     - Release 1.3. The top's floorplan said that the spare flip-flops hang
       on ``clk`` next to the root. The tree builder makes them leaves: in
       release 1.3's partition after the tree all 36 sit on 20 leaf nets.
       A register clocked at the root (3 to 17 ps) launching into
       ``u_fill.overrun_valid`` (254.5 ps at FF) would miss hold by about
       200 ps.
     - The text is corrected: the spare flip-flops are sinks of the tree
       like any ungated register.
     - Flat timing of release 1.3 at FF; release 1.4's flat timing
   * - R44
     - minor
     - Release 1.3. The partition's floorplan cited a check of the spare
       groups that did not exist yet, so a group missing a cell or a
       flip-flop off its chain would have gone unnoticed.
     - ``flow/checks/spare_check.py``, seen to fail on a group with a cell
       removed, an input off its tie, a flip-flop off its chain and a cell
       out of reach (unit tests), runs in release 1.3's routed checks.
     - ``make r13-spare-check``; the unit tests of the check

Checked and found sound: each gate's enable covers its registers' load
condition, or closes only in cycles where the registers would load their own
value (command stages and write fields load zero over zero, ``wait_mask``
and ``follow_mask`` lose a retired bit in the ``clear_q`` cycle, ``ahead``
reloads in the ``step_q`` cycle); every gated group with a reset has
``~rst_n`` in its enable, and ``clear_q`` and ``step_q`` open their gates in
the first cycle out of reset (``+test=resets`` and ``+test=reset_random``
side by side, and the four-state check of the RTL at both levels); every
gate takes ``scan_en``, and a random bench that raised ``scan_en`` for 40 to
130 cycles in mid-traffic and then reset showed no difference at any
control output on three seeds; a macro's read data is taken in the cycle
after an edge with its enable high, and 4,126 cycles in which banks 0 and 1
took read data under a closed sub-bank clock matched release 1.1; with a
re-issue, an urgent fill head and an attention read on sub-bank 0 in one
cycle the re-issue is granted, the fill is written in the next cycle and the
attention read waits (directed partition bench, ``sram_ce`` within the
sub-bank's clock enable in every cycle); the skid buffer filled all 12
entries with no attention grant while full; the removed cancel and drop
logic could not act in release 1.1, because a refusal in cycle c follows a
re-issue decision in c - 1 that cleared ``chosen_q``, and every cancel needs
an earlier cancel or drop, which reset clears (read, and release 1.1's
``a_no_cancel`` held in every run). The enables' timing at the gates' clock
pins was read, not timed; the scan flush and gate-level runs were left to
the layout.
