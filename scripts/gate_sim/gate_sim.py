#!/usr/bin/env python3
# Gate-level scan shift and image bus checks

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHAINS = 17
CORE_CHAINS = 16
SCAN_PERIOD_PS = 40000
CORE_PERIOD_PS = 8695
FABRIC_PERIOD_PS = 20000
IMAGE_LATENCY = 2
IMAGE_CYCLES = 300


def fail(check, message):
    print(f"{check}: FAIL, {message}")
    sys.exit(1)


def run(command, log, check):
    print(f"{check}: running {command[0]} (log {log})")
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(check, f"{command[0]} exited with {result.returncode}")


def read_chains(path, check):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) (clk|hclk) (\d+) (\S+) (\S+)", line.strip())
        if not match:
            fail(check, f"{path}:{number}: cannot read '{line}'")
        index, clock, length, first, last = match.groups()
        chains.append({
            "index": int(index),
            "clock": clock,
            "length": int(length),
            "first": first.replace("\\", ""),
            "last": last.replace("\\", ""),
        })
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        fail(check, f"{path} lists chains {[chain['index'] for chain in chains]}, expected 0 to {CHAINS - 1}")
    for chain in chains:
        expected = "clk" if chain["index"] < CORE_CHAINS else "hclk"
        if chain["clock"] != expected:
            fail(check, f"{path}: chain {chain['index']} is on {chain['clock']}, expected {expected}")
    return chains


def probe(name, pin):
    return f"dut.\\{name} .{pin}"


def write_bench(path, chains):
    if chains:
        first = ", ".join(probe(chain["first"], "Q") for chain in reversed(chains))
        last = ", ".join(probe(chain["last"], "Q") for chain in reversed(chains))
    else:
        first = last = f"{CHAINS}'d0"
    path.write_text(f"""// Gate-level testbench for scan shift and the image bus
`timescale 1ps/1ps

module hpf_gate_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic sen_valid = 1'b0;
  logic sen_ready;
  logic [63:0] sen_data = '0;
  logic [11:0] sen_offset = '0;
  logic sen_sof = 1'b0;
  logic [3:0] sen_frame = '0;
  logic prv_valid = 1'b0;
  logic prv_ready;
  logic [63:0] prv_data = '0;
  logic [11:0] prv_offset = '0;
  logic prv_sof = 1'b0;
  logic [3:0] prv_frame = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [47:0] res_data;
  logic img_in_valid = 1'b0;
  logic [127:0] img_in_data = '0;
  logic img_out_valid;
  logic [127:0] img_out_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  logic [{CHAINS - 1}:0] scan_out;

  hpf dut (.*);

  logic [{CHAINS - 1}:0] pattern [0:4095];
  logic [{CHAINS - 1}:0] first_q;
  logic [{CHAINS - 1}:0] last_q;
  assign first_q = {{{first}}};
  assign last_q = {{{last}}};

  integer core_half;
  integer fabric_half;
  integer cycles;
  string test;
  string pattern_file;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "none";
    core_half = test == "scan" ? {SCAN_PERIOD_PS // 2} : {CORE_PERIOD_PS // 2};
    fabric_half = test == "scan" ? {SCAN_PERIOD_PS // 2} : {FABRIC_PERIOD_PS // 2};
  end

  always #(core_half) clk = ~clk;
  always #(fabric_half) hclk = ~hclk;

  // Scan shift
  task automatic shift_run();
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("TB ERROR missing +pattern or +cycles");
      $finish;
    end
    $readmemh(pattern_file, pattern);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      $display("S %0d %b %b %b", n, scan_out, first_q, last_q);
      scan_in = pattern[n];
    end
  endtask

  // Image bus, with a core reset in the middle
  task automatic image_run();
    logic [31:0] count;
    repeat (4) @(negedge clk);
    hresetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < {IMAGE_CYCLES}; n++) begin
      @(negedge clk);
      count = 32'(n);
      $display("I %0d %b %h %b %h", n, img_in_valid, img_in_data, img_out_valid, img_out_data);
      img_in_valid = n % 3 != 0;
      img_in_data = {{count + 32'd3, ~count, count + 32'h10000, count}};
      rst_n = !(n >= 100 && n < 140);
    end
  endtask

  initial begin
    #1;
    if (test == "scan")
      shift_run();
    else if (test == "image")
      image_run();
    else
      $display("TB ERROR unknown test %s", test);
    $display("TB DONE");
    $finish;
  end

endmodule
""")


def build(args, chains, check):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Generate cell models from Liberty
    cells = work / "cells.v"
    print(f"{check}: generating cell models from {args.liberty}")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
        work / "cells.log", check)

    bench = work / "hpf_gate_tb.sv"
    write_bench(bench, chains)

    # Compile the netlist with Verilator
    print(f"{check}: compiling {args.netlist} with Verilator")
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
        "-Wno-COMBDLY", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "-O1",
        "--top-module", "hpf_gate_tb", "--Mdir", str(work / "obj"), "-o", "hpf_gate_tb",
        str(cells), str(HERE / "models.v"), args.netlist, str(bench),
    ]
    run(command, work / "verilator.log", check)
    return work / "obj" / "hpf_gate_tb"


def simulate(binary, plusargs, log, check):
    run([str(binary), "+verilator+rand+reset+2", "+verilator+seed+7", *plusargs], log, check)
    lines = Path(log).read_text(errors="replace").splitlines()
    if "TB DONE" not in lines:
        fail(check, f"the simulation did not finish ({log})")
    errors = [line for line in lines if line.startswith("TB ERROR")]
    if errors:
        fail(check, errors[0])
    return lines


def scan_check(args):
    check = "check-scan"
    for path in (args.netlist, args.chains, args.liberty):
        if not Path(path).is_file():
            fail(check, f"missing input {path}")
    chains = read_chains(args.chains, check)
    lengths = [chain["length"] for chain in chains]
    print(f"{check}: {args.chains} lists {CHAINS} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")

    # Every scan flop must be on some chain
    netlist = Path(args.netlist).read_text()
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", netlist, re.M))
    print(f"{check}: {args.netlist} has {flops} scan flops")
    if flops != sum(lengths):
        fail(check, f"the chains hold {sum(lengths)} flops, but the netlist has {flops}")
    for chain in chains:
        for end in ("first", "last"):
            if f"\\{chain[end]} " not in netlist:
                fail(check, f"chain {chain['index']}: {end} flop {chain[end]} is not in the netlist")

    binary = build(args, chains, check)

    # Shift a random pattern through every chain at once
    cycles = max(lengths) + 128
    if cycles > 4096:
        fail(check, f"chains of {max(lengths)} flops do not fit the testbench's pattern memory")
    generator = random.Random(2)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = Path(args.work) / "scan_pattern.hex"
    pattern_file.write_text("".join(f"{word:05x}\n" for word in pattern))
    print(f"{check}: shifting {cycles} cycles with scan_mode and scan_en high, both clocks at {SCAN_PERIOD_PS / 1000:g} ns")
    lines = simulate(binary, ["+test=scan", f"+pattern={pattern_file}", f"+cycles={cycles}"],
                     Path(args.work) / "scan.log", check)

    samples = {}
    for line in lines:
        if not line.startswith("S "):
            continue
        match = re.fullmatch(r"S (\d+) ([01]{%d}) ([01]{%d}) ([01]{%d})" % (CHAINS, CHAINS, CHAINS), line)
        if not match:
            fail(check, f"cannot read simulator line '{line}'")
        samples[int(match.group(1))] = [int(field[::-1][bit]) for field in match.groups()[1:] for bit in range(CHAINS)]
    if sorted(samples) != list(range(cycles)):
        fail(check, f"the simulation printed {len(samples)} of {cycles} cycles")

    def column(n, field, chain):
        return samples[n][field * CHAINS + chain]

    def sent(n, chain):
        return (pattern[n] >> chain) & 1

    # Find the shift delay of each chain and compare it with its length
    failures = 0
    print(f"{check}: chain  clock  expected  measured  first  last   result")
    for chain in chains:
        index = chain["index"]
        measured = None
        for delay in range(1, cycles - 64):
            if all(column(n, 0, index) == sent(n - delay, index) for n in range(delay, cycles)):
                measured = delay
                break
        first_ok = all(column(n, 1, index) == sent(n - 1, index) for n in range(1, cycles))
        last_ok = measured is not None and all(
            column(n, 2, index) == sent(n - chain["length"], index) for n in range(chain["length"], cycles))
        good = measured == chain["length"] and first_ok and last_ok
        failures += not good
        print(f"{check}: {index:5d}  {chain['clock']:5s}  {chain['length']:8d}  {measured if measured else '-':>8}"
              f"  {'yes' if first_ok else 'no':5s}  {'yes' if last_ok else 'no':5s}  {'ok' if good else 'WRONG'}")
    if failures:
        fail(check, f"{failures} of {CHAINS} chains do not shift as listed in {args.chains}")
    print(f"{check}: PASS, all {CHAINS} chains shift {sum(lengths)} flops in order")


def image_check(args):
    check = "check-image"
    for path in (args.netlist, args.liberty):
        if not Path(path).is_file():
            fail(check, f"missing input {path}")
    binary = build(args, [], check)

    print(f"{check}: driving a counting pattern on img_in for {IMAGE_CYCLES} clk cycles, core reset in cycles 100 to 139")
    lines = simulate(binary, ["+test=image"], Path(args.work) / "image.log", check)
    driven = {}
    seen = {}
    for line in lines:
        if not line.startswith("I "):
            continue
        match = re.fullmatch(r"I (\d+) ([01]) ([0-9a-f]{32}) ([01]) ([0-9a-f]{32})", line)
        if not match:
            fail(check, f"cannot read simulator line '{line}'")
        n = int(match.group(1))
        seen[n] = match.group(4) + match.group(5)
        driven[n - 1] = match.group(2) + match.group(3)
    if len(seen) != IMAGE_CYCLES:
        fail(check, f"the simulation printed {len(seen)} of {IMAGE_CYCLES} cycles")

    # Line n shows the input taken at the edge before it and the output that the receiver takes at the edge
    # after it, so a pipeline of two registers shows its input again two lines later.
    latencies = [delay for delay in range(1, 8)
                 if all(seen[n] == driven[n - delay] for n in range(delay + 1, IMAGE_CYCLES))]
    print(f"{check}: measured latency {latencies[0] if latencies else 'none'} clk cycles, expected {IMAGE_LATENCY}")
    if latencies != [IMAGE_LATENCY]:
        wrong = [n for n in range(IMAGE_LATENCY + 1, IMAGE_CYCLES) if seen[n] != driven[n - IMAGE_LATENCY]]
        if wrong:
            n = wrong[0]
            print(f"{check}: cycle {n}: img_out {seen[n]}, expected {driven[n - IMAGE_LATENCY]}")
        fail(check, f"img_out does not follow img_in by exactly {IMAGE_LATENCY} clk cycles")
    print(f"{check}: PASS, img_out follows img_in by exactly {IMAGE_LATENCY} clk cycles, through a core reset")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=["scan", "image"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    try:
        if args.test == "scan":
            scan_check(args)
        else:
            image_check(args)
    except SystemExit:
        raise
    except Exception as error:
        fail(f"check-{args.test}", f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
