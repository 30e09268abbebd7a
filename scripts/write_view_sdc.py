#!/usr/bin/env python3
"""SDC views of qiu."""

import argparse
import json
import os
import re
import sys

SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?")
PORT_DELAY = re.compile(r"(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(min|max) (-?[0-9.]+) (.+)$")


def fail(message):
    print(f"write_view_sdc: FAIL {message}", flush=True)
    sys.exit(1)


def split_words(text):
    """Words of a Tcl command, with bracketed and braced words kept whole."""
    found, current, depth = [], "", 0
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += character
    if depth:
        fail(f"unbalanced brackets in '{text}'")
    if current:
        found.append(current)
    return found


def evaluate_path(word, script, paths):
    """Value of a file name built with file join, file dirname and info script."""
    if word.startswith("[") and word.endswith("]"):
        parts = split_words(word[1:-1])
        if parts[:2] == ["file", "join"]:
            return os.path.join(*[evaluate_path(part, script, paths) for part in parts[2:]])
        if parts[:2] == ["file", "dirname"] and len(parts) == 3:
            return os.path.dirname(evaluate_path(parts[2], script, paths))
        if parts == ["info", "script"]:
            return script
    elif word.startswith("$") and word[1:] in paths:
        return paths[word[1:]]
    elif not re.search(r"[\[\]${}]", word):
        return word
    fail(f"{script}: cannot work out the file name {word}")


class Reader:
    def __init__(self, model, arrival):
        self.model = model
        self.arrival = arrival
        self.paths = {}
        self.values = {}
        self.edges = {}
        self.lines = []

    def substitute(self, text, script):
        def value(found):
            if found.group(1) not in self.values:
                fail(f"{script}: ${found.group(1)} is not a value that this script knows")
            return self.values[found.group(1)]
        return re.sub(r"\$(\w+)", value, text)

    def port_delay(self, found, script):
        """A port delay from the clock at the port, with the mean arrival added."""
        command, edge, side, budget, ports = found.groups()
        if edge not in self.edges:
            fail(f"{script}: ${edge} is not a clock edge from at_mean_arrival")
        clock = self.edges[edge]
        arrival = self.arrival["slow" if side == "max" else "fast"][clock]
        delay = float(budget) + arrival if command == "set_input_delay" else float(budget) - arrival
        return f"{command} -clock {clock} -{side} {delay:.3f} {self.substitute(ports, script)}"

    def read(self, script, titled=False):
        print(f"write_view_sdc: reading {script}", flush=True)
        if not os.path.exists(script):
            fail(f"missing {script}")
        lines = open(script).read().splitlines()
        for number, line in enumerate(lines):
            text = line.strip()

            # Keep a sourced file's title where no comment labels the source line
            if number == 0 and text.startswith("#") and not titled:
                continue

            # Read sourced files in place
            if text.startswith("source "):
                target = os.path.normpath(evaluate_path(text.split(None, 1)[1], script, self.paths))
                if target == SIGNOFF_HELPER:
                    if self.model:
                        self.lines.append(line)
                    continue
                labeled = number > 0 and lines[number - 1].strip().startswith("#")
                self.lines.append("")
                self.read(target, titled=not labeled)
                continue

            # Note variables
            found = re.match(r"set (\w+) (.+)$", text)
            if found:
                name, value = found.groups()
                if value.startswith("[at_mean_arrival "):
                    self.edges[name] = split_words(value[1:-1])[1]
                elif value.startswith("[file "):
                    self.paths[name] = evaluate_path(value, script, self.paths)
                    continue
                elif NUMBER.fullmatch(value) or value.startswith("[get_ports "):
                    self.values[name] = value
                else:
                    fail(f"{script}:{number + 1}: cannot read '{text}'")
                if self.model:
                    self.lines.append(line)
                continue

            # Keep the model's lines but its drivers
            if self.model:
                if not text.startswith("set_driving_cell"):
                    self.lines.append(line)
                continue

            # Count port delays from the clock ports
            found = PORT_DELAY.match(text)
            if found:
                self.lines.append(self.port_delay(found, script))
                continue

            # Leave the clock ports to the chip's tree
            if text.startswith("set_driving_cell"):
                if "[all_inputs]" not in text:
                    fail(f"{script}:{number + 1}: a driver on other ports than [all_inputs] is not handled")
                self.lines.append("# The clock ports get no driver, because the chip's own tree drives them and")
                self.lines.append("# the port delays below count from the clock at these pins.")
                self.lines.append(text.replace("[all_inputs]", "[all_inputs -no_clocks]"))
                continue

            self.lines.append(self.substitute(line, script))


def tidy(lines):
    """Lines with single blank lines between groups."""
    kept = []
    for line in lines:
        if line.strip() or (kept and kept[-1].strip()):
            kept.append(line.rstrip())
    while kept and not kept[-1].strip():
        kept.pop()
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the project's constraints of one mode")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--model", action="store_true", help="the SDC of the timing models, without drivers")
    parser.add_argument("--slow-arrival", help="mean clock arrivals at the slow corner")
    parser.add_argument("--fast-arrival", help="mean clock arrivals at the fast corner")
    args = parser.parse_args()

    # Read the mean clock arrivals
    arrival = {}
    if not args.model:
        for corner, path in (("slow", args.slow_arrival), ("fast", args.fast_arrival)):
            if not path or not os.path.exists(path):
                fail(f"no mean clock arrivals for the {corner} corner ({path})")
            arrival[corner] = json.load(open(path))
            for clock in ("clk", "hclk"):
                if not isinstance(arrival[corner].get(clock), (int, float)) or arrival[corner][clock] <= 0:
                    fail(f"{path} gives no mean arrival of {clock}")

    # Read the constraints
    reader = Reader(args.model, arrival)
    reader.read(args.sdc)
    body = tidy(reader.lines)

    # Refuse what a stand-alone file cannot hold
    if not args.model:
        for line in body:
            if not line.lstrip().startswith("#") and re.search(r"\$|\{\*\}|\bsource\b|at_mean_arrival|info script", line):
                fail(f"left in the output: {line.strip()}")

    # Write the header
    generator = f"Generated by scripts/write_view_sdc.py from {args.sdc}. Do not edit it."
    if args.model:
        header = [
            f"# qiu, {args.mode} mode for the timing models",
            f"# {generator}",
            "# Port drivers are left out, because a timing model counts the clock port's",
            "# driver into every arc.",
        ]
        footer = []
    else:
        header = [
            f"# qiu, {args.mode} mode, constraints for integration",
            f"# {generator}",
            "#",
            "# Port delays count from the clock at the block's ports. The specification's",
            "# budgets count from the mean clock arrival L at the block's registers, so each",
            "# input delay here is L plus its budget and each output delay is its budget",
            "# less L. The -max delays take L at the slow corner and the -min delays L at",
            "# the fast corner, measured on the routed layout with extracted parasitics.",
            "# Scan shift runs on the same tree and has the same L. At the other corner",
            "# the delays are off by the difference between the two values of L, which",
            "# makes inputs pessimistic and outputs optimistic there.",
            "#",
            "#   clock   L slow (ns)   L fast (ns)",
        ]
        for clock in ("clk", "hclk"):
            header.append(f"#   {clock:<7} {arrival['slow'][clock]:<13.3f} {arrival['fast'][clock]:.3f}")
        footer = ["", "# Routed clock tree", "set_propagated_clock [all_clocks]"]

    # Write the file
    with open(args.output, "w") as file:
        file.write("\n".join(header + [""] + body + footer) + "\n")
    delays = sum(1 for line in body if line.startswith(("set_input_delay", "set_output_delay")))
    print(f"write_view_sdc: wrote {args.output} with {delays} port delays", flush=True)


if __name__ == "__main__":
    main()
