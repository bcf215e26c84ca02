#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
PATTERN = "0011"
CHECKED_CYCLES = 16
HALF_PERIOD_NS = 20

# Cells that a chain may pass between two scan flops, and whether each inverts.
# The two-input gates are the test_mode gating of the array's scan outputs.
PASSING = [(r"sg13g2_(buf|dlygate|dlyb)\w*", False), (r"sg13g2_and2_\w+", False), (r"sg13g2_or2_\w+", False),
           (r"sg13g2_inv_\w+", True), (r"sg13g2_nand2_\w+", True), (r"sg13g2_nor2_\w+", True)]
HELD_HIGH = ["test_mode", "scan_en", "core_rst_n", "reg_rst_n"]


def flatten(top, netlists, work):
    libraries = [f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [f"{KIT}/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib" for name in SRAMS]
    output = os.path.join(work, "flat.json")
    script = "".join(f"read_liberty -lib {path}; " for path in libraries)
    script += f"read_verilog {' '.join(netlists)}; hierarchy -top {top}; flatten; write_json {output}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(output) as stream:
        return json.load(stream)["modules"][top]


def find_chains(module):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                elif direction == "input":
                    loads[bit].append((name, port))
    # A chain ends at a scan output, though its last flop may drive other ports as well.
    outputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output" and name.startswith("scan_out"):
            for index, bit in enumerate(port["bits"]):
                outputs.setdefault(bit, (name, index))
    cells = module["cells"]

    def passing(cell_type):
        for pattern, inverts in PASSING:
            if re.fullmatch(pattern, cell_type):
                return inverts
        return None

    def next_stop(start):
        # nearest scan input or scan output, over passing cells
        queue = collections.deque([(start, False)])
        seen = {start}
        while queue:
            level = list(queue)
            queue.clear()
            flops = [(name, inverted) for bit, inverted in level for name, port in loads[bit]
                     if port == "SCD" and "SCE" in cells[name]["connections"]]
            if len({name for name, _ in flops}) > 1:
                raise ValueError(f"net {start} reaches several scan inputs: {sorted(name for name, _ in flops)[:4]}")
            if flops:
                return ("flop",) + flops[0]
            ends = [(outputs[bit], inverted) for bit, inverted in level if bit in outputs]
            if ends:
                return ("port",) + ends[0]
            for bit, inverted in level:
                for name, port in loads[bit]:
                    inverts = passing(cells[name]["type"])
                    if inverts is None:
                        continue
                    for out_port, out_bits in cells[name]["connections"].items():
                        if cells[name]["port_directions"].get(out_port) == "output" and out_bits[0] not in seen:
                            seen.add(out_bits[0])
                            queue.append((out_bits[0], inverted ^ inverts))
        return None

    chains = []
    broken = []
    scan_inputs = module["ports"].get("scan_in", {"bits": []})["bits"]
    for index, bit in enumerate(scan_inputs):
        flops = []
        inverted = False
        starts = [(bit, False)]
        while True:
            stops = [(stop, flipped) for start, flipped in starts if (stop := next_stop(start))]
            stops.sort(key=lambda entry: entry[0][0] != "flop")
            if not stops:
                broken.append((index, len(flops), flops[-1] if flops else "scan_in"))
                break
            (kind, where, passed), flipped = stops[0]
            inverted ^= passed ^ flipped
            if kind == "port":
                chains.append({"scan_in": index, "scan_out": where, "length": len(flops), "inverted": inverted})
                break
            if where in flops:
                broken.append((index, len(flops), f"loop at {where}"))
                break
            flops.append(where)
            connections = cells[where]["connections"]
            starts = [(connections[pin][0], pin == "Q_N") for pin in ("Q", "Q_N") if pin in connections]
    return chains, broken


def write_bench(path, top, module, chains):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    ports = module["ports"]
    for name, port in ports.items():
        width = len(port["bits"])
        kind = "reg" if port["direction"] == "input" else "wire"
        declared = f"[{width - 1}:0] " if width > 1 else ""
        initial = " = 0" if kind == "reg" else ""
        lines.append(f"  {kind} {declared}{name}{initial};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("")
    lines.append("  integer cycle;")
    lines.append("  integer errors = 0;")
    lines.append("  reg expected;")
    for name in ("core_clk", "reg_clk"):
        if name in ports:
            lines.append(f"  always #{HALF_PERIOD_NS} {name} = ~{name};")
    lines.append("")
    total = max(chain["length"] for chain in chains) + CHECKED_CYCLES + 1
    lines.append("  initial begin")
    for name in HELD_HIGH:
        if name in ports:
            lines.append(f"    {name} = {'{'}{len(ports[name]['bits'])}{{1'b1}}{'}'};")
    lines.append(f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin")
    lines.append("      @(negedge core_clk);")
    for chain in chains:
        out_name, out_index = chain["scan_out"]
        length = chain["length"]
        flip = "!" if chain["inverted"] else ""
        lines.append(f"      expected = {flip}(((cycle - {length}) % 4) >= 2);")
        lines.append(f"      if (cycle >= {length} && cycle < {length + CHECKED_CYCLES} && {out_name}[{out_index}] !== expected) begin")
        lines.append("        errors = errors + 1;")
        lines.append(f"        $display(\"chain scan_in[{chain['scan_in']}]: cycle %0d scan_out[{out_index}] = %b, "
                     f"expected %b\", cycle, {out_name}[{out_index}], expected);")
        lines.append("      end")
    for chain in chains:
        lines.append(f"      scan_in[{chain['scan_in']}] = ((cycle % 4) >= 2);")
    lines.append("    end")
    lines.append("    if (errors == 0)")
    lines.append("      $display(\"shift: every chain returned the pattern\");")
    lines.append("    else")
    lines.append("      $display(\"shift: %0d wrong bits\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    for path in options.netlists:
        if not os.path.isfile(path):
            sys.exit(f"FAIL missing {path}")
    os.makedirs(options.work, exist_ok=True)

    module = flatten(options.top, options.netlists, options.work)
    try:
        chains, broken = find_chains(module)
    except ValueError as error:
        sys.exit(f"FAIL {error}")
    for chain in chains:
        print(f"chain scan_in[{chain['scan_in']}] -> {chain['scan_out'][0]}[{chain['scan_out'][1]}]: "
              f"{chain['length']} flops{', inverted' if chain['inverted'] else ''}")
    for index, length, where in broken:
        print(f"FAIL chain scan_in[{index}] ends after {length} flops at {where}")
    if not chains:
        sys.exit(f"FAIL no scan chain in {' '.join(options.netlists)}")
    if broken:
        sys.exit(f"FAIL {len(broken)} chains do not reach a scan output")

    # shift through the kit's cell models
    bench = os.path.join(options.work, "scan_shift_tb.v")
    write_bench(bench, options.top, module, chains)
    cells = os.path.join(options.work, "cells.v")
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "cell_models.py"), cells], check=True)
    srams = [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    srams += [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    simulation = os.path.join(options.work, "scan_shift.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", bench, *options.netlists, cells,
                    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v", *srams], check=True)
    run = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True)
    print(run.stdout[-4000:], end="")
    if run.returncode or "every chain returned the pattern" not in run.stdout:
        sys.exit(f"FAIL scan shift of {options.top}")
    print(f"PASS {len(chains)} chains shift {PATTERN} through")


main()
