#!/usr/bin/env python3

import argparse
import collections
import re
import sys

LIMIT_PCT = 28.0
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.M)


def flavour_counts(path):
    with open(path) as handle:
        text = handle.read()
    counts = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if match:
            counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level's netlist.")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    args = parser.parse_args()
    failures = 0
    for entry in args.netlists:
        level, path = entry.split("=", 1)
        try:
            counts = flavour_counts(path)
        except OSError as error:
            print(f"FAIL  slvt_{level}: {error}")
            failures += 1
            continue
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL  slvt_{level}: no standard cell in {path}")
            failures += 1
            continue
        share = 100.0 * counts["SL"] / total
        verdict = "pass" if share <= LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        flavours = ", ".join(f"{name} {counts[name]}" for name in sorted(counts))
        print(f"{verdict:5} slvt_{level}: {share:.1f}% of {total} cells, at most {LIMIT_PCT:.0f}% ({flavours})")
    print(f"slvt_share: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
