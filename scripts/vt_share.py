#!/usr/bin/env python3
import re
import sys
from collections import Counter

import netlist as reader

# the specification's limit on super-low-threshold cells, as a share of all cells
SLVT_LIMIT = 0.35

# cells without logic are not counted: taps, fill and decaps, and the SRAM macros
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
MACRO = re.compile(r"^(fakeram|fakeregfile)_")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main(path):
    design = reader.read(path)
    counts = Counter()
    left_out = Counter()
    unknown = []
    for instance in design.instances:
        if PHYSICAL.match(instance.master):
            left_out["tap, fill and decap"] += 1
        elif MACRO.match(instance.master):
            left_out["macros"] += 1
        else:
            match = THRESHOLD.search(instance.master)
            if match:
                counts[match.group(1)] += 1
            else:
                unknown.append(instance.master)

    if unknown:
        print(f"FAIL {len(unknown)} cells of no known threshold, first {unknown[0]}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells in {path}")
        return 1

    for vt in ("R", "L", "SL"):
        print(f"{NAMES[vt]:5} {counts[vt]:7} {100.0 * counts[vt] / total:6.2f}%")
    print(f"cells {total:7}, not counted: " +
          (", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "none"))

    share = counts["SL"] / total
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict} SLVT share {100.0 * share:.2f}% of {total} cells, limit {100.0 * SLVT_LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py NETLIST")
    try:
        sys.exit(main(sys.argv[1]))
    except (OSError, reader.NetlistError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
