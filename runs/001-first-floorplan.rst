001: first synthesis and floorplan at full size
================================================

This run took the whole block through synthesis and placement at the real
clocks for the first time. It sized the outline, chose the deskew depth and
found four faults in the layout scripts.

Synthesis
---------

Synthesis ran at the slow corner with RVT, LVT and SLVT cells, registers kept
by name. The deskew depth was set for each trial on the synthesis command
line, with the RTL unchanged.

.. list-table::
   :header-rows: 1

   * - ``LANE_DESKEW_DEPTH``
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Standard cells (um2)
   * - 6
     - 57,365
     - 13,882
     - 14,507
     - 8,714
   * - 8
     - 57,799
     - 14,210
     - 14,608
     - 8,815
   * - 12
     - 59,040
     - 14,910
     - 14,886
     - 9,092

Each entry costs about 165 registers and 210 cells over the four lanes, so the
depth moves the size by under 3% across its allowed range. Depth 6 is the
nearest to the planned 48,000 placed cells. It placed 62,204 cells (run 001)
and 62,458 once the RTL default was set to 6 (run 005, commit 827a3f6, whose
synthesis gives 57,908 cells and 13,890 registers); at commit 461488f it
synthesizes to 57,565 cells and 14,044 registers and places 62,558 cells
(run 016). Every depth is about 30%
above the plan: the size comes from the units themselves, not from the
deskew FIFOs.

The estimate's latest paths at depth 6 (ideal clocks, before layout repair):

.. code-block:: text

   receive.lcrc_check.step_start[0] -> receive.lcrc_check.verdict[0]     slack  18 ps, 22 cells
   lanes.tx_write_control.tx_fifo_free[0] -> transmit_link.u_credits.nt_credit_ok   slack 33 ps, 29 cells (FA chain)
   transmit_link.u_intake.port_data[6] -> transmit_link.u_credits.data_accepted[1][11]  slack 33 ps (FA chain)
   tl_rx_fc_npd[0] -> receive.fc_rx.allocated_data[23]                   slack 116 ps (port, not registered)

Floorplan
---------

The core holds the cells at 53% after the tree and repair, with cells and
SRAMs over the core as the measure. The first outline was sized from
synthesis:

* standard cells at synthesis 8,714 um2, plus 1,012 um2 for the scan swap
  (SDFHx1 is 0.27 um wider than DFFHQNx1, times 13,882 flops), 9,726 um2;
* 12% for taps, port buffers, repair, the tree and hold buffers, 10,893 um2;
* SRAMs 5,793 um2 (eight of 702.24 and two of 87.78);
* core (10,893 + 5,793) / 0.53 = 31,484 um2;
* die 4.5:1 with 1.08 um margins: 84.97 x 382.4 um, snapped to 306 rows of
  0.27 um and the 0.054 um site, a die of 381.51 x 84.78 um and a core of
  379.35 x 82.62 um (31,342 um2).

The placed design filled 51.6% (16,179 um2). After the tree and repair it
filled 53.8% (run 006), so run 009 grows the die by 1% in each direction to
385.128 x 85.59 um (309 rows, core 31,951 um2).

Faults found and fixed
----------------------

* The SRAM placement picked the replay buffer by the word ``replay`` in the
  instance name, which the RTL does not use (``transmit_link.u_buffer``): every
  SRAM went to the receive group and the script stopped. The groups are now
  picked by unit (``receive.*`` and ``transmit_link.*``), and an SRAM of
  neither unit stops the flow.
* The pin plan named ``pipe_tx_compliance``, which the block does not have.
* The chain check stopped at the inverter pairs that repair puts on long scan
  hops (``rebuffer5829 INVx3``), and reported every chain broken. It now
  follows inverters as it follows buffers.
* Placement had no setup repair: only ``repair_design`` ran before the
  detailed placement. A setup repair on the global placement was added.

Placed timing
-------------

Slow corner, ``func``, ideal clocks, 5% derate, 30 ps setup uncertainty,
SRAM cells derated 10%. Run 001 closed at +38.5 ps after repair, run 005 at
+33.5 ps. Nothing fails the 5% goal (-47 ps on ``clk_core``). The tightest
paths of run 005 by class, as worst slack, logic depth and the distance
between the two ends:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Depth
     - Span (um)
     - Path
   * - port input
     - 29.7
     - 15
     - 122
     - ``tl_rx_fc_pd[0]`` to ``receive.fc_rx.allocated_data[11]``
   * - port input
     - 41.8
     - 15
     - 83
     - ``tl_rx_ready`` to ``receive.buffer.index_read_slot[6]``
   * - receive
     - 45.6
     - 26
     - 52
     - ``receive.deframer.tlp_dw_count[0]`` to ``receive.deframer.seg_start_seq[1]``
   * - transmit
     - 54.3
     - 26
     - 23
     - ``lanes.tx_write_control.tx_fifo_free[3]`` to ``transmit.dllp_builder.dllp_data[53]``
   * - transmit link
     - 55.9
     - 20
     - 2
     - ``transmit_link.u_replay.update_valid`` to ``transmit_link.u_replay.update_in_range``
   * - transmit link
     - 79.5
     - 28
     - 15
     - ``lanes.tx_write_control.tx_fifo_free[3]`` to ``transmit_link.u_credits.nt_credit_ok``
   * - training
     - 92.5
     - 11
     - 12
     - ``ltssm.ts_eq_q[72]`` to ``ltssm.eval_reject[2]``
   * - SRAM write
     - 95.4
     - 8
     - 77
     - ``tl_rx_ready`` to ``receive.buffer.index_memory.macro/ce_in``
   * - lanes
     - 129.8
     - 13
     - 13
     - ``lanes.deskew.write_pointer_sync.q[7]`` to ``lanes.deskew.overrun``
   * - SRAM read
     - 161.7
     - 11
     - 12
     - ``transmit_link.u_buffer.index_sram.macro/rd_out[20]`` to ``transmit_link.u_replay.start_row_next[7]``
   * - crossing cfg to core
     - 209.2
     - 13
     - 47
     - ``registers.reg_replay_timeout[1]`` to ``transmit_link.u_replay.timer_expired``
   * - crossing pclk to core
     - 351.8
     - 8
     - 38
     - ``lanes.lane[3].column.rx_fifo.storage[1].value[37]`` to ``lanes.deskew.rx_beat_error``

After the tree the port paths are the worst (run 006: +3.6 ps after repair,
``receive.fc_rx.allocated_data[11]``), because the budget of 425 ps counts
from the mean clock arrival while the path also crosses 120 um of the strip.

RTL changes that would give margin
----------------------------------

No class fails, but these paths take most of their cycle and will be the
first to fail when the routed parasitics arrive:

* ``tl_rx_fc_pd``, ``tl_rx_fc_npd`` (and the other ``tl_rx_fc_*``) go through
  15 cells into ``receive.fc_rx.allocated_data``. The architecture registers
  every port at the block's edge. A register on each credit-return input, with
  the addition one cycle later, takes the path off the port budget.
* ``tl_rx_ready`` reaches ``receive.buffer.index_read_slot`` through 15 cells
  and the receive index SRAM's ``ce_in`` through 8. It should be registered at
  the port as well, with the read slot decided from the registered ready (the
  output skid register already holds one beat).
* ``receive.deframer.tlp_dw_count`` to ``seg_start_seq`` (26 cells) computes
  the segment boundaries and their sequence fields in one cycle. Decoding the
  token positions in the deskew register stage, one cycle earlier, halves it.
* ``lanes.tx_write_control.tx_fifo_free`` feeds both the DLLP builder's CRC
  (26 cells) and the new-TLP credit check (28 cells, a chain of full adders).
  A registered ``tx_fifo_free`` compare (space at or above a threshold,
  registered) removes the adder from both paths.
* ``receive.lcrc_check.step_start`` to ``verdict`` (22 cells in synthesis)
  folds the LCRC remainder and compares it in one cycle. Registering the
  folded remainder and comparing in the next cycle adds one cycle to the TLP
  release, which the receive path can take.

What was not checked
--------------------

Timing here is on estimated wires with ideal clocks; hold is judged after the
tree. The fast corner is not in these figures.
