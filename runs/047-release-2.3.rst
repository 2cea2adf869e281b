Run 047: release 2.3
====================

The first record run of release 2.3, with the two mends of release 2.2's RTL
(F-20, F-21) and their bench runs.

Fix check
---------

``make deep-fix-check`` in the working tree at 24df193's sources passed
(exit 0): release 2.1's sixteen runs against release 2.0's RTL, release 2.2's
seven against release 2.1's and release 2.3's seven (``tests/fixes/runs_2.3.txt``)
against release 2.2's, each failing there with its own error and passing on
release 2.3. The new runs on release 1.1
(``before_after.sh DIR tests/fixes/runs_2.3.txt 1.1``): ``pclk_reset_32gt``
fails there on a one-edge change of the rate and the power-down out of P1;
the other six pass, so release 1.1 does not wait for a second answer and the
sweep does not show its purge-cycle case of F-21. The ``--bad`` mode was not
run for the new list.

Record run
----------

A fresh clone beside the project at commit 02ded00 with an empty build
folder ran ``make signoff-2.3 SIGNOFF_ARGS=--record THREADS=8`` from 23:28
to 02:31 (exit 2). The layout came out equal to the working tree's (SHA-1
of ``6_final.odb`` f4054ed14777796b748c1653cf1e15572304780a), and ``rebuilt``
held the committed abstract, Liberty views and pin table to it.

.. code-block:: text

   PASS  lock, rebuilt, placement, size, structure, grid, crossings, design,
         lvs, equiv, parasitics, electrical, slack, corners, macros, bench,
         coverage, power, ir, exceptions, constrained, clocks, sdc, routing,
         drc, rtl, faults
   FAIL  gatesim      12 of 24 items passed, 7701 s
   OPEN  mutants      1 of 2 items passed, 8440 s
   OPEN  goals        9 of 10 items passed, 0 s
   SIGNOFF FAIL pcie_dll_deep (not signed off): 27 passed; failed: gatesim; open: mutants, goals; not applicable: frozen, antenna, levels, record

Gate-level simulation failed on the synthesized netlist from random flop
values (seed 3), in all twelve runs, at 88 ns: the block's PIPE controls
settled from the random 32 GT/s and P2 to 2.5 GT/s and P1 at one edge just
after the resets, before any request, and the testbench's
partner PHY took that for a PIPE violation. Seeds 1 and 2, the all-ones start
and every run on the final netlist passed. The partner now judges the rule
from the block's first receiver detection after power-up (commit d9a7241), and
run 048 (``signoff run --only lock,design,bench,gatesim`` in the working tree,
from 01:58) passed ``lock`` and ``design`` and was stopped unfinished at 02:46,
still building the bench, so ``bench`` and ``gatesim`` on it have no result.

The mutant draw of release 2.3 caught 25 of 30 again: the survivors are 1
(LTSSM ``!fresh``), 13 (``reserve_ok``), 19 (the deframer's start shift at
8b/10b), 20 (the lap-bit threshold of receive FIFO entry 2) and 30 (the clock
of one receive FIFO entry's gate inverted), the same faults as run 045's 1,
13, 18, 19 and 30. The control draw caught 18 of 20 (92 and 99 survive). The
bench took 195 s in all, against 85 s in run 046, from the five retraining
runs and the one-beat replay sweep.

Own checks of the same run, on the same database: targets (insertion 306.3,
283.9 and 284.4 ps, skew 26.1, 12.2 and 13.8 ps, utilization 54.49%), views,
scan shift (16 chains), reset (RTL and netlist at 2.5 and 32 GT/s ``pclk``),
NAK points and credit ways all pass. The record's rows are in
``runs/signoff.csv``. Figures: setup +47.5 ps SS, hold +13.6 ps FF, 78,653
placed cells, wire 562,137 um, power 82.4 mW, IR 2.04%, coverage 97.6 / 96.1%.

What stays open
---------------

- gatesim: neither the whole run nor run 048 ended on the mended testbench.
- mutants: the all draw's bar (25 of 30 against 26), in ``signoff/pending``.
- goals: the receive ratio with 5-DW TLPs (98.34%), the listed miss.
- The release bars were not run, since nothing may be open under them.
