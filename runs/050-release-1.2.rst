Run 050: release 1.2
====================

Release 1.2 is release 1.1 with the RTL mends of releases 2.1 to 2.3, laid
out again on release 1.0's outline with release 1.0's scripts and settings.
This record covers its first layouts in the working tree, the bench run that
made it take release 2.0's deskew Recovery request, its fix check and its
whole sign-off from a fresh clone.

First layouts
-------------

The first layout took release 2.3's spare cells, as release 2.0's flow
places them (390 cells, 0.46% of the cell area). It routed with 0 violations
and every own check passed, at 55.09% utilization with the spares. Release
1.x has no spare cells in its plan, so the second layout, on release 1.0's
settings alone, left them out: 74,938 standard cells at 55.00%, global
routing with one track of overflow on one M2 gcell edge beside the transmit
framer (22 tracks used of 21), which detailed routing cleared (0 violations).

The early sign-off bench on that RTL (every line of ``r12/design.json``)
passed 16 of 17 items. ``lane_stop`` failed on both of its lock losses:

.. code-block:: text

   lane stop of 12 words: lock lost at 256014500, ERR_RECEIVER 1, rising in 1 reads,
     0 of them without an exit from L0 in 150 cycles (worst 19); 1 exits, 1 entries to L0, 0 LCRC errors
   ERROR lane stop of 12 words: the partner replayed 1 times on its replay timer

A debug build with the partner's ACK/NAK trace showed the cause. The block
NAKed the cut TLP 16 ns after the loss, while the LTSSM was still in L0, and
only then left L0 on the framing error of the flagged beat. The partner
replayed at once, into our Recovery, and sent the TLP again only when its
replay timer expired 2.5 us after L0 returned. The F-9 mend holds a NAK while
the data stream ends, which in release 2.3 covers this case because its
deskew control sends the LTSSM to Recovery as the lane loses its lock. With
``deep/deep_rtl_deskew.patch`` added to release 1.2's patches, the NAK went
out after Recovery and all twelve lines passed, ``lane_stop`` included
(commit 73fe891).

.. list-table::
   :header-rows: 1

   * - Layout
     - Standard cells
     - Utilization
     - Global-route overflow
     - Routing violations
     - Flow's worst slack
   * - with spares
     - 74,622
     - 55.09%
     - 1 track
     - 0
     - +22.4 ps
   * - without spares
     - 74,938
     - 55.00%
     - 1 track
     - 0
     - +19.5 ps
   * - with the deskew patch (release 1.2)
     - 75,178
     - 55.04%
     - 0
     - 0
     - +45.6 ps

Fix check
---------

``make r12-fix-check`` in the working tree at a16c335's sources passed (exit
0, 00:09 to 00:30, at low priority beside the record run): each of the 23
lines of ``tests/fixes/runs_1.2.txt`` fails on release 1.1's RTL with its
own error, or misses its figure's bound there, and passes on release 1.2's,
both with release 1.2's testbench. The receive ratio is the listed miss on
both (98.34% on release 1.2, 49.71% on release 1.1). Some of the errors on
release 1.1:

.. code-block:: text

   run 1 (+test=replay_reload): 0 of 3 new TLPs reached the partner in 6008 core cycles, expected all;
     tl_tx_ready 0 with tl_tx_valid 1, STATUS state 0a dl_active 1
   run 9 (+test=short_tlp_rate): tx_short_ratio_pct 99.73 on release 1.2 and 14.41 on release 1.1, bound 99
   run 20 (+test=pclk_reset_32gt): rst_pclk_n alone for 20 pclk cycles in L0 at 32 GT/s: pipe_rate and
     pipe_power_down changed at one pclk edge 1 times other than from P0 to P1 or P2
   run 21 (+test=replay_timer_read_purge): one-beat read 1 cycles after the ACK of an 8-DW write, ACK 42
     cycles after the write arrived: no copy of the read at the partner within 4500 core cycles of its first
   run 22 (+test=pclk_reset_l0): rst_pclk_n alone for 9 pclk cycles in L0 at 32 GT/s, PHY answering
     1500 ns late: pipe_tx_elec_idle low for 1592 pclk cycles while the PHY had a rate change unanswered
   run 23 (+test=lane_lock_loss): lane 0 without lock for 7 words from beat 10 of a partner TLP:
     ERR_LCRC reads 1, expected 0, since every TLP left the partner with a good LCRC
   before_after: PASS, 23 runs

The same check with ``--bad`` (release 1.1's RTL in place of release 1.2's)
failed all 23 runs, as it must. It was run once, at 23:40, when the three
new runs were written.

Record run
----------

A fresh clone beside the project at commit a16c335 with an empty build
folder ran ``make signoff-1.2 SIGNOFF_ARGS=--record THREADS=8`` from 00:13
to 02:13 (exit 0), beside the fix check and CI. The layout came out equal to
the working tree's (SHA-1 of ``6_final.odb``
da06e50f6a52170ed2843fff6dc42e6a94deb492), and ``rebuilt`` held the committed
abstract, Liberty views and pin table to it. The command's summary:

.. code-block:: text

   PASS  rebuilt, lock, size, placement, structure, grid, crossings, design,
         lvs, equiv, macros, parasitics, electrical, slack, corners,
         constrained, exceptions, clocks, sdc, routing, power, ir, drc, rtl
   PASS  coverage     3 of 3 items passed, 2813 s
   PASS  bench        17 of 17 items passed, 3048 s
           note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 4931 s
   PASS  mutants      2 of 2 items passed, 5274 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail bench_rx_short_ratio_pct: 98.34 (at least 99) [open: ...]
   PASS  faults       2 of 2 items passed, 972 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pcie_dll_r12 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The open goal stands in ``signoff/pending``. The 28 figures are in
``runs/signoff.csv``: setup +59.8 ps SS (TT +234.3, FF +290.4, ``shift``
+5.37 ns), hold +37.0 ps SS, +26.4 ps TT and +14.6 ps FF, clock slew
32.3 ps, 75,178 placed cells, wire 535,779 um, IR drop 2.10%, power 82.0 mW,
coverage 97.4% of lines and 95.9% of branches.

The mutant draw caught 26 of 30 (86.7%, bar 85%) and 18 of 20 of the control
draw (bar 70%). The survivors are the faults of release 2.3's survivors 1, 13
and 18 (numbered 1, 13 and 19 here), control mutants 92 and 99 (the PAD term
of the link-number match and the ordered-set grant as the stream opens), and
mutant 26, the reset value of the ``pclk`` side's copy of the deskew seek
request toggle, which has no test. Both faults were caught: the bench fails
with the owed credits of ECO 1 ignored, and the floorplan check counts an
unchained flop.

Every own check passed on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``r12_check_targets``
     - insertion 304.1, 294.3, 240.3 ps; skew 25.9, 11.3, 15.8 ps; SRAM
       offsets -97.5 to -102.0 ps SS; hold buffers 5.16%; SLVT 3.77%;
       utilization 55.04%
   * - ``r12_check_views``
     - 0 failures at both corners and in six plain-SDC sessions
   * - ``r12_scan_sim``
     - 16 chains, 15,105 flops, SCAN PASS
   * - ``r12_reset_sim``
     - RESET PASS on the RTL and the final netlist at both ``pclk`` periods
   * - ``r12_nak_points``
     - 11 core cycles at every rate, 12 with the wait at 32 GT/s
   * - ``r12_credit_ways``
     - every way passes on release 1.2 and fails on release 1.0

CI (``.ci/run`` in a fresh clone with an empty ``HOME``, at a16c335) passed
in 1,805 s, beside the record run.

Not run
-------

The release bars (``signoff run signoff/pcie_dll_r12.toml --release``):
nothing may be open under them, and the receive goal is. The three new runs
were not run with other seeds in the sign-off bench than the command's own.
Mutant 26 was not worked through. Releases 1.0 and 1.1 were rebuilt byte for
byte in the working tree (``make finish``, ``make eco``) at e168a00 but not
signed off again; their last whole sign-off is run 040.
