import itertools
import math
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import kvc_model as kvc  # noqa: E402

RELEASES = ["1.0", "1.1"]


class NoAgedTerm(kvc.BankArbiter):
    def aged(self, move_read_valid, move_read_age):
        return False


class NoFillLimit(kvc.BankArbiter):
    def fill_first(self, *arguments):
        return False


class WriteBlocksBothSubBanks(kvc.BankArbiter):
    def grants(self, **inputs):
        grants = super().grants(**inputs)
        if inputs.get("move_write_valid") and grants.att:
            return kvc.Grants(False, grants.move_read, grants.fill)
        return grants


class FillAheadOfMoveReads(kvc.BankArbiter):
    # the urgent head takes its sub-bank from every move read, aged or new
    def grants(self, **inputs):
        grants = super().grants(**inputs)
        urgent = (inputs.get("fill_valid") and inputs.get("fill_wait", 0) >= kvc.FILL_LIMIT
                  and not inputs.get("move_write_valid"))
        if urgent and inputs.get("move_read_sub_bank", 0) == inputs.get("fill_sub_bank", 0):
            return kvc.Grants(False, False, True)
        return grants


class FirstFormFill(kvc.BankArbiter):
    # the urgent head yields only to an aged move read of its sub-bank, holds
    # the attention read of its own sub-bank and refuses a new move read of it
    def grants(self, att_valid=False, att_sub_bank=0, move_read_valid=False, move_read_sub_bank=0,
               move_read_age=0, move_write_valid=False, move_write_sub_bank=0, fill_valid=False,
               fill_sub_bank=0, fill_wait=0):
        aged = self.aged(move_read_valid, move_read_age)
        first = (fill_valid and fill_wait >= kvc.FILL_LIMIT and not move_write_valid
                 and not (aged and move_read_sub_bank == fill_sub_bank))
        att = (att_valid and not aged
               and not (move_write_valid and move_write_sub_bank == att_sub_bank)
               and not (first and fill_sub_bank == att_sub_bank))
        move_read = (move_read_valid and not att
                     and not (move_write_valid and move_write_sub_bank == move_read_sub_bank)
                     and not (first and fill_sub_bank == move_read_sub_bank))
        read_sub_bank = att_sub_bank if att else move_read_sub_bank
        fill = (fill_valid and not move_write_valid
                and not ((att or move_read) and read_sub_bank == fill_sub_bank))
        return kvc.Grants(att, move_read, fill)


def cycle(release, parity, read=None, write=False, att=None, fill=None, fill_wait=0):
    """Grants in a cycle of parity p; read is "aged" or "new", att and fill are sub-banks."""
    return kvc.BankArbiter(release).grants(
        att_valid=att is not None, att_sub_bank=att or 0,
        move_read_valid=read is not None, move_read_sub_bank=parity,
        move_read_age=4 if read == "aged" else 0,
        move_write_valid=write, move_write_sub_bank=1 - parity,
        fill_valid=fill is not None, fill_sub_bank=fill or 0, fill_wait=fill_wait)


# bank arbitration: the grant table

@pytest.mark.parametrize("release", RELEASES)
@pytest.mark.parametrize("parity", [0, 1])
def test_grant_table(release, parity):
    other = 1 - parity
    for att in (parity, other):
        assert cycle(release, parity, "aged", False, att, other) == (False, True, True)
        assert cycle(release, parity, "aged", False, att, parity) == (False, True, False)
        assert cycle(release, parity, "aged", True, att, other) == (False, True, False)
    assert cycle(release, parity, "new", False, parity, other) == (True, False, True)
    assert cycle(release, parity, "new", False, parity, parity) == (True, False, False)
    assert cycle(release, parity, "new", True, parity) == (True, False, False)
    assert cycle(release, parity, "new", True, other) == (False, True, False)
    assert cycle(release, parity, "new", False, other, parity) == (True, False, True)
    assert cycle(release, parity, "new", False, other, other) == (True, False, False)


@pytest.mark.parametrize("release", RELEASES)
def test_grants_without_attention_read(release):
    for read in ("new", "aged"):
        assert cycle(release, 0, read) == (False, True, False)
        assert cycle(release, 0, read, fill=1) == (False, True, True)
        assert cycle(release, 0, read, write=True, fill=1) == (False, True, False)
    assert cycle(release, 1, fill=0) == (False, False, True)
    assert cycle(release, 1, write=True, fill=0) == (False, False, False)


def test_aged_from_age():
    arbiter = kvc.BankArbiter()
    assert [arbiter.aged(True, age) for age in (0, 1, 3, 4, 8, 12, 15)] == [
        False, False, False, True, True, True, True]
    assert not arbiter.aged(False, 4)
    with pytest.raises(ValueError):
        kvc.BankArbiter("1.2")


def test_urgent_fill_head():
    # it holds the attention read of either sub-bank, beside a move read of the other one
    for att in (0, 1):
        assert cycle("1.1", 1, "new", att=att, fill=0, fill_wait=3) == (False, True, True)
        assert cycle("1.1", 1, "aged", att=att, fill=0, fill_wait=3) == (False, True, True)
        assert cycle("1.1", 1, att=att, fill=0, fill_wait=3) == (False, False, True)
    # it yields to a move read of its sub-bank, new or aged
    assert cycle("1.1", 0, "new", att=0, fill=0, fill_wait=3) == (True, False, False)
    assert cycle("1.1", 0, "new", att=1, fill=0, fill_wait=3) == (True, False, True)
    assert cycle("1.1", 0, "new", fill=0, fill_wait=3) == (False, True, False)
    assert cycle("1.1", 0, "aged", att=0, fill=0, fill_wait=3) == (False, True, False)
    # and to a move write
    assert cycle("1.1", 0, "new", True, att=0, fill=0, fill_wait=3) == (True, False, False)
    assert cycle("1.1", 1, "new", True, att=0, fill=0, fill_wait=3) == (False, True, False)
    # before its limit, and in release 1.0, it waits for the read of its sub-bank
    assert cycle("1.1", 1, "new", att=0, fill=0, fill_wait=2) == (True, False, False)
    assert cycle("1.0", 1, "new", att=0, fill=0, fill_wait=3) == (True, False, False)


@pytest.mark.parametrize("release", RELEASES)
def test_move_read_refused_only_by_attention_read(release):
    arbiter = kvc.BankArbiter(release)
    for parity, age, write, att, fill, fill_wait in itertools.product(
            (0, 1), (0, 4), (False, True), (None, 0, 1), (None, 0, 1), range(4)):
        grants = arbiter.grants(
            att_valid=att is not None, att_sub_bank=att or 0,
            move_read_valid=True, move_read_sub_bank=parity, move_read_age=age,
            move_write_valid=write, move_write_sub_bank=1 - parity,
            fill_valid=fill is not None, fill_sub_bank=fill or 0, fill_wait=fill_wait)
        assert grants.move_read != grants.att
        if age:
            assert grants.move_read


def test_fill_wait_count():
    arbiter = kvc.BankArbiter()
    count = 0
    for expected in (1, 2, 3, 3):
        count = arbiter.next_fill_wait(True, False, count)
        assert count == expected
    assert arbiter.next_fill_wait(True, True, 3) == 0
    assert arbiter.next_fill_wait(False, False, 2) == 0


def test_fill_share_under_reads_of_its_sub_bank():
    arbiter = kvc.BankArbiter("1.1")
    fill_wait = 0
    reads = fills = 0
    for _ in range(40):
        grants = arbiter.grants(att_valid=True, att_sub_bank=0, fill_valid=True, fill_sub_bank=0,
                                fill_wait=fill_wait)
        reads += grants.att
        fills += grants.fill
        fill_wait = arbiter.next_fill_wait(True, grants.fill, fill_wait)
    assert (reads, fills) == (30, 10)


# bank arbitration: bounds by exhaustive search

@pytest.mark.parametrize("release", RELEASES)
def test_move_wait_bound(release):
    assert kvc.move_wait(kvc.BankArbiter(release)) == 6


@pytest.mark.parametrize("arbiter", [NoAgedTerm("1.1"), FillAheadOfMoveReads("1.1"), NoAgedTerm("1.0")])
def test_move_wait_bound_fails(arbiter):
    assert kvc.move_wait(arbiter) > 8


def test_fill_head_bound():
    assert kvc.fill_head_wait(kvc.BankArbiter("1.1")) == 4
    assert kvc.fill_head_wait(kvc.BankArbiter("1.0")) == math.inf


def test_fill_head_bound_fails():
    assert kvc.fill_head_wait(NoFillLimit("1.1")) == math.inf


def test_fill_head_wait_under_move_writes():
    # between two move writes a move read of the head's sub-bank can hold it,
    # so each write costs two cycles
    assert kvc.fill_head_wait(kvc.BankArbiter("1.1"), write_cost=2) == 4
    assert kvc.fill_head_wait(kvc.BankArbiter("1.1"), write_cost=1) == math.inf


def test_request_buffer_head_bound():
    assert kvc.head_wait(kvc.BankArbiter("1.0")) == 5
    assert kvc.head_wait(kvc.BankArbiter("1.1")) == 7


@pytest.mark.parametrize("arbiter", [WriteBlocksBothSubBanks("1.0"), WriteBlocksBothSubBanks("1.1"),
                                     FirstFormFill("1.1")])
def test_request_buffer_head_bound_fails(arbiter):
    assert kvc.head_wait(arbiter) > 7


def test_request_waits():
    release_10 = kvc.BankArbiter("1.0")
    release_11 = kvc.BankArbiter("1.1")
    for ahead in range(4):
        assert kvc.request_wait(release_10, ahead) <= 4 * ahead + 5
        assert kvc.request_wait(release_11, ahead) == 8 * ahead + 7


def test_request_waits_fail():
    for ahead in range(3):
        assert kvc.request_wait(FirstFormFill("1.1"), ahead) > 8 * ahead + 7
