pcie_dll specification
======================

``pcie_dll`` is the PCI Express data-link layer and LTSSM of our endpoint's
only link, a Gen5 x4 port. It takes TLPs from the transaction layer, gives
them sequence numbers and LCRCs, keeps them for replay until the link partner
acknowledges them, frames them with DLLPs and ordered sets into 128-bit beats,
and stripes the beats over four 32-bit PIPE lanes. In the other direction it
deskews the four lanes, deframes the beats, checks every TLP and DLLP, holds
each TLP in a receive buffer until its LCRC has checked, and hands good TLPs to
the transaction layer in order. The LTSSM trains the link from Detect to L0,
changes speed to 32 GT/s with equalization, recovers from errors and enters
and leaves L1.

The block is one flat level in ASAP7, about 48,000 placed cells and ten SRAM
macros, in a 4.5:1 strip between the PHY (south) and the transaction layer
(north). The ports and registers are specified in doc/interface.rst. This
document gives the behaviour behind them and the physical plan.

Data format
-----------

Data moves in beats of 128 bits (16 bytes, four DW). Byte *b* of a beat is
bits ``[8*b +: 8]`` and byte 0 comes first on the link. On the link a beat is
striped byte by byte over the lanes: lane *i* carries bytes *i*, *i*+4, *i*+8
and *i*+12 of a beat as one 32-bit PIPE word, in that order. So DW *n* of a beat
is symbol *n* of all four lanes, and a token or a DLLP that starts on a DW
boundary starts on lane 0.

In 128b/130b encoding (8 GT/s and up) a block is 16 symbols a lane, that is
four PIPE words or four beats. A data block carries the framed packet stream
and an ordered-set block carries one ordered set on every lane. In 8b/10b
encoding (2.5 and 5 GT/s) each byte has a K flag, and ordered sets start with
COM in lane word byte 0.

Inside the block and on the TLP streams a TLP starts at byte 0 of a beat and
its last beat is padded. A length is counted in DW. The largest TLP is 4 DW of
header, 64 DW of payload (256 bytes) and a 1-DW digest, 69 DW or 18 beats, and
with its LCRC 70 DW.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Relation
   * - ``clk_core``
     - 941.176 ps (1.0625 GHz)
     - chip PLL
     - main clock
   * - ``clk_cfg``
     - 1882.353 ps (531.25 MHz)
     - ``clk_core`` divided by two in the chip clock generator
     - synchronous, rising edges on every second ``clk_core`` rising edge;
       all paths timed
   * - ``pclk``
     - 1000 ps at 32 GT/s
     - PHY
     - asynchronous to both; slower at lower rates (16 ns at 2.5 GT/s)

``clk_cfg`` has its own port and its own tree, which is balanced to
``clk_core``'s nominal latency, because every path between the two is a
single-cycle path of 941 ps. A pulse from the cfg domain to the core is held
for a whole ``clk_cfg`` cycle or sent as a toggle, and the core learns the
``clk_cfg`` phase from a toggle register in the cfg domain. Events from the
core to the cfg domain are toggles. The LTSSM's microsecond tick is counted in
``clk_core``; only its divisor is a register, and its reset value (1062) suits
1.0625 GHz, so a reset of the cfg domain alone does not stop the LTSSM's
timers.

Crossings to and from ``pclk`` go through two-flop synchronizers: Gray-coded
pointers for the lane FIFOs, and toggles or four-phase handshakes (data held
stable while the request crosses) for the PIPE controls and the training
detections. The constraints bound every such path to one ``clk_core`` period.

Each domain has an active-low reset input. It is synchronized by a two-flop
synchronizer in its own domain and then used as a synchronous reset, and the
synchronized reset is registered once more in each region (lane column, core
centre, buffer channels, cfg block) so that no reset net crosses the strip in
one cycle. A lane FIFO is emptied on both sides when either side is reset:
each side takes the other side's reset through a synchronizer of its own
domain and holds its pointers at zero while either reset is active. A core
reset alone also returns the PIPE controls to their reset values on the
``pclk`` side. No port accepts a transfer while the logic behind it is in
reset. The effect of each reset alone is listed in doc/interface.rst.

Modes
-----

There are two modes, each with its own constraints file in constraints/:
``func`` (the clocks above, ``scan_en`` low) and ``shift`` (all three clocks at
10 ns, ``scan_en`` high).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Contents
   * - Lanes (rtl/lane)
     - ``pclk``, FIFO read or write side in ``clk_core``
     - Per lane: PIPE input and output registers, 8b/10b-era and 128b/130b
       scramblers, SKP removal, ordered-set detection, RX deskew FIFO;
       TX FIFO with one pointer pair for all lanes; deskew read control
   * - Training (rtl/train)
     - ``clk_core``, PIPE controls in ``pclk``
     - LTSSM, ordered-set generator, PIPE control handshakes, microsecond
       tick, event counters
   * - Transmit framing (rtl/tx)
     - ``clk_core``
     - Transmit arbiter, framer, DLLP builder, SKP schedule, TX FIFO space
   * - Transmit data link (rtl/dltx)
     - ``clk_core``
     - ``tl_tx`` intake, sequence numbers, LCRC, replay buffer and index,
       ACK/NAK processing, replay timer, transmit credit gates
   * - Receive data link (rtl/rx)
     - ``clk_core``
     - Deframer, LCRC and DLLP checks, receive buffer and index, ``tl_rx``,
       sequence check and ACK/NAK scheduling, receive credits and UpdateFC,
       DL_Init
   * - Control and status (rtl/cfg)
     - ``clk_cfg``
     - AXI4-Lite slave and registers

Transmit path
-------------

The transmit path is cut-through. A TLP from ``tl_tx`` gets its sequence
number and LCRC in the intake pipeline and is offered to the transmit arbiter
while it is written, with its LCRC, into the replay buffer. Because
128b/130b framing sends a TLP's length in its STP token and has no filler
inside a TLP, ``tl_tx_valid`` stays high from sop to eop (doc/interface.rst),
and nothing after the arbiter ever stalls: the arbiter counts TX FIFO space
itself.

The arbiter decides at packet boundaries, in one cycle, in this order:

#. a packet in progress, and the LTSSM's ordered sets outside L0;
#. the first TLP of a requested replay;
#. a SKP ordered set that is due (it may wait behind a packet within its
   scheduling window);
#. DLLPs that are due: ACK or NAK, PM DLLPs, and a required UpdateFC (its timer
   has expired, a type that the partner had used up has been freed, or the
   freed credits not yet advertised have reached the threshold);
#. the rest of a replay;
#. a new TLP whose credit check was registered the cycle before (the check
   counts the grant of that cycle);
#. routine UpdateFCs.

A DLLP and the start of a TLP can share a beat, so a due DLLP seldom costs a
replay a cycle. New TLPs, DLLPs and idle tokens may not take the last two TX
FIFO entries, which only the first beat of a replay may use, and idle fill
stops at 12 entries. The first replayed beat therefore never waits for a
``pclk`` read, at any link rate.

Receive path
------------

The deskewed beat from the four RX FIFOs is registered at the centre and
deframed into at most three segments: the tail of one packet, a whole DLLP
and the head of the next packet. Two boundaries a beat is the most that legal
x4 traffic needs, because packets start on a DW boundary and the shortest
packet, a DLLP, is 8 bytes. Two DLLPs can therefore complete in one beat, and
both are processed. ACK and NAK are cumulative, so only the last valid one of a
beat, chosen after its CRC and type are checked, addresses the replay index.

TLPs are written into the receive buffer without their LCRC and are released
to ``tl_rx`` only after the LCRC and the sequence number check. A duplicate is
discarded at its STP, before it takes buffer space, and an ACK is scheduled.
A TLP with a bad LCRC is discarded and a NAK scheduled; a nullified TLP is
discarded with no NAK. If no later TLP has started writing, the buffer's write
pointer rewinds to the discarded TLP's start. If the next TLP has already
started in the same beat, the discarded TLP's index entry is written void
(length 0), and its space is freed in order when the read side reaches it.

NAK-to-replay latency
---------------------

Requirement 6 limits the time from a NAK DLLP leaving the receive lane FIFOs
to the first replayed beat entering the transmit lane FIFOs to 13 ``clk_core``
cycles. The schedule, from the NAK leaving the RX FIFOs in cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - deskew register at the centre, token decode
   * - 2
     - deframer: boundaries found, DLLPs extracted
   * - 3
     - DLLP CRC checked, types decoded, the last valid ACK/NAK of the beat
       selected and registered
   * - 4
     - replay index read at entry (sequence + 1) mod 64
   * - 5
     - ACK/NAK checks, purge, replay request, replay-start register loaded
   * - 6
     - replay-start register drives the SRAM address pins, sampled by the
       early SRAM clock
   * - 7
     - SRAM access, data captured at the arbiter input
   * - 8
     - arbiter grants the replay's first TLP
   * - 9, 10
     - framer: STP rebuilt from the stored length and sequence, packing
   * - 11
     - lane distribution register
   * - 12
     - TX FIFO write

No register lies between the replay-start register and the SRAM, because the
early SRAM clock would sample it a cycle late. A replay read has priority in
the replay buffer and the first replayed beat has its reserved TX FIFO
entries, so 12 cycles is the figure between packets at every link rate,
against the limit of 13.

We read requirement 6 as applying while the transmitter is between packets.
A TLP already on the link must finish first, because 128b/130b framing gives
a TLP's length in its STP token and cannot cut it short. That wait, up to 18
cycles for the largest TLP, is measured and reported apart from the 13
cycles. A NAK or a replay-timer expiry during a replay loads the replay-start
register only and takes effect at the end of the replayed TLP in progress, so
a TLP is never restarted in the middle.

Memories
--------

Each buffer holds 512 beats in two banks of 128 bits. A bank is a pair of
``fakeram_256x64`` side by side with one address, chip enable and write
enable, and the beat address's lowest bit picks the bank. Consecutive beats
fall in different banks and each bank does one access a cycle, so a buffer
can write two beats in one cycle (the tail of one TLP and the head of the
next) or write one and read one. A bank half can be written alone, so a rewind
never touches another TLP's beats.

Each buffer has an index SRAM (``fakeram7_64x28``) of 64 entries: start
(9-bit beat address), length (7 bits, in DW) and sequence number (12 bits).
The length in DW lets the framer rebuild the STP token on a replay, and gives
``tl_rx`` the last beat's DW count. In the replay index the length includes
the LCRC DW.

In the receive buffer, writes always win a bank because the link cannot be
stalled, and ``tl_rx`` reads use the rest; in the receive index writes take
precedence. In the replay buffer, replay reads win and a new TLP's write waits
in a holding register; in the replay index reads take precedence, a pending
write waits in a holding register, and a read of that entry is forwarded from
it.

Every TLP costs one index write and one index read, so full beat rate holds
for TLPs of 32 bytes of payload or more. Shorter TLPs back to back are limited
by the index port and by ``tl_rx`` carrying one TLP a beat, and the
flow-control credits pace the partner. Sixty-four replay entries cover about
150 ns of link time at two-beat TLPs, so full rate with small TLPs also needs
the partner's ACKs within that time.

The SRAM Liberty views are typical only, so timing derates them by 10%, and
every figure that rests on them is an estimate.

Receive credits
---------------

Receive flow-control credits belong to the transaction layer's queues. Their
initial values are the registers ``FC_INIT_P`` and ``FC_INIT_NP``, and the
transaction layer returns credits on ``tl_rx_fc_*`` as it frees them.
Completion credits are advertised as infinite, as an endpoint must, and the
completion reserve (``CPL_RESERVE``, entries and beats) bounds the completions
of the transaction layer's own requests. Everything the credits allow the
partner to send must fit the receive buffer, so advertised posted and
non-posted headers plus the reserved entries must not exceed 64, and their
beats must not exceed 512, counting a header beat and a padding beat for
every TLP. The reset values meet both sums exactly:
24 + 16 + 24 = 64 entries and 2 x (24 + 16) + 320 + 16 + 96 = 512 beats.

Physical plan
-------------

Size. The plan is about 40,000 cells from synthesis and 48,000 placed, with
about 9,000 scan flops, 6,700 um2 of standard cells and 5,794 um2 of SRAM
(eight macros of 702 um2 and two of 88 um2). At 53% utilization (cells and
macros over the core) the core is (6,700 + 5,794) / 0.53 = 23,600 um2, which at
4.5:1 is about 326 x 72 um. The outline is fixed at RTL freeze from the
measured placed area.

Bands. The strip has three bands. The north band holds the ten SRAMs in one
row along the north edge (42 um tall). Their orientation is R0 or MY only: R90
would turn their M4 supply stripes parallel to the M5 straps. The receive
buffer's four SRAMs sit west of the centre and the replay buffer's east of it,
as face-to-face pairs (MY, channel, R0) whose pins all lie on the macro's
west edge, so the pair's pins face each other across a 12 um channel. Each
pair is one bank, and its channel holds the bank's shared address and control,
its write-data registers and room for hold buffers. Each index SRAM sits at its
group's inner end, next to the control logic. The TL pins lie over their
buffer groups and route over the SRAMs on M5 to M7. The centre, at full height
between the two groups, holds the framer, deframer, data-link units and LTSSM.
The south band holds the four lane columns, each about 80 um wide, with their
FIFOs along their north side. Lanes 0 and 3 lie about 125 um from the centre,
so the lane distribution and deskew stages are registered. The cfg block sits
at the east end by the AXI4-Lite pins.

Pins. PIPE on the south edge, lanes 0 to 3 from west to east; TLP streams on
the north edge (``tl_rx_*`` over the receive buffer, ``tl_tx_*`` over the replay
buffer); AXI4-Lite on the east edge; scan on the west edge; ``clk_core``,
``clk_cfg``, ``rst_core_n`` and ``rst_cfg_n`` at the north centre; ``pclk`` and
``rst_pclk_n`` at the south centre.

Cells. Flops, the clock tree, fill and port drivers are RVT; LVT and SLVT are
used where timing needs them, with SLVT at most 32% of cells. Signals route on
M1 to M7. M8 and M9 carry power only.

Power grid. M1 and M2 rails, an M5 and M6 mesh, sparse M7 straps (M6 and M8
both run horizontally, so M7 joins them), M5 straps over each SRAM to reach its
M4 supply stripes, and M8 and M9 straps that are the block's supply pins. The
strap pitches are set for a 3% static drop at the workload's power, with 4 mW
per 256x64 SRAM and 1.5 mW per 64x28.

Clock trees. Each clock is fed from the centre of its edge. ``clk_core`` has a
trunk along the strip on the upper clock layers with local trees, aiming at
300 ps of nominal insertion (limit 350 ps) and 50 ps of skew among sinks
without an offset (limit 80 ps). ``clk_cfg`` starts beside it and is balanced
to it at the cfg block. ``pclk`` runs a trunk along the south band.

Scheduled skew. Every offset is one row of the skew table
(flow/skew_table.tcl): clock, register or macro pattern, offset in ps and
reason. The flow applies it after the tree is built and before timing
repair, and a project script holds the routed tree to it within 15 ps.
Offsets stay within 150 ps of nominal latency, and port registers carry
none. Offsets are stated and matched at the slow corner, where they buy setup
time; at the fast corner the same tree gives roughly half the offset, and hold
is judged on those real values. An early offset cannot come from an added
buffer, so early sinks are connected to a higher level of the tree after it is
built. Late offsets are delay cells on leaf nets. The first rows are the SRAM
clock pins, about 100 ps early, which gives the read paths the time that the
218 ps access and the wire take and eases hold into the SRAMs. Hold after
the SRAMs stays safe because even the early access time (196 ps) is longer
than the offset.

Scan and clock gating. Every flop is a scan flop (``SDFH*``, which has only an
inverting output, so chains invert). Flops are swapped after the floorplan and
chains are stitched by location after the first global placement, within one
clock domain (chains 0 to 9 ``clk_core``, 10 to 13 ``pclk``, 14 and 15
``clk_cfg``), ordered from later to earlier offsets so that shift paths add no
hold exposure. No chain ends on a synchronizer's first stage. ``scan_en`` has
its own buffer tree. Clock gates are ``ICG`` cells behind a wrapper with their
test enable on ``scan_en``. They gate the lane datapaths in electrical idle
(electrical-idle-exit and ordered-set detection stay ungated), the buffer
write and read registers, the LTSSM's training-set registers and the cfg
register bank.
