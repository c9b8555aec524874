#!/usr/bin/env python3
"""Equivalence of the ring handshake with its core release stage stuck at 0"""

import argparse
import os
import subprocess
import sys

RTL = ["rtl/pe_reset_sync.sv", "rtl/pe_sync.sv", "rtl/pe_core_regs.sv", "rtl/pe_ring_node.sv"]
CELL_GROUPS = ["INVBUF_{vt}_SS_nldm_220122.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
               "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib"]

# core registers and ring node, joined as in the top level
PAIR = """module ring_pair (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,
  input  logic [3:0]  node_id,
  input  logic [8:0]  events,
  input  logic [6:0]  slots_used,
  input  logic        busy,
  output logic        pause
);
  logic core_rst;
  logic ring_rst;
  logic req, write, ack, err, core_hold, ring_hold, core_hold_seen, ring_hold_seen;
  logic [7:0] addr;
  logic [31:0] wdata, rdata;

  pe_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .rst(core_rst));
  pe_reset_sync u_ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_n), .rst(ring_rst));

  pe_core_regs #(.LANES(3)) u_core_regs (
    .clk(core_clk), .rst(core_rst), .req(req), .addr(addr), .write(write), .wdata(wdata), .ack(ack),
    .rdata(rdata), .err(err), .core_hold(core_hold), .ring_hold(ring_hold), .core_hold_seen(core_hold_seen),
    .ring_hold_seen(ring_hold_seen), .ev_framing(events[0]), .ev_type(events[1]), .ev_cull(events[2]),
    .ev_clamp(events[3]), .ev_patch(events[4]), .ev_vertex(events[5]), .ev_triangle(events[6]),
    .ev_hit(events[7]), .ev_miss(events[8]), .slots_used(slots_used), .busy(busy), .pause(pause)
  );

  pe_ring_node u_ring_node (
    .clk(ring_clk), .rst(ring_rst), .ring_in_valid(ring_in_valid), .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid), .ring_out_frame(ring_out_frame), .node_id(node_id), .req(req),
    .addr(addr), .write(write), .wdata(wdata), .ack(ack), .rdata(rdata), .err(err), .ring_hold(ring_hold),
    .core_hold(core_hold), .ring_hold_seen(ring_hold_seen), .core_hold_seen(core_hold_seen)
  );
endmodule
"""

# The ring clock is made from the core clock: one rising edge every nine core cycles or more
# (ring_stretch adds cycles). That is the least spacing of 10 ns edges seen by 1.111 ns edges.
RATIO = """module ring_pair_ratio (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_stretch,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,
  input  logic [3:0]  node_id,
  input  logic [8:0]  events,
  input  logic [6:0]  slots_used,
  input  logic        busy,
  output logic        pause
);
  logic [3:0] phase;
  logic       ring_clk;

  always_ff @(posedge core_clk) begin
    if (phase == 4'd8) phase <= ring_stretch ? 4'd8 : 4'd0;
    else if (phase > 4'd8) phase <= 4'd0;
    else phase <= phase + 4'd1;
  end

  always_ff @(posedge core_clk) ring_clk <= phase >= 4'd4 && phase <= 4'd7;

  ring_pair u_pair (.*);
endmodule
"""


def mutate(source, target):
    # Tie every reader of core_release to 0 and keep its register unread.
    text = open(source).read()
    changes = [("  logic core_release;\n", "  logic core_release_q;\n  logic core_release;\n\n  assign core_release = 1'b0;\n"),
               ("core_release <= 1'b0;", "core_release_q <= 1'b0;"),
               ("core_release <= 1'b1;", "core_release_q <= 1'b1;")]
    for old, new in changes:
        if old not in text:
            sys.exit(f"eqcheck_release: '{old.strip()}' not found in {source}")
        text = text.replace(old, new)
    with open(target, "w") as handle:
        handle.write(text)


def run(command, log):
    print("eqcheck_release: " + " ".join(command[:3]) + " ... > " + log, flush=True)
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/equiv/release")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", action="append", default=[], help="job names to run")
    args = parser.parse_args()

    # work in the resolved folder, inputs one level below
    root = os.getcwd()
    os.makedirs(os.path.join(args.work, "in"), exist_ok=True)
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    for name, text in (("ring_pair.sv", PAIR), ("ring_pair_ratio.sv", RATIO)):
        with open(os.path.join(inputs, name), "w") as handle:
            handle.write(text)
    mutate(os.path.join(root, "rtl/pe_core_regs.sv"), os.path.join(inputs, "pe_core_regs_mutant.sv"))

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libs = [os.path.join(platform, "asap7sc7p5t_" + group.format(vt=vt))
            for vt in ("LVT", "RVT", "SLVT") for group in CELL_GROUPS]
    lib_options = [option for lib in libs for option in ("--lib", lib)]
    original = [os.path.join(root, path) for path in RTL]
    mutant = [path if not path.endswith("pe_core_regs.sv") else os.path.join(inputs, "pe_core_regs_mutant.sv")
              for path in original]
    harness = [os.path.join(inputs, "ring_pair.sv"), os.path.join(inputs, "ring_pair_ratio.sv")]

    # reference of the RTL, and netlists of the RTL and of the mutant, for each top
    for top in ("ring_pair", "ring_pair_ratio"):
        status = run(["gatesyn", "ref", "--top", top, *lib_options, "--threads", str(args.threads),
                      "--findings", f"{inputs}/{top}.golden.findings", "-o", f"{inputs}/{top}.golden.v",
                      *original, *harness], f"{work}/{top}.golden.synth.log")
        for design, files in (("original", original), ("mutant", mutant)):
            status |= run(["gatesyn", "--top", top, *lib_options, "--threads", str(args.threads), "--same-polarity",
                           "-o", f"{inputs}/{top}.{design}.v", *files, *harness], f"{work}/{top}.{design}.synth.log")
        if status:
            sys.exit(f"eqcheck_release: synthesis of {top} failed, see {work}")

    # jobs: both clocks free, then the ring clock made from the core clock
    jobs = []
    for top, clocks in (("ring_pair", ["core_clk", "ring_clk"]), ("ring_pair_ratio", ["core_clk"])):
        for design in ("original", "mutant"):
            name = f"{top}.{design}"
            lines = [
                "input_paths:",
                f"  - {quoted([f'in/{top}.golden.v', f'in/{top}.golden.v.boxes'])}",
                f"  - {quoted([f'in/{top}.{design}.v', f'in/{top}.golden.v.boxes'])}",
                f"verilog_design1_top: '{top}'",
                f"verilog_design2_top: '{top}'",
                f"liberty_files: {quoted(libs)}",
                "coarse_cells: true",
                f"clock: {quoted(clocks)}",
                "control_rule: off",
                "mode: reset",
                "reset: {core_rst_n: 0, ring_rst_n: 0}",
                "reset_cycles: 40",
                "unset_registers: chosen_after_reset",
                f"threads: {args.threads}",
                f"budget_wall_s: {args.budget}",
                f"report_json: {name}.json",
                f"log_file: {name}.log",
                f"trace_vcd: {name}.vcd",
            ]
            with open(f"{work}/{name}.yaml", "w") as handle:
                handle.write("\n".join(lines) + "\n")
            jobs.append(name)

    # run the checker in its folder; only exit 0 is a proof
    verdicts = {}
    for name in jobs:
        if args.only and name not in args.only:
            continue
        os.chdir(work)
        status = run(["eqcheck", "--config", f"{name}.yaml"], f"{name}.out")
        os.chdir(root)
        verdict = [line for line in open(f"{work}/{name}.out") if "Verdict:" in line]
        verdicts[name] = status
        print(f"eqcheck_release: {name}: exit {status}: {verdict[-1].split('Verdict:')[1].strip() if verdict else 'no verdict'}",
              flush=True)

    with open(f"{work}/summary.txt", "w") as handle:
        for name, status in verdicts.items():
            handle.write(f"{name} {status}\n")
    proved = verdicts.get("ring_pair_ratio.mutant") == 0 and verdicts.get("ring_pair_ratio.original") == 0
    print("eqcheck_release: mutant " + ("proved equivalent" if proved else "not proved equivalent")
          + " with the ring clock made from the core clock")
    sys.exit(0 if proved else 1)


if __name__ == "__main__":
    main()
