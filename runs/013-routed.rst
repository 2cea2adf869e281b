013: first routed database
==========================

Run 013 (commit 14b18c5) took the block through the tree, global and
detailed routing on the final outline. Its placement is the same database as
run 012's (identical checksum); only the early SRAM sinks were aimed
differently.

Aim of the early sinks
----------------------

Run 012 routed with every SRAM offset inside its window on estimated wires
(-89 to -108 ps) but four outside it on extracted ones (-74.8 to -104.5 ps):
the routed leaves came about 10 ps earlier than the estimate, while the
SRAM branch read alike. The hook now aims each pin 8 ps beyond its offset, and
keeps a delay cell only when it brings the pin nearer its aim.

.. list-table::
   :header-rows: 1

   * - Figure (target check, extracted)
     - Run 012
     - Run 013
   * - ``clk_core`` insertion / skew (ps)
     - 311.3 / 24.4
     - 311.0 / 23.8
   * - ``clk_cfg`` insertion / skew (ps)
     - 317.9 / 5.1
     - 327.3 / 10.4
   * - ``pclk`` insertion / skew (ps)
     - 224.2 / 18.2
     - 224.1 / 17.6
   * - SRAM offsets, slow corner (ps)
     - -74.8 to -104.5
     - -95.0 to -111.9
   * - SRAM offsets, fast corner (ps)
     - -37.1 to -55.4
     - -47.5 to -60.5
   * - hold buffers, share of cell area
     - 4.96%
     - 4.95%
   * - SLVT share of cells
     - 4.05%
     - 3.39%
   * - failures
     - 4
     - 0

Routed figures
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-9010] 97 gcell edges exceed the adjusted capacity by 97 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (323.8, 74.1) (326.0, 76.4) um: 105% of what detailed routing can fill
   utilization 52.9% (cells and macros 16909 um2 over core 31951 um2)
   tns max -13.0, hold worst slack min 32.0

Setup at the slow corner on extracted parasitics, worst by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Depth
     - Path
   * - port input
     - -10.3
     - 16
     - ``tl_rx_fc_npd[0]`` to ``receive.fc_rx.allocated_data[23]``
   * - receive
     - +25.7
     - 23
     - ``receive.deframer.tlp_dw_count[4]`` to ``receive.deframer.seg_end_engine``
   * - transmit
     - +31.0
     - 23
     - ``transmit_link.u_replay.out_valid[0]`` to ``transmit.dllp_builder.dllp_data[49]``
   * - transmit link
     - +32.0
     - 25
     - ``lanes.tx_write_control.tx_fifo_free[3]`` to ``transmit_link.u_credits.nt_credit_ok``
   * - SRAM write
     - +41.8
     - 7
     - ``tl_rx_ready`` to ``receive.buffer.index_memory.macro/ce_in``
   * - training
     - +57.8
     - 13
     - ``ltssm.ts_eq_q[9]`` to ``ltssm.eval_reject[0]``
   * - lanes
     - +98.8
     - 15
     - ``lanes.deskew.write_pointer_sync.q[10]`` to ``lanes.deskew.overrun``
   * - cfg to core
     - +105.0
     - 16
     - ``registers.reg_tick_divisor[1]`` to ``microsecond_tick.divisor[6]``
   * - SRAM read
     - +247.6
     - 10
     - ``transmit_link.u_buffer.index_sram.macro/rd_out[20]`` to ``transmit_link.u_replay.start_row_next[7]``

``clk_core`` misses by 10.3 ps (TNS -13.0 ps), within the 5% goal of -47 ps;
``clk_cfg`` has +265.7 ps and ``pclk`` +135.0 ps. The only failing class is
the unregistered credit-return input (run 001 record gives the RTL change).
The early SRAM clock leaves the read paths 250 ps in hand.

Global-route overflow
---------------------

103 gcell edges (84 on M6, 11 on M4, 8 on M2) exceed the adjusted capacity by
one track each, all along the north edge over the replay buffer. The
congestion report names ``tl_tx_data[*]``, ``tl_tx_sop`` and ``tl_tx_fc_*``
with their port buffers, at y = 84.4 to 84.9 um: the 1.97 um between the SRAM
tops (83.62 um) and the die edge. The transmit-stream pins sit over the SRAMs,
whose obstructions cover M1 to M4, and their port buffers can only stand in
the bank channels, the nearest rows. So each pin's net runs sideways on M6
along that strip to its channel instead of dropping across the SRAM on M5 or
M7. The detailed router closed it with no violation. The fix is still to be
tried: hold the ``tl_tx`` port buffers below the SRAM row (a placement region
for them), so that the nets drop straight across the SRAMs, or else place the
pins over the channels and the index SRAM only.

Runs 014 and 015: a finer aim
-----------------------------

Run 014 (commit 6702b54, a new synthesis and placement) routed with two SRAM
pins outside their window: ``receive.buffer.g_bank[1].g_half[0]`` at
-123.5 ps and the replay index at -115.7 ps. The routed offsets now read
within 6 ps of the estimate in both directions, so the 8 ps aim of run 013 was
no steady correction: the error came from the 20 ps step of a delay cell
(that pin had none, since one would have overshot further than it stood
short). Run 015 aims at the table's offset itself and, after the delay cells,
sizes each pin's buffer (BUFx2 to BUFx16f) for the last few ps. The estimate
then read -96.0 to -103.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - Run 014
     - Run 015
   * - ``clk_core`` insertion / skew (ps)
     - 297.6 / 26.2
     - 294.8 / 23.7
   * - ``clk_cfg`` insertion / skew (ps)
     - 283.1 / 9.7
     - 277.1 / 6.1
   * - ``pclk`` insertion / skew (ps)
     - 242.0 / 12.5
     - 242.3 / 12.0
   * - SRAM offsets, slow corner (ps)
     - -101.1 to -123.5
     - -90.5 to -106.4
   * - SRAM offsets, fast corner (ps)
     - -57.2 to -70.0
     - -52.4 to -61.8
   * - hold buffers, share of cell area
     - 5.25%
     - 5.23%
   * - SLVT share of cells
     - 4.06%
     - 3.66%
   * - setup WNS / TNS, slow corner (ps)
     - +23.3 / 0
     - +17.9 / 0
   * - hold WNS, slow corner (ps)
     - +36.0
     - +33.9
   * - utilization
     - 53.1%
     - 53.1%
   * - router violations
     - 0
     - 0
   * - target check failures
     - 2
     - 0

Run 015 is the first database on which every target of the project's own
check holds on extracted parasitics. Its worst setup path is now
``transmit_link.u_replay.out_valid[1]`` to ``transmit.dllp_builder.dllp_data[54]``
(+17.9 ps, 23 cells); the credit-return input has +28.2 ps on this commit.
Its global route still leaves 77 gcell edges one track over the adjusted
capacity along the north edge, as above.

Run 016: port buffers below the SRAM row
----------------------------------------

Run 016 (commit 461488f) moves every buffer on a north-edge port net that
the placer put in the SRAM band down to just below the SRAM row, before
repair and legalization (``flow/port_buffers.tcl``, 510 buffers). The nets
then cross the SRAMs straight on M5 and M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 016
   * - gcell edges over the adjusted capacity
     - 77, by one track each
     - 42 (M6 33, M2 4, M4 4, M7 1)
   * - share of the die above 100%
     - 0.0%
     - 0.2%
   * - router violations
     - 0
     - 0
   * - setup WNS / TNS, slow corner (ps)
     - +17.9 / 0
     - +31.3 / 0
   * - hold WNS, slow corner (ps)
     - +33.9
     - +26.3
   * - SRAM offsets, slow corner (ps)
     - -90.5 to -106.4
     - -92.9 to -102.0
   * - ``clk_core`` insertion / skew (ps)
     - 294.8 / 23.7
     - 290.4 / 18.8
   * - hold buffers / SLVT share
     - 5.23% / 3.66%
     - 4.81% / 6.37%
   * - utilization placed / routed
     - 50.7% / 53.1%
     - 50.9% / 53.2%
   * - target check failures
     - 0
     - 0

At the fast corner on the same extraction, run 016 holds by +12.9 ps at
worst (``pipe_rx_data`` into ``lanes.lane[3].column.rx_decode.data_q[25]``),
+14.4 ps on ``clk_core`` and +20.3 ps on ``clk_cfg``.

The overflow along the north edge is mostly gone; what is left lies at the
``tl_tx_fc_*`` outputs beside (325, 85) and in the lane band (tightest gcell
at (284, 16)). It is still not zero.

The scan chain check stopped at a ``CKINVDCx20`` that the routing stage's
repair put on ``scan_in[8]`` in run 014; it now follows those inverters too.

Not checked
-----------

Hold at the fast corner is reported for run 016 only. Sign-off's own timing,
IR drop, its DRC deck and LVS were not run. The skew offsets at the fast
corner (about half the slow ones) are reported, not judged.
