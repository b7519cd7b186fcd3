KV-cache compaction engine
==========================

The engine sits beside one attention core and holds 256 KV slots. A slot is
one token's FP8 K and V rows for one head of dimension 128, stored as eight
256-bit beats. After speculative-decoding verification an accept message
names the accepted path. The engine moves those rows into contiguous
destination slots, frees the rejected and vacated slots and reports the
frees. Attention reads, KV fills and moves share four banks of SRAM.

The design runs in one clock domain at 1.0 GHz and is built as a top level,
``kvc_top``, with four instances (``u_bank0`` to ``u_bank3``) of one hardened
partition, ``kvc_bank``. The ports, packets, registers and the outcome of
requests that meet are given in the interface specification (Interface of
kvc_top).

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (first synthesis; planned)
     - macros
   * - top
     - ``kvc_top``
     - 1
     - 55,366 (17,000)
     - ``fakeram7_256x32`` (slot map), ``fakeregfile_128x64`` (descriptor
       queue)
   * - partition
     - ``kvc_bank``
     - 4
     - 10,897 each (21,000)
     - four ``fakeram_256x128``

The return skid depth of a bank, ``SKID_DEPTH``, is the sizing parameter
(4 to 12). Cell counts per level and unit at the first synthesis, and the
value chosen, are recorded in the section on size below.

Size
----

Cells were counted at the first synthesis, at the slow corner with RVT
cells, every register kept as written and the partition as a black box in
the top. ``SKID_DEPTH`` adds about 470 cells to a bank for each entry (7,348
cells at 4, 9,041 at 8, 10,897 at 12), so the total is 4 x 10,897 + 55,366 =
98,954 cells at ``SKID_DEPTH`` = 12, the value nearest the planned 101,000.
The planned split of 21,000 cells a bank and 17,000 in the top does not
hold: a bank holds about 11,000 cells and the top about 55,000. The plan
counted neither the 256-bit registers of the top (return slices, crossbar
input registers, fill queue and fill output, 5,500 flip-flops) nor the move
table and its scheduler.

.. list-table:: Top, cells by unit (hierarchy kept; the flat netlist has 55,366)
   :header-rows: 1

   * - unit
     - cells
   * - ``kvc_move_table``
     - 10,881
   * - ``kvc_move_sched`` (with ``kvc_move_match``, 2,809)
     - 6,871
   * - ``kvc_free_map``
     - 5,320
   * - ``kvc_crossbar``
     - 4,994
   * - ``kvc_fill_input``
     - 4,471
   * - ``kvc_move_inflight``
     - 3,937
   * - ``kvc_att_rsp_slice``, four
     - 9,426
   * - ``kvc_accept_remap``
     - 1,844
   * - ``kvc_pkt_decoder``
     - 1,509
   * - ``kvc_dest_map``
     - 1,164
   * - ``kvc_report``
     - 714
   * - ``kvc_desc_queue`` (with its register file)
     - 582
   * - ``kvc_att_req_slice`` and ``kvc_hazard``, four each
     - 582
   * - registers, reset, slot map and glue
     - 434
   * - total
     - 55,605

.. list-table:: Partition, cells by unit at ``SKID_DEPTH`` = 12 (hierarchy kept; the flat netlist has 10,897)
   :header-rows: 1

   * - unit
     - cells
   * - ``kvc_bank_skid``
     - 6,241
   * - ``kvc_bank`` (boundary registers, read and write pipelines)
     - 2,366
   * - ``kvc_bank_fill_buffer``
     - 2,181
   * - ``kvc_bank_req_buffer``
     - 531
   * - parity generators and check
     - 357
   * - arbiter, clock gates and macros
     - 36
   * - total
     - 11,712

Outline and RTL freeze
----------------------

The RTL is frozen at commit bd9016a, whose change (``pkt_out_sop`` cleared by
reset) came from the four-state check after reset. A later change to the RTL
needs a reason from a report, a review or a failing test, and the age limit
in the bank arbiter is made as an ECO on the routed partition. The outline
is set with the freeze and does not grow.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - ``kvc_bank`` die
     - 154.224 x 112.32
     - core of 152.064 x 108 for 54% utilization at the routed database,
       placed 1.08 um in from the west and east edges and 2.16 um from the
       south and north edges (partition floorplan, size section)
   * - north arm channel, partition fronts to the notch edge
     - 49.95
     - global-route congestion of the partitions' buses
   * - channels between stacked partitions
     - 10.8 planned, 10.536 and 10.728 placed
     - at most 12 um; the mirrored partitions are placed on track
   * - east arm pin strip, between ``u_bank2`` and the notch edge
     - 10.8
     - room for ``pkt_out`` and its routes into the elbow
   * - inner corner
     - (204.174, 246.24)
     - 154.224 + 49.95, and 2 x 112.32 + 10.8 + 10.8
   * - bounding box of the L
     - 358.398 x 481.68
     - 204.174 + 154.224, and 246.24 + 2 x 112.32 + 10.8
   * - notch (north-east quarter)
     - 154.224 x 235.44
     - from the inner corner to the bounding box's north-east corner
   * - area of the L
     - 136,322.65 um²
     - bounding box less the notch

Slot addressing
---------------

Slot ``s`` lives in bank ``s[1:0]`` at local slot ``s[7:2]``. Beat ``k`` of a
local slot is stored in sub-bank ``k[0]`` at row ``{s[7:2], k[2:1]}``. A
sub-bank is 256 rows of 256 bits, built from two ``fakeram_256x128`` macros
that share address and control. A sub-bank is single-ported, so a bank does
at most one read and one write in a cycle, to different sub-banks.

Every 256-bit bus carries even byte parity. Parity is checked where a bus
enters a bank (the write bus) and generated where read data leaves the SRAM,
because the macros hold no parity bits. A parity error is reported; the beat
is still written as received.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - packet decoder
     - frames ``pkt_in``, checks accepts, serves allocation, configuration
       and slot reads
   * - accept remap
     - ranks the accepted positions, writes one descriptor per moved slot and
       one end-of-path entry into the descriptor queue, sets the
       destination-pending map
   * - descriptor queue
     - 128 x 64 one-read one-write register file
   * - move generator
     - loads descriptors into a 24-entry table, schedules beats, handles
       refusals and cancels, retires moves and paths
   * - hazard stage
     - compares each lane's request with the table, the destination-pending
       map, the pending fills and the accept in decode
   * - crossbar
     - 4 x 4 for 256-bit beats with parity, with fill injection into each
       bank's write bus
   * - fill input
     - credited fill port, 4-entry fill queue, per-bank fill credits, pending
       fill entries
   * - free bitmap
     - 256 bits, allocation by find-first-free, path records and free reports
   * - slot map
     - 256 x 32 SRAM with owner, depth, state and position of every slot
   * - report encoder
     - arbitrates and frames ``pkt_out``
   * - attention lanes
     - request slices at the west edge and 4-entry return slices
   * - reset and clock
     - reset synchronizer, reset pipeline, clock-gate and synchronizer
       wrappers

Accept and move flow
--------------------

The decoder checks an accept as the interface specification describes and
passes it to the remap. The remap waits until every fill beat accepted before
the accept's last word has been written (each pending fill entry carries an
"older" flag that the accept sets), until no destination that really moves
is marked in the destination-pending map, and until one of the four path
records is free. It then sets the map bit of
each destination that really moves, marks all destinations allocated, writes
their slot map entries, stores the path record (sequence, base, freed mask)
and writes the descriptors in rank order, one per cycle, followed by an
end-of-path entry.

While an accept is between its first word and the setting of its map bits,
the hazard stage holds every read whose slot lies in the 64 slots from
``base_dst``, so that a read that follows the accept cannot pass before the
map shows its destinations.

Descriptor format (64 bits): bit 63 end of path, bits 62:60 path tag (the
index of the path record, 0 to 3), bits 15:8 source slot, bits 7:0
destination slot; other bits zero. An end-of-path entry carries only its
tag.

Accept decode is counted from the edge L of the accept's last word. The
edges are the decoder's, and the error report of a refused accept leaves
``pkt_out`` at L+5 at the earliest.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - L+1
     - offset and mask checks
   * - L+2
     - error report and release, or start of the remap
   * - L+3 or later
     - ranking starts once every older fill beat is written
   * - L+5+r
     - rank r: map bit set if it moves, destination marked allocated, slot
       map write, descriptor written
   * - L+5+n, at least L+9
     - end-of-path entry and path record written; hold and port released

The window hold covers the 64 slots from ``base_dst`` from the edge after the
accept's first word until the release.

Move table
~~~~~~~~~~

The move generator keeps up to 24 entries in age order, as a ring whose head
is the oldest entry. A descriptor is loaded at the tail when the ring has
room. When a move is loaded, its destination's map bit is cleared in the same
cycle, so the hazard stage sees either the map bit or the table entry. An
entry keeps for each beat whether it is waiting, in flight or written, and
retires when all eight beats are written. An end-of-path entry retires when
it is the oldest entry, and its path's free report is then sent.

Ordering rules. For an entry Y and every older unretired entry X:

1. If Y's source or destination is X's destination, Y waits until X
   retires.
2. If Y's destination is X's source, Y issues beat ``k`` only in a cycle after
   X has issued beat ``k``. Issue in the same cycle is not used, because it
   would make the eligibility of one bank pair depend on the matching of
   another in the same cycle.
3. In the frozen design and in release 1.0 only (release 1.1 has no
   cancel, see Age limit): if X's beat ``k`` is refused or cancelled, Y's
   beat ``k`` in flight is cancelled when Y's destination is X's source. Rule 2 keeps Y's beat at
   least two cycles behind X's, so when X's refusal arrives only that direct
   successor can hold beat ``k`` in flight. A cancel is an event of its own,
   registered, which cancels the next successor one cycle later, so the
   cancel of a whole chain advances one link a cycle. Cancelling the whole
   chain in the cycle of the refusal is wrong: a successor issued in that
   cycle on the table's registered state would escape, and the protocol
   model finds a lost row in 16 steps.

Scheduling. Beats issued in one cycle all have the parity of that cycle
(beat ``k`` is issued only in cycles ``c`` with ``c[0] = k[0]``), and each
entry issues its even beats in order and its odd beats in order. In each cycle
the generator chooses at most one beat for each source bank and one for each
destination bank. It first looks for a complete permutation of the four banks
among the bank pairs that have an eligible beat (24 candidates), preferring
the one with the most beats left, and otherwise takes a maximal matching.
Among entries of one bank pair the oldest eligible one issues.

The scheduler is pipelined over the two cycles before a command leaves,
which the parity rule allows, because a decision for cycle ``c`` depends only
on the decisions for cycles of the same parity. In cycle ``c-3`` it finds the
eligible entries (rules 1 and 2, the lowest waiting beat of the parity, the
entries chosen in cycle ``c-4`` counted as issued; in release 1.1 no chosen
entry is dropped, so the count is exact), in cycle ``c-2`` it
chooses the matching and the oldest entry of each chosen pair, and in cycle
``c-1`` it inserts the re-issues. "Beats left" is each bank pair's count of
unwritten beats in four classes (1 to 8, 9 to 16, 17 to 24, more), summed
over the permutation's pairs; ties go to the lowest permutation in
lexicographic order. The maximal matching is a wavefront whose starting
diagonal rotates every cycle.

A plain preference for complete permutations starves the oldest entry when
many paths are queued, and the table then fills with younger entries that
wait on it. So while 16 or more entries are valid, the bank pair of the
oldest entry with a waiting beat of the cycle's parity must be in the
matching: the best complete permutation that contains it is used, else a
maximal matching that starts with it. This only chooses among eligible
beats, so the ordering rules are untouched.

A refused beat is issued again at edge 4 of its first issue, ahead of new
beats and on the same parity; a new beat that meets it on a bank is dropped
and stays waiting. The beat command carries the beat's age, the cycles since
its first issue, saturating at 15. A refused beat counts as issued for rule
2. A beat whose choice rested on a view that a cancel or drop has since made
stale is cancelled, so every live successor stays at least two cycles behind
its predecessor's latest issue. In release 1.1 no beat is dropped and nothing
is cancelled, so these cancels never fire (Age limit). An end-of-path entry
retires when it is the oldest entry.

Move path edges, counted from the edge at which a beat command leaves the
generator:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - beat command register in the top
   * - 1
     - bank command register
   * - 2
     - macro samples the read; arbiter decision registered (refusal flag)
   * - 3
     - read data register; refusal reaches the top
   * - 4
     - bank move output register; earliest re-issue of a refused beat
   * - 5
     - crossbar input register; a cancelled beat is dropped here
   * - 6
     - bank write register
   * - 7
     - macro samples the write; the top marks the beat written

The read-to-write latency L is 5, odd and equal for every pair of banks, so
a move write never meets a move read in one sub-bank. A retiming stage added
later goes on every pair and keeps L odd.

Throughput is four beats in a cycle at peak. A 16-slot path whose sources sit
four to a bank and whose destinations are contiguous moves in 32 cycles of
bank time, and back-to-back paths overlap in the table, so the steady-state
interval between their free reports (``path16_cycles``) is at most 32 cycles
with no other traffic.

Hazard stage
------------

Each lane has one hazard stage register between its request slice and its
bank. In one cycle it compares the lane's request with:

* every table entry whose destination is in the lane's bank, holding a
  request whose beat is not yet written;
* the destination-pending map, holding a request whose slot is marked;
* the pending fill entries of its bank, holding a request that matches one;
* the accept in decode, holding a request in its destination window.

A request also waits for a skid credit of its bank (``SKID_DEPTH`` after
reset), so that it leaves with a reserved skid entry.

Bank partition
--------------

A bank holds its four macros, the arbiter, the read and write pipelines, the
request buffer, the return skid buffer, the fill buffer and the parity logic.
Every signal crossing the partition boundary is registered inside the
partition.

Arbiter. In each cycle the bank grants at most one read and one write, to
different sub-banks:

* a move write in the write register is always granted;
* the attention request at the head of the request buffer is granted the
  read unless the move write uses its sub-bank, in which case it waits a
  cycle (the next move write has the other parity), or an aged move read
  or an urgent fill takes the port (see Age limit below);
* a move read is granted when no attention read is granted, and is otherwise
  refused (it is also refused if a move write uses its sub-bank, which the
  parity rule never allows and an assertion checks);
* the fill buffer's head is written in a cycle with no move write and no read
  of its sub-bank; in release 1.1 a head that has waited 3 cycles holds the
  attention read for a cycle (see Age limit below).

The request buffer holds ``SKID_DEPTH`` requests, so it never overflows. The
skid buffer holds ``SKID_DEPTH`` beats and sends to the lane's return slice
against four credits, one for each slice entry. Every boundary is
registered, so the credit loop is four cycles: the bank's output register,
the slice, the transfer at ``att_rsp`` with the registered credit, and the
bank's credit input register. Four entries carry one beat in every cycle,
where the three of the plan carried three beats in four cycles. The request
credit loop through the hazard stage is six cycles, so a ``SKID_DEPTH``
below 6 cannot stream one beat a cycle. A skid credit goes back to the top when a beat leaves
the skid buffer. The fill buffer holds ``FILL_DEPTH`` = 4 beats, which covers
the four-cycle credit loop (beat leaves the top, bank write register, macro
write and credit register, credit in the top), so one bank takes a fill beat
in every cycle while no move writes it and no read uses the fill's
sub-bank. A fill credit goes back when a fill beat is written.

Age limit
~~~~~~~~~

Without a limit a move read loses the port to every attention read that it
meets, so a lane that reads its bank in every cycle holds that bank's moves
for as long as it reads. Release 1.0 added the age limit below to the bank
arbiter. Release 1.1 keeps it, stops the top's cancels so that the limit
holds from a beat's first issue, and adds a wait limit for the head of the
fill buffer. This section describes release 1.1, and its last part
gives what release 1.0 did otherwise.

The promise is that every move beat is read at most 8 cycles after its
first issue (the first time the top sends it), whatever the attention reads
on every lane. The design reads it 2 or 6 cycles after its first issue.

Age. The age is the command's ``mv_age``, the number of cycles since the
beat's first issue. The top sends 0 with a first issue and 4 with the
re-issue of a refused beat. The bank samples the age with the rest of the
command in its command register at edge 1, and the arbiter compares this
registered value in the cycle that ends at edge 2.

.. list-table:: A beat refused at its first issue, edges counted from that issue
   :header-rows: 1

   * - edge
     - event
     - age of the command
   * - 0
     - the first issue leaves the top
     - 0
   * - 1
     - bank command register, age sampled
     - 0
   * - 2
     - an attention read takes the port, refusal flag registered
     - 0
   * - 3
     - the refusal reaches the top
     - 0
   * - 4
     - the re-issue leaves the top
     - 4
   * - 5
     - bank command register, age sampled
     - 4
   * - 6
     - the aged move read is granted and the macro samples it
     - 4

Threshold. A refusal is known in the top at edge 3 and the re-issue leaves
at edge 4, so every refusal adds 4 cycles. A read at the first issue or at
the re-issue falls within 8 cycles (at edges 2 and 6), so the re-issue must
not be refused. A move read is therefore aged when its command is valid and
its registered age is 4 or more, and an aged move read takes the port ahead
of the attention read and of a fill. A move write never uses its sub-bank,
so an aged move read is never refused. The compare is the OR of bits 3 and 2
of the registered age. Bits 1 and 0 stay unread, and the age flops need no
reset, because the compare acts only together with the registered command
valid, which reset clears.

Successors are kept. In the frozen design and in release 1.0 the top
cancelled a move whose destination is the source of a refused move (rule 3
of the move table), and a cancelled beat went back to waiting and left
again with age 0. In release 1.1 a refusal cancels nothing. A successor
issues beat ``k`` at edge 2 of its predecessor's first issue or later (rule
2) and writes 7 cycles after its own issue, so at edge 9 or later. The
predecessor reads beat ``k`` at edge 2 or, refused, at edge 6, always before
that write. Rule 3 is gone: the cancel of the successor two cycles behind a
refused beat is removed, and the cancel of a successor four cycles behind
one looks at an earlier cancel only.

Drops. In the frozen design and in release 1.0 a new beat that met a
re-issue on a bank was dropped before it left and stayed waiting. The
scheduler's stage 1 counts every entry chosen in the cycle before as issued,
so a successor could be chosen behind a beat that was then dropped, and it
was cancelled after it had left. In release 1.1 the scheduler chooses no
beat for a cycle in which a re-issue leaves: a live, uncancelled command at
stage 2 that its bank refuses (the refusal pins as they arrive, a cycle
before the registered refusal) clears the chosen entries as they are
registered. No chosen beat is then dropped, stage 1's count is exact, and
none of the cancels for a stale view fires. The top keeps those cancels and
its drop, which an assertion checks never to act, because the change is
made on the routed top and leaves its logic in place. So a beat command
that has left the top is never withdrawn, and a beat leaves at most twice,
as its first issue and as its one re-issue. Refusals come a few times in a
path's beats, so losing the new beats of those cycles costs little; the
shifts in place under reads on every lane finish within twice their time
alone, and ``starved_path_cycles`` keeps its value.

Fill wait limit. A fill beat needs a cycle with no move write into its bank
and no read of its sub-bank. A two-bit count ``fill_wait`` in the bank holds
the cycles that the head of the fill buffer has waited. It is cleared when
the head is written or when there is no head, and saturates at 3. A head
that has waited 3 cycles is urgent. An urgent head holds the attention read,
of either sub-bank, for a cycle and is written in it, unless a move write
takes the write port or a move read of its sub-bank, new or aged, takes the
read port. A move read of the other sub-bank is granted beside the fill. No
move read is refused for a fill, so refusals still come only from a granted
attention read. The rule that an urgent fill yields to every move read of
its sub-bank matters: an urgent fill that refused a new move read brought
it back aged 4 cycles later, ahead of the waiting attention read, and the
head of the request buffer then waited up to 9 cycles (design review, R27).

Grants. In a cycle of parity p a move read uses sub-bank p and a move write
uses the other sub-bank, because L is odd. A new move read is one of age 0,
and an urgent fill is one that meets neither a move write nor a move read of
its sub-bank. The bank decides:

.. list-table:: Grants in one bank in a cycle of parity p, with an attention read at the head of the request buffer
   :header-rows: 1

   * - move read
     - move write
     - fill head
     - attention read
     - read granted
     - write granted
     - not granted
   * - aged
     - none
     - any
     - either sub-bank
     - move read
     - fill, if on the other sub-bank
     - attention read waits
   * - aged
     - present
     - any
     - either sub-bank
     - move read
     - move write
     - attention read and fill wait
   * - new or none
     - none
     - urgent
     - either sub-bank
     - move read of the other sub-bank, if any
     - fill
     - attention read waits
   * - new
     - none
     - not urgent, or none
     - sub-bank p
     - attention read
     - fill, if on the other sub-bank
     - move read refused
   * - new
     - present
     - any
     - sub-bank p
     - attention read
     - move write
     - move read refused, fill waits
   * - new
     - present
     - any
     - other sub-bank
     - move read
     - move write
     - attention read and fill wait
   * - new
     - none
     - not urgent, or none
     - other sub-bank
     - attention read
     - fill, if on sub-bank p
     - move read refused

With no attention read a move read of either age is granted, and a fill is
written in a cycle with no move write and no read of its sub-bank.

Bounds. The waits in one bank were found by an exhaustive search of its
arbitration over request and fill arrivals, sub-banks, move reads and
writes, refusals and fill heads, where a move read comes at most once in a
cycle on that cycle's parity, a move write on the other sub-bank, and an
aged read exactly 4 cycles after a refused first issue. They are:

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - wait
     - frozen
     - release 1.0
     - release 1.1
   * - a move beat, from its first issue to its read, under reads on every
       lane
     - not bounded
     - not bounded (28 seen)
     - 6
   * - the head of the request buffer
     - 1
     - 5
     - 7
   * - a request with n requests ahead of it, from its arrival to its
       grant
     - n + 2
     - 4n + 6
     - 8n + 8
   * - the head of the fill buffer, with no move write into its bank
     - not bounded
     - not bounded
     - 4
   * - the head of the fill buffer, with w move writes during its wait
     - not bounded
     - not bounded
     - 4 + 2w

The head of the request buffer waits 7 cycles at most, because an aged move
read comes only 4 cycles after the bank granted an attention read, a move
write uses the head's sub-bank in every other cycle at most, and an urgent
fill takes one cycle and then needs 3 more cycles of waiting before the
next fill head is urgent. A lane that reads in every cycle still gets a
grant in every 8 cycles at least. Every request in the buffer reserved its
skid entry when it left the hazard stage, so neither the request buffer nor
the skid buffer can overflow however long the requests wait, and the return
credits do not change. Once the lane's credits run out, the hazard stage
holds its next request. The read bounds that follow (10 cycles for a read
with no earlier read of its lane outstanding, 8n + 14 with n outstanding)
hold for a read that waits for no pending move or fill of its beat and for
no accept in decode, behind earlier reads of its lane that wait for none of
these either. The interface specification (Attention reads) gives them. A
read with nothing else running is not delayed by any limit, so the
uncontended read stays at 7 cycles against the specification's read bound
of 10.

A fill head with no move write into its bank is urgent in its fourth cycle
and written in it, or in the next cycle, which has the other parity and so
no move read of its sub-bank. It therefore waits 4 cycles at most. A move
write can cost it two cycles, because a move read of its sub-bank may take
the cycle after. Only the moves of accepts ranked before the fill write its
bank, because the remap ranks an accept only after every older fill beat is
written. While a lane reads one sub-bank in every cycle and fills of that
sub-bank arrive at full rate, the bank writes a fill in one cycle of 4 and
returns 3 reads in 4.

Timing. The aged compare and the fill terms come from flops: the registered
age and command valid, the count, a register of the fill head's sub-bank
(``fill_sub_bank_q``; a head that has waited is the head of the cycle
before, so this register holds its sub-bank whenever the head is urgent)
and a copy of the move write's valid (``move_write_copy``), apart from the
one that drives the write port's 256 data bits. They are settled before the
attention read's sub-bank, which comes from the request buffer's select,
and they enter the attention grant as one term, ``move_read_aged |
fill_first``, where release 1.0's aged term entered. The grant's logic from
the request buffer to the SRAM address does not grow, and the move read's
grant and the fill's rule keep release 1.0's form.

Reset. A reset discards every beat command in flight, re-issues included,
and empties the move table, so no age survives it and every beat after the
release starts with age 0 at its first issue. The count and the move write
copy are cleared by reset. The register of the fill head's sub-bank needs no
reset, because it is read only under an urgent count. The SRAM content after
a reset during a transfer is as the interface specification (Reset) states.

Release 1.0. Release 1.0 had the aged compare, but no fill wait limit and
no change in the top. The top cancelled the successor of a refused beat, so
in a chain of compaction in place each link lost its first issue and left
again with age 0, and the wait was bounded only from a beat's latest first
issue (6 cycles). The table below follows one beat of an in-place shift by
one under reads on every lane in release 1.0, with edges counted from the
first issue of the oldest move. In release 1.1 the same beats are read at
edges 6, 8 and 10, 6 cycles after each first issue.

.. list-table:: One beat of moves 65 to 64, 66 to 65 and 67 to 66 under reads on every lane, release 1.0
   :header-rows: 1

   * - move
     - issues (edge, outcome)
     - read
     - wait from the first issue
   * - 65 to 64
     - 0 refused, 4 re-issue
     - 6
     - 6
   * - 66 to 65
     - 2 cancelled at 4, 8 refused, 12 re-issue
     - 14
     - 12
   * - 67 to 66
     - 4 cancelled at 5, 10 cancelled at 12, 16 refused, 20 re-issue
     - 22
     - 18

Release 1.0's fill was written only in a cycle with no move write and no
read of its sub-bank, so a lane that read one sub-bank of its bank in every
cycle held a fill beat of that sub-bank, the fills behind it and, because
the remap waits for older fills, every later accept, for as long as it
read.

Verification. The figures below must meet their bounds. The bound from the
first issue is a property of the partition's pins: the top sends the beat
commands and the partition answers with refusals. The partition's own
testbench (``kvc_bank_tb``) plays the top's side of those pins, with the
release 1.1 rules (a refused first issue re-issued at edge 4 with age 4, no
cancel), and sees every issue, refusal and read, where the top testbench
sees only the engine's ports. It is therefore the main bench of the changed
partition's sign-off configuration, so that ``move_wait_cycles`` and
``fill_wait_cycles`` are judged at sign-off, and it checks every
arbitration cycle against the grant table above. The top testbench is the
main bench of the top's configuration, and a probe of the four partitions'
command pins beside it measures ``move_wait_cycles`` with the real top.

.. list-table::
   :header-rows: 1
   :widths: 22 50 10 18

   * - figure
     - measured on
     - bound
     - release 1.0
   * - ``move_wait_cycles``
     - every move beat, cycles from the edge at which its first issue
       leaves the top to the edge at which the macro samples its read;
       partition bench and probe (in-place shifts by 1 to 16 slots under
       reads on every lane)
     - 8
     - 28 (probe)
   * - ``fill_wait_cycles``
     - every fill beat in the partition bench, cycles that it waited at
       the head of the fill buffer before the cycle of its write, in runs
       with no move write into the bank during its wait
     - 4
     - not bounded
   * - ``held_fill_cycles``
     - top bench, lane 0 reads beat 0 of slot 0 in every cycle, fills of
       slot 4 ahead of an accept that moves slot 129 to 64; cycles from the
       accept's last word to its free report
     - see below
     - not bounded
   * - ``starved_path_cycles``
     - lane 1 reads bank 1 in every cycle while a 16-slot path moves out of
       bank 1, cycles from the accept to the free report
     - 282
     - 281
   * - ``att_read_cycles``
     - reads with nothing else running
     - 10
     - 7

Each of the path's 128 beats uses at most two command cycles of bank 1, a
refused first issue and its re-issue, where one suffices without reads. A
16-slot path out of bank 0 into every bank, under the same reads of bank 1,
takes 154 cycles in the testbench with no move read refused, so the bound
of ``starved_path_cycles`` is 154 + 128 = 282. The bound of
``held_fill_cycles`` is the same case's time without the reads plus 4
cycles for each fill of that bank ahead of the accept (the fill head's
bound), because no older accept writes bank 0 while the fills wait. In the
bank, an aged move read is never refused, the head of the request buffer
never waits more than 7 cycles, and a fill head never more than 4 cycles
with no move write, or 4 + 2w with w, and the partition bench checks all
three. The reference model is untimed and applies each accept's moves at
its last word, so the limits change none of its outputs. It also holds a
cycle model of one bank's arbitration for each release, from which its
tests derive the bounds above.

Latency
-------

The attention read path is: request slice at the west edge, hazard stage,
bank request register, arbiter and SRAM address, SRAM read register, parity
and skid output register, return slice at the west edge. The data transfer
follows the request transfer by 7 cycles without contention, within the
specification's bound of 10.

Clocking and reset
------------------

There is one clock, ``clk``, at 1.0 GHz in mode ``func`` and 100 MHz in mode
``shift``. Clock gates (``ICGx*`` behind the wrapper ``kvc_clock_gate``, test
enable from ``scan_en``) gate the wide registers. Flip-flops use synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous reset. The raw
``rst_n`` goes only to a two-stage synchronizer (``kvc_reset_sync``) whose
flops clear asynchronously; its output is pipelined to the top's units and to
each partition, where it is registered again at the boundary.

Each partition has one clock pin on its front edge. The top's tree starts at
the inner corner, reaches the four partition clock pins with equal arrival,
and gives the top's registers the partitions' internal insertion delay.

Clock gating
------------

Release 1.2 has release 1.1's function at the ports, cycle for cycle. It
recovers power with clock gates on register groups that hold their value in
most cycles and on the clocks of the SRAM macros. Every gate is an integrated
clock gate behind the wrapper ``kvc_clock_gate``, with its test enable on
``scan_en``, so that in mode ``shift`` every gated register takes every
clock edge.

A group's enable is true in every cycle in which a register of the group can
load, either exactly under the group's load condition or under a larger
condition. A register keeps its own load condition behind the gate wherever
the enable is larger. Groups with a synchronous reset have the reset in their
enable, so that the reset value loads. Enables are built from register
outputs with at most a few gate levels, because the gate's clock pin sits
above the clock tree that it drives and so samples the enable earlier than
the flip-flops would.

Gated register groups
~~~~~~~~~~~~~~~~~~~~~

Counts are of flip-flops behind one gate. A name with an index in brackets
stands for one gate per index.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 42

   * - unit
     - registers
     - bits
     - enable
   * - free map
     - bitmap word ``g`` (``allocated[64g+63:64g]``), 4 gates
     - 64
     - reset, or ``mark_q`` with ``mark_slot_q[7:6] == g``, or
       ``rotate_valid`` with ``g`` equal to ``rotate_group`` or to
       ``rotate_group + 1``
   * - free map
     - path record ``r`` (sequence, base, freed mask, count), 4 gates
     - 87
     - ``record_window`` with ``write_index == r``
   * - free map
     - ``rotated``, ``rotate_shift``, ``rotate_group``
     - 72
     - ``ends_waiting != 0``
   * - free map
     - ``count_bits``
     - 64
     - ``rotate_valid``
   * - free map
     - ``byte_counts``, ``released_total``
     - 39
     - ``count_valid | sum_valid``
   * - free map
     - ``free_count``
     - 9
     - reset, ``mark_free_q`` or ``add_valid``
   * - free map
     - ``alloc_slot``, ``alloc_fail``
     - 9
     - ``search_valid``
   * - packet decoder
     - head word (``head_data``, ``head_sop``)
     - 65
     - head empty, state ``IDLE``, or ``head_sop`` low in ``ACCEPT_MASK``,
       ``ACCEPT_DRAFT`` or ``DROP``
   * - packet decoder
     - spare word (``spare_data``, ``spare_sop``)
     - 65
     - ``pkt_in_ready``
   * - packet decoder
     - ``hold_base``
     - 8
     - ``first_word``
   * - packet decoder
     - ``accept_seq``, ``accept_base``, ``accept_base_dst``, ``offset_bad``
     - 25
     - capture of an accept's first word
   * - packet decoder
     - ``accept_mask``
     - 64
     - capture of the mask word
   * - packet decoder
     - ``accept_draft``, ``mask_bad``
     - 65
     - capture of the draft word
   * - packet decoder
     - allocation fields and ``read_slot``
     - 30
     - state ``IDLE`` with a valid first word of type allocation or slot read
   * - packet decoder
     - report words (``report_word0``, ``report_word1``, ``report_long``)
     - 65
     - ``report_window``
   * - destination map
     - map word ``g`` (``pending[64g+63:64g]``), 4 gates
     - 64
     - reset, or the remap busy with ``map_set_slot[7:6] == g``, or
       ``q_valid`` with ``map_clr_slot[7:6] == g``
   * - remap
     - ``remaining``, ``rank[5:0]``, ``dest``
     - 78
     - ``start``, or state ``RANK``
   * - remap
     - ``issue_position``, ``issue_rank``, ``issue_dest``
     - 20
     - state ``RANK``
   * - remap
     - ``mask_bytes``
     - 32
     - ``start``
   * - remap
     - ``accepted``, ``kept_q``
     - 15
     - ``prologue[0] | prologue[1]``
   * - remap
     - ``record_freed``
     - 64
     - ``prologue[2]``
   * - remap
     - ``freed_bytes``, ``record_count``
     - 39
     - ``prologue[3] | prologue[4]``
   * - report
     - event order (``tokens``)
     - 16
     - ``free_push``, ``overrun_valid`` or the decoder's ``report_window``
   * - report
     - ``overrun_pending_slot``, ``overrun_pending_beat``
     - 11
     - ``overrun_take`` (with CTRL bit 1 in release 1.4)
   * - report
     - parity report fields (bank, fill, slot, beat)
     - 12
     - any bit of ``error_q``
   * - report
     - output words (``pkt_out_data``, ``spare_data``, ``spare_sop``)
     - 65
     - ``active`` or ``spare_valid``
   * - fill input
     - queue entry ``i`` data, 4 gates (release 1.1)
     - 288
     - accept of a fill with ``write_index == i``
   * - fill input
     - output register (release 1.1)
     - 299
     - ``load``
   * - fill input
     - queue entry ``i`` slot and beat, 4 gates
     - 11
     - ``write_index == i`` with entry ``i`` free
   * - fill input
     - bank record ``k`` of bank ``b``, slot and beat, 16 gates
     - 9
     - ``record_write[b] == k`` with record ``k`` free

The decoder's ``report_window`` is true with ``report_valid`` low in the
states ``IDLE``, ``ACCEPT_MASK`` and ``ACCEPT_DRAFT`` when the head holds a
valid first word, with ``report_valid`` low in ``ACCEPT_CHECK``, in
``ALLOC_WAIT`` with ``alloc_done``, and in ``SLOT_WAIT``. It covers every
report load of the decoder, so the report unit gates its event order with it
as well. With the spare word empty the report's output gate opens only in a
cycle of ``emit``, so the port register loads the spare word or the framed
word without a further condition. The remap's ``record_window`` is its state ``FINISH`` and covers
``record_write``. Assertions check that each of these windows, the remap's
busy flag and the descriptor queue's ``q_valid`` cover the valid that they
stand for.

Registers left on the free-running clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers below stay on ``clk``. Groups under about eight flip-flops
are not gated, because a gate saves little on them. Registers that load in
every cycle are not gated either, because no enable would change their
clocking without changing their values.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - unit
     - registers
     - bits
   * - free map
     - ``mark_slot_q`` (loads every cycle), record flags and indices,
       ``ends_waiting``, the valid pipeline, ``search_fail``,
       ``search_group``
     - 33
   * - packet decoder
     - ``first_base`` (loads every cycle), state, valid and control flags
     - 22
   * - remap
     - ``issue_pending`` (loads every cycle), state, ``issue_valid``,
       ``prologue``
     - 10
   * - report
     - ``error_fill_q``, ``error_slot_q``, ``error_beat_q`` (sample the
       banks' error fields every cycle), ``pkt_out_sop``, pointers, counters
       and framing state
     - 69
   * - fill input
     - ``head_slot``, ``head_beat``, ``head_pending``, ``overrun_slot``,
       ``overrun_beat`` (load every cycle), ``record_older`` (one bit a
       record, set by ``mark_older``), credits, valid bits and indices
     - 107

The remap's ``rank[6]`` is never read and is removed by synthesis, which
leaves 258 flip-flops in the unit. The descriptor queue's own registers are
not gated in this release.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro of the library draws 1.345 pJ on every clock edge whatever its
enables are, so each macro clock is gated inside its wrapper. The macro's
``ce``, ``ren`` and ``wen`` pins keep their release 1.1 connections, so a
gate changes the power and never the function. Each wrapper has a
``test_enable`` input on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - wrapper
     - gated clock
     - enable
   * - ``kvc_regfile_128x64`` (descriptor queue)
     - ``rclk``
     - ``read_enable``, the queue's ``read``
   * - ``kvc_regfile_128x64`` (descriptor queue)
     - ``wclk``
     - ``write_enable``, the queue's ``write_valid``
   * - ``kvc_sram_256x32`` (slot map)
     - ``clk``
     - ``ce``, a remap mark or a decoder access
   * - ``kvc_sram_256x256`` (sub-bank ``s`` of a partition, both macros)
     - ``clk``
     - ``clock_enable``, a request for sub-bank ``s``

In a partition, ``clock_enable`` of sub-bank ``s`` is true when the
attention head, the move read command, the move write or the fill head is
valid for sub-bank ``s``, granted or not. It covers ``sram_ce[s]``, which
passes through the arbiter, and an assertion checks this.

The descriptor queue reads the register file only while it holds an entry
and has room for the read data in its head and two buffer entries, and every
read's data is taken into the head or a buffer entry in the next cycle. The
slot map's ``ce`` is high only for a write or for a slot read whose entry the
decoder reports in the next cycle. Both enables are therefore already true
only in cycles whose data is used, and they gate the macro clocks unchanged.

Clock gates of the move generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the move generator keeps release 1.1's function at its ports,
cycle for cycle, and gates the clock of its wide registers. Each gate is a
``kvc_clock_gate`` whose test enable is ``scan_en``. A gate's enable is true
in every cycle in which a register behind it can change, so a flip-flop
behind a closed gate would have loaded its own value. Every gate whose
registers have a reset is also open while ``rst_n`` is asserted, so the first
cycle after a reset sees the reset values. The registers keep their release
1.1 names.

Most enables come from register outputs through a few gates. The exception
is the gate of each entry's valid bit and dependency masks, whose enable
holds ``retire_any``, the OR of the entries' retire terms. It passes through
the last-beat decode of ``written`` and the write hit of ``write_entry``
before a 24-input OR. This enable is the deepest, and its timing is checked
at the gate's clock pin, which sits ahead of the flip-flops by the tree below
the gate.

.. list-table:: Gated register groups
   :header-rows: 1

   * - unit
     - registers
     - gates
     - flip-flops per gate
     - enable
     - workload duty
   * - table
     - ``tail``
     - 1
     - 24
     - ``q_valid | ~rst_n``
     - 13.5 %
   * - table
     - ``src[e]``, ``dst[e]``, ``eop[e]``
     - 24
     - 17
     - ``(q_valid & tail[e]) | ~rst_n``
     - 0.7 %
   * - table
     - ``valid[e]``, ``wait_mask[e]``, ``follow_mask[e]``
     - 24
     - 49
     - ``(q_valid & tail[e]) | retire_any | clear_q | ~rst_n``
     - 14.8 %
   * - table
     - ``written[e]``, ``issued[e]``
     - 24
     - 16
     - ``(q_valid & tail[e]) | issue[e] | (write_hit[e] != 0)``
     - 5.8 %
   * - scheduler
     - ``eligible_q``, ``pair_ready_q``, ``forced_q``, ``chosen_q``
     - 1
     - 80
     - a valid move entry, or any of the four nonzero, or ``~rst_n``
     - 35.9 %
   * - scheduler
     - ``pair_write``
     - 1
     - 16
     - ``(write_valid != 0) | (pair_write != 0) | ~rst_n``
     - 31.7 %
   * - scheduler
     - ``pair_left[p]``
     - 16
     - 8
     - the pair's load (``load_move`` and its banks) ``| pair_write[p] | ~rst_n``
     - 4.9 %
   * - matching
     - ``ahead``
     - 1
     - 276
     - ``step_q | ~rst_n``
     - 18.8 %
   * - in flight
     - ``stage[0][s]``
     - 4
     - 26
     - ``new_valid[s] | refused[s] | (stage[0][s] != 0)``
     - 24.1 %
   * - in flight
     - ``stage[n][s]``, n = 1 to 4
     - 16
     - 26
     - ``(stage[n-1][s] != 0) | (stage[n][s] != 0)``
     - 24.1 %
   * - in flight
     - ``xw_src``, ``xw_slot``, ``xw_beat``, ``xw_entry``, ``write_entry``,
       ``write_beat``, ``write_src_bank`` of destination bank d
     - 4
     - 26
     - ``xw_next_valid[d]``, or either stage of fields nonzero
     - 24.8 %

In all, 116 gates cover 3,116 of the move generator's 3,336 flip-flops. The
duty is the share of cycles with the enable true in the top testbench's
workload test.

Three enables need a note.

* A mask bit that is set at an entry's load, in the cycle in which that
  older entry retires, is cleared one cycle later through ``valid``.
  ``clear_q`` is a register of ``retire_any | ~rst_n``, so the gate stays
  open for that cycle and for the first cycle after a reset.
* ``ahead`` holds the compares of the permutations' scores, taken one cycle
  after the pair counts. A pair's weight can change only when its count
  gains a load of 8, or loses a written beat from a count of 0 or 1
  modulo 8. ``step_q`` registers that condition over the 16 pairs, so the
  compares load only in the cycle after such a step, or after a reset.
* The command stages and the write fields are zero while empty, because a
  stage that holds no command loads zero. Their enables test the stage's own
  value and the value that it loads, so the gates need no reset term, and a
  short reset leaves no stale command at ``mv_slot``, ``mv_beat`` or
  ``mv_age``.

The following registers are not gated:

.. list-table:: Registers without a clock gate
   :header-rows: 1

   * - registers
     - flip-flops
     - reason
   * - ``head``, ``upper``
     - 48
     - The next head is the result of the ring search after the retires, so an
       exact enable would be a compare on one of the deepest paths of the unit.
   * - ``chosen_beat_q``, ``candidate_q``
     - 120
     - The low bit of ``chosen_beat_q`` copies the cycle parity and toggles in
       every cycle, and the candidates follow the parity while any entry has a
       waiting beat.
   * - ``live``, ``refuse_q``, ``refused4``, ``xw_valid``, ``write_valid``
     - 36
     - These are valid bits of 4 or 5 bits a lane that change with every
       command.
   * - ``phase``, ``rotate``, ``load_move``, ``load_src_bank``,
       ``load_dst_bank``, ``end_valid``, ``end_tag``, ``clear_q``, ``step_q``
     - 16
     - Each group is smaller than a gate pays for, or changes in every cycle.

Refusals without cancels
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 removes the stale-view cancels and the drop of a new beat that
release 1.1 kept without use. These were the ``cancelled`` bits of stages 1
to 4, the cancel terms of stage 0 (``after_cancel``, ``after_late_cancel``,
``after_drop``), the record of dropped beats (``drop_valid``, ``drop_slot``,
``drop_beat``), the cancel port into the table, and the masking of
``issue`` by the banks of a re-issue. In all, 136 flip-flops are removed.

None of this logic could act. The scheduler's ``reissue_next`` is taken from
the refusal pins a cycle before the registered refusal, with the same terms,
so every cycle in which a re-issue leaves has no chosen entry. No new beat
then meets a re-issue and none is dropped. A cancel needed an earlier cancel
or drop, and reset clears both, so no beat was ever cancelled.

The move generator's assertions check the same properties on what remains:

.. list-table::
   :header-rows: 1

   * - assertion
     - property
   * - ``a_no_cancel``
     - a refused command at stage 3 finds no chosen entry, so no beat is dropped
   * - ``a_reissue_read``
     - a re-issue (age not 0) at stage 3 is never refused
   * - ``a_write_issued``
     - a beat is written only while it is marked issued (in release 1.1,
       ``a_cancel_unwritten``)

Fill overrun reports
--------------------

Release 1.4 adds CTRL bit 1, which turns the fill overrun reports (code 7)
off and on while the parity reports keep bit 0. The interface specification
(Interface of kvc_top, KV fills and Configuration registers) gives its
function. With the bit set, as after reset, release 1.4 has release 1.3's
function at the ports, cycle for cycle, except for bit 1 of CTRL's read
data. The release is made in metal only on release 1.3's routed top, with
spare cells that the layout already holds, so the RTL adds one flip-flop
without a clock gate and a few gates.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - change
   * - configuration
     - ``overrun_report_enable``, reset to 1, loads ``write_data[1]`` under
       the CTRL write that loads ``parity_report_enable``. It is a plain
       load-enable register on ``clk``. CTRL reads it as bit 1.
   * - report
     - ``overrun_take`` is qualified by ``overrun_report_enable``, in the
       way that ``parity_take`` is qualified by ``parity_report_enable``.
   * - top
     - ``overrun_report_enable`` runs from the configuration unit to the
       report unit.

``overrun_take`` sets ``overrun_pending``, writes the overrun's place in the
event order (``tokens``) and loads ``overrun_pending_slot`` and
``overrun_pending_beat``. With the bit clear none of these happens, so an
overrun leaves nothing waiting and takes no place in the order of reports.
A report that already waits keeps ``overrun_pending`` and its token, and it
is sent and cleared when its word is framed, as before. The clock gate of
``tokens`` keeps ``overrun_valid`` in its enable, which is then larger than
the load condition, as the clock-gating rules allow.

The bit is applied in the report unit, where ``overrun_report_enable``
qualifies ``overrun_take`` in the cycle after the beat's transfer, when
``overrun_valid`` is high. A write word accepted in cycle p gives the
configuration write in p + 1, and the register holds the new value from
p + 2. A beat sent in cycle p therefore meets the old value and a beat sent
in p + 1 or later meets the new one. This lies within the window that the
interface specification (KV fills) gives a CTRL write, which ends with the
data report of a following CTRL read. In the top bench the last word of the
data report of a CTRL read sent in the cycle after the write's word transfers
6 cycles after the write's word.
