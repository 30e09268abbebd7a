#!/usr/bin/env python3
"""Four-state reset check of qiu."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

CLOCK_PERIOD_NS = 8.695
FABRIC_PERIOD_NS = 20.0
RESET_CYCLES = 8
RUN_CYCLES = 200
CHECKED_OUTPUTS = ["hreadyout", "hresp", "hrdata", "cw_trigger", "cw_codeword"]


def kit_models():
    """Cell and SRAM models of the kit, in compile order."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    srams = os.path.join(kit, "sg13g2_sram", "verilog")
    return [
        os.path.join(cells, "sg13g2_udp.v"),
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(srams, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(srams, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
        os.path.join(srams, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
        os.path.join(srams, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        os.path.join(srams, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
    ]


def ports(queues):
    """Ports of qiu as direction, name and width."""
    return [
        ("input", "clk", 1), ("input", "rst_n", 1),
        ("input", "hclk", 1), ("input", "hresetn", 1), ("input", "hsel", 1), ("input", "haddr", 32),
        ("input", "htrans", 2), ("input", "hwrite", 1), ("input", "hsize", 3), ("input", "hburst", 3),
        ("input", "hprot", 4), ("input", "hmastlock", 1), ("input", "hready", 1), ("input", "hwdata", 32),
        ("output", "hrdata", 32), ("output", "hreadyout", 1), ("output", "hresp", 1),
        ("input", "meas_result", 24), ("input", "meas_valid", 24),
        ("output", "cw_codeword", 8 * queues), ("output", "cw_trigger", queues),
        ("input", "scan_en", 1), ("input", "scan_mode", 1), ("input", "scan_in", 8), ("output", "scan_out", 8),
    ]


def write_bench(folder, queues, core_reset):
    """Testbench that resets the unit, runs it idle and counts unknown outputs."""
    lines = ["`timescale 1ns/1ps", "", "module xcheck_tb;", ""]
    for direction, name, width in ports(queues):
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += [
        "",
        "  int samples;",
        "  int unknown_total;",
        "  int unknown [string];",
        "  time first_unknown [string];",
        "  bit checking;",
        "",
        "  qiu u_dut (.*);",
        "",
        "  // Run both clocks",
        "  initial clk = 1'b0;",
        f"  always #{CLOCK_PERIOD_NS / 2:.4f} clk = ~clk;",
        "  initial hclk = 1'b0;",
        f"  always #{FABRIC_PERIOD_NS / 2:.4f} hclk = ~hclk;",
        "",
        "  // Count unknown bits of every checked output",
        "  task automatic check(string name, logic [63:0] value, int width);",
        "    logic [63:0] mask;",
        "    mask = (64'd1 << width) - 64'd1;",
        "    if ($isunknown(value & mask)) begin",
        "      if (!unknown.exists(name) || unknown[name] == 0) first_unknown[name] = $time;",
        "      unknown[name] = unknown.exists(name) ? unknown[name] + 1 : 1;",
        "    end else if (!unknown.exists(name)) begin",
        "      unknown[name] = 0;",
        "    end",
        "  endtask",
        "",
        "  task automatic sample();",
        "    if (!checking) return;",
        "    samples++;",
    ]
    widths = {name: width for _, name, width in ports(queues)}
    for name in CHECKED_OUTPUTS:
        lines.append(f"    check(\"{name}\", 64'({name}), {widths[name]});")
    lines += [
        "  endtask",
        "",
        "  always @(negedge clk) sample();",
        "  always @(negedge hclk) sample();",
        "",
        "  initial begin",
        "    $timeformat(-9, 3, \" ns\", 0);",
    ]
    for direction, name, width in ports(queues):
        if direction == "input" and name not in ("clk", "hclk"):
            lines.append(f"    {name} = '0;")
    if not core_reset:
        lines.append("    rst_n = 1'b1;")
    lines += [
        "",
        "    // Hold both resets, then start checking",
        "    @(negedge hclk);",
        "    checking = 1'b1;",
        f"    repeat ({RESET_CYCLES}) @(negedge hclk);",
        "    $display(\"xcheck: resets released at %t\", $time);",
        "",
        "    // Release each reset away from its clock edge",
        "    hresetn = 1'b1;",
        "    @(negedge clk);",
        "    rst_n = 1'b1;",
        f"    repeat ({RUN_CYCLES}) @(posedge clk);",
        "    @(negedge clk);",
        "",
        "    // Report",
        "    $display(\"xcheck: %0d samples\", samples);",
        "    foreach (unknown[name]) begin",
        "      unknown_total += unknown[name];",
        "      if (unknown[name] == 0)",
        "        $display(\"xcheck: %s always known\", name);",
        "      else",
        "        $display(\"xcheck: %s unknown in %0d samples, first at %t\", name, unknown[name], first_unknown[name]);",
        "    end",
        f"    if (unknown.num() != {len(CHECKED_OUTPUTS)}) $display(\"xcheck: FAIL some outputs were never sampled\");",
        "    else if (unknown_total != 0) $display(\"xcheck: FAIL unknown outputs after reset\");",
        "    else $display(\"xcheck: PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(folder, "xcheck_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description whose RTL files are simulated")
    source.add_argument("--netlist", help="gate-level netlist to simulate")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--queues", type=int, default=7)
    parser.add_argument("--no-core-reset", action="store_true", help="leave rst_n released throughout")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    started = time.time()

    # Collect the sources
    if arguments.design:
        root = os.path.dirname(os.path.abspath(arguments.design))
        design = json.load(open(arguments.design))
        sources = [f"+incdir+{os.path.join(root, folder)}" for folder in design["inc"]]
        sources += [f"+define+{name}={value}" for name, value in design.get("defines", {}).items()]
        sources += [os.path.join(root, path) for path in design["files"]]
        print(f"xcheck: RTL of {arguments.design}, {len(design['files'])} files")
    else:
        sources = [os.path.abspath(arguments.netlist)]
        print(f"xcheck: netlist {arguments.netlist}")
    if arguments.no_core_reset:
        print("xcheck: rst_n is never asserted")

    # Generate the bench
    bench = write_bench(arguments.folder, arguments.queues, not arguments.no_core_reset)
    files = os.path.join(arguments.folder, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(kit_models() + sources + [os.path.abspath(bench)]) + "\n")

    # Run the simulator
    command = arguments.simulator.format(files=files, top="xcheck_tb")
    print(f"xcheck: running {command}")
    log_path = os.path.join(arguments.folder, "simulation.log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    log_lines = open(log_path, errors="replace").read().splitlines()
    for line in log_lines:
        if line.startswith("xcheck:"):
            print(line)
    print(f"xcheck: {time.time() - started:.1f} s")

    # Judge the run
    if result.returncode != 0:
        sys.exit(f"xcheck: FAIL simulator exit code {result.returncode}, see {log_path}")
    if "xcheck: PASS" not in log_lines:
        sys.exit(1)


if __name__ == "__main__":
    main()
