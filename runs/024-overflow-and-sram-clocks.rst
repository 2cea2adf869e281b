024: global route without overflow, and the SRAM clocks matched on the routed tree
==================================================================================

Runs 024 to 030 start from run 020's database and take the block back
through the floorplan. Runs 024 to 028 stopped at global route, runs 029 and
030 went on to GDS. Each changed only the layout scripts, at commit c863c71 with
the trial in the working tree, and run 030 is commit 4296206.

Where the overflow was
----------------------

Run 020 began detailed routing with 40 gcell edges one track over the
adjusted capacity:

.. code-block:: text

   [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 40 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (331.7, 42.2) (334.0, 44.5) um: 103% of what detailed routing can fill
   M6              501264        187454           37.40%             1 /  0 / 38

All of them were horizontal and 38 were on M6, in two columns a few microns
wide just inside the pin edges of the replay buffer's middle SRAMs (x = 289
to 293 um and 323 to 326 um, over the whole SRAM height). The SRAMs block M1
to M4, so M6 is the one horizontal layer above them, and its straps take a
further 7% of its tracks. We counted the global-route guides that cross the
middle of the second replay SRAM on M6: 336 nets, against roughly 400 tracks.
By their pins they were:

.. list-table::
   :header-rows: 1

   * - Nets crossing x = 297 um on M6
     - Count
   * - SRAM read and write pins to the select and write logic below the row
     - 100
   * - pins of bank 1 to cells in bank 0's channel, and channel to channel
     - 93
   * - ``tl_tx_fc_*`` outputs from the credit unit at the centre to their pins at x = 337 um
     - 31
   * - ``cfg_*`` nets from the register block at the centre to the east edge
     - 19
   * - others
     - 93

The floorplan paired a bank's two SRAMs across one channel. The read select
and the write data of a beat use the same half of both banks, so every bit had
one end in each channel and crossed two SRAMs. The transmit credits were in the
stream's pin group, which the pin placer put at the east end over bank 1, far
from the credit unit.

What we changed
---------------

* The SRAMs that face each other across a channel now hold the same 64-bit
  half of both banks (``flow/macros.tcl``), so the read select and the write
  registers of a half sit in one channel and only the banks' addresses cross
  an SRAM. The count of M6 nets crossing x = 297 um fell to 142.
* ``tl_tx_fc_*`` is a pin group of its own, which the placer puts at the west
  end of the transmit region next to the credit unit. The stream group may run
  to the die's east end, over the intake east of the replay buffer.
* M6 and M7 keep a 20% reserve at global route instead of 25%. Their straps
  are taken out at their real width first, so with 25% they kept the smallest
  share of all layers (32% of their tracks gone, against 25% to 29% on M2 to
  M5). Run 020's 40 one-track excesses on M6 routed with no violation, which
  agrees. ``ROUTING_LAYER_ADJUSTMENT = 0.3`` in the configuration was never
  applied, since the platform's global-route script sets 25% on every layer,
  and it is removed.

The trials, judged at global route (the flow's own setup figure after its
repair at that stage):

.. list-table::
   :header-rows: 1

   * - Run
     - Change from run 020
     - Edges over capacity
     - Where
     - WNS (ps)
   * - 020
     - none
     - 40
     - over the replay SRAMs' pin edges
     - +17.0
   * - 024
     - AXI4-Lite pins below the SRAM row, credits as their own group
     - 10
     - cell band under the replay row, 2 over a receive SRAM
     - +23.0
   * - 025
     - run 024 and SRAM halves across the channels
     - 8
     - cell band under the replay row
     - +20.8
   * - 026
     - halves and credit group, AXI4-Lite pins as before
     - 6
     - north-east corner of the replay row, under the stream pins
     - +38.8
   * - 027
     - run 026 and the stream group allowed to the east end
     - 5
     - cell band
     - +20.2
   * - 028
     - run 024 and placement density from its lower bound (0.546)
     - 21
     - cell band
     - +14.5
   * - 029
     - run 027 and the M6/M7 reserve
     - 0
     - none
     - +19.9
   * - 030
     - run 029 and a skew bound of 60 ps
     - 0
     - none
     - +13.0

Moving the AXI4-Lite pins below the SRAM row (run 024) only moved their 107
nets from M6 over the SRAMs into the cell band below, and it is not kept.
Spreading the cells (run 028) lengthened the wires more than it freed tracks.

Run 029 routed clean but its tree builder made a nine-level ``clk_core`` tree
(insertion 346.7 ps), and ``clk_cfg``, balanced to it, missed the 350 ps
target at 356.9 ps. The builder keeps about 50 ps of its skew bound back for
legalizing and routing (CTS-0911), which left it no room at 40 ps. At 60 ps
(run 030) it built six levels again.

The SRAM clock offsets
----------------------

The placement estimate of ``flow/cts_post.tcl`` prices clock wires on M5. In
run 020 the router ran the early branch 313 um on M6 and 50 um on M7 over the
SRAMs. At the branch's own loads, extraction and estimate agreed for the
replay pins but came 11 ps earlier for the receive pins, as they did for the
register tree, so the replay pins landed 10 to 17 ps later than aimed:

.. code-block:: text

   offset transmit_link.u_buffer.g_bank[1].sram_high.macro/clk: table -100 ps, slow -83.5 ps, fast -45.4 ps
   offset transmit_link.u_buffer.g_bank[1].sram_low.macro/clk: table -100 ps, slow -83.2 ps, fast -45.2 ps

Rather than a better estimate of whatever the router does over the SRAMs, the
route stage now measures the pins on its own extraction after detailed routing
(``flow/clock_eco.tcl``). A pin late by more than half a delay cell loses the
cell next to its buffer, unless that cell hangs on the shared branch, and a pin
early by more than 10 ps gets one after its buffer. The changed nets are routed
again, and then each pin buffer is sized (BUFx2 to BUFx16f) on a new
extraction, which a new master leaves valid. On run 020's routed database the
stage brought the two pins to -101.1 and -98.9 ps. With the table moved by
25 ps each way as a test, it put in six delay cells and took out two, and every
pin ended within 5.3 ps. Both runs routed with 0 violations.

Results
-------

Run 030, from ``make check-targets`` and from ``signoff run
signoff/pcie_dll.toml --only slack,clocks,electrical -j 4`` on its layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 030
   * - gcell edges over capacity at global route
     - 40
     - 0
   * - GRT-9011 tightest area
     - 103%, 0.1% of the die above 100%
     - 105%, 0.3% of the die above 100%
   * - router violations
     - 0
     - 0
   * - setup WNS in ``func``, SS / TT / FF (ps)
     - +31.2 / +245.7 / +300.3
     - +30.9 / +241.2 / +292.2
   * - setup WNS in ``shift``, SS (ns)
     - +5.44
     - +5.51
   * - hold WNS, SS / TT / FF (ps)
     - +20.2 / +10.9 / +5.5
     - +39.0 / +26.7 / +13.4
   * - SRAM offsets, slow corner (ps)
     - -83.2 to -106.8, two outside
     - -96.0 to -104.0
   * - SRAM offsets, fast corner (ps)
     - -45.2 to -61.0
     - -55.5 to -62.4
   * - insertion ``clk_core`` / ``clk_cfg`` / ``pclk`` (ps)
     - 297.6 / 282.9 / 247.6
     - 293.8 / 274.5 / 258.0
   * - skew among sinks without an offset (ps)
     - 19.5 / 7.5 / 15.9
     - 21.4 / 8.7 / 15.7
   * - hold buffers, share of cell area
     - 4.45%
     - 5.44%
   * - SLVT share of cells
     - 2.81%
     - 3.30%
   * - cells and macros over the core, routed
     - 17,053 um2 (53.4%)
     - 17,140 um2 (53.6%)

The worst setup path at the slow corner is now
``transmit.dllp_builder.dllp_data[60]`` (+30.9 ps), and hold is worst on
``receive.fc_rx.returned_pd[2]`` at the fast corner (+13.4 ps). The sign-off
command passed ``slack`` (36 of 36), ``clocks`` (22 of 22) and ``electrical``
(13 of 13):

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 2271 s
   figures: period_ns=0.94118 setup_slack_ns=0.030857 hold_slack_ns=0.013428

A second run of the command, ``--only
placement,macros,grid,routing,antenna,ir,drc,lvs``, passed all seven that
apply:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 44 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  macros       11 of 11 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  routing      6 of 6 items passed, 1008 s
   PASS  ir           2 of 2 items passed, 1816 s
   PASS  drc          3 of 3 items passed, 2386 s

Static IR drop is 2.10% on VDD (14.7 mV) and 1.91% on VSS, as in run 020. The
project's floorplan and placement checks pass, and the floorplan check fails
on run 020's placement, whose four face-to-face pairs each hold one bank. A
clean rebuild of commit c83dfdc on one thread gave the same target-check
figures, and the placed netlist is equivalent to the RTL (``make equivalence``).

Not checked
-----------

The sign-off command ran on run 030 with the checks above only. Its bench,
gate-level simulations, own equivalence run, crossings and goals, the CI's early run,
the scan shift and the reset check were not run on the new layout. The DRC
deck ran on 71 of the die's 351 windows, as the command draws them. The run
024 to 028 trials were not routed. SRAM timing rests on the typical-only SRAM
views, so those figures are estimates.
