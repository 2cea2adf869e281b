# pcie_dll

`pcie_dll` is the PCI Express Gen5 x4 data-link layer and LTSSM of our endpoint's only link, in ASAP7 at
1.0625 GHz. It frames TLPs, DLLPs and ordered sets into 128-bit beats striped over four 32-bit PIPE lanes,
keeps sent TLPs in a replay buffer until they are acknowledged, checks and buffers received TLPs until their
LCRC has checked, and trains the link from Detect to L0 at 32 GT/s with equalization. Toward the transaction
layer it has one 128-bit TLP stream each way and an AXI4-Lite register port. The block is one flat level of
about 70,300 placed cells and ten SRAM macros in a 4.5:1 strip (385 x 86 um), closed with scheduled clock skew
on the SRAM clocks.

![Routed layout, run 020](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst),
the notes for chip integration are in [doc/integration.rst](doc/integration.rst) and the runs of the flow are in
[runs/index.rst](runs/index.rst).

The design is not signed off: the sign-off command ends SIGNOFF OPEN, with the receive-throughput goal as its
only open item, and two of the project's own checks are open (see Status).

## Targets and results

Figures come from the whole sign-off of run 020's layout at commit 242f377, from the project's target check on
that layout, and from the bench at that commit. The layout was rebuilt at that commit, whose flow is the same
as at the layout's commit f492910, and came out identical (the same figures as the first sign-off of run 020
at commit 39ffe39, bar the mutants). Timing is on the command's own extracted parasitics. SRAM timing and power
rest on the typical-only SRAM views (derated by 10% for timing), so every figure that involves an SRAM is an
estimate.

| Target (requirements, section 4) | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +31.2 ps in `func` (TT +245.7, FF +300.3), +5.44 ns in `shift` | run 020 sign-off, `slack` |
| Hold, SS, TT and FF, 8 ps uncertainty | WNS >= 0 | +20.2 ps SS, +10.9 ps TT, +5.5 ps FF | run 020 sign-off, `slack` |
| Insertion delay before offsets | <= 350 ps | clk_core 297.6, clk_cfg 282.9, pclk 247.6 ps | run 020, `make check-targets` |
| Skew among sinks without an offset | <= 80 ps | 19.5, 7.5, 15.9 ps | run 020, `make check-targets` |
| Scheduled offsets (SRAM clocks, -100 ps) | within 15 ps of the table | -83.2 to -106.8 ps SS (-45.2 to -61.0 ps FF); two outside | run 020, `make check-targets` |
| Hold buffers | < 8% of standard-cell area | 4.45% | run 020, `make check-targets` |
| SLVT cells | <= 32% of cells | 2.81% | run 020, `make check-targets` |
| Utilization | 53% | 53.4% (cells and macros over the core) | run 020 sign-off, `placement` |
| Static IR drop | 3% per rail | 2.10% VDD (14.7 mV), 1.91% VSS, at the index SRAMs | run 020 sign-off, `ir` |
| Slew | <= 0.32 ns | met at every corner | run 020 sign-off, `electrical` |
| Full-rate transmit (`bench_tx_link_pct`) | >= 99 | 99.18 | run 020 sign-off, `goals` |
| Full-rate receive (`bench_rx_link_pct`) | >= 99 | 94.47 | run 020 sign-off, `goals` |
| NAK to replay | <= 13 core cycles | 12 at 32 GT/s | run 020 sign-off, bench `nak_latency` |
| Line and branch coverage | >= 90% | lines 96.8%, branches 95.0% | run 020 sign-off, `coverage` |
| Mutants caught (all, control) | >= 85%, >= 70% | 93.3% (28 of 30), 80% (16 of 20) | run 020 sign-off, `mutants` |

## Status

The RTL is frozen at commit dfec09d. Later changes touch the bench, the flow and the documents only.

Closed: the specification and its review, the protocol models (`make model`), the RTL of every unit at full
size, the self-checking testbench (twelve runs, all passing), the constraints of both modes, the layout flow
from synthesis to GDS with no router violation, and every check of the sign-off command but one goal. The lock check, which needs the locked limits beside
the repository, was not applicable in the worktree that ran the command, and it passes in CI. The project's
own checks pass for the scan shift through all 16 chains and for the reset check on the RTL.

Open:

- `bench_rx_link_pct` reads 94.47 against 99. The partner waits on posted data credits in 3.1% of its slots:
  the 344 posted data credits that the 512-beat receive buffer leaves do not cover the credit round trip at
  32 GT/s. Lowering the UpdateFC thresholds halved the waits in a trial, at the cost of more UpdateFCs on a
  saturated transmit link. The loss-only share (`rx_intact_pct`) is 100.
- Two transmit-buffer SRAM clocks arrive at -83.5 and -83.2 ps against the table's -100 +/- 15 ps on extracted
  parasitics, though the clock-tree stage placed them at -99.5 and -101.2 ps on its estimate. Timing passes
  at every corner with them.
- The reset check on the final netlist leaves `scan_out[0]` unknown after reset, because scan chain 0 ends on a
  flop without a reset. The RTL passes. Ending every chain on a flop with a reset was tried in run 021 and
  withdrawn, since a reset flop fed from an SRAM is unknown again once the reset ends.

Each stands in `signoff/pending` with its figure. Known weaknesses that no check fails on:

- The deskew FIFOs (depth 6) absorb about 2 ns of lane-to-lane skew at 32 GT/s.
- The `cfg_*` inputs reach logic ahead of their port register (doc/interface.rst says which).
- Disabling the link sends no EIOS first.
- The NAK-to-replay limit is measured against 13 cycles only at 32 GT/s; at 2.5 GT/s the bench adds the TX
  FIFO's idle fill to the limit, so the full-FIFO case there is not measured at the ports.
- Six drawn mutants survive, within the command's bars. Four change logic that we found unreachable or
  redundant for every input the specification allows: the replay reserve flag of the transmit arbiter
  (`reserve_ok`, never set with legal TLPs), the ordered-set grant in the cycle a data stream opens, the PAD
  term of the link-number match, and the TX FIFO read start after empty, whose two-cycle wait the simulator's
  fixed synchronizer delays cannot show. Two need a bench that can see them: the pclk-side seek request after
  reset, and a repeated TS word count in lane 2 of the training-set detector.
- The bench drives zeros on `pipe_rx_data` when `pipe_rx_data_valid` is low, and never injects a bad
  sync header.
- The plan says PAD outside a packet is idle in any byte; the RTL accepts it only in byte 0 of a DW.
- No LEF abstract or Liberty view of the block is written yet for chip integration.
- At 70,341 placed cells the block is 47% above the planned 48,000, at the smallest accepted deskew
  depth.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources, the bench, coverage and mutants (`lock`, `design`, `bench`,
`coverage`, `mutants`), then synthesis and the layout flow through placement with the project's checks on the
placed database (constraints, macros, supplies, floorplan and scan targets), equivalence of the placed netlist
with the RTL, and the sign-off command's early run on the placed DEF.

`make signoff` builds everything from the sources to GDS, runs the sign-off command whole, and then the
project's own checks: the target check (`make check-targets`), the scan shift through every chain
(`make scan-sim`) and the four-state reset check on the RTL and the final netlist (`make reset-sim`). Each own
check passes or stands in `signoff/pending` under its name.

Other targets: `make place`, `make cts`, `make route`, `make finish` (GDS), `make picture`, `make model` (the
Murphi models, needs rumur). Stages redo when the content of their inputs changes. `build/` may be a link to a
folder elsewhere. `runs/signoff.csv` is written by `signoff run --record` and holds the figures of the last recorded whole run,
which later runs are compared against.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS signs the design
off. Synthesis, place and route, simulation and equivalence run on the team's tools, whose versions and uses
are listed in [tools/README.rst](tools/README.rst), on OpenROAD-flow-scripts in `$FLOW_HOME`, with Verilator
for the bench and OpenROAD for pictures.
