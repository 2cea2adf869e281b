004: skew behind clock gates, and clk_cfg against clk_core
==========================================================

Run 004 was the first on the full RTL (commit 827a3f6, deskew depth 6 in the
top). The tree builder reported ``clk_core`` at 284 to 300 ps, but the target
check saw 382 ps of insertion and 98 ps of skew:

.. code-block:: text

   FIGURE insertion_clk_core_ps 382.1
   FAIL: clock clk_core insertion 382.1 ps above 350
   FAIL: clock clk_core skew 97.9 ps above 80
   FIGURE insertion_clk_cfg_ps 189.0

The arrivals fell in two groups: half the registers near 293 ps and more than
a tenth near 380 ps. The late ones all sit behind clock gates, for example
``receive.buffer.g_write_gate[0].row[*]``:

.. code-block:: text

   clkbuf_leaf_2_clk_core/Y                          289.6
   receive.buffer.g_write_gate[0].write_gate.gate/GCLK  316.0
   clkbuf_0__014564_/Y                               359.8
   clkbuf_leaf_3__014564_/Y                          404.6

The builder balanced each gate's clock pin as if it were a register and then
built two more levels behind it. Its report covers the root nets only, so the
gap did not show there.

``clk_cfg`` had a tree of its own at 192 ps, 100 ps ahead of ``clk_core``.
Every path between the two is a single-cycle path of 941 ps, and the plan
balances them, so the gap cost setup on cfg-to-core paths and hold buffers on
core-to-cfg ones.

Fix
---

* ``CTS_ARGS = -max_skew 40``: with a bound on skew the builder balances the
  branches behind gates with the rest.
* After the tree, delay cells (BUFx2) go in at the ``clk_cfg`` root until its
  leaves' mean lies within 10 ps of ``clk_core``'s (seven cells in run 006).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 006
   * - ``clk_core`` insertion (ps)
     - 382.1
     - 337.8
   * - ``clk_core`` skew (ps)
     - 97.9
     - 30.8
   * - ``clk_cfg`` insertion (ps)
     - 189.0
     - 320.6
   * - ``pclk`` insertion / skew (ps)
     - 241.2 / 12.0
     - 254.5 / 9.4
   * - hold buffers, share of cell area
     - 6.95%
     - 4.27%
   * - SLVT share of cells
     - 4.28%
     - 3.62%
   * - setup WNS after the tree's repair (ps)
     - +0.3
     - +3.6

Note that ``clk_core`` insertion is now 338 ps against the 350 ps limit, with
little room for the routed wires. The early SRAM sinks load the upper levels
of the tree and take about 40 ps of that (run 002 record).
