Run 034: sign-off of release 1.0
=================================

Run 034 is the layout of run 033 built again from a clean checkout at commit
b93f240 and judged whole. The commits after run 033's sign-off touched no
layout input: the reset check's planted fault (87eaec4), the receive unit
testbench, the plain SDC writer and its check, and documents. The final
database came out byte for byte as run 033's (the same SHA-1 of
``6_final.odb``), and every figure below equals run 033's.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at b93f240 with an
empty build folder, 8 threads: synthesis to GDS in under 5 minutes, the views
in under 3, the sign-off command in 77 minutes, then the own checks in 5. The
command's verdict lines, with their run times taken off:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       8 of 8 items passed
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcie_dll: 30 passed; not applicable: frozen, antenna, levels, record

The own checks that follow it in ``make signoff`` printed these lines (the
target check's figures, the view check, the scan shift through the 16 chains
of 124 to 1,103 flops, and the reset check on the RTL and the final netlist):

.. code-block:: text

   insertion_clk_core_ps 294.2
   skew_clk_core_ps 22.0
   insertion_clk_cfg_ps 257.5
   skew_clk_cfg_ps 9.8
   insertion_pclk_ps 239.7
   skew_pclk_ps 11.3
   hold_buffer_area_pct 4.54
   slvt_cells_pct 4.70
   standard_cells 71721
   check_targets: PASS
   check_views: 0 failures at the slow corner
   check_views: 0 failures at the fast corner
   check_mode_sdc: 0 failures in func with slow and fast loaded
   check_mode_sdc: 0 failures in func with slow loaded
   check_mode_sdc: 0 failures in func with fast loaded
   check_mode_sdc: 0 failures in shift with slow and fast loaded
   check_mode_sdc: 0 failures in shift with slow loaded
   check_mode_sdc: 0 failures in shift with fast loaded
   check_views: PASS
   SCAN PASS
   scan_sim: PASS
   RTL:
   RESET PASS
   netlist:
   RESET PASS
   reset_sim: PASS

The target script, run once more on the sign-off command's own SS and FF
parasitics of the release run (``SPEF_SLOW`` and ``SPEF_FAST`` set to
``build/signoff/pcie_dll/parasitics/SS.spef`` and ``FF.spef``), put the ten
SRAM clocks where run 033 had them:

.. code-block:: text

   offset receive.buffer.g_bank[0].g_half[0].memory.macro/clk: table -100 ps, slow -99.5 ps, fast -58.5 ps
   offset receive.buffer.g_bank[0].g_half[1].memory.macro/clk: table -100 ps, slow -104.3 ps, fast -57.8 ps
   offset receive.buffer.g_bank[1].g_half[0].memory.macro/clk: table -100 ps, slow -100.4 ps, fast -59.3 ps
   offset receive.buffer.g_bank[1].g_half[1].memory.macro/clk: table -100 ps, slow -104.2 ps, fast -57.9 ps
   offset transmit_link.u_buffer.g_bank[0].sram_high.macro/clk: table -100 ps, slow -98.1 ps, fast -57.3 ps
   offset transmit_link.u_buffer.g_bank[0].sram_low.macro/clk: table -100 ps, slow -101.4 ps, fast -55.3 ps
   offset transmit_link.u_buffer.g_bank[1].sram_high.macro/clk: table -100 ps, slow -96.9 ps, fast -56.4 ps
   offset transmit_link.u_buffer.g_bank[1].sram_low.macro/clk: table -100 ps, slow -101.3 ps, fast -55.3 ps
   offset receive.buffer.index_memory.macro/clk: table -100 ps, slow -101.8 ps, fast -59.7 ps
   offset transmit_link.u_buffer.index_sram.macro/clk: table -100 ps, slow -98.9 ps, fast -59.5 ps
   check_targets: 0 failures

``--record`` wrote runs/signoff.csv with the same 25 figures as run 033, so
the committed file did not change.

Release run
-----------

``signoff run signoff/pcie_dll.toml --release -j 8``, a run of its own in the
same checkout right after the record run, judged the same build with the
release bars and compared its figures with runs/signoff.csv. Its verdict
lines, with the run times taken off and some of the notes kept:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
           note: paths that touch fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
   PASS  drc          3 of 3 items passed
           note: the deck ran on 71 of the die's 351 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 9 (all): rtl/tx/pcie_tx_arbiter.sv:462: transmit.arbiter.beat_out stuck at 1 as the condition of 'reserve_ok <= 1'b0;', in the logic of transmit.arbiter.reserve_ok
           note: survivor 20 (all): rtl/rx/pcie_rx_deframer.sv:359: bit 1 of the value after 'if (rx_beat_error) begin' inverted in 'if (rx_beat_error) begin', in the logic of receive.deframer.start_shift (Yosys's $mux, pin B, bit 1 of 2)
           note: survivor 91 (control): rtl/train/pcie_ltssm.sv:234: 'ts_link_pad_q == 4'b0000' stuck at 1, in the logic of ltssm.cond_link_match
           note: survivor 97 (control): rtl/tx/pcie_tx_arbiter.sv:196: bit 0 of a constant inverted in 'open_stream = 1'b1;', in the logic of transmit.arbiter.os_ready
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 106 of 44602 compare points rest on 20000 random cycles (lanes.lane[2].column.tx.parity, ltssm.tx_eq[127], ltssm.tx_eq[31] and 103 more)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS pcie_dll: 31 passed; not applicable: frozen, antenna, levels

The notes name what the command left out or estimated: the SRAMs' timing and
power rest on their typical-only views, the design rule deck ran on a drawn
fifth of the die's windows, the equivalence of the final netlist rests in 106
of 44,602 compare points on random simulation, and four mutants survive (the
README lists them).

Further design rule draws
-------------------------

The sign-off command's design rule deck runs on a drawn fifth of the die's
351 windows of 10 um (71 of them) in each run, and ``--seed`` draws others.
On the release build, five more draws ran as runs of their own, each with its
own ``--out`` (``signoff run signoff/pcie_dll.toml --only drc --seed N -j 2``
for N = 11 to 15):

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Violations
     - Markers of the rules that stock blocks break too (not judged)
   * - default (record and release runs)
     - 71
     - 0
     - 44,579
   * - seed 11
     - 71
     - 0
     - 46,769
   * - seed 12
     - 71
     - 0
     - 45,007
   * - seed 13
     - 71
     - 0
     - 45,057
   * - seed 14
     - 71
     - 0
     - 43,508
   * - seed 15
     - 71
     - 0
     - 43,398

The command does not report which windows it drew, so how many of the 351
windows the six draws covered together is not known; draws at random would
cover about three quarters of them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (record run of run 034)
     - Value
   * - Setup, ``func`` SS, TT, FF (ps)
     - +58.0, +220.3, +282.8
   * - Setup, ``shift`` SS, TT, FF (ns)
     - +5.35, +5.56, +5.67
   * - Hold, SS, TT, FF (ps), both modes
     - +25.2, +11.7, +4.1
   * - Clock arrival figures of the sign-off command (clock_arrival_*, SS, ps): clk_core, clk_cfg, pclk
     - 282.5, 255.9, 236.2
   * - Utilization
     - 53.9%
   * - IR drop VDD, VSS
     - 2.10% (14.7 mV), 1.91% (13.4 mV)
   * - Power in the workload
     - 81.7 mW (SRAMs 64.9 mW)
   * - ``bench_rx_link_pct``, ``bench_tx_link_pct``, ``bench_rx_delivered_pct``
     - 99.59, 99.13, 98.35
   * - NAK to replay: cycles at 32 GT/s, bounds at 2.5, 5, 8 GT/s
     - 12; 152, 67, 38
   * - Coverage, lines and branches
     - 97.0%, 95.2%
   * - Mutants caught, all and control
     - 93.3% (28 of 30), 90% (18 of 20)
   * - Cells: synthesized, placed
     - 59,321, 71,721
   * - Die area
     - 32,963 um2 (385.128 x 85.59 um)
   * - Router violations, DRC violations in the sampled windows
     - 0, 0
