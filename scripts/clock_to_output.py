#!/usr/bin/env python3
"""Clock-to-output delays of a hand-off timing model at one load"""

import argparse
import re
import sys


def interpolate(points, values, load):
    if len(points) != len(values) or len(points) < 2:
        raise ValueError(f"table of {len(points)} points and {len(values)} values")
    for index in range(len(points) - 1):
        if points[index] <= load <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (load - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    raise ValueError("load outside the table")


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(" ", "").split(",") if value]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="timing model written by make handoff")
    parser.add_argument("--load", type=float, default=0.02, help="load in pF (default 0.02)")
    args = parser.parse_args()

    text = open(args.liberty).read()
    pins = re.split(r"\n\s*pin\(", text)[1:]
    if not pins:
        sys.exit(f"clock_to_output: no pins in {args.liberty}")

    # Worst of rise and fall for each output arc, by clock
    delays = {}
    for block in pins:
        name = block.split(")", 1)[0].strip('"')
        if not re.search(r"direction\s*:\s*output", block):
            continue
        for arc in re.split(r"\n\s*timing\(\)", block)[1:]:
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not clock or not kind or kind.group(1) != "rising_edge":
                continue
            worst = None
            for table in ("cell_rise", "cell_fall"):
                found = re.search(table + r'\([^)]*\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', arc)
                if not found:
                    sys.exit(f"clock_to_output: {name} has no {table} table of one index")
                delay = interpolate(numbers(found.group(1)), numbers(found.group(2)), args.load)
                worst = delay if worst is None else max(worst, delay)
            delays.setdefault(clock.group(1), []).append((worst, name))

    if not delays:
        sys.exit(f"clock_to_output: no rising_edge arc in {args.liberty}")
    for clock, arcs in sorted(delays.items()):
        low, high = min(arcs), max(arcs)
        print(f"clock_to_output: {clock}: {len(arcs)} outputs, {low[0]:.2f} ns ({low[1]}) "
              f"to {high[0]:.2f} ns ({high[1]}) at {args.load * 1000:g} fF")


if __name__ == "__main__":
    main()
