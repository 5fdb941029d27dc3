"""Run as: openroad -python scripts/check_spares.py DATABASE.odb"""

import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import scan_loads  # noqa: E402

GRID = (8, 4)
GATES = {"sg13g2_inv_1": 2, "sg13g2_inv_4": 1, "sg13g2_buf_2": 1, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2,
         "sg13g2_a21oi_1": 1, "sg13g2_a22oi_1": 1, "sg13g2_mux2_1": 1}
# the flops are free, so repair may size them
FLOPS = {"sg13g2_sdfrbpq_*": 2}
TIES = {"sg13g2_tielo": 3, "sg13g2_tiehi": 1}
TIE_LOADS = 8
HELD = ("FIRM", "LOCKED", "COVER")
SCAN_CHAINS = 8
RING_CHAIN = 7
CLOCK_TREE_CELLS = ("sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_dlygate*")
NAME = re.compile(r"^spare_(\d+)_(\d+)_(.+)$")

failures = []
checks = []


def report(name, problems, summary):
    checks.append(name)
    if problems:
        failures.append(name)
        print(f"FAIL {name}: {summary}")
        for problem in problems[:10]:
            print(f"     {problem}")
        if len(problems) > 10:
            print(f"     and {len(problems) - 10} more")
    else:
        print(f"pass {name}: {summary}")


def stop(message):
    print(f"FAIL read: {message}")
    sys.stdout.flush()
    os._exit(1)


def driver(net):
    """The output pin or input port that drives a net, or None."""
    if net is None:
        return None
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if ports:
        return ports[0]
    outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def clock_source(iterm):
    """The port that clocks a pin through buffers and inverters, or what stops the trace."""
    net = iterm.getNet()
    while True:
        source = driver(net)
        if source is None:
            return "nothing"
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        master = source.getInst().getMaster().getName()
        if not any(fnmatch.fnmatch(master, pattern) for pattern in CLOCK_TREE_CELLS):
            return f"{source.getInst().getName()} ({master})"
        net = source.getInst().findITerm("A").getNet()


def main():
    if len(sys.argv) != 2:
        stop("usage: openroad -python check_spares.py DATABASE.odb")
    path = sys.argv[1]
    db = odb.dbDatabase.create()
    try:
        if not os.path.isfile(path) or odb.read_db(db, path) is None:
            stop(f"cannot read {path}")
        block = db.getChip().getBlock()
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    if block is None:
        stop(f"{path} holds no block")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        stop(f"{path} has no core area")
    for port in ("clk_core", "scan_en"):
        if block.findBTerm(port) is None:
            stop(f"{path} has no port {port}")

    # spares by tile, from their names
    groups = {}
    strays = []
    for inst in block.getInsts():
        match = NAME.match(inst.getName())
        if not match:
            continue
        tile = (int(match.group(1)), int(match.group(2)))
        if tile[0] >= GRID[0] or tile[1] >= GRID[1]:
            strays.append(inst.getName())
        groups.setdefault(tile, []).append(inst)
    if not groups:
        stop(f"{path} holds no spare cells")
    spares = [inst for members in groups.values() for inst in members]

    def kind(inst):
        name = inst.getMaster().getName()
        return next((pattern for pattern in FLOPS if fnmatch.fnmatch(name, pattern)), name)

    gates = [inst for inst in spares if kind(inst) in GATES]
    flops = [inst for inst in spares if kind(inst) in FLOPS]
    ties = [inst for inst in spares if kind(inst) in TIES]

    # spread: a whole group in every tile of the grid
    tile_width = core.dx() / GRID[0]
    tile_height = core.dy() / GRID[1]
    problems = [f"{name} names a tile outside the {GRID[0]} x {GRID[1]} grid" for name in strays]
    for column in range(GRID[0]):
        for row in range(GRID[1]):
            members = groups.get((column, row), [])
            if not members:
                problems.append(f"tile {column} {row} holds no spare group")
                continue
            lx = core.xMin() + column * tile_width
            ly = core.yMin() + row * tile_height
            for inst in members:
                box = inst.getBBox()
                if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
                    problems.append(f"{inst.getName()} is not placed")
                elif not (lx <= box.xMin() and box.xMax() <= lx + tile_width and ly <= box.yMin() and box.yMax() <= ly + tile_height):
                    problems.append(f"{inst.getName()} at {box.xMin() / dbu:.1f} {box.yMin() / dbu:.1f} um lies outside tile {column} {row}")
    report("spread", problems, f"{len(groups)} groups on a grid of {GRID[0]} x {GRID[1]} tiles of "
           f"{tile_width / dbu:.1f} x {tile_height / dbu:.1f} um")

    # kinds and counts of each group
    planned = {**GATES, **FLOPS, **TIES}
    problems = []
    for tile, members in sorted(groups.items()):
        found = {}
        for inst in members:
            found[kind(inst)] = found.get(kind(inst), 0) + 1
        if found != planned:
            wrong = sorted(set(found) | set(planned))
            problems.append(f"tile {tile[0]} {tile[1]}: " + ", ".join(f"{name} {found.get(name, 0)} of {planned.get(name, 0)}"
                                                                     for name in wrong if found.get(name, 0) != planned.get(name, 0)))
    tiles = GRID[0] * GRID[1]
    totals = ", ".join(f"{name} {count * tiles}" for name, count in {**GATES, **FLOPS}.items())
    if len(gates) + len(flops) != tiles * (sum(GATES.values()) + sum(FLOPS.values())):
        problems.append(f"{len(gates)} gates and {len(flops)} flops in all, planned {tiles * sum(GATES.values())} "
                        f"and {tiles * sum(FLOPS.values())}")
    report("kinds", problems, f"{len(gates)} gates and {len(flops)} flops with {len(ties)} ties, planned {totals}")

    # gates and ties held, flops free
    problems = []
    for inst in gates + ties:
        if not inst.isDoNotTouch():
            problems.append(f"{inst.getName()} is not dont_touch")
        if inst.getPlacementStatus() not in HELD:
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not held in place")
    for inst in flops:
        if inst.isDoNotTouch() or inst.getPlacementStatus() in HELD:
            problems.append(f"{inst.getName()} is held, which stops the clock tree builder")
    report("held", problems, f"{len(gates) + len(ties)} gates and ties dont_touch and fixed, {len(flops)} flops free")

    # supplies: global_connect skips a dont_touch cell
    problems = []
    for inst in spares:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                wanted = "VDD" if iterm.getSigType() == "POWER" else "VSS"
                if iterm.getNet() is None or iterm.getNet().getName() != wanted:
                    problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on {wanted}")
    report("supplies", problems, f"supply pins of {len(spares)} spare and tie cells on VDD and VSS")

    # inputs tied to a tie cell of the own group, each tie within its fanout
    def tied_to(iterm, wanted):
        source = driver(iterm.getNet())
        if source is None or isinstance(source, odb.dbBTerm):
            return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is not driven by a tie cell"
        tie = source.getInst()
        if kind(tie) not in wanted:
            return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is driven by {tie.getName()} ({kind(tie)})"
        if NAME.match(tie.getName()) is None or NAME.match(tie.getName()).groups()[:2] != NAME.match(iterm.getInst().getName()).groups()[:2]:
            return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is tied by {tie.getName()} of another group"
        return None

    problems = []
    pins = 0
    for inst in gates:
        for iterm in inst.getITerms():
            if iterm.getSigType() == "SIGNAL" and iterm.isInputSignal():
                pins += 1
                problem = tied_to(iterm, TIES)
                if problem:
                    problems.append(problem)
    for inst in flops:
        for pin, wanted in (("D", ("sg13g2_tielo",)), ("RESET_B", ("sg13g2_tiehi",))):
            pins += 1
            problem = tied_to(inst.findITerm(pin), wanted)
            if problem:
                problems.append(problem)
    for inst in ties:
        output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
        loads = [iterm for iterm in output.getNet().getITerms() if iterm.isInputSignal()] if output.getNet() else []
        if not loads:
            problems.append(f"{inst.getName()} drives nothing")
        elif len(loads) > TIE_LOADS:
            problems.append(f"{inst.getName()} drives {len(loads)} pins, over {TIE_LOADS}")
    report("tied", problems, f"{pins} gate inputs, flop data and reset pins on their group's ties, "
           f"at most {TIE_LOADS} a tie, resets high")

    # gate outputs unconnected
    problems = []
    for inst in gates:
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL" or not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            if len(list(net.getITerms())) > 1 or list(net.getBTerms()):
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives net {net.getName()}")
    report("open", problems, f"outputs of {len(gates)} gates unconnected")

    # flops: clocked from clk_core ahead of every clock gate, scan enable from scan_en, and on a chain
    problems = []
    for inst in flops:
        clock = clock_source(inst.findITerm("CLK"))
        if clock != "clk_core":
            problems.append(f"{inst.getName()} is clocked from {clock}, not the clk_core port")
        enable = clock_source(inst.findITerm("SCE"))
        if enable != "scan_en":
            problems.append(f"{inst.getName()} takes its scan enable from {enable}, not scan_en")
        clock_property = odb.dbStringProperty.find(inst, "scan_clock")
        if clock_property is None or clock_property.getValue() != "clk_core":
            problems.append(f"{inst.getName()} does not record clk_core as its scan clock")
    chain_of = {}
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        seen = 0
        while net is not None and seen <= len(list(block.getInsts())):
            loads, _, _ = scan_loads(net)
            if len(loads) != 1:
                break
            chain_of.setdefault(loads[0].getName(), chain)
            net = loads[0].findITerm("Q").getNet()
            seen += 1
    for inst in flops:
        if inst.getName() not in chain_of:
            problems.append(f"{inst.getName()} is on no scan chain (scan data {inst.findITerm('SCD').getNet().getName() if inst.findITerm('SCD').getNet() else 'open'})")
        elif chain_of[inst.getName()] == RING_CHAIN:
            problems.append(f"{inst.getName()} is on the clk_ring chain")
    on_chains = sorted({chain_of[inst.getName()] for inst in flops if inst.getName() in chain_of})
    report("chains", problems, f"{len(flops)} flops clocked from clk_core, on chains {' '.join(map(str, on_chains)) or 'none'}")

    print(f"{len(failures)} of {len(checks)} checks failed" if failures else f"all {len(checks)} checks passed")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        stop(f"{type(error).__name__}: {error}")
