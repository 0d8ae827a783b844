#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
SHAPE_KINDS = ("box", "polygon", "path", "text", "edge", "edge_pair")


def fail(message):
    print(f"gds_layer_changes: {message}", file=sys.stderr)
    sys.exit(1)


def layer_names():
    """Kit names of layer and datatype pairs, as Metal2.drawing for 10/0."""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set, so the kit's layer names cannot be read")
    path = os.path.join(pdk, LAYER_PROPERTIES)
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the kit's layer names from {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source[1]), int(source[2])), name)
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    return layout, layout.cell(top_name)


class Counts:
    """Shapes per layer under each cell of one layout, and how often each cell is placed under the top."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.layers = {index: (info.layer, info.datatype)
                       for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
        self.below = {}
        self.placed = Counter({top.cell_index(): 1})
        for index in layout.each_cell_top_down():
            times = self.placed.get(index, 0)
            if times:
                for instance in layout.cell(index).each_inst():
                    self.placed[instance.cell_index] += times * instance.size()
        self.total = self.under(top.cell_index())

    def under(self, index):
        if index not in self.below:
            cell = self.layout.cell(index)
            counts = Counter()
            for layer, key in self.layers.items():
                size = cell.shapes(layer).size()
                if size:
                    counts[key] += size
            for instance in cell.each_inst():
                for key, size in self.under(instance.cell_index).items():
                    counts[key] += size * instance.size()
            self.below[index] = counts
        return self.below[index]


def compare(old, new):
    """Shapes in one layout and not the other, per layer, each counted as often as it is placed."""
    changed = Counter()
    state = {}
    diff = db.LayoutDiff()

    def begin_cell(cell_old, cell_new):
        state["times"] = (old.placed.get(cell_old.cell_index(), 0), new.placed.get(cell_new.cell_index(), 0))

    def begin_layer(info, index_old, index_new):
        state["layer"] = (info.layer, info.datatype)

    def shape(side):
        def count(*_):
            changed[state["layer"]] += state["times"][side]
        return count

    def instance(side, counts):
        def count(array, _):
            for key, size in counts.under(array.cell_index).items():
                changed[key] += size * array.size() * state["times"][side]
        return count

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in SHAPE_KINDS:
        setattr(diff, f"on_{kind}_in_a_only", shape(0))
        setattr(diff, f"on_{kind}_in_b_only", shape(1))
    diff.on_instance_in_a_only = instance(0, old)
    diff.on_instance_in_b_only = instance(1, new)
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.BoxesAsPolygons \
        | db.LayoutDiff.PathsAsPolygons
    diff.compare(old.top, new.top, flags, 0)

    # A layer in one file alone is new or gone as a whole.
    for key in set(old.layers.values()) ^ set(new.layers.values()):
        changed[key] = old.total.get(key, 0) + new.total.get(key, 0)
    return changed


def table(rows, labels):
    header = ["Layer", "GDS", f"Shapes in {labels[0]}", f"Shapes in {labels[1]}", "Shapes changed"]
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])] + \
                [text.rjust(width) for text, width in zip(row[2:], widths[2:])]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Shapes per GDS layer that differ between two layouts of one top cell. Cells are "
                    "matched by name and compared one by one, shapes and placements, and a difference "
                    "counts once for each time its cell is placed under the top. A moved shape counts "
                    "twice, once in each file.")
    parser.add_argument("old", help="GDS of the earlier layout")
    parser.add_argument("new", help="GDS of the later layout")
    parser.add_argument("--top", required=True, help="top cell name, the same in both")
    parser.add_argument("--labels", nargs=2, default=("old", "new"), metavar=("OLD", "NEW"),
                        help="names of the two layouts in the table header")
    parser.add_argument("--changed", action="store_true", help="list only the layers with a change")
    parser.add_argument("--out", help="write the table to this file as well")
    options = parser.parse_args()

    names = layer_names()
    old_layout, old_top = read(options.old, options.top)
    new_layout, new_top = read(options.new, options.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        fail(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
    old = Counts(old_layout, old_top)
    new = Counts(new_layout, new_top)
    changed = compare(old, new)

    rows = []
    for key in sorted(set(old.total) | set(new.total) | set(changed)):
        if options.changed and not changed[key]:
            continue
        rows.append([names.get(key, "(not named by the kit)"), f"{key[0]}/{key[1]}", f"{old.total.get(key, 0):,}",
                     f"{new.total.get(key, 0):,}", f"{changed[key]:,}"])
    if not rows:
        rows.append(["(none)", "", "", "", "0"])
    text = table(rows, options.labels)
    print(text, end="")
    if options.out:
        with open(options.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
