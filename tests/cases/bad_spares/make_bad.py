"""Write a copy of a database with spare cell faults that check_spares.py must catch.

Run as: openroad -python make_bad.py GOOD.odb BAD.odb
"""

import sys

import odb

EMPTIED_TILE = "spare_2_1_"
UNTIED_PIN = ("spare_5_3_nand2_1_0", "A")


def main():
    source, target = sys.argv[1:3]
    db = odb.dbDatabase.create()
    if odb.read_db(db, source) is None:
        raise RuntimeError(f"cannot read {source}")
    block = db.getChip().getBlock()

    # spread and kinds: one corridor tile loses its group, and its flops leave the chain closed
    members = [inst for inst in block.getInsts() if inst.getName().startswith(EMPTIED_TILE)]
    if not members:
        raise RuntimeError(f"no cells named {EMPTIED_TILE}*")
    nets = set()
    for inst in members:
        scan_data = inst.findITerm("SCD")
        output = inst.findITerm("Q").getNet() if scan_data is not None else None
        if output is not None:
            chain_net = scan_data.getNet()
            for load in [iterm for iterm in output.getITerms() if iterm.getInst() != inst]:
                load.disconnect()
                load.connect(chain_net)
            for port in list(output.getBTerms()):
                port.connect(chain_net)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL":
                nets.add(iterm.getNet().getName())
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    for name in nets:
        net = block.findNet(name)
        if net is not None and not list(net.getITerms()) and not list(net.getBTerms()):
            odb.dbNet.destroy(net)

    # tied: one gate input cut from its tie
    inst = block.findInst(UNTIED_PIN[0])
    if inst is None:
        raise RuntimeError(f"no cell {UNTIED_PIN[0]}")
    inst.setDoNotTouch(False)
    inst.findITerm(UNTIED_PIN[1]).disconnect()
    inst.setDoNotTouch(True)

    print(f"removed {len(members)} cells of {EMPTIED_TILE}*, untied {'/'.join(UNTIED_PIN)}")
    odb.write_db(db, target)


if __name__ == "__main__":
    main()
