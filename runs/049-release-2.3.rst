Run 049: release 2.3
====================

The whole sign-off of release 2.3 on its final testbench, whose partner PHY
judges a change of both the rate and the power-down at one ``pclk`` edge only
from the block's first receiver detection after power-up (commit d9a7241).
Run 047 had failed ``gatesim`` on that rule; run 048, a partial run on the
mended testbench, was stopped unfinished (runs/047-release-2.3.rst).

Fix check
---------

``make deep-fix-check`` in the working tree at abf56fe's sources passed
(exit 0, 03:31 to 04:47, at low priority beside the record run): release
2.1's sixteen runs against release 2.0's RTL, release 2.2's seven against
release 2.1's and release 2.3's seven against release 2.2's, each failing
there with its own error and passing on release 2.3, as at 24df193's
sources. On release 2.2 the errors were those of ``tests/fixes/runs_2.3.txt``:
no L0 within 400,000 core cycles after the link disable, within 250,000 after
``rst_core_n`` at 32 and 8 GT/s and after a Hot Reset, within 60,000 after
``rst_pclk_n``, and no replayed copy of a one-beat read within 4,650 core
cycles. ``before_after.sh DIR tests/fixes/runs_2.3.txt 1.1`` gave what run
047 records: ``pclk_reset_32gt`` fails on release 1.1 on a one-edge change of
the rate and the power-down out of P1, and the other six runs pass there.

Record run
----------

A fresh clone beside the project at commit abf56fe with an empty build
folder ran ``make signoff-2.3 SIGNOFF_ARGS=--record THREADS=8`` from 03:30
to 06:36 (exit 0), with nothing else heavy on the machine but the fix check.
The layout came out equal to run 047's and the working tree's (SHA-1 of
``6_final.odb`` f4054ed14777796b748c1653cf1e15572304780a), and ``rebuilt``
held the committed abstract, Liberty views and pin table to it. The
command's summary:

.. code-block:: text

   PASS  lock, rebuilt, size, placement, structure, grid, design, crossings,
         lvs, electrical, parasitics, slack, corners, equiv, exceptions,
         clocks, constrained, sdc, macros, power, bench, coverage, ir,
         routing, drc, rtl, faults
   PASS  bench        17 of 17 items passed, 5446 s
           note: the runs took 185 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 7639 s
   OPEN  mutants      1 of 2 items passed, 8346 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   OPEN  goals        9 of 10 items passed, 0 s
           fail bench_rx_short_ratio_pct: 98.34 (at least 99)
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pcie_dll_deep (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, antenna, levels, record

Both open items stand in ``signoff/pending``. The 30 figures written to
``runs/signoff.csv`` equal run 047's to the last digit, so the file did not
change: setup +47.5 ps SS (TT +201.3, FF +277.2), hold +19.5 ps TT and
+13.6 ps FF, clock slew 31.4 ps, 78,653 placed cells, wire 562,137 um, IR
drop 2.04%, power 82.4 mW, coverage 97.6% of lines and 96.1% of branches.

Gate-level simulation passed all twelve runs on the synthesized and on the
final netlist. The mutant draw caught 25 of 30 again; the command's proof set
a mutant of the transmit framer (number 20) aside as changing no output, so
the survivors are 1 (LTSSM ``!fresh``), 13 (``reserve_ok``), 18 (the
deframer's start shift at 8b/10b), 19 (the lap-bit threshold of receive FIFO
entry 2) and 30 (the clock of one receive FIFO entry's gate inverted), the
numbers of run 045. Its proofs of 1, 13, 18 and 19 ended with no answer
within their time; 30 differs in the proof's model. The control draw caught
18 of 20 (92 and 99 survive).

Own checks of the same run, on the same database, all passed: targets
(insertion 306.3, 283.9 and 284.4 ps, skew 26.1, 12.2 and 13.8 ps,
utilization 54.49%), views, scan shift (16 chains), reset (RTL and netlist at
2.5 and 32 GT/s ``pclk``), NAK points (worst loop 11 core cycles, 12 with the
wait, at 32 GT/s) and credit ways (each of the four ways fails on release
1.0 and passes on release 2.3).

What stays open
---------------

- mutants: the all draw's bar (25 of 30 against 26), in ``signoff/pending``.
- goals: the receive ratio with 5-DW TLPs (98.34%), the listed miss, in
  ``signoff/pending``.
- The release bars were not run, since nothing may be open under them.
