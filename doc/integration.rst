Integration notes
=================

``pcie_dll`` is handed to chip integration as a hard block: the PCI Express
Gen5 x4 data-link layer and LTSSM, about 71,700 standard cells and ten SRAMs
in one flat strip. The chip places it between the PHY, which abuts its south
edge, and the transaction layer to the north. This page says what the chip
must give the block, what the block gives back, and how the views that carry
it are built. The ports and registers are specified in pcie_dll interface.

Every figure here comes from run 033, built from the layout sources of commit
4b47dc8, or from the sign-off of run 033, unless it names another run. Run 033
was built at commit b775844 and again from a clean checkout at commit e15d43f
with the same result, and the sign-off figures are those of the whole run at
e15d43f. Run 034, the sign-off of release 1.0 at commit b93f240, rebuilt the
same database byte for byte and gave every figure again. The views were written from that layout by
``make views``. Figures that involve an SRAM rest on the typical-only SRAM
views, derated by 10%, and are estimates.

Releases 2.0 to 2.3
-------------------

Release 2.0 is the deep-deskew derivative: release 1.1 with lane FIFOs of 12
entries, which absorb 8 words (8 ns) of lane-to-lane skew at 32 GT/s and 10
words at the lower rates, on a new outline with spare cells (pcie_dll
specification, section Derivative: deeper deskew). It is a new hard block,
not an ECO of release 1.1, and the chip takes new views for it. Release 2.1
mends fourteen RTL defects of release 2.0, release 2.2 four more of release
2.1 and release 2.3 two more of release 2.2 (pcie_dll specification and
interface state the behaviour). Each was laid out again on the same outline,
so the chip takes release 2.3's views in place of the earlier ones.
Of what the chip sees, the resets and the PIPE handshake change. ``rst_core_n``
puts the transmitters in electrical idle before the PIPE rate and power-down
return to their reset values, and must be released no earlier than
``rst_pclk_n`` when both are asserted. After ``rst_pclk_n`` alone a request
that the PHY has not answered stays on the pins, an answer given inside the
reset still counts, and the LTSSM carries on in its state, going to Recovery
only from L0. Every change of the rate or the power-down, the ones that a
reset makes included, waits for the PHY's answer, one rising
``pipe_phy_status`` on each lane, and the transmitters stay in electrical
idle until the PHY has answered (pcie_dll interface, Clocks and resets). The
PHY must answer every such change once, and must take a rate change at the
same ``pclk`` edge as a change from P0 to P1, as PIPE allows. The block makes
one at the entry into Detect.Quiet above 2.5 GT/s and when a reset returns the
controls from L0, and takes the one answer as the end of both. Out of P1 it
changes the rate first and the power-down after the PHY has answered it. The rest of this page describes releases
1.0 and 1.1; for release 2.3 these points change, with figures from its
routed layout (run 047, ``make signoff-2.3`` from a clean checkout at commit
02ded00, whose database gave the same views as the one they were written
from at commit 24df193):

- Outline. The block is 393.66 x 87.48 um (was 385.128 x 85.59), with its core
  inset 1.08 um on every side, so the chip's slot grows by 8.53 um along the
  strip and 1.89 um across it. Pin edges, layers, groups and lane order are
  unchanged, but every pin moves with the larger die: ``clk_core`` sits at
  202.476 um on the north edge (was 198.252). The pins' places along their
  edges follow the placement, so release 2.3's differ from release 2.2's:
  the ``cfg_*`` group sits at 65.292 to 75.468 um on the east edge (was
  37.644 to 47.820 in release 2.2), ``pclk`` at 189.420 um on the south edge
  (was 202.476), with ``rst_pclk_n`` and the PIPE control pins beside it, and
  the ``tl_tx_fc_*`` outputs at 210.924 to 216.588 um on the north edge (4.416
  um west of release 2.2's). The scan pins on the west edge moved by 2.4 um,
  and every other pin by 1.152 um or less. The
  abstract is ``views/deep/pcie_dll.lef`` and the pin table
  doc/pins_deep.rst, both written by ``make deep-views`` and held equal to
  the rebuild by the sign-off command's ``rebuilt`` check.
- Timing views. ``views/deep/pcie_dll_slow.lib`` and
  ``views/deep/pcie_dll_fast.lib``, each written in a session with only its
  corner loaded. Port budgets, clocks and modes are those of release 1.x.
- Clock trees. Insertion is 306.3 ps for ``clk_core``, 283.9 ps for
  ``clk_cfg`` and 284.4 ps for ``pclk`` at the slow corner (167.9, 142.9 and
  154.1 ps at the fast corner), with 26.1, 12.2 and 13.8 ps of skew (21.2,
  7.1 and 11.2 ps fast). The ten SRAM clocks keep their -100 ps row in the
  derivative's own skew table (flow/deep_skew_table.tcl), matched on the
  routed tree within 6.1 ps (doc/skew_table_deep.rst). The chip's tree must
  be balanced to the new views' arcs.
- PHY. The block absorbs 8 words at 32 GT/s in all, of which the base
  specification's 5 ns and two words of SKP changes take 7, so the PHY's own
  fixed skew between its lanes must stay within 1 ns (pcie_dll interface,
  PIPE receive). Beyond the absorbed skew the block sends the link to
  Recovery and never passes wrong data.
- Software. ``STATUS[19:16]`` reads 12, the lane FIFO depth, and 0 in releases
  1.0 and 1.1, so software and the chip database can tell the releases apart.
  Beyond the absorbed skew, ``ERR_RECEIVER`` counts and the link retrains.
- Spare cells. 27 groups of 14 spare cells with their own tie-low cells are
  spread over the core in proportion to its logic, all named ``spare_*``.
  A later functional change can use them in metal alone. Spare flops are
  ``SDFHx1``, off the scan chains with every input tied low.
- Views and databases. The routed database, DEF, GDS, netlists, SPEF and the
  plain SDC of each mode are built by ``make deep-views`` in
  ``build/deep/views`` under release 1.x's names.

Release 1.2
-----------

Release 1.2 replaces releases 1.0 and 1.1 on the same outline. It is release
1.1 with the RTL mends of releases 2.1 to 2.3 and the two Recovery requests of
release 2.0, and keeps release 1.x's lane FIFO depth, so it absorbs the skew
of releases 1.0 and 1.1 (2 words at 32 GT/s, pcie_dll interface, PIPE
receive). A seek of the deskew in L0 counts in ``ERR_RECEIVER`` and sends the
LTSSM to Recovery, as in release 2.3. It was laid out again with
release 1.0's scripts and settings and has no spare cells. The resets and the
PIPE handshake behave as in release 2.3, and the PHY must answer each change
of the rate or the power-down as section Releases 2.0 to 2.3 describes.
``STATUS[19:16]`` reads 0, as in releases 1.0 and 1.1. The chip takes release
1.2's views in place of release 1.1's. Its figures come from its routed layout
(SHA-1 of ``6_final.odb`` da06e50f, built in the working tree from the
sources of commit 73fe891), and these points differ from release 1.0:

- Pins. Edges, layers, groups and lane order are unchanged, and 45 of the 70
  port groups sit where they do in release 1.0. The pins' places along their
  edges follow the placement, so the others move by up to 7.872 um: the
  ``tl_tx_*`` inputs and ``tl_tx_ready`` lie 7.872 um further east on the
  north edge (``tl_tx_data`` from 349.644 um), ``pclk``, ``rst_pclk_n`` and
  the PIPE control pins 2.592 um further west on the south edge (``pclk`` at
  185.196 um), and the scan pins 2.112 um further south on the west edge.
  ``clk_core`` stays at 198.252 um. The abstract is ``views/r12/pcie_dll.lef``
  and the pin table doc/pins_r12.rst, both written by ``make r12-views`` and
  held equal to the rebuild by the sign-off command's ``rebuilt`` check.
- Timing views. ``views/r12/pcie_dll_slow.lib`` and
  ``views/r12/pcie_dll_fast.lib``, each written in a session with only its
  corner loaded. Port budgets, clocks and modes are unchanged.
- Clock trees. Insertion is 304.1 ps for ``clk_core``, 294.3 ps for
  ``clk_cfg`` and 240.3 ps for ``pclk`` at the slow corner (164.0, 150.6 and
  129.6 ps at the fast corner), with 25.9, 11.3 and 15.8 ps of skew. The ten
  SRAM clocks lie at -97.5 to -102.0 ps against the -100 ps of the skew table
  (flow/skew_table.tcl, doc/skew_table_r12.rst). The chip's tree must be
  balanced to the new views' arcs.
- Size. 75,178 standard cells, 55.0% of the core with the SRAMs (release 1.0:
  71,721 cells and 53.9%).
- Views and databases. The routed database, DEF, GDS, netlists, SPEF and the
  plain SDC of each mode are built by ``make r12-views`` in
  ``build/r12/views`` under release 1.0's names.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which changes how receive credits
are counted after a link down (pcie_dll interface, receive credits). The
transaction layer must now return the credits of every TLP that has started
on ``tl_rx``, also across a link down, and free such TLPs without waiting for
the link, because DL_Init waits until none is owed. Everything else on this
page holds for both releases unless it says otherwise. Its figures are
release 1.0's (run 033), and the ECO's differences are these, from the ECO's
views and checks:

- Outline, pins and the abstract are unchanged. The sign-off configuration of
  the ECO holds ``views/pcie_dll.lef`` and ``doc/pins.rst`` equal to the views
  rebuilt from the ECO's database.
- The Liberty views of release 1.1 are ``views/eco1/pcie_dll_slow.lib`` and
  ``views/eco1/pcie_dll_fast.lib``. The 55 new flops hang on the nearest leaf
  buffers of the ``clk_core`` tree, two a leaf, and the views' clock-tree arcs
  move by less than 1 ps (the latest ``clk_core`` arc by 0.1 ps at the slow
  corner and 0.9 ps at the fast one).
- ``clk_core`` insertion is 294.3 ps and its skew 22.1 ps at the slow corner
  (``make eco-check-targets`` at commit 9c3f252), against 294.2 and 22.0 ps in
  release 1.0. The ten SRAM clocks lie at -97.2 to -104.8 ps, within 15 ps of
  the skew table.
- Scan chains 6 and 8 are 13 and 42 flops longer (1,116 and 1,145 flops), and
  the chains hold 14,521 flops in all. A shift still comes out inverted
  exactly when a chain's length is odd.

Outline and pins
----------------

The block is 385.128 x 85.590 um, with its core inset 1.08 um on every side.
Signal pins sit on M5 along the north and south edges and on M4 along the east
and west edges. Signals route on M1 to M7 inside the block. M8 and M9 carry
only the supply straps, which are the block's supply pins.

The table below is written from the routed database by ``make views``, and
``make check-views`` holds the abstract's pins to the same database. Positions
are the centres of the first and last pin, counted from the west end of the
north and south edges and from the south end of the east and west edges.

.. include:: pins.rst

PIPE lanes 0 to 3 lie from west to east in the PHY's order, so each bus above
spans all four lane columns. The clock and reset pins sit near the middle of
their edges, ``clk_core`` at 198.3 um on the north edge and ``pclk`` at
187.8 um on the south edge.

Clocks
------

The block builds its own trees from its three clock pins. The chip's tree must
be balanced to the block's insertion delay, which the Liberty views carry as
clock-tree path arcs on each clock pin.

.. list-table:: Clock trees of run 033, from the routed tree and the views
   :header-rows: 1

   * - Clock
     - Insertion, slow (ps)
     - Insertion, fast (ps)
     - Skew, slow (ps)
     - View's tree arcs, slow (ps)
     - View's tree arcs, fast (ps)
   * - ``clk_core``
     - 294.2
     - 163.2
     - 22.0
     - 148.1 to 276.3
     - 81.8 to 156.9
   * - ``clk_cfg``
     - 257.5
     - 128.9
     - 9.8
     - 237.4 to 257.3
     - 117.2 to 129.2
   * - ``pclk``
     - 239.7
     - 132.1
     - 11.3
     - 199.9 to 226.5
     - 109.0 to 126.3

Insertion is the latest arrival at a register, counted from the clock pin,
where each arrival is the mean of its early and late figure with the block's
5% derate. The view's arcs give the earliest and latest sink
at a clock-pin slew of 0 ps, before the chip applies its own derate.

The ten SRAM clock pins hang on a branch of their own that leaves the
``clk_core`` root at the pin, and they are clocked about 100 ps ahead of the
registers. After routing, a clock ECO matches each SRAM clock pin to the skew
table on the routed block's own extraction. It can take a delay cell out of
the pin's branch or add one, and then sizes the buffer that drives the pin. In
run 033 it resized the buffers of the four receive-buffer SRAMs, which sat
4.8 to 7.9 ps earlier than the table. On the routed tree the SRAMs sit 97.0 to
104.5 ps ahead of the registers at the slow corner and 56.3 to 59.5 ps ahead
at the fast corner, every one within 15 ps of the table. Clock skew table
against the routed tree, a page generated by ``make skew-table``, lists each
SRAM against the skew table and gives the insertion delays above.

The SRAMs are not the earliest ``clk_core`` sinks. The clock gates of the
transmit replay outputs, of the transmit buffer banks and of a receive buffer
spill path come first, at about 148 ps at the slow corner, and they set the
view's lower ``clk_core`` arc (148.1 ps). The SRAM clock pins follow at 173 to
180 ps. We read these early arrivals from the views of run 033 with the
derates set to 1.

``pclk`` comes from the PHY and is asynchronous to the other two clocks. Every
crossing passes a synchronizer or a Gray-coded pointer.

``clk_cfg`` is ``clk_core`` divided by two in the chip's clock generator, and
every path between the two is timed as a single-cycle path of 941 ps with no
synchronizer. The clock-tree stage delays the ``clk_cfg`` root until the mean
arrival at its registers lies within 10 ps of that of ``clk_core`` (9.7 ps in
run 033), so the chip must deliver each rising edge of ``clk_cfg`` together
with a rising edge of ``clk_core`` at the block's pins. We measured the slack
of those paths at the pins, without the clock uncertainty, on run 033's views
(``make check-views``):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup slack, slow (ps)
     - Hold slack, slow (ps)
     - Setup slack, fast (ps)
     - Hold slack, fast (ps)
   * - ``clk_core`` to ``clk_cfg``
     - 354.8
     - 98.7
     - 615.7
     - 63.8
   * - ``clk_cfg`` to ``clk_core``
     - 153.8
     - 131.4
     - 568.9
     - 41.8

A ``clk_cfg`` edge that arrives late eats the hold slack of the paths from
``clk_core`` and the setup slack of the paths into it, and one that arrives
early does the opposite. The constraints already keep 8 ps of hold and 30 ps
of setup uncertainty for jitter, so the clock generator must place each
``clk_cfg`` edge no more than 55 ps after (63.8 - 8) and no more than 33 ps
before (41.8 - 8) its ``clk_core`` edge at the pins, at every corner. Both
bounds come from the hold slacks at the fast corner. The setup slacks leave
at least 123 ps (153.8 - 30) on either side.

Port budgets and the timing views
---------------------------------

Every port is registered at the edge, and the budgets count from the mean
clock arrival at the port registers, which carry no offset. The chip gets
400 ps of ``pclk`` for PIPE, 425 ps of ``clk_core`` for the TLP streams and
1,000 ps of ``clk_cfg`` for AXI4-Lite, for inputs and outputs alike. In
``shift`` every port has 40% of the 10 ns period. Sign-off holds the block to
them with its own constraints.

The Liberty views carry the budgets as the block's own figures, counted from
the clock pin: a setup and hold time at each input, and a clock-to-output at
each output. The budgets are met when the chip's side fits into what is left.
Take a TLP input at the slow corner. The budget lets the chip's data arrive
425 ps after the port registers see the edge, which is about 281 ps after the
edge at ``clk_core``, so 706 ps after the pin's edge. The view asks for it
941 - 105 - 30 = 806 ps after that edge at the latest (setup 104.9 ps at
``tl_rx_ready``, uncertainty 30 ps), which leaves 100 ps. The worst figures of
each interface in the views of run 033, with the chip's 5% derate applied to
the output arcs:

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock to output, late (ps)
     - Clock to output, early (ps)
   * - PIPE
     - slow
     - 19.0
     - 161.6
     - 502.2
     - 331.5
   * - PIPE
     - fast
     - -11.7
     - 92.2
     - 253.4
     - 171.5
   * - TLP streams
     - slow
     - 104.9
     - 201.5
     - 610.8
     - 372.5
   * - TLP streams
     - fast
     - 49.8
     - 119.5
     - 312.0
     - 198.3
   * - AXI4-Lite
     - slow
     - 121.5
     - 165.6
     - 631.4
     - 372.2
   * - AXI4-Lite
     - fast
     - 61.3
     - 82.5
     - 315.3
     - 180.4

The hold times look large because they include the block's insertion delay.
A chip register clocked from a tree balanced to the block's meets them with
its own clock-to-output. The worst pins are ``pipe_rx_status[9]``,
``tl_rx_ready`` and ``cfg_arvalid`` for setup, ``pipe_rx_sync_header[6]``,
``tl_rx_fc_ph`` and ``cfg_rready`` for hold at the slow corner, and
``pipe_rate[1]``, ``tl_rx_data[119]`` and ``cfg_rdata[15]`` for the late
clock-to-output at the slow corner.

The ready inputs of a stream (``tl_rx_ready``, ``cfg_bready``,
``cfg_rready``) pass one gate and a multiplexer before their output
registers, and the AXI4-Lite inputs pass their channel's handshake before
their registers. Both show as longer setup times, not as combinational arcs.

Resets
------

Each domain has an active-low reset that may be asserted and released
asynchronously and alone. Inside, it passes a two-flop synchronizer in its own
domain and one more register in each region, and is then used as a
synchronous reset. ``rst_cfg_n`` must be held for at least four ``clk_cfg``
cycles and ``rst_core_n`` for at least four ``clk_core`` cycles. ``rst_core_n``
must also last two ``pclk`` cycles at the slowest rate (32 ns), because the
``pclk`` half of the PIPE control sees it through a synchronizer of its own.
``rst_pclk_n`` must be held for at least five ``pclk`` cycles, and where
``rst_core_n`` is asserted with it, as at power-up, ``rst_core_n`` must not be
released before ``rst_pclk_n``. A shorter reset can leave registers unknown.
For example, with ``rst_core_n`` released after 32 ns at 2.5 GT/s while
``rst_pclk_n`` is still low, the PIPE control holds ``pipe_rate`` and
``pipe_power_down`` at their power-up values until the transmitters are idle,
and a four-state simulation of the netlist leaves ``pipe_power_down``
unknown. The reset pins are timed to their synchronizers within one
``clk_core`` period (941 ps), and the views carry that as a setup arc.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports during the reset
     - Ports after it
   * - ``rst_core_n``
     - ``tl_tx_ready`` and ``tl_rx_valid`` low, ``tl_link_up`` falls. The
       PIPE outputs return to their reset values while it lasts: rate 0
       (2.5 GT/s), ``pipe_power_down`` 2 (P1), transmitters in electrical
       idle, no detection, no polarity inversion. The register port carries on.
     - The LTSSM starts in Detect.Quiet and the data link in DL_Inactive, so
       ``tl_link_up`` and ``tl_tx_ready`` stay low until the link trains. Every
       TLP not yet delivered or acknowledged is lost.
   * - ``rst_pclk_n``
     - PIPE input registers reset, transmitters in electrical idle, lane FIFOs
       emptied, coefficients and polarity at their reset values. A request
       that waits for the PHY keeps the rate, power-down and detection on the
       pins. Otherwise the rate returns to 0 and the power-down to P1 once the
       transmitters are idle, and the PHY's answer is waited for.
     - The PIPE control takes the core's request again once no answer is
       due, and the transmitters stay in electrical idle until the PHY has
       answered every change. The core sees the lanes drop out, so a link in
       L0 goes to Recovery and trains again.
   * - ``rst_cfg_n``
     - ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` low. The LTSSM and
       data link carry on.
     - The three ready outputs stay low in the first cycle after the reset.
       The settings hold their reset values, which take effect where the
       specification reads each setting, and ``IRQ_STATUS`` is 0. The event
       counters keep counting.

No port accepts a transfer while the logic behind it is in reset. Apart from
the AXI4-Lite readies, every port behaves in the first cycle after its reset
as in any later cycle.

Power
-----

The block draws 81.7 mW in the bench's workload (the sign-off of run 033 at
commit e15d43f), and the sign-off's power table gives each of the ten SRAMs
about 3.0 mW. Its grid has M1 and M2 rails, an M5 and M6 mesh, M7 straps with
extra M6 and M7 straps over each SRAM, and the supply pins on top: seven M8
straps and 22 M9 straps for each of ``VDD`` and ``VSS``, all 1.6 um wide.

The static drop inside the block is 2.10% of VDD (14.7 mV) and 1.91% on VSS
(13.4 mV) in the sign-off of run 033. It is worst at the
receive index SRAM on ``VDD`` and at the transmit index SRAM on ``VSS``. That
run holds every M8 and M9 strap at the supply, so the chip must connect to all
of them. The two drops add, and the 3% limit is shared. The chip grid
therefore keeps its own drop to the block's straps within 0.90% of VDD
(6.3 mV) on ``VDD`` and 1.09% (7.6 mV) on ``VSS``.

Test
----

Every flop is a scan flop on one of 16 chains, each within one clock domain.
The lengths below are traced from ``scan_in`` to ``scan_out`` through the
routed database of run 033 (the chain trace of scripts/check_floorplan.tcl).
The chains hold all 14,466 scan flops, and the scan shift simulation counts
the same lengths.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0, 2, 5, 7
     - ``clk_core``
     - 1,102
   * - 1, 3, 4, 6, 8, 9
     - ``clk_core``
     - 1,103
   * - 10 to 13
     - ``pclk``
     - 798
   * - 14, 15
     - ``clk_cfg``
     - 124

In shift all three clocks run at 100 MHz with ``scan_en`` high, which also
holds every clock gate open. The scan ports are timed against their chain's
clock with 4 ns outside the block. Every scan flop has only an inverting
output, so a chain inverts once per flop. The chains of 1,103 flops give the
shifted pattern back inverted, and the others give it back as it went in, as
the scan shift simulation (``make scan-sim``) checks on every chain.

Each ``scan_out`` is the last flop of its chain gated by ``scan_en``, so
while ``scan_en`` is low every scan output is held at 0. The chip sees a
known level on these pins after reset and no functional toggling. The
four-state reset check (``make reset-sim``) finds every control output,
``scan_out`` included, known after reset in the RTL and in the final netlist
of run 033.

Views
-----

``make views`` writes every view into ``build/views`` from the final
database. Stages redo when the content of their inputs changes. The abstract,
the two Liberty views and the pin table are kept in the repository
(``views/`` and doc/pins.rst) by ``make update-views``, and the sign-off
command's ``rebuilt`` check holds them equal to the views just built.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How to read it
   * - ``pcie_dll.odb``, ``pcie_dll.def``
     - The routed database, and its DEF
     - The database only with the router. Other tools read the DEF with the
       kit's technology and cell LEFs and the two SRAM LEFs.
   * - ``pcie_dll.gds``
     - The merged layout
     - With the kit's layer map. The SRAMs are abstracts with no layout.
   * - ``pcie_dll.lef`` (``views/pcie_dll.lef``)
     - Abstract: outline, signal pins, ``VDD`` and ``VSS`` on the M8 and M9
       straps, obstructions over M1 to M7 on the whole die
     - After the kit's technology LEF. M8 and M9 above the block are free
       except for the straps.
   * - ``pcie_dll_slow.lib``, ``pcie_dll_fast.lib`` (``views/``)
     - Timing models of the functional mode at the slow corner (SS, 0.63 V,
       100 C) and the fast corner (FF, 0.77 V, 0 C), one cell ``pcie_dll``,
       times in ps
     - As any macro's Liberty, one file a corner.
   * - ``pcie_dll.v``, ``pcie_dll_pg.v``
     - The netlist without supply pins (and without tap, fill and decap
       cells), and with them (all cells)
     - The first for simulation and timing, the second for LVS.
   * - ``pcie_dll_slow.spef``, ``pcie_dll_fast.spef``
     - Parasitics of every net
     - With the netlist, by ``read_spef -path`` under the block's instance for
       flat timing of the chip.
   * - ``pcie_dll_func.sdc``, ``pcie_dll_shift.sdc``
     - The constraints of each mode as plain SDC
     - For flat timing of the block. See below.

The Liberty views are written by scripts/write_timing_view.tcl, one session
for each corner with only that corner's libraries loaded. With several corners
in one session the model writer gives the fast view the slow corner's
clock-to-output, which hides hold misses at the top. Each session extracts the corner's
parasitics, writes them as the SPEF above and reads them back, and then reads
``constraints/func.sdc`` without the driving cell of the clock pins, because
the model writer counts that cell's delay (about 25 ps on ASAP7) into every
arc. The chip's own tree drives those pins.

Some properties of the models matter when they are read:

- The setup and hold arcs include the block's 5% derate. The clock-to-output
  and clock-tree arcs carry none, because the chip's timing derates them as it
  does any cell's arcs.
- Clock uncertainty is left out. The chip adds its own.
- An output pin's capacitance is the block's own net behind it, and the
  output arcs are indexed by the total net capacitance, so a timer that adds
  the pin's capacitance to the chip's load (as OpenSTA does) reads them right.
- The writer leaves out exceptions with ``-to``. In these constraints those
  are the bounds and hold exclusions between ``pclk`` and the core clocks.
  Every port is registered in its own clock's domain, so no port arc depends
  on them.
- ASAP7 ships one set of extraction rules, so both SPEF files hold the same
  resistance and capacitance. They come from the router's own extraction,
  not the sign-off command's, and time the block a little differently: the
  worst setup slack in ``func`` at the slow corner is 47.6 ps on them against
  58.0 ps in the sign-off of run 033, and the worst hold
  slack at the fast corner is 5.4 ps on them against 4.1 ps.

The standalone SDC files are written by scripts/write_mode_sdc.tcl after
``constraints/<mode>.sdc`` has been read on the routed block with both
corners loaded. Every port delay and every ``-reference_pin`` that the
sign-off command's helper resolves (the register nearest the mean clock
arrival at both corners) stands in them as a plain value and pin name, so
they read without that helper. Their second line records the worst setup and
hold slack that the source constraints give the routed block at each corner,
and ``make check-views`` reads each file without the helper and holds it to
those slacks within 0.01 ps. The ``set_driving_cell`` lines name the buffer
without its library, so the files read in a session with the slow or the fast
libraries alone, as a chip-level run that times hold at the fast corner loads
them: the check reads each file three times, with both corners loaded and
with each alone, and compares the slacks of the corners loaded. Their reference pins name registers inside the
block, so they serve flat timing of the block and not the chip's own SDC.
``constraints/`` stays the source, and the comments that give each
exception's reason are only there.

View check
----------

``make check-views`` (scripts/check_views.tcl) times the routed block flat at
each corner, with the views' parasitics and constraints and without clock
uncertainty, and compares the Liberty view with it:

- at four to six inputs of each interface, setup and hold for a rising and a falling
  input, from the path that starts at the pin (without the outside driver's
  delay) and the capture clock's arrival, looked up at the pin's slew and the
  clock pin's slew;
- at four to six outputs of each interface, the late and the early clock-to-output,
  looked up at the clock pin's slew and the pin's load, with the constraints'
  derates applied.

It also reads the abstract back through the LEF reader and holds its size,
pins, directions, layers, edges and shapes to the database, the supplies to
M8 and M9, and the obstructions to M1 to M7, and it reads the plain SDC of
each mode (see Views). It passes or stands in signoff/pending under
``check_views`` in ``make signoff``.

The allowed difference has three parts.

- The view is characterized with an ideal ramp at an input pin and lumps the
  pin's net into the pin's capacitance, while the flat run drives that net
  from the constraints' driving cell. The two share every cell after the
  first, so they can differ only in the wire's delay and in the slew that it
  hands on, which stays within the wire's own delay. An input therefore gets
  the wire delay between the pin and the first cell, as the flat path shows
  it.
- The view's tables are read by linear interpolation. Its error at the point
  is estimated from three neighbouring entries of each index, as the distance
  product (x - a)(x - b) times the second divided difference, and added.
- 1 ps covers rounding and the timer's numerics. On run 033, inputs whose
  whole allowance is under 1.2 ps matched within 0.12 ps, and outputs within
  0.74 ps, mostly with the view on the pessimistic side.

.. list-table:: ``make check-views`` on run 033 (120 comparisons at each corner, no failure)
   :header-rows: 1

   * - Corner
     - Largest difference (ps)
     - Largest share of the allowance
   * - slow
     - 4.14 (setup, ``pipe_rx_data[127]``, 25.65 ps allowed)
     - 69% (late clock-to-output, ``cfg_bvalid``: 0.74 of 1.08 ps)
   * - fast
     - 1.73 (setup, ``pipe_rx_data[127]``, 25.02 ps allowed)
     - 44% (late clock-to-output, ``tl_rx_sop``: 0.46 of 1.04 ps)

The check was seen to fail on two planted faults of the sign-off
configuration: a fast view made from the slow corner, as a session with both
corners loaded would write it (``fast_view_slow_corner``), and an abstract
whose obstruction covers the M8 straps (``abstract_blocks_straps``).

Known limitations
-----------------

- The deskew FIFOs (depth 6) absorb about 2 ns of lane-to-lane skew at
  32 GT/s, against the 5 ns that the PCI Express Base Specification lets a
  receiver see there, so the PHY and the package must keep the lanes within
  2 ns (doc/plan.rst gives the figure at each rate).
- The Liberty views cover the functional mode only.
- The ``cfg_*`` inputs reach logic ahead of their port register (see Port
  budgets).
- The NAK-to-replay limit of 13 core cycles is measured only at 32 GT/s (12
  cycles in the bench).
- The SRAM timing and power views are typical only, so every figure through an
  SRAM is an estimate.
- The block has 71,721 standard cells without taps, fill and decaps, 49% above
  the planned 48,000.
- The view check compares a few pins of each interface, and allows an
  input's own wire delay, up to 26.3 ps in all at ``pipe_rx_data[127]``. A
  smaller error of the view on such a pin would pass.
