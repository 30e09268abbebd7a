#!/usr/bin/env python3
"""Equivalence job for the ECO netlist against the base netlist."""

import argparse
import os
import shutil
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--top", default="qiu")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900)
    args = parser.parse_args()

    # Work in the resolved folder, inputs one level below
    folder = Path(os.path.realpath(args.folder))
    inputs = folder / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    print("equivalence: copying the base and ECO netlists", flush=True)
    shutil.copyfile(args.base, inputs / "base.v")
    shutil.copyfile(args.eco, inputs / "eco.v")
    libs = [os.path.realpath(path) for path in args.libs]

    # Write the job
    # Both netlists hold the same scan chains, so scan stays free and is
    # compared too. Registers are paired by name from the first cycle.
    job = {
        "input_paths": "[in/base.v, in/eco.v]",
        "verilog_design1_top": f"'{args.top}'",
        "verilog_design2_top": f"'{args.top}'",
        "liberty_files": "[" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode": "strict",
        "registers": "paired",
        "clock": "[clk, hclk]",
        "control_rule": "off",
        "threads": str(args.threads),
        "budget_wall_s": str(args.wall),
        "report_json": "report.json",
        "log_file": "eqcheck.log",
    }
    (folder / "job.yaml").write_text("".join(f"{key}: {value}\n" for key, value in job.items()))
    print(f"equivalence: job written to {folder / 'job.yaml'}", flush=True)


if __name__ == "__main__":
    main()
