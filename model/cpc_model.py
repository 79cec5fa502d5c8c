#!/usr/bin/env python3
"""Reference model of Trough-CPC whole transactions: traffic, bank queues, fault collection, sizing."""

import argparse
import multiprocessing
import re
import sys
import time
from collections import deque
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent

# protocol encodings
READ_SHARED = 0
READ_UNIQUE = 1
STATE_I = 0
STATE_SC = 1
STATE_UC = 2
STATE_UD = 3
CLUSTERS = 4

# event offsets from the REQ flit, in cycles
SNP_DELAY = 6
RSP_DELAY = 26
DAT_DELAY = 40
DELAYS = (0, SNP_DELAY, RSP_DELAY, DAT_DELAY)

ENTRIES = 256
FORCED_AFTER = 31
COARSE = 64
DEFAULT_TIMEOUT = 320

SIZING_BANKS = (16, 18, 20)
SIZING_DEPTHS = (12, 16, 24, 32, 36, 40, 48, 64)
SIZING_SEEDS = (1, 2, 3, 4, 5, 6, 7, 8)
SIZING_CYCLES = 1_000_000

WORKLOAD_SEED = 2024
WORKLOAD_TRANSACTIONS = 12_100


# line placement

_REV16 = np.array([int(f"{value:016b}"[::-1], 2) for value in range(1 << 16)],
                  dtype=np.uint32)


def line_tag(lines):
    return np.asarray(lines, dtype=np.uint64) >> np.uint64(8)


def line_entry(lines):
    lines = np.asarray(lines, dtype=np.uint64)
    entry = np.zeros(lines.shape, dtype=np.uint64)
    for byte in range(5):
        entry ^= (lines >> np.uint64(8 * byte)) & np.uint64(0xFF)
    return entry.astype(np.int64)


def line_hash(lines):
    lines = np.asarray(lines, dtype=np.uint64)
    low = (lines & np.uint64(0xFFFF)).astype(np.int64)
    middle = ((lines >> np.uint64(16)) & np.uint64(0xFFFF)).astype(np.uint32)
    top = ((lines >> np.uint64(32)) & np.uint64(0xFF)).astype(np.uint32)
    return (_REV16[low] ^ middle ^ ((top << np.uint32(8)) | top)).astype(np.int64)


def line_bank(lines, num_banks):
    return (line_hash(lines) * num_banks) >> 16


def slice_bank(lines, num_banks):
    """A plain bit slice, kept to show why the hash exists."""
    lines = np.asarray(lines, dtype=np.uint64)
    width = max(1, (num_banks - 1).bit_length())
    return (lines & np.uint64((1 << width) - 1)).astype(np.int64) % num_banks


def line_from_record(tag, entry):
    tag = int(tag)
    fold = (tag ^ (tag >> 8) ^ (tag >> 16) ^ (tag >> 24)) & 0xFF
    return (tag << 8) | (int(entry) ^ fold)


def read_package(path=ROOT / "rtl" / "cpc_pkg.sv", names=("NUM_BANKS", "QUEUE_DEPTH")):
    text = Path(path).read_text()
    sizes = []
    for name in names:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise SystemExit(f"{name} not found in {path}")
        sizes.append(int(match.group(1)))
    return tuple(sizes)


def lines_on(bank, entry, num_banks, count, seed=1):
    """Lines that fall in one bank and one entry."""
    rng = np.random.default_rng(seed)
    found = []
    while len(found) < count:
        line = line_from_record(int(rng.integers(0, 1 << 32)), entry)
        if int(line_bank([line], num_banks)[0]) == bank and line not in found:
            found.append(line)
    return found


# traffic

def generate(transactions, seed):
    """One legal ReadShared or ReadUnique a cycle at a uniform random line."""
    rng = np.random.default_rng(seed)

    # every line is used once, so none is reused while open
    lines = rng.integers(0, 1 << 40, size=transactions, dtype=np.uint64)
    while True:
        _, first = np.unique(lines, return_index=True)
        if first.size == lines.size:
            break
        repeat = np.ones(lines.size, dtype=bool)
        repeat[first] = False
        lines[repeat] = rng.integers(0, 1 << 40, size=int(repeat.sum()), dtype=np.uint64)

    opcode = rng.integers(0, 2, size=transactions)
    requester = rng.integers(0, CLUSTERS, size=transactions)
    snooped = (requester + rng.integers(1, CLUSTERS, size=transactions)) % CLUSTERS

    # SnpShared leaves I or SC, SnpUnique leaves I
    kept_shared = rng.integers(0, 2, size=transactions).astype(bool)
    snoop_state = np.where((opcode == READ_SHARED) & kept_shared, STATE_SC, STATE_I)

    # ReadShared: SC, or UC when nobody kept SC. ReadUnique: UC or UD
    coin = rng.integers(0, 2, size=transactions).astype(bool)
    grant = np.where(opcode == READ_UNIQUE,
                     np.where(coin, STATE_UD, STATE_UC),
                     np.where(kept_shared | coin, STATE_SC, STATE_UC))

    # transaction IDs count per requester
    txn = np.zeros(transactions, dtype=np.int64)
    for cluster in range(CLUSTERS):
        mine = requester == cluster
        txn[mine] = np.arange(int(mine.sum())) % 256

    return {
        "start": np.arange(transactions, dtype=np.int64),
        "opcode": opcode.astype(np.int64),
        "requester": requester.astype(np.int64),
        "txn": txn,
        "line": lines,
        "snooped": snooped.astype(np.int64),
        "snoop_state": snoop_state.astype(np.int64),
        "grant": grant.astype(np.int64),
    }


def check_legal(traffic):
    """Raise if a transaction breaks a rule of the interface."""
    opcode = traffic["opcode"]
    shared = opcode == READ_SHARED
    unique = opcode == READ_UNIQUE
    assert np.all(shared | unique)
    assert np.all(traffic["snooped"] != traffic["requester"])
    assert np.all(traffic["requester"] < CLUSTERS) and np.all(traffic["snooped"] < CLUSTERS)
    state = traffic["snoop_state"]
    grant = traffic["grant"]
    assert np.all(~unique | (state == STATE_I))
    assert np.all(~shared | (state == STATE_I) | (state == STATE_SC))
    assert np.all(~unique | (grant == STATE_UC) | (grant == STATE_UD))
    assert np.all(~shared | (grant == STATE_SC) | ((grant == STATE_UC) & (state == STATE_I)))
    assert np.unique(traffic["line"]).size == traffic["line"].size
    for cluster in range(CLUSTERS):
        mine = np.flatnonzero(traffic["requester"] == cluster)
        ids = traffic["txn"][mine]
        starts = traffic["start"][mine]
        # an ID comes back only after its last use has completed
        for lag in range(1, 256):
            if lag >= ids.size:
                break
            same = ids[lag:] == ids[:-lag]
            assert np.all(~same | (starts[lag:] > starts[:-lag] + DAT_DELAY))


# bank queues

def bank_arrivals(traffic, num_banks, cycles):
    """Events written into each bank queue per cycle, shape (cycles, banks)."""
    bank = line_bank(traffic["line"], num_banks)
    counts = np.zeros(cycles * num_banks, dtype=np.int64)
    for delay in DELAYS:
        cycle = traffic["start"] + delay
        keep = cycle < cycles
        counts += np.bincount(cycle[keep] * num_banks + bank[keep],
                              minlength=cycles * num_banks)
    return counts.reshape(cycles, num_banks).astype(np.int8)


def simulate_queues(arrivals, depths, timeout=DEFAULT_TIMEOUT):
    """Queue occupancy of every bank, edge by edge.

    arrivals has shape (cycles, seeds, banks). Every depth is run at once.
    Returns per (seed, depth, bank): events dropped, largest occupancy, events
    that arrived under a bank mark, and events whose issue slot was taken by a
    forced sweep although they arrived into an empty queue.
    """
    cycles, seeds, banks = arrivals.shape
    depth = np.asarray(depths, dtype=np.int16).reshape(1, -1, 1)
    shape = (seeds, len(depths), banks)
    occupancy = np.zeros(shape, dtype=np.int16)
    since_sweep = np.zeros(shape, dtype=np.int16)
    dropped = np.zeros(shape, dtype=np.int64)
    largest = np.zeros(shape, dtype=np.int16)
    under_mark = np.zeros(shape, dtype=np.int64)
    delayed = np.zeros(shape, dtype=np.int64)
    last_drop = np.full(shape, -(10 ** 9), dtype=np.int64)
    head_from_empty = np.zeros(shape, dtype=bool)
    mark_span = (timeout + 1) * COARSE

    for cycle in range(cycles):
        incoming = arrivals[cycle].astype(np.int16)[:, None, :]
        before = occupancy.copy()

        # issue slot: a sweep when the queue is empty or after 31 pops
        if cycle % 2 == 0:
            forced = since_sweep >= FORCED_AFTER
            sweep = (before == 0) | forced
            delayed += forced & (before > 0) & head_from_empty
            pop = ~sweep
            occupancy -= pop
            since_sweep = np.where(sweep, 0, since_sweep + 1).astype(np.int16)
            head_from_empty &= sweep

        # queue writes, later lanes dropped first, into the slot just freed too
        if incoming.any():
            kept = np.minimum(incoming, depth - occupancy)
            lost = incoming - kept
            head_from_empty |= (occupancy == 0) & (kept > 0)
            occupancy += kept
            if lost.any():
                dropped += lost
                last_drop = np.where(lost > 0, cycle, last_drop)
            marked = (cycle // COARSE - last_drop // COARSE) <= timeout
            if cycle - last_drop.max() < mark_span:
                under_mark += np.where(marked, incoming, 0)
            np.maximum(largest, occupancy, out=largest)

    return dropped, largest, under_mark, delayed


def simulate_bank_exact(traffic, num_banks, depth, cycles):
    """Event by event, per bank, in lane order. Slow, used to check simulate_queues."""
    bank = line_bank(traffic["line"], num_banks)
    by_cycle = {}
    for lane, delay in enumerate(DELAYS):
        for index in range(traffic["start"].size):
            cycle = int(traffic["start"][index]) + delay
            if cycle < cycles:
                by_cycle.setdefault(cycle, []).append((lane, index))
    queues = [deque() for _ in range(num_banks)]
    since_sweep = [0] * num_banks
    dropped = [0] * num_banks
    largest = [0] * num_banks
    issued = []
    for cycle in range(cycles):
        if cycle % 2 == 0:
            for b in range(num_banks):
                if not queues[b] or since_sweep[b] >= FORCED_AFTER:
                    since_sweep[b] = 0
                else:
                    issued.append((cycle, b, queues[b].popleft()))
                    since_sweep[b] += 1

        # the slot that this edge's issue frees takes a write at the same edge
        space = [depth - len(queue) for queue in queues]
        for lane, index in sorted(by_cycle.get(cycle, [])):
            b = int(bank[index])
            if space[b] > 0:
                queues[b].append((lane, index))
                space[b] -= 1
            else:
                dropped[b] += 1
        for b in range(num_banks):
            largest[b] = max(largest[b], len(queues[b]))
    return np.array(dropped), np.array(largest), issued


# capacity conflicts and lost-track marks

def count_conflicts(traffic, num_banks, timeout=DEFAULT_TIMEOUT):
    """Requests whose entry is held by another open line, and events under their marks.

    Events on one entry are judged in arrival order, and within a cycle in lane
    order, so a REQ in the cycle of the holder's CompData still conflicts.
    Queue waits are left out of the mark ages (a few cycles against T intervals).
    """
    key = (line_bank(traffic["line"], num_banks) * ENTRIES
           + line_entry(traffic["line"])).tolist()
    start = traffic["start"].tolist()
    held_until = [-1] * (num_banks * ENTRIES)
    mark_time = [None] * (num_banks * ENTRIES)
    conflicts = 0
    marked = 0
    for index, cycle in enumerate(start):
        slot = key[index]
        stamp = mark_time[slot]
        in_force = stamp is not None and cycle // COARSE - stamp // COARSE <= timeout
        if in_force:
            marked += 1
        if held_until[slot] >= cycle:
            # its SNP, SnpResp and CompData are not judged and restart the mark
            conflicts += 1
            marked += 3
            mark_time[slot] = cycle + DAT_DELAY
        else:
            held_until[slot] = cycle + DAT_DELAY
    return conflicts, marked



# fault collection

READ_SLOT = 3
CAPACITY_CONFLICT = 1
CAPACITY_DROPPED = 2
CAPACITY_HELD = 3
COUNT_LIMIT = 255


def next_in_turn(asking, last, num_banks):
    """The lowest asking bank above last, else the lowest; last is -1 after a reset."""
    for step in range(1, num_banks + 1):
        bank = (last + step) % num_banks
        if asking[bank]:
            return bank
    return -1


def collect(capacity, faults=(), num_banks=16, cap_last=-1, fault_last=-1):
    """Records in the order fault collection writes them, from an idle start.

    capacity holds (bank, time, count, code) for capacity events, with the
    time that a record of their own would have: the check cycle, or the tap
    cycle + 4 for drops. faults holds (bank, time) for fault records. Cycles
    count from the main reset, so a cycle whose count is 3 modulo 8 is the
    store's read slot. Each result is a dict with kind ("fault" or
    "capacity"), bank, time, count, code and taken, the cycle in which the
    record is copied into the record register.
    """
    events = {}
    for bank, at, count, code in capacity:
        if (at, bank) in events:
            old_count, old_code = events[(at, bank)]
            # a checked event of the cycle goes ahead of its drops
            events[(at, bank)] = (old_count + count, code if code != CAPACITY_DROPPED else old_code)
        else:
            events[(at, bank)] = (count, code)
    fault_at = {(at, bank) for bank, at in faults}
    times = [at for at, _ in events] + [at for at, _ in fault_at]
    if not times:
        return []
    first, last = min(times), max(times)

    shown = [None] * num_banks      # waiting capacity record: [time, count, code]
    asking = [False] * num_banks    # the request view, one cycle old
    taking = [False] * num_banks
    waiting = [None] * num_banks    # fault record time, asked for from the next cycle
    held = False                    # the record register holds a record
    written = []
    cycle = first - 1
    while True:
        read_slot = cycle % 8 == READ_SLOT
        blocked = held and read_slot
        any_waiting = any(at is not None for at in waiting)

        # into the record register: a take, else a fault record
        grant = -1
        if any(taking):
            bank = taking.index(True)
            at, count, code = shown[bank]
            written.append({"kind": "capacity", "bank": bank, "time": at, "count": count,
                            "code": code, "taken": cycle})
        elif any_waiting and not blocked:
            grant = next_in_turn([at is not None for at in waiting], fault_last, num_banks)
            fault_last = grant
            written.append({"kind": "fault", "bank": grant, "time": waiting[grant], "count": 1,
                            "code": 0, "taken": cycle})

        # a take starts, to be in the next cycle
        start = -1
        if any(asking) and not any_waiting and not any(taking) and not blocked:
            start = next_in_turn(asking, cap_last, num_banks)
            cap_last = start

        # the next cycle
        held = any(taking) or grant >= 0 or blocked
        if grant >= 0:
            waiting[grant] = None
        for bank in range(num_banks):
            count, code = events.get((cycle + 1, bank), (0, None))
            asking[bank] = shown[bank] is not None and not taking[bank]
            if asking[bank]:
                shown[bank][1] = min(COUNT_LIMIT, shown[bank][1] + count)
            elif count:
                shown[bank] = [cycle + 1, min(COUNT_LIMIT, count), code]
            else:
                shown[bank] = None
            taking[bank] = bank == start
            if (cycle, bank) in fault_at:
                waiting[bank] = cycle
        cycle += 1
        busy = held or any(taking) or any(asking) or any(s is not None for s in shown) \
            or any(at is not None for at in waiting)
        if cycle > last and not busy:
            return written


def capacity_pulses(written, pulse_enable=lambda cycle: True):
    """fault_pulse cycles of the records: a fault's, and a new capacity record's
    when CTRL bit 4 is set in the cycle of its time."""
    return sorted({record["time"] + 1 for record in written
                   if record["kind"] == "fault" or pulse_enable(record["time"])})

# sizing sweep

def sizing_job(num_banks, cycles=SIZING_CYCLES, seeds=SIZING_SEEDS, depths=SIZING_DEPTHS):
    began = time.time()
    arrivals = np.stack([bank_arrivals(generate(cycles, seed), num_banks, cycles)
                         for seed in seeds], axis=1)
    dropped, largest, under_mark, delayed = simulate_queues(arrivals, depths)
    conflicts = []
    conflict_marked = []
    for seed in seeds:
        count, marked = count_conflicts(generate(cycles, seed), num_banks)
        conflicts.append(count)
        conflict_marked.append(marked)
    events = int(arrivals.sum(dtype=np.int64)) // len(seeds)
    return {
        "num_banks": num_banks,
        "events": events,
        "dropped": dropped.sum(axis=2),
        "largest": largest.max(axis=2),
        "under_mark": under_mark.sum(axis=2),
        "delayed": delayed.sum(axis=2),
        "conflicts": np.array(conflicts),
        "conflict_marked": np.array(conflict_marked),
        "seconds": time.time() - began,
    }


def sizing_table(results, cycles, seeds, depths):
    lines = []
    lines.append(f"Whole transactions, one a cycle, {cycles} cycles, seeds "
                 f"{', '.join(str(seed) for seed in seeds)}. Events lost per million "
                 f"events (mean over seeds), per run (each seed), largest occupancy of any queue.")
    lines.append("")
    header = (f"{'banks':>5} {'depth':>5} {'lost/M':>8} {'lost per run':>24} "
              f"{'max occ':>7} {'conflict %':>10} {'lost-track %':>12} {'late issue':>10}")
    lines.append(header)
    lines.append("-" * len(header))
    clean = []
    for result in results:
        events = result["events"]
        conflict_rate = 100.0 * result["conflicts"].mean() / cycles
        for column, depth in enumerate(depths):
            dropped = result["dropped"][:, column]
            per_million = 1e6 * dropped.mean() / events
            marked = result["conflict_marked"] + result["under_mark"][:, column]
            lost_track = 100.0 * marked.mean() / events
            per_run = "/".join(str(int(value)) for value in dropped)
            lines.append(f"{result['num_banks']:>5} {depth:>5} {per_million:>8.2f} {per_run:>24} "
                         f"{int(result['largest'][:, column].max()):>7} {conflict_rate:>10.3f} "
                         f"{lost_track:>12.3f} {int(result['delayed'][:, column].sum()):>10}")
            if not dropped.any():
                clean.append((result["num_banks"], depth))
    lines.append("")
    if clean:
        pairs = ", ".join(f"({banks}, {depth})" for banks, depth in clean)
        lines.append(f"No loss over every seed: {pairs}.")
        banks, depth = min(clean)
        lines.append(f"Smallest such pair: NUM_BANKS = {banks}, QUEUE_DEPTH = {depth}.")
    else:
        lines.append("No pair ran without loss.")
    lines.append("late issue: events that arrived into an empty queue and lost their "
                 "issue slot to a forced sweep (detection one slot late).")
    return "\n".join(lines) + "\n", clean


def run_sizing(args):
    began = time.time()
    banks = args.banks
    workers = min(4, len(banks), args.workers)
    with multiprocessing.Pool(workers) as pool:
        results = pool.starmap(sizing_job, [(num_banks, args.cycles, tuple(args.seeds),
                                             tuple(args.depths)) for num_banks in banks])
    text, _ = sizing_table(results, args.cycles, args.seeds, args.depths)
    text += f"Run time {time.time() - began:.0f} s with {workers} workers.\n"
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(text, end="")


# workload vectors

def write_workload(args):
    num_banks, depth = read_package() if args.package else (args.num_banks, args.depth)
    traffic = generate(args.transactions, args.seed)
    check_legal(traffic)

    cycles = args.transactions + DAT_DELAY + 1
    arrivals = bank_arrivals(traffic, num_banks, cycles)[:, None, :]
    dropped, largest, _, delayed = simulate_queues(arrivals, [depth])
    conflicts, marked = count_conflicts(traffic, num_banks, timeout=1 << 20)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as handle:
        handle.write("# Generated by model/cpc_model.py workload "
                     f"--transactions {args.transactions} --seed {args.seed} "
                     f"--num-banks {num_banks} --depth {depth}; do not edit.\n")
        handle.write("# START OPCODE REQUESTER TXN LINE SNOOPED SNOOP_STATE GRANT (hex)\n")
        handle.write(f"# NUM_BANKS {num_banks} QUEUE_DEPTH {depth}: dropped {int(dropped.sum())}, "
                     f"capacity conflicts {conflicts}, events under conflict marks {marked}\n")
        for index in range(args.transactions):
            handle.write(f"{traffic['start'][index]:x} {traffic['opcode'][index]:x} "
                         f"{traffic['requester'][index]:x} {traffic['txn'][index]:x} "
                         f"{int(traffic['line'][index]):010x} {traffic['snooped'][index]:x} "
                         f"{traffic['snoop_state'][index]:x} {traffic['grant'][index]:x}\n")

    print(f"wrote {out}: {args.transactions} transactions, seed {args.seed}")
    print(f"NUM_BANKS {num_banks}, QUEUE_DEPTH {depth}: events dropped {int(dropped.sum())}, "
          f"largest queue occupancy {int(largest.max())}, late issues {int(delayed.sum())}")
    print(f"capacity conflicts the bench should see: {conflicts}")
    print(f"events under conflict marks (marks outlasting the run): {marked}")
    if dropped.any():
        raise SystemExit("the workload drops events at these sizes")


# case checker

CHANNELS = {"REQ": 0, "SNP": 1, "RSP": 2, "DAT": 3}
REQUESTS = ("ReadShared", "ReadUnique", "CleanUnique", "WriteBack", "Evict")
ALLOWED_SNOOP = {"ReadShared": "SnpShared", "ReadUnique": "SnpUnique", "CleanUnique": "SnpUnique"}
COMPLETION = {"ReadShared": "CompData", "ReadUnique": "CompData", "CleanUnique": "Comp",
              "WriteBack": "CopyBackData", "Evict": "Comp"}
GRANTS = {"ReadShared": {"SC", "UC"}, "ReadUnique": {"UC", "UD"}, "WriteBack": {"UC", "UD", "SD"}}


class EntryChecker:
    """The bank rules on whole events, in arrival order, with no time.

    Marks never end and no sweep runs, so it judges the events of a short case
    and says nothing of timeouts. It follows the rules the models settled on.
    """

    def __init__(self, num_banks, held_depth):
        self.num_banks = num_banks
        self.held_depth = held_depth
        self.entries = {}
        self.held_used = {}

    def entry(self, line):
        key = (int(line_bank([line], self.num_banks)[0]), int(line_entry([line])[0]))
        if key not in self.entries:
            self.entries[key] = {"tag": None, "open": None, "pending": {}, "mark": None}
        return key, self.entries[key]

    def judge(self, channel, opcode, cluster, requester, txn, state, line):
        key, entry = self.entry(line)
        tag = line >> 8
        holding = entry["tag"] == tag and (entry["open"] or entry["pending"])
        mark = entry["mark"]
        judged = mark is None or (mark == "narrow" and holding)
        outcome = None

        if channel == "REQ":
            if entry["tag"] not in (None, tag) and (entry["open"] or entry["pending"]):
                entry["mark"] = mark or "narrow"
                return None
            if not holding:
                entry.update(tag=tag, open=self.opened(requester, txn, opcode), pending={})
                return None
            if (entry["open"] and entry["open"]["requester"] == requester) or requester in entry["pending"]:
                outcome = ("race", 1)
            elif self.held_used.get(key[0], 0) >= self.held_depth:
                entry["pending"][requester] = None
                entry["mark"] = "full"
                return None
            else:
                self.held_used[key[0]] = self.held_used.get(key[0], 0) + 1
                snooped = bool(entry["open"] and requester in entry["open"]["snooped"])
                entry["pending"][requester] = {"txn": txn, "opcode": opcode, "snooped": snooped}
                return None
        elif not holding:
            outcome = ("unexpected", 1)
        else:
            pending = entry["pending"]
            if entry["open"] and mark and requester != entry["open"]["requester"] and requester in pending:
                entry["open"] = None
                judged = False
            if not entry["open"]:
                if requester not in pending:
                    outcome = ("unexpected", 1)
                elif pending[requester] is None:
                    del pending[requester]
                    entry["open"] = self.opened(requester, txn, None)
                    entry["mark"] = "full"
                    judged = False
                elif pending[requester]["txn"] != txn:
                    outcome = ("race", 3)
                else:
                    slot = pending.pop(requester)
                    self.held_used[key[0]] -= 1
                    entry["open"] = self.opened(requester, txn, slot["opcode"])
                    entry["open"]["copy_back_snooped"] = slot["snooped"]
            if outcome is None:
                outcome = self.judge_open(entry, channel, opcode, cluster, requester, txn, state)

        if outcome is None:
            return None
        if mark and outcome in (("race", 3), ("unexpected", 1)):
            judged = False
        if judged:
            self.free(key, entry)
            entry["mark"] = "full"
            return outcome
        current = entry["open"]
        if current and channel in ("RSP", "DAT") and opcode != "SnpResp" \
                and current["requester"] == requester and current["txn"] == txn:
            self.complete(entry)
        if not (mark and not holding):
            entry["mark"] = "full"
        return None

    @staticmethod
    def opened(requester, txn, opcode):
        return {"requester": requester, "txn": txn, "opcode": opcode, "snooped": set(),
                "answered": {}, "copy_back_snooped": False}

    def free(self, key, entry):
        self.held_used[key[0]] = self.held_used.get(key[0], 0) - sum(
            1 for slot in entry["pending"].values() if slot is not None)
        entry.update(open=None, pending={})

    @staticmethod
    def complete(entry):
        entry["open"] = None
        if not entry["pending"]:
            entry["tag"] = None

    def judge_open(self, entry, channel, opcode, cluster, requester, txn, state):
        current = entry["open"]
        request = current["opcode"]
        if requester != current["requester"] or txn != current["txn"]:
            return ("race", 3)
        if channel == "SNP":
            if cluster == requester:
                return ("race", 2)
            if cluster in current["snooped"]:
                return ("consistency", 4)
            if request is not None and ALLOWED_SNOOP.get(request) != opcode:
                return ("legality", 4)
            current["snooped"].add(cluster)
            for other, slot in entry["pending"].items():
                if other == cluster and slot and slot["opcode"] == "WriteBack":
                    slot["snooped"] = True
            return None
        if opcode == "SnpResp":
            if cluster not in current["snooped"]:
                return ("consistency", 1)
            if cluster in current["answered"]:
                return ("consistency", 2)
            allowed = {"I", "SC"} if request == "ReadShared" else {"I"}
            if request is not None and state not in allowed:
                return ("legality", 1)
            current["answered"][cluster] = state
            return None
        if request is not None:
            if any(cluster not in current["answered"] for cluster in current["snooped"]):
                return ("consistency", 3)
            if COMPLETION[request] != opcode:
                return ("legality", 5)
            grants = GRANTS.get(request)
            if grants and not (request == "WriteBack" and current["copy_back_snooped"]) \
                    and state not in grants:
                return ("legality", 2)
            kept = set(current["answered"].values()) - {"I"}
            if request == "ReadShared" and state == "UC" and "SC" in kept:
                return ("legality", 3)
            if request == "ReadUnique" and kept:
                return ("legality", 3)
        self.complete(entry)
        return None


def read_case(path):
    """Events of a case in arrival order, each with the fault it must raise."""
    events = []
    cycle = 0
    for text in Path(path).read_text().splitlines():
        words = text.split("#")[0].split()
        if not words:
            continue
        if words[0] == "ev":
            cycle += int(words[1])
            events.append({"cycle": cycle, "channel": words[2], "opcode": words[3],
                           "cluster": int(words[4]), "requester": int(words[5]),
                           "txn": int(words[6], 16), "state": words[7],
                           "line": int(words[8], 16), "fault": None})
        elif words[0] == "fault":
            events[-1]["fault"] = (words[1], int(words[2]))
        elif words[0] == "wait":
            cycle += int(words[1])
    events.sort(key=lambda event: (event["cycle"], CHANNELS[event["channel"]]))
    return events


def check_case(path, num_banks, held_depth):
    """Faults the entry checker raises against those the case expects."""
    checker = EntryChecker(num_banks, held_depth)
    mismatches = []
    for event in read_case(path):
        raised = checker.judge(event["channel"], event["opcode"], event["cluster"],
                               event["requester"], event["txn"], event["state"], event["line"])
        if raised != event["fault"]:
            mismatches.append((event["cycle"], event["channel"], event["opcode"], raised, event["fault"]))
    return mismatches


# directed cases

class CaseWriter:
    """Builds a case file from events at absolute cycles."""

    def __init__(self, name, about):
        self.name = name
        self.text = [f"# Generated by model/cpc_model.py cases; do not edit."]
        self.text += [f"# {line}" if line else "#" for line in about]
        self.cursor = 0
        self.last_channel = None

    def timeout(self, value):
        self.text.append(f"timeout {value}")

    def comment(self, text):
        self.text.append(f"# {text}")

    def ev(self, cycle, channel, opcode, cluster, requester, txn, state, line, fault=None):
        gap = cycle - self.cursor
        assert gap >= 0, (self.name, cycle, self.cursor)
        assert gap > 0 or channel != self.last_channel, (self.name, cycle, channel)
        self.text.append(f"ev {gap} {channel} {opcode} {cluster} {requester} {txn:02x} {state} {line:010x}")
        if fault:
            self.text.append(f"fault {fault[0]} {fault[1]}")
        self.cursor = cycle
        self.last_channel = channel

    def expect_timeout(self, code, within):
        self.text.append(f"expect_timeout timeout {code} {within}")

    def wait(self, cycles):
        self.text.append(f"wait {cycles}")
        self.cursor += cycles
        self.last_channel = None

    def write(self, folder):
        path = Path(folder) / f"{self.name}.case"
        path.write_text("\n".join(self.text) + "\n")
        return path


def case_two_lines_one_entry(num_banks):
    a, b = lines_on(3, 0x25, num_banks, 2, seed=11)
    case = CaseWriter("two_lines_one_entry", [
        "Lines A and B share bank 3 entry 0x25. B's request reaches the bank two",
        "cycles after A's, so B reads the entry before A's allocation is written and",
        "gets it by forwarding: B is a capacity conflict and A stays in the entry.",
        "Had B overwritten A, A's snoop would be a race 3 against B.",
    ])
    case.ev(0, "REQ", "ReadUnique", 0, 0, 0x01, "-", a)
    case.ev(2, "REQ", "ReadUnique", 1, 1, 0x01, "-", b)
    case.comment("A is judged, B falls under the conflict mark")
    case.ev(6, "SNP", "SnpUnique", 2, 0, 0x01, "-", a)
    case.ev(8, "SNP", "SnpUnique", 3, 1, 0x01, "-", b)
    case.ev(26, "RSP", "SnpResp", 2, 0, 0x01, "I", a)
    case.ev(28, "RSP", "SnpResp", 3, 1, 0x01, "I", b)
    case.comment("SC for ReadUnique, so A is still the entry's transaction")
    case.ev(40, "DAT", "CompData", 0, 0, 0x01, "SC", a, fault=("legality", 2))
    return case


def case_entry_reused_after_completion(num_banks):
    a, b = lines_on(3, 0x25, num_banks, 2, seed=12)
    case = CaseWriter("entry_reused_after_completion", [
        "A completes and B, on the same bank and entry, requests two cycles later.",
        "B reads the entry before A's completion is written and must see it free",
        "through forwarding, so B is allocated and its bad snoop is judged.",
    ])
    case.ev(0, "REQ", "ReadShared", 0, 0, 0x02, "-", a)
    case.ev(40, "DAT", "CompData", 0, 0, 0x02, "SC", a)
    case.ev(42, "REQ", "ReadShared", 1, 1, 0x02, "-", b)
    case.ev(48, "SNP", "SnpUnique", 2, 1, 0x02, "-", b, fault=("legality", 4))
    return case


def case_late_response_after_timeout(num_banks):
    (a,) = lines_on(5, 0x40, num_banks, 1, seed=13)
    case = CaseWriter("late_response_after_timeout", [
        "A ReadUnique stalls after its snoop. With T = 20 the age passes T between",
        "1,281 and 1,344 cycles after the check, and the sweeper of an idle bank",
        "visits every entry each 512 cycles, so the timeout comes by cycle 1,880.",
        "The late response and completion then meet the timed-out entry under its",
        "mark (at least 1,280 cycles long) and raise nothing: one stall, one fault.",
    ])
    case.timeout(20)
    case.ev(0, "REQ", "ReadUnique", 0, 0, 0x03, "-", a)
    case.ev(6, "SNP", "SnpUnique", 1, 0, 0x03, "-", a)
    case.expect_timeout(1, 1900)
    case.wait(2000)
    case.ev(2007, "RSP", "SnpResp", 1, 0, 0x03, "I", a)
    case.ev(2021, "DAT", "CompData", 0, 0, 0x03, "UC", a)
    case.wait(200)
    return case


def case_sweep_after_completion(num_banks):
    bank = 6
    first = 0x10
    entries = [(first + 3 * index) % ENTRIES for index in range(ENTRIES + 8)]
    lines = [lines_on(bank, entry, num_banks, 1, seed=100 + index)[0]
             for index, entry in enumerate(entries)]
    case = CaseWriter("sweep_after_completion", [
        "264 ReadShared transactions in bank 6, a request every 8 cycles and each",
        "completion 44 cycles later, so the bank's slots run request, sweep,",
        "completion, sweep. The sweep pointer moves two entries per request and the",
        "requests three, so over the run a sweep follows a request and a completion",
        "on its own entry once for every offset. A sweep that missed the update",
        "would erase a new transaction (unexpected 1 at its completion) or write a",
        "finished one back open (timeout 1 in the final wait). No fault is expected.",
    ])
    case.timeout(2)
    events = []
    for index, line in enumerate(lines):
        start = 8 * index
        events.append((start, 0, "REQ", "ReadShared", 0, index % 4, index % 256, "-", line))
        events.append((start + 44, 3, "DAT", "CompData", 0, index % 4, index % 256, "SC", line))
    for cycle, _, channel, opcode, cluster, requester, txn, state, line in sorted(events):
        case.ev(cycle, channel, opcode, cluster, requester, txn, state, line)
    case.wait(1200)
    return case


def case_dropped_completion(num_banks, depth):
    (a,) = lines_on(9, 0x51, num_banks, 1, seed=14)
    fillers = [lines_on(9, entry, num_banks, 1, seed=200 + entry)[0]
               for entry in range(0x60, 0x60 + 40)]
    case = CaseWriter("dropped_completion", [
        f"A ReadShared is open in bank 9 when 40 legal transactions of other lines",
        f"flood the bank with four events a cycle (queue depth {depth}), so A's",
        "CompData is dropped and the bank is marked. A's entry stays open. Once the",
        "mark has ended, the sweeper must free A, and the fillers whose completions",
        "were dropped, with no timeout fault, and a new request of A's requester on",
        "A's line must not be a race 1.",
    ])
    case.timeout(2)
    case.ev(0, "REQ", "ReadShared", 0, 0, 0x04, "-", a)
    events = []
    start = 10
    for index, line in enumerate(fillers):
        cycle = start + index
        requester = 1 + index % 3
        snooped = (requester % 3) + 1
        txn = 0x40 + index
        events.append((cycle, 0, "REQ", "ReadShared", 0, requester, txn, "-", line))
        events.append((cycle + 1, 1, "SNP", "SnpShared", snooped, requester, txn, "-", line))
        events.append((cycle + 2, 2, "RSP", "SnpResp", snooped, requester, txn, "I", line))
        events.append((cycle + 3, 3, "DAT", "CompData", 0, requester, txn, "SC", line))
    # A's CompData takes the DAT lane in the full queue, that filler's comes after
    moved = [index for index, event in enumerate(events) if event[0] == start + 30 and event[1] == 3]
    for index in moved:
        events[index] = (start + 44,) + events[index][1:]
    events.append((start + 30, 3, "DAT", "CompData", 0, 0, 0x04, "SC", a))
    for cycle, _, channel, opcode, cluster, requester, txn, state, line in sorted(events, key=lambda e: (e[0], e[1])):
        case.ev(cycle, channel, opcode, cluster, requester, txn, state, line)
    case.wait(1500)
    case.ev(start + 45 + 1500, "REQ", "ReadShared", 0, 0, 0x05, "-", a)
    case.ev(start + 45 + 1540, "DAT", "CompData", 0, 0, 0x05, "SC", a)
    case.wait(100)
    return case


def case_write_back_after_snoop(num_banks):
    (line,) = lines_on(2, 0x33, num_banks, 1, seed=15)
    case = CaseWriter("write_back_after_snoop", [
        "Cluster 1 holds the line UC and sends WriteBack while cluster 0's ReadShared",
        "is open. The home node holds the WriteBack, snoops cluster 1 for cluster 0",
        "(it answers I and passes its data) and then serves the WriteBack, whose",
        "CopyBackData can only carry I. This is legal traffic and raises no fault.",
    ])
    case.ev(0, "REQ", "ReadShared", 0, 1, 0x06, "-", line)
    case.ev(40, "DAT", "CompData", 0, 1, 0x06, "UC", line)
    case.ev(50, "REQ", "ReadShared", 0, 0, 0x07, "-", line)
    case.ev(52, "REQ", "WriteBack", 0, 1, 0x08, "-", line)
    case.ev(56, "SNP", "SnpShared", 1, 0, 0x07, "-", line)
    case.ev(76, "RSP", "SnpResp", 1, 0, 0x07, "I", line)
    case.ev(90, "DAT", "CompData", 0, 0, 0x07, "SC", line)
    case.ev(100, "DAT", "CopyBackData", 0, 1, 0x08, "I", line)
    case.wait(100)
    return case


def case_held_overflow_served(num_banks, held_depth):
    entries = [0x70 + index for index in range(held_depth + 1)]
    lines = [lines_on(4, entry, num_banks, 1, seed=300 + entry)[0] for entry in entries]
    case = CaseWriter("held_overflow_served", [
        f"Bank 4's held-request table ({held_depth} slots) is filled by held requests of",
        "other lines, so the held request of cluster 2 on line E overflows (a",
        "capacity event that marks E). Every request is then served and completed.",
        "Nothing is left waiting, so no timeout 2 may follow once the mark has ended.",
    ])
    case.timeout(2)
    cycle = 0
    for index, line in enumerate(lines[:-1]):
        case.ev(cycle, "REQ", "ReadShared", 0, 0, 0x10 + index, "-", line)
        case.ev(cycle + 1, "REQ", "ReadShared", 0, 1, 0x10 + index, "-", line)
        cycle += 2
    last = lines[-1]
    case.ev(cycle, "REQ", "ReadShared", 0, 0, 0x20, "-", last)
    case.comment("held table full")
    case.ev(cycle + 1, "REQ", "ReadShared", 0, 2, 0x20, "-", last)
    cycle += 30
    for index, line in enumerate(lines[:-1]):
        case.ev(cycle, "DAT", "CompData", 0, 0, 0x10 + index, "SC", line)
        case.ev(cycle + 1, "DAT", "CompData", 0, 1, 0x10 + index, "SC", line)
        cycle += 2
    case.ev(cycle, "DAT", "CompData", 0, 0, 0x20, "SC", last)
    case.comment("the overflowed request is served")
    case.ev(cycle + 1, "DAT", "CompData", 0, 2, 0x20, "SC", last)
    case.wait(1200)
    return case


def case_conflict_lost_request(num_banks):
    other, line = lines_on(7, 0x1c, num_banks, 2, seed=16)
    case = CaseWriter("conflict_lost_request", [
        "Line O holds bank 7 entry 0x1c. Cluster 0's ReadShared on line L, which",
        "shares the entry, is a capacity conflict and is not tracked. O completes.",
        "Cluster 1's ReadShared on L, held by the home node behind cluster 0, finds",
        "the entry free and is allocated. Cluster 0's CompData then belongs to a",
        "request the checker lost, and raises no fault.",
    ])
    case.ev(0, "REQ", "ReadShared", 0, 3, 0x30, "-", other)
    case.ev(2, "REQ", "ReadShared", 0, 0, 0x31, "-", line)
    case.ev(40, "DAT", "CompData", 0, 3, 0x30, "SC", other)
    case.ev(44, "REQ", "ReadShared", 0, 1, 0x32, "-", line)
    case.ev(46, "DAT", "CompData", 0, 0, 0x31, "SC", line)
    case.ev(60, "DAT", "CompData", 0, 1, 0x32, "SC", line)
    case.wait(100)
    return case


def write_cases(args):
    num_banks, depth, held_depth = read_package(names=("NUM_BANKS", "QUEUE_DEPTH", "HELD_DEPTH"))
    folder = Path(args.out)
    cases = [
        case_two_lines_one_entry(num_banks),
        case_entry_reused_after_completion(num_banks),
        case_late_response_after_timeout(num_banks),
        case_sweep_after_completion(num_banks),
        case_held_overflow_served(num_banks, held_depth),
        case_dropped_completion(num_banks, depth),
        case_write_back_after_snoop(num_banks),
        case_conflict_lost_request(num_banks),
    ]
    index = ["# Generated by model/cpc_model.py cases; do not edit.",
             f"# Lines chosen for NUM_BANKS = {num_banks}."]
    for case in cases:
        path = case.write(folder)
        print(f"wrote {path}")
        index.append(f"{case.name}.case")
    (folder / "index.txt").write_text("\n".join(index) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sizing = commands.add_parser("sizing", help="queue sizing sweep")
    sizing.add_argument("--banks", type=int, nargs="+", default=list(SIZING_BANKS))
    sizing.add_argument("--depths", type=int, nargs="+", default=list(SIZING_DEPTHS))
    sizing.add_argument("--seeds", type=int, nargs="+", default=list(SIZING_SEEDS))
    sizing.add_argument("--cycles", type=int, default=SIZING_CYCLES)
    sizing.add_argument("--workers", type=int, default=4)
    sizing.add_argument("--out", default=str(ROOT / "build" / "model" / "sizing.txt"))

    workload = commands.add_parser("workload", help="write the bench's sustained workload")
    workload.add_argument("--transactions", type=int, default=WORKLOAD_TRANSACTIONS)
    workload.add_argument("--seed", type=int, default=WORKLOAD_SEED)
    workload.add_argument("--num-banks", type=int, default=16)
    workload.add_argument("--depth", type=int, default=32)
    workload.add_argument("--package", action="store_true",
                          help="take NUM_BANKS and QUEUE_DEPTH from rtl/cpc_pkg.sv")
    workload.add_argument("--out", default=str(ROOT / "tests" / "cases" / "workload.txn"))

    cases = commands.add_parser("cases", help="write the directed cases and their list")
    cases.add_argument("--out", default=str(ROOT / "tests" / "cases"))

    args = parser.parse_args(argv)
    if args.command == "sizing":
        run_sizing(args)
    elif args.command == "workload":
        write_workload(args)
    else:
        write_cases(args)


if __name__ == "__main__":
    sys.exit(main())
