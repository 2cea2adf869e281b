# pcie_dll

`pcie_dll` is the PCI Express Gen5 x4 data-link layer and LTSSM of our endpoint's only link, in ASAP7 at
1.0625 GHz. It frames TLPs, DLLPs and ordered sets into 128-bit beats striped over four 32-bit PIPE lanes,
keeps sent TLPs in a replay buffer until they are acknowledged, checks and buffers received TLPs until their
LCRC has checked, and trains the link from Detect to L0 at 32 GT/s with equalization. Toward the transaction
layer it has one 128-bit TLP stream each way and an AXI4-Lite register port. The block is one flat level of
about 62,600 placed cells and ten SRAM macros in a 4.5:1 strip (385 x 86 um), closed with scheduled clock skew
on the SRAM clocks.

![Routed layout, run 016](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst)
and the runs of the flow are in [runs/index.rst](runs/index.rst).

## Targets and results

Layout figures come from run 016 (RTL at commit 461488f, routed, parasitics extracted by the flow, slow corner
unless noted); bench figures from the bench at commit fdbc044. SRAM timing rests on typical-only views derated
by 10%, so every figure that involves an SRAM is an estimate.

| Target (requirements, section 4) | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +31.3 ps, TNS 0 | run 016, routed |
| Hold, SS and FF, 8 ps uncertainty | WNS >= 0 | +26.3 ps SS, +12.9 ps FF | run 016, routed |
| Insertion delay before offsets | <= 350 ps | clk_core 290.4, clk_cfg 291.4, pclk 246.4 ps | run 016, `scripts/check_targets.tcl` |
| Skew among sinks without an offset | <= 80 ps | 18.8, 7.9, 13.9 ps | run 016 |
| Scheduled offsets (SRAM clocks, -100 ps) | within 15 ps of the table, within 150 ps of nominal | -92.9 to -102.0 ps SS (about -50 ps FF) | run 016 |
| Hold buffers | < 8% of standard-cell area | 4.81% | run 016 |
| SLVT cells | <= 32% of cells | 6.37% | run 016 |
| Utilization | 53% | 53.2% routed (50.9% placed) | run 016 |
| Static IR drop | 3% per rail | not measured yet | |
| Full-rate transmit (`bench_tx_link_pct`) | >= 99 | 99.3 | bench, workload run |
| Full-rate receive (`bench_rx_link_pct`) | >= 99 | 94.5 (framing bytes not counted yet) | bench, workload run |
| NAK to replay | <= 13 core cycles | 12 at 32 GT/s | bench, nak_latency run |

## Status

Closed: the specification, the protocol models (`make model`), the RTL of every unit at full size, the
self-checking testbench with eleven of its twelve runs passing, the constraints of both modes, and the layout
flow through routing with no router violation and every timing target above met on the routed run 016.

Open, each listed in `signoff/pending` where sign-off judges it:

- The receive figure of the workload run counts TLP header and payload bytes only, and reads 94.5.
- Equivalence of the netlists with the RTL ends without an answer.
- No whole sign-off run, no GDS-based DRC and LVS, and no IR-drop figure yet.
- Mutants and coverage are not yet in CI.
- The design is about 30% above the planned 48,000 placed cells, at the smallest deskew depth (6).

The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources and the bench (`lock`, `design`, `bench`), then synthesis and the
layout flow through placement with the project's checks on the placed database (constraints, macros,
supplies, floorplan and scan targets), equivalence of the placed netlist with the RTL, and the sign-off
command's early run on the placed DEF.

Other targets: `make place`, `make cts`, `make route`, `make finish` (GDS), `make picture`, `make model` (the
Murphi models, needs rumur). Stages redo when the content of their inputs changes. `build/` may be a link to a
folder elsewhere.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS signs the design
off. Synthesis, place and route, simulation and equivalence run on the team's tools, whose versions and uses
are listed in [tools/README.rst](tools/README.rst), on OpenROAD-flow-scripts in `$FLOW_HOME`, with Verilator
for the bench and OpenROAD for pictures.
