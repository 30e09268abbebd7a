#!/usr/bin/env python3
"""Scan shift simulation of qiu."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SHIFT_PERIOD_NS = 40
MARKER = "11101000"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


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


def net_key(tokens):
    """Name of a net expression, without escapes."""
    return "".join(token[1:] if token.startswith("\\") else token for token in tokens)


def net_text(tokens):
    """Verilog text of a net expression."""
    return "".join(token + " " if token.startswith("\\") else token for token in tokens)


class Netlist:
    """Flat gate-level netlist: ports, instances and assigns."""

    def __init__(self, path):
        self.text = open(path).read()
        self.ports = []
        self.instances = {}
        self.aliases = {}
        self.parse()
        self.drivers = {}
        for name, instance in self.instances.items():
            for pin, (key, _) in instance["pins"].items():
                if pin in OUTPUT_PINS:
                    self.drivers[key] = (name, pin)

    def parse(self):
        matches = list(TOKEN.finditer(self.text))
        tokens = [match.group() for match in matches]
        position = tokens.index(";") + 1
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                break
            end = tokens.index(";", position)
            if word in ("input", "output", "inout"):
                self.add_port(word, tokens[position + 1:end])
            elif word == "assign":
                equal = tokens.index("=", position)
                self.aliases[net_key(tokens[position + 1:equal])] = net_key(tokens[equal + 1:end])
            elif word not in ("wire", "reg", "supply0", "supply1"):
                end = self.add_instance(tokens, matches, position)
            position = end + 1

    def add_port(self, direction, words):
        width = 1
        if words[0] == "[":
            width = int(words[1]) - int(words[3]) + 1
            words = words[5:]
        for name in words:
            if name != ",":
                self.ports.append((direction, name, width))

    def add_instance(self, tokens, matches, position):
        master = tokens[position]
        name = tokens[position + 1]
        pins = {}
        cursor = position + 3
        while tokens[cursor] != ")":
            if tokens[cursor] == ".":
                pin = tokens[cursor + 1]
                depth = 1
                first = cursor + 3
                cursor = first
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[cursor], 0)
                    cursor += 1
                expression = tokens[first:cursor - 1]
                pins[pin] = (net_key(expression), net_text(expression), matches[first].start(), matches[cursor - 2].end())
            else:
                cursor += 1
        end = tokens.index(";", cursor)
        key = name[1:] if name.startswith("\\") else name
        self.instances[key] = {"master": master, "pins": {pin: (value[0], value[1]) for pin, value in pins.items()}, "spans": {pin: value[2:] for pin, value in pins.items()}}
        return end

    def resolve(self, key):
        seen = set()
        while key in self.aliases and key not in seen:
            seen.add(key)
            key = self.aliases[key]
        return key

    def trace(self, index):
        """Scan flops from scan_in[index] to scan_out[index], and the inversions behind each."""
        chain = []
        behind = []
        inversions = 0
        net = self.resolve(f"scan_out[{index}]")
        source = f"scan_in[{index}]"
        problem = None
        while net != source:
            if net not in self.drivers:
                problem = f"net {net} has no driver"
                break
            name, _ = self.drivers[net]
            instance = self.instances[name]
            master = instance["master"]
            if master.startswith("sg13g2_sdf"):
                if name in chain:
                    problem = f"the chain loops at {name}"
                    break
                chain.append(name)
                behind.append(inversions)
                input_pin = "SCD"
            elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                input_pin = "A"
            elif master.startswith("sg13g2_inv_"):
                input_pin = "A"
                inversions += 1
            else:
                problem = f"{master} {name} sits in the chain"
                break
            net = self.resolve(instance["pins"][input_pin][0])
        ahead = [inversions - count for count in behind[::-1]]
        return chain[::-1], ahead, inversions, problem


def read_chains(path):
    """Chains as recorded by the stitch: index, clock, length, first and last flop."""
    chains = []
    for line in open(path):
        words = line.split()
        if len(words) == 5:
            chains.append({"index": int(words[0]), "clock": words[1], "length": int(words[2]),
                           "first": words[3].replace("\\", ""), "last": words[4].replace("\\", "")})
    return chains


def break_chain(netlist, chain, folder):
    """Write a copy of the netlist in which one flop of the chain is bypassed."""
    middle = len(chain) // 2
    skipped = chain[middle - 1]
    taker = chain[middle]
    replacement = netlist.instances[skipped]["pins"]["SCD"][1]
    start, end = netlist.instances[taker]["spans"]["SCD"]
    text = netlist.text[:start] + replacement + netlist.text[end:]
    path = os.path.join(folder, "broken.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"scan shift: broken copy takes {taker} from the scan input of {skipped}, so that flop drops out")
    return path


def stream(index, cycles, marker_at):
    """Bits driven into one scan input: 0011 repeated, shifted by the chain index, and a marker."""
    bits = ["0011"[(cycle + index) % 4] for cycle in range(cycles)]
    bits[marker_at:marker_at + len(MARKER)] = list(MARKER)
    return "".join(bits)


def write_bench(folder, ports, streams, cycles, states):
    """Testbench that shifts the streams in, records every scan output and dumps the chains at the end."""
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += [
        f"  logic [{cycles - 1}:0] drive [{len(streams)}];",
        f"  logic [{cycles - 1}:0] seen [{len(streams)}];",
        "",
        "  qiu u_dut (",
        ",\n".join(f"    .{name} ({name})" for _, name, _ in ports),
        "  );",
        "",
        "  // Run both clocks at the shift period",
        f"  initial clk = 1'b0;",
        f"  always #{SHIFT_PERIOD_NS // 2} clk = ~clk;",
        "  assign hclk = clk;",
        "",
        "  // Dump the flops of every chain, scan input first",
        "  task automatic dump_states();",
    ]
    for index, nets in states.items():
        if nets:
            lines.append(f"    $display(\"state %0d %b\", {index}, {{{', '.join('u_dut.' + net for net in nets)}}});")
    lines += [
        "  endtask",
        "",
        "  initial begin",
    ]
    for index, bits in streams.items():
        lines.append(f"    drive[{index}] = {cycles}'b{bits[::-1]};")
    for direction, name, width in ports:
        if direction == "input" and name not in ("clk", "hclk"):
            value = "'1" if name in ("scan_en", "scan_mode", "rst_n", "hresetn") else "'0"
            lines.append(f"    {name} = {value};")
    lines += [
        "",
        "    // Sample every scan output, then drive the next bit",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      #5;",
        f"      if (cycle == {cycles - 1}) dump_states();",
        f"      for (int chain = 0; chain < {len(streams)}; chain++) begin",
        "        seen[chain][cycle] = scan_out[chain];",
        "        scan_in[chain] = drive[chain][cycle];",
        "      end",
        f"      if (cycle % 200 == 0) $display(\"scan shift: cycle %0d\", cycle);",
        f"      #{SHIFT_PERIOD_NS - 5};",
        "    end",
        "",
        f"    for (int chain = 0; chain < {len(streams)}; chain++)",
        "      $display(\"scan_out %0d %b\", chain, seen[chain]);",
        "    $display(\"scan shift: bench done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def compare(chain, driven, seen, inversions):
    """Check one chain's output against its input delayed by the recorded length."""
    length = chain["length"]
    if inversions % 2:
        driven = driven.translate(str.maketrans("01", "10"))
    expected = driven[:len(seen) - length]
    observed = seen[length:]
    mismatches = [cycle + length for cycle, (want, got) in enumerate(zip(expected, observed)) if want != got]
    found = seen.find(MARKER if inversions % 2 == 0 else MARKER.translate(str.maketrans("01", "10")))
    measured = found - driven.find(MARKER) if found >= 0 and driven.find(MARKER) >= 0 else None
    return measured, mismatches, len(observed)


def locate(netlist, index, trace, state, driven, cycles):
    """Name the first flop of a failing chain whose content is not what was shifted in."""
    flops, ahead = trace
    if state is None or len(state) != len(flops):
        return [f"chain {index}: no flop states to locate the fault"]
    last = cycles - 1
    for position, (name, got) in enumerate(zip(flops, state.lower())):
        want = driven[last - position - 1] if last - position - 1 >= 0 else "x"
        if ahead[position] % 2:
            want = {"0": "1", "1": "0"}.get(want, want)
        if got != want:
            pins = netlist.instances[name]["pins"]
            nets = ", ".join(f"{pin} {pins[pin][0]}" for pin in ("CLK", "RESET_B") if pin in pins)
            return [f"chain {index}: flop {position} ({name}) holds {got} where {want} was shifted in ({nets})"]
    return [f"chain {index}: each of the {len(flops)} traced flops holds what was shifted in"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN", help="bypass one flop of this chain first")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    failures = []

    # Read the netlist and the recorded chains
    started = time.time()
    print(f"scan shift: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    scan_width = dict((name, width) for _, name, width in netlist.ports).get("scan_out", 0)
    if sorted(chain["index"] for chain in chains) != list(range(scan_width)) or scan_width == 0:
        sys.exit(f"scan shift: {arguments.chains} does not list one chain for each of {scan_width} scan outputs")
    print(f"scan shift: {len(netlist.instances)} instances, {len(chains)} chains recorded")

    # Break one link when asked
    netlist_path = arguments.netlist
    if arguments.broken is not None:
        chain, _, _, problem = netlist.trace(arguments.broken)
        if problem or len(chain) < 3:
            sys.exit(f"scan shift: chain {arguments.broken} cannot be broken ({problem or 'too short'})")
        netlist_path = break_chain(netlist, chain, arguments.folder)
        netlist = Netlist(netlist_path)

    # Trace each chain through the netlist
    inversions = {}
    traced = {}
    for chain in chains:
        index = chain["index"]
        flops, ahead, inversions[index], problem = netlist.trace(index)
        traced[index] = (flops, ahead)
        if problem:
            failures.append(f"chain {index}: {problem}")
        elif len(flops) != chain["length"]:
            failures.append(f"chain {index}: {len(flops)} flops in the netlist, {chain['length']} recorded")
        elif (flops[0], flops[-1]) != (chain["first"], chain["last"]):
            failures.append(f"chain {index}: ends are {flops[0]} and {flops[-1]}, not as recorded")
        spares = sum(1 for name in flops if name.startswith("spare_"))
        print(f"scan shift: chain {index} on {chain['clock']}, {len(flops)} flops traced ({spares} spares), {inversions[index]} inversions")

    # Generate the bench
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 2 * len(MARKER) + 4 * len(chains)
    streams = {chain["index"]: stream(chain["index"], cycles, longest // 2 + 3 * chain["index"]) for chain in chains}
    states = {index: [netlist.instances[name]["pins"]["Q"][1] for name in flops] for index, (flops, _) in traced.items()}
    bench = write_bench(arguments.folder, netlist.ports, streams, cycles, states)
    files = os.path.join(arguments.folder, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(kit_models() + [os.path.abspath(netlist_path), os.path.abspath(bench)]) + "\n")

    # Run the simulator
    command = arguments.simulator.format(files=files, top="scan_shift_tb")
    print(f"scan shift: {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, running {command}")
    log_path = os.path.join(arguments.folder, "simulation.log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    log_text = open(log_path, errors="replace").read()
    if result.returncode != 0:
        failures.append(f"simulator exit code {result.returncode}, see {log_path}")
    if "scan shift: bench done" not in log_text:
        failures.append(f"the bench did not finish, see {log_path}")

    # Check length and content at each scan output
    recorded = dict(re.findall(r"^scan_out (\d+) ([01xXzZ]+)$", log_text, re.MULTILINE))
    states_seen = dict(re.findall(r"^state (\d+) ([01xXzZ]+)$", log_text, re.MULTILINE))
    for chain in chains:
        index = chain["index"]
        driven = streams[index]
        if str(index) not in recorded:
            failures.append(f"chain {index}: no output recorded")
            continue
        seen = recorded[str(index)][::-1].lower()
        measured, mismatches, checked = compare(chain, driven, seen, inversions[index])
        length = "no marker seen" if measured is None else f"length {measured}"
        print(f"scan shift: scan_out[{index}] {length} (recorded {chain['length']}), {checked - len(mismatches)} of {checked} bits as shifted in")
        if measured != chain["length"]:
            failures.append(f"chain {index}: {length}, {chain['length']} expected")
        if mismatches:
            failures.append(f"chain {index}: {len(mismatches)} bits differ, first in cycle {mismatches[0]}")
            failures += locate(netlist, index, traced[index], states_seen.get(str(index)), driven, cycles)

    # Report
    print(f"scan shift: {time.time() - started:.1f} s")
    for failure in failures:
        print(f"scan shift: FAIL {failure}")
    if failures:
        sys.exit(1)
    spares = sum(1 for flops, _ in traced.values() for name in flops if name.startswith("spare_"))
    print(f"scan shift: PASS, {len(chains)} chains shift {sum(chain['length'] for chain in chains)} flops, {spares} of them spares")


if __name__ == "__main__":
    main()
