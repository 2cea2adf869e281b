Run 039: release 2.0
====================

The record run of release 2.0 after the port-buffer fix of run 038.

Run
---

``make signoff-2.0 SIGNOFF_ARGS=--record`` in a fresh clone at commit 1031785,
with an empty build folder and 8 threads, from 16:39 to 18:13 for the layout,
its views and the sign-off command, then the own checks. It built the
derivative from its sources to GDS and its views and ran the sign-off command
whole on ``signoff/pcie_dll_deep.toml``. The record it wrote (the 28
``pcie_dll_deep`` rows of runs/signoff.csv) was committed as e288a14, the
clone was moved forward to that commit, which changes nothing else, and
``signoff run signoff/pcie_dll_deep.toml --release -j 8`` ran in it on the
same build, with its own report folder.

The layout came out byte for byte as the one built in the working tree
(SHA-1 of ``6_final.odb`` 9622dae96dc95d3393f204aeee130fb7b6bce163). The
placement repair left ``cfg_wdata[3]`` without its buffer again, and the
hook of commit 3330799 buffered it again ("Port buffers: 1 ports buffered
again after repair").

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
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        17 of 17 items passed
           note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed
   PASS  faults       3 of 3 items passed
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcie_dll_deep: 30 passed; not applicable: frozen, antenna, levels, record

Goals, from the report:

.. code-block:: text

   bench_tx_link_pct         99.13 (at least 99)
   bench_rx_link_pct         99.59 (at least 99)
   bench_nak_replay_cycles   12 (at most 13)
   bench_lane_skew_words     8 (at least 7)
   core_utilization          0.53357 (at least 0.53, at most 0.55)
   die_aspect_ratio          4.5 (at least 4.45, at most 4.55)

The three planted faults were caught: the depth of 8 fails the bench, a
functional flop off its chain and a spare flop on a clock fail the floorplan
check.

Own checks
----------

Every own check of ``make signoff-2.0`` passed on the same database
(``signoff-2.0 rc=0``):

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
     - Run 039
   * - Insertion, clk_core / clk_cfg / pclk
     - 319.3 / 306.1 / 291.1 ps
   * - Skew without offsets
     - 25.0 / 6.1 / 18.0 ps
   * - SRAM offsets against -100 ps
     - -94.3 to -105.9 ps slow, -52.6 to -62.0 ps fast
   * - Hold buffers, SLVT
     - 5.51% of cell area, 3.45% of cells
   * - Utilization with and without spares
     - 53.36%, 53.19% (405 spare cells and ties, 0.47% of the area)
   * - Scan shift
     - 16 chains, 15,551 flops, SCAN PASS; 54 spare flops off the chains
   * - Reset
     - RESET PASS on the RTL and on the final netlist
   * - Views
     - 0 failures at both corners and in the six plain-SDC sessions
   * - NAK to replay at the lane FIFOs
     - 11 core cycles at every rate; 14 at 32 GT/s behind a SKP under way
   * - Credit test by every way into DL_Init
     - passes on the derivative, fails on release 1.0 by every way

The release run
---------------

``signoff run signoff/pcie_dll_deep.toml --release -j 8 --out
build/signoff/release`` in the same clone at commit e288a14, from 18:13 to
19:45, on the same build:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       30 of 30 items passed
   SIGNOFF PASS pcie_dll_deep: 31 passed; not applicable: frozen, antenna, levels

(The other checks passed as in the record run; the excerpt keeps the ones
the release bars lean on.)


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 036)
     - Release 2.0 (run 039)
   * - Lane skew absorbed at 32 GT/s
     - 2 words
     - 8 words (``bench_lane_skew_words``)
   * - Die
     - 385.128 x 85.59 um, 32,963 um2
     - 393.66 x 87.48 um, 34,437 um2
   * - Placed cells, synthesized cells
     - 72,055, 59,469
     - 76,223, 61,166
   * - Utilization (goal's formula)
     - 53.7%
     - 53.4% (53.2% without spares)
   * - Setup WNS, SS / TT / FF
     - +13.0 / +219.1 / +282.1 ps
     - +35.3 / +211.1 / +270.7 ps
   * - Hold WNS, SS / TT / FF
     - +19.7 / +7.6 / +2.1 ps
     - +38.1 / +26.3 / +15.8 ps
   * - Clock slew
     - 35.9 ps
     - 31.0 ps
   * - Insertion, clk_core / clk_cfg / pclk
     - 294.3 / 257.5 / 239.7 ps
     - 319.3 / 306.1 / 291.1 ps
   * - Skew without offsets
     - 22.1 / 9.8 / 11.3 ps
     - 25.0 / 6.1 / 18.0 ps
   * - SRAM offsets, SS
     - -97.2 to -104.8 ps
     - -94.3 to -105.9 ps
   * - Hold buffers, SLVT
     - 4.52%, 4.83%
     - 5.51%, 3.45%
   * - Static IR drop
     - 2.10%
     - 2.04%
   * - Power
     - 81.8 mW
     - 82.0 mW
   * - Wire
     - 534,183 um
     - 548,892 um
   * - Coverage, lines / branches
     - 97.1% / 95.2%
     - 97.3% / 95.5%
   * - Mutants, all / control
     - 93.3% / 85%
     - 86.7% / 90%

The surviving mutants were 9, 19, 20, 29, 91 and 97 of the command's draw.
The README says what answers each.

Not run
-------

``make signoff`` for all three releases was not run whole; release 1.0 and
release 1.1 were built again in the working tree only (run 038), and their
release runs are runs 034 and 036. CI (``make ci``) was not run whole on the
final commit. Its parts passed in a fresh clone with an empty ``HOME``: the
unit tests and proofs at commit 1031785 (``make unit`` 6 minutes,
``make proofs`` 2 minutes), and at commit 23322f7 release 1.0's and release
1.1's ``lock``, ``design`` and ``bench`` (7 minutes) and ``make ci-flow`` at 4
threads (8.5 minutes: the derivative's synthesis and placement, the placed
and floorplan checks, equivalence of the placed netlist with the RTL and the
early sign-off run). The derivative's ``coverage`` and ``mutants`` are those
of this run.
