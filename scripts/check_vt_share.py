#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py - SLVT share of the placed standard cells
# ============================================================================

import re
import sys

LIMIT_PERCENT = 25.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def count_cells(def_path):
    counts = {"R": 0, "L": 0, "SL": 0}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
            if not flavour or flavour.group(1) == "SRAM" or PHYSICAL_ONLY.match(master):
                continue
            counts[flavour.group(1)] += 1
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt_share.py DEF")
    counts = count_cells(sys.argv[1])
    total = sum(counts.values())
    if total == 0:
        print("VT SHARE FAIL: no standard cells found in %s" % sys.argv[1])
        sys.exit(1)
    share = 100.0 * counts["SL"] / total
    print("cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%)"
          % (total, counts["R"], counts["L"], counts["SL"], share, LIMIT_PERCENT))
    if share > LIMIT_PERCENT:
        print("VT SHARE FAIL")
        sys.exit(1)
    print("VT SHARE PASS")


if __name__ == "__main__":
    main()
