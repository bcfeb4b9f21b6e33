#!/usr/bin/env python3
"""Route guides for the top's ECO: the routed revision's guides for every net that the ECO left
as it was, the ECO's own global route for every net that it changed.

The ECO's detailed route starts with every signal wire removed. With the guides of a fresh global
route of the whole top, every net got a new wire, and the ECO's repair, which had timed the
unchanged nets on the routed revision's extraction, did not hold (top-eco-6d: +8.7 ps by estimate,
-221.1 ps after the route; -187.1 ps already on the fresh global routes). The sign-off command's
closing notes (section 'asap7, at 20,000 cells and more') report slack within 7 ps when every wire
was removed and the guides were kept.

usage: guide_merge.py BASE_GUIDE ECO_GUIDE CHANGED_NETS OUT_GUIDE

BASE_GUIDE    guides of the routed revision's global route (the route stage's route.guide)
ECO_GUIDE     guides of the ECO's global route of every net
CHANGED_NETS  one net name a line: the nets whose pins, or whose cells' masters or places, the ECO
              changed (written by the ECO's repair session)
OUT_GUIDE     the merged guides: every net of ECO_GUIDE, from BASE_GUIDE where it is unchanged and
              present there, else from ECO_GUIDE

Any line that does not parse, a changed net that the ECO's guides lack, or an empty input stops the
script with exit status 1.
"""
import sys


def read_guides(path):
    """Net name -> list of box lines, in file order; a parse error exits."""
    guides = {}
    order = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    i = 0
    while i < len(lines):
        name = lines[i].strip()
        if name == "":
            i += 1
            continue
        if i + 1 >= len(lines) or lines[i + 1].strip() != "(":
            sys.exit(f"guide_merge: {path}:{i + 1}: net name '{name}' is not followed by '('")
        boxes = []
        i += 2
        while i < len(lines) and lines[i].strip() != ")":
            fields = lines[i].split()
            if len(fields) != 5 or not all(f.lstrip("-").isdigit() for f in fields[:4]):
                sys.exit(f"guide_merge: {path}:{i + 1}: not a guide box: '{lines[i]}'")
            boxes.append(lines[i].strip())
            i += 1
        if i >= len(lines):
            sys.exit(f"guide_merge: {path}: net '{name}' has no closing ')'")
        if name in guides:
            sys.exit(f"guide_merge: {path}: net '{name}' appears twice")
        if not boxes:
            sys.exit(f"guide_merge: {path}: net '{name}' has no boxes")
        guides[name] = boxes
        order.append(name)
        i += 1
    if not guides:
        sys.exit(f"guide_merge: {path}: no guides")
    return guides, order


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    base, _ = read_guides(argv[1])
    eco, order = read_guides(argv[2])
    with open(argv[3]) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    if not changed:
        sys.exit(f"guide_merge: {argv[3]}: no changed nets listed")
    missing = sorted(n for n in changed if n not in eco and n in base)
    if missing:
        sys.exit(f"guide_merge: {len(missing)} changed nets have no guide in {argv[2]}, "
                 f"such as {missing[0]}")
    kept = fresh = new = 0
    with open(argv[4], "w") as out:
        for name in order:
            if name in changed:
                boxes = eco[name]
                fresh += 1
            elif name in base:
                boxes = base[name]
                kept += 1
            else:
                boxes = eco[name]
                new += 1
            out.write(name + "\n(\n" + "\n".join(boxes) + "\n)\n")
    dropped = sum(1 for n in base if n not in eco)
    print(f"guide_merge: {kept} nets keep the routed revision's guides, {fresh} changed nets and "
          f"{new} nets new to the ECO take the ECO's global route; {dropped} nets of the routed "
          f"revision are gone; {len(changed)} nets listed as changed")


if __name__ == "__main__":
    main(sys.argv)
