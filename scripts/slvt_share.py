#!/usr/bin/env python3
# SLVT share of a level's cells

import argparse
import os
import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(L|R|SL))\s+\S+\s*\(")


def say(message):
    print(f"slvt_share: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells among the standard cells of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest share in percent")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"cannot read {arguments.netlist}")

    # count the kit's cells by flavour
    counts = {"L": 0, "R": 0, "SL": 0}
    with open(arguments.netlist) as lines:
        for line in lines:
            match = CELL.match(line)
            if match:
                counts[match.group(2)] += 1
    total = sum(counts.values())
    if not total:
        fail(f"{arguments.netlist} holds no ASAP7 standard cell")

    share = 100.0 * counts["SL"] / total
    say(f"{arguments.netlist}: {total} standard cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    if share > arguments.limit:
        fail(f"SLVT share {share:.1f}% is over {arguments.limit:.1f}%")
    say(f"PASS: SLVT share {share:.1f}% (at most {arguments.limit:.1f}%)")


if __name__ == "__main__":
    main()
