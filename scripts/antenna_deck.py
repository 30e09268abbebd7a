#!/usr/bin/env python3
"""The kit's antenna deck on a finished GDS."""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

DECK_RUNNER = "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"


def main():
    parser = argparse.ArgumentParser(description="Run the kit's KLayout antenna deck and count its markers.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="qiu")
    parser.add_argument("--out", required=True, help="folder for the deck's log and marker database")
    args = parser.parse_args()

    # Find the deck and the layout
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("antenna-deck: FAIL PDK_ROOT is not set")
    runner = Path(pdk_root) / DECK_RUNNER
    for path in (runner, Path(args.gds)):
        if not path.is_file():
            sys.exit("antenna-deck: FAIL %s is missing" % path)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.lyrdb"):
        old.unlink()

    # Run the antenna rules alone; the kit runs them on one core
    print("antenna-deck: running the kit's antenna rules on %s (top cell %s)" % (args.gds, args.top), flush=True)
    command = [sys.executable, str(runner), "--path=%s" % args.gds, "--topcell=%s" % args.top,
               "--antenna_only", "--run_dir=%s" % out.resolve()]
    with open(out / "deck.log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)

    # Read the markers of every rule
    databases = sorted(out.glob("*.lyrdb"))
    if len(databases) != 1:
        sys.exit("antenna-deck: FAIL expected one marker database in %s, found %d (deck exit %d)"
                 % (out, len(databases), status))
    root = ElementTree.parse(databases[0]).getroot()
    rules = [category.findtext("name") for category in root.iter("category")]
    antenna_rules = [rule for rule in rules if rule and rule.startswith("Ant.")]
    if not antenna_rules:
        sys.exit("antenna-deck: FAIL %s holds no antenna rule, so the deck did not run" % databases[0])
    markers = Counter()
    items = root.find("items")
    for item in (items if items is not None else []):
        markers[item.findtext("category", "").strip("'")] += 1
    for rule in antenna_rules:
        if markers[rule]:
            print("antenna-deck: %s %d markers" % (rule, markers[rule]))

    # Judge the run
    total = sum(markers.values())
    if total:
        print("antenna-deck: FAIL %d markers in %d of %d rules (%s)"
              % (total, len(markers), len(antenna_rules), databases[0]))
        return 1
    if status != 0:
        print("antenna-deck: FAIL the deck ended with exit %d and no marker (%s)" % (status, out / "deck.log"))
        return 1
    print("antenna-deck: PASS %d antenna rules, no marker" % len(antenna_rules))
    return 0


if __name__ == "__main__":
    sys.exit(main())
