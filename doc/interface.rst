pcie_dll interface
==================

``pcie_dll`` connects an endpoint's transaction layer to a four-lane PIPE PHY.
Toward the PHY it is the PCI Express data-link layer and the physical layer's
MAC (LTSSM, framing, scrambling, deskew). Toward the transaction layer it
offers one 128-bit TLP stream each way and an AXI4-Lite register port.
Everything below is observable at the block's ports, and a testbench can
check the block from this page and the pcie_dll specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 1.0625 GHz (941.176 ps). Main clock: framing, data link, buffers, LTSSM,
       TLP streams.
   * - ``clk_cfg``
     - in
     - 531.25 MHz, ``clk_core`` divided by two in the chip clock generator.
       Its rising edges coincide with every second rising edge of ``clk_core``.
       Clocks the AXI4-Lite port.
   * - ``pclk``
     - in
     - PIPE clock from the PHY, asynchronous to the other two. 62.5, 125, 250,
       500 or 1000 MHz at 2.5, 5, 8, 16 or 32 GT/s (32-bit PIPE word per lane).
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_pclk_n``
     - in
     - Active-low reset of each domain. Each may be asserted alone and
       asynchronously. Inside, each is synchronized in its own domain and used
       as a synchronous reset. Hold ``rst_cfg_n`` for at least four
       ``clk_cfg`` cycles, and ``rst_core_n`` for at least four ``clk_core``
       cycles and at least 32 ns, because the ``pclk`` half of the block
       samples it through its own synchronizer. Hold ``rst_pclk_n`` for at
       least five ``pclk`` cycles, and where ``rst_core_n`` is asserted with
       it, as at power-up, release ``rst_core_n`` no earlier than
       ``rst_pclk_n``. A shorter reset can leave registers unknown.

Every output comes straight from a register. Every input is sampled into a
register on the rising edge of its clock, with these exceptions. The ready
inputs of a stream (``tl_rx_ready``, ``cfg_bready``, ``cfg_rready``) also
select what the output registers of that stream load next, through one gate
and a multiplexer, because an output register that holds a beat until it is
taken needs the ready of the same cycle. The AXI4-Lite inputs pass a few gates
(the handshake of their channel) before their registers, well inside their
1,000 ps budget. The credit returns ``tl_rx_fc_*`` reach the credit counters
one cycle after the port register.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - The LTSSM returns to Detect.Quiet, the data link to DL_Inactive, both
       buffers and all sequence numbers and credits are cleared, and every TLP
       not yet delivered on ``tl_rx`` or not yet acknowledged is lost.
       ``tl_tx_ready`` and ``tl_rx_valid`` are low during the reset and
       ``tl_link_up`` falls. On the ``pclk`` side the transmitters go to
       electrical idle, then the PIPE controls return to their reset values
       (rate 2.5 GT/s, P1), and both sides of every lane FIFO are emptied. A
       rate or power-down change that waits for the PHY stays on the pins
       until the PHY has answered it, and the return follows then. The
       settings and ``IRQ_STATUS`` keep their values, the event counters
       (``ERR_LCRC`` to ``ERR_RECEIVER``) are cleared, and the link down that
       the reset causes sets no ``IRQ_STATUS`` bit.
   * - ``rst_pclk_n``
     - The PIPE input registers, scramblers and ordered-set detectors reset,
       the transmitters go to electrical idle about five ``pclk`` cycles after
       the reset falls, and every lane FIFO is emptied on both sides.
       ``pipe_tx_deemph`` and ``pipe_rx_polarity`` return to their reset
       values. A request that waits for the PHY (rate, power-down or
       detection) keeps ``pipe_rate``, ``pipe_power_down`` and
       ``pipe_tx_detect_rx`` as they are, and a ``pipe_phy_status`` pulse
       during the reset counts as its answer. Otherwise ``pipe_rate`` returns
       to 0 and ``pipe_power_down`` to P1 once the transmitters are idle, and
       the block waits for the PHY to answer that change; a shorter reset
       leaves both as they were. After the reset the block asks for the
       LTSSM's rate and power-down again (out of P1 the rate first, and the
       power-down once the PHY has answered it), and the transmitters stay in
       electrical idle until the PHY has answered every change. The LTSSM is
       not told. In L0 the packets cut by the reset give framing errors, so
       the link goes to Recovery. In any other state the LTSSM carries on, and
       a PIPE request that was waiting for the PHY completes only once the PHY
       has answered it.
   * - ``rst_cfg_n``
     - The AXI4-Lite port and the settings return to their reset values and
       ``IRQ_STATUS`` to 0. ``cfg_awready``, ``cfg_wready`` and ``cfg_arready``
       are low during the reset. The LTSSM and the data link carry on, and
       their timers keep running, because the microsecond tick is counted in
       ``clk_core``. The event counters are core state, so they keep counting.
       The settings' reset values take effect where the specification
       (section Registers in use) says a setting is read. An event that comes
       during the reset is set in ``IRQ_STATUS`` at the fifth rising edge of
       ``clk_cfg`` counted from the first that samples ``rst_cfg_n`` high, so
       only a read accepted at the sixth edge or later shows it.

No port accepts a transfer while the logic behind it is in reset. In the first
cycle after its reset ends a port behaves as in any later cycle.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - 1 in scan shift, 0 in functional mode. Also holds every clock gate open.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs. Chains 0 to 9 are clocked by ``clk_core``, 10 to 13 by
       ``pclk``, 14 and 15 by ``clk_cfg``.
   * - ``scan_out[15:0]``
     - out
     - Chain outputs. Every scan flop has only an inverting output, so a chain
       inverts once per flop. Low in the RTL, before the chains are stitched.

PIPE
----

All PIPE signals are in the ``pclk`` domain. Lane *i* uses bits
``[32*i +: 32]`` of the data buses, ``[4*i +: 4]`` of the K flags,
``[2*i +: 2]`` of the sync headers, ``[3*i +: 3]`` of ``pipe_rx_status``,
``[18*i +: 18]`` of ``pipe_tx_deemph`` and bit ``i`` of the per-lane controls.
Lanes 0 to 3 lie from west to east along the south edge in the PHY's order.
Within a lane's 32-bit word, bits 7:0 are the first symbol in time.

Transmit
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``pipe_tx_data``
     - 128
     - Four 32-bit words, one per lane
   * - ``pipe_tx_datak``
     - 16
     - 8b/10b: K flag for each byte. 0 at 8 GT/s and above.
   * - ``pipe_tx_start_block``
     - 4
     - 128b/130b: the word is the first of a block
   * - ``pipe_tx_sync_header``
     - 8
     - 128b/130b: 2'b10 data block, 2'b01 ordered-set block, valid with
       ``pipe_tx_start_block``
   * - ``pipe_tx_data_valid``
     - 4
     - 128b/130b: low for one ``pclk`` after every 64 words (16 blocks), when
       the PHY's gearbox takes no word. High at 2.5 and 5 GT/s while
       transmitting.
   * - ``pipe_tx_elec_idle``
     - 4
     - Transmitter in electrical idle. High in reset, in Detect, in L1, during
       a speed change, after the EIOS of a link disable, and whenever no data
       is queued for the lanes.
   * - ``pipe_tx_detect_rx``
     - 1
     - Receiver detection request, raised in P1 in Detect.Active until
       ``pipe_phy_status``
   * - ``pipe_tx_deemph``
     - 72
     - Per lane {C+1, C0, C-1}, 6 bits each: transmitter coefficients at
       8 GT/s and above, as requested by the link partner in equalization
   * - ``pipe_rate``
     - 3
     - 0, 1, 2, 3, 4 for 2.5, 5, 8, 16, 32 GT/s. Reset 0.
   * - ``pipe_power_down``
     - 2
     - 0 P0, 1 P0s, 2 P1, 3 P2. Reset 2 (P1).
   * - ``pipe_rx_polarity``
     - 4
     - Receiver polarity inversion, set in Polling when a lane receives
       inverted training-set identifiers

The block does not send the compliance pattern, so the PHY's TxCompliance
inputs are tied low outside it.

Receive
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``pipe_rx_data``, ``pipe_rx_datak``
     - 128, 16
     - As on transmit. The PHY delivers every 8b/10b ordered set starting in
       byte 0 of a word, and adds or removes SKP only as whole SKP ordered sets
       of one word (COM and three SKP).
   * - ``pipe_rx_start_block``, ``pipe_rx_sync_header``
     - 4, 8
     - 128b/130b block start and sync header
   * - ``pipe_rx_data_valid``
     - 4
     - Word valid (low for the PHY's gearbox slip)
   * - ``pipe_rx_valid``
     - 4
     - Symbol or block lock
   * - ``pipe_rx_elec_idle``
     - 4
     - Receiver sees electrical idle
   * - ``pipe_rx_status``
     - 12
     - PIPE status per lane: 3'b011 receiver detected (with
       ``pipe_phy_status`` in Detect.Active), 3'b100 decode error, 3'b111
       disparity error, 3'b001 SKP added, 3'b010 SKP removed (with the
       word that takes the removed set's place)
   * - ``pipe_phy_status``
     - 4
     - PHY status pulse per lane: receiver detection done, rate or power-down
       change done

The block deskews the four receive lanes itself. The lane-to-lane skew it
absorbs at these ports is derived by rate in the pcie_dll specification,
section Deskew for releases 1.0 to 1.2 and section Derivative: skew absorbed
for releases 2.0 to 2.3. Everything that moves one lane against another counts into
that figure: the channel's skew, any fixed difference in latency between the
PHY's lanes, and the PHY's SKP changes, each of which moves a lane by exactly
one word. In release 2.0 at 32 GT/s the block absorbs 8 words. The channel's
5 ns of the PCI Express Base Specification and two words of SKP changes take
7 of them, so the PHY's own fixed skew between its lanes must stay within one
word (1 ns). At 16 GT/s release 2.0 absorbs 10 words against 5 needed, and
at 8 GT/s and below 10 words.

In release 2.0 a larger skew never leads to wrong data. Every TLP offered on
``tl_rx`` is still one that the partner sent, in order and once. A beat whose
lanes cannot be aligned, and a new seek of the deskew that no such beat
announces (a FIFO overrun, a lane losing or regaining lock, a seek still
pending when L0 starts), count in
``ERR_RECEIVER`` in L0 and send the LTSSM from L0 to Recovery, as ``STATUS``
shows. Just beyond the limit the outcome depends on the phase of the clocks:
at 9 and 10 words at 32 GT/s and at 11 words at 16 GT/s the block may carry
the traffic without an error. From 11 words at 32 GT/s, 12 at 16 GT/s and 11
at 8 GT/s and below, the errors and Recovery always come. Releases 1.0 to 1.2 do not
specify the result beyond their limit.

Transmit TLP stream
-------------------

In the ``clk_core`` domain. A TLP is a sequence of beats from the beat with
``tl_tx_sop`` to the beat with ``tl_tx_eop`` (the same beat for a TLP of four
DW or fewer). Byte *b* of a beat is ``tl_tx_data[8*b +: 8]``, and byte 0 is
the first byte of the TLP header. A beat is transferred in a cycle where
``tl_tx_valid`` and ``tl_tx_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tl_tx_data``
     - in, 128
     - Beat
   * - ``tl_tx_valid``
     - in
     - Beat offered
   * - ``tl_tx_ready``
     - out
     - Beat accepted when ``tl_tx_valid`` is also high
   * - ``tl_tx_sop``, ``tl_tx_eop``
     - in
     - First and last beat of a TLP
   * - ``tl_tx_end_dw``
     - in, 2
     - With ``tl_tx_eop``: index of the last valid DW of the beat (0 to 3)
   * - ``tl_tx_fc_ph``, ``tl_tx_fc_nph``, ``tl_tx_fc_cplh``
     - out, 8 each
     - Header credits left for posted, non-posted and completion TLPs, net of
       every TLP whose first beat has been accepted. 8'hFF means 255 or more,
       or infinite.
   * - ``tl_tx_fc_pd``, ``tl_tx_fc_npd``, ``tl_tx_fc_cpld``
     - out, 12 each
     - Data credits left (one credit is 16 bytes of payload), net of accepted
       TLPs. 12'hFFF means 4095 or more, or infinite.

Rules of the transmit stream:

- The transaction layer raises ``tl_tx_sop`` only for a TLP whose header and
  data credits are shown on ``tl_tx_fc_*`` in that cycle. Posted requests and
  completions can therefore always pass a non-posted request that has no
  credit, as the ordering rules require, because such a request is never
  offered. The block still checks the credit and holds ``tl_tx_ready`` low
  until it is there.
- Once ``tl_tx_valid`` is high with ``tl_tx_sop``, it stays high in every cycle
  until the beat with ``tl_tx_eop`` has been transferred. 128b/130b framing
  sends a TLP's length in its STP token and has no filler inside a TLP, so a
  pause inside a TLP cannot be carried. ``tl_tx_ready`` may still fall inside a
  TLP.
- The largest TLP is 4 DW of header, 256 bytes of payload and a digest: 69 DW
  (18 beats).
- The block assigns the sequence number and LCRC. The TLP is sent on the link
  in the order accepted, and is held for replay until the link partner
  acknowledges it.
- ``tl_tx_ready`` is low in reset and while the data link is not active.
  Otherwise it falls once the block's three-entry intake queue cannot take
  two more beats, which happens at most five beats after a TLP starts to
  wait: for room in the replay buffer or index, for a replay to finish, for
  credit, or because the LTSSM blocks new TLPs (outside L0 and during L1
  entry).
- A TLP whose first beat is transferred in cycle *c* is included in the
  values shown from cycle *c* + 3, so the transaction layer counts its own
  TLPs of the two cycles before. An UpdateFC shows two cycles after the block has
  decoded it. When a credit and an acceptance meet in one cycle, the value
  shown afterwards includes both.

Receive TLP stream
------------------

Same beat layout, in the ``clk_core`` domain. A TLP is offered on ``tl_rx``
only after its LCRC and sequence number have been checked, so the stream
carries good TLPs alone, each once, in the order the link partner sent them.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tl_rx_data``, ``tl_rx_valid``, ``tl_rx_sop``, ``tl_rx_eop``,
       ``tl_rx_end_dw``
     - out
     - As on transmit
   * - ``tl_rx_ready``
     - in
     - Beat taken when ``tl_rx_valid`` is also high. May be low for any time.
   * - ``tl_rx_fc_ph``, ``tl_rx_fc_nph``
     - in, 1 each
     - One posted or non-posted header credit freed by the transaction layer
       (a pulse a credit, at most one a cycle for each)
   * - ``tl_rx_fc_pd``, ``tl_rx_fc_npd``
     - in, 8 each
     - Posted or non-posted data credits freed in this cycle
   * - ``tl_link_up``
     - out
     - Data link active (DL_Active). TLPs flow only while it is high, apart
       from the end of a TLP that has started on ``tl_rx``.

When the data link goes down, a TLP that has started on ``tl_rx`` is finished
with all its beats, for as long as ``tl_rx_ready`` takes, and every TLP that
has not started is lost. A TLP counts as started once the reader has read its
first beat from the buffer, so one or more short TLPs behind the one on the
port can still begin on ``tl_rx`` after ``tl_link_up`` has fallen. No TLP from the link gets a place in the receive
buffer until that TLP has been finished, so the partner's first TLPs after
DL_Init may be dropped (counted in ``DROPPED``) and replayed.

Receive credits belong to the transaction layer's queues. The block advertises
the values of ``FC_INIT_P`` and ``FC_INIT_NP`` at DL_Init, completions as
infinite, and returns to the link partner the credits that arrive on
``tl_rx_fc_*``.

The transaction layer must return the credits of every posted and non-posted
TLP that has started on ``tl_rx``, once it has freed the TLP, whether it used
or discarded it, and also when the data link has gone down in between. The
block counts as owed the credits of each such TLP from the cycle its first
beat appears on ``tl_rx`` until they come back. A return counts toward the
advertised credits only while the data link is past DL_Inactive. After a link
down, DL_Init starts only when nothing is owed, so every credit returned
afterwards belongs to the new link, and the partner's InitFC values describe
an empty queue. A transaction layer that holds a TLP of the old link therefore
delays DL_Init until it frees it.

After ``tl_link_up`` falls, the transaction layer must free every TLP it has
taken from ``tl_rx`` and return its credits without waiting for ``tl_tx``,
for ``tl_link_up`` or for the link partner. A request whose completion can no
longer be sent is freed without it, as PCI Express discards such requests on
a link down. It should do so within 10 us, well inside the time that system
software allows a link to become active. A reset of the transaction layer
other than ``rst_core_n``, such as the function reset that a Hot Reset
causes, must either return the credits of every TLP it drops or reset the
block's core domain with it. Otherwise DL_Init waits until ``rst_core_n``.

A return of credits that are not owed is an error of the transaction layer.
The owed count stops at zero, so such an error cannot hold DL_Init, but the
return still counts toward the advertised credits while the data link is up,
as in release 1.0.

Release 1.0 had no owed count and ignored returns only while the LTSSM held
the data link down. A TLP that finished on ``tl_rx`` after a link down and was
freed after the next DL_Init therefore added up to 1 header and 16 data
credits to what the partner could send, beyond the size of the queue.

A reset of ``rst_core_n`` clears the owed count with the other credits. The
transaction layer is reset with ``rst_core_n`` and must not return credits of
TLPs that it got before that reset.

The transaction layer must bound its own outstanding requests so that their
completions fit ``CPL_RESERVE``, which the block uses only to refuse register
values that would over-commit the receive buffer. The register limits below
keep everything the credits allow within the receive buffer (64 TLPs, 512 beats).
A TLP that still finds no room is dropped without an acknowledgement and
counted in ``DROPPED``. The link partner then replays it.

AXI4-Lite
---------

In the ``clk_cfg`` domain, 32-bit data and 12-bit byte addresses. Accesses are
single beats and word aligned (address bits 1:0 are ignored). ``cfg_wstrb``
selects the bytes written. Read and write channels are independent. A write
is taken when both its address and its data have arrived, and its response is
given at the earliest in the next cycle. Reserved addresses read as zero and
ignore writes with an OKAY response. Writes to ``ID``, ``STATUS`` and
``TX_CREDITS_P`` and to the reserved bits of any register are ignored with
OKAY, and reserved bits read 0. ``cfg_irq`` is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set.

Ports: ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[11:0]``, ``cfg_wvalid``,
``cfg_wready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_bvalid``,
``cfg_bready``, ``cfg_bresp[1:0]``, ``cfg_arvalid``, ``cfg_arready``,
``cfg_araddr[11:0]``, ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata[31:0]``,
``cfg_rresp[1:0]``, ``cfg_irq``.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 32'h5044_4C05
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] link_enable (1, see Link disable below), [1] retrain (write 1 to
       start Recovery, reads 0, kept in L0, L1.Entry and L1.Idle and ignored
       in every other state),
       [2] l1_enable (0), [3] l1_request (write 1 to request L1, reads 0),
       [6:4] max_rate (4, i.e. 32 GT/s)
   * - 0x008
     - ``STATUS``
     - RO
     - [5:0] LTSSM state, [8] data link active, [9] link in L0, [12:10] link
       rate, [13] in L1, [19:16] lane FIFO depth (12 in releases 2.0 to 2.3, 0
       in releases 1.0 to 1.2)
   * - 0x00C
     - ``TICK_DIVISOR``
     - RW
     - [11:0] ``clk_core`` cycles per microsecond tick (1062). 0 counts as 1.
   * - 0x010
     - ``REPLAY_TIMEOUT``
     - RW
     - [15:0] replay timer limit in ``clk_core`` cycles (1500)
   * - 0x014
     - ``ACK_LATENCY``
     - RW
     - [15:0] ACK latency limit in ``clk_core`` cycles (300)
   * - 0x018
     - ``FC_UPDATE_INTERVAL``
     - RW
     - [7:0] UpdateFC timer in microseconds (30). 0 counts as 1.
       ``TICK_DIVISOR`` x ``FC_UPDATE_INTERVAL`` must be at least 1,024
       cycles, or the posted UpdateFCs keep the others out.
   * - 0x01C
     - ``FC_INIT_P``
     - RW, checked
     - [7:0] posted header credits (24), [23:12] posted data credits (320)
   * - 0x020
     - ``FC_INIT_NP``
     - RW, checked
     - [7:0] non-posted header credits (16), [23:12] non-posted data credits
       (16)
   * - 0x024
     - ``CPL_RESERVE``
     - RW, checked
     - [7:0] completion entries (24), [24:16] completion beats (96)
   * - 0x028
     - ``ERR_LCRC``
     - RO, write clears
     - [15:0] TLPs with a bad LCRC (saturating)
   * - 0x02C
     - ``ERR_DLLP``
     - RO, write clears
     - [15:0] DLLPs with a bad CRC, counted once a beat, and every ACK and
       NAK out of range (saturating)
   * - 0x030
     - ``REPLAYS``
     - RO, write clears
     - [15:0] replays started (saturating)
   * - 0x034
     - ``ROLLOVERS``
     - RO, write clears
     - [15:0] replay number rollovers (saturating)
   * - 0x038
     - ``DROPPED``
     - RO, write clears
     - [15:0] good TLPs dropped for lack of buffer room (saturating)
   * - 0x03C
     - ``ERR_RECEIVER``
     - RO, write clears
     - [15:0] framing, decode, disparity and sync-header errors (saturating)
   * - 0x040
     - ``IRQ_STATUS``
     - W1C
     - [0] link up, [1] link down, [2] LCRC error, [3] replay rollover,
       [4] DLLP error, [5] TLP dropped, [6] L1 entered, [7] L1 exited
   * - 0x044
     - ``IRQ_ENABLE``
     - RW
     - [7:0] (0)
   * - 0x048
     - ``EQ_PRESET``
     - RW
     - [3:0] 8 GT/s, [7:4] 16 GT/s, [11:8] 32 GT/s transmitter presets that
       the block requests in equalization (4 each)
   * - 0x04C
     - ``TX_CREDITS_P``
     - RO
     - [7:0] posted header and [23:12] posted data credits left for
       transmission (as ``tl_tx_fc_ph`` and ``tl_tx_fc_pd``)

Link disable. Writing 0 to ``CONTROL.link_enable`` takes the link down. If the
transmitters are active, the LTSSM passes Disabled (``STATUS`` state 16h),
which sends TS1 with the Disable Link bit and then EIOS before the
transmitters go to electrical idle. It then waits in Detect.Quiet (state 00h)
until the bit is 1 again. The data link goes down with the link, so
``tl_link_up`` falls, ``tl_tx_ready`` stays low, unacknowledged TLPs are lost
and ``IRQ_STATUS.link_down`` is set. The pcie_dll specification, section Link
disable, gives the ordered sets on the PIPE ports, their number and order, and
what each state does.

Credit registers. ``FC_INIT_P``, ``FC_INIT_NP`` and ``CPL_RESERVE`` are taken
at the next DL_Init. A write to one of them is refused with SLVERR, and the
register keeps its value, when the data link is active, or when the values it
would leave give PH + NPH + completion entries above 64, or
2 x (PH + NPH) + PD + NPD + completion beats above 512. The second sum counts
a header beat and one padding beat for every TLP. With the reset values the
sums are exactly 64 and 2 x 40 + 320 + 16 + 96 = 512.

The credit counters load ``FC_INIT_P`` and ``FC_INIT_NP`` while the LTSSM
holds the data link down. Since DL_Init waits for owed credits, the link can
be in L0 with the data link still in DL_Inactive, and a credit register
written then is accepted but not used before the next link down, while the
refusal check already compares against it. Software must therefore write the
credit registers only while ``STATUS`` shows the LTSSM outside L0 and
Recovery, for example with ``CONTROL.link_enable`` at 0. The same holds for
``CONTROL.l1_request``, which must be written only while the data link is
active, because the block does not check it.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A read and a write accepted in the same cycle: the read returns the value
  before the write.
- A counter cleared in the cycle of one of its events reads 1 afterwards: the
  event counts.
- An ``IRQ_STATUS`` bit set by an event in the cycle it is cleared stays set.
- ``CONTROL.retrain`` and ``CONTROL.l1_request`` each start one request per
  write of 1. Writes that arrive before the LTSSM has taken an earlier one are
  merged into it.
- A write to a credit register while the data link comes up is refused if the
  link is active when the write is taken. The value the DL_Init uses is the
  one in the register when DL_Init starts.

Releases
--------

Release 2.0, the derivative with 12-entry deskew FIFOs, has the ports,
registers and timing budgets of release 1.1, with the same names, directions,
widths and reset values. ``ID`` reads the same value, and software tells the
releases apart by ``STATUS[19:16]``, the lane FIFO depth, which reads 12 in
releases 2.0 to 2.3 and 0 in releases 1.0 to 1.2. At the ports only the pin
positions change. The die is larger (pcie_dll specification, section
Derivative: outline), and the pins keep their edges, groups and lane order but
move with it, so release 2.0 has its own abstract and pin table. Its receive
lanes absorb more skew, and the result beyond that skew is specified (section
PIPE, Receive).

Release 2.1 is release 2.0 with fourteen RTL defects mended, release 2.2 is
release 2.1 with four more mended, and release 2.3 is release 2.2 with two
more mended. All four have release 2.0's ports, registers, outline and pin
edges. Release 1.2 is release 1.1 with the mends of releases 2.1 to 2.3, on
release 1.0's outline with release 1.x's lane FIFO depth. This document
states the behaviour of releases 2.3 and 1.2, which are the ones handed over.
They differ only in the skew absorbed and in what follows beyond it (section
PIPE, Receive, and section Deskew of the specification for release 1.x). The
earlier releases keep the defects that the design review lists for the
releases after them:

.. list-table::
   :header-rows: 1

   * - Release
     - Design review rows it keeps
   * - 2.2
     - F-20 and F-21
   * - 2.1
     - F-16 to F-19, and F-21 where the one-beat TLP is taken as an ACK of
       every TLP before it purges
   * - 1.0, 1.1 and 2.0
     - F-1 to F-15, F-17, F-18, the L0 case of F-16, F-21 as release 2.1,
       and of F-20 the change out of P1 (after ``rst_pclk_n`` in L0 they
       change the rate and the power-down at one edge from P1 to P0)

At the ports release 2.2 stays in Detect.Quiet after any link down above
2.5 GT/s, and never replays a one-beat TLP (a 3-DW read) by its timer. For
releases 1.0, 1.1 and 2.0, rows F-1 to F-15 mean, among others, that a replay
reloaded while it runs can stop transmission for good, that ``rst_core_n``
changes ``pipe_rate`` and ``pipe_power_down`` one ``pclk`` cycle before the
transmitters enter electrical idle, that ``rst_pclk_n`` alone can be taken by
the core as the PHY's answer to a waiting request, and that a SKP ordered set
removed by the PHY at 8b/10b (``pipe_rx_status`` 010b) can corrupt received
TLPs on that lane. Releases 1.0 and 1.1 are superseded by release 1.2 and no
longer handed over.
