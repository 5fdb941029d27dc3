"""Write a copy of a placed database with five faults that check_floorplan.py must catch.

Run as: openroad -python make_bad.py PLACED.odb BAD.odb
"""

import os
import sys

import odb


def main():
    source, target = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    # orientation: the first two-port macro facing south is mirrored, so its pins face its back gap
    upper = next(inst for inst in macros if inst.getMaster().getName().startswith("RM_IHPSG13_2P") and inst.getOrient() == "R0")
    x, y = upper.getBBox().xMin(), upper.getBBox().yMin()
    upper.setPlacementStatus("PLACED")
    upper.setOrient("MX")
    upper.setLocation(x, y)
    upper.setPlacementStatus("FIRM")
    box = upper.getBBox()
    print(f"mirrored {upper.getName()}")

    # keep-outs: a cell moved into the gap behind that macro
    cell = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_tielo")
    cell.setLocation(box.xMin() + 100 * dbu, box.yMax() + 1 * dbu)
    print(f"moved {cell.getName()} to the gap above {upper.getName()}")

    # pins: one PCS port moved from the east edge to the west edge
    bterm = block.findBTerm("pcs_rx_valid")
    bpin = list(bterm.getBPins())[0]
    layer = list(bpin.getBoxes())[0].getTechLayer()
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    height = block.getDieArea().yMax()
    odb.dbBox.create(bpin, layer, 0, height // 2, 200, height // 2 + 200)
    bpin.setPlacementStatus("PLACED")
    print("moved pcs_rx_valid to the west edge")

    # scan: a plain flop among the scan flops
    master = db.findMaster("sg13g2_dfrbpq_1")
    stray = odb.dbInst.create(block, master, "stray_plain_flop")
    stray.setLocation(cell.getBBox().xMin() - 100 * dbu, cell.getBBox().yMin())
    stray.setPlacementStatus("PLACED")
    print("added a plain flop")

    # outline: the die loses a micron of height, so it is no longer twice as wide as tall
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() - dbu))
    print("took a micron off the die's height")

    odb.write_db(db, target)
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
