#!/usr/bin/env python3
"""Proves that the ordered-set generator offers no beat while the LTSSM holds link_l0 high."""

import argparse
import os
import re
import shutil
import sys

import solver

CLOCK_GATE_MODEL = """// Model of the kit's integrated clock gate for the proof: the enable is latched while the clock is low.
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]*\])*)\s*(\w+)\s*,?\s*$", re.M)


def fail(message):
    print(f"tx_open_stream_quiet: FAIL: {message}")
    sys.exit(1)


def ports_of(source, module):
    header = re.search(r"^module " + module + r"\b.*?\n\);", source, re.M | re.S)
    if header is None:
        fail(f"the port list of {module} was not found")
    return [(direction, width, name) for direction, width, name in PORT.findall(header.group(0))]


def instance_block(top, name):
    block = re.search(r"^  \w+ " + name + r" \(\n(.*?)\n  \);", top, re.M | re.S)
    if block is None:
        fail(f"instance {name} not found in the top level")
    return dict(re.findall(r"\.(\w+)\(([^()]*(?:\([^()]*\))?[^()]*)\)", block.group(1)))


def miter(bad, ltssm_ports, generator_ports):
    generator_names = {name for _, _, name in generator_ports}
    shared = {name for _, _, name in ltssm_ports if name in generator_names} - {"clk", "rst"}
    ltssm_outputs = {name for direction, _, name in ltssm_ports if direction == "output"}

    def declaration(width, name):
        return f"logic {width} {name}" if width else f"logic {name}"

    # The generator's ready and every LTSSM input it does not drive are free.
    inputs = ["  input  logic clk", "  input  logic rst", "  input  logic os_ready"]
    wires = []
    for direction, width, name in ltssm_ports:
        if name in ("clk", "rst"):
            continue
        if direction == "input" and name not in shared:
            inputs.append("  input  " + declaration(width, name))
        else:
            wires.append("  " + declaration(width, name) + ";")
    for direction, width, name in generator_ports:
        if name in ("clk", "rst", "os_ready") or name in shared or direction == "input":
            continue
        wires.append("  " + declaration(width, name) + ";")
    for direction, width, name in generator_ports:
        if direction == "input" and name not in ("clk", "rst", "os_ready") and name not in ltssm_outputs:
            fail(f"generator input {name} is not an LTSSM output")

    def connections(ports):
        return ",\n".join(f"    .{name}({name})" for _, _, name in ports)

    # Without the reset the check must fail: the generator can wake up offering a beat beside a high link_l0.
    start = "" if bad else "    if (!proof_started) assume (rst);\n"

    port_list = ",\n".join(inputs)
    wire_list = "\n".join(wires)
    return f"""module tx_open_stream_quiet_proof (
{port_list}
);

{wire_list}

  pcie_ltssm ltssm (
{connections(ltssm_ports)}
  );

  pcie_os_gen ordered_sets (
{connections(generator_ports)}
  );

  // reset first, then free inputs
  logic proof_started = 1'b0;
  always_ff @(posedge clk) proof_started <= 1'b1;

  always_comb begin
{start}    if (proof_started) assert (!(link_l0 && os_valid));
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="rtl folder holding pcie_pkg.sv, pcie_dll.sv, train/ and lib/")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--bad", action="store_true", help="drop the reset at the start, which must fail")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if shutil.which("sby") is None:
        fail("sby is not on PATH")
    sources = {name: os.path.join(args.rtl, name) for name in ("pcie_pkg.sv", "train/pcie_train_pkg.sv",
                                                                 "train/pcie_ltssm.sv", "train/pcie_os_gen.sv",
                                                                 "lib/pcie_clock_gate.sv", "pcie_dll.sv",
                                                                 "tx/pcie_tx.sv")}
    for path in sources.values():
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    ltssm_ports = ports_of(open(sources["train/pcie_ltssm.sv"]).read(), "pcie_ltssm")
    generator_ports = ports_of(open(sources["train/pcie_os_gen.sv"]).read(), "pcie_os_gen")
    if ("output", "", "link_l0") not in ltssm_ports or ("output", "", "os_valid") not in generator_ports:
        fail("link_l0 or os_valid not found among the ports")

    # wiring as in the top level: one clock and reset, the shared ports on nets of their own name
    top = open(sources["pcie_dll.sv"]).read()
    ltssm_wiring = instance_block(top, "ltssm")
    generator_wiring = instance_block(top, "ordered_sets")
    if ltssm_wiring.get("clk") != generator_wiring.get("clk") or ltssm_wiring.get("rst") != generator_wiring.get("rst"):
        fail("the LTSSM and the generator do not share a clock and reset in the top level")
    generator_names = {name for _, _, name in generator_ports}
    for _, _, name in ltssm_ports:
        if name in generator_names and name not in ("clk", "rst"):
            if ltssm_wiring.get(name) != name or generator_wiring.get(name) != name:
                fail(f"{name} does not join the LTSSM and the generator on a net of its own name")
    if len(ltssm_wiring) != len(ltssm_ports) or len(generator_wiring) != len(generator_ports):
        fail("the instances in the top level do not connect every port by name")

    # the same link_l0 and handshake reach the transmit arbiter
    transmit_wiring = instance_block(top, "transmit")
    arbiter_wiring = instance_block(open(sources["tx/pcie_tx.sv"]).read(), "arbiter")
    if transmit_wiring.get("clk") != ltssm_wiring.get("clk") or transmit_wiring.get("rst") != ltssm_wiring.get("rst"):
        fail("the transmit unit does not share the LTSSM's clock and reset")
    for name in ("link_l0", "os_valid", "os_ready"):
        if transmit_wiring.get(name) != name or arbiter_wiring.get(name) != name:
            fail(f"{name} does not reach the transmit arbiter unchanged")

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for name in ("pcie_pkg.sv", "train/pcie_train_pkg.sv", "train/pcie_ltssm.sv", "train/pcie_os_gen.sv",
                 "lib/pcie_clock_gate.sv"):
        shutil.copy(sources[name], os.path.join(args.out, os.path.basename(name)))
    with open(os.path.join(args.out, "clock_gate_model.sv"), "w") as f:
        f.write(CLOCK_GATE_MODEL)
    with open(os.path.join(args.out, "proof.sv"), "w") as f:
        f.write("// Generated by tests/proofs/tx_open_stream_quiet.py; do not edit.\n"
                + miter(args.bad, ltssm_ports, generator_ports))
    files = ["pcie_pkg.sv", "pcie_train_pkg.sv", "pcie_ltssm.sv", "pcie_os_gen.sv", "pcie_clock_gate.sv",
             "clock_gate_model.sv", "proof.sv"]
    with open(os.path.join(args.out, "proof.sby"), "w") as f:
        f.write(f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang {" ".join(files)} --top tx_open_stream_quiet_proof
prep -top tx_open_stream_quiet_proof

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
            print("tx_open_stream_quiet --bad: PASS (without a reset os_valid and link_l0 can be high together, "
                  + trace + ")")
            return
        fail(f"the proof without a reset ended {verdict}, not FAIL with a trace")
    if verdict == "PASS" and "returned PASS" in log:
        print("tx_open_stream_quiet: PASS (os_valid is low whenever link_l0 is high, in every state after a reset,"
              " for any received sets, PIPE status and os_ready; " + sources["train/pcie_ltssm.sv"] + ")")
        return
    fail(f"the proof ended {verdict}; see " + os.path.join(args.out, "run.log"))


if __name__ == "__main__":
    main()
