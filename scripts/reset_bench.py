#!/usr/bin/env python3
"""Write a four-state reset testbench that reports every unknown control output after reset."""

import argparse

from bench import declarations, instance, ports_from_rtl
from netlist import fail, read_module

# Outputs by clock. Control outputs are checked on every sample. A payload field
# is checked while its valid is high or unknown, since its register has no reset
# and only the valid qualifies it. Wide data, address and scan buses are left
# out, and an output that is in none of the lists fails the run.
RESPONSE_FIELDS = {
    "cl_rsp_id": "cl_rsp_valid", "cl_rsp_beat": "cl_rsp_valid", "cl_rsp_error": "cl_rsp_valid",
    "cl_rsp_test": "cl_rsp_valid",
    "cl_snp_rsp_id": "cl_snp_rsp_valid", "cl_snp_rsp_hit": "cl_snp_rsp_valid",
    "cl_snp_rsp_dirty": "cl_snp_rsp_valid",
    "mem_rd_id": "mem_rd_valid",
    "mem_wb_id": "mem_wb_valid", "mem_wb_beat": "mem_wb_valid", "mem_wb_poison": "mem_wb_valid",
}

LEVELS = {
    "l2_slice": {
        "clocks": {"clk": 0.938},
        "resets": {"rst_n": "clk"},
        "control": {
            "clk": ["cl_req_ready", "cl_rsp_valid", "cl_snp_req_ready", "cl_snp_rsp_valid", "mem_rd_valid",
                    "mem_wb_valid", "ctl_cmd_ready", "ctl_done", "ctl_march_fail", "ctl_err_valid"],
        },
        "payload": {"clk": {**RESPONSE_FIELDS, "ctl_err_kind": "ctl_err_valid", "ctl_err_way": "ctl_err_valid",
                            "ctl_err_set": "ctl_err_valid"}},
        "unchecked": ["cl_rsp_data", "mem_rd_line", "mem_wb_line", "mem_wb_data", "scan_out"],
        "idle": {},
        # init walk within 80 cycles of the release, then some more
        "cycles": 120,
    },
    "l2_top": {
        "clocks": {"clk": 0.938, "hclk": 2.5},
        "resets": {"rst_n": "clk", "hresetn": "hclk"},
        "control": {
            "clk": ["cl_req_ready", "cl_rsp_valid", "cl_snp_req_ready", "cl_snp_rsp_valid", "mem_rd_valid",
                    "mem_wb_valid"],
            "hclk": ["ahb_hreadyout", "ahb_hresp"],
        },
        "payload": {"clk": RESPONSE_FIELDS, "hclk": {}},
        "unchecked": ["cl_rsp_data", "mem_rd_addr", "mem_wb_addr", "mem_wb_data", "ahb_hrdata", "scan_out"],
        "idle": {"ahb_hready": "1'b1"},
        # the synchronizer and the spine ahead of the slices' walk
        "cycles": 160,
    },
}

RESET_CYCLES = 16

BENCH = """\
`timescale 1ns/1ps

module reset_tb;

{declarations}

{clocks}

{dut}

  int samples [string];
  int unknown_samples [string];
  int first_unknown [string];
  int failed;
  int never;

{monitors}

  initial begin
{counters}

    // every input known, both modes off, every reset asserted
{inputs}

    // Each reset is held for {reset_cycles} cycles of its clock and released away from an edge.
    fork
{releases}
    join
    wait ({done});

    failed = 0;
    never = 0;
    foreach (samples[name]) begin
      if (unknown_samples[name] != 0) begin
        failed++;
        $display("UNKNOWN %s: %0d of %0d samples, first %0d cycles after its reset ended", name,
                 unknown_samples[name], samples[name], first_unknown[name]);
      end
    end
{never_checks}
    $display("reset: %0d outputs watched, %0d unknown, %0d control outputs never sampled", samples.num(), failed,
             never);
    if (failed != 0 || never != 0 || samples.num() != {expected})
      $error("reset FAIL");
    else
      $display("reset PASS");
    $finish;
  end

endmodule
"""

MONITOR = """\
  // {clock} domain, sampled on the falling edge from the end of {reset}
  int {clock}_cycle = -1;
  bit {clock}_done;
  always @(negedge {clock}) begin
    if ({clock}_cycle >= 0 && {clock}_cycle < {cycles}) begin
{checks}
      {clock}_cycle++;
      if ({clock}_cycle == {cycles}) {clock}_done = 1'b1;
    end
  end
"""

CHECK = """\
      samples["{name}"]++;
      if ($isunknown({name})) begin
        if (unknown_samples["{name}"] == 0) first_unknown["{name}"] = {clock}_cycle;
        unknown_samples["{name}"]++;
      end"""

QUALIFIED_CHECK = """\
      if ({valid} !== 1'b0) begin
        samples["{name}"]++;
        if ($isunknown({name})) begin
          if (unknown_samples["{name}"] == 0) first_unknown["{name}"] = {clock}_cycle;
          unknown_samples["{name}"]++;
        end
      end"""

RELEASE = """\
      begin
        repeat ({reset_cycles}) @(posedge {clock});
        #({quarter_period});
        {reset} = 1'b1;
        // the reset ends inside on the second rising edge after the release
        repeat (2) @(posedge {clock});
        #({quarter_period});
        {clock}_cycle = 0;
      end"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--rtl", help="RTL file with the level's module")
    parser.add_argument("--netlist", help="netlist with the level's module")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    level = LEVELS[args.level]
    if bool(args.rtl) == bool(args.netlist):
        fail("give exactly one of --rtl and --netlist")
    if args.rtl:
        ports = ports_from_rtl(args.rtl, args.level)
    else:
        module = read_module(args.netlist, args.level)
        ports = [[name, *module.ports[name]] for name in module.port_order]

    # every output in exactly one list
    directions = {port[0]: port[1] for port in ports}
    control = [name for names in level["control"].values() for name in names]
    payload = {name: valid for fields in level["payload"].values() for name, valid in fields.items()}
    listed = control + list(payload) + level["unchecked"]
    for name in listed:
        if directions.get(name) != "output":
            fail(f"{name} is not an output of {args.level}")
        if listed.count(name) > 1:
            fail(f"{name} is listed twice")
    for name, direction in directions.items():
        if direction == "output" and name not in listed:
            fail(f"output {name} is in no list of this script")
    for valid in payload.values():
        if valid not in control:
            fail(f"qualifying valid {valid} is not a checked control output")
    for name in list(level["clocks"]) + list(level["resets"]):
        if directions.get(name) != "input":
            fail(f"{name} is not an input of {args.level}")

    print(f"{args.level}: {len(control)} control outputs, checked on every sample:")
    for clock, names in level["control"].items():
        print(f"  {clock}: {' '.join(names)}")
    print(f"{len(payload)} payload outputs, checked while their valid is high or unknown:")
    for clock, fields in level["payload"].items():
        for valid in sorted(set(fields.values())):
            print(f"  {clock}: {' '.join(name for name, own in fields.items() if own == valid)} (by {valid})")
    print(f"unchecked data, address and scan buses: {' '.join(level['unchecked'])}")

    clocks = "\n".join(f"  logic {name}_clock = 1'b0;\n  always #{period / 2:.4f} {name}_clock = ~{name}_clock;\n"
                       f"  assign {name} = {name}_clock;" for name, period in level["clocks"].items())
    inputs = []
    for name, direction, *_ in ports:
        if direction != "input" or name in level["clocks"]:
            continue
        value = "1'b0" if name in level["resets"] else level["idle"].get(name, "'0")
        inputs.append(f"    {name} = {value};")
    monitors = []
    for clock, names in level["control"].items():
        reset = next(reset for reset, domain in level["resets"].items() if domain == clock)
        checks = [CHECK.format(name=name, clock=clock) for name in names]
        checks += [QUALIFIED_CHECK.format(name=name, clock=clock, valid=valid)
                   for name, valid in level["payload"][clock].items()]
        monitors.append(MONITOR.format(clock=clock, reset=reset, cycles=level["cycles"], checks="\n".join(checks)))
    releases = "\n".join(RELEASE.format(reset=reset, clock=clock, reset_cycles=RESET_CYCLES,
                                        quarter_period=level["clocks"][clock] / 4)
                         for reset, clock in level["resets"].items())
    counters = "\n".join(f'    samples["{name}"] = 0;\n    unknown_samples["{name}"] = 0;'
                         for name in control + list(payload))
    never_checks = "\n".join(f'    if (samples["{name}"] == 0) begin\n      never++;\n'
                             f'      $display("NOT SAMPLED {name}");\n    end' for name in control)
    text = BENCH.format(declarations=declarations(ports), clocks=clocks, dut=instance(args.level, ports),
                        monitors="\n".join(monitors), counters=counters, inputs="\n".join(inputs),
                        reset_cycles=RESET_CYCLES, releases=releases,
                        done=" && ".join(f"{clock}_done" for clock in level["control"]),
                        never_checks=never_checks, expected=len(control) + len(payload))
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"reset testbench: resets held {RESET_CYCLES} cycles, outputs sampled for {level['cycles']} cycles "
          f"of their clock from the second edge after each release")


if __name__ == "__main__":
    main()
