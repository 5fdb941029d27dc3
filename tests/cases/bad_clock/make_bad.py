"""Write a copy of a database with a clock tree in which the SRAM lead and the register spread are wrong.

Run as: openroad -python make_bad.py CTS.odb BAD.odb
"""

import os
import sys

import odb


def clock_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in ("CLK", "A_CLK", "B_CLK")]


def first_register(block, port, depth=4):
    """The first flop reached from an input port through buffers."""
    nets = [block.findBTerm(port).getNet()]
    for _ in range(depth):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().isSequential():
                    return inst
                following += [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
        nets = following
    return None


def main():
    source, target = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    # the early net: the output of the tree's root buffer, which the port drives
    port_net = block.findBTerm("clk_core").getNet()
    root_buffer = next(iterm.getInst() for iterm in port_net.getITerms() if iterm.isInputSignal())
    root = next(iterm.getNet() for iterm in root_buffer.getITerms() if iterm.isOutputSignal())

    # lead: both clock pins of the first two-port SRAM hang on the root net
    macro = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13_2P"))
    for iterm in clock_pins(macro):
        print(f"moved {iterm.getInst().getName()}/{iterm.getMTerm().getName()} from {iterm.getNet().getName()} to {root.getName()}")
        iterm.disconnect()
        iterm.connect(root)

    # register spread: the first register behind pcs_rx_valid hangs there as well
    register = first_register(block, "pcs_rx_valid")
    for iterm in clock_pins(register):
        print(f"moved {register.getName()}/{iterm.getMTerm().getName()} from {iterm.getNet().getName()} to {root.getName()}")
        iterm.disconnect()
        iterm.connect(root)

    odb.write_db(db, target)
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
