import argparse
import math
import sys
from collections import deque, namedtuple

# sizes
SLOTS = 256
BEATS = 8
BANKS = 4
WINDOW = 64
DATA_BITS = 256
PARITY_BITS = 32

ALL_SLOTS = (1 << SLOTS) - 1
DATA_MASK = (1 << DATA_BITS) - 1
PARITY_MASK = (1 << PARITY_BITS) - 1
PACKET_WORD_MASK = (1 << 64) - 1
WORD_MASK = (1 << 32) - 1

# packet types
PKT_ACCEPT = 1
PKT_ALLOC = 2
PKT_CFG_WRITE = 3
PKT_CFG_READ = 4
PKT_SLOT_READ = 5

PACKET_WORDS = {
    PKT_ACCEPT: 3,
    PKT_ALLOC: 1,
    PKT_CFG_WRITE: 1,
    PKT_CFG_READ: 1,
    PKT_SLOT_READ: 1,
}

# report types
RPT_FREE = 1
RPT_ALLOC = 2
RPT_ERROR = 3
RPT_CFG_DATA = 4
RPT_SLOT = 5

REPORT_WORDS = {
    RPT_FREE: 3,
    RPT_ALLOC: 1,
    RPT_ERROR: 1,
    RPT_CFG_DATA: 2,
    RPT_SLOT: 2,
}

# error codes
ERR_OFFSET = 1
ERR_MASK = 2
ERR_FRAMING = 3
ERR_TYPE = 4
ERR_PARITY = 5
ERR_ADDRESS = 6
ERR_FILL_OVERRUN = 7

# registers
REG_CTRL = 0x00
REG_FREE_COUNT = 0x01
REG_PARITY_ERRORS = 0x02
REG_STATUS = 0x03

# CTRL bits, each set at reset
CTRL_PARITY_REPORTS = 0x1
CTRL_OVERRUN_REPORTS = 0x2
PARITY_ERRORS_LIMIT = 65535

RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4")

# slot states
STATE_FREE = 0
STATE_DRAFT = 1
STATE_COMMITTED = 2

# owner, depth and position of a free slot are not defined
FREE_ENTRY_CARE = 0x000300FF


def _put(value, high, low):
    if value < 0 or value >> (high - low + 1):
        raise ValueError(f"{value:#x} does not fit in bits {high}:{low}")
    return value << low


def _get(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# slot addressing

def bank_of(slot):
    return slot & 3


def local_slot(slot):
    return slot >> 2


def slot_address(slot, beat):
    """Return (bank, sub_bank, row) that hold a beat."""
    return slot & 3, beat & 1, (slot >> 2) << 2 | beat >> 1


_BYTE_PARITY = [value.bit_count() & 1 for value in range(256)]


def parity(data):
    result = 0
    for byte, value in enumerate((data & DATA_MASK).to_bytes(PARITY_BITS, "little")):
        result |= _BYTE_PARITY[value] << byte
    return result


def pattern(tag, beat):
    """Test data: lane k of 32 bits holds tag, beat and k."""
    data = 0
    for lane in range(8):
        data |= ((tag & 0xFFFF) << 16 | (beat & 0xFF) << 8 | lane) << (32 * lane)
    return data


# accept arithmetic

def accept_offset(base, base_dst):
    return (base_dst - base) % SLOTS


def offset_refused(offset):
    return 1 <= offset < WINDOW


def check_accept(base, base_dst, accept, draft):
    """Return the error code that refuses an accept, or 0."""
    if offset_refused(accept_offset(base, base_dst)):
        return ERR_OFFSET
    if accept & ~draft:
        return ERR_MASK
    return 0


def positions(mask):
    return [i for i in range(WINDOW) if mask >> i & 1]


def rank(accept, position):
    return (accept & ((1 << position) - 1)).bit_count()


def ranks(accept):
    return {position: r for r, position in enumerate(positions(accept))}


def window_slot(base, position):
    return (base + position) % SLOTS


def destination_slots(base_dst, count):
    return [(base_dst + r) % SLOTS for r in range(count)]


def slots_mask(slots):
    mask = 0
    for slot in slots:
        mask |= 1 << slot
    return mask


def destination_mask(base_dst, count):
    """256-bit mask of the destinations of an accept with count accepted."""
    return slots_mask(destination_slots(base_dst, count))


def window_mask(base):
    """256-bit mask of the 64 slots from base (the hold window of a base_dst)."""
    return destination_mask(base, WINDOW)


def expected_moves(base, base_dst, accept):
    """Moves of an accept in rank order, as (source, destination)."""
    moves = []
    for r, position in enumerate(positions(accept)):
        source = window_slot(base, position)
        destination = (base_dst + r) % SLOTS
        if source != destination:
            moves.append((source, destination))
    return moves


def freed_mask(base, base_dst, accept, draft):
    """Window mask of the draft positions that are not destinations."""
    destinations = set(destination_slots(base_dst, accept.bit_count()))
    mask = 0
    for position in positions(draft):
        if window_slot(base, position) not in destinations:
            mask |= 1 << position
    return mask


def freed_count(base, base_dst, accept, draft):
    return freed_mask(base, base_dst, accept, draft).bit_count()


def freed_slots(base, mask):
    return [window_slot(base, position) for position in positions(mask)]


# slot map entry

def encode_entry(owner, depth, state, position):
    return (_put(owner, 31, 24) | _put(depth, 23, 18) | _put(state, 17, 16)
            | _put(position, 15, 8))


def decode_entry(word):
    return {
        "owner": _get(word, 31, 24),
        "depth": _get(word, 23, 18),
        "state": _get(word, 17, 16),
        "position": _get(word, 15, 8),
    }


# packets in

def encode_accept(sequence, base, base_dst, accept, draft):
    first = (_put(PKT_ACCEPT, 63, 60) | _put(sequence, 59, 52) | _put(base, 51, 44)
             | _put(base_dst, 43, 36))
    return [first, _put(accept, 63, 0), _put(draft, 63, 0)]


def encode_allocate(sequence, depth, position):
    return [_put(PKT_ALLOC, 63, 60) | _put(sequence, 59, 52) | _put(depth, 51, 46)
            | _put(position, 45, 38)]


def encode_config_write(address, data):
    return [_put(PKT_CFG_WRITE, 63, 60) | _put(address, 59, 52) | _put(data, 31, 0)]


def encode_config_read(address):
    return [_put(PKT_CFG_READ, 63, 60) | _put(address, 59, 52)]


def encode_slot_read(slot):
    return [_put(PKT_SLOT_READ, 63, 60) | _put(slot, 51, 44)]


def packet_type(word):
    return _get(word, 63, 60)


def decode_packet(words):
    first = words[0]
    kind = packet_type(first)
    if kind == PKT_ACCEPT:
        return {
            "type": kind,
            "sequence": _get(first, 59, 52),
            "base": _get(first, 51, 44),
            "base_dst": _get(first, 43, 36),
            "accept": words[1] & PACKET_WORD_MASK,
            "draft": words[2] & PACKET_WORD_MASK,
        }
    if kind == PKT_ALLOC:
        return {
            "type": kind,
            "sequence": _get(first, 59, 52),
            "depth": _get(first, 51, 46),
            "position": _get(first, 45, 38),
        }
    if kind == PKT_CFG_WRITE:
        return {"type": kind, "address": _get(first, 59, 52), "data": _get(first, 31, 0)}
    if kind == PKT_CFG_READ:
        return {"type": kind, "address": _get(first, 59, 52)}
    if kind == PKT_SLOT_READ:
        return {"type": kind, "slot": _get(first, 51, 44)}
    return {"type": kind}


# reports out

def report_type(word):
    return _get(word, 31, 28)


def encode_free_report(sequence, base, count, mask):
    first = (_put(RPT_FREE, 31, 28) | _put(sequence, 27, 20) | _put(base, 19, 12)
             | _put(count, 11, 5))
    return [first, mask & WORD_MASK, mask >> 32 & WORD_MASK]


def encode_allocation_report(sequence, slot, fail):
    return [_put(RPT_ALLOC, 31, 28) | _put(sequence, 27, 20) | _put(slot, 19, 12)
            | _put(int(fail), 11, 11)]


def encode_error_report(code, detail):
    return [_put(RPT_ERROR, 31, 28) | _put(code, 27, 24) | _put(detail, 23, 0)]


def accept_error_detail(sequence, base, base_dst):
    return _put(sequence, 23, 16) | _put(base, 15, 8) | _put(base_dst, 7, 0)


def type_error_detail(kind):
    return _put(kind, 3, 0)


def parity_error_detail(fill, slot, beat):
    return (_put(int(fill), 12, 12) | _put(bank_of(slot), 11, 10)
            | _put(local_slot(slot), 9, 4) | _put(beat, 2, 0))


def address_error_detail(address):
    return _put(address, 7, 0)


def overrun_error_detail(slot, beat):
    return _put(slot, 10, 3) | _put(beat, 2, 0)


def encode_config_data(address, value):
    return [_put(RPT_CFG_DATA, 31, 28) | _put(address, 27, 20), value & WORD_MASK]


def encode_slot_report(slot, entry):
    return [_put(RPT_SLOT, 31, 28) | _put(slot, 27, 20), entry & WORD_MASK]


def decode_report(words):
    first = words[0]
    kind = report_type(first)
    if kind == RPT_FREE:
        return {
            "type": kind,
            "sequence": _get(first, 27, 20),
            "base": _get(first, 19, 12),
            "count": _get(first, 11, 5),
            "mask": words[1] | words[2] << 32,
        }
    if kind == RPT_ALLOC:
        return {
            "type": kind,
            "sequence": _get(first, 27, 20),
            "slot": _get(first, 19, 12),
            "fail": _get(first, 11, 11),
        }
    if kind == RPT_ERROR:
        report = {"type": kind, "code": _get(first, 27, 24), "detail": _get(first, 23, 0)}
        code, detail = report["code"], report["detail"]
        if code in (ERR_OFFSET, ERR_MASK):
            report.update(sequence=_get(detail, 23, 16), base=_get(detail, 15, 8),
                          base_dst=_get(detail, 7, 0))
        elif code in (ERR_FRAMING, ERR_TYPE):
            report.update(packet_type=_get(detail, 3, 0))
        elif code == ERR_PARITY:
            report.update(fill=_get(detail, 12, 12), bank=_get(detail, 11, 10),
                          local_slot=_get(detail, 9, 4), beat=_get(detail, 2, 0))
            report["slot"] = report["local_slot"] << 2 | report["bank"]
        elif code == ERR_ADDRESS:
            report.update(address=_get(detail, 7, 0))
        elif code == ERR_FILL_OVERRUN:
            report.update(slot=_get(detail, 10, 3), beat=_get(detail, 2, 0))
        return report
    if kind == RPT_CFG_DATA:
        return {"type": kind, "address": _get(first, 27, 20), "value": words[1]}
    if kind == RPT_SLOT:
        report = {"type": kind, "slot": _get(first, 27, 20), "entry": words[1]}
        report.update(decode_entry(words[1]))
        return report
    return {"type": kind}


class Report(list):
    """Report words with a compare mask per word and a kind (free, parity, other).

    Free reports and parity reports may leave the engine later than the
    model lists them, so a bench compares each kind as its own stream.
    """

    def __init__(self, words, kind="other", care=None):
        super().__init__(words)
        self.kind = kind
        self.care = list(care) if care is not None else [WORD_MASK] * len(words)

    def matches(self, words):
        if len(words) != len(self):
            return False
        return all((got ^ want) & care == 0 for got, want, care in zip(words, self, self.care))


class Accept:
    def __init__(self, time, sequence, base, base_dst, accept, draft):
        self.time = time
        self.sequence = sequence
        self.base = base
        self.base_dst = base_dst
        self.accept = accept
        self.draft = draft
        self.moves = expected_moves(base, base_dst, accept)
        self.destinations = destination_slots(base_dst, accept.bit_count())
        self.freed = freed_mask(base, base_dst, accept, draft)

    def report(self):
        words = encode_free_report(self.sequence, self.base, self.freed.bit_count(), self.freed)
        return Report(words, kind="free")


class Model:
    """The engine of one release, by default 1.4. Releases before 1.4 have no CTRL bit 1."""

    def __init__(self, defer_frees=False, release="1.4"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.ctrl_bits = CTRL_PARITY_REPORTS
        if release == "1.4":
            self.ctrl_bits |= CTRL_OVERRUN_REPORTS
        self.defer_frees = defer_frees
        self.defer_overruns = False
        self.ram = {}
        self.history = {}
        self.time = 0
        self.slot_map = [None] * SLOTS
        self.accepts = []
        self.pending = deque()
        self.reset()

    def reset(self):
        self.allocated = 0
        self.ctrl = self.ctrl_bits
        self.parity_errors = 0
        self.partial = []
        self.pending.clear()
        self.overrun_waiting = None

    # state views

    @property
    def free_count(self):
        return SLOTS - self.allocated.bit_count()

    def is_free(self, slot):
        return not self.allocated >> slot & 1

    def entry(self, slot):
        """Slot map entry as a slot report returns it."""
        stored = self.slot_map[slot] or 0
        if self.is_free(slot):
            return stored & ~encode_entry(0, 0, 3, 0)
        return stored

    # sram image

    def _write(self, slot, beat, data):
        self.ram[slot, beat] = data
        self.history.setdefault((slot, beat), []).append((self.time, data))

    def read(self, slot, beat):
        """Current (data, parity) of a beat, (None, None) if never written."""
        data = self.ram.get((slot, beat))
        if data is None:
            return None, None
        return data, parity(data)

    def read_slot(self, slot):
        return [self.ram.get((slot, beat)) for beat in range(BEATS)]

    def value_at(self, slot, beat, time):
        value = None
        for stamp, data in self.history.get((slot, beat), []):
            if stamp > time:
                break
            value = data
        return value

    def values_between(self, slot, beat, start, end):
        """Contents a beat had at any time from start to end (model times)."""
        values = {self.value_at(slot, beat, start)}
        for stamp, data in self.history.get((slot, beat), []):
            if start < stamp <= end:
                values.add(data)
        return values

    def possible_values(self, slot, beat, index=-1):
        """Contents before and after an accept (default the last one) of a beat."""
        time = self.accepts[index].time
        return {self.value_at(slot, beat, time - 1), self.value_at(slot, beat, time)}

    # fills

    def fill(self, slot, beat, data, par=None):
        data &= DATA_MASK
        if par is None:
            par = parity(data)
        self.time += 1
        self._write(slot, beat, data)
        if par & PARITY_MASK == parity(data):
            return None
        self.parity_errors = min(self.parity_errors + 1, PARITY_ERRORS_LIMIT)
        if not self.ctrl & CTRL_PARITY_REPORTS:
            return None
        detail = parity_error_detail(True, slot, beat)
        return Report(encode_error_report(ERR_PARITY, detail), kind="parity")

    def fill_slot(self, slot, tag):
        for beat in range(BEATS):
            self.fill(slot, beat, pattern(tag, beat))

    def overrun(self, slot, beat):
        """Error report of a fill beat sent without a credit; nothing is written.

        One overrun report waits at a time, and an overrun meanwhile is
        dropped without a report. With defer_overruns the report waits until
        send_overrun, as it does behind a stalled pkt_out.
        """
        if self.overrun_waiting is not None:
            return None
        if self.ctrl_bits & CTRL_OVERRUN_REPORTS and not self.ctrl & CTRL_OVERRUN_REPORTS:
            return None
        detail = overrun_error_detail(slot, beat)
        self.overrun_waiting = Report(encode_error_report(ERR_FILL_OVERRUN, detail))
        if self.defer_overruns:
            return None
        return self.send_overrun()

    def send_overrun(self):
        """Send the overrun report that waits, whatever CTRL says now."""
        report, self.overrun_waiting = self.overrun_waiting, None
        return report

    # packets

    def packet(self, words):
        reports = []
        for index, word in enumerate(words):
            reports += self.word(word, index == 0)
        return reports

    def word(self, data, sop):
        data &= PACKET_WORD_MASK
        reports = []
        if not sop:
            if not self.partial:
                return reports
            self.partial.append(data)
            if len(self.partial) == PACKET_WORDS[packet_type(self.partial[0])]:
                words, self.partial = self.partial, []
                reports += self._decode(words)
            return reports

        if self.partial:
            cut = packet_type(self.partial[0])
            self.partial = []
            reports.append(Report(encode_error_report(ERR_FRAMING, type_error_detail(cut))))
        kind = packet_type(data)
        if kind not in PACKET_WORDS:
            reports.append(Report(encode_error_report(ERR_TYPE, type_error_detail(kind))))
            return reports
        self.partial = [data]
        if PACKET_WORDS[kind] == 1:
            self.partial = []
            reports += self._decode([data])
        return reports

    def _decode(self, words):
        fields = decode_packet(words)
        kind = fields.pop("type")
        if kind == PKT_ACCEPT:
            return self._accept(**fields)
        if kind == PKT_ALLOC:
            return self._allocate(**fields)
        if kind == PKT_CFG_WRITE:
            return self._config_write(**fields)
        if kind == PKT_CFG_READ:
            return self._config_read(**fields)
        return self._slot_read(**fields)

    def _accept(self, sequence, base, base_dst, accept, draft):
        code = check_accept(base, base_dst, accept, draft)
        if code:
            detail = accept_error_detail(sequence, base, base_dst)
            return [Report(encode_error_report(code, detail))]

        self.time += 1
        record = Accept(self.time, sequence, base, base_dst, accept, draft)
        for source, destination in record.moves:
            for beat in range(BEATS):
                self._write(destination, beat, self.ram.get((source, beat)))
        for r, destination in enumerate(record.destinations):
            self.allocated |= 1 << destination
            self.slot_map[destination] = encode_entry(sequence, 0, STATE_COMMITTED, r)
        self.accepts.append(record)
        self.pending.append(record)
        if self.defer_frees:
            return []
        return self.retire_all()

    def retire(self):
        """Free the slots of the oldest pending accept and return its free report."""
        if not self.pending:
            return None
        record = self.pending.popleft()
        self.allocated &= ~slots_mask(freed_slots(record.base, record.freed))
        return record.report()

    def retire_all(self):
        reports = []
        while self.pending:
            reports.append(self.retire())
        return reports

    def _allocate(self, sequence, depth, position):
        free = ~self.allocated & ALL_SLOTS
        if not free:
            return [Report(encode_allocation_report(sequence, 0, True))]
        slot = (free & -free).bit_length() - 1
        self.allocated |= 1 << slot
        self.slot_map[slot] = encode_entry(sequence, depth, STATE_DRAFT, position)
        return [Report(encode_allocation_report(sequence, slot, False))]

    def register(self, address):
        """Register value, or None for an unknown address."""
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_FREE_COUNT:
            return self.free_count
        if address == REG_PARITY_ERRORS:
            return self.parity_errors
        if address == REG_STATUS:
            return int(any(record.moves for record in self.pending))
        return None

    def _config_write(self, address, data):
        if address == REG_CTRL:
            self.ctrl = data & self.ctrl_bits
        elif address == REG_PARITY_ERRORS:
            self.parity_errors = 0
        elif address not in (REG_FREE_COUNT, REG_STATUS):
            return [Report(encode_error_report(ERR_ADDRESS, address_error_detail(address)))]
        return []

    def _config_read(self, address):
        value = self.register(address)
        if value is None:
            return [Report(encode_error_report(ERR_ADDRESS, address_error_detail(address)))]
        care = 0 if address == REG_STATUS else WORD_MASK
        return [Report(encode_config_data(address, value), care=[WORD_MASK, care])]

    def _slot_read(self, slot):
        care = FREE_ENTRY_CARE if self.is_free(slot) else WORD_MASK
        return [Report(encode_slot_report(slot, self.entry(slot)), care=[WORD_MASK, care])]


# bank arbitration

# a move read is aged from age 4; in release 1.1 the fill head is urgent once it
# has waited FILL_LIMIT cycles
AGE_AGED = 4
AGE_MAX = 15
FILL_LIMIT = 3
REISSUE_CYCLES = 4
READ_EDGE = 2
WAIT_CAP = 48

Grants = namedtuple("Grants", ["att", "move_read", "fill"])


class BankArbiter:
    """Grants of one bank in one cycle of release 1.0 or 1.1.

    Sub-banks are 0 and 1. The move read's age is the registered age of its
    command, and fill_wait is the count of cycles that the fill head has
    waited (release 1.1 only).
    """

    def __init__(self, release="1.1"):
        if release not in ("1.0", "1.1"):
            raise ValueError(f"unknown release {release}")
        self.release = release

    def aged(self, move_read_valid, move_read_age):
        return move_read_valid and move_read_age >= AGE_AGED

    def fill_first(self, fill_valid, fill_sub_bank, fill_wait, move_read_valid, move_read_sub_bank,
                   move_write_valid):
        if self.release == "1.0":
            return False
        return (fill_valid and fill_wait >= FILL_LIMIT and not move_write_valid
                and not (move_read_valid and move_read_sub_bank == fill_sub_bank))

    def grants(self, att_valid=False, att_sub_bank=0, move_read_valid=False, move_read_sub_bank=0,
               move_read_age=0, move_write_valid=False, move_write_sub_bank=0, fill_valid=False,
               fill_sub_bank=0, fill_wait=0):
        aged = self.aged(move_read_valid, move_read_age)
        first = self.fill_first(fill_valid, fill_sub_bank, fill_wait, move_read_valid,
                                move_read_sub_bank, move_write_valid)
        att = (att_valid and not aged and not first
               and not (move_write_valid and move_write_sub_bank == att_sub_bank))
        move_read = (move_read_valid and not att
                     and not (move_write_valid and move_write_sub_bank == move_read_sub_bank))
        read_sub_bank = att_sub_bank if att else move_read_sub_bank
        fill = (fill_valid and not move_write_valid
                and not ((att or move_read) and read_sub_bank == fill_sub_bank))
        return Grants(att, move_read, fill)

    def next_fill_wait(self, fill_valid, fill_grant, fill_wait):
        if not fill_valid or fill_grant:
            return 0
        return min(fill_wait + 1, FILL_LIMIT)


# bounds of one bank by exhaustive search over its inputs. In a cycle of
# parity p a move read uses sub-bank p and a move write the other one. A
# refused move read comes back REISSUE_CYCLES later with its age advanced, and
# no new move read meets it. Attention heads, fill heads, new move reads and
# move writes are free. A count that reaches WAIT_CAP is taken as unbounded.

_Bank = namedtuple("_Bank", ["parity", "refused", "att", "fill", "fill_wait", "count", "ahead"])
_Inputs = namedtuple("_Inputs", ["att", "read", "write", "fill"])


def _bank_cycles(arbiter, state, move_writes=True, marks=(False,), head_present=False):
    """Yield (next state, grants, inputs) for every input of one cycle.

    A move read is (age, marked), and a marked read keeps its mark when it
    comes back.
    """
    parity = state.parity
    heads = [state.att] if state.att is not None else [0, 1] if head_present else [None, 0, 1]
    fills = [state.fill] if state.fill is not None else [None, 0, 1]
    back = state.refused[-1]
    if back is not None:
        reads = [(min(back[0] + REISSUE_CYCLES, AGE_MAX), back[1])]
    else:
        reads = [None] + [(0, mark) for mark in marks]
    writes = [False, True] if move_writes else [False]
    for att in heads:
        for fill in fills:
            fill_wait = state.fill_wait if fill is not None else 0
            for read in reads:
                for write in writes:
                    grants = arbiter.grants(
                        att_valid=att is not None, att_sub_bank=att or 0,
                        move_read_valid=read is not None, move_read_sub_bank=parity,
                        move_read_age=read[0] if read else 0,
                        move_write_valid=write, move_write_sub_bank=1 - parity,
                        fill_valid=fill is not None, fill_sub_bank=fill or 0, fill_wait=fill_wait)
                    refused = read if read is not None and not grants.move_read else None
                    following = state._replace(
                        parity=1 - parity,
                        refused=(refused,) + state.refused[:-1],
                        att=None if grants.att else att,
                        fill=None if grants.fill else fill,
                        fill_wait=arbiter.next_fill_wait(fill is not None, grants.fill, fill_wait))
                    yield following, grants, _Inputs(att, read, write, fill)


def _search(step, ahead=0):
    """Largest count over the reachable states, math.inf once it reaches WAIT_CAP."""
    start = [_Bank(parity, (None,) * REISSUE_CYCLES, None, None, 0, 0, ahead) for parity in (0, 1)]
    seen = set(start)
    work = list(start)
    worst = 0
    while work:
        for following in step(work.pop()):
            if following.count >= WAIT_CAP:
                return math.inf
            worst = max(worst, following.count)
            if following not in seen:
                seen.add(following)
                work.append(following)
    return worst


def head_wait(arbiter):
    """Worst count of cycles that the head of the request buffer waits."""
    def step(state):
        for following, grants, inputs in _bank_cycles(arbiter, state):
            waited = inputs.att is not None and not grants.att
            yield following._replace(count=state.count + 1 if waited else 0)
    return _search(step)


def request_wait(arbiter, ahead):
    """Worst count of cycles that a request which finds `ahead` requests in the buffer waits."""
    def step(state):
        waiting = state.ahead >= 0
        for following, grants, _ in _bank_cycles(arbiter, state, head_present=waiting):
            if not waiting:
                yield following
                yield following._replace(count=0, ahead=ahead)
            elif grants.att and state.ahead == 0:
                yield following._replace(count=0, ahead=-1)
            else:
                yield following._replace(count=state.count + 1, ahead=state.ahead - int(grants.att))
    return _search(step, ahead=-1)


def fill_head_wait(arbiter, write_cost=None):
    """Worst count of cycles that the fill head waits while no move writes its bank.

    With write_cost, move writes are free and each cycle of a move write takes
    write_cost off the count, so that a finite result bounds the wait at that
    result plus write_cost for each move write.
    """
    def step(state):
        for following, grants, inputs in _bank_cycles(arbiter, state,
                                                      move_writes=write_cost is not None):
            count = 0
            if inputs.fill is not None and not grants.fill:
                count = max(-WAIT_CAP, state.count + 1 - (write_cost if inputs.write else 0))
            yield following._replace(count=count)
    return _search(step)


def move_wait(arbiter):
    """Worst wait of a move beat from its first issue to the edge at which its read is sampled.

    One new move read is marked at a time, and the count is its refusals.
    """
    def step(state):
        marked = any(entry is not None and entry[1] for entry in state.refused)
        marks = (False,) if marked else (False, True)
        for following, grants, inputs in _bank_cycles(arbiter, state, marks=marks):
            count = state.count
            if inputs.read is not None and inputs.read[1]:
                count = 0 if grants.move_read else count + 1
            yield following._replace(count=count)
    refusals = _search(step)
    return READ_EDGE + REISSUE_CYCLES * refusals


# case files

CASE_FORMAT = """\
case file, one command a line, numbers in Python syntax, # starts a comment:
  word SOP DATA                    one pkt_in word, SOP 0 or 1
  packet DATA [DATA ...]           packet words, the first with sop
  accept SEQ BASE BASE_DST A D     accept packet
  allocate SEQ DEPTH POSITION      allocate packet
  write ADDRESS DATA               configuration write packet
  config ADDRESS                   configuration read packet
  slot SLOT                        slot read packet
  fill SLOT BEAT DATA [PAR]        fill beat, PAR defaults to good parity
  fillslot SLOT TAG                fill eight beats with the test pattern
  overrun SLOT BEAT                fill beat sent without a credit
  read SLOT BEAT                   attention read of the current image
  defer on|off                     hold free reports until retire
  retire [all]                     free the oldest (or every) pending accept
  reset                            engine reset
output, one line each:
  report WORD ...                  hex words, WORD/CARE where bits are unchecked
  data SLOT BEAT DATA PAR          hex, x for a beat never written"""


def format_report(report):
    words = []
    for word, care in zip(report, report.care):
        text = f"{word:08x}"
        if care != WORD_MASK:
            text += f"/{care:08x}"
        words.append(text)
    return "report " + " ".join(words)


def format_read(slot, beat, data, par):
    if data is None:
        return f"data {slot} {beat} x x"
    return f"data {slot} {beat} {data:064x} {par:08x}"


def run_case(lines, model=None):
    model = model or Model()
    output = []
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        command, arguments = fields[0], fields[1:]
        values = [int(value, 0) for value in arguments if value not in ("on", "off", "all")]
        reports = []
        if command == "word":
            reports = model.word(values[1], bool(values[0]))
        elif command == "packet":
            reports = model.packet(values)
        elif command == "accept":
            reports = model.packet(encode_accept(*values))
        elif command == "allocate":
            reports = model.packet(encode_allocate(*values))
        elif command == "write":
            reports = model.packet(encode_config_write(*values))
        elif command == "config":
            reports = model.packet(encode_config_read(*values))
        elif command == "slot":
            reports = model.packet(encode_slot_read(*values))
        elif command == "fill":
            reports = [model.fill(*values)]
        elif command == "fillslot":
            model.fill_slot(*values)
        elif command == "overrun":
            reports = [model.overrun(*values)]
        elif command == "read":
            output.append(format_read(*values, *model.read(*values)))
        elif command == "defer":
            model.defer_frees = arguments == ["on"]
            if not model.defer_frees:
                reports = model.retire_all()
        elif command == "retire":
            reports = model.retire_all() if arguments == ["all"] else [model.retire()]
        elif command == "reset":
            model.reset()
        else:
            raise ValueError(f"line {number}: unknown command {command}")
        output += [format_report(report) for report in reports if report is not None]
    return output


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="kvc_model.py",
        usage="python3 model/kvc_model.py CASEFILE",
        description="Print the reports and read data that the engine gives for a case file.",
        epilog=CASE_FORMAT,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("casefile")
    arguments = parser.parse_args(argv)
    with open(arguments.casefile) as handle:
        for line in run_case(handle):
            print(line)


if __name__ == "__main__":
    sys.exit(main())
