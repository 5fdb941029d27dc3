"""Worst setup, hold, recovery and removal paths from sign-off's own timing reports.

Run as: python3 scripts/signoff_paths.py SIGNOFF_OUT TITLE > runs/NAME_paths.txt

Reads SIGNOFF_OUT/timing/func/slow_1p08V_125C/setup.rpt (setup and recovery) and
SIGNOFF_OUT/timing/func/fast_1p32V_m40C/hold.rpt (hold and removal), splits them into paths at
each "Startpoint:" line, and prints the path of least slack of each kind (the reports list their
path groups in turn). A path is a recovery or removal check when its text names the
library's recovery or removal time. A report that is missing, or a kind with no path, is an
error: nothing is written in its place.
"""
import sys
from pathlib import Path


def paths(report):
    text = report.read_text()
    blocks = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            if current:
                blocks.append(current)
            current = [line]
        elif current is not None:
            current.append(line)
    if current:
        blocks.append(current)
    if not blocks:
        raise SystemExit(f"{report}: no path found")
    return ["\n".join(block).rstrip() for block in blocks]


def slack(block, report):
    for line in reversed(block.splitlines()):
        words = line.split()
        if len(words) == 3 and words[1] == "slack" and words[2].startswith("("):
            try:
                return float(words[0])
            except ValueError:
                break
    raise SystemExit(f"{report}: a path without a slack line:\n{block[:300]}")


def worst(blocks, wanted, report):
    chosen = [block for block in blocks
              if wanted(block, "recovery time" in block or "removal time" in block)]
    if not chosen:
        raise SystemExit(f"{report}: no path of the kind asked for")
    return min(chosen, key=lambda block: slack(block, report))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    out = Path(sys.argv[1])
    title = sys.argv[2]
    setup_report = out / "timing/func/slow_1p08V_125C/setup.rpt"
    hold_report = out / "timing/func/fast_1p32V_m40C/hold.rpt"
    setup = paths(setup_report)
    hold = paths(hold_report)
    sections = [
        ("setup, slow corner", worst(setup, lambda b, a: not a, setup_report)),
        ("hold, fast corner", worst(hold, lambda b, a: not a, hold_report)),
        ("recovery, slow corner", worst(setup, lambda b, a: a, setup_report)),
        ("removal, fast corner", worst(hold, lambda b, a: a, hold_report)),
    ]
    print(f"# worst paths of {title}, written by scripts/signoff_paths.py from sign-off's own reports")
    print("# of the func mode (timing/func/slow_1p08V_125C/setup.rpt, timing/func/fast_1p32V_m40C/hold.rpt)")
    for name, block in sections:
        print(f"\n== {name}\n")
        print(block)


if __name__ == "__main__":
    main()
