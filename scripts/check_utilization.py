"""Utilization of the placed lanark_atx: standard cells and macros over the core area less the PLL keep-out.

openroad -exit -no_init -python scripts/check_utilization.py --placed 3_place.odb [--target 0.53] [--tolerance 0.03]
"""
import argparse
import json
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


def is_physical(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--target", type=float, default=0.53)
    parser.add_argument("--tolerance", type=float, default=0.03)
    parser.add_argument("--keepout", type=float, default=20.0, help="side of the south-east keep-out, um")
    parser.add_argument("--limits", default="", help="JSON file whose keys replace the limits above")
    args = parser.parse_args()
    if args.limits:
        with open(args.limits) as handle:
            given = json.load(handle)
        unknown = set(given) - {"target", "tolerance"}
        if unknown:
            raise ValueError(f"unknown limits {sorted(unknown)} in {args.limits}")
        for key, value in given.items():
            setattr(args, key, float(value))

    block = read_block(args.placed)
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_width = (core.xMax() - core.xMin()) / scale
    core_height = (core.yMax() - core.yMin()) / scale
    core_area = core_width * core_height
    keepout_area = min(args.keepout, core_width) * min(args.keepout, core_height)

    # cells by kind
    areas = {"standard": 0.0, "macro": 0.0, "physical": 0.0}
    counts = {"standard": 0, "macro": 0, "physical": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            raise RuntimeError(f"instance {inst.getName()} is not placed")
        kind = "physical" if is_physical(master) else "macro" if master.isBlock() else "standard"
        areas[kind] += master.getWidth() * master.getHeight() / scale / scale
        counts[kind] += 1
    if counts["standard"] == 0:
        raise RuntimeError(f"no standard cells in {args.placed}")

    available = core_area - keepout_area
    used = areas["standard"] + areas["macro"]
    fraction = used / available
    print(f"core {core_width:.2f} x {core_height:.2f} um = {core_area:.1f} um2, "
          f"keep-out {keepout_area:.1f} um2, available {available:.1f} um2")
    print(f"{'cells':<10} {'count':>8} {'area um2':>12}")
    for kind in ("standard", "macro", "physical"):
        print(f"{kind:<10} {counts[kind]:>8} {areas[kind]:>12.1f}")
    print("taps, fill and decap are excluded from the figure")

    passed = abs(fraction - args.target) <= args.tolerance
    print(f"{'PASS' if passed else 'FAIL'} utilization {100 * fraction:.1f}% "
          f"against the {100 * args.target:.0f}% starting target (within {100 * args.tolerance:.0f} points)")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL utilization: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
