#!/usr/bin/env python3
# Instances touched by timing ECO rounds
import argparse
import sys

COLUMNS = ["name", "master", "x", "y", "orient", "kind"]
TOUCHED_COLUMNS = ["change", "name", "master", "x", "y", "orient", "kind"]
CHANGES = ("added", "resized", "moved", "removed")
ASIDE = {"fill", "tap", "decap", "diode"}


def fail(message):
    print(f"eco_touched: FAIL {message}")
    sys.exit(2)


def read_table(path, columns, allow_empty=False):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if not rows and not allow_empty:
        fail(f"{path}: no instances")
    return rows


def read_instances(path):
    instances = {}
    for row in read_table(path, COLUMNS):
        if row["name"] in instances:
            fail(f"{path}: {row['name']} listed twice")
        instances[row["name"]] = row
    return instances


def main():
    parser = argparse.ArgumentParser(description="Add up the instances that ECO rounds touched against their start")
    parser.add_argument("--start", required=True, help="instance list of the start database")
    parser.add_argument("--final", required=True, help="instance list of the last round's database")
    parser.add_argument("--round", action="append", default=[], help="touched list of one round, for its own figure")
    parser.add_argument("--cap-percent", type=float, required=True, help="cap as a share of the start's instances")
    args = parser.parse_args()

    # Report each round on its own
    for path in args.round:
        counts = dict.fromkeys(CHANGES, 0)
        # A round with nothing to do touches nothing and lists no row
        for row in read_table(path, TOUCHED_COLUMNS, allow_empty=True):
            if row["change"] not in counts:
                fail(f"{path}: unknown change {row['change']}")
            if row["kind"] not in ASIDE:
                counts[row["change"]] += 1
        figures = ", ".join(f"{counts[change]} {change}" for change in CHANGES)
        print(f"eco_touched: {path}: {sum(counts.values())} touched ({figures})")

    # Compare the last round with the start
    start = read_instances(args.start)
    final = read_instances(args.final)
    counts = dict.fromkeys(CHANGES, 0)
    for name in start.keys() | final.keys():
        before = start.get(name)
        after = final.get(name)
        kinds = {row["kind"] for row in (before, after) if row}
        if kinds & ASIDE:
            continue
        if before is None:
            counts["added"] += 1
        elif after is None:
            counts["removed"] += 1
        elif before["master"] != after["master"]:
            counts["resized"] += 1
        elif (before["x"], before["y"], before["orient"]) != (after["x"], after["y"], after["orient"]):
            counts["moved"] += 1

    # Hold the sum to the cap
    base = sum(1 for row in start.values() if row["kind"] not in ASIDE)
    cap = args.cap_percent / 100.0 * base
    touched = sum(counts.values())
    figures = ", ".join(f"{counts[change]} {change}" for change in CHANGES)
    print(f"eco_touched: {touched} touched in all ({figures})")
    print(f"eco_touched: {touched / base * 100.0:.2f}% of {base} start instances (fill, tap, decap and diode aside), "
          f"cap {args.cap_percent:g}% = {cap:.1f}")
    if touched > cap:
        print(f"eco_touched: FAIL {touched} touched, over the cap of {cap:.1f}")
        return 1
    print("eco_touched: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
