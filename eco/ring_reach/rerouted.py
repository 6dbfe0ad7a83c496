#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one block.

    rerouted.py START.def FINAL.def REPORT.txt

Compares each net's routing statements in the NETS section. A net that is only
in one file counts as added or removed. Stops on a DEF without a NETS section.
"""
import hashlib
import sys


def nets(path):
    wiring = {}
    inside = False
    name = None
    digest = None
    routed = False
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                return wiring
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                digest = hashlib.sha256()
                routed = False
            elif name is None:
                raise SystemExit(f"rerouted.py: unread line in {path}: {stripped[:80]}")
            # Routing starts at the first + ROUTED (or FIXED, COVER, NOSHIELD)
            # and goes on to the end of the net's statement
            if not routed and any(f"+ {kind} " in stripped for kind in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
                routed = True
                stripped = stripped[stripped.index("+ "):]
            if routed:
                digest.update(stripped.encode())
            if stripped.endswith(";"):
                wiring[name] = digest.hexdigest() if routed else None
                name = None
    raise SystemExit(f"rerouted.py: no complete NETS section in {path}")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    start = nets(sys.argv[1])
    final = nets(sys.argv[2])
    changed = sorted(name for name in start.keys() & final.keys() if start[name] != final[name])
    added = sorted(final.keys() - start.keys())
    removed = sorted(start.keys() - final.keys())
    with open(sys.argv[3], "w") as report:
        report.write(f"nets in {sys.argv[1]}: {len(start)}, in {sys.argv[2]}: {len(final)}\n")
        report.write(f"nets with new wiring: {len(changed) + len(added)} "
                     f"({len(changed)} start nets rerouted, {len(added)} new nets); {len(removed)} nets removed\n")
        for name in changed:
            report.write(f"rerouted {name}\n")
        for name in added:
            report.write(f"new {name}\n")
        for name in removed:
            report.write(f"removed {name}\n")
    with open(sys.argv[3]) as report:
        print("".join(report.readlines()[:2]), end="")


if __name__ == "__main__":
    main()
