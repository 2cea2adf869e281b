Integration notes
=================

``pcie_dll`` is handed to chip integration as a hard block: a routed
database, its GDS, a netlist with parasitics and the constraints of both
modes. A LEF abstract and Liberty timing views are still to be written. This page says what the chip
must give the block and what it gets back. The ports and registers are
specified in doc/interface.rst.

Outline and pins
----------------

The block is a strip of 385.128 x 85.590 um (4.5:1), core inset 1.08 um on
every side. It is meant to sit between the PHY, which abuts its south edge,
and the transaction layer to the north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - PIPE, lane 0 at the west end to lane 3 at the east end in the PHY's
       order; ``pipe_rate``, ``pipe_power_down``, ``pipe_tx_detect_rx``,
       ``pclk`` and ``rst_pclk_n`` at the centre
   * - north
     - ``tl_rx_*`` and ``tl_link_up`` over the receive buffer (west half),
       ``tl_tx_*`` over the replay buffer (east half); ``clk_core``,
       ``clk_cfg``, ``rst_core_n`` and ``rst_cfg_n`` at the centre
   * - east
     - AXI4-Lite (``cfg_*``)
   * - west
     - scan (``scan_en``, ``scan_in``, ``scan_out``)

Signal pins are on M4 (east and west edges) and M5 (north and south edges).
Signals route on M1 to M7 inside the block; M8 and M9 carry only the supply
straps, which are the block's supply pins (``VDD``, ``VSS``). The chip's grid
connects to them from above.

Clocks and resets
-----------------

``clk_core`` and ``clk_cfg`` must reach the block's pins edge-aligned, with
``clk_cfg`` rising on every second ``clk_core`` rising edge, because every path
between them is timed as a single-cycle path of 941 ps. ``pclk`` comes from
the PHY and is asynchronous. The block's own trees insert about 290 ps
(``clk_core`` and ``clk_cfg``) and 250 ps (``pclk``) from the pin to the
registers, in run 016. The SRAM clock pins are scheduled about 100 ps early
through their own branch. The resets may be asserted and released
asynchronously; each is synchronized inside.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are the block's
constraints in the functional and scan-shift modes. Port delays count from the
mean clock arrival at the port registers (the sign-off command's
``at_mean_arrival``), so the budgets hold whatever the chip's own latency.
The budgets are 400 ps of ``pclk`` for PIPE, 425 ps of ``clk_core`` for the
TLP streams and 1,000 ps of ``clk_cfg`` for AXI4-Lite, inputs and outputs
alike. In scan shift every port has 40% of the 10 ns period.

Views
-----

``make finish`` writes the routed database, the GDS, the netlist and the
parasitics into the flow's results folder. No script writes the LEF
abstract or the Liberty views yet. They are to be written one corner a
session, from constraints without the driving cells that name the slow
library, as the sign-off command's notes require for a block used at a higher
level.

Power
-----

The block draws its supply through the M8 and M9 straps. The grid was sized for
a 3% static drop with 4 mW for each 256x64 SRAM and 1.5 mW for each 64x28
SRAM. At the chip level the drop of this block adds to the chip grid's, so the
chip must keep its own share within its part of the budget.

Test
----

Scan has sixteen chains: 0 to 9 on ``clk_core``, 10 to 13 on ``pclk``, 14 and
15 on ``clk_cfg``. Every scan flop drives only its inverted output, so a chain
inverts once per flop. In shift all three clocks run at 100 MHz with
``scan_en`` high, which also holds every clock gate open. While ``scan_en`` is
low every ``scan_out`` is held at 0, so the chip sees a known level on these
pins after reset and no functional toggling.
