#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
MACRO_MODELS = ("fakeram7_2048x39.sv", "fakeregfile_128x64.sv", "fakeram7_256x32.sv", "rlp_pll.sv")
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
LEVELS = {
    "rlp_bank": {"chains": 4, "clock": "clk"},
    "ingham_rlp": {"chains": 16, "clock": "test_clk"},
}
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
BIT = re.compile(r"^(" + NAME + r")\s*(?:\[(\d+)\])?$")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}


def clean(name):
    """Name without the escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expand(expression, width):
    """Bits of a connection, LSB first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in reversed(expression.strip("{} \n").split(",")):
            bits.extend(expand(part, None))
        return bits
    if re.match(r"^\d+'[bhd]", expression):
        return [expression] * (width or 1)
    match = BIT.match(expression + " " if expression.startswith("\\") else expression)
    if not match:
        raise ValueError(f"cannot read connection {expression!r}")
    name = clean(match.group(1))
    if match.group(2) is not None:
        return [f"{name}[{match.group(2)}]"]
    if width is None:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def read_netlist(path, modules):
    """Add the modules of a structural netlist: ports and instance connections."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, re.S):
        statements = iter(body.split(";"))
        module = Module(next(statements).split("(")[0].strip())
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"^(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind != "wire":
                    width = None if high is None else abs(int(high) - int(low)) + 1
                    for port in names.split(","):
                        module.ports[clean(port)] = (kind, width)
                continue
            instance = re.match(r"^(" + NAME + r")\s*(" + NAME + r")\s*\((.*)\)$", statement, re.S)
            if instance:
                pins = dict(re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)))
                module.instances[clean(instance.group(2))] = (instance.group(1).strip(), pins)
        modules[module.name] = module


def connectivity(module, modules):
    """Driver of every net bit, and the bits on every instance pin."""
    drivers = {}
    pin_bits = {}
    for name, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        bits_of = {}
        for pin, expression in pins.items():
            width = child.ports[pin][1] if child and pin in child.ports else None
            bits = expand(expression, width)
            bits_of[pin] = bits
            output = child.ports[pin][0] == "output" if child and pin in child.ports else pin in CELL_OUTPUTS
            if output:
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, pin, index)
        pin_bits[name] = bits_of
    return drivers, pin_bits


def trace(module, modules, chain, inner):
    """Walk one chain back from its scan output to its scan input."""
    drivers, pin_bits = module.connectivity
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    length = 0
    parts = []
    seen = set()
    while net != start:
        if net in seen:
            raise ChainError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise ChainError(f"chain {chain} stops at net {net}, which has no driver")
        name, pin, index = drivers[net]
        cell = module.instances[name][0]
        if cell.startswith(("BUF", "HB")):
            net = pin_bits[name]["A"][0]
        elif cell.startswith("INV"):
            inversions += 1
            net = pin_bits[name]["A"][0]
        elif cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            length += 1
            inversions += 1
            if "SI" not in pin_bits[name]:
                raise ChainError(f"chain {chain} stops at {name}, whose SI is open")
            net = pin_bits[name]["SI"][0]
        elif cell in inner and pin == "scan_out":
            inner_length, inner_inversions = inner[cell][index]
            parts.append(f"{name} chain {index}")
            length += inner_length
            inversions += inner_inversions
            net = pin_bits[name]["scan_in"][index]
        else:
            raise ChainError(f"chain {chain} stops at net {net}, driven by {cell} {name}.{pin}")
    return {"length": length, "inversions": inversions, "flops": flops, "parts": parts}


def trace_level(level, modules, inner):
    """Trace every chain of a level and check that it holds every scan flop."""
    module = modules[level]
    module.connectivity = connectivity(module, modules)
    chains = []
    for chain in range(LEVELS[level]["chains"]):
        chains.append(trace(module, modules, chain, inner))
    scan_flops = {name for name, (cell, pins) in module.instances.items() if cell.startswith("SDFH")}
    chained = [flop for chain in chains for flop in chain["flops"]]
    if len(chained) != len(set(chained)):
        raise ChainError(f"{level}: a scan flop sits on two chains")
    # Name the spare flops, which stay off the chains until an ECO uses them
    spares = sorted(flop for flop in scan_flops if re.match(r"spare_\d+_flop$", flop))
    chained_spares = sorted(set(spares) & set(chained))
    if chained_spares:
        raise ChainError(f"{level}: spare flop {chained_spares[0]} sits on a chain")
    print(f"scan_shift: {level}: {len(spares)} spare flops kept off the chains, with D, SI and SE tied low: "
          + (", ".join(spares) if spares else "none"))
    left_out = sorted(scan_flops - set(chained) - set(spares))
    if left_out:
        raise ChainError(f"{level}: {len(left_out)} scan flops on no chain, first {left_out[0]}")
    return chains


def cell_models(path):
    """Write LVT and SLVT copies of the kit's RVT cell models beside the originals."""
    source = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    with open(path, "w") as output:
        for name in CELL_MODELS:
            with open(os.path.join(source, name)) as stream:
                text = stream.read()
            output.write(text + "\n")
            copy = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
            for flavour in ("_ASAP7_75t_L", "_ASAP7_75t_SL"):
                output.write(copy.replace("_ASAP7_75t_R", flavour) + "\n")


def write_wrapper(path, level, module, chains):
    """Tie every functional input of the level around the scan ports."""
    clock = LEVELS[level]["clock"]
    count = LEVELS[level]["chains"]
    connections = []
    for port, (direction, width) in module.ports.items():
        if port == clock:
            value = "clk"
        elif port in ("test_mode", "scan_en", "scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    with open(path, "w") as stream:
        stream.write(f"""// Scan chains of {level}

package scan_chains;
  localparam string LEVEL = "{level}";
  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
  localparam int MAX_LENGTH = {max(chain["length"] for chain in chains)};
endpackage

module scan_dut (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [{count - 1}:0] scan_in,
  output logic [{count - 1}:0] scan_out
);

  {level} u_level (
{(","+chr(10)).join(connections)}
  );

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--bank-netlist", default="build/rlp_bank/final.v")
    parser.add_argument("--top-netlist", default="build/ingham_rlp/final.v")
    parser.add_argument("--out", help="work folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    args = parser.parse_args()
    os.chdir(ROOT)
    out = os.path.abspath(args.out or f"build/scan_shift/{args.level}")
    os.makedirs(out, exist_ok=True)

    # Trace the chains
    netlists = [args.bank_netlist] + ([args.top_netlist] if args.level == "ingham_rlp" else [])
    modules = {}
    for netlist in netlists:
        print(f"scan_shift: reading {netlist}", flush=True)
        read_netlist(netlist, modules)
    try:
        bank = trace_level("rlp_bank", modules, {})
        inner = {"rlp_bank": [(chain["length"], chain["inversions"]) for chain in bank]}
        chains = bank if args.level == "rlp_bank" else trace_level("ingham_rlp", modules, inner)
    except ChainError as error:
        print(f"scan_shift: {error}")
        print(f"scan_shift: {args.level} FAIL")
        return 1
    for index, chain in enumerate(chains):
        through = f", own {len(chain['flops'])} + {', '.join(chain['parts'])}" if chain["parts"] else ""
        print(f"scan_shift: chain {index:2d} length {chain['length']:5d}, "
              f"{chain['inversions']} inversions{through}", flush=True)
    if args.trace_only:
        return 0

    # Write the bench inputs
    models = os.path.join(out, "cells.v")
    cell_models(models)
    wrapper = os.path.join(out, "scan_dut.sv")
    write_wrapper(wrapper, args.level, modules[args.level], chains)
    files = [models] + [os.path.join(ROOT, "models", name) for name in MACRO_MODELS]
    files += [os.path.abspath(netlist) for netlist in netlists]
    files += [wrapper, os.path.join(ROOT, "tb/scan_shift_tb.sv")]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")

    # Simulate
    command = os.environ.get("SIM_CHECK")
    if not command:
        print("scan_shift: SIM_CHECK is not set, run through make (see tools/tools.mk)")
        return 1
    command = shlex.split(command) + [file_list, "scan_shift_tb", str(args.seed)]
    log = os.path.join(out, "sim.log")
    print(f"scan_shift: simulating, log in {os.path.relpath(log, ROOT)}", flush=True)
    passed = False
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if line.startswith("scan_shift"):
                print(line, end="", flush=True)
                passed |= line.startswith("scan_shift: PASS")
        status = process.wait()
    if status != 0 or not passed:
        print(f"scan_shift: {args.level} FAIL (simulator exit {status})")
        return 1
    print(f"scan_shift: {args.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
