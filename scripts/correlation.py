#!/usr/bin/env python3
# ======================================================================
# correlation.py
# Flow against sign-off slack on the worst endpoints
# ======================================================================
"""Compare the flow's endpoint slack with sign-off's on one layout.

For each mode, the worst endpoints of sign-off's setup checks at the slow
corner and of its hold checks at the fast corner are looked up in the
flow's endpoint table of the same mode and corner. Exits 1 when a
difference exceeds the tolerance, and 2 when an input is missing, an
endpoint is not found or a line can't be read.
"""

import argparse
import glob
import os
import sys

CHECKS = {
    "setup": ("max", {"setup", "output setup"}, "slow", 1),
    "hold": ("min", {"hold", "output hold"}, "fast", 2),
}


def fail(message):
    print(f"correlation: ERROR {message}")
    sys.exit(2)


def corner_dir(timing_dir, mode, corner):
    found = glob.glob(os.path.join(timing_dir, mode, corner + "_*"))
    if len(found) != 1:
        fail(f"expected one {corner} folder under {timing_dir}/{mode}, found {len(found)}")
    return found[0]


def signoff_slacks(path, side, kinds):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                fail(f"unreadable line in {path}: {line.strip()}")
            if fields[2] not in kinds:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"unreadable slack in {path}: {line.strip()}")
            endpoint = fields[5].replace("\\", "")
            rows[endpoint] = min(slack, rows.get(endpoint, slack))
    return rows


def flow_slacks(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"unreadable line in {path}: {line.strip()}")
            rows[fields[0]] = fields[1:]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the level")
    parser.add_argument("--flow", required=True, help="flow stage folder with endpoints_MODE_CORNER.tsv")
    parser.add_argument("--modes", default="func_w func_n scan_shift")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=0.050)
    parser.add_argument("--table", help="reStructuredText table to write")
    arguments = parser.parse_args()

    lines = []
    worst = 0.0
    over = 0
    for mode in arguments.modes.split():
        for check, (side, kinds, corner, column) in CHECKS.items():
            signoff = signoff_slacks(
                os.path.join(corner_dir(arguments.signoff, mode, corner), "sta.tsv"), side, kinds)
            if not signoff:
                fail(f"no {check} checks of {mode} in sign-off's table")
            flow = flow_slacks(os.path.join(arguments.flow, f"endpoints_{mode}_{corner}.tsv"))
            for endpoint, slack in sorted(signoff.items(), key=lambda item: item[1])[:arguments.count]:
                if endpoint not in flow:
                    fail(f"{mode} {check}: endpoint {endpoint} is not in the flow's table")
                try:
                    flow_slack = float(flow[endpoint][column - 1])
                except ValueError:
                    fail(f"{mode} {check}: unreadable flow slack at {endpoint}")
                difference = flow_slack - slack
                worst = max(worst, abs(difference))
                over += abs(difference) > arguments.tolerance
                lines.append((mode, check, endpoint, slack, flow_slack, difference))

    header = ("mode", "check", "endpoint", "sign-off", "flow", "flow less sign-off")
    print("{:<11} {:<6} {:<70} {:>9} {:>9} {:>9}".format(*header[:5], "diff"))
    for mode, check, endpoint, slack, flow_slack, difference in lines:
        print(f"{mode:<11} {check:<6} {endpoint:<70} {slack:9.3f} {flow_slack:9.3f} {difference:+9.3f}")
    print(f"correlation: {len(lines)} endpoints, largest difference {worst:.3f} ns, "
          f"{over} over {arguments.tolerance:.3f} ns")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write(".. list-table::\n   :header-rows: 1\n\n")
            table.write("".join(f"   {'*' if i == 0 else ' '} - {name}\n" for i, name in enumerate(header)))
            for mode, check, endpoint, slack, flow_slack, difference in lines:
                cells = (mode, check, f"``{endpoint}``", f"{slack:.3f}", f"{flow_slack:.3f}", f"{difference:+.3f}")
                table.write("".join(f"   {'*' if i == 0 else ' '} - {cell}\n" for i, cell in enumerate(cells)))

    if over:
        print("correlation: FAIL")
        return 1
    print("correlation: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
