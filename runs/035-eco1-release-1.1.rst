Run 035: ECO 1, release 1.1
===========================

ECO 1 fixes the receive credits after a link down as a functional ECO on
release 1.0's routed database. Release 1.0's RTL, testbench, constraints and
layout scripts stay as they are, so that ``make`` still builds its database.
The RTL and test changes are patches in eco/ that ``make eco-sources``
applies to a copy, and ``make eco`` runs the ECO script on a copy of release
1.0's ``6_final.odb``.

The fault
---------

After a link down the reader finishes the TLP that it has started on
``tl_rx``. Release 1.0 ignored credit returns only while ``dl_down`` was set,
so when the transaction layer freed that TLP after DL_Init, its credits were
added to the init values, and the partner could send up to 1 header and 16
data credits beyond the transaction layer's queue.

The test came first. ``credits_link_down`` holds a 64-DW posted write on
``tl_rx`` with ``tl_rx_ready`` low, takes the link down, frees the write's
credits only once the link is back in L0, then lets the partner send all it
is advertised while the transaction layer frees nothing. Its scoreboard holds
the advertised limits to the init values plus the credits freed on the
current link, and fails on a drop, a queue overrun or a missing delivery. On
release 1.0's RTL (``make eco-credit-ways``, which runs the patched bench on
both RTLs) it fails by every way into DL_Init that can reach the fault:

.. code-block:: text

   disable: fails on release 1.0:
   ERROR: ... credits_link_down, disable: the data link came up while the credits of a TLP from before the link down were owed
   ERROR: ... advertised posted header limit 25 is 1 beyond the queue: capacity 24, 0 freed on this link
   partner: fails on release 1.0:
   ERROR: ... advertised non-posted header limit 17 is 1 beyond the queue: capacity 16, 0 freed on this link
   pclk_reset: fails on release 1.0:
   ERROR: ... advertised posted header limit 25 is 1 beyond the queue: capacity 24, 0 freed on this link
   cfg_reset: fails on release 1.0:
   ERROR: ... advertised non-posted header limit 17 is 1 beyond the queue: capacity 16, 0 freed on this link

The patch
---------

``eco/eco1_rtl.patch`` counts as owed the credits of every TLP whose first
beat is loaded into the ``tl_rx`` output register, until they come back on
``tl_rx_fc_*``, whatever link they came on (40 new counter bits, stopping at
zero, and a 15-bit register of the started TLP's credits). DL_Inactive moves
to FC1 only when nothing is owed, and returns count toward the advertised
credits only from FC1 on. With TLPs queued behind the held one the bench then
found that the reader issued the first beat of the next TLP in the cycle of
the flush after a link down, which showed on ``tl_rx`` and was cut; release
1.0 had the stray beat too, and with the owed count it held DL_Init for
good. The reader now starts no TLP once the link has gone down.

The review of the change (doc/design_review.rst, ECO 1) led to three more
parts of the patch and the specification: the owed count stops at zero, so
that a transaction layer's excess return cannot hold DL_Init; the interface
now says what the transaction layer must free after a link down and after a
reset of its own; and the plan states the level condition for DL_Init. A
first version also loaded the credit counters for all of DL_Inactive, which
changed the logic of 120 counter bits and made the ECO copy about 600 gates
with a setup miss of 67 ps on the router's estimate. It was taken out again,
and the interface asks software to write the credit registers only outside
L0 and Recovery instead.

The testbench patch adds ``credits_link_down`` by four ways into DL_Init
(link disable, a partner reset, a pclk reset held into Detect, re-enable by a
cfg reset), with three TLPs queued behind the held one, and a check that a
required UpdateFC follows within 200 cycles once the partner has used up the
posted data credits and one TLP is freed. The twelve runs of the sign-off
bench are kept by letting one run take two tests in turn
(``+test=cfg_reset,credits_link_down +link_down=disable +rx_behind=3``). The
other ways run outside the sign-off bench in ``make eco-credit-ways``.

The ECO stage
-------------

``eco/eco_cones.py`` simulates release 1.0's routed netlist and the patched
synthesis on the same random values of every register, port and SRAM output,
in eight runs at even and biased odds, and takes as changed every register,
clock-gate or SRAM input whose values differ, and within a changed unit every
input that now reads a source that the changed inputs newly read. It copies
those inputs' cones from the new netlist, cut at every net whose values equal
a routed net's in all eight runs and that reads the same sources. Earlier
versions cut at nets that matched in one or three runs, and the sign-off
equivalence check then failed on 48 to 50 registers, whose cones had reused a
routed net that differs in rare cases (for example the buffered core reset
against a routed AND of it with another flag). A register that synthesis
merged into one equal from reset on (``ordered_sets.held_link[6]`` into
``held_link[0]``) stays as routed.

``eco/eco1.tcl`` then edits a copy of release 1.0's ``6_final.odb``. Its
first complete version left three faults that the checks showed: an odd new
flop joined a chain behind an inverter, which the scan shift simulation
rejected (a chain's output must be inverted exactly when its length is odd);
the new flops' scan enable hung directly on the enable tree's leaves, 51 of
them then over the 320 ps slew limit; and four new flops a clock leaf made
the release's ``returned_ph`` register miss hold by 0.3 ps at the fast corner.
The new flops now join chains alone or in pairs, take scan enable through
buffers of their own (six flops a buffer), hang two a clock leaf, and the new
cells get a drive repair with every cell and net of release 1.0 held.

The ECO changes 454 cells: 55 flops and 399 gates added (the copied cones,
six scan-enable buffers and the drive repair), 120 gates removed, no cell of
release 1.0 moved or resized, and 885 nets rerouted (the sign-off command's
count). On the router's own extraction the worst setup path through the new
gates had 21.5 ps to spare after 50 of them were moved to SLVT cells of the
same footprint.

Run
---

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build
folder, 8 threads. It started at commit a771404 and judged release 1.0 first;
before its ECO part began, the clone was moved forward to commit 58fd09a,
whose one commit after a771404 changes only the ECO's sign-off configuration
(its ``[frozen] except`` list) and the ECO's Liberty views, which that part
builds and compares. Release 1.0's inputs are the same at both commits.

Release 1.0's final database came out byte for byte as run 034's (SHA-1 of
``6_final.odb`` 96a0ff85e97ea89a76450578e83c50a8c740aacc in run 034 at
b93f240 and in this run), and the ECO's as the one built in the working tree
before (ea08a6c64ef7bdd15a01025f9fb69f8ad53d8bcf). The command's verdict on
release 1.0, with run times taken off, equals run 034's:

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
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       8 of 8 items passed
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcie_dll: 30 passed; not applicable: frozen, antenna, levels, record


On ECO 1 the command found one failing check:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  macros       11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       20 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pcie_dll_eco1 (not signed off): 30 passed; failed: clocks; not applicable: antenna, levels, record

with the failing items

.. code-block:: text

   fail slew/func/TT: 64.272 ps (at most 60), receive.fc_rx.started_data[8]$_DFF_P_/CLK; 2 of 14521 pins over
   fail slew/shift/TT: 64.272 ps (at most 60), receive.fc_rx.started_data[8]$_DFF_P_/CLK; 2 of 14521 pins over

and its own checks all passed:

.. code-block:: text

   insertion_clk_core_ps 304.0
   skew_clk_core_ps 31.7
   hold_buffer_area_pct 4.52
   slvt_cells_pct 4.82
   standard_cells 72055
   eco1_check_targets: PASS
   eco1_check_views: PASS
   eco1_scan_sim: PASS
   eco1_reset_sim: PASS
   nak_points at rate 4: worst loop 11 core cycles ... worst wait 3, worst with the wait 14, reserve_ok not reached, 7 entries in use
   eco1_nak_points: PASS
   eco1_credit_ways: PASS

The clock fault
---------------

``started_data[7]`` and ``[8]`` lie at x = 140 um, while the leaf that took
them, ``clknet_leaf_172_clk_core``, is driven from x = 219 um. The script had
chosen each new flop's leaf from the nearest flop of its own module with a
leaf of fewer than two new flops, and the receive credit flops near the new
ones were all taken. The 80 um of clock wire gave those two sinks 64.3 ps of
slew at TT. It also made the ``clk_core`` insertion 304.0 ps and its skew
31.7 ps, against 294.2 and 22.0 ps in release 1.0. Commit 9c3f252 hangs each
new flop on the nearest leaf buffer of the ``clk_core`` tree, two a leaf.

On that database (the same edit list, so the same 454 cells added and 120
removed) an ``--only`` run of the command gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       22 of 22 items passed
   figures: setup_slack_ns=0.012993 hold_slack_ns=0.00213 clock_slew_ps=35.912

and ``make eco-check-targets``, ``eco-check-views``, ``eco-scan-sim`` and
``eco-reset-sim`` passed (insertion 294.3 ps, skew 22.1 ps). Its ``goals`` item
in that run reports the bench and area figures as not measured, which only a
whole run gives. The whole run at 9c3f252 and the release runs
(``signoff run ... --release`` on both configurations) were not run in this
session.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 034, and run 035 again)
     - Release 1.1, run 035 (58fd09a)
     - Release 1.1, 9c3f252 (``--only`` and own checks)
   * - Setup, SS, ``func``
     - +58.0 ps
     - +16.3 ps
     - +13.0 ps
   * - Hold, SS / TT / FF
     - +25.2 / +11.7 / +4.1 ps
     - +17.8 / +7.4 / +1.2 ps
     - +19.7 / +7.6 / +2.1 ps
   * - Clock slew, worst
     - within 60 ps
     - 64.3 ps (fail)
     - 35.9 ps
   * - ``clk_core`` insertion / skew
     - 294.2 / 22.0 ps
     - 304.0 / 31.7 ps
     - 294.3 / 22.1 ps
   * - SRAM clock offsets, SS
     - -96.9 to -104.3 ps
     - -97.5 to -105.1 ps
     - -97.2 to -104.8 ps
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
     - not run
   * - IR drop, VDD
     - 2.10% (14.7 mV)
     - 2.10% (14.7 mV)
     - not run
   * - Power
     - 81.7 mW
     - 81.9 mW
     - not run
   * - Wire length
     - 528,233 um
     - 535,021 um
     - not run
   * - Coverage, lines / branches
     - 97.0% / 95.2%
     - 97.1% / 95.2%
     - same RTL
   * - Mutants, all / control
     - 93.3% / 90%
     - 93.3% / 85%
     - same RTL
   * - ``bench_tx_link_pct`` / ``bench_rx_link_pct``
     - 99.13 / 99.59
     - 99.13 / 99.59
     - same RTL

Not checked or still open: the whole run and both release runs at 9c3f252;
design rule draws beyond the command's own on the ECO (two more draws on the
database before the clock fix, ``--only drc --seed 11``, ``12`` and ``13``,
found 0 violations each); a
fifth surviving control mutant on the patched RTL (``~reading`` of the replay
controller's ``replaying`` flag); Hot Reset, which the partner model cannot
send; and the review findings E1-3, E1-4 and E1-8, which stand as rules for
software in the interface.
