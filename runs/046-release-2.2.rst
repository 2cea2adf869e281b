Run 046: release 2.2 with the argued survivors
==============================================

The whole sign-off of release 2.2 on the commits that argue the surviving
mutants 1 and 18 (documents and ``signoff/pending`` only; RTL, testbench,
constraints and flow are those of run 045).

Record run
----------

A fresh clone beside the project was made at commit 7b980d8 with an empty
build folder, and ``make deep-finish deep-views THREADS=8`` built the layout
there. Its ``6_final.odb`` equals run 045's (SHA-1
1ae9cb063bef1c174f5f295fa963b3df6bbf3030). The clone was then moved on to
commit 94b4a60, and ``make signoff-2.2 SIGNOFF_ARGS=--record THREADS=8`` ran
from 16:30 to 17:53 with exit 0. The content stamps found every layout stage
up to date, since only documents had changed.

.. code-block:: text

   PASS  rebuilt, lock, placement, size, structure, grid, design, lvs, equiv,
         crossings, parasitics, electrical, slack, corners, macros, power,
         exceptions, constrained, clocks, sdc, routing, coverage, ir, bench,
         drc, gatesim, rtl, faults
   OPEN  mutants      1 of 2 items passed, 3557 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   OPEN  goals        9 of 10 items passed
           fail bench_rx_short_ratio_pct: 98.34 (at least 99) [open]
   SIGNOFF OPEN pcie_dll_deep (not signed off): 28 passed; open: mutants, goals;
         not applicable: frozen, antenna, levels, record

Every figure of the report equals run 045's except the bench's own time (85 s
against 114 s), and the record left runs/signoff.csv unchanged. The survivors
are again 1, 13, 18, 19 and 30 of the all draw and 92 and 99 of the control
draw. Own checks of the same run (targets, views, scan shift, reset, NAK
points, credit ways) all pass.

What stays open
---------------

- mutants: the all draw's bar, with the five survivors and what answers each
  in the README and ``signoff/pending``.
- goals: the receive ratio with 5-DW TLPs (98.34%), the listed miss.
- The release bars were not run, since nothing may be open under them.
