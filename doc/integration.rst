Integration notes
=================

``pcie_dll`` is handed to chip integration as a hard block: the PCI Express
Gen5 x4 data-link layer and LTSSM, about 70,300 placed cells and ten SRAMs in
one flat strip. The chip places it between the PHY, which abuts its south
edge, and the transaction layer to the north. This page says what the chip
must give the block, what the block gives back, and how the views that carry
it are built. The ports and registers are specified in pcie_dll interface.

Every figure here comes from run 020, whose layout sources are those of
commit f492910 and are unchanged since commit 7051eb1 (runs/index.rst), unless
it names another run. The views were written from that layout by ``make
views``. Figures that involve an SRAM rest on the typical-only SRAM views,
derated by 10%, and are estimates.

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
187.1 um on the south edge.

Clocks
------

The block builds its own trees from its three clock pins. The chip's tree must
be balanced to the block's insertion delay, which the Liberty views carry as
clock-tree path arcs on each clock pin, just as it would be for an SRAM.

.. list-table:: Clock trees of run 020, from the routed tree (doc/skew_table.rst) and the views
   :header-rows: 1

   * - Clock
     - Insertion, slow (ps)
     - Insertion, fast (ps)
     - Skew, slow (ps)
     - View's tree arcs, slow (ps)
     - View's tree arcs, fast (ps)
   * - ``clk_core``
     - 297.6
     - 165.6
     - 19.5
     - 148.3 to 277.2
     - 82.1 to 157.8
   * - ``clk_cfg``
     - 282.9
     - 153.7
     - 7.5
     - 261.9 to 285.8
     - 135.9 to 153.9
   * - ``pclk``
     - 247.6
     - 134.3
     - 15.9
     - 208.9 to 237.8
     - 108.6 to 130.6

Insertion is the latest arrival at a register, counted from the clock pin,
with the block's 5% derate. The view's arcs give the earliest and latest sink
at a clock-pin slew of 0 ps, before the chip applies its own derate.

The ten SRAM clock pins hang on a branch of their own that leaves the
``clk_core`` root at the pin, and they are clocked about 100 ps ahead of the
registers. That branch is the earliest sink, so it sets the view's lower
``clk_core`` arc (148.3 ps at the slow corner). On the routed tree the SRAMs
sit 83.2 to 106.8 ps ahead of the registers at the slow corner and 45.2 to
61.0 ps ahead at the fast corner. doc/skew_table.rst lists each SRAM against
the skew table.

``pclk`` comes from the PHY and is asynchronous to the other two clocks. Every
crossing passes a synchronizer or a Gray-coded pointer.

``clk_cfg`` is ``clk_core`` divided by two in the chip's clock generator, and
every path between the two is timed as a single-cycle path of 941 ps with no
synchronizer. The block balances its ``clk_cfg`` tree to ``clk_core``, so the
chip must deliver each rising edge of ``clk_cfg`` together with a rising edge
of ``clk_core`` at the block's pins. We measured the slack of those paths at
the pins, without the clock uncertainty, on run 020's views (``make
check-views``):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup slack, slow (ps)
     - Hold slack, slow (ps)
     - Setup slack, fast (ps)
     - Hold slack, fast (ps)
   * - ``clk_core`` to ``clk_cfg``
     - 337.4
     - 62.2
     - 628.8
     - 34.8
   * - ``clk_cfg`` to ``clk_core``
     - 85.5
     - 120.3
     - 539.8
     - 46.5

A ``clk_cfg`` edge that arrives late eats the hold slack of the paths from
``clk_core`` and the setup slack of the paths into it, and one that arrives
early does the opposite. The constraints already keep 8 ps of hold and 30 ps
of setup uncertainty for jitter, so the clock generator must place each
``clk_cfg`` edge no more than 26 ps after (34.8 - 8) and no more than 38 ps
before (46.5 - 8) its ``clk_core`` edge at the pins, at every corner.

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
425 ps after the port registers see the edge, which is about 290 ps after the
edge at ``clk_core``, so 715 ps after the pin's edge. The view asks for it
941 - 51 - 30 = 860 ps after that edge at the latest (setup 51.2 ps, uncertainty
30 ps), which leaves 145 ps. The worst figures of each interface in the views
of run 020, with the chip's 5% derate applied to the output arcs:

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
     - 12.6
     - 177.3
     - 500.4
     - 338.1
   * - PIPE
     - fast
     - -14.0
     - 92.7
     - 248.3
     - 172.4
   * - TLP streams
     - slow
     - 51.2
     - 210.5
     - 624.2
     - 390.6
   * - TLP streams
     - fast
     - 25.4
     - 124.2
     - 326.0
     - 211.1
   * - AXI4-Lite
     - slow
     - 235.7
     - 178.5
     - 611.4
     - 397.4
   * - AXI4-Lite
     - fast
     - 109.4
     - 96.6
     - 337.5
     - 207.2

The hold times look large because they include the block's insertion delay.
A chip register clocked from a tree balanced to the block's meets them with
its own clock-to-output. The worst pins are ``pipe_rx_status[9]``,
``tl_rx_ready`` and ``cfg_wvalid`` for setup, ``pipe_rx_data[98]``,
``tl_rx_fc_nph`` and ``cfg_wdata[8]`` for hold at the slow corner, and
``pipe_rx_polarity[3]``, ``tl_rx_valid`` and ``cfg_rdata[19]`` for the late
clock-to-output.

The ready inputs of a stream (``tl_rx_ready``, ``cfg_bready``,
``cfg_rready``) pass one gate and a multiplexer before their output
registers, and the AXI4-Lite inputs pass their channel's handshake before
their registers. Both show as longer setup times, not as combinational arcs.

Resets
------

Each domain has an active-low reset that may be asserted and released
asynchronously and alone. Inside, it passes a two-flop synchronizer in its own
domain and one more register in each region, and is then used as a
synchronous reset. A reset must be held for at least four cycles of its clock.
``rst_core_n`` must also last two ``pclk`` cycles at the slowest rate (32 ns),
because the ``pclk`` half of the PIPE control sees it through a synchronizer
of its own. The reset pins are timed to their synchronizers within one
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
     - PIPE input and output registers reset, transmitters in electrical idle,
       lane FIFOs emptied.
     - The PIPE control takes the core's request again and waits for
       ``pipe_phy_status`` where the rate or power state differs from its
       reset value. The core sees the lanes drop out, so a link in L0 goes to
       Recovery and trains again.
   * - ``rst_cfg_n``
     - ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` low. The LTSSM and
       data link carry on.
     - The three ready outputs stay low in the first cycle after the reset.
       The registers hold their reset values, which take effect where the
       specification reads each setting.

No port accepts a transfer while the logic behind it is in reset. Apart from
the AXI4-Lite readies, every port behaves in the first cycle after its reset
as in any later cycle.

Power
-----

The block draws 81.9 mW in the bench's workload (sign-off of run 020,
runs/signoff.csv), with 4 mW for each 256x64 SRAM and 1.5 mW for each 64x28
SRAM. Its grid has M1 and M2 rails, an M5 and M6 mesh, M7 straps with extra
M6 and M7 straps over each SRAM, and the supply pins on top: seven M8 straps
and 22 M9 straps for each of ``VDD`` and ``VSS``, all 1.6 um wide.

The static drop inside the block is 2.10% of VDD (14.7 mV) and 1.91% on VSS,
worst at the receive index SRAM, in the sign-off of run 020's layout at commit
242f377. That run holds every M8 and M9 strap at the supply, so the chip must
connect to all of them. The two drops add, and the 3% limit is shared. The
chip grid therefore keeps its own drop to the block's straps within 0.90% of
VDD (6.3 mV) on ``VDD`` and 1.09% (7.6 mV) on ``VSS``.

Test
----

Every flop is a scan flop on one of 16 chains, each within one clock domain.
The lengths below are traced from ``scan_in`` to ``scan_out`` through the
routed database of run 020 (the chain trace of scripts/check_floorplan.tcl).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0, 2, 5, 7
     - ``clk_core``
     - 1,076
   * - 1, 3, 4, 6, 8, 9
     - ``clk_core``
     - 1,077
   * - 10 to 13
     - ``pclk``
     - 798
   * - 14, 15
     - ``clk_cfg``
     - 124

In shift all three clocks run at 100 MHz with ``scan_en`` high, which also
holds every clock gate open. The scan ports are timed against their chain's
clock with 4 ns outside the block. Every scan flop has only an inverting
output, so a chain inverts once per flop. The chains of 1,077 flops give the
shifted pattern back inverted, and the others give it back as it went in, as
the scan shift simulation (``make scan-sim``) checks on every chain.

Each ``scan_out`` is the last flop of its chain gated by ``scan_en``, so
while ``scan_en`` is low every scan output is held at 0. The chip sees a
known level on these pins after reset and no functional toggling.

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
  worst setup slack in ``func`` at the slow corner is 22.4 ps on them against
  31.2 ps in the sign-off of run 020, while the worst hold slack at the fast
  corner is 5.5 ps on both.

The standalone SDC files are written by scripts/write_mode_sdc.tcl after
``constraints/<mode>.sdc`` has been read on the routed block with both
corners loaded. Every port delay and every ``-reference_pin`` that the
sign-off command's helper resolves (the register nearest the mean clock
arrival at both corners) stands in them as a plain value and pin name, so
they read without that helper. Their second line records the worst setup and
hold slack that the source constraints give the routed block at each corner,
and ``make check-views`` reads each file without the helper and holds it to
those slacks within 0.01 ps. We also read both once in OpenROAD on run 020's
views. Their reference pins name registers inside the block, so they serve
flat timing of the block and not the chip's own SDC. ``constraints/`` stays
the source, and the comments that give each exception's reason are only
there.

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
- 1 ps covers rounding and the timer's numerics. Inputs with a wire under
  0.1 ps matched within 0.05 ps, and outputs within 0.72 ps, mostly with the
  view on the pessimistic side.

.. list-table:: ``make check-views`` on run 020 (120 comparisons at each corner)
   :header-rows: 1

   * - Corner
     - Largest difference (ps)
     - Largest share of the allowance
   * - slow
     - 3.71 (setup, ``tl_tx_sop``, 19.5 ps wire)
     - 72% (late clock-to-output, ``tl_rx_sop``: 0.72 of 1.00 ps)
   * - fast
     - 2.06 (setup, ``cfg_awaddr[4]``)
     - 46% (late clock-to-output, ``tl_rx_valid``: 0.46 of 1.00 ps)

The check was seen to fail on a fast view made from the slow corner, as a
session with both corners loaded would write it: the planted fault
``fast_view_slow_corner`` in signoff/pcie_dll.toml.

Known limitations
-----------------

- The design is not signed off. The sign-off of run 020 at commit 242f377
  ended SIGNOFF OPEN with ``bench_rx_link_pct`` at 94.47 against 99: the
  partner waits on posted data credits in 3.1% of its slots.
- Two transmit-buffer SRAM clocks arrive 83.5 and 83.2 ps early against the
  table's 100 +/- 15 ps at the slow corner. Timing passes at every corner with
  them (setup +31.2 ps, hold +5.5 ps in that sign-off).
- ``scan_out[0]`` is unknown after reset in the final netlist (see Test).
- The deskew FIFOs (depth 6) absorb about 2 ns of lane-to-lane skew at
  32 GT/s, which bounds the skew that the PHY and the package may add.
- The ``cfg_*`` inputs reach logic ahead of their port register (see Port
  budgets), and disabling the link sends no EIOS first.
- The NAK-to-replay limit of 13 core cycles is measured only at 32 GT/s (12
  cycles in the bench).
- The SRAM timing and power views are typical only, so every figure through an
  SRAM is an estimate.
- The block has 70,341 placed cells, 47% above the planned 48,000.
- The view check compares a few pins of each interface, and allows an
  input's own wire delay, up to 20.9 ps in all at ``tl_tx_sop``. A smaller
  error of the view on such a pin would pass.
