#!/usr/bin/env python3
"""Pin groups of red_top from its hand-off abstract, as the table of doc/integration.rst (Outline
and pins) gives them: edge, layer, range of pin centres along the edge from the south-west corner,
pin count and the smallest pitch.

usage: pin_groups.py red_top.lef

It fails on a signal pin that no group takes, on a pin off the die's edge, and on a group whose
pins do not share one edge and one layer.
"""
import re
import sys


def groups_of(name):
    """The group that a port bit belongs to."""
    base = re.sub(r"\[\d+\]$", "", name)
    index = re.search(r"\[(\d+)\]$", name)
    bit = int(index.group(1)) if index else None
    if base in ("ing_valid", "ing_credit"):
        return f"ingress port {bit}"
    if base == "ing_data":
        return f"ingress port {bit // 128}"
    if base == "ing_side":
        return f"ingress port {bit // 21}"
    if base.startswith("egr_"):
        return "egress"
    if base.startswith("s_axil_"):
        return "AXI4-Lite"
    if base in ("clk", "rst_n"):
        return f"``{base}``"
    if base.startswith("scan_"):
        return "scan"
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit("pin_groups: no SIZE in the abstract")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        name, body = match.group(1), match.group(2)
        if "USE SIGNAL" not in body and "USE CLOCK" not in body:
            continue
        rect = re.search(r"LAYER (\S+) ;\s+RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", body)
        if not rect:
            sys.exit(f"pin_groups: no shape for {name}")
        layer = rect.group(1)
        x0, y0, x1, y1 = (float(v) for v in rect.groups()[1:])
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        if x0 <= 0.0005:
            edge, offset = "west", cy
        elif x1 >= width - 0.0005:
            edge, offset = "east", cy
        elif y0 <= 0.0005:
            edge, offset = "south", cx
        elif y1 >= height - 0.0005:
            edge, offset = "north", cx
        else:
            sys.exit(f"pin_groups: {name} lies off the die's edge")
        group = groups_of(name)
        if group is None:
            sys.exit(f"pin_groups: no group takes {name}")
        pins.setdefault(group, []).append((edge, layer, offset))
    if not pins:
        sys.exit("pin_groups: no signal pin read")

    def order(group):
        number = re.search(r"(\d+)$", group)
        first = ["ingress", "egress", "AXI4-Lite", "``clk``", "``rst_n``", "scan"]
        kind = next(i for i, k in enumerate(first) if group.startswith(k))
        return (kind, int(number.group(1)) if number else 0)

    rows = []
    for group in sorted(pins, key=order):
        members = pins[group]
        edges = {m[0] for m in members}
        layers = {m[1] for m in members}
        if len(edges) != 1 or len(layers) != 1:
            sys.exit(f"pin_groups: {group} spans edges {sorted(edges)} and layers {sorted(layers)}")
        offsets = sorted(m[2] for m in members)
        span = f"{offsets[0]:.3f}" if len(offsets) == 1 else f"{offsets[0]:.3f}-{offsets[-1]:.3f}"
        steps = [b - a for a, b in zip(offsets, offsets[1:])]
        pitch = "" if not steps else f"{min(steps):.3f}" + ("" if max(steps) - min(steps) < 0.0005 else " or more")
        rows.append((group, edges.pop(), layers.pop(), span, str(len(offsets)), pitch))
    widths = [max(len(r[i]) for r in rows + [("group", "edge", "layer", "offset (um)", "pins", "pitch (um)")])
              for i in range(6)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("group", "edge", "layer", "offset (um)", "pins", "pitch (um)"), widths)))
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
