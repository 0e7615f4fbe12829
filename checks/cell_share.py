#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

UTILIZATION_LIMIT = 54.0
SLVT_LIMIT = 28.0
TILES = 8


def load(name):
    path = Path(name)
    if not path.is_file():
        return {"missing": f"the counts {name}"}
    return json.loads(path.read_text())


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    sys.exit(0 if passed else 1)


def utilization(counts):
    return 100 * (counts["cell_area_um2"] + counts["tap_area_um2"]) / counts["core_area_um2"]


def check_utilization(args):
    figures = []
    passed = True
    for stage, name in (("placed", args.placed), ("routed", args.routed)):
        counts = load(name)
        if "missing" in counts:
            figures.append(f"{stage}: missing {counts['missing']}")
            passed = False
            continue
        if counts["design"] != "iex_tile":
            figures.append(f"{stage}: {counts['database']} holds {counts['design']}, not iex_tile")
            passed = False
            continue
        value = utilization(counts)
        passed &= value <= UTILIZATION_LIMIT
        figures.append(f"{stage} {value:.2f}% ({counts['cell_area_um2'] + counts['tap_area_um2']:.0f} of "
                       f"{counts['core_area_um2']:.0f} um2)")
    verdict("utilization", passed, "tile " + ", ".join(figures) + f" (limit {UTILIZATION_LIMIT:.0f}%)")


def check_slvt(args):
    tile = load(args.tile)
    top = load(args.top)
    missing = [counts["missing"] for counts in (tile, top) if "missing" in counts]
    if missing:
        verdict("slvt", False, "missing " + ", ".join(missing))
    if tile["design"] != "iex_tile" or top["design"] != "iex_cluster":
        verdict("slvt", False, f"expected iex_tile and iex_cluster, got {tile['design']} and {top['design']}")
    if top["blocks"] != TILES + 4:
        verdict("slvt", False, f"{top['database']} has {top['blocks']} blocks, not {TILES} tiles and 4 memories")

    # The flat figure counts the tile's cells once for each of the eight copies.
    shares = {
        "tile": (tile["slvt"], tile["cells"]),
        "top": (top["slvt"], top["cells"]),
        "flat": (TILES * tile["slvt"] + top["slvt"], TILES * tile["cells"] + top["cells"]),
    }
    passed = True
    figures = []
    for level, (slvt, cells) in shares.items():
        share = 100 * slvt / cells if cells else 100.0
        passed &= cells > 0 and share <= SLVT_LIMIT
        figures.append(f"{level} {share:.2f}% ({slvt} of {cells})")
    verdict("slvt", passed, ", ".join(figures) + f" (limit {SLVT_LIMIT:.0f}%)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    parser_utilization = commands.add_parser("utilization")
    parser_utilization.add_argument("placed")
    parser_utilization.add_argument("routed")
    parser_slvt = commands.add_parser("slvt")
    parser_slvt.add_argument("tile")
    parser_slvt.add_argument("top")
    args = parser.parse_args()
    if args.command == "utilization":
        check_utilization(args)
    else:
        check_slvt(args)


if __name__ == "__main__":
    main()
