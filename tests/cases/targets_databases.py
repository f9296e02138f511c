#!/usr/bin/env python3
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

SLICE = (224.64, 112.32)
MACRO = (84.0, 16.72)
ROW = 0.27
SITE = 0.054


def new_block(name, width, height):
    db = odb.dbDatabase.create()
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    odb.read_lef(db, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    cells = odb.read_lef(db, os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"))
    odb.read_lef(db, os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"))
    odb.read_lef(db, os.path.join(lef_dir, "fakeram_256x128.lef"))
    chip = odb.dbChip_create(db, db.getTech())
    block = odb.dbBlock_create(chip, name)
    block.setDefUnits(1000)
    dbu = block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, round(width * dbu), round(height * dbu)))
    block.setCoreArea(odb.Rect(0, round(2 * ROW * dbu), round(width * dbu), round((height - 2 * ROW) * dbu)))
    site = cells.findSite("asap7sc7p5t")
    sites = int(width / SITE)
    for row in range(2, int(height / ROW) - 2):
        orient = "R0" if row % 2 == 0 else "MX"
        odb.dbRow_create(block, f"row_{row}", site, 0, round(row * ROW * dbu), orient, "HORIZONTAL",
                         sites, round(SITE * dbu))
    return db, block


def place(block, master, name, x, y, orient="R0"):
    inst = odb.dbInst_create(block, master, name)
    dbu = block.getDbUnitsPerMicron()
    inst.setOrient(orient)
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("FIRM")
    return inst


def slice_with_macros(name, width, east_offset):
    db, block = new_block(name, width, SLICE[1])
    sram = db.findMaster("fakeram_256x128")
    place(block, sram, "u_bank0", 0.192, 0.54, "R270")
    place(block, sram, "u_bank1", 0.192 + MACRO[0] + east_offset, 0.54, "R270")
    place(block, sram, "u_bank2", 0.0, SLICE[1] - 0.54 - MACRO[1], "R90")
    place(block, sram, "u_bank3", MACRO[0] + 0.48, SLICE[1] - 0.54 - MACRO[1], "R90")
    return db, block


# die 15.84 um too wide and no cells, so neither 2:1 nor near 53%
def outline_wide(folder):
    db, _ = slice_with_macros("llr_slice", SLICE[0] + 15.84, 0.48)
    odb.write_db(db, os.path.join(folder, "outline_wide.odb"))


# slice rows 12.96 um apart
def channels_cluster(folder):
    channel = 12.96
    spine = 44.064
    south = 10.8
    width = 2 * SLICE[0] + spine
    db, block = new_block("llr_cluster", width, south + 4 * SLICE[1] + 3 * channel + 28.08)
    library = odb.dbLib_create(db, "slices", db.getTech())
    master = odb.dbMaster_create(library, "llr_slice")
    dbu = block.getDbUnitsPerMicron()
    master.setWidth(round(SLICE[0] * dbu))
    master.setHeight(round(SLICE[1] * dbu))
    master.setType("BLOCK")
    master.setFrozen()
    for row in range(4):
        y = south + row * (SLICE[1] + channel)
        place(block, master, f"u_slice{3 - row}", 0.0, y, "R0")
        place(block, master, f"u_slice{4 + row}", SLICE[0] + spine, y, "MY")
    odb.write_db(db, os.path.join(folder, "channels_cluster.odb"))


# four SLVT inverters among ten cells
def slvt_heavy(folder):
    db, block = new_block("llr_slice", SLICE[0], SLICE[1])
    for index in range(10):
        threshold = "SL" if index < 4 else "R"
        master = db.findMaster(f"INVx1_ASAP7_75t_{threshold}")
        place(block, master, f"u_inv{index}", 20.0 + index, 50.0)
    odb.write_db(db, os.path.join(folder, "slvt_heavy.odb"))


if __name__ == "__main__":
    if odb is None:
        command = [os.environ.get("OPENROAD", "openroad"), "-python", "-no_splash", "-exit",
                   os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.call(command))
    target = sys.argv[1]
    os.makedirs(target, exist_ok=True)
    for make in (outline_wide, channels_cluster, slvt_heavy):
        make(target)
        print(f"wrote {make.__name__}")
