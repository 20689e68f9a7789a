#!/usr/bin/env python3
"""Scan shift simulation of a stitched level, from its netlist and its chain file."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLD_FLAVOURS = ["R", "L", "SL"]
PATTERN_BITS = 160
CLOCK_PERIOD_NS = 10


def read_chains(path):
    chains = {}
    cells = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            number = int(words[1])
            chains[number] = {"flops": int(words[4]), "parity": int(words[5]), "lockups": int(words[6])}
        elif words[0] == "cell":
            cells.setdefault(int(words[1]), []).append((int(words[2]), words[3], words[5]))
    if not chains:
        raise SystemExit(f"scan shift: no chains in {path}")
    for number, chain in chains.items():
        flops = [cell for cell in cells.get(number, []) if cell[1] == "flop"]
        if len(flops) != chain["flops"]:
            raise SystemExit(f"scan shift: chain {number} of {path} lists {len(flops)} flops, not {chain['flops']}")
        chain["cells"] = flops
    return chains


def module_ports(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"scan shift: no module {top} in {netlist}")
    ports = []
    for line in text[start.end():].splitlines():
        declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if declaration:
            direction, high, low, name = declaration.groups()
            width = int(high) - int(low) + 1 if high is not None else 1
            ports.append((direction, name, width))
        elif re.match(r"\s*(wire|\w+_ASAP7_75t_\w+|\\)", line):
            break
    return ports


def write_models(kit, folder):
    # Run-time copies of the kit's cell models for every threshold flavour. The specify blocks
    # go, so the delayed copies of the inputs that their timing checks would drive are tied to
    # the inputs. Flop and latch outputs take 10 ps, so that data launched on an edge cannot
    # race that edge through the zero-delay buffers of a clock tree.
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for group in CELL_GROUPS:
        sources = sorted(Path(kit).glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(sources) != 1:
            raise SystemExit(f"scan shift: expected one {group} model in {kit}, found {len(sources)}")
        text = sources[0].read_text()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

        # Only a delayed copy of an input port is tied. The scan flops' own gates drive their
        # inverted copies (delayed_D__bar), and a second driver there slows the simulation by
        # orders of magnitude.
        def tie_module(module):
            inputs = {name.strip() for declaration in re.findall(r"\binput\s+([^;]+);", module.group(0))
                      for name in declaration.split(",")}

            def tie_delayed(match):
                names = [name.strip() for name in match.group(1).split(",")]
                copies = [name for name in names if name[len("delayed_"):] in inputs]
                for name in copies:
                    if re.search(rf"\(\s*{name}\s*,", module.group(0)):
                        raise SystemExit(f"scan shift: {name} of a {group} model is driven by a gate too")
                assigns = "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in copies)
                return match.group(0) + assigns

            return re.sub(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie_delayed, module.group(0))

        text = re.sub(r"\bmodule\b.*?\bendmodule\b", tie_module, text, flags=re.S)
        if group == "SEQ":
            text = re.sub(r"\bbuf\s*\((Q|QN),", r"buf #0.01 (\1,", text)
        for flavour in THRESHOLD_FLAVOURS:
            copy = folder / f"{group.lower()}_{flavour}.v"
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(copy)
    return files


def pattern(length, generator):
    bits = [0] * 16 + [1] + [0] * 16
    bits += [1] * 16 + [0] + [1] * 16
    bits += [0, 1] * 8 + [0, 0, 1, 1] * 4
    bits += [generator.randrange(2) for _ in range(max(0, length - len(bits)))]
    return bits[:length]


def tie_scan_in(netlist, instance, copy):
    # Bad input: the SI pin of one chain flop tied low in a copy of the netlist
    name = instance.replace("\\", "")
    lines = Path(netlist).read_text().splitlines(keepends=True)
    declaration = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(")
    for index, line in enumerate(lines):
        if declaration.match(line):
            for pin_index in range(index, min(index + 12, len(lines))):
                if ".SI(" in lines[pin_index]:
                    lines[pin_index] = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[pin_index])
                    Path(copy).write_text("".join(lines))
                    return
    raise SystemExit(f"scan shift: no SI pin of {name} in {netlist}")


def bench(top, ports, clock_ports, width, cycles, folder):
    connections = []
    for direction, name, port_width in ports:
        if name in clock_ports:
            connections.append(f".{name} (scan_clk)")
        elif name in ("scan_mode", "scan_en"):
            connections.append(f".{name} (1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in (scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out (scan_out)")
        elif direction == "input":
            connections.append(f".{name} ({port_width}'d0)")
        else:
            connections.append(f".{name} ()")
    joined = ",\n    ".join(connections)
    return f"""`timescale 1ns/10ps
module scan_shift_tb;

  localparam int WIDTH = {width};
  localparam int CYCLES = {cycles};

  logic scan_clk;
  logic [WIDTH-1:0] scan_in;
  wire [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] stimulus [0:CYCLES-1];
  logic [WIDTH-1:0] expected [0:CYCLES-1];
  logic [WIDTH-1:0] checked [0:CYCLES-1];
  int mismatches [WIDTH];
  int first_mismatch [WIDTH];
  int compared [WIDTH];
  int failed;

  {top} dut (
    {joined}
  );

  initial begin
    $readmemb("{folder}/stimulus.mem", stimulus);
    $readmemb("{folder}/expected.mem", expected);
    $readmemb("{folder}/checked.mem", checked);
    for (int chain = 0; chain < WIDTH; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      compared[chain] = 0;
    end
    scan_clk = 1'b0;

    // Each cycle reads scan_out after the last rising edge, then shifts the next bit in
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{CLOCK_PERIOD_NS // 2 - 1};
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (checked[cycle][chain] === 1'b1) begin
          compared[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end
      #1 scan_clk = 1'b1;
      #{CLOCK_PERIOD_NS // 2} scan_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      $display("chain %0d: %0d of %0d bits wrong, first at cycle %0d", chain, mismatches[chain], compared[chain],
               first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failed);
    end
    $finish;
  end

endmodule
"""


def run(command, log, timeout, cwd):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\nscan shift: stopped after {timeout} s\n")
            return None
        except FileNotFoundError as error:
            output.write(f"\nscan shift: {error}\n")
            return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--chains", required=True, help="the level's chain file")
    parser.add_argument("--partition-netlist", help="netlist of the hardened partition inside the level")
    parser.add_argument("--partition-chains", help="chain file of that partition")
    parser.add_argument("--partition-count", type=int, default=0)
    parser.add_argument("--source", action="append", default=[], help="models of the macros")
    parser.add_argument("--clock-port", action="append", default=["scan_clk"],
                        help="a port that carries scan_clk in test mode, besides scan_clk itself")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--command", required=True,
                        help="simulator command that compiles and runs the source list {files} with the bench {top}")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--fault", choices=["tied-si", "length"],
                        help="plant one bad input on a chain of the level and pass only if that chain alone fails")
    parser.add_argument("--fault-chain", type=int, default=3)
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Chains by scan port: the level's own, then each partition copy's in instance order
    level_chains = read_chains(arguments.chains)
    by_port = dict(level_chains)
    netlists = [Path(arguments.netlist).resolve()]
    if arguments.partition_count:
        partition_chains = read_chains(arguments.partition_chains)
        for copy in range(arguments.partition_count):
            for number, chain in partition_chains.items():
                by_port[len(level_chains) + copy * len(partition_chains) + number] = chain
        netlists.append(Path(arguments.partition_netlist).resolve())
    width = len(by_port)
    if sorted(by_port) != list(range(width)):
        raise SystemExit("scan shift: the chains do not cover the scan ports 0 to %d" % (width - 1))

    ports = module_ports(netlists[0], arguments.top)
    scan_width = {name: port_width for _, name, port_width in ports if name in ("scan_in", "scan_out")}
    if scan_width.get("scan_in") != width or scan_width.get("scan_out") != width:
        raise SystemExit(f"scan shift: {arguments.top} has scan ports {scan_width}, the chain files give {width}")

    # Bad inputs
    lengths = {number: chain["flops"] for number, chain in by_port.items()}
    if arguments.fault == "tied-si":
        cells = level_chains[arguments.fault_chain]["cells"]
        victim = cells[len(cells) // 2][2]
        copy = build / "netlist_tied_si.v"
        tie_scan_in(netlists[0], victim, copy)
        netlists[0] = copy
        print(f"scan shift: fault, SI of {victim} on chain {arguments.fault_chain} tied low")
    elif arguments.fault == "length":
        lengths[arguments.fault_chain] += 1
        print(f"scan shift: fault, chain {arguments.fault_chain} taken as {lengths[arguments.fault_chain]} flops long")

    # Patterns and expected outputs: after a chain's length in cycles, scan_out repeats scan_in,
    # inverted when the chain holds an odd number of inverting cells
    cycles = max(lengths.values()) + PATTERN_BITS
    stimulus = []
    for number in range(width):
        stimulus.append(pattern(cycles, random.Random(arguments.seed * 1000 + number)))
    with open(build / "stimulus.mem", "w") as stim, open(build / "expected.mem", "w") as expect, \
            open(build / "checked.mem", "w") as check:
        for cycle in range(cycles):
            stim_word = []
            expect_word = []
            check_word = []
            for number in reversed(range(width)):
                stim_word.append(str(stimulus[number][cycle]))
                delay = lengths[number]
                if cycle >= delay:
                    expect_word.append(str(stimulus[number][cycle - delay] ^ by_port[number]["parity"]))
                    check_word.append("1")
                else:
                    expect_word.append("0")
                    check_word.append("0")
            stim.write("".join(stim_word) + "\n")
            expect.write("".join(expect_word) + "\n")
            check.write("".join(check_word) + "\n")

    # Bench, cell models and source list
    (build / "scan_shift_tb.sv").write_text(bench(arguments.top, ports, arguments.clock_port, width, cycles, build))
    models = write_models(arguments.kit_models, build / "models")
    sources = [str(path) for path in netlists] + [str(Path(path).resolve()) for path in arguments.source]
    sources.append(str(build / "scan_shift_tb.sv"))
    (build / "sources.f").write_text("\n".join([str(path) for path in models] + sources) + "\n")

    command = shlex.split(arguments.command.replace("{files}", str(build / "sources.f")).replace("{top}", "scan_shift_tb"))
    if not command:
        print("scan shift: FAIL, no simulator command")
        return 2
    log = build / "simulation.log"
    started = time.monotonic()
    status = run(command, log, arguments.timeout, build)
    elapsed = time.monotonic() - started

    # Verdict: every chain must report, and only SCAN PASS passes
    text = log.read_text() if log.exists() else ""
    reports = {int(number): int(wrong) for number, wrong in re.findall(r"^chain (\d+): (\d+) of \d+ bits wrong", text, re.M)}
    for line in text.splitlines():
        if line.startswith("chain ") or line.startswith("SCAN"):
            print(f"  {line}")
    print(f"scan shift: {arguments.top}, {width} chains, {cycles} cycles, {elapsed:.0f} s, log {log}")
    complete = status == 0 and len(reports) == width
    if not complete:
        print(f"scan shift: FAIL, the simulation did not finish (status {status}, {len(reports)} of {width} chains reported)")
        return 2
    failing = sorted(number for number, wrong in reports.items() if wrong)
    if arguments.fault:
        if failing == [arguments.fault_chain] and "SCAN FAIL" in text:
            print(f"scan shift: the planted fault fails chain {arguments.fault_chain} alone, as it must")
            return 0
        print(f"scan shift: FAIL, the planted fault on chain {arguments.fault_chain} gave failing chains {failing}")
        return 1
    if failing or "SCAN PASS" not in text:
        print(f"scan shift: FAIL on chains {failing}")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
