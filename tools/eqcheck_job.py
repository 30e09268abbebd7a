#!/usr/bin/env python3
"""Equivalence job for the flow's last netlist against the RTL."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def netlist_without_scan_out(source, target):
    """Drop scan_out from the port list and keep its bits as plain wires."""
    text = source.read_text()
    header = re.search(r"module\s+qiu\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit(f"equivalence: found {count} declarations of scan_out in {source}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900)
    args = parser.parse_args()

    # Work in the resolved folder, inputs one level below
    folder = Path(os.path.realpath(args.folder))
    inputs = folder / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    rtl = [os.path.realpath(path) for path in design["files"]]
    libs = [os.path.realpath(path) for path in args.libs]

    # Write the reference without the scan outputs
    print("equivalence: writing the reference", flush=True)
    command = ["gatesyn", "ref", "--top", top, "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings"),
               "--remove-port", "scan_out"]
    for lib in libs:
        command += ["--lib", lib]
    for include in design.get("inc", []):
        command += ["-I", os.path.realpath(include)]
    for name, value in design.get("defines", {}).items():
        command += ["-D", f"{name}={value}"]
    subprocess.run(command + rtl, check=True)

    # Copy the netlist and the synthesis stages
    print("equivalence: copying the netlist and the stages", flush=True)
    netlist_without_scan_out(Path(args.netlist), inputs / "net.v")
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")

    # Read what the reference leaves open
    findings = (inputs / "ref.findings").read_text().split()
    open_values = any(kind in findings for kind in ("x", "undriven", "full_case", "parallel_case"))

    # Write the job
    boxes = "in/ref.v.boxes"
    job = {
        "input_paths": f"\n  - ['in/ref.v', '{boxes}']\n  - ['in/net.v', '{boxes}']",
        "verilog_design1_top": f"'{top}'",
        "verilog_design2_top": f"'{top}'",
        "liberty_files": "[" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode": "replace",
        "golden_x": "dont_care" if open_values else "free",
        "coarse_cells": "true",
        "clock": "[clk, hclk]",
        "control_rule": "off",
        "constants": "{scan_en: 0}",
        "reset": "{rst_n: 0, hresetn: 0}",
        "reset_cycles": "4",
        "hints": "['in/stages']",
        "threads": str(args.threads),
        "budget_wall_s": str(args.wall),
        "report_json": "report.json",
        "log_file": "eqcheck.log",
    }
    (folder / "job.yaml").write_text("".join(f"{key}:{'' if value.startswith(chr(10)) else ' '}{value}\n" for key, value in job.items()))
    print(f"equivalence: job written to {folder / 'job.yaml'}", flush=True)


if __name__ == "__main__":
    main()
