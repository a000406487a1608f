"""Share of SLVT cells (masters ending _SL) among the instances of a lanark_atx database.

openroad -exit -no_init -python scripts/check_slvt.py --database 6_final.odb [--limit 0.28]
"""
import argparse
import json
import collections
import os
import sys

import odb


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        raise RuntimeError(f"cannot read a block from {path}")
    return database.getChip().getBlock()


def flavour(name):
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    for suffix, label in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if name.endswith(suffix):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--limit", type=float, default=0.28)
    parser.add_argument("--limits", default="", help="JSON file whose keys replace the limits above")
    args = parser.parse_args()
    if args.limits:
        with open(args.limits) as handle:
            given = json.load(handle)
        unknown = set(given) - {"limit"}
        if unknown:
            raise ValueError(f"unknown limits {sorted(unknown)} in {args.limits}")
        for key, value in given.items():
            setattr(args, key, float(value))

    block = read_block(args.database)
    counts = collections.Counter(flavour(inst.getMaster().getName()) for inst in block.getInsts())
    counted = sum(count for label, count in counts.items() if label != "physical")
    if counted == 0:
        raise RuntimeError(f"no instances in {args.database}")

    print(f"{'flavour':<10} {'instances':>10} {'share':>8}")
    for label in ("LVT", "RVT", "SLVT", "other"):
        print(f"{label:<10} {counts[label]:>10} {100 * counts[label] / counted:>7.1f}%")
    print(f"{counts['physical']} tap, fill and decap cells excluded, macros counted under other")

    share = counts["SLVT"] / counted
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL'} slvt {100 * share:.1f}% of {counted} instances, "
          f"limit {100 * args.limit:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL slvt: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
