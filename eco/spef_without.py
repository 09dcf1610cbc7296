#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the nets named in a list.

The floorplan revision reads the base's extracted parasitics for every net that it leaves as it was,
and estimates from placement the nets whose pins it moved, whose base parasitics no longer hold.

usage: spef_without.py SPEF NETS OUT
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    spef, nets, out = sys.argv[1:]
    with open(nets) as file:
        dropped = {plain(line.strip()) for line in file if line.strip()}
    names = {}
    kept = removed = 0
    skipping = False
    section = None
    with open(spef) as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*") and not words[0].startswith("*D_NET") and words[0] != "*END":
                if words[0] in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = words[0]
            if section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*") and words[0] != "*NAME_MAP":
                names[words[0]] = plain(words[1])
            if words and words[0] == "*D_NET":
                if len(words) < 3:
                    sys.exit(f"spef_without: unparsed line: {line.strip()}")
                name = plain(names.get(words[1], words[1]))
                skipping = name in dropped
                if skipping:
                    removed += 1
                    dropped.discard(name)
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            if words and words[0] == "*END":
                if skipping:
                    skipping = False
                section = None
    if skipping:
        sys.exit("spef_without: the file ends inside a dropped net")
    if kept == 0:
        sys.exit("spef_without: no net found in the file")
    print(f"spef_without: {kept} nets kept, {removed} dropped, {len(dropped)} listed nets not in the file")


if __name__ == "__main__":
    main()
