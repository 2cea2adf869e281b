031: the final RTL through layout, and the release sign-off
==========================================================

Runs 031 to 033 took the RTL after the receive-buffer and link-disable changes
through the flow of runs 024 to 030, with the clock tree's skew bound at 70 ps
(run 023).

Run 031 (commit 6ffad1a, the delivery reader ahead of receive writes) met
every target of the own check, and the sign-off command's slack, electrical
and clocks checks passed with +25.2 ps of setup and +8.2 ps of hold. Global
routing still ended two gcell edges one track over:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   violation type: Horizontal congestion
     srcs: ... net:cfg_rdata[0] net:cfg_rdata[14] net:cfg_rdata[15] net:cfg_rdata[16] ... net:tl_tx_data[57] ...
     comment: capacity:22 usage:23 congestion:1
     bbox = (354.5400, 84.3600) - (355.1100, 84.9300) on Layer -

Both edges lay in the top gcell row at the north-east corner, where the last
transmit stream pins come down from the north edge and the topmost AXI4-Lite
read data pins on the east edge ran west along the same row. Run 032 ended the
AXI4-Lite pin group 12 um below the corner (flow/pins.tcl), and global routing
ended with no overflow. Run 033 added the receive-buffer fixes of the third
review (commit 4b47dc8: rejected TLPs leave a gap, a rewind goes back to the
last delivered TLP) and kept zero overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031
     - Run 032
     - Run 033
   * - Overflow after global route
     - 2 edges, one track
     - 0
     - 0
   * - Worst setup slack, flow's extraction (ps)
     - +20.0
     - +20.4
     - +47.6
   * - Insertion ``clk_core``, ``clk_cfg``, ``pclk`` (ps)
     - 316.4, 297.3, 263.5
     - 300.9, 298.0, 273.5
     - 294.2, 257.5, 239.7
   * - Skew (ps)
     - 20.2, 6.6, 10.0
     - 19.0, 6.7, 13.6
     - 22.0, 9.8, 11.3
   * - Hold buffers, SLVT cells
     - 5.31%, 2.67%
     - 5.08%, 3.06%
     - 4.54%, 4.70%
   * - Standard cells
     - 72,710
     - 72,158
     - 71,721

The clock ECO after detailed routing left every SRAM clock pin of run 033
within 4.1 ps of the table on the router's extraction, and within 15 ps at the
slow corner in the target check (doc/skew_table.rst). The own checks passed on
run 033: targets, views, scan shift through all 16 chains and the reset check
on the RTL and the final netlist.

Sign-off of run 033
-------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt run 033 from a clean checkout
at commit e15d43f, with the same layout as the build at b775844 (equal target
figures and SRAM offsets, and the committed views equal to the rebuild), and
ran the sign-off command whole and the own checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed   (all 93.3 %, control 90 %)
   PASS  goals        3 of 3 items passed
   FAIL  faults       6 of 7 items passed
           fail reset_scan_out_ungated: the command exited with 0 and did not print 'scan_out[0] is unknown after reset'
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pcie_dll (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
   check_targets: PASS   check_views: PASS   scan_sim: PASS   reset_sim: PASS

The failed item is a test of the project's own reset check, not of the
design. Its planted fault fed ``scan_out[0]`` from its chain's last flop past
the ``scan_en`` gate, and on run 033's placement chain 0 ends on a flop that
is known after reset, so the check rightly passed. The fault now feeds the
port from a TX FIFO storage flop, which holds its unknown start value until
written (commit 87eaec4). ``signoff run --only faults`` at that commit, on the
same build, caught all seven faults. Run 034 (034-release-1.0) judged the
final commit whole.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of run 033)
     - Value
   * - Setup, ``func`` SS, TT, FF (ps)
     - +58.0, +220.3, +282.8
   * - Hold, SS, TT, FF (ps)
     - +25.2, +11.7, +4.1
   * - Setup, ``shift`` SS (ns)
     - +5.35
   * - Utilization
     - 53.9%
   * - IR drop VDD, VSS
     - 2.10% (14.7 mV), 1.91% (13.4 mV)
   * - Power in the workload
     - 81.7 mW
   * - ``bench_rx_link_pct``, ``bench_tx_link_pct``
     - 99.59, 99.13
   * - Coverage, lines and branches
     - 97.0%, 95.2%
   * - Cells: synthesized, placed
     - 59,321, 71,721

On the sign-off command's own SS and FF parasitics, the target script put the
ten SRAM clocks at -96.9 to -104.3 ps (slow) and -55.3 to -59.7 ps (fast)
against the table's -100 ps.
