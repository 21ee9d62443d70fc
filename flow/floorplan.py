#!/usr/bin/env python3
"""Die, macro and pin plan of pagosa_l1d from the measured netlist."""

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.66
ASPECT = 1.25
TAP_DISTANCE = 25.0

# core margin in sites and rows
MARGIN_SITES = 40
MARGIN_ROWS = 8

PAIR_CHANNEL = 8.0
TAG_CHANNEL = 8.0
CHANNEL_MIN = 4.0
HALO = 1.0
BACK_TO_BACK = 2 * HALO
STRIP_MIN = 20.0
WEST_SHARE = float(os.environ.get("WEST_STRIP_SHARE", "0.68"))

SIDE_LAYER = "M4"
SOUTH_LAYER = "M5"


def read_facts(path):
    facts = {"macros": [], "ports": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "macro":
            facts["macros"].append(
                {"name": words[1], "master": words[2],
                 "width": float(words[3]), "height": float(words[4])})
        elif key == "port":
            facts["ports"].append({"name": words[1], "direction": words[2]})
        elif key == "site":
            facts["site"] = (words[1], float(words[2]), float(words[3]))
        elif key == "tracks_file":
            facts["tracks"] = read_tracks(words[1])
        else:
            facts[key] = float(words[1])
    return facts


def read_tracks(path):
    """Offset and pitch of each layer across its routing direction."""
    tracks = {}
    for line in open(path):
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        tracks.setdefault(words[1], {})
        for axis in ("x", "y"):
            tracks[words[1]].setdefault(axis, (float(options[f"-{axis}_offset"]),
                                               float(options[f"-{axis}_pitch"])))
    return {"M4": tracks["M4"]["y"], "M5": tracks["M5"]["x"]}


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def die_size(facts):
    _, site_width, row_height = facts["site"]
    margin_x = MARGIN_SITES * site_width
    margin_y = MARGIN_ROWS * row_height
    macro_area = sum(m["width"] * m["height"] for m in facts["macros"])
    cell_area = facts["scan_cell_area"]
    tap_area = facts["tap_area"]

    # taps depend on the core size, so iterate to a fixed point
    core_area = (cell_area + macro_area) / UTILIZATION
    for _ in range(20):
        core_height = math.sqrt(core_area / ASPECT)
        rows = core_height / row_height
        taps = rows * (ASPECT * core_height / TAP_DISTANCE + 2)
        core_area = (cell_area + macro_area + taps * tap_area) / UTILIZATION

    # an even row count keeps the die width on the manufacturing grid; take
    # the one that comes nearest the target
    def outline(rows):
        die_height = rows * row_height + 2 * margin_y
        die_width = round(ASPECT * die_height, 3)
        core = (margin_x, margin_y,
                margin_x + snap_down(die_width - 2 * margin_x, site_width),
                margin_y + rows * row_height)
        area = (core[2] - core[0]) * (core[3] - core[1])
        used = (cell_area + macro_area + taps * tap_area) / area
        return abs(used - UTILIZATION), (0.0, 0.0, die_width, round(die_height, 3)), core

    middle = round(math.sqrt(core_area / ASPECT) / row_height / 2) * 2
    _, die, core = min(outline(rows) for rows in range(middle - 6, middle + 8, 2))
    return {"die": die, "core": core,
            "cell_area": cell_area, "macro_area": macro_area,
            "tap_estimate": taps * tap_area}


def macro_grid(facts, core):
    """Columns of the macro field, from west to east.

    Each quarter group is two face-to-face pairs of data macros (ways 0-1 and
    2-3) with one pin channel inside each pair.  The tag column sits between
    quarters 0 and 2 on its west side and quarters 1 and 3 on its east side,
    with its pin channel to the west.
    """
    data = [m for m in facts["macros"] if re.search(r"u_data_w\d_q\d", m["name"])]
    tags = [m for m in facts["macros"] if re.search(r"u_tag_w\d", m["name"])]
    if len(data) != 16 or len(tags) != 4:
        sys.exit(f"floorplan: expected 16 data and 4 tag macros, found {len(data)} and {len(tags)}")
    data_width = data[0]["width"]
    tag_width = tags[0]["width"]
    core_width = core[2] - core[0]

    channel = PAIR_CHANNEL
    tag_channel = TAG_CHANNEL
    while True:
        field = (8 * data_width + 4 * channel + 2 * BACK_TO_BACK + tag_width + tag_channel
                 + 2 * HALO)
        strips = core_width - field
        if strips >= 2 * STRIP_MIN or channel <= CHANNEL_MIN:
            break
        channel -= 0.5
        tag_channel -= 0.5
    west = WEST_SHARE * strips
    return {"data_width": data_width, "tag_width": tag_width, "channel": channel,
            "tag_channel": tag_channel, "west_strip": west, "east_strip": strips - west}


def place_macros(facts, core, grid):
    _, site_width, row_height = facts["site"]
    m4_pitch = facts["tracks"]["M4"][1]
    # macro rows sit on the common grid of the rows and the M4 tracks that reach the macro pins
    y_grid = math.lcm(round(row_height * 1000), round(m4_pitch * 1000)) / 1000

    data_width = grid["data_width"]
    x = core[0] + grid["west_strip"] + HALO
    columns = {}

    def pair(quarter_pair, start):
        # face-to-face: the west macro has its pins on its east edge
        columns[quarter_pair + (0,)] = start
        columns[quarter_pair + (1,)] = start + data_width + grid["channel"]
        return start + 2 * data_width + grid["channel"]

    x = pair((0, 0), x)
    x = pair((0, 1), x + BACK_TO_BACK)
    tag_x = x + grid["tag_channel"]
    x = tag_x + grid["tag_width"]
    x = pair((1, 0), x + BACK_TO_BACK)
    x = pair((1, 1), x + BACK_TO_BACK)

    data_height = max(m["height"] for m in facts["macros"])
    north_y = snap_down(core[3] - data_height, y_grid)
    south_y = snap_up(core[1], y_grid)

    placements = []
    for macro in facts["macros"]:
        found = re.search(r"u_data_w(\d)_q(\d)", macro["name"])
        if found:
            way, quarter = int(found.group(1)), int(found.group(2))
            north = quarter in (0, 1)
            # quarters 0 and 2 west of the tags, 1 and 3 east; ways 0-1 and 2-3 form pairs
            side = quarter % 2
            west_of_pair = way % 2 == 0
            left = columns[(side, way // 2, 0 if west_of_pair else 1)]
            if north:
                orient = "MY" if west_of_pair else "R0"
                y = north_y
            else:
                orient = "R180" if west_of_pair else "MX"
                y = south_y
            placements.append((macro["name"], snap_down(left, site_width), y, orient))
            continue
        found = re.search(r"u_tag_w(\d)", macro["name"])
        way = int(found.group(1))
        height = macro["height"]
        # the inner macro of each pair stands a gap off the outer one, because
        # abutting tag macros put supply pins of both nets 0 um apart on M4
        if way == 0:
            y = snap_up(north_y + data_height - height, m4_pitch)
        elif way == 1:
            y = snap_down(north_y - BACK_TO_BACK, m4_pitch)
        elif way == 2:
            y = snap_up(south_y + height + BACK_TO_BACK, m4_pitch)
        else:
            y = snap_up(south_y, m4_pitch)
        orient = "R0" if way < 2 else "MX"
        placements.append((macro["name"], snap_down(tag_x, site_width), y, orient))
    return placements


def port_bits(ports, pattern):
    chosen = [p["name"] for p in ports if re.fullmatch(pattern, p["name"])]

    def key(name):
        found = re.fullmatch(r"(.*?)\[(\d+)\]", name)
        return (found.group(1), int(found.group(2))) if found else (name, -1)
    return sorted(chosen, key=key)


def spread(names, start, end, offset, pitch):
    """Evenly spread names over [start, end], each on a track."""
    if not names:
        return []
    step = (end - start) / len(names)
    places = []
    for index, name in enumerate(names):
        want = start + (index + 0.5) * step
        track = round((want - offset) / pitch)
        places.append((name, round(offset + track * pitch, 4)))
    return places


def place_ports(facts, die, core, grid):
    ports = facts["ports"]
    h_offset, h_pitch = facts["tracks"][SIDE_LAYER]
    v_offset, v_pitch = facts["tracks"][SOUTH_LAYER]
    width, height = die[2], die[3]
    pins = []

    # West: requests to the north of the clock and returns to the south.  The
    # handshake and command bits of both pipes sit next to the clock, where the
    # request queue takes them, the address bits beyond them and the store and
    # load data at the ends, which have the most time.
    def both_pipes(fields, kind):
        names = []
        for field in fields:
            for pipe in (0, 1):
                names += port_bits(ports, rf"core_{kind}{pipe}_{field}(\[\d+\])?")
        return names

    west_top = both_pipes(["valid", "ready", "op", "size", "signed", "id", "offset", "base",
                           "wdata"], "req")
    west_mid = port_bits(ports, r"clk|rst_n")
    west_bottom = both_pipes(["valid", "err", "id", "data"], "ret")
    middle = (core[1] + core[3]) / 2
    gap = 2.0
    for name, y in spread(west_top, middle + gap, core[3], h_offset, h_pitch):
        pins.append((name, SIDE_LAYER, 0.0, y))
    for name, y in spread(west_mid, middle - gap, middle + gap, h_offset, h_pitch):
        pins.append((name, SIDE_LAYER, 0.0, y))
    for name, y in spread(list(reversed(west_bottom)), core[1], middle - gap, h_offset, h_pitch):
        pins.append((name, SIDE_LAYER, 0.0, y))

    # east: refill to the north, commands in the middle, write-back to the south
    east = (port_bits(ports, r"l2_rfl_.*") + port_bits(ports, r"l2_req_.*")
            + port_bits(ports, r"l2_wb_.*"))
    for name, y in spread(list(reversed(east)), core[1], core[3], h_offset, h_pitch):
        pins.append((name, SIDE_LAYER, width, y))

    # south, within the strips: APB and pclk under the west strip, scan split by chain
    west_end = core[0] + grid["west_strip"]
    east_start = core[2] - grid["east_strip"]
    scan_west = [n for n in port_bits(ports, r"scan_(in|out)\[[0-3]\]")]
    scan_east = [n for n in port_bits(ports, r"scan_(in|out)\[[4-7]\]")]
    south_west = (port_bits(ports, r"pclk|presetn") + port_bits(ports, r"apb_.*")
                  + port_bits(ports, r"scan_en|scan_mode") + scan_west)
    for name, x in spread(south_west, core[0], west_end, v_offset, v_pitch):
        pins.append((name, SOUTH_LAYER, x, 0.0))
    for name, x in spread(scan_east, east_start, core[2], v_offset, v_pitch):
        pins.append((name, SOUTH_LAYER, x, 0.0))

    placed = {p[0] for p in pins}
    missing = [p["name"] for p in ports if p["name"] not in placed]
    if missing:
        sys.exit(f"floorplan: no side for ports {missing[:8]}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts")
    parser.add_argument("plan")
    args = parser.parse_args()

    facts = read_facts(args.facts)
    size = die_size(facts)
    die, core = size["die"], size["core"]
    grid = macro_grid(facts, core)
    macros = place_macros(facts, core, grid)
    pins = place_ports(facts, die, core, grid)

    with open(args.plan, "w") as out:
        out.write("# generated by flow/floorplan.py from the measured netlist\n")
        out.write(f"# cells with scan flops {size['cell_area']:.1f} um2, taps about "
                  f"{size['tap_estimate']:.1f} um2, macros {size['macro_area']:.1f} um2\n")
        out.write(f"# strips {grid['west_strip']:.2f} and {grid['east_strip']:.2f} um, "
                  f"pair channels {grid['channel']:.2f} um, tag channel {grid['tag_channel']:.2f} um\n")
        out.write("set die_area {%.3f %.3f %.3f %.3f}\n" % die)
        out.write("set core_area {%.3f %.3f %.3f %.3f}\n" % core)
        out.write("set strips {%.3f %.3f}\n" % (core[0] + grid["west_strip"], core[2] - grid["east_strip"]))
        out.write("set macro_halo %.3f\n" % HALO)
        out.write("set macro_places {\n")
        for name, x, y, orient in macros:
            out.write("  {%s %.3f %.3f %s}\n" % (name, x, y, orient))
        out.write("}\n")
        out.write("set pin_places {\n")
        for name, layer, x, y in pins:
            out.write("  {%s %s %.4f %.4f}\n" % (name, layer, x, y))
        out.write("}\n")


if __name__ == "__main__":
    main()
