#!/usr/bin/env python3
"""Proves that the transmit arbiter's reserve_ok flag stays clear for TLPs of three DW or more."""

import argparse
import os
import re
import shutil
import sys

import solver

# The grant of a replay's first TLP adds its STP, body and tail DWs to the leftover: at least 4 for a sop beat
# that does not end the TLP, and end_dw + 3 for one that does. So unless the TLP is one DW long the grant sends
# a beat, beat_out wins over the set term, and a flag cleared in every cycle behaves the same.
RESERVE_UPDATE = re.compile(
    r" *if \(beat_out\) begin\n"
    r"\s*reserve_ok <= 1'b0;\n"
    r"\s*end else if \(take_replay && rp_first_valid && !in_packet\) begin\n"
    r"\s*reserve_ok <= 1'b1;\n")

PORTS = """
  input  logic              clk,
  input  logic              rst,
  input  logic              mode_130,
  input  logic              link_l0,
  input  logic              end_data_stream,
  input  logic              tx_block_tlps,
  input  logic [4:0]        tx_fifo_free,
  input  logic              rp_valid,
  input  logic [127:0]      rp_data,
  input  logic              rp_sop,
  input  logic              rp_eop,
  input  logic [1:0]        rp_end_dw,
  input  logic [11:0]       rp_seq,
  input  logic [6:0]        rp_len_dw,
  input  logic [31:0]       rp_lcrc,
  input  logic              rp_first,
  input  logic              nt_valid,
  input  logic [127:0]      nt_data,
  input  logic              nt_sop,
  input  logic              nt_eop,
  input  logic [1:0]        nt_end_dw,
  input  logic [11:0]       nt_seq,
  input  logic [6:0]        nt_len_dw,
  input  logic [31:0]       nt_lcrc,
  input  logic              nt_credit_ok,
  input  logic              os_valid,
  input  logic [127:0]      os_data,
  input  logic [15:0]       os_k,
  input  logic              os_ordered_set,
  input  logic              os_block_start,
  input  logic              dllp_valid,
  input  logic              dllp_due,
  input  logic [63:0]       dllp_data,
  input  logic [7:0]        dllp_k
"""

INPUT_NAMES = re.findall(r"(\w+),?\n", PORTS)
OUTPUT_NAMES = ["end_data_stream_done", "rp_ready", "nt_ready", "os_ready", "dllp_take", "grant_control",
                "grant_data"]


def fail(message):
    print(f"tx_arbiter_reserve: FAIL: {message}")
    sys.exit(1)


def miter(bad, registers):
    connections = ",\n".join(f"    .{name}({name})" for name in INPUT_NAMES)

    def instance(module, name):
        outputs = ",\n".join(f"    .{port}({name}_{port})" for port in OUTPUT_NAMES)
        return f"  {module} {name} (\n{connections},\n{outputs}\n  );\n"

    declarations = ""
    for name in ("original", "stuck"):
        declarations += (f"  logic {name}_end_data_stream_done, {name}_rp_ready, {name}_nt_ready, {name}_os_ready, "
                         f"{name}_dllp_take;\n"
                         f"  tx_grant_control_t {name}_grant_control;\n"
                         f"  tx_grant_data_t {name}_grant_data;\n")
    same = " &&\n        ".join(f"(original_{port} == stuck_{port})" for port in OUTPUT_NAMES)

    # A single-beat TLP of one DW is the only source beat that can leave the STP beat short. With the rule in
    # place every register is compared too, which makes the claim inductive in one step; on the outputs alone
    # PDR has to find the equality of the two SKP counters by itself, which took 14 minutes.
    if bad:
        legal = "1'b1"
        reserve_check = ""
    else:
        legal = "!(rp_valid && rp_sop && rp_eop && rp_end_dw < 2'd2)"
        reserve_check = "      assert (!original.reserve_ok);\n" + "".join(
            f"      assert (original.{name} == stuck.{name});\n" for name in registers)

    return f"""module tx_arbiter_reserve_proof
  import pcie_tx_pkg::*;
({PORTS});

{declarations}
{instance("pcie_tx_arbiter", "original")}
{instance("pcie_tx_arbiter_stuck", "stuck")}
  // reset first, then free inputs
  logic proof_started = 1'b0;
  always_ff @(posedge clk) proof_started <= 1'b1;

  always_comb begin
    if (!proof_started) assume (rst);
    assume ({legal});
    if (proof_started) begin
{reserve_check}      assert ({same});
    end
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="rtl folder holding pcie_pkg.sv and tx/")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--bad", action="store_true",
                        help="drop the TLP length rule and compare outputs only, which must fail")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if shutil.which("sby") is None:
        fail("sby is not on PATH")
    sources = {name: os.path.join(args.rtl, name) for name in ("pcie_pkg.sv", "tx/pcie_tx_pkg.sv",
                                                                 "tx/pcie_tx_arbiter.sv")}
    for path in sources.values():
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    arbiter = open(sources["tx/pcie_tx_arbiter.sv"]).read()

    # flag update as in the design
    matches = RESERVE_UPDATE.findall(arbiter)
    if len(matches) != 1:
        fail(f"the update of reserve_ok in {sources['tx/pcie_tx_arbiter.sv']} is not the one this proof states")
    if len(re.findall(r"^module pcie_tx_arbiter\b", arbiter, re.M)) != 1:
        fail("module pcie_tx_arbiter not found")
    registers = sorted(set(re.findall(r"^\s*(\w+)(?:\.\w+)?(?:\[[^\]]*\])?\s*<=", arbiter, re.M)))
    if "reserve_ok" not in registers or "skp_count" not in registers:
        fail("the registers of the arbiter were not found")

    # the drawn mutant: beat_out held at 1 in the clear condition
    stuck = RESERVE_UPDATE.sub(lambda m: m.group(0).replace("if (beat_out) begin", "if (1'b1) begin", 1), arbiter)
    stuck = re.sub(r"^module pcie_tx_arbiter\b", "module pcie_tx_arbiter_stuck", stuck, flags=re.M)

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    shutil.copy(sources["pcie_pkg.sv"], os.path.join(args.out, "pcie_pkg.sv"))
    shutil.copy(sources["tx/pcie_tx_pkg.sv"], os.path.join(args.out, "pcie_tx_pkg.sv"))
    shutil.copy(sources["tx/pcie_tx_arbiter.sv"], os.path.join(args.out, "pcie_tx_arbiter.sv"))
    with open(os.path.join(args.out, "pcie_tx_arbiter_stuck.sv"), "w") as f:
        f.write("// Generated by tests/proofs/tx_arbiter_reserve.py from " + sources["tx/pcie_tx_arbiter.sv"]
                + "; do not edit.\n" + stuck)
    with open(os.path.join(args.out, "proof.sv"), "w") as f:
        f.write("// Generated by tests/proofs/tx_arbiter_reserve.py; do not edit.\n" + miter(args.bad, registers))
    files = ["pcie_pkg.sv", "pcie_tx_pkg.sv", "pcie_tx_arbiter.sv", "pcie_tx_arbiter_stuck.sv", "proof.sv"]
    with open(os.path.join(args.out, "proof.sby"), "w") as f:
        f.write(f"""[options]
mode prove

[engines]
abc pdr

[script]
read_slang {" ".join(files)} --top tx_arbiter_reserve_proof
prep -top tx_arbiter_reserve_proof

[files]
""" + "\n".join(files) + "\n")

    log = solver.run_sby(args.out, args.timeout)
    if log is None:
        fail(f"no verdict within {args.timeout} s")
    with open(os.path.join(args.out, "run.log"), "w") as f:
        f.write(log)
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if not done:
        fail("sby printed no verdict; see " + os.path.join(args.out, "run.log"))
    verdict = done[-1][0]
    if args.bad:
        trace = os.path.join(args.out, "proof", "engine_0", "trace.vcd")
        if verdict == "FAIL" and os.path.exists(trace):
            print("tx_arbiter_reserve --bad: PASS (with one-DW TLPs the stuck flag changes a grant, " + trace + ")")
            return
        fail(f"the proof with one-DW TLPs ended {verdict}, not FAIL with a trace")
    if verdict == "PASS" and "returned PASS" in log:
        print("tx_arbiter_reserve: PASS (reserve_ok stays clear and the stuck clear changes no output in every"
              " state after a reset, for TLPs of three DW or more; " + sources["tx/pcie_tx_arbiter.sv"] + ")")
        return
    fail(f"the proof ended {verdict}; see " + os.path.join(args.out, "run.log"))


if __name__ == "__main__":
    main()
