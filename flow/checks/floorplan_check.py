#!/usr/bin/env python3
import argparse
import json
import sys

# TARGETS BY LEVEL
TARGETS = {
    "iex_tile": {
        "utilization": 54.0,
        "utilization_band": 2.0,
        "growth": 1.16,
        "aspect": 2.5,
        "aspect_band": 0.05,
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "scan_chains": 4,
        "sides": {"n_": "north", "s_": "south", "e_": "east", "w_": "west", "clk": "north", "scan_en": "north"},
        "north_layers": ["M5", "M3"],
        "side_layers": ["M4", "M6"],
        "pin_track_step": 2,
    },
    "iex_cluster": {
        "top_layer": "M7",
        "tiles": 8,
        "channel_max": 10.0,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def side_of(box, die, tolerance=0.001):
    xl, yl, xh, yh = box
    if abs(yh - die[3]) <= tolerance:
        return "north"
    if abs(yl - die[1]) <= tolerance:
        return "south"
    if abs(xh - die[2]) <= tolerance:
        return "east"
    if abs(xl - die[0]) <= tolerance:
        return "west"
    return "inside"


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_tile(facts, sizing, targets, checks):
    settings = facts["settings"]
    core = facts["core"]
    die = facts["die"]
    core_area = area(core)

    # SIZING AND SETTINGS
    for key, name in (("utilization", "CORE_UTILIZATION"), ("growth", "CORE_GROWTH"), ("aspect", "CORE_ASPECT")):
        value = float(settings.get(name, "nan"))
        expected = targets[key] if key != "utilization" else targets[key] / 100
        checks.check(f"setting {name}", abs(value - expected) < 1e-9, f"{value} against {expected}")

    planned = 100 * sizing["synth_cell_area_um2"] * targets["growth"] / core_area
    band = targets["utilization_band"]
    checks.check("sized core", abs(planned - targets["utilization"]) <= band,
                 f"synthesized {sizing['synth_cell_area_um2']:.1f} um2 x {targets['growth']} over "
                 f"{core_area:.1f} um2 of core is {planned:.1f}%, target {targets['utilization']} +/- {band}")

    # The placed tile has grown by scan and repair but not yet by the tree and timing repair:
    # it must lie between its synthesized share and the target.
    placed = 100 * (facts["cell_area_um2"] + facts["tap_area_um2"]) / core_area
    low = targets["utilization"] / targets["growth"] - band
    high = targets["utilization"] + band
    checks.check("placed utilization", low <= placed <= high,
                 f"{placed:.1f}% of the sized core (cells and taps), allowed {low:.1f} to {high:.1f}")

    aspect = (core[3] - core[1]) / (core[2] - core[0])
    checks.check("aspect", abs(aspect - targets["aspect"]) <= targets["aspect_band"],
                 f"height over width {aspect:.3f}, target {targets['aspect']}")

    # KEEP-OUTS
    checks.check("cells in the core", facts["cells_outside_core"] == 0 and facts["unplaced"] == 0,
                 f"{facts['cells_outside_core']} cells outside the core, {facts['unplaced']} unplaced")
    crowded = [keepout for keepout in facts["keepouts"] if keepout["cells"]]
    checks.check("keep-outs", not crowded,
                 f"{len(facts['keepouts'])} placement blockages, {len(crowded)} with cells in them")
    checks.check("no macros", not facts["macros"], f"{len(facts['macros'])} macros in the tile")

    # PIN SIDES
    signal_pins = [pin for pin in facts["pins"] if pin["type"] == "SIGNAL"]
    wrong = []
    for pin in signal_pins:
        expected = None
        for prefix, side in targets["sides"].items():
            if pin["name"] == prefix or (prefix.endswith("_") and pin["name"].startswith(prefix)):
                expected = side
        actual = side_of(pin["box"], die)
        if expected is None or actual != expected:
            wrong.append(f"{pin['name']} on {actual}, expected {expected}")
    checks.check("pin sides", not wrong and signal_pins,
                 f"{len(signal_pins)} signal pins" + (f", {len(wrong)} misplaced: {wrong[:5]}" if wrong else ""))

    layers = {"north": targets["north_layers"], "south": targets["north_layers"],
              "east": targets["side_layers"], "west": targets["side_layers"]}
    off_layer = [pin["name"] for pin in signal_pins if pin["layer"] not in layers.get(side_of(pin["box"], die), [])]
    checks.check("pin layers", not off_layer, f"{len(off_layer)} pins off their side's layers {off_layer[:5]}")

    # Pins on one edge keep at least the track step between them.
    crowded_edges = []
    for side, layer_list in layers.items():
        for layer in layer_list:
            pitch = facts["tracks"].get(layer, {}).get("pitch", 0)
            along = sorted(((pin["box"][0] + pin["box"][2]) / 2 if side in ("north", "south")
                            else (pin["box"][1] + pin["box"][3]) / 2)
                           for pin in signal_pins
                           if pin["layer"] == layer and side_of(pin["box"], die) == side)
            gaps = [b - a for a, b in zip(along, along[1:])]
            if gaps and min(gaps) < targets["pin_track_step"] * pitch - 0.0005:
                crowded_edges.append(f"{side} {layer} gap {min(gaps):.3f}")
    checks.check("pin spacing", not crowded_edges,
                 f"every pin {targets['pin_track_step']} tracks from the next" + (f": {crowded_edges}" if crowded_edges else ""))

    clock = [pin for pin in signal_pins if pin["name"] == "clk"]
    middle = (die[0] + die[2]) / 2
    clock_offset = abs((clock[0]["box"][0] + clock[0]["box"][2]) / 2 - middle) if clock else float("inf")
    checks.check("clock pin", clock_offset <= 1.0, f"clk {clock_offset:.3f} um from the middle of the north edge")

    # PARTNERS
    by_name = {pin["name"]: pin for pin in signal_pins}
    unpaired = []
    for name, pin in by_name.items():
        if not name.startswith("w_"):
            continue
        partner = by_name.get("e_" + name[2:])
        if partner is None:
            unpaired.append(f"{name} has no partner")
        elif partner["box"][1] != pin["box"][1] or partner["box"][3] != pin["box"][3] or partner["layer"] != pin["layer"]:
            unpaired.append(f"{name} at y {pin['box'][1]}, partner at {partner['box'][1]}")
    east = [name for name in by_name if name.startswith("e_") and "w_" + name[2:] not in by_name]
    pairs = sum(1 for name in by_name if name.startswith("w_"))
    checks.check("east and west partners", not unpaired and not east and pairs > 0,
                 f"{pairs} pairs at identical height" + (f", {unpaired[:5]} {east[:5]}" if unpaired or east else ""))

    # SCAN
    chains = facts["chains"]
    broken = [chain for chain in chains
              if chain["problem"] or chain["latches"] != 1 or chain["out"] != "e_" + chain["in"][2:]]
    chained = sum(chain["flops"] for chain in chains)
    checks.check("scan chains", len(chains) == targets["scan_chains"] and int(settings.get("SCAN_CHAINS", 0)) == targets["scan_chains"]
                 and not broken and chained == facts["scan_flops"],
                 f"{len(chains)} chains of {[chain['flops'] for chain in chains]} flops, "
                 f"{chained} of {facts['scan_flops']} scan flops chained" + (f", broken: {broken}" if broken else ""))

    # ROUTING LAYERS
    top = targets["top_layer"]
    checks.check("routing layers", settings.get("MIN_ROUTING_LAYER") in ("M1", "M2") and settings.get("MAX_ROUTING_LAYER") == top,
                 f"signal routing {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, target M1 to {top}")
    high_pins = [pin["name"] for pin in facts["pins"] if layer_index(pin["layer"]) > layer_index(top)]
    high_supply = [layer for layer in facts["supply_layers"] if layer_index(layer) > layer_index(top)]
    checks.check("layers below the top", not high_pins and not high_supply,
                 f"pins above {top}: {len(high_pins)}, supply layers {facts['supply_layers']}")
    supply_pins = {pin["layer"] for pin in facts["pins"] if pin["type"] in ("POWER", "GROUND")}
    checks.check("supply pins", supply_pins == {targets["supply_pin_layer"]} and settings.get("PDN_PIN_LAYER") == targets["supply_pin_layer"],
                 f"supply pins on {sorted(supply_pins)}, target {targets['supply_pin_layer']}")


def check_cluster(facts, targets, checks):
    settings = facts["settings"]
    tiles = sorted((macro for macro in facts["macros"] if macro["master"] == "iex_tile"), key=lambda macro: macro["box"][0])
    checks.check("tiles", len(tiles) == targets["tiles"], f"{len(tiles)} tiles")
    names = [tile["name"] for tile in tiles]
    checks.check("tile order", names == [f"u_tile{index}" for index in range(len(tiles))], f"west to east {names}")
    checks.check("tile orientation", all(tile["orient"] == "R0" for tile in tiles),
                 f"{[tile['orient'] for tile in tiles]}")
    channels = [b["box"][0] - a["box"][2] for a, b in zip(tiles, tiles[1:])]
    rows = {tile["box"][1] for tile in tiles}
    checks.check("channels", channels and max(channels) <= targets["channel_max"] and min(channels) > 0 and len(rows) == 1,
                 f"channels {[round(channel, 3) for channel in channels]} um, {len(rows)} row(s)")

    # Each channel must be kept free of cells by a blockage that covers it.
    uncovered = []
    for a, b in zip(tiles, tiles[1:]):
        channel = (a["box"][2], max(a["box"][1], b["box"][1]), b["box"][0], min(a["box"][3], b["box"][3]))
        covering = [keepout for keepout in facts["keepouts"]
                    if keepout["box"][0] <= channel[0] + 0.001 and keepout["box"][2] >= channel[2] - 0.001
                    and keepout["box"][1] <= channel[1] + 0.001 and keepout["box"][3] >= channel[3] - 0.001]
        if not covering or any(keepout["cells"] for keepout in covering):
            uncovered.append(f"{a['name']}-{b['name']}")
    checks.check("channel keep-outs", not uncovered, f"channels without a clean blockage: {uncovered}")

    # Memories face the decode logic between them: pins toward the middle of the die.
    middle = (facts["die"][0] + facts["die"][2]) / 2
    memories = [macro for macro in facts["macros"] if macro["master"] != "iex_tile"]
    facing = []
    for memory in memories:
        centre = (memory["box"][0] + memory["box"][2]) / 2
        pins = memory["pins"]
        pin_x = sum((pin[0] + pin[2]) / 2 for pin in pins) / len(pins) if pins else centre
        if (pin_x - centre) * (middle - centre) <= 0 or memory["orient"] not in ("R0", "MY", "MX", "R180"):
            facing.append(f"{memory['name']} {memory['orient']}")
    checks.check("memory orientation", memories and not facing,
                 f"{len(memories)} memories" + (f", not facing the middle: {facing}" if facing else ""))

    top = targets["top_layer"]
    checks.check("routing layers", settings.get("MAX_ROUTING_LAYER") == top,
                 f"signal routing up to {settings.get('MAX_ROUTING_LAYER')}, target {top}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="layout facts of the placed design (layout_facts.tcl)")
    parser.add_argument("--sizing", help="the floorplan stage's core derivation (tile)")
    args = parser.parse_args()

    checks = Checks()
    try:
        with open(args.facts) as handle:
            facts = json.load(handle)
        design = facts["design"]
        if design not in TARGETS:
            raise KeyError(f"no targets for {design}")
        if design == "iex_tile":
            if not args.sizing:
                raise KeyError("the tile needs --sizing")
            with open(args.sizing) as handle:
                sizing = json.load(handle)
            check_tile(facts, sizing, TARGETS[design], checks)
        else:
            check_cluster(facts, TARGETS[design], checks)
    except (OSError, KeyError, ValueError, TypeError, IndexError) as error:
        checks.check("facts readable", False, f"{type(error).__name__}: {error}")

    print(f"floorplan: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
