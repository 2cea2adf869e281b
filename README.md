# pcie_dll

`pcie_dll` is the PCI Express Gen5 x4 data-link layer and LTSSM of our endpoint's only link, in ASAP7 at
1.0625 GHz. It frames TLPs, DLLPs and ordered sets into 128-bit beats striped over four 32-bit PIPE lanes,
keeps sent TLPs in a replay buffer until they are acknowledged, checks and buffers received TLPs until their
LCRC has checked, and trains the link from Detect to L0 at 32 GT/s with equalization. Toward the transaction
layer it has one 128-bit TLP stream each way and an AXI4-Lite register port. The block is one flat level with
ten SRAM macros in a 4.5:1 strip, closed with scheduled clock skew on the SRAM clocks. Two releases are
handed over: release 2.3, the derivative with deeper deskew FIFOs on its own outline (393.66 x 87.48 um),
which mends twenty RTL defects of release 2.0 in three steps (releases 2.1 to 2.3); and release 1.2, release
1.1 with the same mends on release 1.0's outline (385.128 x 85.59 um, 75,178 placed cells) and release 1.x's
deskew depth. Release 1.2 supersedes releases 1.0 and 1.1, which keep those defects; both stay in the tree
as they were laid out and signed off, and still rebuild byte for byte. Releases 2.0 (commit e288a14), 2.1
(commit ad1ecbd, run 042) and 2.2 (commit 59ab3db, run 046) are superseded by release 2.3.

![Floorplan of release 2.3 (the working tree's layout of commit 24df193's sources, which runs 047 and 049 rebuilt with the same SHA-1): the ten SRAMs along the north edge, the lane columns along the PIPE pins in the south, cells coloured by unit, clock buffers in black and the spare cells in cyan (make deep-picture)](doc/layout_deep.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews of the plan are in [doc/design_review.rst](doc/design_review.rst),
the notes for chip integration are in [doc/integration.rst](doc/integration.rst), the clock offsets of the
routed trees in [doc/skew_table_r12.rst](doc/skew_table_r12.rst) and [doc/skew_table_deep.rst](doc/skew_table_deep.rst)
(release 1.0's in [doc/skew_table.rst](doc/skew_table.rst)), the pins in [doc/pins_r12.rst](doc/pins_r12.rst) and
[doc/pins_deep.rst](doc/pins_deep.rst) (release 1.0's in [doc/pins.rst](doc/pins.rst)), and the runs of the flow
in [runs/index.rst](runs/index.rst). Release 1.2's layout picture is [doc/layout_r12.png](doc/layout_r12.png),
release 1.0's [doc/layout.png](doc/layout.png).

## Release 1.2: the mends of releases 2.1 to 2.3 on release 1.x

Release 1.2 is release 1.1 with the RTL mends of releases 2.1 to 2.3, laid out again on release 1.0's
outline with release 1.0's scripts and settings. It keeps release 1.x's lane FIFOs of 6 entries, so it
absorbs 2 words of lane-to-lane skew at 32 GT/s as releases 1.0 and 1.1 do, and `STATUS[19:16]` reads 0.
Its RTL is release 1.1's with `deep/deep_rtl_deframer.patch`, `deep/deep_rtl_deskew.patch`,
`deep/r21/rtl.patch`, `deep/r22/rtl.patch` and `deep/r23/rtl.patch`, without release 2.0's depth and status
patches, and its testbench is release 2.3's with `r12/tb.patch`, applied to a copy by `make r12-sources`.
The deskew control's Recovery request of release 2.0 is part of it because the mend of F-9 needs it on
release 1.x: without it, the NAK of a TLP cut by a lane's lock loss went out before the LTSSM left L0, so
the partner's replay met our Recovery and came again only on its replay timer (`lane_stop` failed on that).
The specification states release 1.2 in doc/plan.rst (section Release 1.2), and doc/design_review.rst
(Release 1.2) lists each failing case of release 1.1 with its run.

Releases 1.0 and 1.1 stay in the tree as they were laid out and signed off (runs 034, 036 and 040), frozen
under the ECO rule, and are no longer handed over. Their RTL, testbench and scripts are unchanged, and both
still rebuild byte for byte (SHA-1 of `6_final.odb` 96a0ff85 and 68832f8b, `make finish` and `make eco` in
the working tree at commit e168a00). `make signoff-1.0` and `make signoff-1.1` still judge them, outside CI
and outside `make signoff`; the ECO script of release 1.1 (`eco/eco1.tcl`, `make eco`) serves only them.

Each defect that releases 1.0 and 1.1 keep has a bench run that fails on release 1.1's RTL and passes on
release 1.2's, both with release 1.2's testbench: `make r12-fix-check` runs the 23 lines of
`tests/fixes/runs_1.2.txt` on both (it passed in the working tree at commit a16c335's sources, 23 runs; the
1.1 column below is its output). Release 1.0 shares every unit involved (ECO 1 changes only the receive
credits and the reader's flush across a link down), so it keeps the same defects.

| Defect (review rows) | Bench runs | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Replay reloaded while it runs, then an ACK of every TLP (F-1) | `replay_reload` | 0 of 3 new TLPs reach the partner | pass |
| Training-set detection frozen; idle data stream without EDS (F-2, F-15) | `polling_surplus`, `recovery_idle_surplus` | Polling.Configuration and Recovery.Idle do not take the partner's sets | pass |
| Back-to-back short TLPs (F-3, F-4) | `short_tlp_rate` | worst ratio to one beat a cycle: transmit 14.41%, receive 49.71% | transmit 99.73%, receive 98.34% at 5 DW, a listed miss |
| Receiver detection never answered (F-5) | `detect_unanswered` | no detection again | pass |
| `rst_pclk_n` taken for the PHY's answer (F-6) | `pclk_reset_request` | the LTSSM moves on before the PHY has answered | pass |
| Link disable cuts a TLP (F-7) | `link_disable_in_tlp` | framing or LCRC errors at the partner | pass |
| SKP removed at 8b/10b (F-8) | `skp_removed_8b10b` | `ERR_LCRC` 24 | pass |
| Lock losses count `ERR_LCRC` (F-9) | `lane_lock_loss` | `ERR_LCRC` 1 after 4 of its 36 losses | pass, and `lane_stop` passes |
| SKP symbols, EIEOS interval, SKP block without EDS (F-10 to F-12) | `skp_after_os`, `eieos_interval`, `skp_without_eds` | 00h symbols, 33 sets between EIEOS, not caught | pass |
| Rate and power-down before electrical idle on a core reset (F-13) | `core_reset_idle` | `pipe_rate` 4 to 0 with the transmitters active | pass |
| Two ACK/NAKs in one beat (F-14, F-17) | `ack_range_pair`, `ack_pair_order` | `ERR_DLLP` 0, wrong slot acts | pass |
| Transmitting after `rst_pclk_n` in L0 before the PHY answers (F-16) | `pclk_reset_l0` | transmitters out of electrical idle for 1,592 `pclk` cycles with a rate change unanswered | electrical idle until each answer |
| Replay timer running with nothing unacknowledged (F-18) | `replay_timer_idle` | timer replays of new TLPs before `REPLAY_TIMEOUT` | pass |
| Rate and power-down at one edge out of P1 after `rst_pclk_n` (F-20) | `pclk_reset_32gt` | both changed at one `pclk` edge out of P1 | pass |
| One-beat TLP taken as an ACK or NAK purges, never timed (F-21) | `replay_timer_read_purge` | no copy of the read within 4,500 core cycles where the ACK or NAK comes 42 or 43 cycles after the write | a timer replay 1,500 cycles after the copy before it in each of 46 rounds |
| NAK to replay behind a SKP under way (requirement 6) | `nak_latency` | 14 core cycles | 11 core cycles |

The three runs named in the review as R12-1 to R12-3 are release 1.2's own (`r12/tb.patch`), because the
runs of releases 2.1 to 2.3 pass on release 1.1 or stop there first for another reason:
`replay_timer_read_after_ack` (its one seed never puts the read's eop in the purge cycle on release 1.1),
`pclk_reset_rate` (it stops in its first case) and `short_tlps,lane_stop` (it passes there). The runs that
show defects of releases 2.1 and 2.2 alone (`skp_after_eds`, `disable_retrain`, `core_reset_32gt`,
`core_reset_8gt`, `hot_reset_32gt`, `replay_timer_read`) pass on release 1.1 or fail there for another
reason, and are in release 1.2's sign-off bench but not in its list.

**Release 1.2 is not signed off: the sign-off command ends SIGNOFF OPEN**, on the listed receive ratio
alone. Run 050 (runs/050-release-1.2.rst) ran `make signoff-1.2 SIGNOFF_ARGS=--record THREADS=8` in a fresh
clone with an empty build folder at commit a16c335, release 1.2's final sources and testbench, from 00:13
to 02:13. The layout came out equal to the working tree's (SHA-1 of `6_final.odb` da06e50f), and the
command ended **SIGNOFF OPEN**: 29 passed, `gatesim` among them (24 of 24 runs on the synthesized and
the final netlist) and the mutant bars (26 of 30 and 18 of 20 caught); open is only the goal on the receive
ratio with back-to-back 5-DW TLPs (98.34% against 99%), which stands in `signoff/pending` as it does for
release 2.3, whose receive buffer release 1.2 shares. Every own check of release 1.2 passed on the same
database: targets, views, scan shift (16 chains), reset (RTL and netlist at 2.5 and 32 GT/s `pclk`), NAK
points (11 cycles at every rate, 12 with the wait at 32 GT/s) and credit ways. The release bars
(`--release`) were not run: nothing may be open under them. CI (`.ci/run`, the test command below, in a fresh clone with an empty
`HOME`) passed at commit a16c335 in 1,805 s.

The drawn mutants that survived run 050's bench, and what answers each:

- 1 (the LTSSM's `!fresh` term), 13 (the replay reserve flag, `reserve_ok`) and 19 (the deframer's start
  shift after a framing stop at 8b/10b) are the faults of release 2.3's survivors 1, 13 and 18, in units
  that release 1.2 shares, and the answers given for them under release 2.3 below hold: the unit tests of
  `make mutant-tests` catch 1 and 19, and for 13 `make proofs` proves on release 1.1's arbiter that the flag
  stays clear with TLPs of three DW or more.
- 26, the reset value of `request_seen`, the `pclk` side's copy of the deskew seek request toggle, set to 1
  in place of 0 while the lanes' `pclk` side is held. It can only change whether a seek starts as the hold
  ends, depending on the value of the core's toggle then. No run of the bench showed a difference, the case
  has not been worked through, and it has no test or proof.
- Control 92, the PAD term of the link-number match, is argued in the plan, and control 99, the
  ordered-set grant as the stream opens, is proved to change no output by `make proofs`.


### Release 1.2 targets and results

Every figure comes from run 050 (runs/050-release-1.2.rst): the sign-off command's whole run on
`signoff/pcie_dll_r12.toml` in a fresh clone at commit a16c335 (recorded in runs/signoff.csv), and the own
checks on the same layout, which equals the working tree's (SHA-1 of `6_final.odb` da06e50f). Release 1.1's
column is run 036's. SRAM timing and power rest on the typical-only SRAM views, so every figure that involves
an SRAM is an estimate.

| Target (requirements, section 4, exit criteria, locked goals) | Limit | Release 1.2, run 050 | Release 1.1, run 036 | Source |
|---|---|---|---|---|
| Setup, `func` | WNS >= 0 | +59.8 ps SS (TT +234.3, FF +290.4); `shift` +5.37 ns SS | +13.0 ps (TT +219.1, FF +282.1) | sign-off, `slack` |
| Hold, TT and FF | WNS >= 0 | +26.4, +14.6 ps (SS +37.0) | +7.6, +2.1 ps | sign-off, `slack` |
| Clock slew | <= 60 ps | 32.3 ps | 35.9 ps | sign-off, `clocks` |
| Insertion delay before offsets | <= 350 ps | clk_core 304.1, clk_cfg 294.3, pclk 240.3 ps | 294.3, 257.5, 239.7 ps | `make r12-check-targets` |
| Skew among sinks without an offset | <= 80 ps | 25.9, 11.3, 15.8 ps | 22.1, 9.8, 11.3 ps | `make r12-check-targets` |
| Scheduled offsets (ten SRAM clocks, -100 ps) | within 15 ps | -97.5 to -102.0 ps SS (-53.3 to -59.2 ps FF) | -97.2 to -104.8 ps SS | `make r12-check-targets`, doc/skew_table_r12.rst |
| Hold buffers | < 8% of cell area | 5.16% | 4.52% | `make r12-check-targets` |
| SLVT cells | <= 32% | 3.77% | 4.83% | `make r12-check-targets` |
| Utilization, standard cells and SRAMs over the core | 53% | 55.04%, above: the outline is fixed and the mends add cells (below) | 53.7% | `make r12-check-targets` |
| Die area (outline fixed at RTL freeze) | <= 32,964 um2 | 32,963 um2 (385.128 x 85.59 um) | the same | sign-off, `goals` |
| Static IR drop | 3% per rail | 2.10% (14.7 mV) | 2.10% | sign-off, `ir` |
| `bench_tx_link_pct`, `bench_rx_link_pct` | >= 99 | 99.59, 99.58 | 99.13, 99.59 | sign-off, `goals` |
| Short TLPs back to back at 32 GT/s, worst ratio to one beat a cycle | >= 99% | transmit 99.73%; receive 98.34% at 5 DW, **listed miss** | transmit 14.41%, receive 49.71% | sign-off, `goals` |
| NAK to replay (`bench_nak_replay_cycles`) | <= 13 core cycles | 11 | 12, and 14 behind a SKP under way (`nak_latency`) | sign-off, `goals` |
| Lane skew absorbed at 32 GT/s | none for release 1.x (7 words for release 2.x) | 2 words | 2 words | bench `lane_skew_limit` |
| Line and branch coverage | >= 90% | 97.4%, 95.9% | 97.1%, 95.2% | sign-off, `coverage` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 18 of 20 (90%) | 28 of 30, 17 of 20 | sign-off, `mutants` |
| Gate-level simulation | pass | pass, 24 of 24 | pass, 24 of 24 | sign-off, `gatesim` |
| Power in the workload | none | 82.0 mW | 81.8 mW | sign-off, `power` |
| Placed cells, wire | none | 75,178 cells, 535,779 um | 72,055 cells, 534,183 um | sign-off |
| Scan shift, reset check, view check, NAK points, credit ways | pass | 16 chains SCAN PASS, RESET PASS, 0 view failures, 11 and 12 cycles, every way passes | all pass | own checks |


## Release 2.3: two RTL defects of release 2.2 mended

Release 2.3 is release 2.2 with two defects of its RTL mended, each of which showed at the ports and each
brought in by a mend of release 2.2 (F-16 and F-18), laid out again on the same outline with its spare cells
and skew table. The RTL change is `deep/r23/rtl.patch` and the testbench change `deep/r23/tb.patch`, applied
after release 2.2's patches by `make deep-sources`. Each mend is stated where the specification describes
the behaviour, and doc/design_review.rst (Release 2.3, F-20 and F-21) gives each failing case, its fix and
its runs. The testbench's partner PHY now completes a change of both the rate and the power-down made at one
`pclk` edge from P0 with one `pipe_phy_status` on each lane, as PIPE defines it, and reports any other
one-edge change of both as a PIPE violation. Each defect has runs in the sign-off bench that fail on release
2.2's RTL and pass on release 2.3's: `make deep-fix-check` runs the seven runs of `tests/fixes/runs_2.3.txt`
on both, besides the lists of releases 2.1 and 2.2 (all three pass in the working tree at abf56fe's
sources, with the final testbench, exit 0, as they did at 24df193's; the runs of `runs_2.3.txt` fail on release
2.2 with the errors the list names).

| Defect (review row) | Unit mended | Bench runs | Release 2.2 | Release 2.3 |
|---|---|---|---|---|
| A change of both the rate and the power-down at one edge waits for a second PHY answer, so the link stays down after any link down above 2.5 GT/s (F-20) | PIPE control | `disable_retrain`, `core_reset_32gt`, `core_reset_8gt`, `hot_reset_32gt`, `pclk_reset_32gt` | no L0 within 400,000 core cycles after link disable, 250,000 after `rst_core_n` (32 and 8 GT/s) or a Hot Reset, 60,000 after `rst_pclk_n`; `pipe_rate` 0 and `pipe_power_down` P1 | L0 again after 111,888, 85,212, 87,804, 93,420 and 539 core cycles |
| The replay timer never starts for a one-beat TLP (F-21) | replay control | `replay_timer_read`, `replay_timer_read_after_ack` | no replayed copy of a 3-DW read within 4,650 core cycles, `REPLAYS` unchanged (3 of 3 reads after everything was acknowledged; 41 of 41 offsets of 0 to 40 cycles after an ACK) | a timer replay 1,504 to 1,507 core cycles after the first copy in every case (`REPLAY_TIMEOUT` 1500) |

The mended PIPE control follows PIPE for every change of both. Out of P0, at the entry into Detect.Quiet
above 2.5 GT/s and where a reset returns the controls from L0, the rate and the power-down change at one
edge and the one answer on each lane completes both. Out of P1, on the way back to L0 after `rst_pclk_n`,
the rate changes first and the power-down only after every lane has answered the rate. The integration
notes say what the block asks of the PHY. The replay controller counts a new TLP as sent in the cycle that
takes its eop, so a TLP whose sop and eop share a beat starts the timer and keeps it running through a purge
in that cycle (doc/plan.rst, Replay timer and REPLAY_NUM).

Release 1.2 carries these mends to release 1.x (section Release 1.2 above).

**Release 2.3 is not signed off: the sign-off command ends SIGNOFF OPEN.** Run 049 (runs/049-release-2.3.rst)
ran `make signoff-2.3 SIGNOFF_ARGS=--record THREADS=8` at commit abf56fe, release 2.3's final sources and
testbench, in a fresh clone with an empty build folder, from 03:30 to 06:36. The layout came out equal to the
working tree's and to run 047's (SHA-1 of `6_final.odb` f4054ed1), and the command ended **SIGNOFF OPEN**: 28
passed, `gatesim` among them (24 of 24 runs on the synthesized and the final netlist), and open are only the
two items of `signoff/pending`, the all draw's mutant bar (25 of 30 caught against 26) and the goal on the
listed receive ratio. The earlier run 047 at commit 02ded00 had ended SIGNOFF FAIL on `gatesim`: the synthesized
netlist, started from random flop values (seed 3), settled its PIPE controls from 32 GT/s and P2 to 2.5 GT/s
and P1 at one edge before any request, and the testbench's partner PHY took that for a PIPE violation. The
partner judges that rule from the block's first receiver detection after power-up since commit d9a7241
(testbench only), which run 049 includes. Every own check of run 049 passed: targets, views, scan shift (16
chains), reset (RTL and netlist at 2.5 and 32 GT/s `pclk`), NAK points (11 cycles at every rate, 12 with the
wait at 32 GT/s) and credit ways. The release bars (`--release`) were not run: nothing may be open under them.
CI (`.ci/run`, the test command below, in a fresh clone with an empty `HOME`) passed at commit a16c335 in
1,805 s.

### Release 2.3 targets and results

Every figure of release 2.3 comes from run 049: the sign-off command's whole run on `signoff/pcie_dll_deep.toml`
(recorded in runs/signoff.csv, where its figures equal run 047's to the last digit) and the own checks on the
same layout. The clock figures come from
`make deep-check-targets` and `make deep-skew-table` on the working tree's layout, equal by SHA-1 to runs 047 and 049.
Release 2.2's column is run 045's. SRAM timing and power rest on the typical-only SRAM views, so every figure
that involves an SRAM is an estimate.

| Target (requirements, section 4, exit criteria, locked goals) | Limit | Release 2.3, run 049 | Release 2.2, run 045 | Source |
|---|---|---|---|---|
| Setup, `func` | WNS >= 0 | +47.5 ps SS (TT +201.3, FF +277.2); `shift` +5.53 ns TT | +31.7 ps (TT +260.8, FF +315.0); `shift` +5.42 ns | sign-off, `slack` |
| Hold, TT and FF | WNS >= 0 | +19.5, +13.6 ps | +24.7, +12.2 ps | sign-off, `slack` |
| Clock slew | <= 60 ps | 31.4 ps | 31.8 ps | sign-off, `clocks` |
| Insertion delay before offsets | <= 350 ps | clk_core 306.3, clk_cfg 283.9, pclk 284.4 ps | clk_core 320.7, clk_cfg 314.2, pclk 264.5 ps | `make deep-check-targets` |
| Skew among sinks without an offset | <= 80 ps | 26.1, 12.2, 13.8 ps | 24.4, 10.2, 18.3 ps | `make deep-check-targets` |
| Scheduled offsets (ten SRAM clocks, -100 ps, the derivative's own table) | within 15 ps | -94.8 to -106.1 ps SS (-51.6 to -58.8 ps FF) | -89.5 to -104.6 ps SS | `make deep-check-targets`, doc/skew_table_deep.rst |
| Hold buffers | < 8% of cell area | 5.39% | 4.96% | `make deep-check-targets` |
| SLVT cells | <= 32% | 3.97% | 5.02% | `make deep-check-targets` |
| Utilization (`core_utilization`) | 53% (goal 53 to 55%) | 54.49% with the spares, 54.32% without | 54.33%, 54.16% | sign-off, `goals`; `make deep-check-targets` |
| Die aspect ratio | 4.45 to 4.55 | 4.500 (393.66 x 87.48 um) | 4.500 | sign-off, `goals` |
| Static IR drop | 3% per rail | 2.04% (14.3 mV) | 2.04% (14.3 mV) | sign-off, `ir` |
| `bench_tx_link_pct`, `bench_rx_link_pct` | >= 99 | 99.59, 99.58 | 99.59, 99.58 | sign-off, `goals` |
| Short TLPs back to back at 32 GT/s, worst ratio to one beat a cycle | >= 99% | transmit 99.73%; receive 98.34% at 5 DW, **listed miss** | the same | sign-off, `goals` |
| NAK to replay (`bench_nak_replay_cycles`) | <= 13 core cycles | 11 | 11 | sign-off, `goals` |
| Lane skew absorbed at 32 GT/s | >= 7 words | 8 words | 8 words | sign-off, `goals` |
| Line and branch coverage | >= 90% | 97.6%, 96.1% | 97.7%, 96.1% | sign-off, `coverage` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 25 of 30 (83.3%), **open**; 18 of 20 | 25 of 30, 18 of 20 | sign-off, `mutants` |
| Gate-level simulation | pass | pass, 24 of 24 (run 047 failed on the testbench's power-up rule, above) | pass | sign-off, `gatesim` |
| Power in the workload | none | 82.4 mW | 82.4 mW | sign-off, `power` |
| Placed cells, wire | none | 78,653 cells, 562,137 um | 77,711 cells, 559,535 um | sign-off |
| Spare cells | about 0.5% of cell area | 405 cells (27 groups and their ties), 0.45% | 420 cells (28 groups), 0.47% | `make deep-check-targets` |

**Listed miss.** Back-to-back 5-DW posted writes on receive at 32 GT/s carry 92.77% of the data stream
against the 94.3% that one beat a cycle gives, a ratio of 98.34%, under the 99% bar (requirement 1, exit
criterion 2). A 5-DW TLP is two beats on `tl_rx`, and the link brings 1.06 beats a cycle, so `tl_rx` must
give a beat in every cycle. It gives none in about 2% of the cycles of the measurement window (30 of 1,573
cycles at 5 DW), where the writes of arriving beats take a bank's one SRAM port from the reader (pcie_dll
specification, section Receive buffer); the TLPs then wait in the buffer with their credits, and the partner
waits for credit. Every other length from 3 to 33 DW meets the bar each way. The receive goal stands in
`signoff/pending` with its figure and cause, so none of releases 2.1 to 2.3 is SIGNOFF PASS, and the
release bars (`signoff run --release`, under which nothing may be open) cannot pass while it stands; they
were not run for release 2.3.

The drawn mutants that survived run 049's bench, and what answers each; they are the faults that survived
runs 045 and 047, with the numbers of run 045 (in run 047, 18 and 19 were numbered 19 and 20, and in run 049
the command's proof set a transmit framer mutant, number 20, aside as changing no output):

- 13, the replay reserve flag of the transmit arbiter (`reserve_ok`): `make proofs` proves on release
  1.1's arbiter that with TLPs of three DW or more the flag stays clear. On the arbiter of releases 2.2 and 2.3 the flag
  does set, through the wide-leftover term, with 3- to 6-DW TLPs under frequent NAKs and a nearly full TX
  FIFO (an arbiter probe outside the bench, 4 to 106 times a run at every rate); the NAK-points runs never
  reach it. With the mutant the flag lasts one cycle, which matters only when the next cycle sends no beat
  and then grants through the reserve, seen twice at 2.5 GT/s with a DLLP falling due. The beat is then
  written into the TX FIFO up to two read intervals later, with at least 13 beats ahead of it, so it leaves
  `pipe_tx` at the same time, and both versions grant the next beat from the same state. Stress runs of
  the mutant bench gave `pipe_tx` traces equal to the RTL's, though they do not show that they reached the
  case. No test or proof on releases 2.2 and 2.3.
- 19, the lap-bit threshold of receive FIFO entry 2: `make proofs` proves it changes nothing for that entry,
  with a twin for entry 8 that must fail.
- 18, the deframer's start shift after a framing stop at 8b/10b: it decides only whether the DW that a TLP
  cut in its STP beat brought is written as a one-beat gap, when the next beat comes in the very next core
  cycle. At 2.5 and 5 GT/s beats come 8 to 17 core cycles apart, so it never shows at the ports (doc/plan.rst,
  Deframer). A probe build of the twelve sign-off runs with RTL probes in the deframer (not committed) saw
  one such cut STP beat and never a beat in the next cycle with the data link up. The receive unit
  testbench's `cut_tlp_room`, which gives a beat every cycle, catches it on release 1.0's deframer
  (`make mutant-tests`).
- 1, the LTSSM's `!fresh` term in its qualified conditions: it acts only when a TS1 becomes received in the
  first cycle of a step in L0. The training unit testbench's `l1_request_meets_ts1` lines a partner's TS1 up
  with the first cycle of the drain step that an L1 request starts, where the specification lets one
  PM_Enter_L1 request out before Recovery (doc/plan.rst, Link training, Conventions), and catches the mutant,
  which asks for none (`make mutant-tests`, on release 1.0's LTSSM, whose gate release 2.3 keeps unchanged).
  The sign-off bench never lines the two up, so the command still counts it as a survivor:
  `make ltssm-step-timing` (tests/mutants/ltssm_step_timing.sh, RTL probes in the twelve sign-off runs, at
  commit 305c26f's sources) saw 219 entries into L0, whose RUN step began 4 to 17 cycles after the entry and
  always before the clear guard ended (10 to 101 cycles), and 44 beginnings of RUN, DRAIN or PM past the
  guard, none with a training-set flag up. At the ports the mutant acts as the RTL does on a flag one cycle
  earlier, but ends the data stream one cycle later (where the RTL lets one PM_Enter_L1 out, it sends none, as
  the RTL does for a flag a cycle earlier), so a port test would have to place the flag in that one cycle.
  The lane interface gives the receive latency only as a range of two core cycles, and no output marks the
  step's first cycle (`tl_tx_ready` goes on taking beats while TLPs are held), so the sign-off bench has no
  such test.
- 30, the clock of one receive FIFO entry's gate inverted: the entry is written half a `pclk` cycle early,
  before the write pointer that lets the core read it has moved, which no port shows.

The sign-off command's own proofs gave no answer on 1, 13, 18 and 19 within their time (run 049), so the bar counts
them as survivors. The bar stands in `signoff/pending` with its best figure since release 2.2 (25 of 30, run
049) and its cause: four survivors change no port output or none that a legal input reaches (13, 18, 19, 30),
and the fifth (1) needs a flag placed to the core cycle, above. The attempts at it (the unit tests of 1 and 18,
the proof of 19, the measurement of 1 above) have not moved the count, so it stays listed as the requirements
ask of a target missed after three attempts.


## Release 2.2: four RTL defects of release 2.1 mended

Release 2.2 is release 2.1 with four defects of its RTL mended, each of which showed at the ports, laid out
again on the same outline with its spare cells and skew table. The RTL change is `deep/r22/rtl.patch` and
the testbench change `deep/r22/tb.patch`, applied after release 2.1's patches by `make deep-sources`. Each
mend is stated where the specification describes the behaviour, and doc/design_review.rst (Release 2.2,
F-16 to F-19) gives each failing case, its fix and its run. Each defect has a run in the sign-off bench that
fails on release 2.1's RTL and passes on release 2.2's: `make deep-fix-check` runs the seven runs of
`tests/fixes/runs_2.2.txt` on both, and release 2.1's sixteen runs (`tests/fixes/runs_2.1.txt`) on release
2.0's RTL and on release 2.2's (run 044: both lists pass; the check's `--bad` mode, with release 2.1's RTL
in place of the mended one, fails as it must).

| Defect (review row) | Unit mended | Bench run | Release 2.1 | Release 2.2 |
|---|---|---|---|---|
| `rst_pclk_n` while the PHY carries out a rate change: an answer inside the reset is lost, and after the reset in L0 the lanes send data before the PHY has answered (F-16) | PIPE control, lane `pclk` control | `pclk_reset_rate` | Recovery.Speed still at 5,045 core cycles after the reset; 738 to 1,593 `pclk` cycles of data before the answer | L0 at 32 GT/s without a link down; electrical idle until the answer |
| Two ACKs in one beat are not taken in order (F-17) | DLLP receive, replay control | `ack_pair_order` | `ERR_DLLP` 0 of 8 (ACK/ACK) and 0 of 4 (ACK/NAK), TLPs replayed | pass |
| The replay timer runs with no TLP unacknowledged (F-18) | replay control | `replay_timer_idle` | timer replay of a new TLP 1,420 to 1,500 cycles after the ACK; early expiry at `REPLAY_TIMEOUT` 140 | pass |
| A SKP straight after the EDS that ends the idle data stream (F-19) | transmit arbiter | `skp_after_eds` | SKP between the EDS block and the EIEOS on every lane | pass |

The mended PIPE control keeps a request that waits for the PHY through `rst_pclk_n` and counts the PHY's
answers given inside the reset; otherwise a reset returns the rate and power-down to 2.5 GT/s and P1 and
waits for that answer too, and the transmitters stay in electrical idle until the core's request is back in
place and answered (pcie_dll interface, Clocks and resets). Release 2.2 waits for an answer to each of
the rate and the power-down on every lane where both change at one edge, which no PIPE PHY gives, so it
stays in Detect.Quiet after any link down above 2.5 GT/s (F-20, mended in release 2.3).

The UpdateFC timer's shortest period is now stated: `TICK_DIVISOR` x `FC_UPDATE_INTERVAL` must be at least
1,024 cycles (0 counts as 1). The bench run `updatefc_floor` checks it at 2.5 GT/s, where a TLP boundary comes
every 323 cycles with 64-DW TLPs and required UpdateFCs go posted before non-posted: at that period both
types keep reaching the partner within the period plus one wait for a boundary, for six seeds, with our
transmit side idle, sending short TLPs and sending 64-DW TLPs; at 512 cycles three of six seeds fail that
bound with 64-DW TLPs, and at 12 cycles or less no non-posted UpdateFC is sent at all.

**Release 2.2 ended SIGNOFF OPEN at commit 94b4a60 (run 046, runs/046-release-2.2.rst)**, on the all draw's
mutant bar and the listed receive ratio, with every own check passing; `make signoff-2.2` at commit 59ab3db
rebuilds it. Its figures (run 045) stand beside release 2.3's in the table above. It keeps F-20 and F-21.

## Release 2.1: fourteen RTL defects of release 2.0 mended

Release 2.1 is release 2.0 with fourteen defects of its RTL mended, each of which showed at the ports, laid
out again on release 2.0's outline with its spare cells and skew table. The RTL change is
`deep/r21/rtl.patch` and the testbench change `deep/r21/tb.patch`, applied after release 2.0's patches by
`make deep-sources`. Every mend is stated where the specification describes the behaviour (doc/plan.rst,
doc/interface.rst, doc/integration.rst), and doc/design_review.rst (Release 2.1, F-1 to F-15) gives each
failing case, its fix and its run. Each defect has a run in the sign-off bench that fails on release 2.0's
RTL and passes on release 2.1's: `make deep-fix-check` builds the bench on both and runs the sixteen runs of
`tests/fixes/runs_2.1.txt` on each (run 041).

| Defect (review row) | Unit mended | Bench run | Release 2.0 | Release 2.1 |
|---|---|---|---|---|
| A replay reloaded while it runs, then an ACK of every TLP: transmission stops for good (F-1) | replay control | `replay_reload` | 0 of 3 new TLPs reach the partner | pass |
| Training-set detection freezes on sets that do not move the state on (F-2) | lane ordered-set detection, LTSSM | `polling_surplus`, `recovery_idle_surplus` | Polling.Configuration and Recovery.Idle do not take the partner's sets | pass |
| Back-to-back short TLPs on transmit (F-3) | transmit arbiter and packing | `short_tlp_rate` | worst ratio 14.41% | 99.73% |
| Back-to-back one- and two-beat TLPs on receive (F-4) | receive buffer reader | `short_tlp_rate` | worst ratio 49.71% | 98.34% at 5 DW, a listed miss |
| A receiver detection never answered leaves Detect.Quiet for good (F-5) | PIPE control | `detect_unanswered` | no receiver detection again | pass |
| `rst_pclk_n` while a PIPE request waits is taken for the PHY's answer (F-6) | PIPE control | `pclk_reset_request` | the LTSSM moves on before the PHY has answered | pass |
| Link disable cuts a TLP on the link (F-7) | LTSSM, transmit arbiter | `link_disable_in_tlp` | the partner sees framing or LCRC errors | pass |
| A SKP ordered set removed by the PHY at 8b/10b upsets the descrambler (F-8) | receive lane decoder | `skp_removed_8b10b` | 24 TLPs with a bad LCRC | pass |
| A lane's loss of lock in L0 counts `ERR_LCRC` or a second Recovery (F-9) | deframer, NAK timing | `short_tlps,lane_stop` | one loss takes the link out of L0 twice | pass |
| SKP symbols 13 to 15 after an ordered-set block (F-10) | transmit lane | `skp_after_os` | 00h 00h 00h | pass |
| 33 training sets between EIEOS at 32 GT/s (F-11) | ordered-set generator | `eieos_interval` | 13 intervals of 33 | pass |
| A SKP block without EDS is not caught (F-12) | receive lane | `skp_without_eds` | `ERR_RECEIVER` 0, no Recovery | pass |
| Rate and power-down change before electrical idle on a core reset (F-13) | PIPE control | `core_reset_idle` | `pipe_rate` 4 to 0 with the transmitters active | pass |
| An out-of-range ACK beside a good one is not counted (F-14) | DLLP receive, replay control | `ack_range_pair` | `ERR_DLLP` 0 of 8 | pass |
| The idle data stream of Configuration.Idle and Recovery.Idle ends without EDS (F-15) | ordered-set generator | `recovery_idle_surplus` | not reached (the run stops at F-2) | pass |
| NAK to replay behind our SKP already under way (requirement 6) | transmit arbiter (a due SKP's EDS waits after a NAK) | `nak_latency` | 14 core cycles | 11 core cycles |

Release 2.1 keeps the listed miss on receive with 5-DW TLPs that release 2.2 keeps (above).

Scripts of earlier changes that release 2.1 no longer needs stay in the tree, outside the build and CI:
the ECO 2 candidate of release 2.0 (`deep/eco2/eco2_rtl.patch`, `deep/eco2/eco2_tb.patch`), now part of
`deep/r21/*.patch`, and its check `tests/eco2/stream_cut.sh`, which run as `make deep-eco2-check` at commit
d3675d6. Release 2.0 itself is commit e288a14 (run 039); `make signoff-2.0` there rebuilds it.

**Release 2.1 ended SIGNOFF OPEN, with the one listed miss, at commit 7b27a28; `make signoff-2.1` at commit ad1ecbd rebuilds it.** Run 042
(runs/042-release-2.1.rst) ran `make signoff-2.1 SIGNOFF_ARGS=--record THREADS=8` in a fresh clone with an
empty build folder at that commit. It built release 2.1 from the sources to GDS and its views, the layout
came out byte for byte as the working tree's (SHA-1 of `6_final.odb` 97c45243d18cff766151b35e00a23111dc43c2cb),
and the sign-off command ended **SIGNOFF OPEN** on `signoff/pcie_dll_deep.toml`: 29 passed, goals open on
`bench_rx_short_ratio_pct` alone (98.34 against 99, the row in `signoff/pending`), frozen, antenna, levels
and record not applicable. Every own check passed on the same database. Its record is in runs/signoff.csv.
The release bars (`--release`) were not run for release 2.1. Commit 82c146b, after the record run, adds the
ACK sweep to `replay_reload` and a check to `recovery_idle_surplus` in the testbench patch (the RTL is
unchanged); run 043 ran the command's `design`, `bench`, `coverage`, `mutants` and `goals` on it
(runs/043-release-2.1-bench.rst: all pass, goals open on the same receive ratio; mutant 94 is now caught). The first whole run, run 041 at e2c3425, failed on `crossings` only, whose entries did not yet
name the lanes' new registers (commit 48459ee).

## Release 2.0: deeper deskew on a new outline

Releases 1.0 and 1.1 build the lane deskew FIFOs at 6 entries, which absorb 2 words (2 ns) of lane-to-lane
skew at 32 GT/s. The PCI Express Base Specification (section Lane to Lane De-skew) lets a receiver see 5 ns
at its pins, and the PHY's own SKP changes move each lane by up to one more word, so 7 words are needed at
32 GT/s and 5 at 16 GT/s. Release 2.0 sets `LANE_DESKEW_DEPTH` to 12, the largest depth accepted, in a patch
of release 1.1's sources (`deep/deep_rtl.patch`, applied to a copy by `make deep-sources`, since the
sign-off command reads the sources as written). Three more patches came from its lane-skew runs and its
review: the deframer and the deskew control now send the LTSSM to Recovery where a lost alignment left the
link in L0 with no data (in releases 1.x too, until a replay rollover or for good in 8b/10b), and
`STATUS[19:16]` reads the depth. The testbench patch (`deep/deep_tb.patch`) gives the partner PHY SKP
changes on each lane and adds the lane-skew runs. Every change is stated in doc/plan.rst (section
Derivative: deeper deskew) and doc/interface.rst, and reviewed in doc/design_review.rst (Release 2.0, R2-1 to
R2-13).

| Rate | Skew needed (5 ns at the pins and two SKP words) | Absorbed by release 1.x | Absorbed by release 2.0 | Run |
|---|---|---|---|---|
| 32 GT/s | 7 words | 2 words | 8 words (8 at the pins, measured) | `train` (end), `lane_skew_beyond` |
| 16 GT/s | 5 words | 4 words | 10 words | `lane_skew_16gt` |
| 8, 5, 2.5 GT/s | 4, 3, 4 words | 4 words | 10 words | `lane_skew_8b10b` (2.5 GT/s) |

Beyond the absorbed skew (from 11 words at 32 GT/s, 12 at 16 GT/s and 11 at 8 GT/s and below, with a band of
9 to 10 words at 32 GT/s and 11 at 16 GT/s where either outcome holds) the block counts receiver errors, sends
the link to Recovery and never passes wrong data, which the same runs check.

The layout uses release 1.0's floorplan, pin, macro, power-grid, clock and scan scripts with its own settings
(`flow/deep.mk`) and build folder (`build/deep`). The outline was fixed from the functional cells measured
after the tree on a first layout, at 53% with the SRAMs and a 4.5:1 die: 316 rows, 393.66 x 87.48 um. Spare
cells (27 groups of 14 with their own tie cells, 0.5% of the standard-cell area, `flow/spares.tcl`) are
placed after global placement in proportion to the logic, held from repair and kept off the scan chains;
the project's checks know them by name. The derivative has its own skew table (`flow/deep_skew_table.tcl`),
matched on its routed tree within 6 ps.

**Release 2.0 is signed off at commit e288a14.** Run 039 (runs/039-release-2.0.rst) ran `make signoff-2.0
SIGNOFF_ARGS=--record` in a fresh clone with an empty build folder at commit 1031785. It built the derivative
from the sources to GDS and its views, and the sign-off command ended **SIGNOFF PASS** on
`signoff/pcie_dll_deep.toml` (30 passed; frozen, antenna, levels and record not applicable), with every own
check of release 2.0 passing on the same database (targets, views, scan shift, reset, NAK points, credit ways).
The record it wrote was committed as e288a14, and the release bars, `signoff run signoff/pcie_dll_deep.toml --release` in the same clone at that commit, ended **SIGNOFF PASS** (31 passed, the record among them). The first record run, run 038 at commit
3371860, failed on one port left without its buffer by the placement repair (runs/038-release-2.0-first-record.rst);
the fix is in flow/place_repair.tcl and the placed-design check. The layout came out byte for byte as in the
working tree (SHA-1 of `6_final.odb` 9622dae96dc95d3393f204aeee130fb7b6bce163). The figures of this
section come from run 039. Release 2.1 keeps the derivative's depth, outline, spare cells and skew table
described here.

### Release 2.0 targets and results

Every figure comes from run 039: the sign-off command's whole run on `signoff/pcie_dll_deep.toml` (recorded
in runs/signoff.csv) or the own checks in the same run. Release 1.1's column is run 036's. SRAM timing and
power rest on the typical-only SRAM views, so every figure that involves an SRAM is an estimate.

| Target (requirements, section 4, exit criteria, locked goals) | Limit | Release 2.0, run 039 | Release 1.1, run 036 | Source |
|---|---|---|---|---|
| Setup, SS, `func` | WNS >= 0 | +35.3 ps (TT +211.1, FF +270.7); `shift` +5.39 ns | +13.0 ps (TT +219.1, FF +282.1) | sign-off, `slack` |
| Hold, SS, TT and FF | WNS >= 0 | +38.1, +26.3, +15.8 ps | +19.7, +7.6, +2.1 ps | sign-off, `slack` |
| Clock slew | <= 60 ps | 31.0 ps | 35.9 ps | sign-off, `clocks` |
| Insertion delay before offsets | <= 350 ps | clk_core 319.3, clk_cfg 306.1, pclk 291.1 ps | 294.3, 257.5, 239.7 ps | `make deep-check-targets` |
| Skew among sinks without an offset | <= 80 ps | 25.0, 6.1, 18.0 ps | 22.1, 9.8, 11.3 ps | `make deep-check-targets` |
| Scheduled offsets (ten SRAM clocks, -100 ps, the derivative's own table) | within 15 ps | -94.3 to -105.9 ps SS (-52.6 to -62.0 ps FF) | -97.2 to -104.8 ps SS | `make deep-check-targets` |
| Hold buffers | < 8% of cell area | 5.51% | 4.52% | `make deep-check-targets` |
| SLVT cells | <= 32% | 3.45% | 4.83% | `make deep-check-targets` |
| Utilization, standard cells and SRAMs over the core (`core_utilization`) | 53% (goal 53 to 55%) | 53.36% with the spares, 53.19% without | 53.7% | sign-off, `goals`; `make deep-check-targets` |
| Die aspect ratio (`die_aspect_ratio`) | 4.45 to 4.55 | 4.500 (393.66 x 87.48 um, 34,437 um2) | 4.500 (385.128 x 85.59 um) | sign-off, `goals` |
| Static IR drop | 3% per rail | 2.04% (14.3 mV) | 2.10% | sign-off, `ir` |
| `bench_tx_link_pct`, `bench_rx_link_pct` | >= 99 | 99.13, 99.59 | 99.13, 99.59 | sign-off, `goals` |
| NAK to replay (`bench_nak_replay_cycles`) | <= 13 core cycles | 12 at 32 GT/s; at the lane FIFOs 11 at every rate, up to 3 more behind a SKP at 32 GT/s | 12; 11 | sign-off, `goals`; `make deep-nak-points` |
| Lane skew absorbed at 32 GT/s (`bench_lane_skew_words`) | >= 7 words | 8 words, static and SKP changes, with no error | 2 words | sign-off, `goals` |
| Lane skew at 16 GT/s and 2.5 GT/s | 5 and 4 words needed | 10 words each with no error; 12 words sent to Recovery with no wrong TLP | 4 words | bench `lane_skew_16gt`, `lane_skew_8b10b` |
| Line and branch coverage | >= 90% | 97.3%, 95.5% | 97.1%, 95.2% | sign-off, `coverage` |
| Mutants caught (all, control) | >= 85%, >= 70% | 86.7% (26 of 30), 90% (18 of 20) | 93.3%, 85% | sign-off, `mutants` |
| Power in the workload | none | 82.0 mW (64.9 in the SRAMs) | 81.8 mW | sign-off, `power` |
| Placed cells, wire | none | 76,223 cells, 548,892 um | 72,055 cells, 534,183 um | sign-off |
| Spare cells | about 0.5% of cell area | 405 cells (27 groups and their ties), 0.47% | none | `make deep-check-targets` |
| Scan shift, reset check, view check | pass | 16 chains (15,551 flops, 54 spare flops off them) SCAN PASS; RESET PASS on the RTL and the final netlist; 0 failures at both corners and in six plain-SDC sessions | 16 chains SCAN PASS, RESET PASS, 0 failures | own checks |

The surviving mutants of run 039 and what answers each: the replay reserve flag (`reserve_ok`) and the
ordered-set grant as the stream opens are proved to change no output with legal TLPs (`make proofs`, as for
release 1.1); the deframer's start shift after a framing error at 8b/10b is caught by the receive unit
testbench's `cut_tlp_room` (`make mutant-tests`, on release 1.0's deframer, which release 2.0 changes only
in its Recovery request); the lap-bit threshold of one FIFO entry (8 for 12), new with the depth, is proved
to change nothing for that entry, whose pointer is only ever 2 or 14 (`make proofs`, with a twin for entry 8
that must fail); the PAD term of the link-number match is argued in the plan. The sixth, a clock inverted at
the clock gate of one FIFO entry, writes that entry half a `pclk` cycle early; the core reads an entry only
after the Gray write pointer that follows the write has passed its synchronizer, so no read can tell, and
only timing could. It has no test or proof, and is listed here.


## Release 1.1: ECO 1, receive credits after a link down

After a link down the reader finishes the TLP that it has started on `tl_rx`. Release 1.0 ignored credit
returns only while the LTSSM held the data link down, so when the transaction layer freed that TLP after
DL_Init, the block advertised up to 1 header and 16 data credits beyond the transaction layer's queue. ECO 1
counts as owed the credits of every TLP that has started on `tl_rx` until they come back, across a link
down, and DL_Init waits until none is owed. The test with TLPs queued behind the held one then showed that
the reader could start the next TLP's first beat in the cycle of the flush and cut it (in release 1.0 too),
so the reader now starts no TLP once the link has gone down. The rule and what release 1.0 did are in
doc/interface.rst and doc/plan.rst; a review of the change is in doc/design_review.rst (ECO 1).

Release 1.0's RTL, testbench, constraints and layout scripts are unchanged. The RTL and test changes are
`eco/eco1_rtl.patch` and `eco/eco1_tb.patch`, which `make eco-sources` applies to a copy in
`build/eco1/src`. `make eco` synthesizes the copy, finds the inputs whose logic changes by comparing that
netlist with release 1.0's routed one, copies their fan-in cones into a copy of release 1.0's
`6_final.odb` (cut wherever the routed logic already computes the same function), sweeps the gates left
without a load, legalizes the new cells with every release 1.0 cell locked, joins the 55 new flops to the
clock tree and the scan chains, repairs the drive of the new cells only, reroutes only the touched nets and
writes the GDS (eco/eco1.tcl). No SRAM clock net is touched. `signoff/pcie_dll_eco1.toml` judges the result
with the same locked limits and a `[frozen]` table that starts from release 1.0's final database.

**Release 1.1 is signed off at commit 5b2a850.** Run 036 (runs/036-release-1.1.rst) ran `make signoff
SIGNOFF_ARGS=--record` in a fresh clone with an empty build folder at commit 194752d. Release 1.0 ended
**SIGNOFF PASS** again (30 passed, the same database byte for byte) and ECO 1 ended **SIGNOFF PASS** (31
passed; antenna, levels and record not applicable), and every own check passed on both databases (targets,
views, scan shift through the 16 chains, reset, the NAK loop at the lane FIFOs, the credit test by every way
on both RTLs). The record it wrote was committed as 5b2a850, and the release bars, `signoff run
signoff/pcie_dll_eco1.toml --release` in the same clone at that commit, ended
**SIGNOFF PASS** (32 passed, the record's 27 figures among them). The commits between
194752d and 5b2a850 add proofs, a unit test, make targets, the record and documents, none of which synthesis,
the layout, the ECO or the sign-off configurations read. Release 1.0's release run was not repeated at
5b2a850; it is run 034's at b93f240. Run 040 signed release 1.1 off again at commit 3dca884, on the scripts
that release 2.0 shares (`make signoff-1.1` from a fresh clone, **SIGNOFF PASS**, 32 passed, the same
figures).

Run 035, the first whole run of the ECO, failed on one check: two new flops hung on a clock leaf 80 um away
had 64.3 ps of clock slew at TT against 60 ps. Commit 9c3f252 hangs each new flop on the nearest leaf buffer
of the `clk_core` tree, two a leaf, and run 036 judged that database.

| Frozen figure (sign-off, `frozen`) | Goal, set from the patch | Run 036 |
|---|---|---|
| Cells added | <= 500 | 454 (55 flops, 399 gates) |
| Cells removed (all listed in `[frozen] except`) | <= 150 | 120 |
| Cells moved | 0 | 0 (none resized) |
| Nets rerouted | <= 900 | 883 |
| Ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed cells | unchanged (7 of 7 items passed) |

### Release 1.1 targets and results

Every figure comes from run 036, from the sign-off command's whole run on `signoff/pcie_dll_eco1.toml`
(recorded in runs/signoff.csv) or from the own checks in the same run.

| Target (requirements, section 4) | Limit | Release 1.1, run 036 | Source |
|---|---|---|---|
| Setup, SS, `func` | WNS >= 0 | +13.0 ps (TT +219.1, FF +282.1); `shift` +5.35 ns | sign-off, `slack` |
| Hold, SS, TT and FF | WNS >= 0 | +19.7, +7.6, +2.1 ps | sign-off, `slack` |
| Clock slew | <= 60 ps | 35.9 ps | sign-off, `clocks` |
| Insertion delay before offsets | <= 350 ps | clk_core 294.3, clk_cfg 257.5, pclk 239.7 ps | `make eco-check-targets` |
| Skew among sinks without an offset | <= 80 ps | 22.1, 9.8, 11.3 ps | `make eco-check-targets` |
| Scheduled offsets (ten SRAM clocks, -100 ps) | within 15 ps | -97.2 to -104.8 ps SS | `make eco-check-targets` |
| Hold buffers | < 8% of cell area | 4.52% | `make eco-check-targets` |
| SLVT cells | <= 32% | 4.83% | `make eco-check-targets` |
| Utilization | 53% | 54.0% | sign-off, `placement` |
| Static IR drop | 3% per rail | 2.10% VDD (14.7 mV), 1.91% VSS | sign-off, `ir` |
| `bench_tx_link_pct`, `bench_rx_link_pct` | >= 99 | 99.13, 99.59 | sign-off, `bench` |
| NAK to replay, lane FIFO to lane FIFO | <= 13 core cycles | 11 at every rate (RTL probes); at 32 GT/s up to 3 more behind a SKP already under way, reported apart | `make eco-nak-points` |
| Line and branch coverage | >= 90% | 97.1%, 95.2% | sign-off, `coverage` |
| Mutants caught (all, control) | >= 85%, >= 70% | 93.3% (28 of 30), 85% (17 of 20) | sign-off, `mutants` |
| Power in the workload | none | 81.8 mW (64.9 in the SRAMs, an estimate) | sign-off, `power` |
| Die area | <= 32,964 um2 | 32,963 um2 | sign-off, `goals` |
| Scan shift, reset check, view check | pass | 16 chains SCAN PASS, RESET PASS, 0 failures | own checks |

## Release 1.0

Release 1.0 is commit b93f240, and the block is signed off there. Run 034 built it from a clean checkout with
an empty build folder by `make signoff SIGNOFF_ARGS=--record`: the sign-off command ended **SIGNOFF PASS** (30
checks passed; frozen, antenna, levels and record not applicable), and the project's own checks passed
(targets, views, scan shift, reset). The release bars, `signoff run signoff/pcie_dll.toml --release` in the
same checkout as a run of its own, ended **SIGNOFF PASS** too (31 checks passed, the record among them). The
layout is byte for byte run 033's, and every figure below equals run 033's; runs/034-release-1.0.rst holds
excerpts of both runs' reports. The commits after b93f240 add ECO 1 and change none of release 1.0's
sources, constraints, layout scripts or sign-off configuration; runs 035 and 036 built release 1.0's final
database again, byte for byte (SHA-1 of `6_final.odb` 96a0ff85e97ea89a76450578e83c50a8c740aacc in all three),
and signed it off again, and run 040 did the same at commit 3dca884 (`make signoff-1.0`, **SIGNOFF PASS**, 31
passed with the record compared).

### Release 1.0 targets and results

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

Releases 1.2 and 2.3 are handed over. Each has the same set of views, under the same names, in its own
folders.

| Item | Release 1.2 | Release 2.3 | Built by |
|---|---|---|---|
| Routed database and DEF, GDS, netlists without and with supply pins, SPEF at both corners, plain SDC by mode with resolved port delays | `build/r12/views/` (`pcie_dll.odb`, `pcie_dll.def`, `pcie_dll.gds`, `pcie_dll.v`, `pcie_dll_pg.v`, `pcie_dll_slow.spef`, `pcie_dll_fast.spef`, `pcie_dll_func.sdc`, `pcie_dll_shift.sdc`) | `build/deep/views/` (same names) | `make r12-views`, `make deep-views` |
| Block abstract (LEF) | `views/r12/pcie_dll.lef` | `views/deep/pcie_dll.lef` | `make r12-update-views`, `make deep-update-views`, held equal to the rebuild by sign-off's `rebuilt` |
| Liberty, slow and fast corner | `views/r12/pcie_dll_slow.lib`, `views/r12/pcie_dll_fast.lib` | `views/deep/pcie_dll_slow.lib`, `views/deep/pcie_dll_fast.lib` | as above, one corner a session |
| Pin table | [doc/pins_r12.rst](doc/pins_r12.rst) | [doc/pins_deep.rst](doc/pins_deep.rst) | as above |
| Constraints by mode | `constraints/func.sdc`, `constraints/shift.sdc` | the same | source |
| Skew table | `flow/skew_table.tcl`, against the routed tree in [doc/skew_table_r12.rst](doc/skew_table_r12.rst) | `flow/deep_skew_table.tcl`, against [doc/skew_table_deep.rst](doc/skew_table_deep.rst) | source; `make r12-skew-table`, `make deep-skew-table` |
| Integration notes | [doc/integration.rst](doc/integration.rst), section Release 1.2, on top of release 1.0's figures in the rest of the page | section Releases 2.0 to 2.3 | written from each release's views (release 1.2: the working tree's layout at commit 73fe891; release 2.3: commit 24df193's sources, equal to run 047's) |

Databases, GDS, netlists and SPEF are built, not committed. `make r12-check-views` and `make deep-check-views`
hold the Liberty views to flat timing of the routed block at both corners, the abstract to the database, and
each plain SDC to the source constraints' slacks with both corners loaded and with each alone. The views of
releases 1.0 and 1.1 (`views/pcie_dll.lef`, `views/pcie_dll_*.lib`, `views/eco1/`, [doc/pins.rst](doc/pins.rst),
built by `make views` and `make eco-views`) stay in the tree with their releases but are no longer handed over.

## Status

Since the RTL freeze at commit dfec09d the RTL has changed only for function fixes and the review findings
named in their commits: the receive buffer's delivery reader goes ahead of a waiting receive write, a rejected
TLP leaves a gap rather than a void entry, a TLP cut in the beat of its STP is aborted one beat later, PAD
between packets in 8b/10b is idle in any byte, and clearing `CONTROL.link_enable` sends 16 TS1 with Disable Link
and the EIOS of the rate before electrical idle (state Disabled). The third review of the plan covered the
changed receive buffer (doc/design_review.rst).

Release 1.1 (ECO 1) changes the receive credits after a link down and the reader's flush, as patches in eco/
on release 1.0's sources, and was reviewed as a change of the plan (doc/design_review.rst, ECO 1).

Closed for release 1.0: the specification and its three reviews, the protocol models (`make model`), the RTL at full size, the
self-checking testbench (twelve runs, all passing) and five unit testbenches, the constraints of both modes,
the layout flow from synthesis to GDS with no overflow after global routing and no router violation, the
clock ECO that matches the SRAM clocks to the skew table on the routed block, the views for chip integration,
every own check, and the sign-off of release 1.0 (run 034), with nothing in `signoff/pending` for it.

Release 2.0 (the deep-deskew derivative) adds its patches, settings, checks and runs beside releases 1.0
and 1.1. Of the files that their builds read it changes the make rules, which now take each release's
settings, sources and build folder as variables, the placement hook, which now buffers a port again where
the repair took its buffer (a no-op on release 1.0), and the own checks, which now also know spare cells by
name and look for unbuffered ports. Release 1.0 and release 1.1 were built again in the working tree before
and after those changes (run 038) and came out byte for byte (SHA-1 96a0ff85e97ea89a76450578e83c50a8c740aacc
and 68832f8bbda2c86b398464f4e4d89aa0cf14a959). Run 040 then signed both off again from a fresh clone at
commit 3dca884, on the current scripts: `make signoff-1.1` and `make signoff-1.0` came out with the same
SHA-1, **SIGNOFF PASS** on `signoff/pcie_dll_eco1.toml` (32 passed, the record compared, 27 of 27) and on
`signoff/pcie_dll.toml` (31 passed, the record compared, 27 of 27), and every own check of both releases
passed. Their release bars (`--release`) were last run in runs 034 and 036.

CI failed on commit 8ac73ec, after the release: under `make ci`'s `make -j 2` the layout flow's own make
started the floorplan before the synthesized database was written. The flow's make now always runs one job
(commit 2a3c441), which changes no result, and `make ci` passed whole at commit 03a61ff.

Closed for release 2.0 (run 039): the specification of the derivative and its review (R2-1 to R2-13), the
four RTL patches and the testbench patch, the layout on the new outline with spare cells and its own skew
table, every own check on its database, the views for chip integration and the integration notes, and the
sign-off.

Closed for release 2.1 (run 042): the fourteen defects of release 2.0 and the EDS at the end of the idle data
stream, each mended, stated in the specification and covered by a bench run that fails on release 2.0
(`make deep-fix-check`); NAK to replay within 13 cycles with a SKP under way; full rate with short TLPs on
transmit; the layout again on release 2.0's outline, every own check on its database, and the views.

Closed for release 2.2 (run 045): the four defects of release 2.1, each mended, stated in the specification
and covered by a bench run that fails on release 2.1 (`make deep-fix-check`); the layout again on the same
outline, every own check on its database, the views and the integration notes.

Closed for release 2.3 (runs 047 and 049): the two defects of release 2.2, each mended, stated in the
specification and covered by bench runs that fail on release 2.2 (`make deep-fix-check`, passing again with the
final testbench); the testbench's PHY that answers a change of both at one edge once, as PIPE does, and judges
that rule from the block's first receiver detection after power-up; the layout again on the same outline;
the sign-off command's whole run with every check passing but the two items of `signoff/pending`, gate-level
simulation included (run 049); every own check on its database (targets, views, scan shift, reset, NAK
points, credit ways: all pass in run 049); the views and the integration notes.

Open in release 2.3: full rate on receive with back-to-back 5-DW TLPs (98.34% of one beat a cycle against 99%)
and the mutant bar of the all draw (25 of 30 caught against 26), both in `signoff/pending`; the release bars,
which cannot pass while an item is open. The sign-off command ends **SIGNOFF OPEN** in run 049 (commit abf56fe),
so release 2.3 is not signed off.

Closed for release 1.2 (run 050): the mends of releases 2.1 to 2.3 and release 2.0's two Recovery requests
applied to release 1.1's RTL at release 1.x's depth, stated in the specification (section Release 1.2); a
bench run for each defect of releases 1.0 and 1.1 that fails on release 1.1's RTL and passes on release
1.2's (`make r12-fix-check`, 23 runs, three of them new); the layout on release 1.0's outline with release
1.0's settings; every own check on its database; the views and the integration notes. The sign-off command
ends **SIGNOFF OPEN** in run 050 (commit a16c335), with only the receive ratio of `signoff/pending` open, so
release 1.2 is not signed off. CI passed at a16c335.

Open in release 1.2: full rate on receive with back-to-back 5-DW TLPs (98.34% of one beat a cycle against
99%), in `signoff/pending` as for release 2.3; surviving mutant 26, which has no test (release 1.2 results
above); the release bars, which cannot pass while an item is open.

Weak in release 2.3, each listed here because no check fails on it:

- Surviving drawn mutants are listed in the release 2.3 results above, with the test or proof that answers
  each, or the argument where there is none.
- Tests that wait for a millisecond timeout on a link they keep (Hot Reset's 2 ms, for example) take the
  `TICK_DIVISOR` that an earlier test of the same run left: `workload` leaves 1062, and `hot_reset_32gt`
  run after it fails on release 2.3's RTL for that reason alone (its 2 ms become 2.1 million cycles). The
  sign-off runs do not put such a test after `workload`.
- Under the simulator of the sign-off bench, an `$error` (a partner PIPE violation while violations are
  errors, a scoreboard error, the `tl_tx_valid` assertion) ends a run at once without the `BENCH FAIL` line,
  so the fix check counts such a run as a miss rather than a failure with its error. The new runs of release
  2.3 count partner violations and report them through the bench's own failure instead.
- `replay_timer_read_after_ack` sweeps the read from 0 to 40 core cycles after the ACK's last DW on
  `pipe_rx`; on release 2.2 every offset fails, so the sweep does not reach the offsets at which the ACK is
  checked after the read counts as sent. The one-beat timer replay is run at 32 GT/s with `REPLAY_TIMEOUT`
  1500 only, and the new runs with seed 1 only (one `rst_core_n` length of the 40 to 140 cycles).
- Found by reading the LTSSM, not run: in equalization Phase 3 the cycle that carries the clear request
  still takes the flags as received, so the same request from the partner is handled twice and the clear
  toggles twice in two core cycles. At 8 GT/s a `pclk` of 4 ns can miss both toggles, and the request is then
  handled again every few cycles until the partner changes it, where the plan states one clear after each
  request. No bench run checks how often a Phase 3 request is applied.
- Seen by the deframer probes, not looked into: after the core reset of `polling_surplus` the deskew moved
  its read pointers 42 core cycles after it stopped, sooner than a seek on the `pclk` side takes, and two
  beats were read back to back. The data link was down and the run passes.
- At 8b/10b the top-level bench never gives the deframer two beats in consecutive core cycles with the data
  link up, so logic that acts only then is checked by the receive unit testbench alone.
- Seen by the arbiter probe, not run in the bench: after a replayed single-beat 3-DW TLP lands in a wide
  leftover, the beat that holds the replay's STP waits for the ordinary room of three entries while the
  next replayed TLP is waiting, so the replay's first beat does not always have the two reserved TX FIFO
  entries that the plan gives it. It shows only as NAK-to-replay time at the TX FIFO, within the bound.
- The replay reserve proof (`make proofs`) states release 1.1's update order and does not run on the
  arbiter of releases 2.2 and 2.3, and the NAK-points runs never set the flag there.
- Hot Reset: the top-level bench's `recovery_idle_surplus` run sends TS1 with the Hot Reset bit from
  Recovery.Idle, and `hot_reset_32gt` in Recovery at 32 GT/s, and each sees the block enter Hot
  Reset, take the data link down and train again; the training
  unit testbench (`tb_train`) runs it from Recovery.RcvrCfg. A transaction layer's own reset across a Hot
  Reset is not run.
- The check for a SKP block after a data block without EDS compares the symbols that end the data block on
  each lane with that lane's symbol of EDS. Lane 3's symbol is 00h, which idle data also carries, so lane 3
  alone cannot tell; the other three lanes can, unless a scrambled block ends in 1Fh 80h 90h there by chance
  (once in 2^24).
- The PIPE has one `pipe_phy_status` a lane, so a late answer to an abandoned receiver detection is taken as
  the answer to the request that abandoned it.
- A rate or power-down change is never abandoned, so a PHY that never answers one holds up every later
  request until a reset of both `rst_core_n` and `rst_pclk_n`.
- After a reset of both `rst_core_n` and `rst_pclk_n` no answer is waited for, so a late answer from a PHY
  that was not itself reset can be taken for a later request, as in release 2.1.
- The unit testbenches (`make unit`) build on release 1.0's modules; the receive, transmit, data-link and
  training ones do not build on the ports of the modules of releases 2.1 to 2.3, so those modules are checked by
  the top-level bench alone.
- The transmit arbiter no longer gives up a TLP when its source drops valid; it relies on the LTSSM, which
  now leaves L0 only after the framer has ended the data stream, so `link_l0` never falls inside a TLP.
- A due SKP is held back for up to three cycles after a NAK, once per SKP; the interval between SKPs with
  NAKs arriving is not measured directly.
- In Configuration.Idle and Recovery.Idle the idle data stream carries no SKP, so one that lasts longer than
  370 blocks (about 1.5 us at 32 GT/s) exceeds the SKP interval.
- A receive reader that has fallen behind, for example after `tl_rx_ready` was low, delivers one TLP every
  two cycles while one-beat TLPs keep arriving at one every two cycles or faster (stated in the
  specification).
- The receive bank rule that lets a waiting write in after a read took its bank is not shown failing by any
  run.
- At 16 and 32 GT/s a deskew seek in L0 that the next SKP ends (about 150 to 260 cycles) passes the lane
  runs' stall check, whose bound is 300 cycles there.
- The 9-word run at 32 GT/s is absorbed without `pclk` jitter and goes the Recovery way with it, as the plan
  allows; the sign-off bench takes the first, so the 9-word Recovery path is covered only by the 11-word step.
- Training straight into 11 or 12 words of skew from reset at 8b/10b is not run (the step into 12 words is
  set in Recovery).
- Sign-off's bench runs took 185 s together in run 049 (195 s in run 047, 114 s in run 045, before the retraining runs and the one-beat replay sweep of release 2.3), over the command's 40 s guide, which makes gate-level
  simulation and mutants slow (in run 049 the command's gate-level simulation ended 7,639 s and its mutant
  check 8,346 s after the run began).
- `make ci` passed whole through `.ci/run` in a fresh clone with an empty `HOME` at commit a16c335 in
  1,805 s (30 minutes), beside release 1.2's record run, against 2,423 s at commit 305c26f with releases 1.0
  and 1.1 in place of release 1.2, so CI is still half again its 20-minute aim. Its mutant run leans on the
  command's proofs, which stop at a CPU limit: at commit 0b746fb the proof of control mutant 106 did not
  finish and the control draw caught 17 of 20 (18 in run 049 and at a16c335), still above its bar of 14.

Weak in release 1.2, each listed here because no check fails on it:

- The deskew FIFOs (depth 6) absorb 2 words (2 ns) of lane-to-lane skew at 32 GT/s, against the 5 ns that
  the PCI Express Base Specification lets a receiver see there and the two words of the PHY's SKP changes on
  top. The plan lists it as a known miss of release 1.x, and `lane_skew_limit` at the end of `train` brings
  the link up at that limit. Release 2.3 absorbs 8 words. Beyond the limit the result is not specified and
  not run.
- Utilization is 55.0% of the core with the SRAMs, against the 53% that sized release 1.0's outline, because
  the mends add about 380 um2 of standard cells on the same outline (the die area stays within its locked
  limit).
- `lane_lock_loss` reaches F-9 on release 1.1 only where the link's Recovery comes before the partner's next
  SKP, which depends on where the loss falls in the SKP interval. The point drifts from round to round, so
  its 36 rounds hit every 6 to 8 rounds (on each of 10 seeds tried, at least once), not by construction.
- `replay_timer_read_purge` reaches F-21's purge case on release 1.1 at two or three of its 17 answer
  positions, and covers them all only because the read's eop moves by at most one core cycle a round, as it
  did in every run made.
- `pclk_reset_32gt` fails on release 1.1 on the one-edge change out of P1 (F-20), and its error text is the
  one its line in `tests/fixes/runs_1.2.txt` names, so the line does not tell the electrical-idle part of
  F-16 from F-20; `pclk_reset_l0` covers that part.
- The weaknesses of release 2.3 above that concern units it shares hold for release 1.2 too: the test order
  after `workload`, `$error` ending a run without `BENCH FAIL`, the Phase 3 clear request handled twice, the
  skipped SKP in a long idle data stream, the receive reader behind one-beat TLPs, a rate change never
  abandoned, and the check of a SKP block after a data block on lane 3.
- With credits owed, the link can sit in L0 with the data link in DL_Inactive for as long as the transaction
  layer holds a TLP of the old link. A credit register written then is accepted but used only after the next
  link down, and `CONTROL.l1_request` then still sends PM_Enter_L1. The interface asks software to write
  them only outside L0 and Recovery, and only in DL_Active; the block does not check it (review E1-3, E1-8).
- The credit registers have no lower bound: 0 advertises infinite credits (review E1-4).
- A transaction layer reset other than `rst_core_n`, such as a Hot Reset's function reset, must return the
  credits of what it drops, or DL_Init waits until `rst_core_n` (review E1-2). No run covers that.
- The `cfg_*` inputs reach logic ahead of their port register (doc/interface.rst says which).
- Recovery.Speed and L1.Entry send two EIOS at every rate, where the base specification's sequence is one
  EIOS at 2.5 GT/s and at 8 GT/s and above. Link disable sends the sequence of the rate.
- NAK to replay at the lane FIFOs, from RTL probes outside the sign-off bench (`make r12-nak-points`): 11
  core cycles at every rate, 12 with the wait at 32 GT/s; the replay reserve (`reserve_ok`) was never set.
  The probes do not exist in the netlists, so the figure is the RTL's.
- The top-level bench never sends a K symbol inside a TLP in the beat of its STP; the receive unit testbench
  covers that case on release 1.0's deframer.
- The Liberty views cover the functional mode only, and the SRAM views are typical only, so every figure
  that involves an SRAM is an estimate.

Releases 1.0 and 1.1 keep the defects of the release 1.2 table above, and release 1.0 also the receive
credits after a link down that ECO 1 mends (section Release 1.1).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It applies the patches of releases 1.1, 1.2 and 2.3 to copies (`make eco-sources`, `make r12-sources`,
`make deep-sources`) and runs, side by side, the sign-off command's `lock`, `design` and `bench` on release
1.2, and `lock`, `design`, `bench`, `coverage` and `mutants` on release 2.3 (the mutants in a run of their
own), so that a patch that no longer applies or a bench that fails fails CI. Beside them run release 2.3's
synthesis and flow through placement with the project's checks on the placed database (constraints, macros,
supplies, floorplan, scan and spare-cell rules), equivalence of the placed netlist with the RTL and the
sign-off command's early run on the placed DEF, and then the five unit testbenches (`make unit`) and the
proofs of surviving mutants that change no output (`make proofs`). Releases 1.0 and 1.1 left CI when release
1.2 superseded them. Release 1.2's flow, which takes release 1.0's settings, is outside CI, as release
1.0's was since release 2.0 (`make release-flow-checks` runs release 1.0's through placement with its
checks); release 2.3's flow in CI runs the same scripts with its own settings.

`make signoff` judges the releases handed over, 1.2 and 2.3, one after the other, and each release has a
target of its own: `make signoff-1.2` and `make signoff-2.3`, and for the superseded ones `make signoff-1.0`
and `make signoff-1.1`. Each builds its release from the sources to GDS and its views, runs the sign-off
command whole on its configuration (`signoff/pcie_dll_r12.toml`, `signoff/pcie_dll_deep.toml`,
`signoff/pcie_dll.toml`, `signoff/pcie_dll_eco1.toml`) and every own check of that release on its final
database: the target check (insertion, skew, the skew table against the tree, hold-buffer and SLVT shares,
utilization), the view check, the scan shift through every chain and the four-state reset check, and except
for release 1.0 the NAK loop at the lane FIFOs and the credit test by every way into DL_Init. Each own check
passes or stands in `signoff/pending` under its name, and every check runs even after another fails.
`SIGNOFF_ARGS` passes options to the command, such as `--record`. The release bars are separate runs,
`signoff run CONFIG --release`, since the command compares a release with the record and writes the record
only in a run of its own. Release 1.0's `6_final.odb` comes out with SHA-1
96a0ff85e97ea89a76450578e83c50a8c740aacc and release 1.1's with 68832f8bbda2c86b398464f4e4d89aa0cf14a959
(runs 034 to 036, from a fresh clone at 3dca884 in run 040, and in the working tree at e168a00).

`make r12-views`, `make deep-views`, `make views` and `make eco-views` write each release's views;
`make r12-update-views`, `make deep-update-views`, `make update-views` and `make eco-update-views` copy the
committed ones. `make r12-skew-table`, `make deep-skew-table` and `make skew-table` write the skew-table
pages, and `make r12-picture`, `make deep-picture` and `make picture` the layout pictures. The layout stages
are `make r12-place`, `r12-cts`, `r12-route` and `r12-finish`, and the same with `deep-` for release 2.3.

`make mutant-tests` runs the unit testbenches that catch surviving drawn mutants on an unchanged and a
mutated copy of the RTL (about five minutes, outside CI). `make deep-fix-check` builds release 2.3's bench on
the RTL of the release before each list and on release 2.3's, runs each line of `tests/fixes/runs_2.1.txt`,
`runs_2.2.txt` and `runs_2.3.txt` on both, and passes when each run fails on the release before (2.0, 2.1 or
2.2) with its own error, or misses its figure's bound there, and passes on release 2.3; a run marked as a
listed miss must miss its bound on both (about an hour at 4 jobs on a loaded machine, outside CI).
`make r12-fix-check` does the same for release 1.2 with `tests/fixes/runs_1.2.txt` against release 1.1's RTL,
both with release 1.2's testbench (`NOW=1.2` for the script). `bash tests/fixes/before_after.sh DIR RUNS
BEFORE --bad` builds the release before in place of the mended one and must fail.

Other targets: `make place`, `make cts`, `make route`, `make finish` (release 1.0's GDS), `make eco` (release
1.1's ECO on release 1.0's database), `make model` (the
Murphi models, needs rumur). Stages redo when the content of their inputs changes. `build/` may be a link to
a folder elsewhere.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS signs the design
off. Synthesis, place and route, simulation and equivalence run on the team's tools, whose versions and uses
are listed in [tools/README.rst](tools/README.rst), on OpenROAD-flow-scripts in `$FLOW_HOME`, with Verilator
for the bench and the unit testbenches, SymbiYosys for the mutant proofs and KLayout's Python module for the
picture.
