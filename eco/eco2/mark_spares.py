#!/usr/bin/env python3
"""Marks the spares that release 1.5 uses in a spare list written by flow/views.tcl.

usage: mark_spares.py SPARE_LIST USED_LIST

USED_LIST is the ECO stage's eco2_spares_used.txt (instance, master and role, tab-separated). Each line
of SPARE_LIST gains a last field: 'used' for a spare that now carries the change, 'free' otherwise.
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    spare_list, used_list = sys.argv[1:]
    used = {}
    with open(used_list) as stream:
        for line in stream:
            if line.strip():
                name, master, role = line.rstrip("\n").split("\t")
                used[name] = (master, role)
    lines = []
    marked = set()
    with open(spare_list) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("# instance"):
                lines.append("# Spares marked 'used' carry release 1.5's change (ERRORS.STALL, ID version 3); the")
                lines.append("# others stay tied low with open outputs.")
                lines.append(f"{line} use")
            elif line.startswith("#") or not line.strip():
                lines.append(line)
            else:
                name = line.split()[0]
                state = "used" if name in used else "free"
                if state == "used":
                    marked.add(name)
                lines.append(f"{line} {state}")
    missing = sorted(set(used) - marked)
    if missing:
        sys.exit(f"MISS   used spares not in the spare list: {' '.join(missing)}")
    with open(spare_list, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"ok     spare list {spare_list}: {len(marked)} used, {sum(1 for l in lines if l.endswith(' free'))} free")


if __name__ == "__main__":
    main()
