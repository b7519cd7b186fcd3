import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import kvc_model as kvc  # noqa: E402

FULL = (1 << 64) - 1


def allocate(model, sequence, count, depth=1):
    slots = []
    for position in range(count):
        report = model.packet(kvc.encode_allocate(sequence, depth, position))[0]
        slots.append(kvc.decode_report(report)["slot"])
    return slots


def config(model, address):
    reports = model.packet(kvc.encode_config_read(address))
    assert len(reports) == 1
    return reports[0][1]


def slot_entry(model, slot):
    report = model.packet(kvc.encode_slot_read(slot))[0]
    return kvc.decode_report(report)


def mask_of(positions):
    mask = 0
    for position in positions:
        mask |= 1 << position
    return mask


def image(model):
    return {(slot, beat): data for slot in range(256)
            for beat, data in enumerate(model.read_slot(slot))}


def review_model():
    model = kvc.Model()
    assert allocate(model, 1, 64) == list(range(64))
    assert allocate(model, 2, 64) == list(range(64, 128))
    for slot in range(64, 128):
        model.fill_slot(slot, slot)
    return model


def wrapped_model(base=240):
    model = kvc.Model()
    allocate(model, 2, 256)
    for quarter in (64, 128, 192):
        start = (base + quarter) % 256
        reports = model.packet(kvc.encode_accept(2, start, start, 0, FULL))
        assert kvc.decode_report(reports[0])["count"] == 64
    assert model.free_count == 192
    for position in range(64):
        slot = (base + position) % 256
        assert not model.is_free(slot)
        model.fill_slot(slot, 0x1000 + position)
    return model


# parity and addressing

def test_parity():
    assert kvc.parity(0) == 0
    assert kvc.parity(0x01) == 0x1
    assert kvc.parity(0xFF) == 0
    assert kvc.parity(0x0100) == 0x2
    assert kvc.parity(0x07 << 248) == 1 << 31
    assert kvc.parity(kvc.DATA_MASK) == 0


def test_slot_address():
    assert kvc.slot_address(0x9D, 5) == (1, 1, 0x27 << 2 | 2)
    assert kvc.slot_address(0, 0) == (0, 0, 0)
    assert kvc.slot_address(255, 7) == (3, 1, 255)


# word encoding

def test_packet_words():
    assert kvc.encode_accept(0x12, 0x40, 0x00, 0xF, 0xFF) == [0x1124000000000000, 0xF, 0xFF]
    assert kvc.encode_allocate(0x12, 0x3F, 0xAB) == [0x212FEAC000000000]
    assert kvc.encode_config_write(0x02, 0xDEADBEEF) == [0x30200000DEADBEEF]
    assert kvc.encode_config_read(0x03) == [0x4030000000000000]
    assert kvc.encode_slot_read(0xC5) == [0x500C500000000000]
    with pytest.raises(ValueError):
        kvc.encode_allocate(1, 64, 0)


def test_packet_decode():
    fields = kvc.decode_packet(kvc.encode_accept(7, 250, 4, 0x30, 0x3F))
    assert fields == {"type": 1, "sequence": 7, "base": 250, "base_dst": 4,
                      "accept": 0x30, "draft": 0x3F}
    assert kvc.decode_packet(kvc.encode_allocate(9, 5, 200)) == {
        "type": 2, "sequence": 9, "depth": 5, "position": 200}
    assert kvc.decode_packet(kvc.encode_slot_read(17)) == {"type": 5, "slot": 17}


def test_report_words():
    assert kvc.encode_free_report(2, 64, 60, FULL & ~0xF) == [0x10240780, 0xFFFFFFF0, 0xFFFFFFFF]
    assert kvc.encode_allocation_report(3, 0x81, False) == [0x20381000]
    assert kvc.encode_allocation_report(3, 0, True) == [0x20300800]
    assert kvc.encode_error_report(1, kvc.accept_error_detail(9, 240, 248)) == [0x3109F0F8]
    assert kvc.parity_error_detail(True, 0x9D, 5) == 0x1000 | 1 << 10 | 0x27 << 4 | 5
    assert kvc.overrun_error_detail(0x9D, 5) == 0x9D << 3 | 5
    assert kvc.encode_config_data(1, 256) == [0x40100000, 256]
    assert kvc.encode_slot_report(0x40, 0x02020100) == [0x54000000, 0x02020100]


def test_report_decode():
    free = kvc.decode_report([0x10240780, 0xFFFFFFF0, 0xFFFFFFFF])
    assert (free["sequence"], free["base"], free["count"], free["mask"]) == (2, 64, 60, FULL & ~0xF)
    parity = kvc.decode_report(kvc.encode_error_report(5, kvc.parity_error_detail(True, 0x9D, 5)))
    assert (parity["fill"], parity["bank"], parity["local_slot"], parity["beat"]) == (1, 1, 0x27, 5)
    assert parity["slot"] == 0x9D
    slot = kvc.decode_report([0x54000000, 0x02020100])
    assert (slot["slot"], slot["owner"], slot["depth"], slot["state"], slot["position"]) == (
        64, 2, 0, 2, 1)


def test_entry_encoding():
    assert kvc.encode_entry(0xAB, 0x3F, 2, 0x55) == 0xABFE5500
    assert kvc.decode_entry(0xABFE5500) == {"owner": 0xAB, "depth": 0x3F, "state": 2,
                                            "position": 0x55}


# accept arithmetic

def test_rank_and_moves():
    accept = mask_of([1, 2, 5, 6])
    assert [kvc.rank(accept, position) for position in (0, 1, 2, 5, 6, 63)] == [0, 0, 1, 2, 3, 4]
    assert kvc.ranks(accept) == {1: 0, 2: 1, 5: 2, 6: 3}
    assert kvc.expected_moves(64, 64, accept) == [(65, 64), (66, 65), (69, 66), (70, 67)]
    assert kvc.expected_moves(64, 64, 0xF) == []


def test_offset_checks():
    assert kvc.accept_offset(240, 248) == 8
    assert kvc.accept_offset(250, 4) == 10
    assert kvc.accept_offset(240, 232) == 248
    assert [kvc.offset_refused(offset) for offset in (0, 1, 8, 63, 64, 248)] == [
        False, True, True, True, False, False]
    assert kvc.check_accept(240, 248, 1, 1) == kvc.ERR_OFFSET
    assert kvc.check_accept(240, 240, 3, 1) == kvc.ERR_MASK
    assert kvc.check_accept(240, 248, 3, 1) == kvc.ERR_OFFSET
    assert kvc.check_accept(240, 48, 3, 3) == 0


def test_window_masks():
    assert kvc.window_mask(0) == FULL
    assert kvc.window_mask(224) == (1 << 32) - 1 | ((1 << 32) - 1) << 224
    assert kvc.destination_mask(254, 4) == 0b11 | 0b11 << 254
    assert kvc.freed_mask(64, 64, 0x0F, FULL) == FULL & ~0xF
    assert kvc.freed_count(64, 0, mask_of(range(16)), FULL) == 64


# design review: in-place accepts

@pytest.mark.parametrize("accept, first, low, high, free_count", [
    (0x0F, 0x10240780, 0xFFFFFFF0, 0xFFFFFFFF, 188),
    (0x1, 0x102407E0, 0xFFFFFFFE, 0xFFFFFFFF, 191),
    (0x0, 0x10240800, 0xFFFFFFFF, 0xFFFFFFFF, 192),
])
def test_review_in_place(accept, first, low, high, free_count):
    model = review_model()
    before = image(model)
    assert config(model, kvc.REG_FREE_COUNT) == 128

    reports = model.packet(kvc.encode_accept(2, 64, 64, accept, FULL))
    assert reports == [[first, low, high]]
    assert reports[0].kind == "free"
    assert config(model, kvc.REG_FREE_COUNT) == free_count
    assert model.free_count == free_count
    assert image(model) == before

    kept = accept.bit_count()
    for slot in range(64, 128):
        entry = slot_entry(model, slot)
        if slot < 64 + kept:
            assert (entry["owner"], entry["depth"], entry["state"], entry["position"]) == (
                2, 0, kvc.STATE_COMMITTED, slot - 64)
        else:
            assert entry["state"] == kvc.STATE_FREE
    assert slot_entry(model, 3)["state"] == kvc.STATE_DRAFT


def test_in_place_compaction_moves_in_rank_order():
    model = review_model()
    reports = model.packet(kvc.encode_accept(2, 64, 64, mask_of([1, 2, 5, 6]), FULL))
    assert reports == [[0x10240780, 0xFFFFFFF0, 0xFFFFFFFF]]
    for destination, source in zip(range(64, 68), (65, 66, 69, 70)):
        assert model.read_slot(destination) == [kvc.pattern(source, beat) for beat in range(8)]
    assert model.read(127, 3) == (kvc.pattern(127, 3), kvc.parity(kvc.pattern(127, 3)))


# design review: offsets with a wrapped window

def test_offset_zero_wrapped():
    model = wrapped_model()
    accept = mask_of([0, 5, 20, 30])
    reports = model.packet(kvc.encode_accept(2, 240, 240, accept, FULL))
    assert kvc.decode_report(reports[0])["count"] == 60
    assert kvc.decode_report(reports[0])["mask"] == FULL & ~0xF
    for destination, position in zip((240, 241, 242, 243), (0, 5, 20, 30)):
        assert model.read_slot(destination)[0] == kvc.pattern(0x1000 + position, 0)
    assert model.read(14, 0)[0] == kvc.pattern(0x1000 + 30, 0)
    assert model.free_count == 256 - 4


@pytest.mark.parametrize("base_dst, offset", [(248, 8), (47, 63)])
def test_offset_refused_wrapped(base_dst, offset):
    model = wrapped_model()
    before = image(model)
    entries = [model.entry(slot) for slot in range(256)]
    accept = mask_of([3, 9, 40])
    reports = model.packet(kvc.encode_accept(9, 240, base_dst, accept, FULL))
    assert kvc.accept_offset(240, base_dst) == offset
    assert reports == [[0x3 << 28 | 1 << 24 | 9 << 16 | 240 << 8 | base_dst]]
    assert image(model) == before
    assert [model.entry(slot) for slot in range(256)] == entries
    assert model.free_count == 192
    assert len(model.accepts) == 3


def test_offset_refused_across_zero():
    model = wrapped_model(base=250)
    reports = model.packet(kvc.encode_accept(2, 250, 4, 1, 1))
    assert kvc.decode_report(reports[0])["code"] == kvc.ERR_OFFSET


def test_offset_64_wrapped():
    model = wrapped_model()
    accept = mask_of([2, 15, 16, 17, 63])
    draft = accept | mask_of([0, 1, 40])
    reports = model.packet(kvc.encode_accept(2, 240, 48, accept, draft))
    assert kvc.decode_report(reports[0])["mask"] == draft
    assert kvc.decode_report(reports[0])["count"] == 8
    sources = [242, 255, 0, 1, 47]
    assert kvc.expected_moves(240, 48, accept) == list(zip(sources, range(48, 53)))
    for destination, position in zip(range(48, 53), (2, 15, 16, 17, 63)):
        assert model.read_slot(destination)[7] == kvc.pattern(0x1000 + position, 7)
    assert model.free_count == 192 - 5 + 8
    assert slot_entry(model, 52)["position"] == 4


def test_offset_248_wraps_into_window():
    model = wrapped_model()
    accepted = [1, 3, 5, 7, 9, 11, 13, 15, 17, 19, 21]
    draft = mask_of(range(24))
    reports = model.packet(kvc.encode_accept(2, 240, 232, mask_of(accepted), draft))
    destinations = list(range(232, 240)) + [240, 241, 242]
    moves = kvc.expected_moves(240, 232, mask_of(accepted))
    assert moves == [((240 + position) % 256, destination)
                     for position, destination in zip(accepted, destinations)]
    for destination, position in zip(destinations, accepted):
        assert model.read_slot(destination) == [kvc.pattern(0x1000 + position, beat)
                                                for beat in range(8)]
    assert kvc.decode_report(reports[0])["mask"] == draft & ~0b111
    assert kvc.decode_report(reports[0])["count"] == 21
    for slot in destinations:
        assert not model.is_free(slot)
    for slot in (243, 255, 0, 7):
        assert model.is_free(slot)
    assert model.free_count == 192 - 8 + 21


def test_permutation_pattern():
    model = review_model()
    model.packet(kvc.encode_accept(1, 0, 0, 0, FULL))
    assert model.free_count == 192
    accepted = [0, 1, 2, 3, 6, 8, 9, 12, 15, 19, 23, 25, 29, 30, 32, 34]
    accept = mask_of(accepted)
    assert accept == 0x00000005_6288934F

    reports = model.packet(kvc.encode_accept(2, 64, 0, accept, FULL))
    assert reports == [[0x10240800, 0xFFFFFFFF, 0xFFFFFFFF]]
    assert kvc.expected_moves(64, 0, accept) == [(64 + position, r)
                                                 for r, position in enumerate(accepted)]
    for r, position in enumerate(accepted):
        assert model.read_slot(r) == [kvc.pattern(64 + position, beat) for beat in range(8)]
        entry = slot_entry(model, r)
        assert (entry["owner"], entry["state"], entry["position"]) == (2, kvc.STATE_COMMITTED, r)
    assert model.read_slot(99) == [kvc.pattern(99, beat) for beat in range(8)]
    assert model.free_count == 240
    assert kvc.window_mask(0) == kvc.destination_mask(0, 64)


def test_accept_outside_draft():
    model = review_model()
    before = image(model)
    reports = model.packet(kvc.encode_accept(2, 64, 64, 0b1011, 0b0011))
    assert reports == [[0x3 << 28 | 2 << 24 | 2 << 16 | 64 << 8 | 64]]
    assert image(model) == before
    assert model.free_count == 128
    assert slot_entry(model, 64)["state"] == kvc.STATE_DRAFT


def test_accept_frees_only_drafts():
    model = kvc.Model()
    allocate(model, 1, 64)
    for position in range(64):
        sequence = 2 if position % 2 == 0 else 3
        allocate(model, sequence, 1)
        model.fill_slot(64 + position, 64 + position)
    before = image(model)
    draft = mask_of(range(0, 64, 2))
    accept = mask_of([4, 10, 12])

    reports = model.packet(kvc.encode_accept(2, 64, 128, accept, draft))
    assert kvc.decode_report(reports[0])["mask"] == draft
    assert kvc.decode_report(reports[0])["count"] == 32
    for position in range(1, 64, 2):
        slot = 64 + position
        assert not model.is_free(slot)
        assert slot_entry(model, slot)["owner"] == 3
        assert slot_entry(model, slot)["state"] == kvc.STATE_DRAFT
        assert model.read_slot(slot) == [before[slot, beat] for beat in range(8)]
    for position in range(0, 64, 2):
        assert model.is_free(64 + position)
    assert model.read_slot(130) == [kvc.pattern(76, beat) for beat in range(8)]
    assert model.free_count == 256 - 64 - 32 - 3


def test_in_place_accept_leaves_upper_sequence_alone():
    model = kvc.Model()
    allocate(model, 1, 64)
    allocate(model, 2, 32)
    allocate(model, 3, 32)
    for slot in range(64, 128):
        model.fill_slot(slot, slot)
    accept = mask_of([3, 7, 30])
    reports = model.packet(kvc.encode_accept(2, 64, 64, accept, mask_of(range(32))))
    assert kvc.decode_report(reports[0])["count"] == 29
    assert kvc.decode_report(reports[0])["mask"] == mask_of(range(3, 32))
    for slot in range(96, 128):
        assert slot_entry(model, slot)["owner"] == 3
        assert model.read_slot(slot)[0] == kvc.pattern(slot, 0)
    assert model.read_slot(66)[0] == kvc.pattern(94, 0)


def random_accept(generator):
    base = generator.randrange(256)
    offset = generator.choice([0] + list(range(64, 256)))
    draft = generator.getrandbits(64)
    accept = draft & generator.getrandbits(64)
    return base, (base + offset) % 256, accept, draft


def test_random_accepts_match_copy_of_originals():
    generator = random.Random(5)
    content = [(slot, beat, kvc.pattern(slot, beat)) for slot in range(256) for beat in range(8)]
    for trial in range(200):
        model = kvc.Model()
        for slot, beat, data in content:
            model.fill(slot, beat, data)
        base, base_dst, accept, draft = random_accept(generator)
        before = image(model)
        model.packet(kvc.encode_accept(0, base, base_dst, accept, draft))
        destinations = {}
        for r, position in enumerate(kvc.positions(accept)):
            destinations[(base_dst + r) % 256] = (base + position) % 256
        for slot in range(256):
            source = destinations.get(slot, slot)
            assert model.read_slot(slot) == [before[source, beat] for beat in range(8)], (trial, slot)


# allocation

def test_allocation_order_and_fail():
    model = kvc.Model()
    for slot in range(256):
        reports = model.packet(kvc.encode_allocate(4, 2, slot))
        assert reports == [[0x2 << 28 | 4 << 20 | slot << 12]]
    assert config(model, kvc.REG_FREE_COUNT) == 0
    reports = model.packet(kvc.encode_allocate(5, 0, 0))
    assert reports == [[0x20500800]]
    assert model.free_count == 0
    assert slot_entry(model, 200) == {"type": 5, "slot": 200, "entry": 0x04090000 | 200 << 8,
                                      "owner": 4, "depth": 2, "state": 1, "position": 200}


def test_allocation_takes_lowest_freed():
    model = kvc.Model()
    allocate(model, 4, 256)
    model.packet(kvc.encode_accept(4, 100, 100, 0b1, 0b1101))
    assert model.free_count == 2
    assert allocate(model, 6, 2) == [102, 103]
    assert model.packet(kvc.encode_allocate(6, 0, 2)) == [[0x20600800]]


# framing

def test_first_word_cuts_accept():
    model = review_model()
    words = kvc.encode_accept(2, 64, 64, 0, FULL)
    assert model.word(words[0], True) == []
    assert model.word(words[1], False) == []
    reports = model.word(kvc.encode_allocate(5, 0, 0)[0], True)
    assert reports == [[0x33000001], [0x20580000]]
    assert model.free_count == 127
    assert model.accepts == []


def test_accept_cut_by_accept():
    model = review_model()
    first = kvc.encode_accept(2, 64, 64, 0, FULL)
    model.word(first[0], True)
    reports = model.packet(kvc.encode_accept(2, 64, 64, 0x0F, FULL))
    assert reports == [[0x33000001], [0x10240780, 0xFFFFFFF0, 0xFFFFFFFF]]


def test_words_without_sop_dropped():
    model = kvc.Model()
    for word in kvc.encode_accept(1, 0, 0, 0, 0) + kvc.encode_allocate(1, 0, 0):
        assert model.word(word, False) == []
    assert model.free_count == 256
    assert model.accepts == []
    assert model.packet(kvc.encode_allocate(1, 0, 0)) == [[0x20100000]]
    assert model.word(kvc.encode_allocate(1, 0, 0)[0], False) == []
    assert model.free_count == 255


@pytest.mark.parametrize("kind", [0, 6, 15])
def test_unknown_type(kind):
    model = kvc.Model()
    reports = model.word(kind << 60, True)
    assert reports == [[0x34000000 | kind]]
    assert model.word(kvc.encode_allocate(1, 0, 0)[0], False) == []
    assert model.word(0, False) == []
    assert model.free_count == 256
    assert model.packet(kvc.encode_allocate(1, 0, 0)) == [[0x20100000]]


def test_unknown_type_cuts_accept():
    model = kvc.Model()
    model.word(kvc.encode_accept(1, 0, 0, 0, 0)[0], True)
    assert model.word(9 << 60, True) == [[0x33000001], [0x34000009]]


def test_reset_in_packet_drops_to_first_word():
    model = review_model()
    words = kvc.encode_accept(2, 64, 64, 0, FULL)
    model.word(words[0], True)
    model.reset()
    assert model.word(words[1], False) == []
    assert model.word(words[2], False) == []
    assert model.accepts == []
    assert model.packet(kvc.encode_allocate(1, 0, 0)) == [[0x20100000]]


# configuration registers

def test_register_reset_values():
    model = kvc.Model(release="1.3")
    assert model.packet(kvc.encode_config_read(0)) == [[0x40000000, 1]]
    assert model.packet(kvc.encode_config_read(1)) == [[0x40100000, 256]]
    assert model.packet(kvc.encode_config_read(2)) == [[0x40200000, 0]]
    status = model.packet(kvc.encode_config_read(3))
    assert status == [[0x40300000, 0]]


def test_register_writes():
    model = kvc.Model(release="1.3")
    assert model.packet(kvc.encode_config_write(0, 0xFFFFFFFE)) == []
    assert config(model, 0) == 0
    assert model.packet(kvc.encode_config_write(0, 0xFFFFFFFF)) == []
    assert config(model, 0) == 1
    assert model.packet(kvc.encode_config_write(1, 5)) == []
    assert config(model, 1) == 256
    assert model.packet(kvc.encode_config_write(3, 0xFFFF)) == []
    assert config(model, 3) == 0


@pytest.mark.parametrize("address", [0x04, 0x10, 0xFF])
def test_unknown_register(address):
    model = kvc.Model(release="1.3")
    assert model.packet(kvc.encode_config_write(address, 1)) == [[0x36000000 | address]]
    assert model.packet(kvc.encode_config_read(address)) == [[0x36000000 | address]]
    assert config(model, 0) == 1


# parity

def test_fill_parity_error():
    model = kvc.Model()
    data = kvc.pattern(3, 5)
    good = kvc.parity(data)
    assert model.fill(0x9D, 5, data, good) is None
    report = model.fill(0x9D, 6, data, good ^ 0x10)
    assert report == [0x35000000 | 0x1000 | 1 << 10 | 0x27 << 4 | 6]
    assert report.kind == "parity"
    assert model.read(0x9D, 6) == (data, good)
    assert config(model, kvc.REG_PARITY_ERRORS) == 1


def test_parity_reports_disabled_and_counter():
    model = kvc.Model()
    model.packet(kvc.encode_config_write(0, 0))
    assert model.fill(4, 0, 0xFF, 0x1) is None
    assert model.read(4, 0) == (0xFF, 0)
    assert config(model, 2) == 1
    model.packet(kvc.encode_config_write(2, 0x1234))
    assert config(model, 2) == 0
    for count in range(65540):
        model.fill(4, 1, 1, 0)
    assert config(model, 2) == 65535
    model.packet(kvc.encode_config_write(0, 1))
    assert model.fill(7, 2, 1, 0) == [0x35001000 | 3 << 10 | 1 << 4 | 2]


def test_moved_beat_keeps_good_parity():
    model = review_model()
    model.fill(65, 3, 0xAB, 0x0)
    reports = model.packet(kvc.encode_accept(2, 64, 64, 0b10, 0b11))
    assert [report.kind for report in reports] == ["free"]
    assert model.read(64, 3) == (0xAB, 1)


def test_overrun():
    model = kvc.Model()
    report = model.overrun(0x9D, 5)
    assert report == [0x37000000 | 0x9D << 3 | 5]
    assert model.read(0x9D, 5) == (None, None)


# CTRL bit 1 (release 1.4)

def overrun_report(slot, beat):
    return [0x37000000 | slot << 3 | beat]


def test_ctrl_reset_value():
    model = kvc.Model()
    assert config(model, 0) == 0x3
    model.packet(kvc.encode_config_write(0, 0x1))
    assert config(model, 0) == 0x1
    model.packet(kvc.encode_config_write(0, 0x2))
    assert config(model, 0) == 0x2
    model.reset()
    assert config(model, 0) == 0x3


def test_ctrl_upper_bits_read_zero():
    model = kvc.Model()
    model.packet(kvc.encode_config_write(0, 0xFFFFFFFF))
    assert config(model, 0) == 0x3
    model.packet(kvc.encode_config_write(0, 0xFFFFFFFC))
    assert config(model, 0) == 0x0
    model.packet(kvc.encode_config_write(0, 0xAAAAAAAA))
    assert config(model, 0) == 0x2


def test_overrun_reports_off():
    model = kvc.Model()
    model.defer_overruns = True
    model.packet(kvc.encode_config_write(0, 0x0))
    assert model.overrun(0x9D, 5) is None
    assert model.read(0x9D, 5) == (None, None)
    assert model.send_overrun() is None

    # nothing was left waiting, so the first overrun after the bit rises is reported
    model.packet(kvc.encode_config_write(0, 0x2))
    assert model.overrun(0x12, 1) is None
    assert model.send_overrun() == overrun_report(0x12, 1)


def test_overrun_reports_off_keeps_parity_reports():
    model = kvc.Model()
    model.packet(kvc.encode_config_write(0, 0x1))
    assert model.overrun(0x9D, 5) is None
    assert model.fill(7, 2, 1, 0) == [0x35001000 | 3 << 10 | 1 << 4 | 2]


def test_overrun_report_waiting_when_bit_falls():
    model = kvc.Model()
    model.defer_overruns = True
    assert model.overrun(0x9D, 5) is None
    model.packet(kvc.encode_config_write(0, 0x1))
    assert model.overrun(0x12, 1) is None
    assert model.send_overrun() == overrun_report(0x9D, 5)
    assert model.send_overrun() is None
    assert model.overrun(0x13, 2) is None
    assert model.send_overrun() is None


def test_overrun_waiting_drops_later_overruns():
    model = kvc.Model()
    model.defer_overruns = True
    model.overrun(0x9D, 5)
    assert model.overrun(0x12, 1) is None
    assert model.send_overrun() == overrun_report(0x9D, 5)
    model.defer_overruns = False
    assert model.overrun(0x12, 1) == overrun_report(0x12, 1)


@pytest.mark.parametrize("release", ["1.0", "1.1", "1.2", "1.3"])
def test_ctrl_before_release_14(release):
    model = kvc.Model(release=release)
    assert config(model, 0) == 0x1
    model.packet(kvc.encode_config_write(0, 0x0))
    assert config(model, 0) == 0x0
    assert model.overrun(0x9D, 5) == overrun_report(0x9D, 5)


def test_unknown_release():
    with pytest.raises(ValueError):
        kvc.Model(release="1.5")


# read outcome helpers

def test_possible_values_of_overlapping_read():
    model = review_model()
    model.packet(kvc.encode_accept(2, 64, 64, mask_of([1, 2]), 0b111))
    assert model.possible_values(64, 0) == {kvc.pattern(64, 0), kvc.pattern(65, 0)}
    assert model.possible_values(65, 4) == {kvc.pattern(65, 4), kvc.pattern(66, 4)}
    assert model.possible_values(66, 0) == {kvc.pattern(66, 0)}
    start = model.time
    model.fill(64, 0, 7)
    model.fill(64, 0, 8)
    assert model.values_between(64, 0, start, model.time) == {kvc.pattern(65, 0), 7, 8}
    assert model.possible_values(64, 0) == {kvc.pattern(64, 0), kvc.pattern(65, 0)}


# deferred frees

def test_deferred_frees():
    model = review_model()
    model.defer_frees = True
    assert model.packet(kvc.encode_accept(2, 64, 0 + 128, 0b110, FULL)) == []
    assert model.free_count == 126
    status = model.packet(kvc.encode_config_read(3))[0]
    assert status[1] == 1 and status.care == [0xFFFFFFFF, 0]
    assert slot_entry(model, 70)["state"] == kvc.STATE_DRAFT
    assert allocate(model, 5, 1) == [130]
    report = model.retire()
    assert kvc.decode_report(report)["count"] == 64
    assert model.free_count == 189
    assert slot_entry(model, 70)["state"] == kvc.STATE_FREE
    assert model.retire() is None
    assert config(model, 3) == 0


def test_reset_state():
    model = review_model()
    model.packet(kvc.encode_config_write(0, 0))
    model.fill(1, 1, 1, 0)
    model.reset()
    assert model.free_count == 256
    assert config(model, 0) == 3
    assert config(model, 2) == 0
    assert model.read(70, 2)[0] == kvc.pattern(70, 2)
    report = model.packet(kvc.encode_slot_read(70))[0]
    assert report.care == [0xFFFFFFFF, kvc.FREE_ENTRY_CARE]
    assert kvc.decode_report(report)["state"] == kvc.STATE_FREE
    assert report.matches([0x54600000, 0xABFC1200])
    assert not report.matches([0x54600000, 0x00010000])


# command line

def test_case_file():
    case = ROOT / "tests" / "cases" / "review_inplace.txt"
    result = subprocess.run([sys.executable, str(ROOT / "model" / "kvc_model.py"), str(case)],
                            capture_output=True, text=True, check=True)
    lines = result.stdout.splitlines()
    assert lines[:2] == ["report 20100000", "report 20101000"]
    assert "report 10240780 fffffff0 ffffffff" in lines
    assert "report 40100000 000000bc" in lines
    assert "report 54000000 02020000" in lines
    assert "report 54400000 02040400/000300ff" in lines
    data = kvc.pattern(69, 7)
    assert f"data 66 7 {data:064x} {kvc.parity(data):08x}" in lines
    assert lines[-1] == "report 20344000"


def test_case_commands(tmp_path):
    case = tmp_path / "case.txt"
    case.write_text("\n".join([
        "read 3 0",
        "fill 3 0 0x1ff 0x2   # good parity",
        "fill 3 1 0x1ff 0x0",
        "read 3 1",
        "word 1 0x1000000000000000",
        "word 0 0",
        "word 1 0x7000000000000000",
        "defer on",
        "allocate 1 0 0",
        "accept 1 0 64 1 1",
        "retire",
        "overrun 3 2",
        "reset",
        "config 1",
    ]) + "\n")
    result = subprocess.run([sys.executable, str(ROOT / "model" / "kvc_model.py"), str(case)],
                            capture_output=True, text=True, check=True)
    assert result.stdout.splitlines() == [
        "data 3 0 x x",
        "report 35001c01",
        "data 3 1 " + f"{0x1ff:064x}" + " 00000002",
        "report 33000001",
        "report 34000007",
        "report 20100000",
        "report 10100020 00000001 00000000",
        "report 3700001a",
        "report 40100000 00000100",
    ]


def test_help():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "kvc_model.py"), "--help"],
                            capture_output=True, text=True, check=True)
    assert "usage: python3 model/kvc_model.py CASEFILE" in result.stdout
    assert "fillslot SLOT TAG" in result.stdout
