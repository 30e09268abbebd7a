#!/usr/bin/env python3
"""Capacitance of the kit's decap cells"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

DECK = """* decap capacitance from an AC analysis
.lib cornerMOSlv.lib mos_tt
.include {cells}
{sources}
.control
ac lin 1 {frequency} {frequency}
{measures}
.endc
.end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_8", "sg13g2_decap_4"])
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--frequency", type=float, default=100e6)
    parser.add_argument("--folder", default="build/scripts/decap")
    args = parser.parse_args()

    # Write the deck beside the kit's ngspice settings
    pdk = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / ".spiceinit").write_text((pdk / "libs.tech/ngspice/.spiceinit").read_text())
    sources = []
    measures = []
    for index, cell in enumerate(args.cells):
        sources.append(f"V{index} supply{index} 0 dc {args.volts} ac 1")
        sources.append(f"X{index} supply{index} 0 {cell}")
        measures.append(f"let c{index} = -imag(i(V{index})) / (2 * pi * {args.frequency})")
        measures.append(f"print c{index}")
    deck = DECK.format(cells=pdk / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
                       sources="\n".join(sources), measures="\n".join(measures), frequency=args.frequency)
    (folder / "decap.sp").write_text(deck)

    # Run the AC analysis at the typical corner
    print(f"decap: AC analysis at {args.frequency / 1e6:.0f} MHz and {args.volts} V, typical models")
    env = dict(os.environ, PDK="ihp-sg13g2")
    result = subprocess.run(["ngspice", "-b", "decap.sp"], cwd=folder, env=env, capture_output=True, text=True, timeout=120)
    values = dict(re.findall(r"^c(\d+) = (\S+)", result.stdout, re.MULTILINE))
    if result.returncode != 0 or len(values) != len(args.cells):
        print(result.stdout[-2000:], result.stderr[-2000:])
        sys.exit("decap: FAIL the analysis gave no capacitance for every cell")
    for index, cell in enumerate(args.cells):
        farads = float(values[str(index)])
        if farads <= 0:
            sys.exit(f"decap: FAIL {cell} gave {farads} F")
        print(f"decap: {cell} {farads * 1e15:.1f} fF")


if __name__ == "__main__":
    main()
