# pcie_dll

`pcie_dll` is the PCI Express Gen5 x4 data-link layer and LTSSM of our endpoint's only link, in ASAP7 at
1.0625 GHz. It frames TLPs, DLLPs and ordered sets into 128-bit beats striped over four 32-bit PIPE lanes,
keeps sent TLPs in a replay buffer until they are acknowledged, checks and buffers received TLPs until their
LCRC has checked, and trains the link from Detect to L0 at 32 GT/s with equalization. Toward the transaction
layer it has one 128-bit TLP stream each way and an AXI4-Lite register port. The block is one flat level of
71,721 placed cells and ten SRAM macros in a 4.5:1 strip (385.128 x 85.59 um), closed with scheduled clock
skew on the SRAM clocks.

![Floorplan of run 033: the ten SRAMs along the north edge, the lane columns along the PIPE pins in the south, cells coloured by unit and clock buffers in black (make picture)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews of the plan are in [doc/design_review.rst](doc/design_review.rst),
the notes for chip integration are in [doc/integration.rst](doc/integration.rst), the clock offsets of the
routed tree in [doc/skew_table.rst](doc/skew_table.rst), the pins in [doc/pins.rst](doc/pins.rst), and the runs
of the flow in [runs/index.rst](runs/index.rst).

## Release 1.0

Release 1.0 is commit b93f240, and the block is signed off there. Run 034 built it from a clean checkout with
an empty build folder by `make signoff SIGNOFF_ARGS=--record`: the sign-off command ended **SIGNOFF PASS** (30
checks passed; frozen, antenna, levels and record not applicable), and the project's own checks passed
(targets, views, scan shift, reset). The release bars, `signoff run signoff/pcie_dll.toml --release` in the
same checkout as a run of its own, ended **SIGNOFF PASS** too (31 checks passed, the record among them). The
layout is byte for byte run 033's, and every figure below equals run 033's; runs/034-release-1.0.rst holds
excerpts of both runs' reports. Commits after b93f240 change only documents and run records.

## Targets and results

Every figure comes from run 034, the layout built by `make signoff` from a clean checkout at commit
b93f240, and from the sign-off command's whole run in it (recorded in runs/signoff.csv) or the project's own
checks in the same run, as the last column says. Timing is on the command's own extracted parasitics. SRAM
timing and power rest on the typical-only SRAM views (derated by 10% for timing), so every figure that
involves an SRAM is an estimate.

| Target (requirements, section 4, and exit criteria) | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +58.0 ps in `func` (TT +220.3, FF +282.8), +5.35 ns in `shift` | sign-off, `slack` |
| Hold, SS, TT and FF, 8 ps uncertainty | WNS >= 0 | +25.2 ps SS, +11.7 ps TT, +4.1 ps FF | sign-off, `slack` |
| Insertion delay before offsets | <= 350 ps | clk_core 294.2, clk_cfg 257.5, pclk 239.7 ps | `make check-targets` |
| Skew among sinks without an offset | <= 80 ps | 22.0, 9.8, 11.3 ps | `make check-targets` |
| Scheduled offsets (ten SRAM clocks, -100 ps) | within 15 ps of the table | -96.9 to -104.3 ps SS (-55.3 to -59.7 ps FF) on sign-off's extraction; -97.0 to -104.5 ps SS on the layout's | target script on sign-off's SPEF; doc/skew_table.rst |
| Hold buffers | < 8% of standard-cell area | 4.54% | `make check-targets` |
| SLVT cells | <= 32% of cells | 4.70% | `make check-targets` |
| Utilization | 53% | 53.9% (cells and macros over the core) | sign-off, `placement` |
| Static IR drop | 3% per rail | 2.10% VDD (14.7 mV), 1.91% VSS (13.4 mV), at the index SRAMs | sign-off, `ir` |
| Slew, capacitance | Liberty and SDC limits | met at every corner | sign-off, `electrical` |
| Full-rate transmit (`bench_tx_link_pct`) | >= 99 | 99.13 | sign-off, `goals` |
| Full-rate receive (`bench_rx_link_pct`) | >= 99 | 99.59 (partner waiting on our credits in no slot; TLP bytes delivered 98.35%) | sign-off, `goals` |
| NAK to replay | <= 13 core cycles | 12 at 32 GT/s | bench `nak_latency` |
| Die area (outline fixed at RTL freeze) | <= 32,964 um2 | 32,963 um2 (385.128 x 85.59 um) | sign-off, `goals` |
| Line and branch coverage | >= 90% | lines 97.0%, branches 95.2% | sign-off, `coverage` |
| Mutants caught (all, control) | >= 85%, >= 70% | 93.3% (28 of 30), 90% (18 of 20) | sign-off, `mutants` |
| Power in the workload | none | 81.7 mW (64.9 mW of it in the SRAMs, an estimate) | sign-off, `power` |
| Scan shift, reset check, view check | pass | 16 chains SCAN PASS; RESET PASS on the RTL and the final netlist; 0 failures at both corners | `make scan-sim`, `make reset-sim`, `make check-views` |

## Hand-off

| Item | Where | Built by |
|---|---|---|
| Routed database and its DEF | `build/views/pcie_dll.odb`, `build/views/pcie_dll.def` | `make views` |
| GDS | `build/views/pcie_dll.gds` | `make views` |
| Constraints by mode | `constraints/func.sdc`, `constraints/shift.sdc`; plain SDC with resolved port delays in `build/views/pcie_dll_func.sdc`, `build/views/pcie_dll_shift.sdc` | source; `make views` |
| Skew table | `flow/skew_table.tcl`, against the routed tree in [doc/skew_table.rst](doc/skew_table.rst) | source; `make skew-table` |
| Block abstract (LEF) | `views/pcie_dll.lef` | `make update-views`, held equal to a rebuild by sign-off's `rebuilt` |
| Liberty, slow and fast corner | `views/pcie_dll_slow.lib`, `views/pcie_dll_fast.lib` | `make update-views`, one corner a session |
| Netlist, without and with supply pins | `build/views/pcie_dll.v`, `build/views/pcie_dll_pg.v` | `make views` |
| SPEF, slow and fast corner | `build/views/pcie_dll_slow.spef`, `build/views/pcie_dll_fast.spef` | `make views` |
| Pin table | [doc/pins.rst](doc/pins.rst) | `make update-views` |
| Integration notes | [doc/integration.rst](doc/integration.rst) | written from the views of run 033 |

Databases, GDS, netlists and SPEF are built, not committed. `make check-views` holds the Liberty views to flat
timing of the routed block at both corners, the abstract to the database, and each plain SDC to the source
constraints' slacks with both corners loaded and with each alone.

## Status

Since the RTL freeze at commit dfec09d the RTL has changed only for function fixes and the review findings
named in their commits: the receive buffer's delivery reader goes ahead of a waiting receive write, a rejected
TLP leaves a gap rather than a void entry, a TLP cut in the beat of its STP is aborted one beat later, PAD
between packets in 8b/10b is idle in any byte, and clearing `CONTROL.link_enable` sends 16 TS1 with Disable Link
and the EIOS of the rate before electrical idle (state Disabled). The third review of the plan covered the
changed receive buffer (doc/design_review.rst).

Closed: the specification and its three reviews, the protocol models (`make model`), the RTL at full size, the
self-checking testbench (twelve runs, all passing) and five unit testbenches, the constraints of both modes,
the layout flow from synthesis to GDS with no overflow after global routing and no router violation, the
clock ECO that matches the SRAM clocks to the skew table on the routed block, the views for chip integration,
every own check, and the sign-off of release 1.0 (run 034). Nothing stands in `signoff/pending`.

Known weaknesses, which no check fails on:

- The deskew FIFOs (depth 6) absorb about 2 ns of lane-to-lane skew at 32 GT/s, against the 5 ns that the PCI
  Express Base Specification lets a receiver see there. The plan lists it as a known miss, and the `train` run
  brings the link up at the absorbed limit (lanes two words apart).
- The `cfg_*` inputs reach logic ahead of their port register (doc/interface.rst says which).
- Recovery.Speed and L1.Entry send two EIOS at every rate, where the base specification's sequence is one
  EIOS at 2.5 GT/s and at 8 GT/s and above. Link disable sends the sequence of the rate.
- The NAK-to-replay limit of 13 cycles is measured at the ports only at 32 GT/s (12 cycles). At 2.5, 5 and
  8 GT/s the replayed beat is written behind up to 14 TX FIFO entries and leaves the ports at the same time
  whenever it was written, so the bench bounds the loop there by 13 cycles plus 14 entries (152, 67 and 38
  cycles). A probe outside the bench, not committed, saw 11 cycles at those rates, and the transmit
  arbiter's replay reserve (`reserve_ok`) was never set.
- Four drawn mutants survive, within the command's bars (28 of 30 and 18 of 20 caught). The plan argues that no legal input reaches two of them: the ordered-set grant in the cycle a data stream opens, and the PAD term of the link-number match. The replay reserve flag of the transmit arbiter (`reserve_ok`) is never set with legal TLPs, and an inverted shift of the deframer on a lane error inside a beat (`start_shift`) is not seen by the bench.
- After a link down, if the transaction layer returns the credits of the TLP that the reader finishes once
  DL_Init is done, the block advertises up to 1 header and 16 data credits more than the buffer holds.
- The top-level bench never sends a K symbol inside a TLP in the beat of its STP; the receive unit testbench
  covers that case.
- The Liberty views cover the functional mode only.
- The SRAM views are typical only, so every figure that involves an SRAM is an estimate.
- The sign-off command's design rule deck checks a drawn fifth of the die's 351 windows in a run. Five more
  draws on the release build (`--only drc --seed 11` to `15`) found 0 violations each (runs/034-release-1.0.rst);
  the command does not say which windows it drew, so the share of the die checked in all is not known.
- At 71,721 standard cells the block is 49% above the first estimate of 48,000 placed cells; the plan now takes
  the measured size.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources, the bench, coverage and mutants (`lock`, `design`, `bench`,
`coverage`, `mutants`), the five unit testbenches (`make unit`), then synthesis and the layout flow through
placement with the project's checks on the placed database (constraints, macros, supplies, floorplan and scan
targets), equivalence of the placed netlist with the RTL, and the sign-off command's early run on the placed
DEF.

`make signoff` builds everything from the sources to GDS and the views for chip integration, runs the sign-off
command whole, and then the project's own checks: the target check (`make check-targets`), the view check
(`make check-views`), the scan shift through every chain (`make scan-sim`) and the four-state reset check on
the RTL and the final netlist (`make reset-sim`). Each own check passes or stands in `signoff/pending` under its
name, and every check runs even after another fails. `SIGNOFF_ARGS` passes options to the command, such as
`--record`. The release bars are a separate run, `signoff run signoff/pcie_dll.toml --release`, since the
command compares a release with the record and writes the record only in a run of its own.

`make views` writes the block's views into `build/views`. `make update-views` copies the abstract, the Liberty
views and the pin table into `views/` and `doc/pins.rst`. `make skew-table` writes doc/skew_table.rst from the
skew table and the routed tree, and `make picture` draws doc/layout.png from the final DEF.

Other targets: `make place`, `make cts`, `make route`, `make finish` (GDS), `make model` (the Murphi models,
needs rumur). Stages redo when the content of their inputs changes. `build/` may be a link to a folder
elsewhere.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS signs the design
off. Synthesis, place and route, simulation and equivalence run on the team's tools, whose versions and uses
are listed in [tools/README.rst](tools/README.rst), on OpenROAD-flow-scripts in `$FLOW_HOME`, with Verilator
for the bench and the unit testbenches and KLayout's Python module for the picture.
