#!/usr/bin/env python3
"""Stimulus for the scan shift simulation of a level, and the check of its scan_out."""

import argparse
import random
import sys
from pathlib import Path

EXTRA_BITS = 16
SEED = 0x5E1C


def read_chains(path):
    """Chain number to (flops, lockups) from a scan_chains.txt."""
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "flops", "lockups"]:
        raise SystemExit(f"{path}: no chain table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not all(f.isdigit() for f in fields[:3]):
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return chains


def level_chains(args):
    """Chains at the scan ports of the level: the top's 4q+i is chain i of quadrant q."""
    quad = read_chains(args.quad_chains)
    if args.level == "ctr_quad":
        return quad
    chains = {}
    for q in range(4):
        for i, entry in quad.items():
            chains[4 * q + i] = entry
    top = read_chains(args.top_chains)
    for number, entry in top.items():
        if number in chains:
            raise SystemExit(f"{args.top_chains}: chain {number} is a partition chain")
        chains[number] = entry
    return chains


def stimulus(args):
    chains = level_chains(args)
    width = max(chains) + 1
    missing = sorted(set(range(width)) - set(chains))
    if missing:
        raise SystemExit(f"no length for chains {missing}")
    cycles = max(2 * flops + EXTRA_BITS for flops, _ in chains.values())
    rng = random.Random(SEED)
    bits = [[rng.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.txt", "w") as f:
        for k in range(cycles):
            f.write("".join(str(bits[c][k]) for c in reversed(range(width))) + "\n")
    with open(out / "chains.txt", "w") as f:
        for c in range(width):
            f.write(f"{c} {chains[c][0]} {chains[c][1]}\n")
    with open(out / "run.args", "w") as f:
        f.write(f"+stimulus={out / 'stimulus.txt'}\n+response={out / 'response.txt'}\n+cycles={cycles}\n")
    print(f"{args.level}: {width} chains, {cycles} shift cycles")


def measured_length(pattern, seen):
    """Smallest delay at which the whole pattern comes out, else None and the nearest miss."""
    delay = seen.find(pattern)
    if delay >= 0:
        return delay, None
    best = (None, len(pattern) + 1)
    for delay in range(len(seen) - len(pattern) + 1):
        wrong = sum(a != b for a, b in zip(pattern, seen[delay:]))
        if wrong < best[1]:
            best = (delay, wrong)
    return None, best


def check(args):
    folder = Path(args.out)
    chains = {}
    for line in (folder / "chains.txt").read_text().splitlines():
        c, flops, lockups = map(int, line.split())
        chains[c] = (flops, lockups)
    width = len(chains)
    sent = [line.strip() for line in (folder / "stimulus.txt").read_text().splitlines()]
    log = Path(args.log).read_text() if Path(args.log).exists() else ""
    response = folder / "response.txt"
    seen = [line.strip() for line in response.read_text().splitlines()] if response.exists() else []
    failed = False

    if args.netlists:
        print("netlists: " + " ".join(args.netlists))
    tables = [t for t in (args.quad_chains, args.top_chains) if t]
    for table in tables:
        for netlist in args.netlists or []:
            if Path(table).parent != Path(netlist).parent or not Path(netlist).exists():
                continue
            if Path(table).stat().st_mtime > Path(netlist).stat().st_mtime + 60:
                print(f"note: {table} is newer than {netlist}")

    if "SCAN DONE" not in log or len(seen) != len(sent) + 1:
        print(f"FAIL scan {args.level}: the simulation did not finish "
              f"({len(seen)} of {len(sent) + 1} scan_out samples, see {args.log})")
        return 1
    for line in seen:
        if len(line) != width:
            print(f"FAIL scan {args.level}: scan_out sample '{line}' is not {width} bits wide")
            return 1

    for c in range(width):
        flops, lockups = chains[c]
        length = flops + EXTRA_BITS
        column = width - 1 - c
        pattern = "".join(line[column] for line in sent[:length])
        out = "".join(line[column] for line in seen)
        delay, nearest = measured_length(pattern, out)
        unknown = sum(1 for bit in out[flops:flops + length] if bit not in "01")
        if delay == flops:
            print(f"PASS scan {args.level} chain {c}: length {delay} measured, {flops} flops and "
                  f"{lockups} lockup latches listed, {length} bits arrived unchanged")
        elif delay is not None:
            failed = True
            print(f"FAIL scan {args.level} chain {c}: length {delay} measured, {flops} flops listed")
        else:
            failed = True
            at, wrong = nearest
            print(f"FAIL scan {args.level} chain {c}: the {length}-bit pattern never came out whole "
                  f"({flops} flops listed, nearest match at delay {at} with {wrong} wrong bits, "
                  f"{unknown} unknown bits after {flops} cycles)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["stimulus", "check"])
    parser.add_argument("--level", choices=["ctr_quad", "ctr_top"], required=True)
    parser.add_argument("--quad-chains")
    parser.add_argument("--top-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    parser.add_argument("--netlists", nargs="*")
    args = parser.parse_args()
    if args.step == "stimulus":
        if not args.quad_chains or (args.level == "ctr_top" and not args.top_chains):
            parser.error("the chain tables of both levels are needed")
        stimulus(args)
        return 0
    if not args.log:
        parser.error("check needs --log")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
