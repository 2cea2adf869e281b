009: final outline, seven-level tree and a branch for the early sinks
======================================================================

Runs 009 to 012 settled the outline and the clock tree. The RTL moved under
them (commits 827a3f6, a704b03, 14b18c5); each row of the index names the
commit that it built.

Outline
-------

Run 006 filled 53.8% of the first core after the tree and hold repair
(11,077 um2 of cells and taps, 5,793 um2 of SRAM, 31,342 um2 of core). The
core needed (11,077 + 5,793 + about 50 for routing repair) / 0.53 = 31,925 um2,
so the die grew by 1% in each direction at the same 4.5:1 ratio:

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - Final outline
   * - die (um)
     - 381.51 x 84.78
     - 385.128 x 85.59
   * - core (um)
     - 379.35 x 82.62, 306 rows
     - 382.968 x 83.43, 309 rows
   * - core area (um2)
     - 31,342
     - 31,951
   * - utilization placed
     - 51.8% (run 005)
     - 50.9% (run 009)
   * - utilization after the tree
     - 53.8% (run 006)
     - 53.2% (run 009)

Rows and taps passed the early sign-off check (every cell within reach of a
tap, also in the 12 um channels between the SRAMs of a bank).

Tree depth
----------

On the new outline the builder chose leaf clusters of about 15 sinks and an
eighth level, and ``clk_core`` came to 343 to 352 ps before the SRAMs were even
hung (run 009, check: 361.8 ps). Clusters of 28, as the seven-level tree of
run 006 had, are now set (``-sink_clustering_size 28``): run 012 built
``clk_core`` at 307.6 to 325.7 ps.

Early sinks on a branch of their own
------------------------------------

Every way of hanging the SRAMs on the built tree (run 002 record) loaded its
upper levels and delayed all the leaves by 40 to 60 ps (run 010: leaves moved
from 274.9 to 333 ps, insertion 361.6 ps). The early sinks now hang on a
branch that leaves the root at the port: one BUFx16f beside the port drives
one BUFx8 at each SRAM clock pin, and delay cells (BUFx2) go in ahead of each
pin's buffer until it lies within 8 ps of its offset. The trunk only sees one
more input beside the port. The leaves moved by 5.4 ps (306.3 to 311.7 ps).
With an HB4 delay cell a step (run 011) one cell overshot to -35 to -61 ps;
BUFx2 steps of about 20 ps (run 012) landed every pin:

.. code-block:: text

   FIGURE insertion_clk_core_ps 322.3
   FIGURE skew_clk_core_ps 17.1
   offset receive.buffer.g_bank[0].g_half[0].memory.macro/clk: table -100 ps, slow -89.0 ps, fast -46.6 ps
   offset receive.buffer.g_bank[1].g_half[0].memory.macro/clk: table -100 ps, slow -108.3 ps, fast -54.9 ps
   offset transmit_link.u_buffer.index_sram.macro/clk: table -100 ps, slow -105.0 ps, fast -61.2 ps
   FIGURE insertion_clk_cfg_ps 327.6
   FIGURE insertion_pclk_ps 231.2
   FIGURE hold_buffer_area_pct 3.92
   FIGURE slvt_cells_pct 3.21
   check_targets: 0 failures

.. list-table::
   :header-rows: 1

   * - Figure (target check)
     - Run 010
     - Run 012
   * - ``clk_core`` insertion / skew (ps)
     - 361.6 / 47.2
     - 322.3 / 17.1
   * - SRAM offsets at the slow corner (ps)
     - -74.8 to -135.6
     - -89.0 to -108.3
   * - SRAM offsets at the fast corner (ps)
     - -25.4 to -55.5
     - -46.6 to -61.2
   * - ``clk_cfg`` insertion (ps)
     - 336.4
     - 327.6
   * - hold buffers, share of cell area
     - 4.40%
     - 3.92%
   * - failures
     - 2
     - 0

Timing after the tree
---------------------

Run 012 after the tree's repair, slow corner, propagated clocks, estimated
wires: ``clk_core`` WNS -31.8 ps (flow -26.5 ps), within the 5% goal of
-47 ps. The five failing endpoints are all ``receive.fc_rx.allocated_data``
behind ``tl_rx_fc_npd[0]`` and ``tl_rx_fc_pd[0]`` (16 cells, 139 um), the
unregistered credit-return inputs of run 001's list. The budget of 425 ps
outside counts from the mean leaf arrival, so the flow cannot move it. Next
are ``receive.lcrc_check.step_start[1]`` to ``verdict[1]`` (+2.5 ps, 17
cells), ``transmit_link.u_credits.nt_credit_ok`` (+8.4 ps, 26 cells) and
``transmit.dllp_builder.dllp_data`` (+10.1 ps, 22 cells). ``clk_cfg`` has
+235 ps and ``pclk`` +142 ps. Hold at the slow corner is +39 ps at worst.

Note that the target check measures the tree on estimated wires; it has not
yet been run on extracted parasitics.
