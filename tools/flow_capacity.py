#!/usr/bin/env python3
# ============================================================================
# flow_capacity.py : overflow rate of the flow table index
# ============================================================================
"""Place random sets of keys by the two-choice rule and count the keys that
find both buckets full, which the stash must take.

A key that finds both buckets full goes to the stash and changes no bucket,
so the losses with a stash of S entries are max(0, overflow - S) for every
stash size at once.
"""

import argparse
import math
import pathlib
import sys
import time
import zlib

import numpy as np

KEY_BYTES = 13
BUCKETS = 2048
WAYS = 4
STASH_SIZES = range(0, 9)
CHECK_KEYS = 20_000
MODEL_SETS = 300


# ============================================================================
# CRC of the keys
# ============================================================================

def crc_tables():
    """Contribution of each key byte value at each position, and the CRC of
    the all-zero key. The CRC is affine in the key bits for a fixed length."""
    zero = zlib.crc32(bytes(KEY_BYTES))
    tables = np.zeros((KEY_BYTES, 256), dtype=np.uint32)
    for position in range(KEY_BYTES):
        for value in range(256):
            key = bytearray(KEY_BYTES)
            key[position] = value
            tables[position, value] = zlib.crc32(bytes(key)) ^ zero
    return tables, np.uint32(zero)


def key_crc(keys, tables, zero):
    crc = np.full(keys.shape[:-1], zero, dtype=np.uint32)
    for position in range(KEY_BYTES):
        crc ^= tables[position][keys[..., position]]
    return crc


def check_crc(tables, zero, generator):
    keys = generator.integers(0, 256, size=(CHECK_KEYS, KEY_BYTES), dtype=np.uint8)
    fast = key_crc(keys, tables, zero)
    for key, value in zip(keys, fast):
        if zlib.crc32(key.tobytes()) != int(value):
            sys.exit(f"flow_capacity: table CRC of {key.tobytes().hex()} differs from zlib")


# ============================================================================
# Placement
# ============================================================================

def place(crc):
    """Insert every key of each run in order. Returns the overflow count per
    run, the overflows whose two buckets coincide, the final bucket loads and
    the summed probability of an overflow before each key, which is exactly
    (full buckets / 2048)^2 because both buckets are uniform and independent."""
    runs, flows = crc.shape
    first = (crc & 0x7FF).astype(np.int64)
    second = ((crc >> 11) & 0x7FF).astype(np.int64)
    base = np.arange(runs, dtype=np.int64) * BUCKETS
    load = np.zeros(runs * BUCKETS, dtype=np.int8)
    full = np.zeros(runs, dtype=np.int64)
    overflow = np.zeros(runs, dtype=np.int64)
    same = np.zeros(runs, dtype=np.int64)
    probabilities = np.zeros((runs, flows), dtype=np.float64)

    for flow in range(flows):
        probabilities[:, flow] = (full / BUCKETS) ** 2
        index_first = base + first[:, flow]
        index_second = base + second[:, flow]
        load_first = load[index_first]
        load_second = load[index_second]
        target = np.where(load_second < load_first, index_second, index_first)
        lower = np.minimum(load_first, load_second)
        lost = lower >= WAYS
        overflow += lost
        same += lost & (index_first == index_second)
        full += lower == WAYS - 1
        load[target] += (~lost).astype(np.int8)

    return overflow, same, load.reshape(runs, BUCKETS), probabilities


def tail_beyond(probabilities, largest):
    """P(more than S overflows) per run for S = 0 .. largest, with independent
    overflows of the given probabilities (Poisson binomial, exact recursion).
    The counts above `largest` share the last state."""
    runs, flows = probabilities.shape
    states = np.zeros((runs, largest + 2))
    states[:, 0] = 1.0
    for flow in range(flows):
        p = probabilities[:, flow:flow + 1]
        moved = states * p
        states *= 1.0 - p
        states[:, 1:] += moved[:, :-1]
        states[:, -1] += moved[:, -1]
    # summed from the top so that tiny tails keep their precision
    return np.cumsum(states[:, :0:-1], axis=1)[:, ::-1]


# ============================================================================
# Cross-check against the reference model
# ============================================================================

def check_model(keys, overflow, stash):
    """Place the first sets of the batch, and every other set of it that loses
    a flow with this stash, through the model's table with a stash of that
    size. The unplaced flows and stash entries must equal the fast
    placement's. Sets without a loss alone would not test the stash, so the
    check fails when none of the chosen sets loses a flow."""
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
    from model import reference

    losing = [int(run) for run in np.flatnonzero(overflow > stash)[:MODEL_SETS]]
    chosen = sorted(set(range(min(MODEL_SETS, len(keys)))) | set(losing))
    lost = 0
    for run in chosen:
        table = reference.FlowTable(reference.FLOWS, stash=stash)
        if len(table.stash) != stash:
            sys.exit(f"flow_capacity: the model's table has {len(table.stash)} stash entries, "
                     f"not {stash}")
        unplaced = sum(not table.lookup(key.tobytes())[0] for key in keys[run])
        expected = max(0, int(overflow[run]) - stash)
        if unplaced != expected:
            sys.exit(f"flow_capacity: set {run} leaves {unplaced} flows unplaced in the model, "
                     f"the placement predicts {expected}")
        if table.stashed != min(int(overflow[run]), stash):
            sys.exit(f"flow_capacity: set {run} holds {table.stashed} stash entries, "
                     f"expected {min(int(overflow[run]), stash)}")
        lost += unplaced
    if not lost:
        sys.exit(f"flow_capacity: no set of the first batch loses a flow with a stash of {stash}, "
                 f"so the model cannot be compared")
    return dict(stash=stash, sets=len(chosen), losing=len(losing), lost=lost)


# ============================================================================
# Main
# ============================================================================

def upper_bound(events, runs, confidence=0.95):
    """One-sided upper bound on a per-run rate from `events` in `runs`."""
    if events == 0:
        return 1.0 - (1.0 - confidence) ** (1.0 / runs)
    low, high = events / runs, 1.0
    for _ in range(100):
        middle = (low + high) / 2
        # P(at most `events` | rate `middle`), Poisson approximation
        mean = middle * runs
        cumulative = sum(math.exp(-mean + k * math.log(mean) - math.lgamma(k + 1))
                         for k in range(events + 1))
        if cumulative > 1.0 - confidence:
            low = middle
        else:
            high = middle
    return high


def report(parts, checks=(), out=sys.stdout):
    seen = {}
    for part in parts:
        seed, (low, high) = int(part["seed"]), part["batches"]
        for other_low, other_high in seen.get(seed, []):
            if low <= other_high and other_low <= high:
                sys.exit(f"flow_capacity: batches {low} to {high} of seed {seed} are given twice")
        seen.setdefault(seed, []).append((int(low), int(high)))

    overflow = np.concatenate([part["overflow"] for part in parts])
    same = np.concatenate([part["same"] for part in parts])
    tail = np.concatenate([part["tail"] for part in parts]).mean(axis=0)
    load_histogram = sum(part["load"] for part in parts)
    runs = len(overflow)

    print(f"runs            {runs}", file=out)
    print(f"flows per run   {int(parts[0]['flows'])}", file=out)
    print(f"buckets x ways  {BUCKETS} x {WAYS}", file=out)
    print(f"seed, batches   " + ", ".join(f"{int(part['seed'])}: {int(part['batches'][0])} to "
                                          f"{int(part['batches'][1])}" for part in parts), file=out)
    print(f"overflows       {int(overflow.sum())} in {int((overflow > 0).sum())} runs, "
          f"{overflow.mean():.5f} per run, {int(same.sum())} with b1 = b2", file=out)
    for part in list(parts) + list(checks):
        if len(part.get("model", [])):
            print(f"model check     {part['command']}", file=out)
        for stash, sets, losing, lost in part.get("model", []):
            print(f"  stash {int(stash)}: {int(sets)} sets of seed {int(part['seed'])} batch "
                  f"{int(part['batches'][0])} placed by model.reference, {int(losing)} of them "
                  f"with a loss, {int(lost)} flows lost, equal to the placement", file=out)
    print(file=out)
    print("bucket load at the end, share of buckets", file=out)
    for ways in range(WAYS + 1):
        print(f"  {ways}  {load_histogram[ways] / load_histogram.sum():.5f}", file=out)
    print(file=out)
    print("overflows  runs     computed", file=out)
    beyond = np.concatenate([[1.0], tail])
    for count in range(int(overflow.max()) + 2):
        computed = runs * (beyond[count] - beyond[count + 1])
        shown = f"{computed:.0f}" if computed >= 100 else f"{computed:.3g}"
        print(f"  {count:<8} {int((overflow == count).sum()):<8} {shown}", file=out)
    print(file=out)
    print("stash  runs with a loss  flows lost  95% bound per run  computed P(loss)", file=out)
    for stash in STASH_SIZES:
        losses = np.maximum(overflow - stash, 0)
        failing = int((losses > 0).sum())
        print(f"  {stash:<5} {failing:<16} {int(losses.sum()):<11} "
              f"{upper_bound(failing, runs):<18.3e} {tail[stash]:.3e}", file=out)


def write_report(parts, path, checks=()):
    if not path:
        report(parts, checks)
        return
    rule = "# " + "=" * 76
    with open(path, "w") as out:
        print(rule, file=out)
        print(f"# {pathlib.Path(path).name} : generated by tools/flow_capacity.py", file=out)
        print(rule, file=out)
        print(file=out)
        report(parts, checks, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", type=int, default=100_000)
    parser.add_argument("--batch", type=int, default=5_000)
    parser.add_argument("--flows", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--first-batch", type=int, default=0,
                        help="number of the first batch, to split a long run")
    parser.add_argument("--model-stash", type=int, nargs="+", default=[],
                        help="also place sets of the first batch through model.reference "
                             "with each of these stash sizes")
    parser.add_argument("--save", help="keep the per-run results in this .npz file")
    parser.add_argument("--merge", nargs="+", metavar="NPZ",
                        help="report the saved results of earlier runs instead of running")
    parser.add_argument("--checks", nargs="+", metavar="NPZ", default=[],
                        help="with --merge, also report the model checks saved in these files")
    parser.add_argument("--out", help="write the report to this file, with its banner")
    arguments = parser.parse_args()

    if arguments.merge:
        parts, checks = [], []
        for paths, loaded in ((arguments.merge, parts), (arguments.checks, checks)):
            for path in paths:
                with np.load(path) as saved:
                    loaded.append({name: saved[name] for name in saved.files})
        write_report(parts, arguments.out, checks)
        return

    started = time.time()
    tables, zero = crc_tables()
    check_crc(tables, zero, np.random.default_rng(arguments.seed + 1_000_000))

    # batches
    overflows, sames, tails, checks = [], [], [], []
    load_histogram = np.zeros(WAYS + 1, dtype=np.int64)
    done = 0
    batch = arguments.first_batch
    while done < arguments.runs:
        size = min(arguments.batch, arguments.runs - done)
        generator = np.random.default_rng([arguments.seed, batch])
        keys = generator.integers(0, 256, size=(size, arguments.flows, KEY_BYTES), dtype=np.uint8)
        crc = key_crc(keys, tables, zero)
        overflow, same, load, probabilities = place(crc)
        if done == 0:
            for stash in arguments.model_stash:
                checks.append(check_model(keys, overflow, stash))
                print(f"# model check, stash {stash}: {checks[-1]}", file=sys.stderr)
        overflows.append(overflow)
        sames.append(same)
        tails.append(tail_beyond(probabilities, STASH_SIZES[-1]))
        load_histogram += np.bincount(load.ravel(), minlength=WAYS + 1)
        done += size
        batch += 1
        print(f"# {done} runs, {time.time() - started:.0f} s", file=sys.stderr)

    part = {"overflow": np.concatenate(overflows), "same": np.concatenate(sames),
            "tail": np.concatenate(tails), "load": load_histogram, "flows": arguments.flows,
            "seed": arguments.seed, "batches": np.array([arguments.first_batch, batch - 1]),
            "model": np.array([[check["stash"], check["sets"], check["losing"], check["lost"]]
                               for check in checks], dtype=np.int64).reshape(-1, 4),
            "command": "python3 tools/flow_capacity.py " + " ".join(sys.argv[1:])}
    if arguments.save:
        np.savez(arguments.save, **part)
    write_report([part], arguments.out)


if __name__ == "__main__":
    main()
