import argparse
import os
import sys

import odb


def is_decap(master):
    return "decap" in master.getName()


def measure(block):
    dbu = block.getDbUnitsPerMicron()
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0, "decap": 0.0}
    counts = dict.fromkeys(areas, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            kind = "macros"
        elif master.isFiller():
            kind = "fill"
        elif is_decap(master):
            kind = "decap"
        elif master.getType() == "CORE_WELLTAP" or "tapvpwrvgnd" in master.getName():
            kind = "taps"
        else:
            kind = "cells"
        areas[kind] += area
        counts[kind] += 1
    core = block.getCoreArea()
    die = block.getDieArea()
    return {
        "areas": areas,
        "counts": counts,
        "core": (core.dx() / dbu, core.dy() / dbu),
        "die": (die.dx() / dbu, die.dy() / dbu),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--utilization", type=float, help="target in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0, help="in percentage points")
    parser.add_argument("--aspect", type=float, help="target core width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        raise RuntimeError(f"{args.odb} does not exist")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"no design in {args.odb}")
    figures = measure(db.getChip().getBlock())

    # AREAS
    areas, counts = figures["areas"], figures["counts"]
    width, height = figures["core"]
    die_width, die_height = figures["die"]
    core_area = width * height
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area
    aspect = width / height
    print(f"database     {args.odb}")
    for kind in ("cells", "taps", "macros", "fill", "decap"):
        print(f"{kind:12} {counts[kind]:7} instances  {areas[kind] / 1e6:8.4f} mm2")
    print(f"core         {width:.2f} x {height:.2f} um, {core_area / 1e6:.4f} mm2")
    print(f"die          {die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.4f}")

    # LIMITS
    failures = 0
    verdict = ""
    if args.utilization is not None:
        ok = abs(utilization - args.utilization) <= args.utilization_tolerance
        failures += not ok
        verdict = f", limit {args.utilization:g} +- {args.utilization_tolerance:g}: {'PASS' if ok else 'FAIL'}"
    print(f"utilization  {utilization:.2f} %{verdict}")
    verdict = ""
    if args.aspect is not None:
        ok = abs(aspect - args.aspect) <= args.aspect_tolerance
        failures += not ok
        verdict = f", limit {args.aspect:g} +- {args.aspect_tolerance:g}: {'PASS' if ok else 'FAIL'}"
    print(f"aspect       {aspect:.4f}{verdict}")
    # SIZING
    # The outline that the measured area gives at the target utilization and
    # aspect, and the strip outline of the same height and 7/8 of the width.
    if args.utilization is not None and args.aspect is not None:
        sized_area = used / (args.utilization / 100.0)
        sized_height = (sized_area / args.aspect) ** 0.5
        sized_width = args.aspect * sized_height
        strip_width = 7.0 / 8.0 * sized_width
        print(f"sized        {sized_width:.1f} x {sized_height:.1f} um core at {args.utilization:g} % and "
              f"{args.aspect:g}:1, from {used / 1e6:.4f} mm2 of cells, taps and macros")
        print(f"strip        {strip_width:.1f} x {sized_height:.1f} um core, "
              f"{100.0 * used / (strip_width * sized_height):.2f} %")
    print(f"outline_report: {failures} failed" if failures else "outline_report: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"outline_report: could not run: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
