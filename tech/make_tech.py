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
    """One side's capacitance per um when each track beside the wire is taken with the given probability."""
    total = 0.0
    free = 1.0
    far = table[-1][0]
    track = 1
    while True:
        distance = track * pitch - width
        track += 1
        if distance < spacing - 1e-9:
            continue
        if distance >= far:
            return total + free * side_capacitance(table, far)
        total += free * occupancy * side_capacitance(table, distance)
        free *= 1.0 - occupancy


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


def layer_rc(level, name, layers, routing, tables, resistance, occupancy, coverage, pitch):
    layer = layers[name]
    width = layer["width"]
    spacing = max(layer.get("spacing", 0.0), min(table[0][0] for key, table in tables.items() if key[0] == level))
    below = level - 1
    above = level + 1 if level < len(routing) else None
    density_below = coverage.get(below, 0.0)
    density_above = coverage.get(above, 0.0) if above else 0.0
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
    args = parser.parse_args()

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

    # Only layers that carry signals at both levels cover a wire from above or below. TopMetal1 holds the
    # lanes' supply straps, which cover a few percent of Metal5.
    coverage = {1: rail_coverage(CELL_LEF)}
    for name in routing[1:]:
        coverage[levels[name]] = crossing_coverage(args.occupancy) if name in shared_signal else 0.0
    nominal = {}
    clock = {}
    for name in routing:
        level = levels[name]
        pitch = track_pitch(name, layers[name])
        nominal[name] = layer_rc(level, name, layers, routing, tables, resistance, args.occupancy, coverage, pitch)
        clock[name] = layer_rc(level, name, layers, routing, tables, resistance, args.clock_occupancy, coverage, pitch)

    # Liberty units: kilohm and picofarad, so per um and per cut.
    def rc_lines(scale, corner):
        option = f" -corner {corner}" if corner else ""
        text = []
        for name in routing:
            res, cap = nominal[name]
            text.append(f"set_layer_rc{option} -layer {name} -resistance {fmt(res)} -capacitance {fmt(cap * scale)}")
        for name in cuts:
            if "cut_resistance" in layers[name]:
                text.append(f"set_layer_rc{option} -via {name} -resistance {fmt(layers[name]['cut_resistance'] / 1000)}")
        # Long signal nets run on every layer that both levels route on, most of them above Metal3.
        for level_name, limits in (("signal", shared_signal), ("clock", ("Metal3", "Metal4"))):
            chosen = nominal if level_name == "signal" else clock
            res = sum(chosen[name][0] for name in limits) / len(limits)
            cap = sum(chosen[name][1] for name in limits) / len(limits) * scale
            text.append(f"set_wire_rc{option} -{level_name} -resistance {fmt(res)} -capacitance {fmt(cap)}")
        return text

    lines = ["# NOMINAL"] + rc_lines(1.0, None)
    (out / "rc_nominal.tcl").write_text("\n".join(lines) + "\n")
    lines = []
    for corner, scale in CORNER_CAP_SCALE.items():
        lines += [f"# {corner.upper()} CORNER"] + rc_lines(scale, corner) + [""]
    (out / "rc_corners.tcl").write_text("\n".join(lines))
    for corner, scale in CORNER_CAP_SCALE.items():
        (out / f"rc_{corner}.tcl").write_text("\n".join(rc_lines(scale, None)) + "\n")

    summary = ["layer\tpitch_um\tres_ohm_per_um\tcap_ff_per_um\tclock_cap_ff_per_um\tcoverage"]
    for name in routing:
        res, cap = nominal[name]
        summary.append(f"{name}\t{track_pitch(name, layers[name])}\t{res * 1000:.4f}\t{cap * 1000:.4f}"
                       f"\t{clock[name][1] * 1000:.4f}\t{coverage[levels[name]]:.3f}")
    (out / "rc_summary.tsv").write_text("\n".join(summary) + "\n")

    # LAYER LIMITS
    for level_name, limits in LEVELS.items():
        low, high = limits["signal"]
        clock_low, clock_high = limits["clock"]
        lines = [
            f"set_routing_layers -signal {low}-{high} -clock {clock_low}-{clock_high}",
            f"set_global_routing_layer_adjustment {low}-{high} {GLOBAL_ROUTE_ADJUSTMENT}",
            f"set tech_min_signal_layer {low}",
            f"set tech_max_signal_layer {high}",
            f"set tech_max_supply_layer {limits['supply_top']}",
        ]
        (out / f"layers_{level_name}.tcl").write_text("\n".join(lines) + "\n")

    print(f"make_tech: wrote {out}")


if __name__ == "__main__":
    main()
