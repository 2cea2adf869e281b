002: early SRAM clock pins
==========================

The skew table sets the ten SRAM clock pins 100 ps ahead of the ``clk_core``
leaves. The tree is built without them and they are hung from it afterwards.
Runs 002, 003 and 007 to 009 tried four ways to hang them. Offsets below are
from the target check (``scripts/check_targets.tcl``) on the tree stage, slow
corner, estimated wires, unless the flow's log is named.

Root net (run 002)
------------------

The first hook hung each SRAM pin on the tree net whose arrival came nearest
the target, which for every SRAM was the port net ``clk_core`` itself. That
net runs along the strip from the north centre, and with ten long stubs on it
every leaf of the clock moved late:

.. code-block:: text

   FIGURE insertion_clk_core_ps 403.9
   FIGURE skew_clk_core_ps 29.3
   offset receive.buffer.g_bank[0].g_half[0].memory.macro/clk: table -100 ps, slow -135.6 ps, fast -71.1 ps
   offset transmit_link.u_buffer.index_sram.macro/clk: table -100 ps, slow -148.7 ps, fast -83.9 ps

The tree had been built at 269 to 298 ps. The root net's driver (the port,
driven by BUFx4 in the constraints) now carried the stubs, so the whole clock
came 105 ps later and the SRAMs read 132 to 149 ps early.

A buffer at each pin (runs 003 and 004)
---------------------------------------

Each SRAM clock pin now gets a buffer of its own placed at the pin, and only
the buffer's input joins the tree; the port net is never a candidate. All
ten joined ``clknet_0_clk_core``, the net after the root buffer, which still
spans the strip. With BUFx4 (run 003) the offsets read -71 to -90 ps and
insertion 330.6 ps. With BUFx8 (run 004) they read -88 to -114 ps, all within
15 ps of the table, but the stubs still delayed the leaves by about 40 ps.

One buffer for each half (run 007)
----------------------------------

Two BUFx12 at the middle of each SRAM group cut the stubs on the trunk to
two, but each then drove 110 um of wire to five pins, and the far SRAMs came
47 ps after the near ones (flow log: offsets -61 to -109 ps). The idea was
dropped.

Passes against a fixed target (run 008)
---------------------------------------

Each pin was aimed at the leaves' mean measured before it was hung, and later
passes moved the target by the error of the previous one. Since every choice
also moves the leaves, the passes did not settle (flow log, pass 3: -52 to
-97 ps).

Aiming at the offset itself (run 009)
-------------------------------------

Each candidate net is now timed together with a sample of the leaves (every
30th scan flop), so the figure compared with the table is the offset, not an
arrival. Each pass hangs every sink again with the others in place, and the
passes stop when all lie within 8 ps. Figures in the run index and in
``009-floorplan-and-early-sinks.rst``.

Hold and the fast corner
------------------------

At the fast corner the same tree gives about 40% of the slow offset (run 004:
-30 to -52 ps against -88 to -114 ps at the slow corner), as expected for
wire and buffer delay that shrink with the corner. The check reports both.
