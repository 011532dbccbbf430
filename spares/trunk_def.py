#!/usr/bin/env python3
"""Writes and compares the routing of the block's rule nets (the clock trunk).

    trunk_def.py write DEF WIRES RECTS --layers M6 M7
    trunk_def.py compare DEF REFERENCE

'write' reads a DEF written by the spares route stage and writes two small
DEF files with the NETS of every net that carries a non-default rule: WIRES
holds their routing as written, RECTS the same routing plus, for each wire on
the named layers, a RECT that covers the wire at the rule's width. The
detailed router reads a rule net's wire from the database at the layer's
minimum width, but it reads a RECT at its drawn size; the sign-off's routing
check reads the trunk with such RECTs. 'compare' fails unless the rule nets
of DEF have the same routing as those of REFERENCE (a file that 'write'
wrote).
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_def(path):
    """Returns the design name, the distance units, the rule widths by rule and
    layer, and the rule nets as (name, header, routing lines)."""
    design = units = None
    widths = {}
    nets = []
    section = None
    rule = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("NONDEFAULTRULES"):
                    section = "rules"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if section == "rules":
                if text.startswith("END NONDEFAULTRULES"):
                    section = None
                elif text.startswith("- "):
                    rule = text.split()[1]
                    widths[rule] = {}
                elif text.startswith("+ LAYER"):
                    words = text.split()
                    widths[rule][words[2]] = int(words[words.index("WIDTH") + 1])
                continue
            if text.startswith("END NETS"):
                break
            if current is None:
                if text.startswith("- "):
                    current = [text, []]
                    if not text.endswith(";"):
                        continue
                else:
                    continue
            else:
                current[1].append(text)
            if text.endswith(";"):
                header, body = current
                current = None
                whole = " ".join([header] + body)
                match = re.search(r"\+ NONDEFAULTRULE (\S+)", whole)
                if not match:
                    continue
                name = header.split()[1]
                # routing starts at '+ ROUTED', on the header line or after it
                lines = [header] + body
                start = next(i for i, l in enumerate(lines) if "+ ROUTED" in l)
                first = lines[start][lines[start].index("+ ROUTED"):]
                routing = [first] + lines[start + 1:]
                uses = re.search(r"\+ USE (\S+)", whole)
                nets.append((name, match.group(1), uses.group(1) if uses else None, routing))
    if design is None or units is None:
        sys.exit(f"trunk_def: {path}: no DESIGN or UNITS line")
    if not nets:
        sys.exit(f"trunk_def: {path}: no net with a non-default rule")
    return design, units, widths, nets


def rect_for(line, layers, widths):
    """The RECT line that covers a two-point wire of LINE at the rule's width,
    or None."""
    match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(\(.*)$", line.rstrip(" ;"))
    if not match or match.group(1) not in layers:
        return None
    layer = match.group(1)
    points = POINT.findall(match.group(2))
    rest = POINT.sub("", match.group(2)).strip()
    if len(points) != 2 or rest:
        return None  # a via or a single point
    (x1, y1, e1), (x2, y2, e2) = points
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    half = widths[layer] // 2
    ext1 = int(e1) if e1 else half
    ext2 = int(e2) if e2 else half
    if y1 == y2:
        low, high = (x1 - ext1, x2 + ext2) if x1 <= x2 else (x2 - ext2, x1 + ext1)
        return f"NEW {layer} ( {x1} {y1} ) RECT ( {low - x1} {-half} {high - x1} {half} )"
    if x1 == x2:
        low, high = (y1 - ext1, y2 + ext2) if y1 <= y2 else (y2 - ext2, y1 + ext1)
        return f"NEW {layer} ( {x1} {y1} ) RECT ( {-half} {low - y1} {half} {high - y1} )"
    sys.exit(f"trunk_def: a diagonal wire: {line}")


def shapes(routing):
    """The routing lines of a net as a sorted list, in one spelling: the first
    line without '+ ROUTED', spaces collapsed, no ';', and no TAPER on a RECT,
    whose size is drawn (the router writes the RECTs of a net that it laid
    again as TAPER)."""
    lines = []
    for line in routing:
        text = " ".join(line.rstrip(" ;").split())
        if text.startswith("+ ROUTED "):
            text = "NEW " + text[len("+ ROUTED "):]
        if " RECT " in text:
            text = text.replace(" TAPER ", " ", 1)
        lines.append(text)
    return sorted(lines)


def write_nets(path, design, units, nets, rects=None):
    with open(path, "w") as out:
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\n')
        out.write(f"DESIGN {design} ;\nUNITS DISTANCE MICRONS {units} ;\n")
        out.write(f"NETS {len(nets)} ;\n")
        for name, rule, use, routing in nets:
            header = f"- {name}" + (f" + USE {use}" if use else "") + f" + NONDEFAULTRULE {rule}"
            lines = [l.rstrip(" ;").rstrip() for l in routing]
            if rects is not None:
                lines += rects[name]
            out.write(header + "\n  " + "\n  ".join(lines) + " ;\n")
        out.write("END NETS\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    write = sub.add_parser("write")
    write.add_argument("defs")
    write.add_argument("wires")
    write.add_argument("rects")
    write.add_argument("--layers", nargs="+", required=True)
    compare = sub.add_parser("compare")
    compare.add_argument("defs")
    compare.add_argument("reference")
    args = parser.parse_args()

    design, units, widths, nets = read_def(args.defs)
    if args.command == "write":
        rects = {}
        count = 0
        for name, rule, use, routing in nets:
            rects[name] = [r for r in (rect_for(l, args.layers, widths[rule]) for l in routing) if r]
            count += len(rects[name])
        write_nets(args.wires, design, units, nets)
        write_nets(args.rects, design, units, nets, rects)
        print(f"trunk_def: {len(nets)} rule nets, {count} wires on {' '.join(args.layers)} given a RECT at the rule's width")
        return 0
    _, _, _, reference = read_def(args.reference)
    ours = {name: shapes(routing) for name, _, _, routing in nets}
    theirs = {name: shapes(routing) for name, _, _, routing in reference}
    changed = sorted(n for n in set(ours) | set(theirs) if ours.get(n) != theirs.get(n))
    for name in changed:
        print(f"trunk_def: {name} has other wires than in {args.reference}")
    if changed:
        return 1
    print(f"trunk_def: {len(ours)} rule nets have the same wires as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
