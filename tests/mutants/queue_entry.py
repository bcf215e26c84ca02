#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

ORIGINAL_CONDITION = "end else if (write_valid && (3'(i) == queue_count)) begin\n        queue_address[i] <= write_address;\n        queue_data[i] <= write_data;\n      end"


def mutated_condition(entry):
    return ("end else if (write_valid && ((3'(i) == queue_count) || (i == %d))) begin\n"
            "        queue_address[i] <= write_address;\n"
            "        if (3'(i) == queue_count) queue_data[i] <= write_data;\n"
            "      end" % entry)


def prepare(text, name, entry):
    text = text.replace("module cgra_context_unit", "module " + name, 1)

    # the memory's pins become ports, so that both copies read the same word and their pins can be compared
    pins = ("  output logic         sram_write_enable,\n  output logic [8:0]   sram_write_address,\n"
            "  output logic [31:0]  sram_write_data,\n  output logic         sram_read_enable,\n"
            "  output logic [8:0]   sram_read_address,\n  input  logic [31:0]  sram_read_data,\n")
    text = text.replace("  output logic         write_ready,", pins + "  output logic         write_ready,", 1)
    text, count = re.subn(r"  cgra_sram_2p_512x32 u_sram \(.*?\);\n",
                          "  assign sram_write_enable = head_write;\n  assign sram_write_address = queue_address[0];\n"
                          "  assign sram_write_data = queue_data[0];\n  assign sram_read_enable = read_enable;\n"
                          "  assign sram_read_address = read_address;\n  assign read_data = sram_read_data;\n",
                          text, flags=re.S)
    if count != 1:
        sys.exit("queue_entry: the context memory instance was not found")

    # gated clocks become enables on the core clock, since the proof has one clock
    text, gates = re.subn(r"    cgra_clock_gate u_gate \(.*?\);\n", "", text, flags=re.S)
    text, active = re.subn(r"  cgra_clock_gate u_active_gate \(.*?\);\n", "", text, flags=re.S)
    text = text.replace("always_ff @(posedge shadow_clock[w] or negedge reset_n)",
                        "always_ff @(posedge clock or negedge reset_n)")
    text = text.replace("shadow_word <= read_data;", "if (load_step == 3'(w + 2)) shadow_word <= read_data;")
    text = text.replace("always_ff @(posedge active_clock or negedge reset_n)", "always_ff @(posedge clock or negedge reset_n)")
    text = text.replace("active_context <= shadow_context;", "if (copy) active_context <= shadow_context;")
    if gates != 1 or active != 1 or "shadow_clock[w]" in text or "active_clock)" in text:
        sys.exit("queue_entry: the gated context registers were not found")

    if entry is not None:
        if text.count(ORIGINAL_CONDITION) != 1:
            sys.exit("queue_entry: the queue write condition was not found")
        text = text.replace(ORIGINAL_CONDITION, mutated_condition(entry))
    return text


HARNESS = """
module queue_proof
  import cgra_pkg::*;
(
  input logic        clock,
  input logic        reset_n,
  input logic        write_valid,
  input logic [8:0]  write_address,
  input logic [31:0] write_data,
  input logic        switch_valid,
  input logic [6:0]  switch_id,
  input logic [31:0] sram_read_data
);

  logic                     gold_ready, gate_ready, gold_busy, gate_busy, gold_copy, gate_copy;
  logic [CONTEXT_WIDTH-1:0] gold_active, gate_active;
  logic                     gold_we, gate_we, gold_re, gate_re;
  logic [8:0]               gold_wa, gate_wa, gold_ra, gate_ra;
  logic [31:0]              gold_wd, gate_wd;

  context_gold u_gold (
    .clock(clock), .reset_n(reset_n), .test_mode(1'b0), .write_valid(write_valid), .write_address(write_address),
    .write_data(write_data), .switch_valid(switch_valid), .switch_id(switch_id), .sram_write_enable(gold_we),
    .sram_write_address(gold_wa), .sram_write_data(gold_wd), .sram_read_enable(gold_re),
    .sram_read_address(gold_ra), .sram_read_data(sram_read_data), .write_ready(gold_ready), .busy(gold_busy),
    .copy(gold_copy), .active_context(gold_active));

  context_gate u_gate (
    .clock(clock), .reset_n(reset_n), .test_mode(1'b0), .write_valid(write_valid), .write_address(write_address),
    .write_data(write_data), .switch_valid(switch_valid), .switch_id(switch_id), .sram_write_enable(gate_we),
    .sram_write_address(gate_wa), .sram_write_data(gate_wd), .sram_read_enable(gate_re),
    .sram_read_address(gate_ra), .sram_read_data(sram_read_data), .write_ready(gate_ready), .busy(gate_busy),
    .copy(gate_copy), .active_context(gate_active));

  // the sender sees ctx_wready LATENCY cycles late, and the column input register adds one more
  logic [LATENCY:0] ready_seen;
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      ready_seen <= '0;
    else
      ready_seen <= {ready_seen[LATENCY-1:0], gold_ready};
  end

  logic started = 1'b0;
  always_ff @(posedge clock)
    started <= 1'b1;

  always_comb begin
    assume (started || !reset_n);
    assume (reset_n || (!write_valid && !switch_valid));
    assume (!write_valid || ready_seen[LATENCY]);
    if (started && reset_n) begin
      assert (gold_ready == gate_ready && gold_busy == gate_busy && gold_copy == gate_copy);
      assert (gold_active == gate_active);
      assert (gold_we == gate_we && gold_re == gate_re);
      assert (!gold_we || (gold_wa == gate_wa && gold_wd == gate_wd));
      assert (!gold_re || gold_ra == gate_ra);
    end
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--entry", type=int, default=3, help="queue entry whose address condition is stuck at 1")
    parser.add_argument("--latency", type=int, default=3, help="cycles by which the sender sees ctx_wready late")
    parser.add_argument("--seconds", type=int, default=1200)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    source = (ROOT / "rtl/cgra_context_unit.sv").read_text()
    (work / "context_gold.sv").write_text(prepare(source, "context_gold", None))
    (work / "context_gate.sv").write_text(prepare(source, "context_gate", arguments.entry))
    (work / "queue_proof.sv").write_text(HARNESS.replace("LATENCY", str(arguments.latency)))
    shutil.copy(ROOT / "rtl/cgra_pkg.sv", work / "cgra_pkg.sv")
    (work / "queue_proof.sby").write_text(
        "[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n"
        "read_slang cgra_pkg.sv context_gold.sv context_gate.sv queue_proof.sv --top queue_proof\n"
        "prep -top queue_proof\n\n[files]\ncgra_pkg.sv\ncontext_gold.sv\ncontext_gate.sv\nqueue_proof.sv\n")

    try:
        result = subprocess.run(["sby", "-f", "queue_proof.sby"], cwd=work, capture_output=True, text=True,
                                timeout=arguments.seconds)
    except subprocess.TimeoutExpired:
        sys.exit("queue_entry: FAIL, the proof did not finish in %d s" % arguments.seconds)
    (work / "sby.log").write_text(result.stdout + result.stderr)
    status = (work / "queue_proof" / "status")
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    summary = [line for line in result.stdout.splitlines() if "summary" in line or "DONE" in line]
    print("\n".join(summary[-6:]))
    if result.returncode != 0 or verdict != "PASS":
        sys.exit("queue_entry: %s, entry %d with a sender %d cycles late is not proved equivalent"
                 % (verdict, arguments.entry, arguments.latency))
    print("queue_entry: PASS, entry %d with a sender %d cycles late is equivalent at the unit's outputs"
          % (arguments.entry, arguments.latency))


if __name__ == "__main__":
    main()
