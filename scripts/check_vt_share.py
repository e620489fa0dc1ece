#!/usr/bin/env python3
# ==========================================================================
# check_vt_share.py
# Threshold flavour share of the final netlists
# ==========================================================================

import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.25
PARTITION_COPIES = 4
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
MACROS = ("fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x64")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}


class CheckError(Exception):
    pass


# ==========================================================================
# Netlist reader
# ==========================================================================

def read_cells(path, module, blocks):
    """Counts of the instances of one module by kind: a flavour, physical,
    macro or block."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not match:
        raise CheckError(f"{path} has no module {module}")

    counts = collections.Counter()
    statements = match.group(1).split(";")[1:]
    for statement in statements:
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        cell = words[0]
        if len(words) < 2 or "(" not in statement:
            raise CheckError(f"{path}: cannot read statement '{' '.join(words)[:80]}'")
        flavour = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL|SRAM)", cell)
        if cell.startswith(PHYSICAL) and flavour:
            counts["physical"] += 1
        elif flavour:
            counts[FLAVOURS[flavour.group(1)]] += 1
        elif cell in MACROS:
            counts["macro"] += 1
        elif cell in blocks:
            counts[f"block {cell}"] += 1
        else:
            raise CheckError(f"{path}: instance of unknown cell {cell}")
    return counts


# ==========================================================================
# Report
# ==========================================================================

def logic_cells(counts):
    return sum(counts[name] for name in FLAVOURS.values())


def line(label, counts):
    total = logic_cells(counts)
    shares = "  ".join(f"{name} {counts[name]:>7,} ({100 * counts[name] / total:5.1f}%)"
                       for name in FLAVOURS.values())
    return f"{label:<10} {total:>8,} cells  {shares}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of rob_top")
    parser.add_argument("--partition", required=True, help="netlist of rob_partition")
    arguments = parser.parse_args()

    failures = []
    try:
        partition = read_cells(arguments.partition, "rob_partition", set())
        top = read_cells(arguments.top, "rob_top", {"rob_partition"})
    except CheckError as error:
        print(f"FAIL {error}")
        print("CHECK VT SHARE FAIL")
        return 1

    copies = top["block rob_partition"]
    if copies != PARTITION_COPIES:
        failures.append(f"the top holds {copies} partitions, not {PARTITION_COPIES}")
    chip = collections.Counter()
    for name in FLAVOURS.values():
        chip[name] = top[name] + PARTITION_COPIES * partition[name]

    print("Standard cells by threshold flavour, fill, decap and tap cells left out")
    for label, counts in (("partition", partition), ("top", top), ("chip", chip)):
        if logic_cells(counts) == 0:
            failures.append(f"{label}: no standard cells found")
            continue
        print(line(label, counts))
        share = counts["SLVT"] / logic_cells(counts)
        if share > SLVT_LIMIT:
            failures.append(f"{label}: SLVT share {100 * share:.1f}% exceeds {100 * SLVT_LIMIT:.0f}%")
    print(f"partition: {partition['physical']:,} physical cells, {partition['macro']} macros; "
          f"top: {top['physical']:,} physical cells, {top['macro']} macros, {copies} partitions")

    for failure in failures:
        print(f"FAIL {failure}")
    print("CHECK VT SHARE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
