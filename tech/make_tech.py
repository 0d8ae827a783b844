#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
CELL_LEF = PLATFORM / "lef" / "sg13g2_stdcell.lef"
SLOW_LIB = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
PLATFORM_CONFIG = PLATFORM / "config.mk"
RCX_RULES = KIT / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"
KIT_CELL_CONFIG = KIT / "libs.tech" / "librelane" / "sg13g2_stdcell" / "config.tcl"
EXCLUDE_LISTS = [KIT / "libs.tech" / "librelane" / "sg13g2_stdcell" / name
                 for name in ("synth_exclude.cells", "pnr_exclude.cells")]

# CELL GRID
GRID_X = 0.48
GRID_Y = 0.42
CELL_GRID_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# OWN LISTS
EXTRA_DONT_USE = ["sg13g2_ebufn_*", "sg13g2_einvn_*"]  # no three-state logic in the design
CLOCK_INVERTERS = ["sg13g2_inv_8", "sg13g2_inv_4", "sg13g2_inv_2"]
HOLD_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
# The kit's wide fill cells, which its set-up leaves out. Empty rows then take
# a quarter of the instances, and half of the contacts, of fill_2 alone; the
# flat runs of the kit's latch-up and front-end rules scale with them.
WIDE_FILL_CELLS = ["sg13g2_fill_8", "sg13g2_fill_4"]
CLOCK_GATE = "sg13g2_slgcp_1"
LOCKUP_LATCH = "sg13g2_dllrq_1"
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# LAYER LIMITS
LEVELS = {
    "lane": {"signal": ("Metal2", "Metal5"), "clock": ("Metal2", "Metal5"), "supply_top": "TopMetal1"},
    "top": {"signal": ("Metal2", "TopMetal1"), "clock": ("Metal2", "TopMetal1"), "supply_top": "TopMetal2"},
}
GLOBAL_ROUTE_ADJUSTMENT = 0.3

# EXTRACTION CONTEXT
# Measured with the kit's rules: the extractor takes a wire on the next layer as covering two of that layer's
# tracks of a crossing wire, and a Metal1 rail as covering its width plus one track.
CROSSING_TRACKS = 2

# SURROUNDINGS PER LEVEL
# Measured with --measure on run 015's routed layouts (build/LEVEL/final.def), along the signal and clock
# wire of the nets that the RC check measures a layer by: over 100 um, with a quarter of it on the layer.
# Per layer: occupancy of the first, second and further tracks beside the wire, each given that the nearer
# ones are free, then the share of the wire's length that has metal of the layer below and of the layer
# above in the same track cell (supply wires included).
SURROUNDINGS_RUN = "015"
SURROUNDINGS = {
    "lane": {
        "signal": {
            "Metal2": ((0.191, 0.271, 0.177), 0.103, 0.258),
            "Metal3": ((0.191, 0.358, 0.238), 0.198, 0.185),
            "Metal4": ((0.247, 0.398, 0.197), 0.244, 0.104),
            "Metal5": ((0.123, 0.342, 0.184), 0.160, 0.105),
        },
        "clock": {
            "Metal2": ((0.053, 0.203, 0.168), 0.108, 0.254),
            "Metal3": ((0.022, 0.359, 0.258), 0.209, 0.184),
            "Metal4": ((0.013, 0.358, 0.219), 0.253, 0.096),
            "Metal5": ((0.002, 0.133, 0.087), 0.206, 0.106),
        },
    },
    "top": {
        "signal": {
            "Metal2": ((0.040, 0.037, 0.019), 0.107, 0.097),
            "Metal3": ((0.195, 0.370, 0.161), 0.028, 0.036),
            "Metal4": ((0.068, 0.114, 0.080), 0.131, 0.110),
            "Metal5": ((0.284, 0.333, 0.143), 0.042, 0.083),
        },
        "clock": {
            "Metal2": ((0.081, 0.145, 0.128), 0.108, 0.308),
            "Metal3": ((0.005, 0.244, 0.378), 0.072, 0.063),
            "Metal4": ((0.001, 0.209, 0.147), 0.318, 0.243),
            "Metal5": ((0.003, 0.336, 0.237), 0.052, 0.108),
            "TopMetal1": ((0.001, 0.129, 0.099), 0.023, 0.163),
        },
    },
}
# The top's TopMetal1 holds the lane clock trunk and no signal wire (run 015: 2,767 um of clock wire, none of
# signal), so its one value is set from the clock wire's surroundings.
CLOCK_LAYERS = {"lane": (), "top": ("TopMetal1",)}

# MEASURING
MEASURED_TRACKS = 6
LONG_NET_UM = 100.0
ON_LAYER_SHARE = 0.25

# RC SPREAD
# Sign-off scales the nominal rules' capacitance by these factors at its max and min RC corners.
CORNER_CAP_SCALE = {"slow": 1.12, "fast": 0.88}


def fail(message):
    sys.exit(f"make_tech: {message}")


def read_tech_lef(path):
    layers = {}
    order = []
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = {"name": words[1]}
            continue
        if current is None:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
            layers[current["name"]] = current
            order.append(current["name"])
            current = None
        elif words[0] == "TYPE":
            current["type"] = words[1]
        elif words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif words[0] in ("PITCH", "OFFSET", "WIDTH") and words[0].lower() not in current:
            current[words[0].lower()] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 3:
            current["spacing"] = float(words[1])
        elif words[0] == "RESISTANCE" and words[1] != "RPERSQ":
            current["cut_resistance"] = float(words[1])
    routing = [name for name in order if layers[name].get("type") == "ROUTING"]
    cuts = [name for name in order if layers[name].get("type") == "CUT" and name != "Cont"]
    return layers, routing, cuts


def read_rules(path):
    """{(level, kind): {(over, under): [(distance, coupling, fringe)]}}, and resistance per um by level."""
    tables = {}
    resistance = {}
    key = None
    rows = None
    for line in path.read_text().splitlines():
        words = line.split()
        match = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)(?: (\d+))?(?: UNDER (\d+))?", line.strip())
        if match and (match[3] or match[4]):
            level = int(match[1])
            kind = match[2]
            if kind == "OVER" and match[4]:
                key = (level, "OVERUNDER", int(match[3]), int(match[4]))
            elif kind in ("OVER", "RESOVER"):
                key = (level, kind, int(match[3]), None)
            else:
                key = (level, kind, None, int(match[3]))
            rows = []
            continue
        if words[:2] == ["DIST", "count"]:
            continue
        if words[:2] == ["END", "DIST"] and key is not None:
            if key[1] == "RESOVER" and rows:
                resistance.setdefault(key[0], rows[0][-1])
            elif rows:
                tables[key] = [(row[0], row[1], row[2]) for row in rows]
            key = None
            continue
        if key is not None and words:
            rows.append([float(word) for word in words])
    return tables, resistance


def side_capacitance(table, distance):
    """Coupling plus fringe of one side at this spacing, by the extractor's linear interpolation."""
    points = [(row[0], row[1] + row[2]) for row in table]
    if distance >= points[-1][0]:
        return points[-1][1]
    if distance <= points[0][0]:
        return points[0][1]
    for (d0, c0), (d1, c1) in zip(points, points[1:]):
        if d0 <= distance <= d1:
            return c0 + (c1 - c0) * (distance - d0) / (d1 - d0)
    return points[-1][1]


def expected_side(table, pitch, width, spacing, occupancy):
    """One side's capacitance per um. The k-th track beside the wire is taken with the k-th occupancy (the
    last one for every track beyond), given that the nearer tracks are free."""
    total = 0.0
    free = 1.0
    far = table[-1][0]
    track = 1
    taken = 0
    while True:
        distance = track * pitch - width
        track += 1
        if distance < spacing - 1e-9:
            continue
        if distance >= far:
            return total + free * side_capacitance(table, far)
        share = occupancy[min(taken, len(occupancy) - 1)]
        taken += 1
        total += free * share * side_capacitance(table, distance)
        free *= 1.0 - share


def rail_coverage(path):
    """Share of a Metal2 wire's length that lies over the Metal1 rails of the rows."""
    text = path.read_text()
    site = re.search(r"^SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    row_height = float(site[2])
    body = re.search(r"^MACRO sg13g2_inv_1\n(.*?)^END sg13g2_inv_1", text, re.S | re.M)[1]
    ground = re.search(r"PIN VSS\n.*?LAYER Metal1 ;\s*RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)", body, re.S)
    rail_width = float(ground[2]) - float(ground[1])
    return (rail_width + GRID_Y) / row_height


def crossing_coverage(occupancy):
    """Share of a wire's length that lies over or under some wire of a crossing routed layer."""
    return 1.0 - (1.0 - occupancy) ** CROSSING_TRACKS


def layer_rc(level, name, layers, routing, tables, resistance, occupancy, density_below, density_above, pitch):
    layer = layers[name]
    width = layer["width"]
    spacing = max(layer.get("spacing", 0.0), min(table[0][0] for key, table in tables.items() if key[0] == level))
    below = level - 1
    above = level + 1 if level < len(routing) else None
    if above is None:
        density_above = 0.0
    environments = [
        ((level, "OVER", 0, None), (1 - density_below) * (1 - density_above)),
        ((level, "OVER", below, None), density_below * (1 - density_above)),
        ((level, "UNDER", None, above), (1 - density_below) * density_above),
        ((level, "OVERUNDER", below, above), density_below * density_above),
    ]
    capacitance = 0.0
    weight = 0.0
    for key, share in environments:
        if share <= 0.0:
            continue
        table = tables.get(key)
        if table is None and key[1] == "OVERUNDER":
            table = tables.get((level, "OVER", below, None))
        if table is None and key[1] == "UNDER":
            table = tables.get((level, "OVER", 0, None))
        if table is None:
            table = tables.get((level, "OVER", 0, None))
        if table is None:
            fail(f"the rules hold no table for {name}")
        capacitance += share * 2 * expected_side(table, pitch, width, spacing, occupancy)
        weight += share
    return resistance[level], capacitance / weight


def read_routes(path, layers):
    """Die size, and per net its kind, routed length and straight pieces (layer, x1, y1, x2, y2, width) in um."""
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    nets = []
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)[1]
        for net in body.split("\n    - "):
            kind = "supply"
            if section == "NETS":
                kind = "clock" if "+ USE CLOCK" in net else "signal" if "+ USE SIGNAL" in net else "other"
            pieces = []
            for layer, rest in re.findall(r"(?:ROUTED|NEW) (\w+) ([^\n]*)", net):
                if layer not in layers:
                    continue
                width = layers[layer]["width"]
                shape = re.match(r"(\d+) \+ SHAPE \w+ (.*)", rest)
                if shape:
                    width, rest = float(shape[1]) / unit, shape[2]
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
                if len(points) < 2 or width == 0:
                    continue
                x1, y1 = float(points[0][0]) / unit, float(points[0][1]) / unit
                x2 = x1 if points[1][0] == "*" else float(points[1][0]) / unit
                y2 = y1 if points[1][1] == "*" else float(points[1][1]) / unit
                pieces.append((layer, x1, y1, x2, y2, width))
            length = sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2, _ in pieces)
            nets.append((kind, length, pieces))
    return die, nets


def grid_cells(low, high, pitch):
    """Track cells whose centre lies within [low, high], or the nearest one."""
    first, last = -(-low // pitch), high // pitch
    if first > last:
        first = last = round((low + high) / 2 / pitch)
    return max(int(first), 0), int(last)


def measure_surroundings(path, layers, names):
    """Occupancies and crossing shares of the measured nets' wire on each layer of a routed DEF, as SURROUNDINGS
    holds them, and the length measured, then the signal and clock wire of every net on each layer. Each layer
    is a row of bit masks on the cell grid, one per 0.42 um of y, so a track beside a wire is the next row
    (horizontal layers) or the next bit (vertical layers)."""
    die, nets = read_routes(path, {name: layers[name] for name in names})
    rows = int(die[3] / GRID_Y) + 2
    metal = {name: [0] * rows for name in names}
    wire = {(name, kind): [0] * rows for name in names for kind in ("signal", "clock")}
    for kind, length, pieces in nets:
        on_layer = {}
        for layer, x1, y1, x2, y2, _ in pieces:
            on_layer[layer] = on_layer.get(layer, 0.0) + abs(x2 - x1) + abs(y2 - y1)
        for layer, x1, y1, x2, y2, width in pieces:
            half = width / 2
            first_column, last_column = grid_cells(min(x1, x2) - half, max(x1, x2) + half, GRID_X)
            first_row, last_row = grid_cells(min(y1, y2) - half, max(y1, y2) + half, GRID_Y)
            bits = ((1 << (last_column - first_column + 1)) - 1) << first_column
            along = (y1 == y2) if layers[layer]["direction"] == "HORIZONTAL" else (x1 == x2)
            sampled = (kind in ("signal", "clock") and length > LONG_NET_UM
                       and on_layer[layer] >= ON_LAYER_SHARE * length and along and (x1, y1) != (x2, y2))
            for row in range(first_row, min(last_row, rows - 1) + 1):
                metal[layer][row] |= bits
                if sampled:
                    wire[(layer, kind)][row] |= bits

    laid = {(name, kind): sum(abs(x2 - x1) + abs(y2 - y1) for net_kind, _, pieces in nets if net_kind == kind
                              for layer, x1, y1, x2, y2, _ in pieces if layer == name)
            for name in names for kind in ("signal", "clock")}
    found = {}
    for index, name in enumerate(names):
        horizontal = layers[name]["direction"] == "HORIZONTAL"
        step = 1 if name in CELL_GRID_LAYERS else round(layers[name]["pitch"] / (GRID_Y if horizontal else GRID_X))
        for kind in ("signal", "clock"):
            sample = wire[(name, kind)]
            total = sum(row.bit_count() for row in sample)
            if not total:
                continue
            taken = [0, 0, 0]
            seen = [0, 0, 0]
            for sign in (1, -1):
                free = list(sample)
                for track in range(1, MEASURED_TRACKS + 1):
                    slot = min(track, 3) - 1
                    for row in range(rows):
                        if horizontal:
                            other = row + sign * step * track
                            beside = metal[name][other] if 0 <= other < rows else 0
                        elif sign > 0:
                            beside = metal[name][row] >> (step * track)
                        else:
                            beside = metal[name][row] << (step * track)
                        seen[slot] += free[row].bit_count()
                        taken[slot] += (free[row] & beside).bit_count()
                        free[row] &= ~beside
            occupancy = tuple(hit / count if count else 0.0 for hit, count in zip(taken, seen))
            shares = []
            for other in (index - 1, index + 1):
                covered = 0
                if 0 <= other < len(names):
                    covered = sum((row & metal[names[other]][number]).bit_count() for number, row in enumerate(sample))
                shares.append(covered / total)
            found[(name, kind)] = (occupancy, shares[0], shares[1], total * (GRID_X if horizontal else GRID_Y))
    return found, laid


def track_pitch(name, layer):
    if name in CELL_GRID_LAYERS:
        return GRID_Y if layer["direction"] == "HORIZONTAL" else GRID_X
    return layer["pitch"]


def read_lib_cells(path):
    return set(re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", path.read_text(), re.M))


def read_platform_config():
    """Words of each variable that the platform's make file exports, with += added up."""
    found = {}
    text = PLATFORM_CONFIG.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*([+?]?)=\s*(.*)", line)
        if match:
            name, kind, words = match[1], match[2], match[3].split()
            found[name] = found.get(name, []) + words if kind == "+" else found.get(name, words)
    return found


def read_kit_cell_config():
    found = re.findall(r'^set ::env\((\w+)\)\s+(?:"([^"]*)"|(\S+))', KIT_CELL_CONFIG.read_text(), re.M)
    return {name: quoted or plain for name, quoted, plain in found}


def read_kit_dont_use(platform):
    names = list(platform.get("DONT_USE_CELLS", []))
    for path in EXCLUDE_LISTS:
        if path.exists():
            names += path.read_text().split()
    return list(dict.fromkeys(names))


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def fmt(value):
    return f"{value:.4e}"


def main():
    parser = argparse.ArgumentParser(description="Writes the technology set-up for the flow from the installed kit.")
    parser.add_argument("--out", default="build/tech", help="output folder")
    parser.add_argument("--occupancy", type=float, default=0.2,
                        help="share of routing tracks taken beside a signal wire, for the per-layer capacitance; "
                        "routed blocks at our density fill about a fifth")
    parser.add_argument("--clock-occupancy", type=float, default=0.1,
                        help="the same for clock wires, which the router keeps further apart")
    parser.add_argument("--measure", nargs=2, metavar=("LEVEL", "DEF"),
                        help="print the surroundings of a level's routed layout, as SURROUNDINGS holds them, and stop")
    args = parser.parse_args()

    if args.measure:
        level_name, path = args.measure
        layers, routing, _ = read_tech_lef(TECH_LEF)
        found, laid = measure_surroundings(path, layers, routing)
        for kind in ("signal", "clock"):
            print(f"{level_name} {kind}: occupancy of tracks 1, 2 and further, share below, share above, length")
            for name in routing:
                if (name, kind) in found:
                    occupancy, below, above, length = found[(name, kind)]
                    print(f'    "{name}": (({", ".join(f"{value:.3f}" for value in occupancy)}), '
                          f'{below:.3f}, {above:.3f}),  # {length:.0f} um')
            print(f"{level_name} {kind}: wire on each layer, every net, um")
            print("    " + ", ".join(f"{name} {laid[(name, kind)]:.0f}" for name in routing))
        return

    for path in (TECH_LEF, CELL_LEF, SLOW_LIB, PLATFORM_CONFIG, KIT_CELL_CONFIG, RCX_RULES):
        if not path.exists():
            fail(f"{path} is missing")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    layers, routing, cuts = read_tech_lef(TECH_LEF)
    for name in CELL_GRID_LAYERS + ["TopMetal1", "TopMetal2"]:
        if name not in routing:
            fail(f"the technology LEF has no routing layer {name}")

    # TRACKS
    lines = []
    for name in routing:
        layer = layers[name]
        if name in CELL_GRID_LAYERS:
            lines.append(f"make_tracks {name} -x_offset 0.0 -x_pitch {GRID_X} -y_offset 0.0 -y_pitch {GRID_Y}")
        else:
            lines.append(f"make_tracks {name} -x_offset {layer['offset']} -x_pitch {layer['pitch']}"
                         f" -y_offset {layer['offset']} -y_pitch {layer['pitch']}")
    (out / "tracks.tcl").write_text("\n".join(lines) + "\n")

    # CELL LISTS
    cells = read_lib_cells(SLOW_LIB)
    platform = read_platform_config()
    kit_cells = read_kit_cell_config()
    dont_use = list(dict.fromkeys(read_kit_dont_use(platform) + EXTRA_DONT_USE))
    fill_cells = WIDE_FILL_CELLS + [name for name in platform.get("FILL_CELLS", []) if "decap" not in name]
    decap_cells = [name for name in platform.get("FILL_CELLS", []) if "decap" in name]
    tie_high = platform.get("TIEHI_CELL_AND_PORT", [])
    tie_low = platform.get("TIELO_CELL_AND_PORT", [])
    antenna = kit_cells.get("DIODE_CELL", "").split("/")
    clock_root_buffer = kit_cells.get("CTS_ROOT_BUFFER", "")
    clock_buffers = kit_cells.get("CTS_CLK_BUFFERS", "").split()
    if not (fill_cells and decap_cells and len(tie_high) == 2 and len(tie_low) == 2 and len(antenna) == 2
            and clock_root_buffer and clock_buffers):
        fail("the kit's set-up names no fill, decap, tie, antenna or clock buffer cells")
    named = ([clock_root_buffer] + clock_buffers + CLOCK_INVERTERS + HOLD_CELLS + fill_cells + decap_cells
             + [tie_high[0], tie_low[0], antenna[0], CLOCK_GATE, LOCKUP_LATCH]
             + list(SCAN_TWINS) + list(SCAN_TWINS.values()))
    missing = [name for name in named + [name for name in dont_use if "*" not in name] if name not in cells]
    if missing:
        fail(f"the slow Liberty lacks {' '.join(missing)}")
    barred = [name for name in named if name in dont_use and name != CLOCK_GATE]
    if barred:
        fail(f"the kit bars {' '.join(barred)}")
    scan_cells = sorted(name for name in cells if name.startswith("sg13g2_sdf") and name not in dont_use)
    # The clock gate stays barred: it is only instantiated, behind its wrapper, never inferred.
    synth_dont_use = list(dict.fromkeys(dont_use + HOLD_CELLS + fill_cells + decap_cells + [antenna[0]]
                                        + scan_cells + [LOCKUP_LATCH]))
    lines = [
        "# BARRED",
        f"set tech_dont_use {tcl_list(dont_use)}",
        f"set tech_synth_dont_use {tcl_list(synth_dont_use)}",
        "",
        "# CLOCK TREE",
        f"set tech_clock_root_buffer {clock_root_buffer}",
        f"set tech_clock_buffers {tcl_list(clock_buffers)}",
        f"set tech_clock_inverters {tcl_list(CLOCK_INVERTERS)}",
        f"set tech_clock_gate {CLOCK_GATE}",
        "",
        "# REPAIR",
        f"set tech_hold_cells {tcl_list(HOLD_CELLS)}",
        "",
        "# FILL AND TIES",
        f"set tech_fill_cells {tcl_list(fill_cells)}",
        f"set tech_decap_cells {tcl_list(decap_cells)}",
        f"set tech_tie_high {tcl_list(tie_high)}",
        f"set tech_tie_low {tcl_list(tie_low)}",
        f"set tech_antenna_cell {tcl_list(antenna)}",
        "",
        "# SCAN",
        f"set tech_scan_flops {tcl_list(scan_cells)}",
        f"set tech_scan_twins {tcl_list([f'{plain} {scan}' for plain, scan in SCAN_TWINS.items()])}",
        f"set tech_lockup_latch {LOCKUP_LATCH}",
    ]
    (out / "cells.tcl").write_text("\n".join(lines) + "\n")
    (out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    (out / "synth_dont_use.txt").write_text("\n".join(synth_dont_use) + "\n")

    # PER-LAYER RC
    tables, resistance = read_rules(RCX_RULES)
    levels = {name: index + 1 for index, name in enumerate(routing)}
    lowest = max(routing.index(limits["signal"][0]) for limits in LEVELS.values())
    highest = min(routing.index(limits["signal"][1]) for limits in LEVELS.values())
    shared_signal = routing[lowest:highest + 1]

    # Kit default, one occupancy for every layer. Only layers that carry signals at both levels cover a wire
    # from above or below. TopMetal1 holds the lanes' supply straps, which cover a few percent of Metal5.
    coverage = {1: rail_coverage(CELL_LEF)}
    for name in routing[1:]:
        coverage[levels[name]] = crossing_coverage(args.occupancy) if name in shared_signal else 0.0

    def default_rc(name, occupancy):
        level = levels[name]
        return layer_rc(level, name, layers, routing, tables, resistance, (occupancy,), coverage.get(level - 1, 0.0),
                        coverage.get(level + 1, 0.0), track_pitch(name, layers[name]))

    nominal = {name: default_rc(name, args.occupancy) for name in routing}
    clock = {name: default_rc(name, args.clock_occupancy) for name in routing}

    # Each level from its own measured surroundings, the kit default where it has none.
    level_values = {}
    for level_name in LEVELS:
        for kind, fallback in (("signal", nominal), ("clock", clock)):
            values = {}
            for name in routing:
                measured = SURROUNDINGS[level_name][kind].get(name)
                if name in CLOCK_LAYERS[level_name]:
                    measured = SURROUNDINGS[level_name]["clock"][name]
                if measured:
                    occupancy, below, above = measured
                    values[name] = layer_rc(levels[name], name, layers, routing, tables, resistance, occupancy,
                                            below, above, track_pitch(name, layers[name]))
                else:
                    values[name] = fallback[name]
            level_values[(level_name, kind)] = values

    # Liberty units: kilohm and picofarad, so per um and per cut.
    def rc_lines(signal_values, clock_values, scale, corner):
        option = f" -corner {corner}" if corner else ""
        text = []
        for name in routing:
            res, cap = signal_values[name]
            text.append(f"set_layer_rc{option} -layer {name} -resistance {fmt(res)} -capacitance {fmt(cap * scale)}")
        for name in cuts:
            if "cut_resistance" in layers[name]:
                text.append(f"set_layer_rc{option} -via {name} -resistance {fmt(layers[name]['cut_resistance'] / 1000)}")
        # Long signal nets run on every layer that both levels route on, most of them above Metal3.
        for kind, limits in (("signal", shared_signal), ("clock", ("Metal3", "Metal4"))):
            chosen = signal_values if kind == "signal" else clock_values
            res = sum(chosen[name][0] for name in limits) / len(limits)
            cap = sum(chosen[name][1] for name in limits) / len(limits) * scale
            text.append(f"set_wire_rc{option} -{kind} -resistance {fmt(res)} -capacitance {fmt(cap)}")
        return text

    # Shared files, read by synthesis and by each stage before its level's values
    lines = ["# NOMINAL"] + rc_lines(nominal, clock, 1.0, None)
    (out / "rc_nominal.tcl").write_text("\n".join(lines) + "\n")
    lines = []
    for corner, scale in CORNER_CAP_SCALE.items():
        lines += [f"# {corner.upper()} CORNER"] + rc_lines(nominal, clock, scale, corner) + [""]
    (out / "rc_corners.tcl").write_text("\n".join(lines))
    for corner, scale in CORNER_CAP_SCALE.items():
        (out / f"rc_{corner}.tcl").write_text("\n".join(rc_lines(nominal, clock, scale, None)) + "\n")

    summary = ["layer\tpitch_um\tres_ohm_per_um\tcap_ff_per_um\tclock_cap_ff_per_um\tcoverage"]
    for name in routing:
        res, cap = nominal[name]
        summary.append(f"{name}\t{track_pitch(name, layers[name])}\t{res * 1000:.4f}\t{cap * 1000:.4f}"
                       f"\t{clock[name][1] * 1000:.4f}\t{coverage[levels[name]]:.3f}")
    (out / "rc_summary.tsv").write_text("\n".join(summary) + "\n")

    # Level files
    for level_name in LEVELS:
        signal_values = level_values[(level_name, "signal")]
        clock_values = level_values[(level_name, "clock")]
        lines = [f"# NOMINAL, {level_name.upper()}"] + rc_lines(signal_values, clock_values, 1.0, None)
        (out / f"rc_{level_name}_nominal.tcl").write_text("\n".join(lines) + "\n")
        summary = ["layer\tpitch_um\tres_ohm_per_um\tcap_ff_per_um\tclock_cap_ff_per_um\tsignal_from\tclock_from"]
        for name in routing:
            res, cap = signal_values[name]
            sources = [f"run {SURROUNDINGS_RUN}" if name in SURROUNDINGS[level_name][kind] else "kit default"
                       for kind in ("signal", "clock")]
            if name in CLOCK_LAYERS[level_name]:
                sources[0] = f"run {SURROUNDINGS_RUN}, clock wire"
            summary.append(f"{name}\t{track_pitch(name, layers[name])}\t{res * 1000:.4f}\t{cap * 1000:.4f}"
                           f"\t{clock_values[name][1] * 1000:.4f}\t{sources[0]}\t{sources[1]}")
        (out / f"rc_summary_{level_name}.tsv").write_text("\n".join(summary) + "\n")

    # LAYER LIMITS
    for level_name, limits in LEVELS.items():
        low, high = limits["signal"]
        clock_low, clock_high = limits["clock"]
        signal_values = level_values[(level_name, "signal")]
        clock_values = level_values[(level_name, "clock")]
        lines = [
            f"set_routing_layers -signal {low}-{high} -clock {clock_low}-{clock_high}",
            f"set_global_routing_layer_adjustment {low}-{high} {GLOBAL_ROUTE_ADJUSTMENT}",
            f"set tech_min_signal_layer {low}",
            f"set tech_max_signal_layer {high}",
            f"set tech_max_supply_layer {limits['supply_top']}",
            "",
            "# PER-LAYER RC",
            "# The level's own values replace the shared ones, which every stage has read before this file.",
            "# Plain Tcl readers of these settings have no RC commands and pass over them.",
            "if {[llength [info commands set_layer_rc]]} {",
            "  if {[info exists fast_corner]} {",
        ]
        for corner, scale in CORNER_CAP_SCALE.items():
            lines += [f"    {line}" for line in rc_lines(signal_values, clock_values, scale, corner)]
        lines += ["  } else {"]
        lines += [f"    {line}" for line in rc_lines(signal_values, clock_values, CORNER_CAP_SCALE["slow"], None)]
        lines += ["  }", "}"]
        (out / f"layers_{level_name}.tcl").write_text("\n".join(lines) + "\n")

    print(f"make_tech: wrote {out}")


if __name__ == "__main__":
    main()
