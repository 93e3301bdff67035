"""Write a small layout that breaks each measured rule once, and its mended twin.

Each fault copies a place found in the routed design: a V7 cut 3 nm from
the end of a 32 nm M7 strap, a V6 bar flush with the end of a 0.288 um M7
strap, an M3 via pad 23 nm beside a long M3 wire, two M4 tips on adjacent
tracks 7 nm apart, and an M8 tip 41 nm from a long M8 edge. The mended
twin moves each by what the rule asks.
"""

import argparse
import os

import klayout.db as db

LAYER = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "V6": 65, "M6": 60, "M7": 70,
         "V7": 75, "M8": 80}


def write(path, mended):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("rules_case")

    def box(name, x0, y0, x1, y1):
        layer = layout.layer(LAYER[name], 0)
        top.shapes(layer).insert(db.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))

    # background shapes on M2 to M5, far apart
    box("M2", 0, 5000, 2000, 5018)
    box("M5", 3000, 5000, 3024, 7000)

    # V7 on a 32 nm strap: cut 3 nm (mended 11 nm) from the strap's end
    end = 11 if mended else 3
    box("M7", 794, 1866 - end, 826, 4000)
    box("V7", 794, 1866, 826, 1898)
    box("M8", 700, 1800, 900, 3070)

    # V6 bar flush with the end of a 0.288 um strap (mended: 11 nm past it)
    end = 11 if mended else 0
    box("M7", 2000, 1000 - end, 2288, 4000)
    box("V6", 2000, 1000, 2288, 1032)
    box("M6", 2000, 989, 2288, 1043)

    # M3 pad of 34 nm beside a long wire: 23 nm apart (mended 25 nm)
    gap = 25 if mended else 23
    box("M3", 4000, 0, 4018, 3000)
    box("M3", 4018 + gap, 1500, 4036 + gap, 1534)

    # M4 tips on adjacent tracks, no common run: 7 nm apart (mended 40 nm)
    gap = 40 if mended else 7
    box("M4", 5000, 1000, 5245, 1024)
    box("M4", 5245 + gap, 1048, 5600, 1072)

    # M8 tip of 40 nm facing a long M8 edge: 41 nm apart (mended 43 nm)
    gap = 43 if mended else 41
    box("M8", 6000, 1000, 8000, 1200)
    box("M8", 6900, 1200 + gap, 6940, 2000)

    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "faults.gds"), mended=False)
    write(os.path.join(args.out, "mended.gds"), mended=True)


if __name__ == "__main__":
    main()
