import collections
import os
import sys

import klayout.db as db

SITE_NM = 480
FILL = {"sg13g2_fill_1": 1, "sg13g2_fill_2": 2}


def main():
    src, x0, y0, w, h, out = sys.argv[1], *map(float, sys.argv[2:6]), sys.argv[6]
    wide = "--wide-fill" in sys.argv[7:]
    ly = db.Layout()
    ly.read(src)
    top = ly.top_cell()
    box = db.DBox(x0, y0, x0 + w, y0 + h).to_itype(ly.dbu)
    clip = ly.create_cell("clip")
    for inst in top.each_inst():
        if inst.bbox().inside(box):
            clip.insert(inst.cell_inst)
    for layer in ly.layer_indexes():
        shapes = db.Region(top.shapes(layer)) & db.Region(box)
        if not shapes.is_empty():
            clip.shapes(layer).insert(shapes)
    ly.delete_cell(top.cell_index())
    if wide:
        kit = db.Layout()
        kit.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
        cells = {}
        for sites in (8, 4, 2, 1):
            name = f"sg13g2_fill_{sites}"
            cell = ly.cell(name)
            if cell is None:
                cell = ly.create_cell(name)
                cell.copy_tree(kit.cell(name))
            cells[sites] = cell
        rows = collections.defaultdict(list)
        for inst in list(clip.each_inst()):
            sites = FILL.get(inst.cell.name)
            if sites:
                t = inst.trans
                rows[(t.disp.y, t.rot, t.is_mirror())].append((t.disp.x, sites))
                inst.delete()
        before = sum(len(v) for v in rows.values())
        after = 0
        for (y, rot, mirror), fills in rows.items():
            runs = []
            for x, sites in sorted(fills):
                if runs and runs[-1][1] == x:
                    runs[-1][1] = x + sites * SITE_NM
                else:
                    runs.append([x, x + sites * SITE_NM])
            for a, b in runs:
                left, x = (b - a) // SITE_NM, a
                for sites in (8, 4, 2, 1):
                    while left >= sites:
                        clip.insert(db.CellInstArray(cells[sites].cell_index(), db.Trans(rot, mirror, db.Vector(x, y))))
                        x += sites * SITE_NM
                        left -= sites
                        after += 1
        print(f"fill instances {before} -> {after}")
    ly.cleanup()
    options = db.SaveLayoutOptions()
    options.add_cell(ly.cell("clip").cell_index())
    ly.write(out, options)


if __name__ == "__main__":
    main()
