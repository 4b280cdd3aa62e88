#!/usr/bin/env python3
"""Parasitics of the ECO's global-route stage: the release's extracted SPEF
for every net that keeps its wires, and the global router's estimate for
each net that lost them (the list that the stage writes). OpenROAD clears all
parasitics when it reads a SPEF, and its estimate replaces every extracted
value, so the two are joined here into one file that is read once.

The release file's name map stays; the estimated nets are written with their
names spelled out, which SPEF allows beside mapped names. The estimate's
capacitance and resistance are scaled to the extracted file's units, and the
script stops on a unit that it doesn't know, a listed net missing from the
estimate, or a line of an estimated net that it can't read."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco1_merge_spef: {message}")


def read_spef(path):
    """Header lines, name map {index: name}, port lines and nets
    [(name token, lines)]."""
    header, name_map, ports, nets = [], {}, [], []
    section = "header"
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                section = "nets"
                current = [line.split()[1], [line]]
                nets.append(current)
                continue
            if section == "nets":
                if current is None and line.strip():
                    fail(f"{path}: line outside a net: {line.rstrip()}")
                current[1].append(line)
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "header":
                header.append(line)
            elif not line.strip():
                continue
            elif section == "map":
                match = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
                if not match:
                    fail(f"{path}: unreadable name map line: {line.rstrip()}")
                name_map[match.group(1)] = match.group(2)
            else:
                ports.append(line)
    return header, name_map, ports, nets


def units(header):
    return {line.split()[0]: line.split()[1:] for line in header
            if line.split() and line.split()[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT")}


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--nets", required=True, help="nets without wires, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        unwired = {plain(line.strip()) for line in handle if line.strip()}

    header, name_map, ports, nets = read_spef(args.extracted)
    est_header, est_map, _, est_nets = read_spef(args.estimated)
    scale = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
    factors = {}
    for key in ("*C_UNIT", "*R_UNIT"):
        (ours, our_unit), (theirs, their_unit) = units(header)[key], units(est_header)[key]
        if our_unit not in scale or their_unit not in scale:
            fail(f"unknown unit in {key}: {our_unit} or {their_unit}")
        factors[key] = float(theirs) * scale[their_unit] / (float(ours) * scale[our_unit])

    def expand(token, table):
        if token.startswith("*") and token[1:].split(":")[0].isdigit():
            index, _, pin = token[1:].partition(":")
            if index not in table:
                fail(f"{token} not in the name map")
            return table[index] + (":" + pin if pin else "")
        return token

    token_pattern = re.compile(r"\*\d+(?::\S+)?")

    def convert(lines):
        """Names spelled out, capacitance and resistance in the extracted
        file's units."""
        converted = []
        section = None
        for line in lines:
            line = token_pattern.sub(lambda m: expand(m.group(0), est_map), line)
            fields = line.split()
            if not fields:
                converted.append(line)
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
            elif fields[0] == "*D_NET":
                if len(fields) != 3:
                    fail(f"unreadable net line: {line.rstrip()}")
                fields[2] = f"{float(fields[2]) * factors['*C_UNIT']:.6g}"
                line = " ".join(fields) + "\n"
            elif section in ("*CAP", "*RES"):
                if len(fields) not in (3, 4):
                    fail(f"unreadable {section} line: {line.rstrip()}")
                factor = factors["*C_UNIT" if section == "*CAP" else "*R_UNIT"]
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            converted.append(line)
        return converted

    estimated = {}
    for token, lines in est_nets:
        name = plain(expand(token, est_map))
        if name in unwired:
            estimated[name] = convert(lines)
    missing = unwired - set(estimated)
    if missing:
        fail(f"{len(missing)} listed nets have no estimate, for example {sorted(missing)[0]}")

    kept = replaced = 0
    with open(args.out, "w") as out:
        out.writelines(header)
        out.write("*NAME_MAP\n")
        for index, name in name_map.items():
            out.write(f"*{index} {name}\n")
        if ports:
            out.write("\n*PORTS\n")
            out.writelines(ports)
        out.write("\n")
        for token, lines in nets:
            if plain(expand(token, name_map)) in unwired:
                replaced += 1
                continue
            out.writelines(lines)
            kept += 1
        for lines in estimated.values():
            out.writelines(lines)
    print(f"eco1_merge_spef: {kept} extracted nets kept, {replaced} extracted nets replaced, "
          f"{len(estimated)} estimated nets written to {args.out}")


if __name__ == "__main__":
    main()
