#!/usr/bin/env python3
"""Checks that the hand-off views of each level agree with each other and with the routed timing."""
import argparse
import bisect
import hashlib
import json
import os
import re
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
GDS_TOLERANCE_UM = 0.001
TIMED_PORTS = 6
STA_TIMEOUT_S = 1800
KLAYOUT_TIMEOUT_S = 600

# The reference session reads the same netlist, SPEF and SDC as the model's,
# and drops set_driving_cell and the derates as the model does, so that the
# clock port is ideal in both. A lumped table cannot show a load behind a long
# resistive wire (1 to 2% on the top's code pins), and a model's arc from a
# weak driver came out up to 4.4% over. 5% holds that spread and still
# catches a model with the clock port's BUFx4 in its arcs (about 50 ps, 15%
# at SS) or one of the wrong corner (25% from SS to TT).
TIMING_TOLERANCE_PCT = 5.0

STA_SCRIPT = r"""
proc fatal {message} {
  puts "views-sta: error $message"
  exit 1
}
foreach lib $libs {
  if {[catch {read_liberty $lib} error]} { fatal "$lib: $error" }
}
if {[catch {read_verilog $netlist} error]} { fatal "$netlist: $error" }
if {[catch {link_design $design} error]} { fatal "link: $error" }
if {[catch {read_spef $spef} error]} { fatal "$spef: $error" }

# the models are written with no driving cell on the boundary
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}

# every SDC warning is fatal, so that a name matching nothing is a miss
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} { fatal "$sdc: $error" }
foreach line [split $messages \n] {
  if {[string match {*WARNING*} $line]} { fatal "$sdc: $line" }
}

# the models carry no derate, which their user applies as to any cell
unset_timing_derate

foreach port [get_ports *] {
  puts "views-sta: port [get_full_name $port] [get_property $port direction]"
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts "views-sta: clock [get_name $clock] [get_full_name $source]"
  }
}
foreach port $timed {
  foreach edge {rise fall} {
    report_checks -${edge}_to [get_ports $port] -path_delay max -format json -digits 4 \
      > $work/$port_file($port)_$edge.json
  }
}
puts "views-sta: done"
"""

KLAYOUT_SCRIPT = r"""
import json
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
box = tops[0].dbbox() if tops else None
print(json.dumps({"tops": [cell.name for cell in tops], "dbu": layout.dbu,
                  "box": [box.left, box.bottom, box.right, box.top] if box else None}))
"""


class Miss(Exception):
    pass


class Broken(Exception):
    pass


def report(level, check, verdict, detail=""):
    print(f"check-views: {level} {check} {verdict}{' ' + detail if detail else ''}", flush=True)


def run(command, log_path, timeout, cwd=ROOT):
    with open(log_path, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        except FileNotFoundError:
            raise Broken(f"{command[0]} is not installed")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise Broken(f"{command[0]} ran over {timeout} s, see {log_path}")
    with open(log_path) as handle:
        text = handle.read()
    if code != 0:
        raise Broken(f"{command[0]} exited with {code}, see {log_path}")
    return text


def need(path):
    if not os.path.isfile(path):
        raise Broken(f"no file {path}")
    return path


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


# views as read

def read_manifest(path):
    header, files = {}, {}
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    blank = lines.index("") if "" in lines else len(lines)
    for line in lines[:blank]:
        key, _, value = line.partition(" ")
        header[key] = value
    for line in lines[blank + 1:]:
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            raise Broken(f"{path}: unparsed line '{line}'")
        files[match.group(2)] = match.group(1)
    return header, files


def read_lef(path):
    macro, pins = None, {}
    size = origin = None
    pin = None
    depth = []
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                origin = (0.0, 0.0)
                depth = ["MACRO"]
            elif macro is None:
                continue
            elif words[0] in ("PORT", "OBS"):
                depth.append(words[0])
            elif words[0] == "PIN" and depth == ["MACRO"]:
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
                depth.append("PIN")
            elif words[0] == "END":
                if len(words) == 1 and depth[-1] in ("PORT", "OBS"):
                    depth.pop()
                elif len(words) > 1 and depth[-1] == "PIN" and words[1] == pin:
                    depth.pop()
                    pin = None
                elif len(words) > 1 and words[1] == macro:
                    break
            elif depth == ["MACRO"] and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif depth == ["MACRO"] and words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif depth == ["MACRO", "PIN"] and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif depth == ["MACRO", "PIN"] and words[0] == "USE":
                pins[pin]["use"] = words[1]
    if macro is None or size is None or not pins:
        raise Broken(f"{path}: no MACRO with a SIZE and pins")
    return {"macro": macro, "size": size, "origin": origin, "pins": pins}


def read_ports(path, design):
    ports = {}
    started = False
    with open(need(path)) as handle:
        for line in handle:
            if not started:
                started = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                for bit in expand(name.lstrip("\\"), msb, lsb):
                    ports[bit] = direction
            elif re.match(r"\s*(wire|reg|supply[01])\b", line) or (ports and re.match(r"\s*\w+\s+\S+\s*\(", line)):
                break
    if not started or not ports:
        raise Broken(f"{path}: no ports of module {design}")
    return ports


def read_liberty(path):
    text = open(need(path)).read().replace("\\\n", " ")
    units = {"time_unit": None}
    cells = {}
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        group = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        complex_attr = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;?', line)
        simple_attr = re.fullmatch(r'(\w+)\s*:\s*"?(.*?)"?\s*;?', line)
        if group:
            kind, name = group.groups()
            stack.append([kind, name, {}])
            if kind == "cell":
                cells[name] = {}
            elif kind == "pin" and len(stack) >= 2 and any(frame[0] == "cell" for frame in stack):
                cell = next(frame[1] for frame in stack if frame[0] == "cell")
                cells[cell][name] = {"direction": None, "clock": False, "capacitance": 0.0, "arcs": []}
        elif line == "}":
            if not stack:
                raise Broken(f"{path}:{number}: unbalanced brace")
            kind, name, attributes = stack.pop()
            if kind in ("cell_rise", "cell_fall") and stack and stack[-1][0] == "timing":
                stack[-1][2][kind] = attributes
            elif kind == "timing" and stack and stack[-1][0] == "pin":
                cell = next(frame[1] for frame in stack if frame[0] == "cell")
                cells[cell][stack[-1][1]]["arcs"].append(attributes)
        elif complex_attr and stack:
            key, value = complex_attr.groups()
            if key in ("index_1", "values"):
                try:
                    value = [float(item) for item in re.split(r"[\s,]+", value.replace('"', " ")) if item]
                except ValueError:
                    raise Broken(f"{path}:{number}: unparsed table '{line}'")
            stack[-1][2][key] = value
        elif simple_attr and stack:
            key, value = simple_attr.groups()
            frame = stack[-1]
            frame[2][key] = value
            if key == "time_unit":
                units["time_unit"] = value
            if frame[0] == "pin" and any(item[0] == "cell" for item in stack):
                cell = next(item[1] for item in stack if item[0] == "cell")
                if key == "direction":
                    cells[cell][frame[1]]["direction"] = value
                elif key == "clock":
                    cells[cell][frame[1]]["clock"] = value == "true"
                elif key == "capacitance":
                    cells[cell][frame[1]]["capacitance"] = float(value)
        else:
            raise Broken(f"{path}:{number}: unparsed line '{line}'")
    if stack:
        raise Broken(f"{path}: unclosed group {stack[-1][0]}")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(units["time_unit"])
    if scale is None:
        raise Broken(f"{path}: time unit {units['time_unit']} not read")
    return cells, scale


def read_sdc_names(path):
    clocks, patterns, outside = {}, [], []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0]
            if re.match(r"\s*source\b", code) or "mean_arrival" in code:
                outside.append(f"line {number}")
            if "create_clock" in code:
                match = re.search(r"create_clock\s+-name\s+(\S+)\s.*\[get_ports\s+\{?([^\]}]+)\}?\]", code)
                if not match:
                    raise Broken(f"{path}:{number}: unparsed create_clock")
                clocks[match.group(1)] = match.group(2).strip()
            for found in re.finditer(r"\[get_ports\s+(\{[^}]*\}|\"[^\"]*\"|[^\]\s]+)\]", code):
                body = found.group(1).strip('{}"').replace("\\[", "[").replace("\\]", "]")
                patterns.extend(re.sub(r"\$\w+", "*", word) for word in body.split())
    return clocks, patterns, outside


def matches(pattern, names):
    expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                    for char in pattern) + r"\Z")
    return any(expression.match(name) for name in names)


# checks

def check_manifest(level, folder):
    header, files = read_manifest(os.path.join(folder, "manifest.txt"))
    problems = []
    for key in ("design", "commit", "dirty", "build", "date", "parasitics"):
        if key not in header:
            problems.append(f"no {key}")
    if header.get("design") != level:
        problems.append(f"design {header.get('design')}")
    if not re.fullmatch(r"[0-9a-f]{40}", header.get("commit", "")):
        problems.append(f"commit '{header.get('commit')}'")
    if header.get("dirty") not in ("yes", "no"):
        problems.append(f"dirty '{header.get('dirty')}'")
    expected = {f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_physical.v"}
    expected |= {f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")}
    expected |= {f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS}
    present = set(os.listdir(folder)) - {"manifest.txt"}
    for name in sorted(expected - set(files)):
        problems.append(f"{name} not listed")
    for name in sorted(present - set(files)):
        problems.append(f"{name} in the folder but not listed")
    for name, digest in sorted(files.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name} listed but missing")
            continue
        sha = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            problems.append(f"{name} sha256 differs from the manifest")
    if problems:
        raise Miss("; ".join(problems))
    return f"{len(files)} files, commit {header['commit'][:12]}{' dirty' if header['dirty'] == 'yes' else ''}"


def check_lef_netlist(level, folder):
    lef = read_lef(os.path.join(folder, f"{level}.lef"))
    logical = read_ports(os.path.join(folder, f"{level}.v"), level)
    physical = read_ports(os.path.join(folder, f"{level}_physical.v"), level)
    problems = []
    if lef["macro"] != level:
        problems.append(f"MACRO {lef['macro']}")
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = set(lef["pins"]) - set(signal_pins)
    for name in sorted(set(signal_pins) - set(logical)):
        problems.append(f"LEF pin {name} is no netlist port")
    for name in sorted(set(logical) - set(signal_pins)):
        problems.append(f"netlist port {name} is no LEF pin")
    for name in sorted(set(signal_pins) & set(logical)):
        if signal_pins[name]["direction"] != logical[name]:
            problems.append(f"{name} {signal_pins[name]['direction']} in the LEF, {logical[name]} in the netlist")
    for name in sorted(set(logical) ^ (set(physical) - supply_pins)):
        problems.append(f"port {name} in one netlist only")
    for name in sorted(supply_pins ^ (set(physical) - set(logical))):
        problems.append(f"supply {name} not in both the LEF and the physical netlist")
    if problems:
        raise Miss(f"{len(problems)}: " + "; ".join(problems[:8]))
    return f"{len(signal_pins)} signal pins, {len(supply_pins)} supply pins"


def check_liberty_sdc(level, folder, ports):
    problems = []
    netlist = read_ports(os.path.join(folder, f"{level}.v"), level)
    physical = read_ports(os.path.join(folder, f"{level}_physical.v"), level)
    lef = read_lef(os.path.join(folder, f"{level}.lef"))
    # write_timing_model gives the supplies as plain input pins with no arcs,
    # so they are held to the LEF's supply pins and the physical netlist
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for corner in CORNERS:
        cells, _ = read_liberty(os.path.join(folder, f"{level}_{corner}.lib"))
        if list(cells) != [level]:
            problems.append(f"{corner} cells {list(cells)}")
            continue
        pins = cells[level]
        for name in sorted(set(pins) & supplies):
            if pins[name]["arcs"] or name not in physical:
                problems.append(f"{corner} supply {name} has arcs or is no port of the physical netlist")
            del pins[name]
        for name in sorted(set(pins) - set(netlist)):
            problems.append(f"{corner} Liberty pin {name} is no port of the design")
        for name in sorted(set(netlist) - set(pins)):
            problems.append(f"{corner} design port {name} is no Liberty pin")
        for name in sorted(set(pins) & set(netlist)):
            if pins[name]["direction"] != netlist[name]:
                problems.append(f"{corner} {name} {pins[name]['direction']} in the Liberty, {netlist[name]} in the netlist")
        for mode in MODES:
            clocks, patterns, outside = read_sdc_names(os.path.join(folder, f"{level}_{mode}_{corner}.sdc"))
            if outside:
                problems.append(f"{mode} {corner} SDC reaches outside itself at {', '.join(outside)}")
            if not clocks:
                problems.append(f"{mode} {corner} SDC creates no clock")
            for clock, source in sorted(clocks.items()):
                if not pins.get(source, {}).get("clock"):
                    problems.append(f"{mode} {corner} clock {clock} on {source}, no clock pin in the Liberty")
            for pattern in patterns:
                if not matches(pattern, pins):
                    problems.append(f"{mode} {corner} get_ports {pattern} matches no Liberty pin")
    for corner, found in ports.items():
        for name in sorted(set(found) ^ set(netlist)):
            problems.append(f"{corner} port {name} in one of the timer's design and the netlist only")
    if problems:
        raise Miss(f"{len(problems)}: " + "; ".join(problems[:8]))
    clocks, _, _ = read_sdc_names(os.path.join(folder, f"{level}_func_ss.sdc"))
    return f"{len(netlist)} signal pins at {len(CORNERS)} corners, clocks {' '.join(sorted(clocks))} in {len(MODES)} modes"


def check_gds_lef(level, folder, work):
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise Broken("PYTHON_EXE is not set, so klayout can't be read")
    lef = read_lef(os.path.join(folder, f"{level}.lef"))
    output = run([python, "-c", KLAYOUT_SCRIPT, need(os.path.join(folder, f"{level}.gds"))],
                 os.path.join(work, f"{level}_gds.log"), KLAYOUT_TIMEOUT_S)
    lines = [line for line in output.splitlines() if line.startswith("{")]
    if len(lines) != 1:
        raise Broken(f"no answer from klayout, see {work}/{level}_gds.log")
    gds = json.loads(lines[0])
    problems = []
    if gds["tops"] != [level]:
        problems.append(f"top cells {gds['tops']}, MACRO {lef['macro']}")
    if gds["box"] is None:
        raise Miss("GDS top cell is empty")
    left, bottom, right, top = gds["box"]
    expected = (-lef["origin"][0], -lef["origin"][1],
                lef["size"][0] - lef["origin"][0], lef["size"][1] - lef["origin"][1])
    for label, got, want in zip(("left", "bottom", "right", "top"), (left, bottom, right, top), expected):
        if abs(got - want) > GDS_TOLERANCE_UM:
            problems.append(f"{label} {got:.4f} um, LEF {want:.4f} um")
    if problems:
        raise Miss("; ".join(problems))
    return f"{level} {right - left:.3f} by {top - bottom:.3f} um, within {GDS_TOLERANCE_UM * 1000:.0f} nm"


def timed_ports(pins):
    outputs = sorted(name for name, pin in pins.items()
                     if pin["direction"] == "output" and any(arc.get("timing_type") == "rising_edge" for arc in pin["arcs"]))
    if not outputs:
        raise Broken("no output with a clock-to-output arc in the Liberty")
    count = min(TIMED_PORTS, len(outputs))
    return [outputs[index * len(outputs) // count] for index in range(count)]


def lookup(table, load):
    index, values = table["index_1"], table["values"]
    if len(index) != len(values) or len(index) < 2:
        raise Broken("a one-dimensional load table was expected")
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def sta_session(level, folder, corner, kit, partition, ports, work, threads):
    corner_upper = corner.upper()
    libraries = []
    for vt in ("L", "R", "SL"):
        for group in ("AO_{}VT_{}_nldm_211120.lib.gz", "INVBUF_{}VT_{}_nldm_220122.lib.gz",
                      "OA_{}VT_{}_nldm_211120.lib.gz", "SIMPLE_{}VT_{}_nldm_211120.lib.gz",
                      "SEQ_{}VT_{}_nldm_220123.lib"):
            libraries.append(need(os.path.join(kit, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt, corner_upper))))
    libraries.append(need(os.path.join(kit, "lib", "NLDM", "fakeram_256x64.lib")))
    if partition:
        libraries.append(need(os.path.join(partition, f"{os.path.basename(partition)}_{corner}.lib")))
    session = os.path.join(work, f"{level}_{corner}")
    os.makedirs(session, exist_ok=True)
    files = {port: re.sub(r"\W", "_", port) for port in ports}
    script = os.path.join(session, "sta.tcl")
    with open(script, "w") as handle:
        handle.write(f"set design {level}\n")
        handle.write(f"set libs {{{' '.join(os.path.abspath(lib) for lib in libraries)}}}\n")
        handle.write(f"set netlist {os.path.abspath(need(os.path.join(folder, level + '.v')))}\n")
        handle.write(f"set spef {os.path.abspath(need(os.path.join(folder, f'{level}_{corner}.spef')))}\n")
        handle.write(f"set sdc {os.path.abspath(need(os.path.join(folder, f'{level}_func_{corner}.sdc')))}\n")
        handle.write(f"set work {session}\n")
        handle.write("set timed {" + " ".join("{" + port + "}" for port in ports) + "}\n")
        handle.write("array set port_file {" + " ".join(f"{{{port}}} {name}" for port, name in files.items()) + "}\n")
        handle.write(STA_SCRIPT)
    log_path = os.path.join(session, "sta.log")
    text = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script], log_path, STA_TIMEOUT_S)
    if "views-sta: error" in text or "views-sta: done" not in text:
        error = next((line for line in text.splitlines() if "views-sta: error" in line), "no closing line")
        raise Broken(f"sta at {corner}: {error}, see {log_path}")
    found_ports = {}
    for line in text.splitlines():
        match = re.match(r"views-sta: port (\S+) (\S+)", line)
        if match:
            found_ports[match.group(1)] = match.group(2)
    arrivals = {}
    for port, name in files.items():
        for edge in ("rise", "fall"):
            arrivals[port, edge] = read_path(os.path.join(session, f"{name}_{edge}.json"), port)
    return found_ports, arrivals


def read_path(path, port):
    try:
        with open(path) as handle:
            checks = json.load(handle).get("checks", [])
    except (OSError, ValueError) as error:
        raise Broken(f"{path}: {error}")
    if not checks:
        raise Broken(f"{path}: no path to {port}")
    clock_path = checks[0].get("source_clock_path", [])
    end_points = [point for point in checks[0].get("source_path", []) if point.get("pin") == port]
    if not clock_path or not end_points:
        raise Broken(f"{path}: the path to {port} has no clock path or no end point")
    return {"clock_port": clock_path[0]["pin"], "clock_arrival_s": clock_path[0]["arrival"],
            "arrival_s": end_points[-1]["arrival"]}


def output_load(path):
    with open(need(path)) as handle:
        found = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", handle.read(), re.MULTILINE)
    if len(found) != 1:
        raise Broken(f"{path}: no single set_load on all outputs")
    return float(found[0])


def check_timing(pins, scale, arrivals, load_ff):
    problems, rows = [], []
    for (port, edge), path in sorted(arrivals.items()):
        arcs = [arc for arc in pins[port]["arcs"]
                if arc.get("timing_type") == "rising_edge" and arc.get("related_pin") == path["clock_port"]]
        if not arcs or f"cell_{edge}" not in arcs[0]:
            problems.append(f"{port} has no {edge} arc from {path['clock_port']} in the Liberty")
            continue
        # a timer reads the table at the pin's own wire capacitance plus the load
        model = lookup(arcs[0][f"cell_{edge}"], load_ff + pins[port]["capacitance"]) * scale
        reference = (path["arrival_s"] - path["clock_arrival_s"]) * 1e12
        rows.append(f"{port} {edge} {model:.1f}/{reference:.1f}")
        if abs(model - reference) > reference * TIMING_TOLERANCE_PCT / 100:
            problems.append(f"{port} {edge} Liberty {model:.1f} ps, routed {reference:.1f} ps")
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with one folder of views a level")
    parser.add_argument("--kit", required=True, help="the kit's run-time copy")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--partition", default="denc_shard", help="level whose Liberty the others instantiate")
    parser.add_argument("--skip-timing", action="store_true", help="leave out the timer, and its port list")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    misses = broken = 0
    for level in args.levels:
        folder = os.path.join(args.views, level)
        partition = os.path.join(args.views, args.partition) if level != args.partition else None

        ports, arrivals = {}, {}
        if args.skip_timing:
            report(level, "timing", "SKIPPED", "by --skip-timing, the Liberty's port list goes unchecked against the timer")
        else:
            try:
                cells, scale = read_liberty(os.path.join(folder, f"{level}_ss.lib"))
                chosen = timed_ports(cells.get(level, {}))
                for corner in CORNERS:
                    ports[corner], arrivals[corner] = sta_session(level, folder, corner, args.kit, partition, chosen,
                                                                  args.work, args.threads)
            except Broken as error:
                report(level, "timing", "ERROR", str(error))
                broken += 1
                ports, arrivals = {}, {}

        checks = [("manifest", lambda: check_manifest(level, folder)),
                  ("lef-netlist", lambda: check_lef_netlist(level, folder)),
                  ("liberty-sdc", lambda: check_liberty_sdc(level, folder, ports)),
                  ("gds-lef", lambda: check_gds_lef(level, folder, args.work))]
        for name, check in checks:
            try:
                report(level, name, "PASS", check())
            except Miss as error:
                report(level, name, "MISS", str(error))
                misses += 1
            except Broken as error:
                report(level, name, "ERROR", str(error))
                broken += 1

        for corner, found in arrivals.items():
            try:
                cells, scale = read_liberty(os.path.join(folder, f"{level}_{corner}.lib"))
                load = output_load(os.path.join(folder, f"{level}_func_{corner}.sdc"))
                problems, rows = check_timing(cells[level], scale, found, load)
            except (Broken, KeyError) as error:
                report(level, f"timing-{corner}", "ERROR", str(error))
                broken += 1
                continue
            detail = f"Liberty/routed ps at {load:g} fF, tolerance {TIMING_TOLERANCE_PCT:g}%: " + ", ".join(rows)
            if problems:
                report(level, f"timing-{corner}", "MISS", "; ".join(problems) + " | " + detail)
                misses += 1
            else:
                report(level, f"timing-{corner}", "PASS", detail)

    if broken:
        print(f"check-views: ERROR, {broken} checks could not run, {misses} missed")
        sys.exit(2)
    if misses:
        print(f"check-views: MISS, {misses} checks missed")
        sys.exit(1)
    print(f"check-views: PASS, {' '.join(args.levels)}")


if __name__ == "__main__":
    # a crash exits 2 like any check that could not run, never 1 like a miss
    try:
        main()
    except Exception as error:
        print(f"check-views: ERROR, {type(error).__name__}: {error}")
        sys.exit(2)
