"""Fault collection in the reference model: the take of a capacity record and its pulse."""

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cpc_model as model  # noqa: E402

CONFLICT = model.CAPACITY_CONFLICT
DROPPED = model.CAPACITY_DROPPED


def brief(written):
    return [(record["kind"], record["bank"], record["time"], record["count"], record["taken"])
            for record in written]


def test_idle_take_two_cycles_after_the_record():
    written = model.collect([(4, 1001, 1, CONFLICT)])
    assert brief(written) == [("capacity", 4, 1001, 1, 1003)]
    assert model.capacity_pulses(written) == [1002]


def test_drop_in_the_cycle_after_the_take_starts_a_record():
    # drops with tap cycles 1227 to 1230: the fourth cycle's drop comes after
    # the take, although the record is written to the store only after it
    drops = [(3, 1231, 2, DROPPED), (3, 1232, 1, DROPPED), (3, 1233, 2, DROPPED), (3, 1234, 1, DROPPED)]
    written = model.collect(drops)
    assert brief(written) == [("capacity", 3, 1231, 5, 1233), ("capacity", 3, 1234, 1, 1236)]
    assert model.capacity_pulses(written) == [1232, 1235]


def test_drop_storm_gives_a_record_every_three_cycles():
    drops = [(9, at, 2, DROPPED) for at in range(2000, 2030)]
    written = model.collect(drops)
    assert [record["time"] for record in written] == list(range(2000, 2030, 3))
    assert all(record["count"] == 6 for record in written)
    assert all(record["taken"] == record["time"] + 2 for record in written)


@pytest.mark.parametrize("phase,taken,second", [(1, 6, 8), (3, 5, 6), (5, 5, 6), (7, 6, 8)])
def test_fault_records_and_the_read_slot_set_the_take(phase, taken, second):
    # Three fault records of cycle f go first. A read slot with a record held
    # stops a fault grant (f + 2 when f = 1 mod 8) or the start of the take
    # (f + 4 when f = 7 mod 8). Conflicts every two cycles join up to the take.
    f = 1000 + phase
    conflicts = [(3, f + 2 * k, 1, CONFLICT) for k in range(5)]
    written = model.collect(conflicts, faults=[(5, f), (6, f), (7, f)])
    assert [record["kind"] for record in written[:3]] == ["fault"] * 3
    first, later = written[3], written[4]
    assert (first["time"], first["taken"]) == (f, f + taken)
    assert first["count"] == taken // 2 + 1
    assert later["time"] == f + second
    assert model.capacity_pulses(written) == sorted({f + 1, f + second + 1})


def test_round_robin_from_bank_zero_and_after_the_last_take():
    conflicts = [(bank, 1001, 1, CONFLICT) for bank in (2, 7, 11)]
    assert [r["bank"] for r in model.collect(conflicts)] == [2, 7, 11]
    assert [r["bank"] for r in model.collect(conflicts, cap_last=7)] == [11, 2, 7]
    assert [r["taken"] for r in model.collect(conflicts)] == [1003, 1005, 1007]


def test_count_saturates():
    written = model.collect([(1, 500, 200, DROPPED), (1, 501, 100, DROPPED)])
    assert written[0]["count"] == model.COUNT_LIMIT


def test_checked_event_goes_ahead_of_drops_of_its_cycle():
    written = model.collect([(2, 800, 3, DROPPED), (2, 800, 1, CONFLICT)])
    assert (written[0]["count"], written[0]["code"]) == (4, CONFLICT)


def test_pulse_follows_bit_4_in_the_cycle_of_the_record():
    drops = [(9, at, 2, DROPPED) for at in range(2000, 2012)]
    written = model.collect(drops)
    assert model.capacity_pulses(written, lambda at: at >= 2006) == [2007, 2010]
    assert model.capacity_pulses(written, lambda at: at >= 2007) == [2010]


@pytest.mark.parametrize("seed", range(6))
def test_rules_hold_on_random_inputs(seed):
    rng = np.random.default_rng(seed)
    capacity = [(int(rng.integers(0, 16)), int(at), int(rng.integers(1, 4)), CONFLICT)
                for at in rng.integers(1000, 1300, size=150)]
    faults = sorted({(int(rng.integers(0, 16)), int(at)) for at in rng.integers(1000, 1300, size=40)})
    faults = [(bank, at) for bank, at in faults
              if not any(b == bank and 0 < at - a < 40 for b, a in faults)]
    written = model.collect(capacity, faults)

    # one record a cycle into the register, takes at least two cycles apart
    taken = [record["taken"] for record in written]
    assert len(set(taken)) == len(taken)
    takes = sorted(r["taken"] for r in written if r["kind"] == "capacity")
    assert all(b - a >= 2 for a, b in zip(takes, takes[1:]))

    # every event is in exactly one record: the one of its bank whose time
    # is at most the event's and whose take is at or after it
    assert sum(r["count"] for r in written if r["kind"] == "capacity") == sum(e[2] for e in capacity)
    for bank, at, _, _ in capacity:
        homes = [r for r in written if r["kind"] == "capacity" and r["bank"] == bank
                 and r["time"] <= at <= r["taken"]]
        assert len(homes) == 1
    for record in written:
        assert record["taken"] >= record["time"] + (2 if record["kind"] == "capacity" else 1)

    # no capacity take while a fault record waits
    for record in written:
        if record["kind"] == "capacity":
            start = record["taken"] - 1
            assert not any(f["time"] < start <= f["taken"] for f in written if f["kind"] == "fault")
