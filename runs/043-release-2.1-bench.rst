Run 043: release 2.1's testbench additions
==========================================

The sign-off command's bench checks on the testbench of commit 82c146b,
which the record run (run 042) did not have. The RTL, and so the layout and
every other check of run 042, are unchanged.

Why
---

Run 042's mutant run left the replay controller's test for a queued start of
packet (``sop_waiting``) alive, a term new with the mend of the replay hang.
With it stuck at 0, a reload while the reader is inside the next copy lets
the reader go on and leaves orphan beats in the output queue. Commit 82c146b
makes ``replay_reload`` also send the ACK every third cycle from 0 to 240
after the NAK. On a copy of release 2.1's RTL with that mutant (Verilator,
seed 1) the run failed: "replay reload sweep, 33 DW, ACK 81 cycles after the
NAK: 0 of 3 new TLPs reached the partner in 6007 core cycles"; on the RTL
itself it passed. The same commit adds a check to ``recovery_idle_surplus``
that the block's first training set after Recovery.Idle is a TS1; on a copy
with the LTSSM's ``!fresh`` term stuck (survivor 1) that run still passed,
because transitions are not evaluated in a state's first cycle, so that
survivor stays listed.

Run
---

``signoff run signoff/pcie_dll_deep.toml --only
design,bench,coverage,mutants,goals -j 12`` in the working tree at 82c146b
(sources from ``make deep-sources``), 04:15 to 04:33:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
           note: the runs took 110 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR goals        5 of 8 items passed
           error core_utilization: this run measured no figure cell_area_um2 (layout not in --only)
           error die_aspect_ratio: this run measured no figure die_width_um (layout not in --only)
           fail bench_rx_short_ratio_pct: 98.34 (at least 99) [open: ...]

Coverage 97.7% of lines and 96.2% of branches, as in run 042. Mutants: 26 of
30 caught (86.7%, one proved equivalent) and 17 of 20 of the control draw
(85%). Mutant 94 (``sop_waiting``) is now caught by the run
``replay,lane_skew_8b10b,replay_reload,ack_range_pair``. Mutant 106 (the
``~reading`` term of ``replaying``), which the command proved equivalent in
run 042, survived here, its own proof giving no answer; ``make proofs``
proves on release 2.1's copy that the term is redundant in every state after
a reset, and its wrong twin fails (commit 2342d73). The bench figures
are run 042's: short-TLP ratios 99.73 and 98.34, NAK to replay 11 cycles.

The fix check was run again on this testbench: ``make deep-fix-check`` PASS,
16 runs (3 jobs, beside run 042).

Not run
-------

The whole sign-off was not run again on 82c146b; gate-level simulation, which
runs the bench on the netlist, ran in run 042 on the testbench before the
sweep.
