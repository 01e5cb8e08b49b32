#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")

PATTERN = 64  # shifts beyond the longest chain
PEEKS = 16  # last shifts in which every flop is compared
HALF_PERIOD = 20.0  # ns, both clocks
REPORT_LIMIT = 20

SCAN_CELL = re.compile(r"^sg13g2_sdf\w+$")
SPARE_PREFIX = "spare_"  # spare flops, which stay out of the chains
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", re.M)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


class ShiftError(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain":
                if len(words) != 4:
                    raise ShiftError(f"{path}:{number}: expected 'chain INDEX CLOCK LENGTH'")
                index = int(words[1])
                if index in chains:
                    raise ShiftError(f"{path}:{number}: chain {index} listed twice")
                current = {"index": index, "clock": words[2], "length": int(words[3]), "flops": []}
                chains[index] = current
            elif current is None:
                raise ShiftError(f"{path}:{number}: flop before the first chain")
            else:
                current["flops"].append(words[0])
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            raise ShiftError(f"chain {chain['index']} lists {len(chain['flops'])} flops, "
                             f"its header says {chain['length']}")
        if chain["length"] == 0:
            raise ShiftError(f"chain {chain['index']} is empty")
    return chains


def read_netlist(path, top):
    with open(path) as netlist_file:
        text = netlist_file.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ShiftError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = [(direction, int(msb) if msb else None, int(lsb) if lsb else None, name)
             for direction, msb, lsb, name in PORT.findall(body)]
    cells = {}
    for cell, name in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        cells[name.lstrip("\\")] = cell
    return ports, cells


def check_chains(chains, ports, cells, clocks):
    widths = {name: msb - lsb + 1 for _, msb, lsb, name in ports if msb is not None}
    count = widths.get("scan_out")
    if count is None or widths.get("scan_in") != count:
        raise ShiftError("the netlist has no scan_in and scan_out buses of one width")
    missing = sorted(set(range(count)) - set(chains))
    if missing:
        raise ShiftError(f"no chain for scan_out {missing}")
    extra = sorted(set(chains) - set(range(count)))
    if extra:
        raise ShiftError(f"chains {extra} have no scan port")

    owner = {}
    for index, chain in sorted(chains.items()):
        if chain["clock"] not in clocks:
            raise ShiftError(f"chain {index} runs on {chain['clock']}, which is no clock port")
        for flop in chain["flops"]:
            if flop in owner:
                raise ShiftError(f"{flop} is in chains {owner[flop]} and {index}")
            owner[flop] = index
            cell = cells.get(flop)
            if cell is None:
                raise ShiftError(f"chain {index}: {flop} is not in the netlist")
            if not SCAN_CELL.match(cell):
                raise ShiftError(f"chain {index}: {flop} is a {cell}, not a scan flop")
    unchained = sorted(name for name, cell in cells.items() if SCAN_CELL.match(cell) and name not in owner
                       and not name.startswith(SPARE_PREFIX))
    if unchained:
        raise ShiftError(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    return sum(1 for name, cell in cells.items() if SCAN_CELL.match(cell) and name.startswith(SPARE_PREFIX))


def streams(chains, seed):
    cycles = max(chain["length"] for chain in chains.values()) + PATTERN
    bits = {}
    for index in chains:
        draw = random.Random(seed * 1009 + index)
        pattern = [(k >> 1) & 1 for k in range(PATTERN // 2)]
        bits[index] = pattern + [draw.getrandbits(1) for _ in range(cycles - len(pattern))]
    return cycles, bits


def reference(name):
    return f"dut.{name}" if SIMPLE_NAME.match(name) else f"dut.\\{name} "


def write_testbench(path, top, ports, chains, bits, cycles, clocks, held):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]

    # PORTS
    connections = []
    for direction, msb, lsb, name in ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        if direction == "input":
            value = "1'b0"
            if name in held:
                value = f"1'b{held[name]}"
            elif msb is not None:
                value = "'0"
            lines.append(f"  logic{width} {name} = {value};")
        else:
            lines.append(f"  wire{width} {name};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    # STREAMS AND FLOP OUTPUTS
    for index, chain in sorted(chains.items()):
        stream = "".join(str(bit) for bit in reversed(bits[index]))
        lines.append(f"  localparam bit [{cycles - 1}:0] STREAM_{index} = {cycles}'b{stream};")
        lines.append(f"  wire [{chain['length'] - 1}:0] flops_{index};")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  assign flops_{index}[{position}] = {reference(flop)}.Q;")
        lines.append("")

    # SHIFT AND CHECK
    lines += [
        "  int errors = 0;",
        "",
        "  function automatic void miss(string text);",
        "    errors++;",
        f"    if (errors <= {REPORT_LIMIT}) $display(\"SCAN SHIFT MISS %s\", text);",
        "  endfunction",
        "",
        "  initial begin",
        f"    for (int k = 0; k < {cycles}; k++) begin",
    ]
    for index in sorted(chains):
        lines.append(f"      scan_in[{index}] = STREAM_{index}[k];")
    lines.append(f"      #{HALF_PERIOD};")
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #{HALF_PERIOD};")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        lines += [
            f"      if (k >= {length - 1} && scan_out[{index}] !== STREAM_{index}[k - {length - 1}])",
            f"        miss($sformatf(\"out chain {index} shift %0d got %b expected %b\", k + 1, "
            f"scan_out[{index}], STREAM_{index}[k - {length - 1}]));",
            f"      if (k >= {cycles - PEEKS})",
            f"        for (int p = 0; p < {length}; p++)",
            f"          if (flops_{index}[p] !== STREAM_{index}[k - p])",
            f"            miss($sformatf(\"flop chain {index} position %0d shift %0d got %b expected %b\", "
            f"p, k + 1, flops_{index}[p], STREAM_{index}[k - p]));",
        ]
    total = sum(chain["length"] for chain in chains.values())
    lines += [
        "    end",
        "    if (errors == 0)",
        f"      $display(\"SCAN SHIFT PASS {len(chains)} chains {total} flops {cycles} shifts\");",
        "    else",
        "      $error(\"SCAN SHIFT FAIL %0d misses\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as tb_file:
        tb_file.write("\n".join(lines))


def write_cell_models(path):
    # Each flop gets 100 ps from clock to Q, because without delays a flop
    # behind a clock gate or a tree buffer would take its neighbour's new Q.
    with open(os.path.join(CELL_MODELS, "sg13g2_stdcell.v")) as models:
        text = models.read()
    text, count = re.subn(r"^(\s*)(ihp_dff_\w+)\s*\(", r"\1\2 #(0.1) (", text, flags=re.M)
    if count == 0:
        raise ShiftError("no flop primitives found in the cell models")
    with open(path, "w") as models:
        models.write(text)


def explain(log_lines, chains):
    found = []
    for line in log_lines:
        match = re.search(r"flop chain (\d+) position (\d+)", line)
        if match:
            index, position = int(match.group(1)), int(match.group(2))
            line = f"{line.strip()} ({chains[index]['flops'][position]})"
        if "SCAN SHIFT" in line:
            found.append(line.strip())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="combining_core")
    parser.add_argument("--clocks", default="clk,hclk")
    parser.add_argument("--hold", default="test_mode=1,scan_en=1,rst_n=1,hresetn=1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    clocks = args.clocks.split(",")
    held = dict(item.split("=") for item in args.hold.split(",") if item)
    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    try:
        chains = read_chains(args.chains)
        ports, cells = read_netlist(args.netlist, args.top)
        port_names = {name for _, _, _, name in ports}
        for name in clocks + list(held):
            if name not in port_names:
                raise ShiftError(f"{args.top} has no port {name}")
        spares = check_chains(chains, ports, cells, clocks)
        print(f"spare flops (prefix {SPARE_PREFIX}) left out of the chain check: {spares}")
        cycles, bits = streams(chains, args.seed)

        testbench = os.path.join(args.out, "scan_shift_tb.sv")
        write_testbench(testbench, args.top, ports, chains, bits, cycles, clocks, held)
        cell_models = os.path.join(args.out, "sg13g2_stdcell_delayed.v")
        write_cell_models(cell_models)
        sources = [os.path.join(CELL_MODELS, "sg13g2_udp.v"), cell_models]
        for macro in sorted({cell for cell in cells.values() if cell.startswith("RM_IHPSG13_")}):
            sources.append(os.path.join(SRAM_MODELS, f"{macro}.v"))
            kind = "2P_core_behavioral_bm_bist_ideal" if "_2P_" in macro else "1P_core_behavioral_bm_bist"
            core = os.path.join(SRAM_MODELS, f"RM_IHPSG13_{kind}.v")
            if core not in sources:
                sources.append(core)
        for source in sources:
            if not os.path.exists(source):
                raise ShiftError(f"no model {source}")
    except (ShiftError, OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL {error}")
        return 1

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as listing:
        for source in sources:
            listing.write(f"-v {source}\n")
        listing.write(f"{os.path.abspath(args.netlist)}\n{testbench}\n")
    command = ["poppy", "sim", "-f", file_list, "--top", "scan_shift_tb", "-nospecify",
               "--timescale", "1ns/10ps", "--threads", str(args.threads), "--seed", str(args.seed)]
    log_path = os.path.join(args.out, "scan_shift.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            print(f"SCAN SHIFT FAIL the simulator did not start: {error}")
            return 1
    with open(log_path) as log:
        log_lines = log.readlines()
    seconds = time.time() - start

    for line in explain(log_lines, chains):
        print(line)
    passed = status == 0 and any(line.startswith("SCAN SHIFT PASS") for line in log_lines)
    lengths = " ".join(str(chains[index]["length"]) for index in sorted(chains))
    print(f"chains {len(chains)}, lengths {lengths}, simulator exit {status}, {seconds:.0f} s, log {log_path}")
    if not passed:
        if not any("SCAN SHIFT" in line for line in log_lines):
            sys.stdout.writelines(log_lines[-20:])
        print("SCAN SHIFT FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
