"""Write a copy of an ECO patch in which one added gate has the dual function on the same pins.

Run as: python3 make_bad.py PATCH.json BAD.json
"""

import json
import sys

DUALS = {
    "sg13g2_o21ai_1": "sg13g2_a21oi_1",
    "sg13g2_a21oi_1": "sg13g2_o21ai_1",
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
    "sg13g2_nand3_1": "sg13g2_nor3_1",
    "sg13g2_nor3_1": "sg13g2_nand3_1",
    "sg13g2_and3_1": "sg13g2_or3_1",
    "sg13g2_or3_1": "sg13g2_and3_1",
}


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        patch = json.load(handle)
    inst = next((inst for inst in patch["instances_added"] if inst["master"] in DUALS), None)
    if inst is None:
        print(f"no added gate in {source} has a dual on the same pins")
        sys.exit(1)
    print(f"{inst['name']} changed from {inst['master']} to {DUALS[inst['master']]}")
    inst["master"] = DUALS[inst["master"]]
    patch.pop("derivation", None)
    with open(target, "w") as handle:
        json.dump(patch, handle, indent=1)


if __name__ == "__main__":
    main()
