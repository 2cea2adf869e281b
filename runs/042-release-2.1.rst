Run 042: release 2.1
====================

The record run of release 2.1, after the crossing entries of commit 48459ee.

Run
---

``make signoff-2.1 SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone at
commit 7b27a28 with an empty build folder, from 02:35 to 04:11, for the
layout, its views, the sign-off command and the own checks (exit 0). The
layout came out byte for byte as the working tree's and run 041's (SHA-1 of
``6_final.odb`` 97c45243d18cff766151b35e00a23111dc43c2cb). The 30
``pcie_dll_deep`` rows that it wrote to runs/signoff.csv are committed with
this record. ``.ci/run`` at 53434c4 ran beside the first half of it.

Verdicts
--------

The whole run, with run times taken off:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    9 of 9 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       22 of 22 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  bench        17 of 17 items passed
           note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        9 of 10 items passed
           fail bench_rx_short_ratio_pct: 98.34 (at least 99) [open: 98.34% of one beat a cycle with 5-DW TLPs on receive at 32 GT/s: tl_rx gives no beat in about 2% of cycles while a
   PASS  faults       3 of 3 items passed
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pcie_dll_deep (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Goals, from the report:

.. code-block:: text

   bench_tx_link_pct          99.59 (at least 99)
   bench_rx_link_pct          99.58 (at least 99)
   bench_nak_replay_cycles    11 (at most 13)
   bench_lane_skew_words      8 (at least 7)
   bench_tx_short_ratio_pct   99.73 (at least 99)
   bench_rx_short_ratio_pct   98.34 (at least 99), open in signoff/pending
   core_utilization           0.54286 (at least 0.53, at most 0.55)
   die_aspect_ratio           4.5 (at least 4.45, at most 4.55)

The bench's runs took 84 s in all. The three planted faults were caught: the
depth of 8 fails the bench, a functional flop off its chain and a spare flop
on a clock fail the floorplan check.

The surviving mutants were 1, 13, 18, 19 (of all) and 92, 94, 99 (of the
control draw); one of each draw (20 and 106) was proved equivalent by the
command. The README says what answers each; 94 is caught by the testbench of
commit 82c146b (run 043).

Own checks
----------

.. code-block:: text

   deep_check_targets: PASS
   deep_check_views: PASS
   deep_scan_sim: PASS
   deep_reset_sim: PASS
   deep_nak_points: PASS
   deep_credit_ways: PASS

.. list-table::
   :header-rows: 1

   * - Check
     - Run 042
   * - Insertion, clk_core / clk_cfg / pclk
     - 313.9 / 312.2 / 255.9 ps
   * - Skew without offsets
     - 25.2 / 4.2 / 12.5 ps
   * - SRAM offsets against -100 ps
     - -91.7 to -104.4 ps slow, -53.2 to -66.3 ps fast
   * - Hold buffers, SLVT
     - 5.29% of cell area, 3.86% of cells
   * - Utilization with and without spares
     - 54.29%, 54.12% (405 spare cells and ties, 0.46% of the area)
   * - Scan shift
     - 16 chains, SCAN PASS
   * - Reset
     - RESET PASS on the RTL and on the final netlist
   * - Views
     - 0 failures at both corners and in the plain-SDC sessions
   * - NAK to replay at the lane FIFOs
     - 11 core cycles at every rate; 12 at 32 GT/s with one cycle behind our SKP
   * - Credit test by every way into DL_Init
     - passes on release 2.1, fails on release 1.0 by every way

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 039)
     - Release 2.1 (run 042)
   * - Setup WNS, SS / TT / FF
     - +35.3 / +211.1 / +270.7 ps
     - +32.3 / +207.5 / +271.5 ps
   * - Hold WNS, SS / TT / FF
     - +38.1 / +26.3 / +15.8 ps
     - +33.6 / +20.2 / +13.0 ps
   * - Clock slew
     - 31.0 ps
     - 28.6 ps
   * - Synthesized cells, placed cells
     - 61,166, 76,223
     - 62,793, 77,973
   * - Utilization (goal's formula)
     - 53.4%
     - 54.3%
   * - Wire
     - 548,892 um
     - 568,403 um
   * - Static IR drop
     - 2.04%
     - 2.04%
   * - Power
     - 82.0 mW
     - 82.6 mW
   * - Coverage, lines / branches
     - 97.3% / 95.5%
     - 97.7% / 96.2%
   * - Mutants, all / control
     - 86.7% / 90%
     - 86.7% / 85%
   * - bench_tx_link_pct / bench_rx_link_pct
     - 99.13 / 99.59
     - 99.59 / 99.58
   * - bench_nak_replay_cycles
     - 12 (no SKP under way)
     - 11 (NAKs aimed across our SKP)

Not run
-------

The release bars (``signoff run signoff/pcie_dll_deep.toml --release``) were
not run for release 2.1. ``make signoff`` for all three releases was not run
whole; releases 1.0 and 1.1 are unchanged since run 040.
