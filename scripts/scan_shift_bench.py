#!/usr/bin/env python3
"""Write a testbench that shifts a pattern through every scan chain of a netlist at once."""

import argparse
import json

from bench import declarations, instance, width
from netlist import fail

BENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

{declarations}

  logic scan_clock = 1'b0;
  always #{half_period} scan_clock = ~scan_clock;

{clocks}

{dut}

  bit   pattern [CHAINS][CYCLES];
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];
  int   rises [CHAINS];
  int   falls [CHAINS];
  int   compared;
  int   failed_chains;
  logic expected;
  logic [15:0] lfsr;

  initial begin
    // a 16-bit LFSR a chain, each from its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h2F1B);
      if (lfsr == 16'h0) lfsr = 16'h1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {{lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]}};
      end
    end

{holds}

    // Shift: scan_in changes and scan_out is sampled while the clock is low.
    compared = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          compared++;
          if (cycle > LENGTH[chain]) begin
            if (pattern[chain][cycle - LENGTH[chain]] && !pattern[chain][cycle - LENGTH[chain] - 1]) rises[chain]++;
            if (!pattern[chain][cycle - LENGTH[chain]] && pattern[chain][cycle - LENGTH[chain] - 1]) falls[chain]++;
          end
          if ($isunknown({scan_out}[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out is %b, %b expected", chain, cycle, {scan_out}[chain], expected);
          end else if ({scan_out}[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out is %b, %b expected", chain, cycle, {scan_out}[chain], expected);
          end
        end
        {scan_in}[chain] = pattern[chain][cycle];
      end
      @(posedge scan_clock);
      @(negedge scan_clock);
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || rises[chain] == 0 || falls[chain] == 0) begin
        failed_chains++;
        $display("chain %0d FAIL: length %0d, %0d wrong, %0d unknown, %0d rises and %0d falls compared",
                 chain, LENGTH[chain], mismatches[chain], unknowns[chain], rises[chain], falls[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d cycles, %0d bits compared, %0d chains failing", CHAINS, CYCLES, compared,
             failed_chains);
    if (failed_chains != 0)
      $error("scan shift FAIL");
    else
      $display("scan shift PASS");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain table of the chain check")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held during shift; other inputs are held at 0")
    parser.add_argument("--extra", type=int, default=128, help="cycles beyond the longest chain")
    parser.add_argument("--period", type=float, default=10.0, help="scan clock period in ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.chains) as handle:
            table = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read chain table {args.chains}: {error}")
    if not table.get("pass"):
        fail(f"the chain check failed on {table.get('netlist')}, so the chains cannot be shifted")
    chains = table["chains"]
    ports = table["ports"]
    by_name = {port[0]: port for port in ports}
    for name in ("scan_in", "scan_out"):
        if name not in by_name:
            fail(f"module {table['module']} has no port {name}")
    if [chain["index"] for chain in chains] != list(range(width(by_name["scan_out"]))):
        fail("chains are not numbered 0 to the width of scan_out")

    clocks = sorted({chain["domain"] for chain in chains})
    for clock in clocks:
        if by_name.get(clock, [None, None])[1] != "input":
            fail(f"clock domain {clock} is not an input port")
    holds = {}
    for entry in args.set:
        name, _, value = entry.partition("=")
        if by_name.get(name, [None, None])[1] != "input":
            fail(f"--set {name}: no such input")
        holds[name] = value
    lines = []
    for name, direction, *_ in ports:
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        lines.append(f"    {name} = {holds.get(name, chr(39) + '0')};")

    cycles = max(chain["length"] for chain in chains) + args.extra
    text = BENCH.format(
        chains=len(chains), cycles=cycles,
        lengths=", ".join(str(chain["length"]) for chain in chains),
        inverts=", ".join(str(chain["inverting"] % 2) for chain in chains),
        declarations=declarations(ports),
        half_period=args.period / 2,
        clocks="\n".join(f"  assign {clock} = scan_clock;" for clock in clocks),
        dut=instance(table["module"], ports),
        holds="\n".join(lines),
        scan_in="scan_in", scan_out="scan_out")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan shift testbench: {len(chains)} chains, {cycles} cycles, clocks {', '.join(clocks)}, "
          f"held " + ", ".join(f"{name}={value}" for name, value in sorted(holds.items())))


if __name__ == "__main__":
    main()
