# Floorplan and scan targets
import argparse
import re
import sys

import odb

UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.005
HALO_UM = 10.0
TRACK_PERIOD = 6.9
TOP_OFFSET = 1.5
TOP_TOLERANCE = 0.3
READ_CHANNEL_UM = (100.0, 150.0)
CHAINS = 8
PACKET_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
TDM_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
RESET_PORTS = ("rst_n", "axil_rst_n")
CAPTURE_UM = 50.0
SYNCHRONIZER_UM = 100.0
PORT_REGISTER_UM = 150.0
SYNCHRONIZERS = {"rst_n": "u_core_reset/stage_n", "axil_rst_n": "u_axil_reset/stage_n"}
PORT_GROUPS = ("s_axis_", "s_axil_", "tdm_", "rad_", "acm_")
CLOCK_RESET_TEST_PORTS = r"(clk|axil_clk|scan_en|test_mode|rst_n|axil_rst_n|scan_in\[\d+\]|scan_out\[\d+\])$"
SETTINGS = {
    "CORE_UTILIZATION": "48",
    "CORE_ASPECT_RATIO": "0.75",
    "MIN_ROUTING_LAYER": "met1",
    "MAX_ROUTING_LAYER": "met5",
}
EDGES = [
    ("west", r"s_axis_|s_axil_"),
    ("north", r"tdm_"),
    ("east", r"rad_|acm_"),
    ("south", r"(clk|axil_clk|rst_n|axil_rst_n|scan_en|test_mode|scan_in|scan_out)\b"),
]

failures = []


def check(condition, message):
    print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def read(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return database, database.getChip().getBlock()


def microns(value, database):
    return value / database.getTech().getDbUnitsPerMicron()


def is_flop(master):
    return any(term.getName() in ("CLK", "CLK_N") for term in master.getMTerms()) and \
        any(term.getName() in ("Q", "Q_N") for term in master.getMTerms())


def is_scan_flop(master):
    return is_flop(master) and any(term.getName() == "SCD" for term in master.getMTerms())


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getMTerm().getName() in ("Q", "Q_N") and iterm.getNet() is not None]


# Trace a net back through buffers, inverters and clock gates to an input port
def source_port(net, depth=0):
    if net is None or depth > 40:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        clock = [term for term in inputs if term.getMTerm().getName() == "CLK"]
        if clock:
            return source_port(clock[0].getNet(), depth + 1)
        if len(inputs) == 1:
            return source_port(inputs[0].getNet(), depth + 1)
    return None


# The output net of a buffer or inverter, None for any other cell
def buffer_output(inst):
    master = inst.getMaster()
    if master.isBlock() or is_flop(master):
        return None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1:
        return outputs[0].getNet()
    return None


# Shift inputs and output ports that nets reach through buffers
def shift_loads(nets):
    inputs, ports, seen, pending = [], [], set(), [(net, 0) for net in nets]
    while pending:
        net, depth = pending.pop()
        if net is None or net.getId() in seen or depth > 12:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                inputs.append(iterm)
            elif (following := buffer_output(iterm.getInst())) is not None:
                pending.append((following, depth + 1))
    return inputs, ports


# The input net of a buffer or inverter, None for any other cell
def buffer_input(inst):
    if buffer_output(inst) is None:
        return None
    return next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())


# Flops whose D pin a net reaches through at most the given number of buffers
def registers_on(net, buffers):
    if net is None:
        return []
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_flop(inst.getMaster()):
            if iterm.getMTerm().getName() == "D":
                found.append(inst)
        elif buffers > 0 and (following := buffer_output(inst)) is not None:
            found += registers_on(following, buffers - 1)
    return found


# The flop that drives a net through at most the given number of buffers
def register_driving(net, buffers):
    if net is None:
        return None
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_flop(inst.getMaster()):
            return inst
        if buffers > 0 and (preceding := buffer_input(inst)) is not None:
            return register_driving(preceding, buffers - 1)
    return None


# Whether an input port other than a clock, reset or test control reaches a
# register's data pin through logic alone; flow/pin_registers.tcl leaves such
# an output register where global placement put it
def fed_by_input_port(register, limit=20000):
    data = next((iterm for iterm in register.getITerms() if iterm.getMTerm().getName() == "D"), None)
    if data is None or data.getNet() is None:
        return False
    pending, seen = [data.getNet()], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if len(seen) > limit:
            raise RuntimeError(f"fan-in of {register.getName()} passes {limit} nets")
        if any(bterm.getIoType() == "INPUT" and not re.match(CLOCK_RESET_TEST_PORTS, bterm.getName())
               for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() or is_flop(inst.getMaster()) or inst.getMaster().isBlock():
                continue
            pending += [other.getNet() for other in inst.getITerms()
                        if other.isInputSignal() and other.getNet() is not None]
    return False


# Manhattan distance from a pin's centre to a cell's centre
def distance(database, pin, inst):
    box = inst.getBBox()
    across = abs(pin.xMin() + pin.xMax() - box.xMin() - box.xMax()) / 2
    along = abs(pin.yMin() + pin.yMax() - box.yMin() - box.yMax()) / 2
    return microns(across + along, database)


# Port names with each bus given once
def port_list(names):
    buses = {}
    for name in sorted(names):
        buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
    return ", ".join(bits[0] if len(bits) == 1 else f"{bus} ({len(bits)} bits)" for bus, bits in buses.items())


def pin_of(inst, name):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == name:
            return iterm
    return None


def check_settings(settings):
    for name, value in SETTINGS.items():
        check(settings.get(name) == value, f"setting {name} is {settings.get(name)!r}, wanted {value!r}")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        halo = float(settings.get(name) or 0)
        check(halo >= HALO_UM, f"setting {name} is {halo:g} um, wanted at least {HALO_UM:g}")


def check_outline(database, block, synth_block):
    die = block.getDieArea()
    core = block.getCoreArea()
    for label, box in (("die", die), ("core", core)):
        ratio = box.dx() / box.dy()
        check(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
              f"{label} {microns(box.dx(), database):.1f} x {microns(box.dy(), database):.1f} um is {ratio:.4f}:1, wanted 4:3")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in synth_block.getInsts())
    utilization = 100.0 * area / core.area()
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {utilization:.2f}% (cells and macros of the synthesized netlist over the core)")


def check_pins(database, block):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    misplaced = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = next((edge for edge, pattern in EDGES if re.match(pattern, name)), None)
        box = bterm.getBBox()
        found = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                 "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        placed = [side for side, touches in found.items() if touches]
        if edge is None or placed != [edge]:
            check(False, f"pin {name} on {placed or 'no edge'}, wanted {edge}")
            misplaced += 1
        elif edge == "south" and abs((box.xMin() + box.xMax()) / 2 - centre) > 0.15 * die.dx():
            check(False, f"pin {name} lies away from the centre of the south edge")
            misplaced += 1
    check(misplaced == 0, f"{misplaced} pins off their interface's edge")


def check_macros(database, block, halo_x, halo_y, legalized):
    packet = [inst for inst in block.getInsts() if inst.getMaster().getName() == PACKET_MACRO]
    tdm = [inst for inst in block.getInsts() if inst.getMaster().getName() == TDM_MACRO]
    check(len(packet) == 8 and len(tdm) == 2, f"{len(packet)} packet buffer and {len(tdm)} TDM macros")
    die_y0 = microns(block.getDieArea().yMin(), database)
    for inst in packet + tdm:
        top = microns(inst.getBBox().yMax(), database) - die_y0
        offset = (top - TOP_OFFSET) % TRACK_PERIOD
        offset = min(offset, TRACK_PERIOD - offset)
        check(offset <= TOP_TOLERANCE, f"{inst.getName()} top edge {top:.2f} um is {TOP_OFFSET} um above the track period")

    # Read ports face each other across a channel: R0 reads north, MX south
    for inst in packet:
        check(inst.getOrient() in ("R0", "MX"), f"{inst.getName()} orientation {inst.getOrient()}")
    facing = 0
    for lower in (inst for inst in packet if inst.getOrient() == "R0"):
        for upper in (inst for inst in packet if inst.getOrient() == "MX"):
            gap = microns(upper.getBBox().yMin() - lower.getBBox().yMax(), database)
            overlap = min(upper.getBBox().xMax(), lower.getBBox().xMax()) - max(upper.getBBox().xMin(), lower.getBBox().xMin())
            if READ_CHANNEL_UM[0] <= gap <= READ_CHANNEL_UM[1] and overlap > 0:
                facing += 1
    check(facing == 4, f"{facing} of 4 macro pairs read across a channel of {READ_CHANNEL_UM[0]:g} to {READ_CHANNEL_UM[1]:g} um")

    # TDM macros mirrored at the north edge, write pins up
    core = block.getCoreArea()
    for inst in tdm:
        north = microns(core.yMax() - inst.getBBox().yMax(), database)
        check(inst.getOrient() == "MX" and north <= 100.0,
              f"{inst.getName()} is {inst.getOrient()}, {north:.1f} um below the north edge")

    # No row, and in a legalized database no cell, inside a macro's halo
    units = database.getTech().getDbUnitsPerMicron()
    margin_x = int(round((halo_x - 0.5) * units))
    margin_y = int(round((halo_y - 0.5) * units))
    boxes = [inst.getBBox() for inst in packet + tdm]
    halo = f"{halo_x:g} x {halo_y:g}"

    def in_halo(box):
        return any(box.xMin() < macro.xMax() + margin_x and macro.xMin() - margin_x < box.xMax() and
                   box.yMin() < macro.yMax() + margin_y and macro.yMin() - margin_y < box.yMax() for macro in boxes)

    rows = sum(1 for row in block.getRows() if in_halo(row.getBBox()))
    check(rows == 0, f"{rows} rows within the {halo} um macro halo")
    if legalized:
        cells = sum(1 for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and inst.isPlaced() and in_halo(inst.getBBox()))
        check(cells == 0, f"{cells} cells within the {halo} um macro halo")


def check_capture(database, block):
    print("check_floorplan: tracing the SRAM read data to the capture registers")
    macros = [inst for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() in (PACKET_MACRO, TDM_MACRO)]
    reaches = []
    indirect = 0
    for macro in macros:
        pins = [iterm for iterm in macro.getITerms() if re.fullmatch(r"dout1\[\d+\]", iterm.getMTerm().getName())]
        macro_reaches = []
        for iterm in pins:
            name = f"{macro.getName()}/{iterm.getMTerm().getName()}"

            # Allow one buffer from repair between the pin and its register
            captures = registers_on(iterm.getNet(), 1)
            if not captures:
                indirect += 1
                captures = registers_on(iterm.getNet(), 3)
                check(False, f"{name} reaches {'its flop only through two or three buffers' if captures else 'no flop'}")
            macro_reaches += [(distance(database, iterm.getBBox(), capture), name) for capture in captures]
        worst = max(macro_reaches, default=(0.0, None))
        check(pins and macro_reaches and worst[0] <= CAPTURE_UM,
              f"{macro.getName()} {len(pins)} dout1 pins, farthest capture register {worst[0]:.1f} um")
        reaches += macro_reaches
    far = sum(1 for reach, _ in reaches if reach > CAPTURE_UM)
    worst = max(reaches, default=(0.0, None))
    check(len(macros) == 10 and reaches and far == 0 and indirect == 0,
          f"{len(reaches)} capture registers of {len(macros)} macros, {far} beyond {CAPTURE_UM:g} um, "
          f"worst {worst[0]:.1f} um at {worst[1]}, {indirect} pins behind more than one buffer or none")


def check_synchronizers(database, block):
    for port, prefix in SYNCHRONIZERS.items():
        bterm = block.findBTerm(port)
        stages = [inst for inst in block.getInsts() if inst.getName().startswith(prefix) and is_flop(inst.getMaster())]
        if bterm is None or len(stages) != 2:
            check(False, f"{len(stages)} flops named {prefix}* and {'a' if bterm else 'no'} port {port}, wanted 2 and one")
            continue
        for stage in stages:
            reach = distance(database, bterm.getBBox(), stage)
            check(reach <= SYNCHRONIZER_UM, f"{stage.getName()} {reach:.1f} um from pin {port}")


def check_port_registers(database, block):
    print("check_floorplan: tracing the ports to their registers")
    groups = {group: {"ports": 0, "reaches": [], "unregistered": []} for group in PORT_GROUPS + ("other",)}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or re.match(CLOCK_RESET_TEST_PORTS, name):
            continue
        group = groups[next((group for group in PORT_GROUPS if name.startswith(group)), "other")]
        group["ports"] += 1

        # Follow buffers and inverters only, three at most
        if bterm.getIoType() == "INPUT":
            registers = registers_on(bterm.getNet(), 3)
        else:
            registers = [register for register in [register_driving(bterm.getNet(), 3)] if register is not None]
            fed = [register for register in registers if fed_by_input_port(register)]
            for register in fed:
                print(f"check_floorplan: note {name} register {register.getName()} is fed from an input port, "
                      f"so it stands between its logic and the pin and is not checked")
            fed_names = {register.getName() for register in fed}
            registers = [register for register in registers if register.getName() not in fed_names]
        if not registers:
            group["unregistered"].append(name)
        group["reaches"] += [(distance(database, bterm.getBBox(), register), f"{name} to {register.getName()}")
                             for register in registers]

    for prefix, group in groups.items():
        if prefix == "other" and group["ports"] == 0:
            continue
        if not group["reaches"]:
            print(f"check_floorplan: note none of {group['ports']} {prefix}* ports reaches a register through buffers "
                  f"alone, so none is checked: {port_list(group['unregistered'])}")
            continue
        far = sum(1 for reach, _ in group["reaches"] if reach > PORT_REGISTER_UM)
        worst, where = max(group["reaches"])
        check(far == 0, f"{prefix}* {group['ports']} ports, {len(group['reaches'])} registers at them, "
                        f"{far} beyond {PORT_REGISTER_UM:g} um, worst {worst:.1f} um ({where})")
        if group["unregistered"]:
            print(f"check_floorplan: note {len(group['unregistered'])} {prefix}* ports reach no register through "
                  f"buffers alone: {port_list(group['unregistered'])}")


def check_scan(block, stitched):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst.getMaster())]
    check(flops and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops{': ' + ', '.join(plain[:5]) if plain else ''}")
    if not stitched:
        print("check_floorplan: note scan chains are not stitched in this database, so they are not checked")
        return
    visited = set()
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            check(False, f"scan chain {chain} has no ports")
            continue
        members = []
        nets = [scan_in.getNet()]
        ends = False
        while len(members) <= len(flops):
            following, ports = shift_loads(nets)
            if len(following) != 1:
                ends = not following and f"scan_out[{chain}]" in ports
                break
            members.append(following[0].getInst())
            visited.add(members[-1].getName())
            nets = output_nets(members[-1])
        clocks = {source_port(pin_of(inst, "CLK").getNet()) for inst in members if pin_of(inst, "CLK")}
        wanted = {"axil_clk"} if chain == 0 else {"clk"}
        check(ends and members, f"scan chain {chain} runs from scan_in to scan_out through {len(members)} flops")
        check(clocks == wanted, f"scan chain {chain} is clocked by {sorted(clocks, key=str)}, wanted {sorted(wanted)}")
        if members:
            last = members[-1]
            first_stage = any(source_port(pin.getNet()) in RESET_PORTS for pin in last.getITerms()
                              if pin.getMTerm().getName() in ("D", "RESET_B", "SET_B") and pin.getNet() is not None)
            check(not first_stage, f"scan chain {chain} ends on {last.getName()}, not a synchronizer's first stage")
    check(len(visited) == len(flops), f"{len(visited)} of {len(flops)} scan flops are on a chain")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets")
    parser.add_argument("--synth", required=True, help="the synthesized netlist's database")
    parser.add_argument("--floorplan", required=True, help="the database after floorplan initialization")
    parser.add_argument("--placed", required=True, help="the placed database")
    parser.add_argument("--settings", required=True, help="'NAME: value' lines of the flow's settings")
    parser.add_argument("--stitched", action="store_true", help="require stitched scan chains")
    parser.add_argument("--legalized", action="store_true", help="the placed database is legalized")
    args = parser.parse_args()

    settings = dict(line.split(": ", 1) if ": " in line else (line.rstrip(":"), "")
                    for line in args.settings.strip().splitlines())
    settings = {name.strip(): value.strip() for name, value in settings.items()}
    print(f"check_floorplan: settings {settings}")
    check_settings(settings)

    _, synth_block = read(args.synth)
    floorplan_database, floorplan_block = read(args.floorplan)
    check_outline(floorplan_database, floorplan_block, synth_block)

    placed_database, placed_block = read(args.placed)
    check_pins(placed_database, placed_block)
    check_macros(placed_database, placed_block, float(settings.get("MACRO_ROWS_HALO_X") or HALO_UM),
                 float(settings.get("MACRO_ROWS_HALO_Y") or HALO_UM), args.legalized)
    if args.legalized:
        check_capture(placed_database, placed_block)
        check_synchronizers(placed_database, placed_block)
        check_port_registers(placed_database, placed_block)
    else:
        print("check_floorplan: note the placed database is not legalized, so registers at the pins are not checked")
    check_scan(placed_block, args.stitched)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} targets missed")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
