Interface of kvc_top
====================

The engine has one clock, ``clk``, and one reset, ``rst_n``. Every port is
synchronous to the rising edge of ``clk``. A transfer on a valid/ready
channel takes place at a rising edge at which both valid and ready are high.
Slot ``s`` (0 to 255) is held in bank ``s[1:0]`` at local slot ``s[7:2]``.
A slot holds eight 256-bit beats, numbered 0 to 7.

Byte parity is even: bit ``i`` of a parity bus is the exclusive OR of bits
``8i+7`` to ``8i`` of its data bus. The SRAM holds no parity, so parity on
read data is generated from the stored beat, and a beat written with a
parity error reads back with good parity.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 1.0 GHz in mission mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - ``att_req_valid[j]``
     - in
     - 4
     - attention read request on lane ``j``
   * - ``att_req_ready[j]``
     - out
     - 4
     - lane ``j`` accepts a request
   * - ``att_req_slot[8j+7:8j]``
     - in
     - 32
     - slot of the request on lane ``j``; bits 1:0 are ignored and taken as
       ``j``
   * - ``att_req_beat[3j+2:3j]``
     - in
     - 12
     - beat of the request on lane ``j``
   * - ``att_rsp_valid[j]``
     - out
     - 4
     - read data on lane ``j``
   * - ``att_rsp_ready[j]``
     - in
     - 4
     - the core accepts read data on lane ``j``
   * - ``att_rsp_data[256j+255:256j]``
     - out
     - 1024
     - read data of lane ``j``
   * - ``att_rsp_par[32j+31:32j]``
     - out
     - 128
     - byte parity of ``att_rsp_data`` of lane ``j``
   * - ``fill_valid``
     - in
     - 1
     - a fill beat, sent only against a credit
   * - ``fill_slot``
     - in
     - 8
     - slot of the fill beat
   * - ``fill_beat``
     - in
     - 3
     - beat of the fill beat
   * - ``fill_data``
     - in
     - 256
     - fill data
   * - ``fill_par``
     - in
     - 32
     - byte parity of ``fill_data``
   * - ``fill_credit``
     - out
     - 1
     - one fill credit returned, for one cycle
   * - ``fill_credit_reset``
     - out
     - 1
     - the engine is in reset and the fill source clears its credit count
   * - ``pkt_in_valid``
     - in
     - 1
     - packet word valid
   * - ``pkt_in_ready``
     - out
     - 1
     - the engine accepts a packet word
   * - ``pkt_in_sop``
     - in
     - 1
     - first word of a packet
   * - ``pkt_in_data``
     - in
     - 64
     - packet word
   * - ``pkt_out_valid``
     - out
     - 1
     - report word valid
   * - ``pkt_out_ready``
     - in
     - 1
     - the receiver accepts a report word
   * - ``pkt_out_sop``
     - out
     - 1
     - first word of a report
   * - ``pkt_out_data``
     - out
     - 32
     - report word
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in[19:0]``
     - in
     - 20
     - scan chain inputs; chains ``4b`` to ``4b+3`` run in ``u_bank<b>``,
       chains 16 to 19 in the top level
   * - ``scan_out[19:0]``
     - out
     - 20
     - scan chain outputs, low in the RTL until the chains are stitched

Attention reads
---------------

Lane ``j`` reads bank ``j``. A request names a slot and a beat, and returns
exactly one 256-bit beat with its parity on the same lane. The slot's two low
bits name the bank, so on lane ``j`` they must equal ``j``; the lane does not
read them. Returns on a lane
come in request order. A lane accepts a request in every cycle while it has
room, and returns one beat in every cycle while ``att_rsp_ready`` is high.

Without contention the data transfer follows the request transfer by at most
10 cycles (the specification's read bound). Contention is any of these: a
pending move or fill of the same beat, an accept in decode, from the edge
after its first word until its release, whose destination window holds the
slot, a move write into the same sub-bank in the cycle of the read, a move
read of the same bank that was refused once and comes back, a fill of the
same bank that has waited 3 cycles, or a lane whose return path is stalled.

Outcome of a read. A read returns the content that its beat has at one cycle
between its request transfer and its data transfer. Every move and every fill
writes a beat as a whole. In addition:

* A read whose request transfers after the last word of an accept returns
  the beat as written by that accept's moves, where the beat is a
  destination of that accept.
* A read whose request transfers after a fill beat returns that fill's data
  or later content.
* A read leaves the hazard stage only with a reserved entry of its bank's
  return skid buffer, so a read that has passed the hazard stage never waits
  for the return path before it reads the SRAM. It can still wait behind
  earlier reads of its lane and behind moves of its bank, so a read whose
  request transfers before an accept's first word may return the content
  from before or after that accept's moves.
* A read that meets a move or an accept in any other order may return the
  content from before or after it. This includes a read whose request
  transfers in the cycle of an accept's first or last word.

A read of a slot that is free, or that an accept has freed before its free
report, returns whatever the slot holds.

Requests that meet in a bank. Attention reads, moves and fills of one bank
share its SRAM, which does at most one read and one write in a cycle. The
order in which the bank serves them is free within the bounds below. It
changes when a read returns, and which of the contents that the rules above
allow it returns, but nothing else. The bounds are:

* A move reads each beat of its source within 8 cycles of the first time
  the engine sends that beat to the bank, whatever the reads of every lane.
  A read that the bank refuses is sent again 4 cycles later and is then
  always granted, and nothing withdraws a beat once it is sent, also in a
  chain of compaction in place. A path finishes while every lane reads in
  every cycle, and so does an accept that waits for fill beats under such
  reads (KV fills).
* A read that waits for no pending move or fill of its beat and for no
  accept in decode, behind earlier reads of its lane that wait for none of
  these either, on a lane whose ``att_rsp_ready`` stays high, transfers its
  data within 8n + 14 cycles of its request, where n is the number of
  earlier reads of its lane whose data has not transferred, and within 10
  cycles when n is 0. Moves and fills of its bank can hold it at the head of
  the bank's request buffer for up to 7 cycles in all.

KV fills
--------

The fill source holds four credits after reset and spends one on each beat
that it sends. The engine returns a credit with a one-cycle ``fill_credit``
pulse for each beat that leaves its fill queue. While the engine is in reset,
``fill_credit_reset`` is high and no fill beat is accepted; the source then
sets its count to zero. After reset ends, the engine returns the four credits
one in each cycle, starting within four cycles of the release of
``fill_credit_reset``. A beat may spend the credit of a ``fill_credit`` pulse
in the pulse's own cycle. A fill beat sent without a credit is dropped with an
error report (code 7) while CTRL bit 1 is set, as it is after reset. Release
1.4 adds this bit. While it is clear, such a beat is dropped without a report
and leaves no report waiting, and an overrun report that already waits when
the bit is cleared is still sent. Earlier releases have no bit 1 and report
every such beat, within the rule for waiting reports (Packets out).

A CTRL write reaches these beats within a window, because the write and the
beats arrive on different ports. Beats sent up to the cycle in which the
write's word is accepted follow the old value of bit 1. Beats sent after the
data report of a CTRL read that follows the write follow the new value. For
a beat sent between the two, either outcome is allowed.

A fill beat is written into its slot and beat, in the order of arrival within
one bank. A fill of a beat that is the destination of a pending move waits
until that move has written the beat, so the fill wins. A fill that
arrives after an accept's last word, of a slot in the 64 slots from that
accept's ``base_dst``, also waits until the accept has marked its
destinations. Fills sustain one beat per cycle into one bank when no move
writes that bank and no read of that bank uses the sub-bank of the fill beat
(bit 0 of its beat index). A fill beat waits while a move writes its bank or
a read uses its sub-bank, but once it has waited 3 cycles at the head of its
bank's fill queue it holds the attention reads of that bank for a cycle and
is written. So while no move writes its bank a fill beat at the head waits
at most 4 cycles, and a lane that reads one sub-bank of its bank in every
cycle leaves the fill beats of that sub-bank one cycle in 4 and has 3 of its
reads served in 4 cycles. A move write into the bank during the wait adds
at most 2 cycles, and only the moves of accepts before the fill write it. A
later beat of a bank that finds the bank's four fill entries taken waits
for one of them, and an accept whose last word follows a waiting fill beat
waits for it (Accept). Fill beats leave one fill queue in arrival order, so a
beat that waits there, for a pending move, an accept's destinations or its
bank's fill entries, holds every later beat of every bank. A fill beat that
transfers in the same cycle as an accept's last word counts as arriving
before the accept, so the accept's moves see it.

Packets in
----------

``pkt_in`` carries packets of one to three 64-bit words. The first word has
``pkt_in_sop`` high and holds the type in bits 63:60. A word with
``pkt_in_sop`` low that arrives where a first word is expected is dropped
silently. A first word that arrives before a packet is complete ends the
partial packet, which is dropped with an error report (code 3), and starts a
new one. An unknown type is dropped with an error report (code 4), together
with the words that follow it up to the next first word.

.. list-table:: Packet types
   :header-rows: 1
   :widths: 14 8 78

   * - type
     - words
     - layout
   * - 1 accept
     - 3
     - word 0: bits 59:52 sequence, 51:44 window base ``base``, 43:36
       destination base ``base_dst``, others zero. Word 1: accept mask
       ``A[63:0]``. Word 2: draft mask ``D[63:0]``
   * - 2 allocate
     - 1
     - bits 59:52 sequence, 51:46 depth, 45:38 position
   * - 3 configuration write
     - 1
     - bits 59:52 register address, 31:0 data
   * - 4 configuration read
     - 1
     - bits 59:52 register address
   * - 5 slot read
     - 1
     - bits 51:44 slot

The engine accepts packet words while it has room. ``pkt_in_ready`` is low
from the last word of an accept until its destinations are marked allocated
and its end-of-path entry is written, or until it is refused, so the packet
after an accept is decoded only once the accept's destinations are allocated.
Bits that a layout does not name are ignored. A first word of an unknown type
that cuts an accept short gives the report of code 3 and then that of code 4.

Accept
~~~~~~

Bit ``i`` of a mask names window position ``i``, which is slot
``(base + i) mod 256``. The offset is ``(base_dst - base) mod 256``.

An accept is refused with an error report and changes nothing when its offset
is from 1 to 63 (code 1), or when ``A`` has a bit that ``D`` lacks (code 2).
Otherwise, with ``n`` the number of bits set in ``A``:

* Accepted position ``i`` has rank ``r(i)``, the number of accepted positions
  below ``i``. Its row moves from slot ``base + i`` to slot
  ``base_dst + r(i)`` (modulo 256). A position whose source equals its
  destination does not move.
* The destinations ``base_dst`` to ``base_dst + n - 1`` are marked allocated
  in the free bitmap, and their slot map entries become sequence ``seq``,
  depth 0, state committed, position ``r``.
* When every move of the accept has written its eight beats, the draft
  positions (bits of ``D``) that are not destinations are freed, and one free
  report is sent. An accept that moves nothing still sends its free report, in
  order with the others. The report counts every bit of its freed mask, while
  ``FREE_COUNT`` rises only by the slots that were allocated. The slots are
  free in the bitmap, and ``FREE_COUNT`` shows them, before the first word of
  the free report is sent.
* A refused accept gives one error report (code 1 when both checks fail) and
  no free report.

Accepts are carried out in arrival order. A later accept's move never reads a
slot before an earlier accept's move has written it, and never writes a slot
before an earlier accept's moves have read and written it. Fill beats that
arrived before an accept's last word are written before any of its moves
reads or writes.

The host must not name a slot that an earlier accept frees, as a source, a
destination or a draft position, before that accept's free report, and must
not fill such a slot. Slots are reused after the free report, through
allocation. An accept may name free slots as sources and destinations, and
its destinations are marked allocated.

Allocate
~~~~~~~~

The lowest free slot is marked allocated, its slot map entry becomes sequence,
depth and position from the packet with state draft, and an allocation report
names it. When no slot is free, the report has its fail bit set, its slot field is
zero and nothing changes.

Slot read
~~~~~~~~~

A slot report returns the slot map entry. Its state field reads free (0)
whenever the slot is free in the free bitmap; the other fields of a freed
slot keep their last values. Slot reads and slot map updates take effect in
packet order.

Packets out
-----------

``pkt_out`` carries reports of one to three 32-bit words, first word with
``pkt_out_sop`` high and the type in bits 31:28. The words of a report are
sent without other reports between them.

.. list-table:: Report types
   :header-rows: 1
   :widths: 14 8 78

   * - type
     - words
     - layout
   * - 1 free
     - 3
     - word 0: bits 27:20 sequence, 19:12 window base, 11:5 number of freed
       slots (0 to 64). Word 1: freed mask bits 31:0. Word 2: freed mask
       bits 63:32
   * - 2 allocation
     - 1
     - bits 27:20 sequence, 19:12 slot, 11 fail
   * - 3 error
     - 1
     - bits 27:24 code, 23:0 detail (table below)
   * - 4 configuration data
     - 2
     - word 0: bits 27:20 register address. Word 1: register value
   * - 5 slot
     - 2
     - word 0: bits 27:20 slot. Word 1: slot map entry

.. list-table:: Error codes
   :header-rows: 1
   :widths: 10 28 62

   * - code
     - cause
     - detail
   * - 1
     - accept offset from 1 to 63
     - 23:16 sequence, 15:8 base, 7:0 destination base
   * - 2
     - accept mask outside draft mask
     - 23:16 sequence, 15:8 base, 7:0 destination base
   * - 3
     - packet cut short by a first word
     - 3:0 type of the cut packet
   * - 4
     - unknown packet type
     - 3:0 type
   * - 5
     - parity error on a bank's write bus
     - 12 fill (1) or move (0), 11:10 bank, 9:4 local slot, 2:0 beat
   * - 6
     - configuration access to an unknown address
     - 7:0 address
   * - 7
     - fill beat without a credit
     - 10:3 slot, 2:0 beat

Reports are sent in the order of the events that cause them. Events of one
cycle are ordered free report, fill overrun, then the report of a packet.
An allocation, configuration or slot read waits while a free is being
applied, so its report falls wholly before or after the free report. A
parity error report is sent at the next report boundary. A parity or
overrun report waits until it is loaded into the two-word output buffer of
``pkt_out``. While a parity or overrun report waits, further errors of that
kind are counted (parity) or dropped (overrun) without a report. When
several banks see a parity error in one cycle, the lowest bank is reported.
The detail of code 3 is the type of the cut packet, which is always 1.

Slot map entry
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - owner sequence
   * - 23:18
     - depth
   * - 17:16
     - state: 0 free, 1 draft, 2 committed
   * - 15:8
     - position
   * - 7:0
     - zero; an entry never written since power-up reads arbitrary values
       in every field but the state

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - address
     - name
     - reset
     - function
   * - 0x00
     - CTRL
     - 0x3 (0x1 before release 1.4)
     - bit 0: send parity error reports. Bit 1: send fill overrun reports
       (release 1.4). Bits 31:2 read zero and are ignored on a write
   * - 0x01
     - FREE_COUNT
     - 256
     - read only: number of free slots
   * - 0x02
     - PARITY_ERRORS
     - 0
     - beats with a parity error, counted whatever CTRL says, saturating
       at 65535; a write of any value clears it
   * - 0x03
     - STATUS
     - 0
     - read only: bit 0 an accept is in decode, a descriptor is queued or a
       move is pending; bits 15:8 descriptor queue occupancy (0 to 128)

A read returns the register's value at one cycle between its word's
transfer and its data report. A write to a read-only register is ignored.
Any other address gives an error report (code 6), and a read of it returns
no data report.

A clear of PARITY_ERRORS reaches bad beats within a window, because a beat
is counted when its bank checks it and the write acts when it is decoded. A
bad beat whose parity report was sent before the clearing write's word is
cleared, one sent after the data report of a PARITY_ERRORS read that follows
the write is counted, and either outcome is allowed in between.

Reset
-----

``rst_n`` low asserts the reset at once through the synchronizer's
asynchronous clear; the logic sees a synchronous reset, pipelined to the
partitions. The minimum reset is 8 cycles of ``clk`` with ``rst_n`` low, which
covers the synchronizer, the reset pipeline and the clearing of every register
pipeline. A reset discards every request, fill, packet and move in flight and
the content of the free bitmap (every slot is free after reset), the
descriptor queue, the tables and the registers. SRAM content is kept but
undefined as to which in-flight writes completed, and the slot map is not
cleared.

While the logic behind a port is in reset, the port accepts nothing:
``att_req_ready`` and ``pkt_in_ready`` are low, fill beats are not accepted,
and ``att_rsp_valid`` and ``pkt_out_valid`` are low. A packet receiver that is
reset in the middle of a packet drops words until the next first word. After
release, every port is ready within 4 cycles, and the first request, fill
beat or packet word may be sent in the first cycle after ``fill_credit_reset``
falls.
