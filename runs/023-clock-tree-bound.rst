023: the clock tree's skew bound
================================

Run 023 took the RTL with the link-disable sequence and the PAD rule, and the
scan outputs gated by ``scan_en`` (commit b5245ce), through the whole flow.
The flow was unchanged from run 022, yet the target check failed on every
clock's insertion delay and on five SRAM offsets:

.. code-block:: text

   FAIL: clock clk_core insertion 393.5 ps above 350
   FAIL: clock clk_cfg insertion 373.9 ps above 350
   FAIL: transmit_link.u_buffer.g_bank[1].sram_high.macro/clk offset -74.2 ps, table -100 ps

The tree builder's log gave the cause. Its skew bound of 40 ps includes a
reserve for what legalizing and routing add to the tree, and for this
placement it kept 58 ps back, more than the whole bound:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 58 ps are kept back for what cells, legalizing and routing may
   add to a tree with skew on purpose (they mostly add less), which takes up the limit of 40 ps.
   A limit of about 71 ps leaves room.
   [INFO CTS-0018]     Created 1192 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 11.
   [INFO CTS-0901]  Latency 387.9 - 395.4 ps, skew 7.5 ps, largest slew at a register 38.1 ps

With no room left, the builder balanced ``clk_core`` to 7.5 ps over eleven
levels, and ``clk_cfg``, which is balanced to ``clk_core``, followed it up.
Runs 020 and 022 had kept 48 ps back and stayed at six or seven levels, so
the bound of 40 ps had worked by a small margin only. The run was repeated
at 6 and 8 threads with the same result, so the thread count plays no part.

The bound went to 70 ps, which leaves the reserve its room and stays under
the specification's 80 ps of skew among sinks without an offset. The target
check holds the routed skew to 80 ps.

.. list-table::
   :header-rows: 1

   * - Figure (target check, slow corner)
     - Bound 40 ps
     - Bound 70 ps
   * - ``clk_core`` buffers, levels
     - 1,192, 11
     - 683, 7
   * - Insertion ``clk_core``, ``clk_cfg``, ``pclk`` (ps)
     - 393.5, 373.9, 300.9
     - 298.3, 284.3, 264.4
   * - Skew (ps)
     - 33.1, 8.3, 16.0
     - 21.3, 9.8, 8.9
   * - SRAM offsets (ps, table -100)
     - -74.2 to -106.1, five outside
     - -87.3 to -106.1
   * - Hold buffers (share of cell area)
     - 5.99%
     - 4.56%
   * - Standard cells
     - 73,678
     - 71,297

The flow's worst setup slack on its own extraction was +26.5 ps with the bound
at 70 ps. Global routing still ended with 94 gcell edges one track over
(GRT-9010), which run 024 onward address, and the two outermost transmit SRAM
offsets stood 12.7 ps from the table, inside the window by little. The
sign-off command was not run on this layout.
