#!/usr/bin/env python3
"""Proves that taking an ordered-set beat in the cycle that opens the data stream changes no transmit output."""

import argparse
import os
import re
import shutil
import sys

import solver

# The drawn mutant raises take_os in the branch that opens the stream, where it is otherwise left at 0.
OPEN_BRANCH = ("      end else if (link_l0 && stream_armed && (!mode_130 || beat_pos == 2'd0)) begin\n"
               "        open_stream = 1'b1;\n"
               "      end else if")
OPEN_BRANCH_MUTANT = ("      end else if (link_l0 && stream_armed && (!mode_130 || beat_pos == 2'd0)) begin\n"
                      "        open_stream = 1'b1;\n"
                      "        take_os = 1'b1;\n"
                      "      end else if")

# The generator reads os_ready only through this handshake, so os_ready counts where os_valid is high.
GENERATOR_ACCEPT = "assign accept = os_valid && os_ready;"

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
ARBITER_OUTPUTS = ["end_data_stream_done", "rp_ready", "nt_ready", "os_ready", "dllp_take", "grant_control",
                   "grant_data"]
FRAMER_OUTPUTS = ["tx_beat_valid", "tx_beat_data", "tx_beat_k", "tx_beat_os", "tx_beat_block_start"]


def fail(message):
    print(f"tx_open_stream: FAIL: {message}")
    sys.exit(1)


def registers_of(source):
    return sorted(set(re.findall(r"^\s*(\w+)(?:\.\w+)?(?:\[[^\]]*\])?\s*<=", source, re.M)))


def miter(bad, arbiter_registers, framer_registers):
    connections = ",\n".join(f"    .{name}({name})" for name in INPUT_NAMES)

    declarations = ""
    instances = ""
    for copy, module in (("original", "pcie_tx_arbiter"), ("mutant", "pcie_tx_arbiter_mutant")):
        declarations += (f"  logic {copy}_end_data_stream_done, {copy}_rp_ready, {copy}_nt_ready, {copy}_os_ready, "
                         f"{copy}_dllp_take;\n"
                         f"  tx_grant_control_t {copy}_grant_control;\n"
                         f"  tx_grant_data_t {copy}_grant_data;\n"
                         f"  logic {copy}_tx_beat_valid, {copy}_tx_beat_os, {copy}_tx_beat_block_start;\n"
                         f"  logic [127:0] {copy}_tx_beat_data;\n"
                         f"  logic [15:0] {copy}_tx_beat_k;\n")
        outputs = ",\n".join(f"    .{port}({copy}_{port})" for port in ARBITER_OUTPUTS)
        framer_ports = ",\n".join(f"    .{port}({copy}_{port})" for port in FRAMER_OUTPUTS)
        instances += (f"  {module} {copy} (\n{connections},\n{outputs}\n  );\n\n"
                      f"  pcie_tx_framer {copy}_framer (\n    .clk(clk),\n    .rst(rst),\n"
                      f"    .grant_control({copy}_grant_control),\n    .grant_data({copy}_grant_data),\n"
                      f"{framer_ports}\n  );\n\n")

    same_state = "".join(f"      assume (original.{name} == mutant.{name});\n" for name in arbiter_registers)
    same_state += "".join(f"      assume (original_framer.{name} == mutant_framer.{name});\n"
                          for name in framer_registers)

    plain = ["end_data_stream_done", "rp_ready", "nt_ready", "dllp_take", "grant_control"] + FRAMER_OUTPUTS
    terms = ["((os_valid && original_os_ready) == (os_valid && mutant_os_ready))"]
    terms += [f"(original_{port} == mutant_{port})" for port in plain]
    terms += [f"(original_grant_data.{field} == mutant_grant_data.{field})"
              for field in ("seq", "len_dw", "lcrc", "dllp_data", "dllp_k")]

    # The framer reads a grant's data and K flags only for a packet beat or a passed ordered-set beat.
    terms.append("((original_grant_control.action != ACTION_PACKET && original_grant_control.action != ACTION_OS_PASS)"
                 "\n         || (original_grant_data.data == mutant_grant_data.data"
                 " && original_grant_data.k == mutant_grant_data.k))")

    # The mutant's extra take clears stream_just_closed, which is read only while the stream is shut, and
    # loads an ordered-set beat into a grant without data. With every other register compared too the claim is
    # inductive in one step: k-induction proves it in under two minutes, PDR in about nine, and PDR on the
    # outputs alone had not finished after five.
    if bad:
        quiet_open = ""
    else:
        quiet_open = "    assume (!(original.open_stream && os_valid));\n"
        terms += [f"(original.{name} == mutant.{name})" for name in arbiter_registers
                  if name not in ("stream_just_closed", "grant_data")]
        terms.append("(original.stream_open || original.stream_just_closed == mutant.stream_just_closed)")
        terms += [f"(original_framer.{name} == mutant_framer.{name})" for name in framer_registers]
    same = " &&\n        ".join(terms)

    return f"""module tx_open_stream_proof
  import pcie_tx_pkg::*;
({PORTS});

{declarations}
{instances}  // same power-up state, reset first, then free inputs
  logic proof_started = 1'b0;
  always_ff @(posedge clk) proof_started <= 1'b1;

  always_comb begin
    if (!proof_started) begin
      assume (rst);
{same_state}    end
{quiet_open}    assert (!original.open_stream || link_l0);
    if (proof_started) begin
      assert ({same});
    end
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="rtl folder holding pcie_pkg.sv, tx/ and train/")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--bad", action="store_true",
                        help="let os_valid be high when the stream opens, which must fail")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if shutil.which("sby") is None:
        fail("sby is not on PATH")
    sources = {name: os.path.join(args.rtl, name) for name in ("pcie_pkg.sv", "tx/pcie_tx_pkg.sv",
                                                                 "tx/pcie_tx_arbiter.sv", "tx/pcie_tx_framer.sv",
                                                                 "train/pcie_os_gen.sv")}
    for path in sources.values():
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    arbiter = open(sources["tx/pcie_tx_arbiter.sv"]).read()
    framer = open(sources["tx/pcie_tx_framer.sv"]).read()
    generator = open(sources["train/pcie_os_gen.sv"]).read()

    # branch and handshake as in the design
    if arbiter.count(OPEN_BRANCH) != 1:
        fail(f"the branch that opens the stream in {sources['tx/pcie_tx_arbiter.sv']} is not the one this proof"
             " states")
    uses = [line.strip() for line in generator.splitlines() if re.search(r"\bos_ready\b", line)]
    if len(uses) != 2 or uses[1] != GENERATOR_ACCEPT or not uses[0].startswith("input"):
        fail(f"{sources['train/pcie_os_gen.sv']} reads os_ready other than through '{GENERATOR_ACCEPT}'")
    if len(re.findall(r"^module pcie_tx_arbiter\b", arbiter, re.M)) != 1:
        fail("module pcie_tx_arbiter not found")
    arbiter_registers = registers_of(arbiter)
    framer_registers = registers_of(framer)
    if "stream_armed" not in arbiter_registers or "leftover" not in framer_registers:
        fail("the registers of the arbiter and framer were not found")

    mutant = arbiter.replace(OPEN_BRANCH, OPEN_BRANCH_MUTANT)
    mutant = re.sub(r"^module pcie_tx_arbiter\b", "module pcie_tx_arbiter_mutant", mutant, flags=re.M)

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for name in ("pcie_pkg.sv", "tx/pcie_tx_pkg.sv", "tx/pcie_tx_arbiter.sv", "tx/pcie_tx_framer.sv"):
        shutil.copy(sources[name], os.path.join(args.out, os.path.basename(name)))
    with open(os.path.join(args.out, "pcie_tx_arbiter_mutant.sv"), "w") as f:
        f.write("// Generated by tests/proofs/tx_open_stream.py from " + sources["tx/pcie_tx_arbiter.sv"]
                + "; do not edit.\n" + mutant)
    with open(os.path.join(args.out, "proof.sv"), "w") as f:
        f.write("// Generated by tests/proofs/tx_open_stream.py; do not edit.\n"
                + miter(args.bad, arbiter_registers, framer_registers))
    files = ["pcie_pkg.sv", "pcie_tx_pkg.sv", "pcie_tx_arbiter.sv", "pcie_tx_arbiter_mutant.sv", "pcie_tx_framer.sv",
             "proof.sv"]
    with open(os.path.join(args.out, "proof.sby"), "w") as f:
        f.write(f"""[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang {" ".join(files)} --top tx_open_stream_proof
prep -top tx_open_stream_proof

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
            print("tx_open_stream --bad: PASS (with an ordered-set beat offered as the stream opens, the mutant"
                  " takes it; " + trace + ")")
            return
        fail(f"the proof with os_valid free ended {verdict}, not FAIL with a trace")
    if verdict == "PASS" and "successful proof by k-induction" in log:
        print("tx_open_stream: PASS (with os_valid low whenever the stream opens, taking an ordered-set beat in that"
              " cycle changes no handshake, grant or framer output in any state after a reset; "
              + sources["tx/pcie_tx_arbiter.sv"] + ")")
        return
    fail(f"the proof ended {verdict}; see " + os.path.join(args.out, "run.log"))


if __name__ == "__main__":
    main()
