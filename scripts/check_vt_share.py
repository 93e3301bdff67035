#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")


def fail(message):
    print(f"vt_share: FAIL {message}")
    sys.exit(1)


def masters_from_netlist(path):
    counts = collections.Counter()
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                counts[match.group(1)] += 1
    return counts


# A database is read by OpenROAD's Python, which runs this file again.
def masters_from_database(path):
    try:
        result = subprocess.run(["openroad", "-python", "-no_init", "-exit", __file__, "--dump-database", path],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not read {path}: {error}")
    counts = collections.Counter()
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            _, name, count = line.split()
            counts[name] = int(count)
    if result.returncode != 0 or not counts:
        fail(f"openroad could not read {path}: {result.stdout[-500:]} {result.stderr[-500:]}")
    return counts


def dump_database(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    counts = collections.Counter(inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts())
    for name, count in sorted(counts.items()):
        print(f"MASTER {name} {count}")


def masters(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    if path.endswith(".odb"):
        return masters_from_database(path)
    if path.endswith(".v"):
        return masters_from_netlist(path)
    fail(f"{path} is neither a netlist (.v) nor a database (.odb)")


# {flavor: count} of the logic cells, with taps, endcaps, fill and decap left
# out and every other master (SRAMs, lanes) listed apart
def flavors(counts, path):
    found = collections.Counter()
    others = collections.Counter()
    for name, count in counts.items():
        match = FLAVOR.search(name)
        if not match:
            others[name] += count
        elif not PHYSICAL.match(name):
            found[match.group(1)] += count
    if not found:
        fail(f"no kit cell found in {path}")
    return found, others


def share(found):
    return 100.0 * found["SL"] / sum(found.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane")
    parser.add_argument("--top")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--limit", type=float, default=32.0)
    parser.add_argument("--dump-database")
    args = parser.parse_args()
    if args.dump_database:
        dump_database(args.dump_database)
        return
    if not args.lane or not args.top:
        fail("give --lane and --top, each a netlist or a database")

    lane, lane_others = flavors(masters(args.lane), args.lane)
    top, top_others = flavors(masters(args.top), args.top)
    if top_others.get("brc_lane", 0) != args.lanes:
        fail(f"{args.top} holds {top_others.get('brc_lane', 0)} lanes, not {args.lanes}")
    whole = collections.Counter()
    whole.update(top)
    for _ in range(args.lanes):
        whole.update(lane)

    failures = []
    print(f"vt_share: lane {args.lane}, top {args.top}")
    print(f"{'level':<8} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>8}")
    for level, found in (("lane", lane), ("top", top), ("whole", whole)):
        print(f"{level:<8} {sum(found.values()):8d} {found['L']:8d} {found['R']:8d} {found['SL']:8d} {share(found):8.1f}")
        if share(found) > args.limit:
            failures.append(f"{level} SLVT share {share(found):.1f}% is over {args.limit:g}%")
    for level, others in (("lane", lane_others), ("top", top_others)):
        listed = ", ".join(f"{count} {name}" for name, count in sorted(others.items()))
        print(f"vt_share: {level} also holds {listed or 'nothing else'}")
    for failure in failures:
        print(f"vt_share: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"vt_share: PASS, SLVT at most {args.limit:g}% of logic cells at every level")


if __name__ == "__main__":
    main()
