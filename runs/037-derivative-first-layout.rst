Run 037: release 2.0, first layouts
===================================

The first layouts of the deep-deskew derivative, built in the working tree
with ``make deep-finish`` (8 threads) from the sources of commit e673842 with
only release 1.1's patches and ``deep/deep_rtl.patch`` (the depth of 12).
The three RTL patches that came later (the deframer, the deskew control and
``STATUS[19:16]``) are not in this layout; run 038 has them.

Synthesis
---------

The derivative synthesizes to 61,126 cells, 15,547 of them registers, and
9,416.8 um2 of standard cells. Release 1.0's sources give 59,331 cells,
14,466 registers and 9,007.7 um2 with the same script, and release 1.1's
59,479 cells. The depth adds 1,081 flops (984 of them the 24 new entries of
41 bits) and 409 um2.

Outline
-------

A first outline of 314 rows (391.23 x 86.94 um) was sized from synthesis,
scaled by release 1.0's growth to the tree. After scan, the tree and hold
repair it held 11,877 um2 of functional standard cells, 2% more than that
estimate. At 53% those cells and the SRAMs need 33,340 um2 of core, so the
outline was fixed at 316 rows, 393.66 x 87.48 um (ratio 4.500), and the flow
ran again from the floorplan. On the first outline the worst setup slack
after the tree was +23 ps on estimated wires, with 6,759 hold buffers.

Final outline, by stage (slow corner, ``func``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold
     - Other
   * - Placement (ideal clocks)
     - +25.6 ps
     -
     - utilization 51.2% by the floorplan check
   * - Tree and repair (estimated wires)
     - +17.2 ps
     - +20.0 ps against the 20 ps margin, 7,433 hold buffers
     - ``clk_core`` leaves at 317.8 ps; SRAM offsets -98.3 to -103.9 ps
   * - Global route
     - +39.1 ps
     - 1,303 more hold buffers
     - overflow 0
   * - Detailed route and clock ECO
     -
     -
     - 0 violations; SRAM clocks within 11.0 ps of the table

Spare cells: 27 groups, 378 cells and 27 ties, 55.9 um2, 0.51% of the cells
at global placement. The tie cells drew a warning from repair that their
nets hold many pins, which they were left with because they are held.

Sign-off
--------

``signoff run signoff/pcie_dll_deep.toml --only size,equiv,rtl,structure,
crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, 8 threads.
A first try was stopped after a change to a settings comment made the flow
redo the layout under it; the second ran on the rebuilt database (SHA-1
869261bb5c1d7cc77ffe0c739486768a375c9c13).

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PARTIAL pcie_dll_deep (not signed off): 21 passed; not applicable: antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037
   * - Setup, ``func``, SS / TT / FF
     - +56.9 / +216.5 / +277.1 ps
   * - Hold, SS / TT / FF
     - +36.0 / +22.0 / +14.0 ps
   * - Clock slew
     - 30.9 ps
   * - Cell area, core, utilization (goal's formula)
     - 12,088 um2, 33,403 um2, 53.5%
   * - Static IR drop
     - 2.04%
   * - Power
     - 82.0 mW
   * - Wire
     - 549,762 um

The own checks on the same database (``make deep-check-targets``,
``deep-check-views``): insertion 318.3, 316.5 and 276.5 ps, skew 21.0, 9.3
and 15.3 ps, hold buffers 5.87%, SLVT 3.75%, utilization 53.53% with the
spares and 53.37% without, spare cells 0.46% of the functional area; the
views check found nothing at either corner or in any of the six plain-SDC
sessions. ``make deep-early`` passed (5 checks) and the placed netlist is
equivalent to the RTL (``make deep-equivalence``, 41 s).

What the layout showed
----------------------

The deeper read multiplexer is far from critical: the read address to the
receive beat register keeps 190 ps and the crossing from a FIFO entry takes
395 ps of its 941 ps bound. The worst paths are in the deframer (+49 ps) and
the DLLP builder (+52 ps). On this layout the SRAM offset is not needed for
setup (162 ps out of the SRAMs, 139 ps into them with the offset), but without
it hold into the SRAM pins at the fast corner would be about -25 ps instead
of +30 ps, so the derivative's skew table keeps the rows with that reason.
The framer sits in the south band between lanes 2 and 3 and the register bank
at the north centre, as in release 1.0; the plan keeps both there.

What the bench found
--------------------

The lane-skew runs found that a framing error in Recovery.Idle left the
deframer waiting for an ordered set that never comes in L0 at 128b/130b, so
at 9 words with ``pclk`` jitter the link counted 168 receiver errors and
carried no TLP until the replay number rolled over about 6,000 cycles later.
No wrong data reached ``tl_rx``. ``deep/deep_rtl_deframer.patch`` fixes it
for release 2.0. The runs at 12 words at 16 GT/s and at 2.5 GT/s then found
that a deskew seek with no flagged beat (an overrun before the first read, a
seek still pending when L0 starts) left the link in L0 with no data, until
the replay number rolled over at 16 GT/s and for good at 2.5 GT/s, where the
marker that ends a seek only follows an ordered set other than SKP.
``deep/deep_rtl_deskew.patch`` sends the LTSSM to Recovery while the deskew
seeks in L0; its first version, which reacted to an overrun while the
deskew ran, still missed the seek pending at L0 entry. The 2.5 GT/s run also
showed that the FIFO's full check limits the skew absorbed there to 10
words, not the 11 of the first derivation. Releases 1.0 and 1.1 keep these
behaviours, which the README lists. An independent review of the derivative
also led to ``deep/deep_rtl_status.patch`` (``STATUS[19:16]`` reads the
depth).
