Run 045: release 2.2 again
==========================

The record run of release 2.2 after the changes that followed run 044 (the
power workload run restored, the new ``ack_pair_order`` case, the reset order
of ``rst_core_n`` and ``rst_pclk_n``, the pending row of the all draw).

Record run
----------

``make signoff-2.2 SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone beside
the project at commit 68428ad, with an empty build folder. It ended at 13:49
with exit 0. The layout came out with run 044's figures.

.. code-block:: text

   PASS  rebuilt, lock, placement, size, structure, grid, crossings, design,
         lvs, parasitics, electrical, slack, corners, equiv, macros, bench,
         exceptions, constrained, clocks, sdc, power, routing, ir, coverage,
         drc, gatesim, rtl, faults
   OPEN  mutants      1 of 2 items passed, 4746 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   OPEN  goals        9 of 10 items passed
           fail bench_rx_short_ratio_pct: 98.34 (at least 99) [open]
   SIGNOFF OPEN pcie_dll_deep (not signed off): 28 passed; open: mutants, goals;
         not applicable: frozen, antenna, levels, record

Figures written to runs/signoff.csv: setup slack +31.7 ps, hold slack
+12.2 ps (FF), 63,116 synthesized cells, 77,711 placed cells, wire
559,535 um, ``core_utilization`` 0.5433, power 82.4 mW, static drop 2.04%,
coverage 97.7% of lines and 96.1% of branches, control draw 18 of 20. The
bench runs took 114 s together.

Own checks of the same run: target check, view check (0 failures in every
mode and corner), scan shift (16 chains), reset check (RTL and final netlist,
``pclk`` at 1 and 16 ns), NAK points (11 cycles at every rate, 12 with one
cycle of wait behind our SKP at 32 GT/s) and credit ways all pass.

What stays open
---------------

- mutants: survivors 1, 13, 18, 19 and 30 of the all draw. The command's
  proofs gave no answer on 1, 13, 18 and 19 within their time; 13 and 19
  prove with ``make proofs``. 1 and 18 had no top-level test when the run was
  made, and 30 is argued to show at no port.
- goals: the receive ratio with 5-DW TLPs (98.34%), the listed miss.
- The release bars were not run, since nothing may be open under them.
