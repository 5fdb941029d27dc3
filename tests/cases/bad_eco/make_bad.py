"""Write a copy of a database in which one standard cell stands one site further east.

Run as: openroad -python make_bad.py DATABASE.odb BAD.odb
"""

import os
import sys

import odb


def main():
    source, target = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    inst = next(inst for inst in block.getInsts()
                if inst.getMaster().isCore() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"))
    x, y = inst.getLocation()
    site = block.getRows()[0].getSite().getWidth()
    inst.setLocation(x + site, y)
    print(f"{inst.getName()} moved by {site / block.getDbUnitsPerMicron():g} um")

    odb.write_db(db, target)
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
