# ============================================================================
# check_slvt.py  SLVT share of the standard cells
# ============================================================================
#
# openroad -exit -no_init -python scripts/check_slvt.py --database build/loach_ptm/final.odb

import argparse
import math
from collections import Counter

from check_support import load_block, run

# The specification's cap on SLVT cells
LIMIT = 0.28

FLAVOURS = {
    "_ASAP7_75t_SL": "SLVT",
    "_ASAP7_75t_L": "LVT",
    "_ASAP7_75t_R": "RVT",
    "_ASAP7_75t_SRAM": "SRAM",
}
EXCLUDED = {"CORE_WELLTAP": "taps", "CORE_SPACER": "fill and decap"}


def flavour_of(name):
    for suffix, flavour in FLAVOURS.items():
        if name.endswith(suffix):
            return flavour
    return None


def main():
    parser = argparse.ArgumentParser(description="Runs inside openroad -python.")
    parser.add_argument("--database", required=True)
    arguments = parser.parse_args()

    block = load_block(arguments.database)

    # Count by flavour and by exclusion
    counted = Counter()
    excluded = Counter()
    excluded_slvt = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            excluded["macros"] += 1
            continue
        flavour = flavour_of(name)
        if master.getType() in EXCLUDED:
            excluded[EXCLUDED[master.getType()]] += 1
            excluded_slvt += flavour == "SLVT"
            continue
        if flavour is None:
            unknown.append(f"{inst.getName()} ({name})")
            continue
        counted[flavour] += 1

    cells = sum(counted.values())
    slvt = counted["SLVT"]
    everything = cells + sum(excluded.values())

    print(f"database                  {arguments.database}")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        print(f"{flavour + ' cells':<25} {counted[flavour]}")
    print(f"{'standard cells':<25} {cells}")
    for kind in ("macros", "taps", "fill and decap"):
        print(f"{'excluded ' + kind:<25} {excluded[kind]}")

    if unknown:
        for item in unknown[:10]:
            print(f"FAIL no threshold flavour for {item}")
        print(f"FAIL {len(unknown)} cells of unknown flavour")
        return 1
    if cells == 0:
        print("FAIL the database holds no standard cell")
        return 1

    share = slvt / cells
    print(f"SLVT share                {100 * share:.2f}% ({slvt} of {cells}, taps, fill, decap and macros excluded)")
    print(f"SLVT share, all cells     {100 * (slvt + excluded_slvt) / everything:.2f}% "
          f"({slvt + excluded_slvt} of {everything}, everything included)")

    if share > LIMIT:
        print(f"FAIL SLVT share {100 * share:.3f}% is over {100 * LIMIT:.0f}% "
              f"({slvt} cells, {math.floor(LIMIT * cells)} allowed)")
        return 1
    print(f"PASS SLVT share {100 * share:.3f}% within {100 * LIMIT:.0f}%")
    return 0


run(main, prefix="FAIL ")
