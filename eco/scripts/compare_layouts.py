#!/usr/bin/env python3
# ======================================================================
# compare_layouts.py
# Released and ECO layouts compared cell by cell, net by net
# ======================================================================

"""Compares two DEFs of one design. Every cell of the released layout
that the ECO keeps must stand with the same master, place and
orientation, and every net outside the touched set must keep its pins
and wires. Nets named as yielding may change and are counted apart.
Fill cells and supply nets are left out. Exits 1 when either
count is above zero, and 2 when a DEF cannot be read."""

import argparse
import re
import sys


def sections(path, names):
    """Statements of some DEF sections, each as one line of words."""
    found = {name: [] for name in names}
    current = None
    statement = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in names and len(words) >= 2:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == current:
                if statement:
                    raise ValueError("%s: section %s ends inside a statement" % (path, current))
                current = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                found[current].append(statement)
                statement = []
    for name in names:
        if not found[name]:
            raise ValueError("%s: no %s section" % (path, name))
    return found


def plain(name):
    return name.replace("\\", "")


def components(statements, fill):
    cells = {}
    for words in statements:
        if words[0] != "-":
            raise ValueError("component statement without a name: %s" % " ".join(words[:6]))
        name, master = plain(words[1]), words[2]
        if master in fill:
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (words[index + 2], words[index + 3], words[index + 5])
        cells[name] = (master, place)
    return cells


def nets(statements):
    found = {}
    for words in statements:
        if words[0] != "-":
            raise ValueError("net statement without a name: %s" % " ".join(words[:6]))
        found[plain(words[1])] = " ".join(plain(word) for word in words[2:])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--touched", required=True, help="file of touched net names, one a line")
    parser.add_argument("--yielding", help="file of nets that may give way to the new cells, one a line")
    parser.add_argument("--fill", default="", help="fill masters, comma separated")
    parser.add_argument("--metrics", required=True)
    arguments = parser.parse_args()

    fill = set(name for name in arguments.fill.split(",") if name)
    try:
        released = sections(arguments.released, ("COMPONENTS", "NETS"))
        eco = sections(arguments.eco, ("COMPONENTS", "NETS"))
        with open(arguments.touched) as channel:
            touched = set(plain(line.strip()) for line in channel if line.strip())
        yielding = set()
        if arguments.yielding:
            with open(arguments.yielding) as channel:
                yielding = set(plain(line.strip()) for line in channel if line.strip()) - touched
        released_cells = components(released["COMPONENTS"], fill)
        eco_cells = components(eco["COMPONENTS"], fill)
        released_nets = nets(released["NETS"])
        eco_nets = nets(eco["NETS"])
    except (OSError, ValueError, IndexError) as problem:
        print("compare_layouts: cannot compare: %s" % problem, file=sys.stderr)
        return 2

    # Cells
    moved = []
    resized = []
    kept = 0
    for name, (master, place) in sorted(released_cells.items()):
        if name not in eco_cells:
            continue
        kept += 1
        eco_master, eco_place = eco_cells[name]
        if eco_master != master:
            resized.append("%s %s -> %s" % (name, master, eco_master))
        if eco_place != place:
            moved.append("%s %s -> %s" % (name, place, eco_place))
    added = sorted(set(eco_cells) - set(released_cells))
    removed = sorted(set(released_cells) - set(eco_cells))

    # Nets outside the touched set keep their pins and wires; those that
    # may give way are counted apart
    changed = []
    yielded = []
    compared = 0
    for name, text in sorted(released_nets.items()):
        if name in touched:
            continue
        if name in yielding:
            if eco_nets.get(name) != text:
                yielded.append(name)
            continue
        compared += 1
        if name not in eco_nets:
            changed.append("%s is gone" % name)
        elif eco_nets[name] != text:
            changed.append("%s changed" % name)
    for name in sorted(set(eco_nets) - set(released_nets) - touched):
        changed.append("%s is new but not touched" % name)

    figures = [
        ("cells_kept", kept),
        ("cells_added", len(added)),
        ("cells_removed", len(removed)),
        ("cells_moved", len(moved)),
        ("cells_resized", len(resized)),
        ("nets_touched", len(touched)),
        ("nets_yielding", len(yielding)),
        ("nets_yielding_changed", len(yielded)),
        ("nets_compared", compared),
        ("nets_changed_outside", len(changed)),
    ]
    with open(arguments.metrics, "w") as channel:
        for key, value in figures:
            channel.write("%-28s %s\n" % (key, value))
    for key, value in figures:
        print("compare: %-22s %s" % (key, value))
    for label, names in (("moved", moved), ("resized", resized), ("changed net", changed), ("yielded net", yielded)):
        for line in names[:50]:
            print("compare: %s %s" % (label, line))
        if len(names) > 50:
            print("compare: %d more %s" % (len(names) - 50, label))
    return 1 if moved or resized or changed else 0


if __name__ == "__main__":
    sys.exit(main())
