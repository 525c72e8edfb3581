#!/usr/bin/env python3
# Floorplan of mistley_frm
import argparse
import json
import re
import sys

# Array and channel sizes in um
WEST_STRIP = 150.0
COLUMN_GAP = 60.0
READ_CHANNEL = 120.0
READ_CHANNEL_MIN = 100.0
WRITE_CHANNEL_MIN = 50.0
WRITE_CHANNEL_MAX = 80.0
TDM_GAP = 60.0
MOUTH_DEPTH = 20.0
# Band along each macro's read edge that stays open for the capture
# registers and the bank multiplexer; the rest of each channel is blocked
CAPTURE_BAND = 30.0
FLUSH_BELOW = 14.0

# A macro's top edge lies this far above a multiple of the track period
TRACK_PERIOD = 6.9
TOP_OFFSET = 1.5

PACKET_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
TDM_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Port groups by edge, each with its share of the edge as (start, end)
PORT_GROUPS = [
    ("west", r"s_axis_", (0.08, 0.48)),
    ("west", r"s_axil_", (0.52, 0.92)),
    ("north", r"tdm_", None),
    ("east", r"rad_", (0.30, 0.56)),
    ("east", r"acm_", (0.60, 0.72)),
    ("south", r"(clk|axil_clk|rst_n|axil_rst_n|scan_en|test_mode|scan_in|scan_out)\b", None),
]
SOUTH_PIN_PITCH = 10.0
PIN_LAYERS = {"west": "met3", "east": "met3", "north": "met2", "south": "met2"}


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


# Order names by their numbers, a low word ahead of its high word
def natural_key(name):
    name = name.replace("low", "0").replace("high", "1")
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Read each macro's size and the edge that each of its pins lies on
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"pins": {}}
                macros[words[1]] = macro
            elif words[0] == "SIZE" and macro is not None:
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                macro["pins"][pin].append((layer, *map(float, words[1:5])))
    for name, macro in macros.items():
        macro["sides"] = {}
        for pin, shapes in macro["pins"].items():
            if not shapes or pin.startswith(("vccd", "vssd")):
                continue
            _, x0, y0, x1, y1 = shapes[0]
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            distance = {"west": x, "east": macro["width"] - x, "south": y, "north": macro["height"] - y}
            macro["sides"][pin] = min(distance, key=distance.get)
    return macros


def side_after(side, orientation):
    if orientation == "MX":
        return {"north": "south", "south": "north"}.get(side, side)
    return side


def snap_top(y, die_y0):
    steps = round((y - die_y0 - TOP_OFFSET) / TRACK_PERIOD)
    return die_y0 + steps * TRACK_PERIOD + TOP_OFFSET


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def main():
    parser = argparse.ArgumentParser(description="Place macros, pins and blockages of mistley_frm")
    parser.add_argument("--design", required=True, help="outline, macros and ports written by floorplan.tcl")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    design = json.load(open(args.design))
    lef = read_lef(design["lefs"])
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core_x0, core_y0, core_x1, core_y1 = design["core"]
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0
    site = design["site_width"]
    grid = design["grid"]
    print(f"floorplan: core {core_width:.1f} x {core_height:.1f} um, die {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um")

    # Find the macros by master name
    packet = sorted((m["name"] for m in design["macros"] if m["master"] == PACKET_MACRO), key=natural_key)
    tdm = sorted((m["name"] for m in design["macros"] if m["master"] == TDM_MACRO), key=natural_key)
    others = [m["name"] for m in design["macros"] if m["master"] not in (PACKET_MACRO, TDM_MACRO)]
    if len(packet) != 8 or len(tdm) != 2 or others:
        fail(f"expected 8 {PACKET_MACRO} and 2 {TDM_MACRO}, found {len(packet)}, {len(tdm)} and {others}")
    packet_width = lef[PACKET_MACRO]["width"]
    packet_height = lef[PACKET_MACRO]["height"]
    tdm_width = lef[TDM_MACRO]["width"]
    tdm_height = lef[TDM_MACRO]["height"]

    # Check that the read ports face each other across two channels
    read_data_side = lef[PACKET_MACRO]["sides"]["dout1[0]"]
    write_data_side = lef[PACKET_MACRO]["sides"]["din0[0]"]
    if (read_data_side, write_data_side) != ("north", "south"):
        fail(f"dout1 on the {read_data_side} edge and din0 on the {write_data_side} edge, the plan needs north and south")

    # Size the channels of the four rows
    spare = core_height - 4 * packet_height
    write_channel = min(WRITE_CHANNEL_MAX, max(WRITE_CHANNEL_MIN, (spare - 2 * READ_CHANNEL) / 3))
    read_channel = (spare - 3 * write_channel) / 2
    if read_channel < READ_CHANNEL_MIN:
        fail(f"four rows and five channels need {4 * packet_height + 3 * WRITE_CHANNEL_MIN + 2 * READ_CHANNEL_MIN:.1f} um, "
             f"the core is {core_height:.1f} um high")

    # Stack the rows from the north edge, the upper row of each pair mirrored
    rows = []
    top = snap_top(core_y1 - write_channel, die_y0)
    for row in range(4):
        orientation = "MX" if row % 2 == 0 else "R0"
        rows.append((top - packet_height, top, orientation))
        gap = read_channel if row % 2 == 0 else write_channel
        top = snap_top(top - packet_height - gap, die_y0)
    channels = [core_y1 - rows[0][1]]
    for upper, lower in zip(rows, rows[1:]):
        channels.append(upper[0] - lower[1])
    channels.append(rows[3][0] - core_y0)
    if channels[-1] < WRITE_CHANNEL_MIN:
        fail(f"the south write channel is {channels[-1]:.1f} um")
    names = ["north write", "read A", "middle write", "read B", "south write"]
    print("floorplan: channels " + ", ".join(f"{n} {c:.1f}" for n, c in zip(names, channels)) + " um")

    # Place the banks, one to a row, low word in the west column
    west_x = snap(core_x0 + WEST_STRIP, site)
    east_x = snap(west_x + packet_width + COLUMN_GAP, site)
    array_x1 = east_x + packet_width
    placements = []
    for index, name in enumerate(packet):
        bottom, top, orientation = rows[index // 2]
        x = west_x if index % 2 == 0 else east_x
        placements.append((name, x, bottom, orientation))
    if array_x1 > core_x1:
        fail("the array is wider than the core")

    # Place the TDM macros at the north edge of the east region, mirrored
    east_region = core_x1 - array_x1
    tdm_span = 2 * tdm_width + TDM_GAP
    if tdm_span > east_region:
        fail(f"the east region is {east_region:.1f} um wide, the TDM macros need {tdm_span:.1f} um")
    tdm_x = snap(array_x1 + (east_region - tdm_span) / 2, site)
    tdm_top = rows[0][1]
    if core_y1 - tdm_top < FLUSH_BELOW:
        tdm_top = core_y1
    for index, name in enumerate(tdm):
        x = snap(tdm_x + index * (tdm_width + TDM_GAP), site)
        placements.append((name, x, tdm_top - tdm_height, "MX"))
    print(f"floorplan: west strip {west_x - core_x0:.1f} um, column gap {east_x - west_x - packet_width:.1f} um, "
          f"east region {east_region:.1f} um")

    lines = ["# Generated by flow/floorplan.py", "set block [ord::get_db_block]",
             "set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]", "",
             "proc place_fixed {block dbu name x y orientation} {",
             "    set inst [$block findInst $name]",
             "    $inst setOrient $orientation",
             "    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]",
             "    $inst setPlacementStatus FIRM",
             "    set box [$inst getBBox]",
             "    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {",
             "        error \"$name landed at [$box xMin] [$box yMin]\"",
             "    }",
             "}", "", "# Macros"]
    for name, x, y, orientation in placements:
        lines.append(f"place_fixed $block $dbu {{{name}}} {snap(x, grid)} {snap(y, grid)} {orientation}")
        print(f"floorplan: {name} {orientation} at ({x:.2f}, {y:.2f}), top edge {y + (packet_height if name in packet else tdm_height):.2f}")

    # Keep logic out of the channel mouths
    blockages = []
    edges = [core_y1] + [y for row in rows for y in (row[1], row[0])] + [core_y0]
    for upper, lower in zip(edges[0::2], edges[1::2]):
        blockages.append((west_x, lower, west_x + MOUTH_DEPTH, upper))
        blockages.append((array_x1 - MOUTH_DEPTH, lower, array_x1, upper))
    # Keep the channels for routing. The placer otherwise fills them with
    # the counters and the queue manager at full density, and every net of
    # those units must then leave along the channel. A read channel keeps a
    # band along each row's read edge, and a write channel is blocked whole.
    # Soft blockages stop global placement only, so repair and clock
    # buffers still land there. No fence is used, since the global placer
    # counts every blockage of the core inside a fence as well.
    for index, (upper, lower) in enumerate(zip(rows, rows[1:])):
        if index % 2 == 0:
            if upper[0] - lower[1] <= 2 * CAPTURE_BAND:
                fail(f"read channel of {upper[0] - lower[1]:.1f} um leaves no room between its capture bands")
            blockages.append((west_x, lower[1] + CAPTURE_BAND, array_x1, upper[0] - CAPTURE_BAND))
        else:
            blockages.append((west_x, lower[1], array_x1, upper[0]))
    blockages.append((west_x, rows[0][1], array_x1, core_y1))
    blockages.append((west_x, core_y0, array_x1, rows[3][0]))
    lines += ["", "# Soft blockages"]
    for x0, y0, x1, y1 in blockages:
        lines.append(f"[odb::dbBlockage_create $block [expr {{round({x0:.3f} * $dbu)}}] [expr {{round({y0:.3f} * $dbu)}}] "
                     f"[expr {{round({x1:.3f} * $dbu)}}] [expr {{round({y1:.3f} * $dbu)}}]] setSoft")

    # Place the pins by interface
    ports = sorted(design["ports"], key=natural_key)
    groups = {index: [] for index in range(len(PORT_GROUPS))}
    for port in ports:
        matches = [index for index, group in enumerate(PORT_GROUPS) if re.match(group[1], port)]
        if not matches:
            fail(f"port {port} belongs to no interface")
        groups[matches[0]].append(port)
    lines += ["", "# Pins"]
    for index, (edge, _, share) in enumerate(PORT_GROUPS):
        members = groups[index]
        if not members:
            continue
        if edge in ("west", "east"):
            start = core_y0 + share[0] * core_height
            end = core_y0 + share[1] * core_height
        elif edge == "north":
            start = tdm_x
            end = tdm_x + tdm_span
        else:
            centre = (die_x0 + die_x1) / 2
            start = centre - SOUTH_PIN_PITCH * len(members) / 2
            end = centre + SOUTH_PIN_PITCH * len(members) / 2
        step = (end - start) / len(members)
        for position, port in enumerate(members):
            along = start + (position + 0.5) * step
            x, y = {"west": (die_x0, along), "east": (die_x1, along),
                    "north": (along, die_y1), "south": (along, die_y0)}[edge]
            lines.append(f"place_pin -pin_name {{{port}}} -layer {PIN_LAYERS[edge]} -location {{{x:.3f} {y:.3f}}} "
                         "-force_to_die_boundary")
        print(f"floorplan: {len(members)} pins on the {edge} edge from {start:.1f} to {end:.1f} um")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
