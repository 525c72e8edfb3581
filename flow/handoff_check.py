#!/usr/bin/env python3
# Hand-off view read-back
import argparse
import os
import re
import shutil
import subprocess
import sys

DESIGN = "mistley_frm"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
LOAD_PF = 0.020
AXIL_PORTS = re.compile(r"^(s_axil_|scan_out\[0\]$)")
FUNCTIONAL_INPUTS = re.compile(r"^(s_axis_|s_axil_|tdm_|rad_ready|acm_req)")
RESETS = {"rst_n", "axil_rst_n"}

failures = []


def report(name, passed, detail):
    print(f"handoff_check: {'pass' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


# Run a Tcl script in OpenROAD or OpenSTA and return the lines it prints
def run_tool(tool, script, work, stem):
    path = os.path.join(work, f"{stem}.tcl")
    with open(path, "w") as out:
        out.write(script)
    command = ["openroad", "-no_init", "-threads", "1", "-exit", path] if tool == "openroad" \
        else ["sta", "-no_init", "-threads", "1", "-exit", path]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, f"{stem}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    text = result.stdout + result.stderr
    if result.returncode != 0 or "check: end" not in text:
        sys.exit(f"handoff_check: {stem} session failed, see {work}/{stem}.log")
    return text.splitlines()


# Read the port names and widths from the netlist's module header
def netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, int(high) if high else None, int(low) if low else None)
            elif line.startswith("endmodule") or re.match(r"\s*wire\b", line):
                break
    if not ports:
        sys.exit(f"handoff_check: no ports in {path}")
    return ports


def bits(ports, direction=None):
    names = []
    for name, (kind, high, low) in ports.items():
        if direction and kind != direction:
            continue
        if high is None:
            names.append(name)
        else:
            names += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    return names


def tool_lines(lines, tag):
    return [line.split(None, 1)[1] if " " in line else "" for line in lines if line.startswith(tag + " ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--platform", required=True, help="run-time SRAM views")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", choices=["drop-arc", "drop-pin"],
                        help="check a copy of the views with one clock arc or one LEF pin removed")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    views = args.views
    if args.fault:
        views = make_fault(args.views, args.work, args.fault)
    for name in [f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_supplies.v", f"{DESIGN}_ss.lib", f"{DESIGN}_ff.lib",
                 f"{DESIGN}.gds", f"{DESIGN}_ss.spef", f"{DESIGN}_tt.spef", f"{DESIGN}_ff.spef",
                 f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"]:
        path = os.path.join(views, name)
        present = os.path.isfile(path) and os.path.getsize(path) > 0
        report(f"file {name}", present, f"{os.path.getsize(path) if present else 0} bytes")
    if failures:
        sys.exit(f"handoff_check: FAIL, {len(failures)} checks failed")

    ports = netlist_ports(os.path.join(views, f"{DESIGN}.v"))
    port_bits = bits(ports)
    outputs = bits(ports, "output")
    inputs = bits(ports, "input")
    print(f"handoff_check: netlist header gives {len(inputs)} inputs and {len(outputs)} outputs", flush=True)

    platform_lef = os.path.join(args.flow_home, "platforms", "sky130hd", "lef")
    lefs = [os.path.join(platform_lef, "sky130_fd_sc_hd.tlef"), os.path.join(platform_lef, "sky130_fd_sc_hd_merged.lef")]
    lefs += [os.path.join(args.platform, f"{sram}.lef") for sram in SRAMS]

    # Read the database for its outline, pins and instances
    lines = run_tool("openroad", f"""read_db {args.odb}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts "db: die [format %.3f [expr {{double([$die dx]) / $dbu}}]] [format %.3f [expr {{double([$die dy]) / $dbu}}]]"
puts "db: instances [llength [$block getInsts]]"
foreach bterm [$block getBTerms] {{ puts "db: pin [$bterm getName]" }}
puts "check: end"
""", args.work, "database")
    die = tool_lines(lines, "db:")[0].split()[1:]
    database_pins = {line.split()[1] for line in tool_lines(lines, "db:") if line.startswith("pin ")}
    database_instances = int([line.split()[1] for line in tool_lines(lines, "db:") if line.startswith("instances")][0])

    # Read the abstract after the kit's technology and cell LEFs
    read_lefs = "\n".join(f"read_lef {lef}" for lef in lefs)
    lines = run_tool("openroad", f"""{read_lefs}
read_lef {os.path.join(views, DESIGN + '.lef')}
set master [[ord::get_db] findMaster {DESIGN}]
if {{$master eq "NULL"}} {{ error "no macro {DESIGN} in the abstract" }}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "lef: size [format %.3f [expr {{double([$master getWidth]) / $dbu}}]] [format %.3f [expr {{double([$master getHeight]) / $dbu}}]] class [$master getType]"
foreach mterm [$master getMTerms] {{ puts "lef: pin [$mterm getName] [$mterm getSigType]" }}
set layers {{}}
foreach box [$master getObstructions] {{ lappend layers [[$box getTechLayer] getName] }}
puts "lef: obstructions [lsort -unique $layers]"
puts "check: end"
""", args.work, "abstract")
    found = tool_lines(lines, "lef:")
    size = found[0].split()[1:3]
    lef_pins = {line.split()[1]: line.split()[2] for line in found if line.startswith("pin ")}
    obstructions = [line.split(None, 1)[1] for line in found if line.startswith("obstructions")][0]
    report("abstract outline", size == die, f"{size[0]} x {size[1]} um, database {die[0]} x {die[1]} um")
    signal_pins = {name for name, kind in lef_pins.items() if kind not in ("POWER", "GROUND")}
    supply_pins = sorted(name for name, kind in lef_pins.items() if kind in ("POWER", "GROUND"))
    missing = sorted((database_pins - set(lef_pins)) | (set(port_bits) - signal_pins))
    report("abstract pins", not missing and signal_pins == set(port_bits),
           f"{len(signal_pins)} signal pins, supplies {' '.join(supply_pins)}"
           + (f", missing {' '.join(missing[:8])}" if missing else ""))
    report("abstract obstructions", all(f"met{index}" in obstructions.split() for index in range(1, 6)),
           obstructions.strip("{}"))

    # Link each netlist against the kit's and the SRAMs' LEFs
    for name in [f"{DESIGN}.v", f"{DESIGN}_supplies.v"]:
        lines = run_tool("openroad", f"""{read_lefs}
read_verilog {os.path.join(views, name)}
link_design {DESIGN}
set block [ord::get_db_block]
puts "netlist: instances [llength [$block getInsts]] pins [llength [$block getBTerms]]"
set constant {{}}
foreach bterm [$block getBTerms] {{
    if {{[$bterm getIoType] ne "OUTPUT"}} continue
    set net [$bterm getNet]
    for {{set depth 0}} {{$depth < 4 && $net ne "NULL"}} {{incr depth}} {{
        set driver NULL
        foreach iterm [$net getITerms] {{
            if {{[$iterm isOutputSignal]}} {{ set driver [$iterm getInst] }}
        }}
        if {{$driver eq "NULL"}} break
        set master [[$driver getMaster] getName]
        if {{[string match "*__conb_*" $master]}} {{
            lappend constant [$bterm getName]
            break
        }}
        if {{![regexp {{__(buf|clkbuf)_}} $master]}} break
        set net [[$driver findITerm A] getNet]
    }}
}}
puts "netlist: constant [join [lsort $constant] " "]"
set unconnected {{}}
foreach bterm [$block getBTerms] {{
    if {{[$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])}} {{
        lappend unconnected [$bterm getName]
    }}
}}
puts "netlist: unconnected [join [lsort -dictionary $unconnected] " "]"
puts "check: end"
""", args.work, name.replace(".", "_"))
        found = tool_lines(lines, "netlist:")
        instances, pins = int(found[0].split()[1]), int(found[0].split()[3])
        if name.endswith("_supplies.v"):
            report(f"netlist {name}", instances == database_instances and pins == len(port_bits) + len(supply_pins),
                   f"{instances} instances (database {database_instances}), {pins} pins")
        else:
            constant_outputs = found[1].split()[1:]
            unconnected_inputs = found[2].split()[1:]
            report(f"netlist {name}", 0 < instances <= database_instances and pins == len(port_bits),
                   f"{instances} instances without physical-only cells, {pins} pins, "
                   f"outputs tied constant: {' '.join(constant_outputs) or 'none'}, "
                   f"inputs that reach nothing: {' '.join(unconnected_inputs) or 'none'}")

    # Read each timing model in OpenSTA inside a wrapper, and time its arcs
    wrapper = os.path.join(args.work, "wrapper.v")
    with open(wrapper, "w") as out:
        out.write(f"module {DESIGN}_wrapper ({', '.join(ports)});\n")
        for name, (direction, high, low) in ports.items():
            width = f"[{high}:{low}] " if high is not None else ""
            out.write(f"  {direction} {width}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in ports)
        out.write(f"  {DESIGN} block ({connections});\nendmodule\n")
    for corner in ["ss", "ff"]:
        check_model(args, views, corner, wrapper, outputs, inputs, constant_outputs, unconnected_inputs)

    if failures:
        print(f"handoff_check: FAIL, {len(failures)} checks failed: {', '.join(failures)}")
        sys.exit(1)
    print("handoff_check: PASS")


# Time every clock arc of a model at the specification's output load
def check_model(args, views, corner, wrapper, outputs, inputs, constant_outputs, unconnected_inputs):
    liberty = os.path.join(views, f"{DESIGN}_{corner}.lib")
    period = args.period
    lines = run_tool("sta", f"""read_liberty {liberty}
read_verilog {wrapper}
link_design {DESIGN}_wrapper
create_clock -name clk -period {period} [get_ports clk]
create_clock -name axil_clk -period {2 * period} [get_ports axil_clk]
set_load {LOAD_PF} [all_outputs]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_propagated_clock [all_clocks]
puts "model: library [get_name [get_libs *]] cell [get_property [get_cells block] ref_name]"
foreach port [get_ports * -filter "direction==output"] {{
    foreach side {{max min}} {{
        set path [find_timing_paths -to $port -path_delay $side -unconstrained]
        if {{$path eq "" || $path eq "NULL"}} {{
            puts "model: output [get_full_name $port] $side none"
        }} else {{
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            set clock [get_property $path startpoint_clock]
            set clock [expr {{$clock in {{"" NULL}} ? "none" : [get_name $clock]}}]
            puts "model: output [get_full_name $port] $side $arrival $clock"
        }}
    }}
}}
foreach port [get_ports * -filter "direction==input"] {{
    foreach side {{max min}} {{
        set path [find_timing_paths -from $port -path_delay $side]
        puts "model: input [get_full_name $port] $side [expr {{$path in {{"" NULL}} ? "none" : "checked"}}]"
    }}
}}
puts "check: end"
""", args.work, f"model_{corner}")
    found = tool_lines(lines, "model:")
    report(f"model {corner} reads", found and f"cell {DESIGN}" in found[0], found[0] if found else "nothing read")
    arrivals = {}
    for line in found:
        fields = line.split()
        if fields[0] == "output":
            arrivals[(fields[1], fields[2])] = None if fields[3] == "none" else (float(fields[3]), fields[4])
    bad = []
    delays = {"clk": [], "axil_clk": []}
    for port in outputs:
        if port in constant_outputs:
            continue
        clock = "axil_clk" if AXIL_PORTS.match(port) else "clk"
        limit = period * (2 if clock == "axil_clk" else 1)
        for side in ["max", "min"]:
            arrival = arrivals.get((port, side))
            if arrival is None or arrival[1] != clock or not 0 < arrival[0] < limit:
                bad.append(f"{port} {side} {arrival}")
            else:
                delays[clock].append(arrival[0])
    spans = ", ".join(f"{clock} {min(values):.3f} to {max(values):.3f} ns" for clock, values in delays.items() if values)
    report(f"model {corner} clock to output", not bad and all(delays.values()),
           f"{len(outputs) - len(constant_outputs)} outputs at {LOAD_PF * 1000:.0f} fF, {spans}" if not bad
           else f"{len(bad)} arcs missing or outside one period: " + "; ".join(bad[:6]))
    checked = {(line.split()[1], line.split()[2]) for line in found
               if line.startswith("input ") and line.split()[3] == "checked"}
    unchecked = [port for port in inputs if FUNCTIONAL_INPUTS.match(port) and port not in unconnected_inputs
                 and not ((port, "max") in checked and (port, "min") in checked)]
    unchecked += [f"{port} setup" for port in RESETS if (port, "max") not in checked]
    report(f"model {corner} input checks", not unchecked,
           f"setup and hold on every functional input that reaches a register, setup on both resets" if not unchecked
           else f"missing on {' '.join(unchecked[:8])}")


# Copy the views with one clock arc or one pin taken out
def make_fault(source, work, fault):
    target = os.path.join(work, "faulty_views")
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        if name.endswith((".lib", ".lef", ".v")):
            shutil.copy(os.path.join(source, name), target)
        elif not os.path.exists(os.path.join(target, name)):
            os.symlink(os.path.join(source, name), os.path.join(target, name))
    if fault == "drop-arc":
        path = os.path.join(target, f"{DESIGN}_ss.lib")
        text = open(path).read()
        text, count = re.subn(r'(pin\("rad_data\[0\]"\) \{.*?)\n      timing\(\) \{.*?\n      \}', r"\1", text,
                              count=1, flags=re.S)
    else:
        path = os.path.join(target, f"{DESIGN}.lef")
        text = open(path).read()
        text, count = re.subn(r"\n  PIN rad_ready\n.*?\n  END rad_ready", "", text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"handoff_check: fault {fault} found nothing to remove in {path}")
    with open(path, "w") as out:
        out.write(text)
    print(f"handoff_check: fault {fault} in {path}", flush=True)
    return target


if __name__ == "__main__":
    main()
