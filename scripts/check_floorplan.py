#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

from scan_chains import SPARE, SPARE_FLOP, read_taken

UTILIZATION = (0.50, 0.54)
BANK_CHANNEL = (80.0, 100.0)
PLAIN_CHANNEL_MAX = 30.0
CENTRE_COLUMN_MIN = 300.0
OUTLINE_ASPECT = (4.9, 5.1)
SIGNAL_LAYER_MAX = {"lane": "Metal5", "top": "TopMetal1"}
SUPPLY_LAYER_MAX = {"lane": "TopMetal1", "top": "TopMetal2"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_CHAINS = {"lane": {"core_clk": 8}, "top": {"core_clk": 3, "ring_clk": 1}}
SIDES = {
    "lane": [("south", "fe_*"), ("north", "*")],
    "top": [("south", "fe_*"), ("west", "ring_clk"), ("west", "ring_rst_n"), ("west", "ring_in_*"),
            ("east", "ring_out_*"), ("north", "*")],
}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# SETTINGS
SETTINGS_SCRIPT = r"""
proc set_routing_layers {args} { puts "routing_layers [dict get $args -signal]" }
proc set_global_routing_layer_adjustment {args} {}
source flow/kit.tcl
source flow/$level.tcl
source $tech_dir/layers_$level.tcl
source $tech_dir/cells.tcl
foreach name [lsort [info vars]] {
  if {[array exists $name] || [string match tcl* $name] || $name in {argv argv0 argc env auto_path errorInfo errorCode}} continue
  puts "var $name [list [set $name]]"
}
"""


def read_settings(level, tech_dir):
    script = f"set level {level}\nset tech_dir {tech_dir}\n" + SETTINGS_SCRIPT
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"check_floorplan: settings of {level} do not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        kind, _, rest = line.partition(" ")
        if kind == "routing_layers":
            settings["routing_layers"] = rest.strip()
        elif kind == "var":
            name, _, value = rest.partition(" ")
            settings[name] = tcl_value(value)
    return settings


def tcl_value(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return text[1:-1]
    return text


# LEF
def read_lef(path, macros):
    name = None
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
        elif name is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macros[name]["class"] = words[1]
        elif words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1].replace("\\", "")
            macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
        elif pin and words[0] == "DIRECTION":
            macros[name]["pins"][pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            macros[name]["pins"][pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            macros[name]["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1:
            if pin and words[1].replace("\\", "") == pin:
                pin = None
            elif words[1] == name:
                name = None


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set(), "supplied": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                design["rows"].append(stripped)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                statement = ""
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        parse_statement(design, section, statement.strip())
        statement = ""
    return design


def parse_statement(design, section, text):
    dbu = design["dbu"]
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)", text)
        name, master = match[1].replace("\\", ""), match[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
        design["components"][name] = {
            "master": master,
            "status": place[1] if place else "UNPLACED",
            "x": int(place[2]) / dbu if place else None,
            "y": int(place[3]) / dbu if place else None,
            "orient": place[4] if place else None,
            "halo": tuple(int(value) / dbu for value in halo.groups()) if halo else None,
        }
    elif section == "PINS":
        match = re.match(r"- (\S+)", text)
        name = match[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
        use = re.search(r"\+ USE (\S+)", text)
        design["pins"][name] = {
            "layer": layer[1] if layer else None,
            "x": int(place[2]) / dbu if place else None,
            "y": int(place[3]) / dbu if place else None,
            "use": use[1] if use else "SIGNAL",
        }
    elif section == "NETS":
        match = re.match(r"- (\S+)", text)
        # Connections come before the first option, and a routed net's points would read as pins.
        pins = [(inst.replace("\\", ""), pin.replace("\\", ""))
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])]
        design["nets"][match[1].replace("\\", "")] = pins
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", text))
        connections = text.split(" + ")[0]
        design["supplied"].update((inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections))


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS
def check_utilization(design, macros, settings, row_height):
    dbu = design["dbu"]
    xs, ys, xe, ye = [], [], [], []
    for row in design["rows"]:
        words = row.split()
        x, y = float(words[3]) / dbu, float(words[4]) / dbu
        xs.append(x)
        ys.append(y)
        xe.append(x + int(words[7]) * float(words[11]) / dbu)
        ye.append(y + row_height)
    core = (min(xs), min(ys), max(xe), max(ye))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            continue
        width, height = macro["size"]
        area += width * height
    utilization = area / core_area
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"utilization at the start {utilization:.1%} (cells and macros over a core of "
          f"{core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um), target 52% +- 2")
    return core


def check_keepouts(design, macros, blocks, halo_wanted):
    for name in blocks:
        component = design["components"][name]
        halo = component["halo"]
        check(halo is not None and min(halo) >= halo_wanted - 1e-6,
              f"{name} keeps out {min(halo) if halo else 0:.2f} um around it, wanted {halo_wanted}")
        box = placed_box(component, macros)
        grown = (box[0] - halo_wanted + 0.01, box[1] - halo_wanted + 0.01,
                 box[2] + halo_wanted - 0.01, box[3] + halo_wanted - 0.01)
        intruders = [other for other, item in design["components"].items()
                     if other != name and item["status"] != "UNPLACED" and item["master"] in macros
                     and macros[item["master"]]["class"] == "CORE" and overlap(placed_box(item, macros), grown)]
        check(not intruders, f"no cell inside the keep-out of {name}" +
              (f" ({len(intruders)}, first {intruders[0]})" if intruders else ""))
        grid = [value for value in box[:2] if abs(value * 200 - round(value * 200)) > 1e-6]
        check(not grid, f"{name} sits on the manufacturing grid at ({box[0]:.3f}, {box[1]:.3f})")


def pin_side(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pin_sides(design, level):
    die = tuple(value / design["dbu"] for value in design["die"])
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        port = name.split("[")[0]
        wanted = next(side for side, pattern in SIDES[level] if fnmatch.fnmatch(port, pattern))
        if pin_side(pin, die) != wanted:
            wrong.append(f"{name} on {pin_side(pin, die)}, wanted {wanted}")
    check(not wrong, f"every signal port on its side ({len(design['pins'])} ports)" +
          (f": {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))
    return die


def pins_face(component, macro):
    """The side of the placed macro on which its signal pins lie."""
    ys = [(rect[2] + rect[4]) / 2 for pin in macro["pins"].values() if pin["use"] == "SIGNAL"
          for rect in pin["rects"]]
    bottom = sum(ys) / len(ys) < macro["size"][1] / 2
    flipped = component["orient"] in ("FS", "S")
    return "down" if bottom != flipped else "up"


def check_sram_column(design, macros, srams, core):
    order = sorted(srams, key=lambda name: design["components"][name]["y"])
    boxes = {name: placed_box(design["components"][name], macros) for name in order}
    faces = {name: pins_face(design["components"][name], macros[design["components"][name]["master"]])
             for name in order}
    west = [name for name in order if abs(boxes[name][0] - core[0]) > 0.5]
    check(not west, "SRAMs flush with the west edge of the core" + (f" ({west[0]} is not)" if west else ""))
    pairs = []
    for lower, upper in zip(order, order[1:]):
        gap = boxes[upper][1] - boxes[lower][3]
        if faces[lower] == "up" and faces[upper] == "down":
            pairs.append((lower, upper))
            check(BANK_CHANNEL[0] <= gap <= BANK_CHANNEL[1],
                  f"{lower} and {upper} face each other across a bank channel of {gap:.1f} um")
        elif faces[lower] == "down" and faces[upper] == "up":
            check(gap < BANK_CHANNEL[0], f"{lower} and {upper} stand back to back, {gap:.1f} um apart")
        else:
            check(False, f"{lower} faces {faces[lower]} and {upper} faces {faces[upper]}: "
                         "neither face to face nor back to back")
    check(len(pairs) == len(srams) // 2, f"{len(pairs)} face-to-face pairs, wanted {len(srams) // 2}")
    paired = {name for pair in pairs for name in pair}
    for name in order:
        if name in paired:
            continue
        box = boxes[name]
        if faces[name] == "down":
            below = [boxes[other][3] for other in order if boxes[other][3] <= box[1]]
            room = box[1] - max(below + [core[1]])
        else:
            above = [boxes[other][1] for other in order if boxes[other][1] >= box[3]]
            room = min(above + [core[3]]) - box[3]
        check(room >= BANK_CHANNEL[0], f"{name} faces {faces[name]} onto its own channel of {room:.1f} um")


def check_lane_row(design, macros, lanes, die, level_settings):
    order = sorted(lanes)
    by_x = sorted(lanes, key=lambda name: design["components"][name]["x"])
    check(order == by_x, f"lanes west to east in name order: {' '.join(by_x)}")
    boxes = [placed_box(design["components"][name], macros) for name in by_x]
    gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    check(gaps[0] <= PLAIN_CHANNEL_MAX and gaps[2] <= PLAIN_CHANNEL_MAX,
          f"plain channels of {gaps[0]:.2f} and {gaps[2]:.2f} um, at most {PLAIN_CHANNEL_MAX}")
    check(gaps[1] >= CENTRE_COLUMN_MIN, f"centre column of {gaps[1]:.2f} um, at least {CENTRE_COLUMN_MIN}")
    orients = {design["components"][name]["orient"] for name in lanes}
    check(len(orients) == 1, f"lanes in one orientation ({' '.join(sorted(orients))})")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check(OUTLINE_ASPECT[0] <= aspect <= OUTLINE_ASPECT[1],
          f"outline {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {aspect:.2f}:1")
    clock = design["pins"].get("core_clk")
    check(clock is not None and boxes[1][2] <= clock["x"] <= boxes[2][0],
          "core_clk over the centre column")
    misplaced = []
    for index, name in enumerate(by_x):
        component = design["components"][name]
        macro = macros[component["master"]]
        for port, pin in design["pins"].items():
            match = re.fullmatch(rf"(fe_win|fe_code)_l{index}\[(\d+)\]", port)
            if not match:
                continue
            rect = macro["pins"][f"{match[1]}[{match[2]}]"]["rects"][0]
            x = component["x"] + (rect[1] + rect[3]) / 2
            if abs(pin["x"] - x) > 0.01:
                misplaced.append(f"{port} at {pin['x']:.2f}, lane pin at {x:.2f}")
    check(not misplaced, "south ports straight under the lane pins they feed" +
          (f": {len(misplaced)} off, first {misplaced[0]}" if misplaced else ""))


def check_supplies(design, macros):
    open_pins = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            continue
        for pin, item in macro["pins"].items():
            supplied = (name, pin) in design["supplied"] or ("*", pin) in design["supplied"]
            if item["use"] in ("POWER", "GROUND") and not supplied:
                open_pins.append(f"{name}/{pin}")
    check(not open_pins, "every supply pin on a supply net" +
          (f": {len(open_pins)} open, first {open_pins[0]}" if open_pins else ""))


def check_layers(design, level, settings):
    limit = LAYERS.index(SIGNAL_LAYER_MAX[level])
    low, _, high = settings["routing_layers"].partition("-")
    check(high in LAYERS and LAYERS.index(high) <= limit,
          f"signal routing {settings['routing_layers']}, highest allowed {SIGNAL_LAYER_MAX[level]}")
    pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    high_pins = [layer for layer in pins if layer in LAYERS and LAYERS.index(layer) > limit]
    check(not high_pins, f"signal ports on {' '.join(sorted(pins))}")
    supply = design["special_layers"] & set(LAYERS)
    top = max(supply, key=LAYERS.index) if supply else None
    check(top == SUPPLY_LAYER_MAX[level], f"supply grid up to {top}, wanted {SUPPLY_LAYER_MAX[level]}")


# SCAN
def trace_clock(net, design, drivers, macros, depth=0):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            return pin
    driver = drivers.get(net)
    if driver is None or depth > 50:
        return None
    inst, _ = driver
    master = macros[design["components"][inst]["master"]]
    inputs = [pin for pin, item in master["pins"].items() if item["direction"] == "INPUT" and item["use"] == "SIGNAL"]
    source = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
    if source is None:
        return None
    for candidate, pins in design["nets"].items():
        if (inst, source) in pins:
            return trace_clock(candidate, design, drivers, macros, depth + 1)
    return None


def check_scan(design, macros, level, settings, taken=None):
    scan_flops = settings["tech_scan_flops"].split()
    flops = {name for name, item in design["components"].items() if item["master"] in scan_flops}
    free = {name for name in design["components"] if SPARE.fullmatch(name)} - set(taken or [])
    spares = {name for name in flops & free if SPARE_FLOP.fullmatch(name)}
    flops -= spares
    pin_net = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst != "PIN" and inst in design["components"]:
                master = macros.get(design["components"][inst]["master"])
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers[net] = (inst, pin)
    readers = defaultdict(list)
    for (inst, pin), net in pin_net.items():
        readers[net].append((inst, pin))
    buffers = {name for name in macros if re.match(r"sg13g2_(buf|inv|dlygate4sd[123])_", name)}

    # Repair may put buffers on a chain, so a link is followed through them.
    def reach(net, depth=0):
        found = []
        for inst, pin in readers.get(net, []):
            if inst == "PIN" or pin in ("SCD", "SCE"):
                found.append((inst, pin))
            elif pin == "A" and design["components"].get(inst, {}).get("master") in buffers and depth < 20:
                found += reach(pin_net.get((inst, "X" if (inst, "X") in pin_net else "Y")), depth + 1)
        return found

    chains = {}
    seen = set()
    start = int(settings["scan_chain_start"])
    count = sum(SCAN_CHAINS[level].values())
    for number in range(start, start + count):
        net = pin_net.get(("PIN", f"scan_in[{number}]"))
        chain = []
        ends = False
        while net is not None:
            following = [inst for inst, pin in reach(net) if pin == "SCD"]
            ends = ("PIN", f"scan_out[{number}]") in reach(net)
            if len(following) != 1 or following[0] in seen:
                break
            seen.add(following[0])
            chain.append(following[0])
            net = pin_net.get((following[0], "Q"))
        check(bool(chain) and ends, f"chain {number} runs from scan_in to scan_out through {len(chain)} flops")
        chains[number] = chain
    check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")
    check(not (spares & seen), f"{len(spares - seen)} of {len(spares)} free spare flops off the chains")
    check_spares(design, macros, free, taken, pin_net, drivers, readers)
    domains = defaultdict(list)
    for number, chain in chains.items():
        clocks = {trace_clock(pin_net.get((inst, "CLK")), design, drivers, macros) for inst in chain}
        check(len(clocks) == 1, f"chain {number} in one clock domain ({' '.join(sorted(map(str, clocks)))})")
        domains[next(iter(clocks))].append(len(chain))
        last = chain[-1] if chain else ""
        excluded = [pattern for pattern in settings["scan_end_exclude"].split() if fnmatch.fnmatch(last, pattern)]
        check(not excluded, f"chain {number} ends on {last}, no synchronizer stage")
    for clock, wanted in SCAN_CHAINS[level].items():
        lengths = domains.get(clock, [])
        check(len(lengths) == wanted, f"{len(lengths)} chains in {clock}, wanted {wanted}")
        if lengths:
            check(max(lengths) - min(lengths) <= 1, f"chains in {clock} balanced: {min(lengths)} to {max(lengths)} flops")
    enables = {pin_net.get((inst, "SCE")) for inst in flops}
    sources = {trace_clock(net, design, drivers, macros) for net in enables}
    check(sources == {"scan_en"}, f"every scan enable comes from scan_en ({' '.join(sorted(map(str, sources)))})")


# SPARES
def spare_faults(name, design, macros, pin_net, drivers, readers):
    """What keeps a spare from being free: an input not on a tie of its own, or an output with a load."""
    ties = {master for master in macros if re.match(r"sg13g2_tie(hi|lo)$", master)}
    faults = []
    for pin, item in sorted(macros[design["components"][name]["master"]]["pins"].items()):
        if item["use"] in ("POWER", "GROUND"):
            continue
        net = pin_net.get((name, pin))
        if item["direction"] == "INPUT":
            driver = drivers.get(net, ("", ""))[0]
            if design["components"].get(driver, {}).get("master") not in ties:
                faults.append(f"{pin} is not on a tie cell")
            elif {inst for inst, _ in readers[net]} != {name, driver}:
                faults.append(f"{pin} shares its tie with other cells")
        elif item["direction"] == "OUTPUT" and net is not None:
            if any(inst != name for inst, _ in readers[net]):
                faults.append(f"{pin} drives a load")
    return faults


def check_spares(design, macros, free, taken, pin_net, drivers, readers):
    def faults_of(name):
        return spare_faults(name, design, macros, pin_net, drivers, readers)

    def check_each(found, message):
        check(not found, message + "".join(f"\n      {line}" for line in found))

    unlisted = " (not on the taken list)" if taken is not None else ""
    check_each([f"spare {name}: {fault}{unlisted}" for name in sorted(free) for fault in faults_of(name)],
               f"{len(free)} free spares, each without a load and with every input on its own tie")
    if taken is None:
        return
    spares = {name for name in design["components"] if SPARE.fullmatch(name)}
    check_each([f"taken spare {name} is not a spare of the design" for name in taken if name not in spares],
               f"every taken spare ({len(taken)}) is a spare of the design")
    check_each([f"taken spare {name} is still free, with no load and every input on its own tie"
                for name in taken if name in spares and not faults_of(name)],
               "every taken spare is in use")


def main():
    parser = argparse.ArgumentParser(description="Checks a level's floorplan, placement and scan chains.")
    parser.add_argument("level", choices=("lane", "top"))
    parser.add_argument("--start", required=True, help="DEF of the floorplan, after the scan swap")
    parser.add_argument("--placed", help="DEF of a placed stage; with stitched chains they are traced")
    parser.add_argument("--tech-dir", default=os.environ.get("TECH_DIR", "build/tech"))
    parser.add_argument("--no-scan", action="store_true", help="the chains are not stitched yet")
    parser.add_argument("--taken", metavar="FILE",
                        help="spares that an ECO took, one instance name a line, judged as functional cells")
    args = parser.parse_args()

    if args.taken and (not args.placed or args.no_scan):
        parser.error("--taken needs a placed design with stitched chains")
    taken = read_taken(args.taken) if args.taken else None
    settings = read_settings(args.level, args.tech_dir)
    macros = {}
    lefs = [settings["kit_cell_lef"]] + settings["macro_lefs"].split()
    for path in lefs:
        read_lef(path, macros)
    site_height = next(macro["size"][1] for name, macro in macros.items() if name.startswith("sg13g2_inv"))

    start = read_def(args.start)
    core = check_utilization(start, macros, settings, site_height) if args.level == "lane" else None
    design = read_def(args.placed) if args.placed else start
    die = check_pin_sides(design, args.level)
    blocks = [name for name, item in design["components"].items()
              if macros.get(item["master"], {}).get("class") == "BLOCK"]
    if args.level == "lane":
        srams = [name for name in blocks if design["components"][name]["master"] == settings["sram_master"]]
        check(len(srams) == 5, f"{len(srams)} SRAMs found by their master")
        check_keepouts(design, macros, srams, float(settings["sram_halo"]))
        check_sram_column(design, macros, srams, core)
    else:
        lanes = [name for name in blocks if design["components"][name]["master"] == settings["lane_master"]]
        check(len(lanes) == 4, f"{len(lanes)} lanes found by their master")
        check_keepouts(design, macros, lanes, float(settings["lane_halo"]))
        check_lane_row(design, macros, lanes, die, settings)
    check_layers(design, args.level, settings)
    check_supplies(design, macros)
    if args.placed and not args.no_scan:
        check_scan(design, macros, args.level, settings, taken)

    # Failures again at the end
    for message in failures:
        print(f"FAIL  {message}")
    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
