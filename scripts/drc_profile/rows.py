import os
import sys

import klayout.db as db

SITE_NM, ROW_NM, GAP_SITES = 480, 3780, 6


def main():
    width, height, cut, out = float(sys.argv[1]), float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    kit = db.Layout()
    kit.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    ly = db.Layout()
    ly.dbu = kit.dbu
    top = ly.create_cell("clip")
    fill = ly.create_cell("sg13g2_fill_8")
    fill.copy_tree(kit.cell("sg13g2_fill_8"))
    sites = int(width * 1000 / SITE_NM)
    piece = int(cut * 1000 / SITE_NM) // 8 * 8 if cut > 0 else sites
    for row in range(int(height * 1000 / ROW_NM)):
        y = row * ROW_NM
        start = 0
        while start < sites:
            x = start
            while x + 8 <= min(sites, start + piece):
                if row % 2:
                    trans = db.Trans(0, True, db.Vector(x * SITE_NM, y + ROW_NM))
                else:
                    trans = db.Trans(0, False, db.Vector(x * SITE_NM, y))
                top.insert(db.CellInstArray(fill.cell_index(), trans))
                x += 8
            start += piece + GAP_SITES
    ly.write(out)


if __name__ == "__main__":
    main()
