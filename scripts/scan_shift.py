#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

from scan_chains import block_entry, read_liberty, read_netlist, read_taken, trace

CLOCKS = ("core_clk", "ring_clk")
RESETS = ("core_rst_n", "ring_rst_n")
HELD_HIGH = ("scan_en", "test_mode")
SHIFT_PERIOD_NS = 40


def index_list(text):
    indices = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        indices += range(int(first), int(last or first) + 1)
    return indices


def write_bench(path, module, table, extra, seed):
    chains = table["chains"]
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + extra
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = "".join("1" if chain["inverted"] else "0" for chain in reversed(chains))

    connections = []
    for name, direction in module.ports.items():
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in RESETS:
            connections.append(f".{name}(reset_n)")
        elif name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    ports = ",\n    ".join(connections)

    # Inputs change and outputs are sampled on the falling edge, so a bit driven in
    # cycle t must show at the chain's output in cycle t plus the chain's length.
    text = f"""`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  {module.name} dut (
    {ports}
  );

  always #{SHIFT_PERIOD_NS // 2} clock = ~clock;

  logic [CHAINS-1:0] sent [CYCLES];
  int errors [CHAINS];
  int first_error [CHAINS];
  int failed;

  initial begin
    void'($urandom({seed}));
    foreach (errors[chain]) begin
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
          if (errors[chain] == 0)
            first_error[chain] = cycle;
          errors[chain]++;
        end
        sent[cycle][chain] = 1'($urandom);
      end
      scan_in = sent[cycle];
      @(negedge clock);
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("shift chain %0d: %0d flops, %0d bits ok", chain, LENGTH[chain], CYCLES - LENGTH[chain]);
      end else begin
        $display("shift chain %0d: %0d flops, %0d of %0d bits wrong, first in cycle %0d", chain, LENGTH[chain],
                 errors[chain], CYCLES - LENGTH[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed != 0)
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
"""
    with open(path, "w") as bench:
        bench.write(text)


def report(table):
    lengths = [chain["length"] for chain in table["chains"]]
    taken = "" if table.get("taken") is None else f" ({table['taken']} taken)"
    print(f"{table['top']}: {len(lengths)} chains, {table['flops']} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{table['spares']} spares{taken}, {table['spare_flops']} of them flops off the chains")
    for chain in table["chains"]:
        source = "none" if chain["source"] is None else f"scan_in[{chain['source']}]"
        print(f"  {source:>12} -> scan_out[{chain['index']}]  {chain['length']:5d} flops  {chain['clock']}"
              f"{'  inverted' if chain['inverted'] else ''}")
    for problem in table["problems"][:30]:
        print(f"FAIL  {problem}")
    if len(table["problems"]) > 30:
        print(f"FAIL  and {len(table['problems']) - 30} more")


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a stitched netlist and shift through it.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan_out bits, each of which carries one chain")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=INDICES",
                        help="the clock of some chains, as ring_clk=35")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--taken", metavar="FILE",
                        help="spares that an ECO took, one instance name a line, judged as functional cells")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="cell and macro models for the simulator")
    parser.add_argument("--simulate", required=True, help="simulator command, to which the file list is appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra", type=int, default=160, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    # Copies keep the check on one version of each netlist while the layout is rebuilt.
    shutil.rmtree(options.work, ignore_errors=True)
    os.makedirs(options.work)
    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    failed = False

    # BLOCKS
    blocks = {}
    copies = []
    for path in options.block:
        copy = os.path.join(options.work, f"block{len(copies)}.v")
        shutil.copy(path, copy)
        copies.append(copy)
        for module in read_netlist(copy).values():
            if "scan_out" not in module.ports:
                continue
            high, low = module.ranges.get("scan_out", (0, 0))
            table = trace(module, cells, abs(high - low) + 1, {}, {})
            report(table)
            failed |= bool(table["problems"])
            blocks[module.name] = block_entry(table)

    # TOP
    copy = os.path.join(options.work, "netlist.v")
    shutil.copy(options.netlist, copy)
    copies.append(copy)
    module = read_netlist(copy)[options.top]
    clocks = {}
    for item in options.clock:
        port, _, indices = item.partition("=")
        clocks.update({index: port for index in index_list(indices)})
    taken = read_taken(options.taken) if options.taken else None
    table = trace(module, cells, options.chains, clocks, blocks, taken)
    report(table)
    failed |= bool(table["problems"])
    with open(os.path.join(options.work, "chains.json"), "w") as out:
        json.dump(table, out, indent=1)

    # SHIFT
    bench = os.path.join(options.work, "scan_tb.sv")
    write_bench(bench, module, table, options.extra, options.seed)
    files = os.path.join(options.work, "files.f")
    with open(files, "w") as out:
        out.write("\n".join(options.model + copies + [bench]) + "\n")
    log = os.path.join(options.work, "shift.log")
    with open(log, "w") as out:
        run = subprocess.run(shlex.split(options.simulate) + [files], stdout=out, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    results = [line for line in lines if line.startswith("shift chain") or "SCAN " in line]
    for line in results:
        if "ok" not in line:
            print(line.strip())
    verdict = [line for line in results if re.search(r"SCAN (PASS|FAIL)", line)]
    if run.returncode or not verdict or "SCAN PASS" not in verdict[-1]:
        print(f"FAIL  shift simulation (exit {run.returncode}), see {log}")
        failed = True
    print(f"scan {options.top}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
