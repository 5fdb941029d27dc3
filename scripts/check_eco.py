"""ECO-touched instances of palette_pkt_eco against the base revision, and its untouched cells.

Run as: openroad -python scripts/check_eco.py REPORT.json BASE.odb ECO.odb [--limit 0.03]

REPORT.json is the sign-off run of palette_pkt_eco, whose frozen check counts the cells added,
resized, moved and removed since the base's routed database.
"""

import argparse
import json
import os
import sys

import odb

FIGURES = ("cells_added", "cells_resized", "cells_moved", "cells_removed")

failures = 0


def verdict(name, good, figure):
    global failures
    if not good:
        failures += 1
    print(f"{'PASS' if good else 'FAIL'} {name}: {figure}")


def finish():
    print(f"eco checks: {failures} failed")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def cells(path):
    """{instance: (master, x, y, orientation)} without fill, or None if the database can't be read."""
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None:
        return None
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
            for inst in db.getChip().getBlock().getInsts() if inst.getMaster().getType() != "CORE_SPACER"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--limit", type=float, default=0.03)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        counts = {name: int(report["figures"][name]) for name in FIGURES}
    except (OSError, ValueError, KeyError) as error:
        verdict("inputs", False, f"no frozen figures in {args.report}: {error!r}")
        finish()
    base, eco = cells(args.base), cells(args.eco)
    for path, found in ((args.base, base), (args.eco, eco)):
        if not found:
            verdict("inputs", False, f"cannot read {path}, or it holds no instances")
    if not base or not eco:
        finish()

    # Sign-off counts a cell that is resized and moved under both figures, so their sum can only
    # overstate the instances touched.
    touched = sum(counts.values())
    kinds = ", ".join(f"{counts[name]} {name.split('_')[1]}" for name in FIGURES)
    verdict("eco_touched", touched <= args.limit * len(base),
            f"{touched} instances ({kinds}) of {len(base)} base instances without fill ({100 * touched / len(base):.2f}%), "
            f"limit {100 * args.limit:g}% ({int(args.limit * len(base))}), from the frozen figures of {report.get('name')}")

    # a base cell of the same size stands where it stood
    moved = sorted(name for name, place in base.items() if name in eco and eco[name][0] == place[0] and eco[name] != place)
    verdict("untouched_in_place", not moved,
            f"{len(moved)} base cells of unchanged size moved" + (f", first {', '.join(moved[:3])}" if moved else ""))
    finish()


if __name__ == "__main__":
    main()
