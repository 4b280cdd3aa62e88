#!/usr/bin/env python3
"""Finds the request crossbar's registers in the release netlist by simulation.

Synthesis names the flops after their neighbouring nets, so the RTL register
names are gone. The release RTL and the netlist's crossbar module run side by
side in yosys on the same random inputs, and each register bit of the RTL is
matched to the flop whose output trace equals it or its complement. A flop
whose QN equals the RTL value stores the inverted value, so its D pin carries
the inverted next state.
"""
import argparse
import os
import re
import subprocess
import sys

MODULE = r"\denc_request_xbar$springbok_denc.u_request_xbar"
INSTANCE = "u_request_xbar"
CYCLES = 400

# register, RTL signal, width of a bit index, bits
REGISTERS = [
    ("target[{l}][{s}]", "rtl.target", lambda l, s: l * 8 + s, "lane_shard"),
    ("grant_q[{s}][{l}]", "rtl.grant_q", lambda l, s: s * 8 + l, "lane_shard"),
    ("g_shard[{s}].waiting[{l}]", "rtl.g_shard[{s}].waiting", lambda l, s: l, "lane_shard"),
    ("g_shard[{s}].granted_once[{l}]", "rtl.g_shard[{s}].granted_once", lambda l, s: l, "lane_shard"),
    ("stage_pmt[{l}][{b}]", "rtl.stage_pmt", lambda l, b: l * 4 + b, "lane_bit4"),
    ("held_shard[{l}][{b}]", "rtl.held_shard", lambda l, b: l * 3 + b, "lane_bit3"),
    ("held_valid[{l}]", "rtl.held_valid", lambda l, b: l, "lane"),
]

WRAPPER = """module match_top (input logic clk);
  logic [63:0] a = 64'h9e3779b97f4a7c15;
  logic [63:0] b = 64'hbf58476d1ce4e5b9;
  logic [7:0] cycle = 8'd0;
  always_ff @(posedge clk) begin
    a <= a ^ (a << 13) ^ (a >> 7) ^ (a << 17);
    b <= b ^ (b << 11) ^ (b >> 9) ^ (b << 23) ^ a;
    if (cycle != 8'hff) cycle <= cycle + 8'd1;
  end
  logic rst_n;
  logic [7:0] valid;
  logic [23:0] shard;
  logic [31:0] pmt;
  logic [7:0] credit;
  logic [63:0] set;
  logic [423:0] tag;
  assign rst_n = cycle > 8'd3 && b[60:56] != 5'd0;
  assign valid = a[7:0] | a[15:8];
  assign shard = a[39:16];
  assign pmt = b[31:0];
  assign credit = b[39:32] & a[47:40];
  assign set = {b[55:48], a[63:8]};
  assign tag = {8{a[52:0]}};
  denc_request_xbar rtl (.clk, .rst_n, .lreq_valid(valid), .lreq_shard(shard), .lreq_set(set),
    .lreq_tag(tag), .lreq_pmt(pmt), .lreq_refused(), .lreq_refused_shard(), .lreq_refused_pmt(),
    .sreq_valid(), .sreq_lane(), .sreq_set(), .sreq_tag(), .sreq_pmt(), .sreq_credit(credit));
  gate_xbar gate (.clk, .rst_n, .lreq_valid(valid), .lreq_shard(shard), .lreq_set(set),
    .lreq_tag(tag), .lreq_pmt(pmt), .lreq_refused(), .lreq_refused_shard(), .lreq_refused_pmt(),
    .sreq_valid(), .sreq_lane(), .sreq_set(), .sreq_tag(), .sreq_pmt(), .sreq_credit(credit));
endmodule
"""


def fail(message):
    print(f"eco1_registers: {message}", file=sys.stderr)
    sys.exit(1)


def crossbar_module(netlist, out_path):
    text = open(netlist).read()
    start = text.find(f"module {MODULE} (")
    if start < 0:
        fail(f"no module {MODULE} in {netlist}")
    end = text.find("endmodule", start)
    body = text[start:end + len("endmodule")]
    with open(out_path, "w") as out:
        out.write("module gate_xbar " + body[len(f"module {MODULE} "):] + "\n")


def simulate(work, netlist, rtl, kit):
    crossbar_module(netlist, f"{work}/gate.v")
    with open(f"{work}/wrapper.sv", "w") as out:
        out.write(WRAPPER)
    lib = f"{kit}/lib/NLDM"
    script = []
    for vt in ("LVT", "RVT", "SLVT"):
        for name in sorted(os.listdir(lib)):
            if re.fullmatch(rf"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_{vt}_TT_nldm_\d+\.lib(\.gz)?", name):
                script.append(f"read_liberty -ignore_miss_func {lib}/{name}")
    if len(script) != 15:
        fail(f"expected 15 TT Liberty files in {lib}, found {len(script)}")
    script += [
        f"read_verilog {work}/gate.v",
        f"read_slang {rtl} {work}/wrapper.sv --top match_top",
        "hierarchy -top match_top",
        "proc",
        "flatten",
        f"sim -a -clock clk -n {CYCLES} -vcd {work}/match.vcd match_top",
    ]
    with open(f"{work}/match.ys", "w") as out:
        out.write("\n".join(script) + "\n")
    with open(f"{work}/match.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-s", f"{work}/match.ys"], stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"yosys failed, see {work}/match.log")


def traces(vcd_path, wanted_prefixes):
    codes = {}
    widths = {}
    for line in open(vcd_path):
        if line.startswith("$enddefinitions"):
            break
        fields = line.split()
        if fields[:1] == ["$var"]:
            name = fields[4]
            if any(name.startswith(prefix) for prefix in wanted_prefixes) or name == "clk":
                codes.setdefault(fields[3], []).append(name)
                widths[name] = int(fields[2])
    clock = next(code for code, names in codes.items() if "clk" in names)
    value = {}
    samples = {name: [] for names in codes.values() for name in names}
    pending_edge = False
    with open(vcd_path) as vcd:
        for line in vcd:
            if line.startswith("$enddefinitions"):
                break
        for line in vcd:
            line = line.strip()
            if not line:
                continue
            if line[0] == "#":
                if pending_edge:
                    for code, names in codes.items():
                        for name in names:
                            samples[name].append(value.get(code, "x"))
                pending_edge = False
                continue
            if line[0] in "01xz":
                bits, code = line[0], line[1:]
            elif line[0] == "b":
                bits, code = line[1:].split()
            else:
                continue
            if code not in codes:
                continue
            value[code] = bits
            if code == clock and bits == "1":
                pending_edge = True
    return samples, widths


def bit_trace(samples, width, name, index):
    result = []
    for bits in samples[name]:
        bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")
        result.append(bits[width - 1 - index])
    return "".join(result)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="release synthesis netlist of the top")
    parser.add_argument("--rtl", required=True, help="release RTL of the request crossbar")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    simulate(args.work, args.netlist, args.rtl, args.kit)
    samples, widths = traces(f"{args.work}/match.vcd", ["rtl.", "gate."])

    # flop states from the QN of every flop, after the reset settles
    skip = 8
    flops = {}
    for name in samples:
        if name.startswith("gate.") and name.endswith(".QN") and f"{name[:-3]}.IQN" in samples:
            trace = samples[name][skip:]
            if all(bit in "01" for bit in trace):
                flops.setdefault("".join(trace), []).append(name[len("gate."):-len(".QN")])
    flip = str.maketrans("01", "10")

    rows = []
    for register, signal, index, kind in REGISTERS:
        if kind == "lane_shard":
            keys = [dict(l=l, s=s) for l in range(8) for s in range(8)]
        elif kind == "lane_bit4":
            keys = [dict(l=l, b=b) for l in range(8) for b in range(4)]
        elif kind == "lane_bit3":
            keys = [dict(l=l, b=b) for l in range(8) for b in range(3)]
        else:
            keys = [dict(l=l, b=0) for l in range(8)]
        for key in keys:
            name = signal.format(**key)
            if name not in samples:
                fail(f"no RTL signal {name} in the simulation")
            trace = bit_trace(samples, widths[name], name, index(*key.values()))[skip:]
            if set(trace) != {"0", "1"}:
                fail(f"{register.format(**key)} does not toggle in the simulation")
            normal = flops.get(trace.translate(flip), [])
            inverted = flops.get(trace, [])
            if len(normal) + len(inverted) == 0:
                fail(f"no flop matches {register.format(**key)}")
            for flop in normal:
                rows.append((register.format(**key), f"{INSTANCE}/{flop}", 0))
            for flop in inverted:
                rows.append((register.format(**key), f"{INSTANCE}/{flop}", 1))

    names = [row[1] for row in rows]
    if len(set(names)) != len(names):
        fail("one flop matches two registers; run more cycles")
    with open(args.out, "w") as out:
        out.write("# register\tinstance\tinverted\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    print(f"eco1_registers: {len(rows)} flops for {len(set(row[0] for row in rows))} register bits")


if __name__ == "__main__":
    main()
