017: first whole sign-off, supply straps over the SRAMs and the scan_en tree
===========================================================================

Runs 017 to 020 took the routed block through the sign-off command in both
modes at every corner. Each run rebuilt the layout from synthesis to GDS in a
clean worktree at the commit in the index, and the command ran on that build.

First whole run
---------------

Run 017 (layout of commit db0ed87, sign-off configuration and bench of commit 0dd72f7)
ended SIGNOFF FAIL with 24 checks passed. Timing, DRC, LVS, crossings,
equivalence, gate-level simulation of both netlists, coverage and power all
passed. Three checks failed:

.. code-block:: text

   FAIL  ir      drop/VDD: 4.4717 % (at most 3), 31.3 mV at receive.buffer.index_memory.macro (134.215, 81.456)
                 drop/VSS: 4.1211 % (at most 3), 28.8 mV at receive.buffer.index_memory.macro (134.215, 81.072)
   FAIL  mutants all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
                 control: 50 % (at least 70), 10 of 20 caught (2 others proved equivalent)
   FAIL  goals   bench_rx_link_pct 96.9 (at least 99)

An earlier attempt at commit 51c1dfc had also failed on slew (24 pins at
0.38 ns against 0.32 ns), which the repair margin of 20% in ``flow/config.mk``
cleared for run 017.

IR drop at the index SRAMs
--------------------------

The two small index SRAMs stand under the die's north edge, and neither had an
M7 strap over it (the M7 pitch is 17.28 um against a 14.6 um macro). Their
current left the M4 pins over M5 straps into the M6 mesh and then ran sideways
on M6 to the nearest M7 strap. A grid analysis of the floorplan with the
SRAMs' own power (4.5 mW for each index SRAM, 7.0 mW for each buffer SRAM, no
standard cells) gave the same spot at 3.87%. We tried the straps one layer at
a time on that floorplan:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop, SRAM power alone
   * - as run 017
     - 3.87%
   * - M5 straps over SRAMs at 0.72 um instead of 2.16 um
     - 3.17%
   * - M7 at 8.64 um over the whole core
     - 2.34%
   * - SRAM grid adds M6 at 4.32 um and M7 at 8.64 um
     - 1.38%
   * - SRAM grid adds M6 at 2.16 um and M7 at 4.32 um
     - 0.90%

We kept the fourth row, which adds only straps over the SRAMs and their halo
and leaves the routing elsewhere as it was. In run 018 the command passed IR
at both rails.

Slew on the scan_en tree
------------------------

Run 018 then failed slew, on 14 pins behind one INVx1 that drove 13
inverters of the scan_en buffer tree:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 14 pins over; worst rebuffer1638/A 0.3431 ns (at most 0.32)

``scan_en`` is held by case analysis in both modes (0 in ``func``, 1 in
``shift``). The router's timer gives a constant net no slew (31 ps on that pin
with the case in force, 343 ps with it lifted, on the command's own
parasitics), so every repair passed the tree by and timing repair sized it
down freely. The clock-tree stage now lifts the constant, repairs the design
for slew with the same 20% margin, and marks the 779 buffers and inverters of
the tree as not to be touched, so the global-route repairs keep them. Run 019
repaired the tree before the last timing repair, which sized it back down
(0.334 ns), and run 020 has the order above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
     - Run 019
     - Run 020
   * - IR drop, VDD
     - 4.47%
     - passed
     - passed
     - 2.10%
   * - Pins over the slew limit (slow corner)
     - 0
     - 14 (0.343 ns)
     - 14 (0.334 ns)
     - 0
   * - Setup WNS, all corners (ps)
     - +39.6
     - +31.6
     - +35.0
     - +31.2
   * - Hold WNS, all corners (ps)
     - +6.8
     - +9.7
     - +0.8
     - +5.5

Whole sign-off of run 020
-------------------------

The command ran whole on run 020's layout at commit 39ffe39, whose bench
carries the checks added for the surviving mutants of run 017. It ended
SIGNOFF OPEN, with 26 checks passed and the receive goal open:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed        drop/VDD 2.0967 %, 14.7 mV at receive.buffer.index_memory.macro
   PASS  electrical   13 of 13 items passed
   PASS  mutants      2 of 2 items passed        all 90 % (27 of 30), control 75 % (15 of 20)
   PASS  coverage     3 of 3 items passed        lines 96.847 %, branches 94.99 %
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  goals        bench_rx_link_pct 94.47 (at least 99), listed as open
   SIGNOFF OPEN pcie_dll (not signed off): 26 passed; open: goals

Setup is worst on ``ltssm.link_l0`` to ``transmit.dllp_builder.dllp_data[51]``
(+31.2 ps, slow corner) and hold on ``tl_rx_fc_nph`` to its port register
(+5.5 ps, fast corner). Utilization is 53.4% (11,136 um2 of cells and 5,793 um2
of SRAM over 31,951 um2 of core), so the outline stands as run 009 derived it.
Worst setup paths by class at the slow corner, from the project's report on
the router's extraction:

.. code-block:: text

   transmit        22.4  lanes.tx_write_control.tx_fifo_free[3] -> transmit.dllp_builder.dllp_data[51]
   receive         27.4  lanes.deskew.rx_beat_data[4] -> receive.deframer.seg_end_kind[1]
   transmit_link   31.8  lanes.tx_write_control.tx_fifo_free[2] -> transmit_link.u_credits.nt_credit_ok
   ltssm           68.8  ltssm.state[1] -> ltssm.tx_block_tlps
   lanes           83.1  lanes.deskew.write_pointer_sync.q[5] -> lanes.deskew.overrun
   sram_write      95.5  transmit_link.u_replay.replay_pending -> transmit_link.u_buffer.index_sram.macro/addr_in[5]
   input          143.5  tl_rx_ready -> receive.buffer.tl_rx_data[17]
   sram_read      249.6  transmit_link.u_buffer.index_sram.macro/rd_out[20] -> transmit_link.u_replay.start_row_next[7]
   registers      280.0  receive.dl_init.state[1] -> registers.reg_fc_init_nph[4]   (clk_cfg)
   pclk           127.6  lanes.lane[0].column.mode_130 -> lanes.lane[0].column.tx.pipe_tx_data[5]

The project's own checks on run 020:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-sim``)
     - SCAN PASS, 16 chains of 124 to 1,077 flops
   * - reset check (``make reset-sim``)
     - RTL passes; the final netlist leaves ``scan_out[0]`` unknown, open
   * - target check (``make check-targets``)
     - insertion 297.6, 282.9, 247.6 ps; skew 19.5, 7.5, 15.9 ps; hold
       buffers 4.45%; SLVT 2.81%; two SRAM offsets at -83.5 and -83.2 ps
       against -100 +/- 15 ps, open

The receive figure, the two SRAM offsets and the reset check's scan output
stand in ``signoff/pending``.

After run 021 the layout was rebuilt at commit 242f377, whose flow equals run
020's, and came out the same (routed WNS +22.4 ps on the flow's own figure, as
before). The command ran whole on it once more, with the bench's header-credit
and DW 3 token checks added, and ended SIGNOFF OPEN with the same figures.
Only the mutants changed, to 93.3% (28 of 30) and 80% (16 of 20). The own
checks gave the same results. The lock check was not applicable in the
worktree that ran the command, since the locked limits lie beside the main
checkout only; CI runs it.

Scan chain ends (run 021)
-------------------------

The reset check on run 020's netlist left ``scan_out[0]`` unknown, because
chain 0 covers a stretch of TX FIFO storage and ends on a storage flop. Run 021
stitched each chain to end on a flop with a synchronous reset, borrowing one
from a neighbouring chain where a chain had none (a first version at commit
71d7fd5 looked only within the chain and found none in chain 0). Chain 0 then
ended on a
deframer counter, but chain 4 ended on an SRAM read register of the replay
buffer, whose D input is the SRAM's unknown output after reset:

.. code-block:: text

   Scan chain 4 (clk_core): 1077 flops, ending on transmit_link.u_buffer.g_bank\[1\].data_q\[81\]$_SDFF_PP0_
   scan_out[4] is unknown after reset
   RESET FAIL: 1 unknown control outputs

A reset alone does not make a flop's value known once the reset ends, so the
choice of chain ends needs the flops whose inputs are known after reset, which
the netlist names do not tell. The stitching went back to run 020's, and the
check stays open. Run 021 was not signed off.

Gated scan outputs (run 022)
----------------------------

Run 022 leaves the chain order as it was and changes the ports instead. The
stitching puts an AND2 of the chain's last QN and ``scan_en`` at each
``scan_out`` pin, behind a port buffer, so the port is 0 whenever ``scan_en``
is low, whichever flop ends the chain. The floorplan check now follows each
chain through that gate and fails a scan output that is not gated. The
project's checks on the rebuilt layout, against the same flow without the
gates (commit c863c71):

.. list-table::
   :header-rows: 1

   * - Check
     - Without the gates
     - Run 022
   * - reset check, final netlist
     - ``scan_out[0] is unknown after reset``
     - RESET PASS
   * - scan shift
     - SCAN PASS, 16 chains
     - SCAN PASS, 16 chains of 124 to 1,077 flops
   * - equivalence of the placed netlist
     - not run here
     - EQUIVALENT
   * - placed-design check
     - not run here
     - 0 failures in both modes
   * - floorplan check, with the gate test
     - ``scan_out[0]`` to ``[15]`` not gated
     - 0 failures
   * - early run on the placed DEF
     - not run here
     - SIGNOFF PARTIAL, 5 of 5 checks passed
   * - sign-off ``electrical``
     - 13 of 13 (run 020)
     - 13 of 13
   * - flow setup / hold WNS, slow corner (ps)
     - +22.4 / +5.0
     - +30.2 / +4.4
   * - SRAM clock offsets, slow corner (ps)
     - -83.2 to -106.8, two outside -100 +/- 15
     - -95.5 to -107.4, all inside

The offsets moved only because the tree was built again on a slightly
different placement, and the clock-tree stage is unchanged, so the target
check's pending row stays until that stage aims the transmit-buffer SRAMs
reliably. The whole sign-off was not run on this layout. Only ``electrical``,
the early run and the fault runs were.
