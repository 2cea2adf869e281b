Run 036: release 1.1
====================

This run signs off ECO 1 with the clock fix of commit 9c3f252, which hangs
each new flop on the nearest leaf buffer of the ``clk_core`` tree. Run 035
had judged the same edit list with the new flops on leaves up to 80 um away,
and failed on clock slew.

Run
---

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at commit 194752d,
with an empty build folder and 8 threads, from 04:47 to 08:20. It built
release 1.0 from the sources to GDS and its views, ran the sign-off command
whole on ``signoff/pcie_dll.toml`` and the own checks on that database, then
built ECO 1 on release 1.0's final database and did the same with
``signoff/pcie_dll_eco1.toml``. Both configurations ended **SIGNOFF PASS**
and every own check passed.

The record it wrote (``runs/signoff.csv``) was committed as 5b2a850. The
clone was then moved forward to that commit and
``signoff run signoff/pcie_dll_eco1.toml --release -j 8`` ran in it on the
same build. The commits between 194752d and 5b2a850 add the proofs and the
unit test for surviving mutants (tests/proofs, tests/mutants,
tests/unit/rx), their make targets, the record and documents. None of them is
read by synthesis, the layout, the ECO or either sign-off configuration.

Databases
---------

Release 1.0's ``6_final.odb`` came out byte for byte as in runs 034 and 035
(SHA-1 96a0ff85e97ea89a76450578e83c50a8c740aacc). The ECO's came out as the
one built in the working tree at 9c3f252
(68832f8bbda2c86b398464f4e4d89aa0cf14a959).

Verdicts
--------

Release 1.0, with run times taken off, the same as runs 034 and 035:

.. code-block:: text

   SIGNOFF PASS pcie_dll: 30 passed; not applicable: frozen, antenna, levels, record

ECO 1:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcie_dll_eco1: 31 passed; not applicable: antenna, levels, record

The own checks on the ECO's database:

.. code-block:: text

   insertion_clk_core_ps 294.3
   skew_clk_core_ps 22.1
   hold_buffer_area_pct 4.52
   slvt_cells_pct 4.83
   standard_cells 72055
   eco1_check_targets: PASS
   check_views: 0 failures at the slow corner
   check_views: 0 failures at the fast corner
   eco1_check_views: PASS
   eco1_scan_sim: PASS
   eco1_reset_sim: PASS
   nak_points at rate 4: worst loop 11 core cycles ... worst wait 3, worst with the wait 14, reserve_ok not reached, 7 entries in use
   eco1_nak_points: PASS
   eco1_credit_ways: PASS

The release run
---------------

``signoff run signoff/pcie_dll_eco1.toml --release -j 8`` at 5b2a850, from
08:20 to 10:02, compared the build with the record and ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  clocks       22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS pcie_dll_eco1: 32 passed; not applicable: antenna, levels

Every other check passed as in the whole run above.

Surviving mutants
-----------------

The ECO's draw leaves five survivors (28 of 30 and 17 of 20 caught, within
the bars). Between the two runs each got a better test or a proof, outside
the sign-off bench, whose draw they do not change:

* ``~reading`` of the replay controller's ``replaying`` flag: proved to change
  no output, because a read sets ``continuing`` and ``continuing`` clears only
  with no read under way (``make proofs``).
* The ordered-set grant in the cycle a data stream opens: proved to change no
  output, in two parts (LTSSM and ordered-set generator; arbiter and framer).
* ``reserve_ok`` of the transmit arbiter: proved to stay clear, and the
  mutant to change no output, with TLPs of three DW or more. Only a one-DW
  TLP sets the flag.
* The deframer's start shift after a framing error at 8b/10b: caught by the
  receive unit testbench's ``cut_tlp_room`` (``make mutant-tests``: the
  unchanged copy passes, the mutated one fails 3 checks), with a partner that
  sends beyond its credits.
* The PAD term of the link-number match: still only argued in the plan.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 034 to 036)
     - Release 1.1, run 035 (failing)
     - Release 1.1, run 036
   * - Setup, SS, ``func``
     - +58.0 ps
     - +16.3 ps
     - +13.0 ps
   * - Hold, SS / TT / FF
     - +25.2 / +11.7 / +4.1 ps
     - +17.8 / +7.4 / +1.2 ps
     - +19.7 / +7.6 / +2.1 ps
   * - Clock slew, worst
     - 30.6 ps
     - 64.3 ps (fail)
     - 35.9 ps
   * - ``clk_core`` insertion / skew
     - 294.2 / 22.0 ps
     - 304.0 / 31.7 ps
     - 294.3 / 22.1 ps
   * - Placed cells
     - 71,721
     - 72,055
     - 72,055
   * - Synthesized cells (``files.synth``)
     - 59,321
     - 59,469
     - 59,469
   * - Hold buffers / SLVT
     - 4.54% / 4.70%
     - 4.52% / 4.82%
     - 4.52% / 4.83%
   * - Utilization
     - 53.9%
     - 54.0%
     - 54.0%
   * - IR drop, VDD
     - 2.10% (14.7 mV)
     - 2.10% (14.7 mV)
     - 2.10% (14.7 mV)
   * - Power
     - 81.7 mW
     - 81.9 mW
     - 81.8 mW
   * - Wire length
     - 528,233 um
     - 535,021 um
     - 534,183 um
   * - Cells added / removed / moved, nets rerouted
     - none
     - 454 / 120 / 0, 885
     - 454 / 120 / 0, 883
   * - Coverage, lines / branches
     - 97.0% / 95.2%
     - 97.1% / 95.2%
     - 97.1% / 95.2%
   * - Mutants, all / control
     - 93.3% / 90%
     - 93.3% / 85%
     - 93.3% / 85%
   * - ``bench_tx_link_pct`` / ``bench_rx_link_pct``
     - 99.13 / 99.59
     - 99.13 / 99.59
     - 99.13 / 99.59

Not run or still open
---------------------

``signoff run signoff/pcie_dll.toml --release`` was not run at 5b2a850;
release 1.0's release run is run 034's at b93f240, and its inputs and
database are unchanged since. Beyond the command's own draw, no further
design rule draws ran on the fixed ECO database (three on the database of
run 035 found none). The review findings E1-3, E1-4 and E1-8 stand as rules
for software in the interface, and Hot Reset is still untested because the
partner model cannot send it.
