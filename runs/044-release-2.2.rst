Run 044: release 2.2
====================

The first record run of release 2.2, after the fix check in the working tree.

Fix check
---------

``make deep-fix-check`` at commit 50bf64b: release 2.1's sixteen runs
(``tests/fixes/runs_2.1.txt``) pass on release 2.2's RTL and fail on release
2.0's, and release 2.2's seven runs (``tests/fixes/runs_2.2.txt``) pass on
release 2.2's RTL and fail on release 2.1's, each with its own error. With
``--bad`` (release 2.1's RTL in place of the mended copy) the second list
fails, as it must. The new runs on releases 1.0 and 1.1 with release 2.2's
testbench: ``ack_pair_order`` and ``replay_timer_idle`` fail there as on
release 2.1; ``skp_after_eds`` fails for another reason (they end the idle
data stream without EDS and send no SKP in the four ordered sets after the
EIEOS); ``pclk_reset_rate`` stops in its first case (the PHY had not answered
when the reset ended), so it shows neither case there.

``updatefc_floor`` at 2.5 GT/s passed at its period of 1,024 cycles with
seeds 1 to 6; at 512 cycles seeds 3, 4 and 6 missed its gap bound with 64-DW
TLPs, and at 12 cycles or less no non-posted UpdateFC was sent.

Record run
----------

``make signoff-2.2 SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone beside
the project at commit d8d8f11, from 09:33 to 10:38 (exit 2).

.. code-block:: text

   PASS  rebuilt, lock, placement, size, structure, grid, design, lvs, macros,
         equiv, crossings, coverage, parasitics, electrical, slack, corners,
         bench, routing, constrained, clocks, exceptions, sdc, drc, gatesim,
         rtl, faults
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
           error run: power.workload is plusargs, or one of the bench's runs
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   OPEN  goals        9 of 10 items passed
           fail bench_rx_short_ratio_pct: 98.34 (at least 99) [open]
   SIGNOFF FAIL pcie_dll_deep (not signed off): 26 passed; failed: mutants, power, ir; open: goals

Figures written to runs/signoff.csv: setup slack +31.7 ps, hold slack
+12.2 ps, 63,116 synthesized cells, wire 559,535 um, ``core_utilization``
0.5433, ``bench_nak_replay_bound_rate1`` 84 (67 in release 2.1, a phase shift
after the longer ``pclk`` reset recovery in the ``resets`` run). The bench took
60 s. Own checks: target check, view check, scan shift, NAK points and
credit ways pass; the reset check fails on the netlist at 2.5 GT/s
(``pipe_power_down[1]`` unknown).

Causes and changes after the run
--------------------------------

- power and ir: the bench run that the configuration names as the power
  workload (``+test=workload``) had been joined by two new tests; commit
  683119d makes it the workload alone again.
- mutants: the all draw has survivors 1, 13, 18, 19 and 30, the control draw
  92, 99 and 110. 110 (the first NAK's replay of a pair dropped) is caught by
  the added case of ``ack_pair_order`` in commit 683119d. 30 inverts the clock
  of one receive FIFO entry's gate, which writes the entry half a ``pclk``
  cycle early and shows at no port; the bar of the all draw stands in
  ``signoff/pending``.
- reset check: rst_core_n was released after 32 ns while rst_pclk_n held the
  transmitters active, so the PIPE control's return to 2.5 GT/s and P1 came
  after the reset of both; the interface now asks that rst_core_n is released
  no earlier than rst_pclk_n when both are asserted (commit 243a233), and the
  check holds them so.

Not run
-------

The release bars (``--release``) were not run. The whole run after these
changes (run 045) is listed in the README when it has ended.
