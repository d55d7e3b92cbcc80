#!/usr/bin/env python3
# ======================================================================
# power_groups.py
# Power by cell group and by unit from sign-off
# ======================================================================
"""Reads sign-off's power/instances.tsv and prints the power by cell
group, by unit (first level of the hierarchy, tap engines by index) and
by register inside the tap engines. With two files, the second is the
one after a change, and each table gets a difference column."""

import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Cell groups, first match wins
GROUPS = [
    ("SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("clock gates", lambda name, cell: re.match(r"sg13g2_s?lgcp", cell) is not None),
    ("clock tree buffers", lambda name, cell: name.startswith(("clock_", "clkbuf_"))),
    ("flops and latches", lambda name, cell: re.match(r"sg13g2_(s?df|s?edf|dl[lh])", cell) is not None),
    ("other buffers and inverters", lambda name, cell: re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None),
    ("fill, taps and antennas", lambda name, cell: re.match(r"sg13g2_(fill|decap|antenna)", cell) is not None),
    ("logic", lambda name, cell: True),
]


def read(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                total = float(fields[5])
            except ValueError:
                raise SystemExit(f"{path}:{number}: unparsed power '{fields[5]}'")
            rows.append((fields[0], fields[1], total))
    if not rows:
        raise SystemExit(f"{path}: no instances")
    return rows


def group_of(name, cell):
    for group, test in GROUPS:
        if test(name, cell):
            return group
    raise AssertionError(cell)


def unit_of(name):
    engine = re.match(r"g_engine\[(\d+)\]\.u_engine\.", name)
    if engine:
        return f"tap engine {engine.group(1)}"
    if name.startswith(("clock_", "clkbuf_")):
        return "clock tree"
    if "." in name:
        return name.split(".")[0]
    return "top level and repair"


def engine_part(name, cell):
    """Register or sub-unit inside a tap engine, for flops and gates"""
    match = re.match(r"g_engine\[\d+\]\.u_engine\.(.*)", name)
    if not match:
        return None
    rest = match.group(1)
    if "." in rest and not rest.startswith("_"):
        return rest.split(".")[0]
    if group_of(name, cell) not in ("flops and latches", "clock gates"):
        return "logic"
    return re.sub(r"(\[\d+\])+.*$", "", rest)


def tally(rows, key):
    table = defaultdict(lambda: [0, 0.0])
    for name, cell, total in rows:
        label = key(name, cell)
        if label is None:
            continue
        table[label][0] += 1
        table[label][1] += total * 1e3
    return table


def show(title, before, after, limit=None):
    def weight(label):
        return max(table.get(label, [0, 0.0])[1] for table in (before, after or {}))
    labels = sorted(set(before) | set(after or {}), key=lambda k: -weight(k))
    if limit:
        labels = labels[:limit]
    print(f"\n{title}\n")
    whole = sum(v[1] for v in (after or before).values())
    if after is None:
        print(f"{'':34} {'cells':>8} {'mW':>8} {'share':>6}")
        for label in labels:
            cells, mw = before.get(label, [0, 0.0])
            print(f"{label:34} {cells:8d} {mw:8.2f} {100 * mw / whole:5.1f}%")
    else:
        print(f"{'':34} {'cells':>8} {'mW':>8} {'cells':>8} {'mW':>8} {'change':>8}")
        for label in labels:
            cells0, mw0 = before.get(label, [0, 0.0])
            cells1, mw1 = after.get(label, [0, 0.0])
            print(f"{label:34} {cells0:8d} {mw0:8.2f} {cells1:8d} {mw1:8.2f} {mw1 - mw0:+8.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", nargs="+", help="instances.tsv, or the one before and the one after")
    args = parser.parse_args()
    if len(args.tsv) > 2:
        parser.error("one or two files")

    runs = [read(path) for path in args.tsv]
    totals = [sum(r[2] for r in rows) * 1e3 for rows in runs]
    print("total mW: " + "  ".join(f"{t:.2f}" for t in totals))

    views = [
        ("By group", group_of, None),
        ("By unit", lambda name, cell: unit_of(name), None),
        ("Inside the tap engines, both together", engine_part, 25),
    ]
    for title, key, limit in views:
        tables = [tally(rows, key) for rows in runs]
        show(title, tables[0], tables[1] if len(tables) > 1 else None, limit=limit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
