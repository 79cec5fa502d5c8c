"""Tests of the transaction reference model, model/cpc_model.py."""

import re
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cpc_model as model  # noqa: E402


def spread_is_even(bank_function, num_banks):
    """Every bank gets floor or ceil of its share of all 2^16 low line bits."""
    lines = np.arange(1 << 16, dtype=np.uint64) | np.uint64(0x5A3C << 24)
    counts = np.bincount(bank_function(lines, num_banks), minlength=num_banks)
    return counts.size == num_banks and counts.max() - counts.min() <= 1


# line placement

def test_known_placement():
    assert model.line_entry([0x0000000001])[0] == 0x01
    assert model.line_hash([0x0000000001])[0] == 0x8000
    assert model.line_bank([0x0000000001], 16)[0] == 8
    line = 0x12_3456_789A
    assert model.line_entry([line])[0] == 0x12 ^ 0x34 ^ 0x56 ^ 0x78 ^ 0x9A
    assert model.line_tag([line])[0] == 0x12_3456_78


def test_line_recovered_from_record():
    rng = np.random.default_rng(3)
    lines = rng.integers(0, 1 << 40, size=2000, dtype=np.uint64)
    tags = model.line_tag(lines)
    entries = model.line_entry(lines)
    for line, tag, entry in zip(lines, tags, entries):
        assert model.line_from_record(tag, entry) == int(line)


@pytest.mark.parametrize("num_banks", range(10, 21))
def test_hash_spreads_evenly(num_banks):
    assert spread_is_even(model.line_bank, num_banks)


def test_bit_slice_fails_evenness():
    # the evenness check must reject a plain bit slice for a count that is not a power of two
    assert not spread_is_even(model.slice_bank, 10)


@pytest.mark.parametrize("num_banks", [10, 12, 14, 16, 18, 20])
def test_consecutive_lines_change_bank_for_even_counts(num_banks):
    rng = np.random.default_rng(num_banks)
    lines = rng.integers(0, (1 << 40) - 1, size=200_000, dtype=np.uint64)
    assert np.all(model.line_bank(lines, num_banks) != model.line_bank(lines + np.uint64(1), num_banks))


def test_consecutive_lines_share_a_bank_for_odd_counts():
    # interface claim broken for odd counts, kept here as the worked example
    assert model.line_bank([0x645E0007], 11)[0] == model.line_bank([0x645E0008], 11)[0] == 5


def test_lines_on_one_entry():
    lines = model.lines_on(3, 0x25, 16, 4, seed=5)
    assert len(set(lines)) == 4
    assert set(model.line_bank(lines, 16).tolist()) == {3}
    assert set(model.line_entry(lines).tolist()) == {0x25}


# traffic

def test_traffic_is_legal():
    traffic = model.generate(20_000, 7)
    model.check_legal(traffic)
    assert np.array_equal(traffic["start"], np.arange(20_000))
    assert set(np.unique(traffic["opcode"]).tolist()) == {model.READ_SHARED, model.READ_UNIQUE}


def test_legality_check_rejects_unique_grant_beside_kept_sc():
    traffic = model.generate(2_000, 7)
    kept = np.flatnonzero((traffic["opcode"] == model.READ_SHARED)
                          & (traffic["snoop_state"] == model.STATE_SC))
    traffic["grant"][kept[0]] = model.STATE_UC
    with pytest.raises(AssertionError):
        model.check_legal(traffic)


def test_traffic_is_seeded():
    first = model.generate(1000, 42)
    second = model.generate(1000, 42)
    for key in first:
        assert np.array_equal(first[key], second[key])


# bank queues

@pytest.mark.parametrize("num_banks,depth", [(16, 4), (16, 12), (18, 8), (10, 3)])
def test_queue_model_matches_event_model(num_banks, depth):
    traffic = model.generate(6_000, 5)
    cycles = 6_000 + model.DAT_DELAY + 1
    arrivals = model.bank_arrivals(traffic, num_banks, cycles)[:, None, :]
    dropped, largest, _, _ = model.simulate_queues(arrivals, [depth])
    exact_dropped, exact_largest, _ = model.simulate_bank_exact(traffic, num_banks, depth, cycles)
    assert np.array_equal(dropped[0, 0], exact_dropped)
    assert np.array_equal(largest[0, 0], exact_largest)


def test_forced_sweep_after_31_pops():
    # one bank kept busy for 31 issue slots, then an event into an empty queue
    cycles = 120
    arrivals = np.zeros((cycles, 1, 1), dtype=np.int8)
    arrivals[1:64:2, 0, 0] = 1
    dropped, largest, _, delayed = model.simulate_queues(arrivals, [32])
    assert dropped.sum() == 0
    assert largest.max() == 1
    assert delayed.sum() == 1

    # the same load without the 31st pop emptying the queue gives no delay
    calm = np.zeros((cycles, 1, 1), dtype=np.int8)
    calm[0:20:4, 0, 0] = 1
    assert model.simulate_queues(calm, [32])[3].sum() == 0


def test_sweeps_every_32_slots_under_load():
    traffic = model.generate(4_000, 9)
    _, _, issued = model.simulate_bank_exact(traffic, 10, 64, 4_041)
    slots_per_bank = {}
    for cycle, bank, _ in issued:
        slots_per_bank.setdefault(bank, []).append(cycle)
    for cycles in slots_per_bank.values():
        run = 1
        for previous, current in zip(cycles, cycles[1:]):
            run = run + 1 if current - previous == 2 else 1
            assert run <= model.FORCED_AFTER


# conflicts

def test_conflict_in_the_cycle_of_the_holders_completion():
    a, b = model.lines_on(2, 0x11, 16, 2, seed=1)
    traffic = {"start": np.array([0, 40]), "line": np.array([a, b], dtype=np.uint64)}
    assert model.count_conflicts(traffic, 16)[0] == 1
    traffic["start"] = np.array([0, 41])
    assert model.count_conflicts(traffic, 16)[0] == 0


def test_conflict_rate_near_one_percent():
    traffic = model.generate(200_000, 1)
    conflicts, _ = model.count_conflicts(traffic, 16)
    assert 0.8 < 100.0 * conflicts / 200_000 < 1.2


# entry checker

def open_read_shared(checker, line, snooped):
    """Cluster 0's ReadShared, txn 1, with SnpShared to each snooped cluster."""
    assert checker.judge("REQ", "ReadShared", 0, 0, 0x01, "-", line) is None
    for cluster in snooped:
        assert checker.judge("SNP", "SnpShared", cluster, 0, 0x01, "-", line) is None


def test_completion_before_every_snoop_was_answered():
    checker = model.EntryChecker(16, 4)
    (line,) = model.lines_on(1, 0x12, 16, 1, seed=7)
    open_read_shared(checker, line, (2, 3))
    assert checker.judge("RSP", "SnpResp", 2, 0, 0x01, "I", line) is None
    assert checker.judge("DAT", "CompData", 0, 0, 0x01, "SC", line) == ("consistency", 3)


def test_completion_after_an_answer_from_a_cluster_not_snooped():
    # Under a mark, a SnpResp of the open transaction from a cluster that was
    # not snooped is applied although it breaks a rule, and a completion judged
    # once the mark has ended asks only that every snooped cluster answered.
    # The checker's marks never end, so the answer is put into the entry here.
    checker = model.EntryChecker(16, 4)
    (line,) = model.lines_on(1, 0x13, 16, 1, seed=8)
    open_read_shared(checker, line, (2,))
    assert checker.judge("RSP", "SnpResp", 2, 0, 0x01, "I", line) is None
    _, entry = checker.entry(line)
    entry["open"]["answered"][5] = "I"
    assert checker.judge("DAT", "CompData", 0, 0, 0x01, "SC", line) is None


# generated files

def test_workload_file_matches_generator():
    path = ROOT / "tests" / "cases" / "workload.txn"
    header = path.read_text().splitlines()[0]
    arguments = dict(re.findall(r"--([a-z-]+) (\d+)", header))
    transactions = int(arguments["transactions"])
    traffic = model.generate(transactions, int(arguments["seed"]))
    rows = [line.split() for line in path.read_text().splitlines() if not line.startswith("#")]
    assert len(rows) == transactions >= 12_100
    for index in (0, 1, transactions // 2, transactions - 1):
        start, opcode, requester, txn, line, snooped, state, grant = (int(field, 16) for field in rows[index])
        assert start == index
        assert opcode == traffic["opcode"][index]
        assert requester == traffic["requester"][index]
        assert txn == traffic["txn"][index]
        assert line == int(traffic["line"][index])
        assert snooped == traffic["snooped"][index]
        assert state == traffic["snoop_state"][index]
        assert grant == traffic["grant"][index]


def test_case_list_names_existing_cases():
    folder = ROOT / "tests" / "cases"
    listed = [line.strip() for line in (folder / "index.txt").read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    assert listed
    for name in listed:
        assert (folder / name).is_file(), name


def test_cases_agree_with_the_entry_checker():
    num_banks, held_depth = model.read_package(names=("NUM_BANKS", "HELD_DEPTH"))
    cases = sorted((ROOT / "tests" / "cases").glob("*.case"))
    assert cases
    for path in cases:
        assert model.check_case(path, num_banks, held_depth) == [], path.name


def test_entry_checker_catches_a_wrong_expectation(tmp_path):
    num_banks, held_depth = model.read_package(names=("NUM_BANKS", "HELD_DEPTH"))
    source = ROOT / "tests" / "cases" / "two_lines_one_entry.case"
    wrong = tmp_path / "wrong.case"
    wrong.write_text(source.read_text().replace("fault legality 2", "fault consistency 3"))
    assert model.check_case(wrong, num_banks, held_depth)


def test_cases_match_their_generator(tmp_path):
    model.main(["cases", "--out", str(tmp_path)])
    folder = ROOT / "tests" / "cases"
    for path in tmp_path.iterdir():
        assert path.read_text() == (folder / path.name).read_text(), path.name
