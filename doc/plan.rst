pcie_dll specification
======================

``pcie_dll`` is the PCI Express data-link layer and LTSSM of our endpoint's
only link, a Gen5 x4 upstream port. It takes TLPs from the transaction layer,
gives them sequence numbers and LCRCs, keeps them for replay until the link
partner acknowledges them, frames them with DLLPs and ordered sets into
128-bit beats, and stripes the beats over four 32-bit PIPE lanes. In the other
direction it deskews the four lanes, deframes the beats, checks every TLP and
DLLP, holds each TLP in a receive buffer until its LCRC and sequence number
have checked, and hands good TLPs to the transaction layer in order. The LTSSM
trains the link from Detect to L0 at 2.5 GT/s, changes speed once to the
highest common rate with equalization, recovers from errors, and enters and
leaves L1.

The block is one flat level in ASAP7, about 48,000 placed cells and ten SRAM
macros, in a 4.5:1 strip between the PHY (south) and the transaction layer
(north). The ports and registers are specified in the pcie_dll interface
document. This document gives the behaviour behind them, the numbers that
verification needs, and the physical plan. Section names of the PCI Express
Base Specification are cited where we follow it, and every point where we
depart from it is listed in the section Simplifications.

Data format
-----------

Data moves in beats of 128 bits (16 bytes, four DW). Byte *b* of a beat is
bits ``[8*b +: 8]`` and byte 0 comes first on the link. DW *n* of a beat is
bytes 4\ *n* to 4\ *n*\ +3. On the link a beat is striped byte by byte over
the lanes, and lane *i* carries bytes *i*, *i*\ +4, *i*\ +8 and *i*\ +12 as one
32-bit PIPE word, with byte *i* in word bits 7:0, first in time. So DW *n* of
a beat is symbol *n* of the word on every lane, and a token or DLLP that starts
on a DW boundary starts on lane 0.

In 128b/130b encoding (8, 16 and 32 GT/s) a block is 16 symbols a lane, that
is four PIPE words or four beats. A data block (sync header 10b) carries the
framed packet stream and an ordered-set block (sync header 01b) carries one
ordered set on every lane. In 8b/10b encoding (2.5 and 5 GT/s) every byte has
a K flag. The PHY delivers every 8b/10b ordered set starting in byte 0 of a
PIPE word, so a received ordered set always starts a beat.

Inside the block and on the TLP streams a TLP starts at byte 0 of a beat and
its last beat is padded. Lengths are counted in DW. The largest TLP is 4 DW of
header, 64 DW of payload (256 bytes) and a 1-DW digest, 69 DW or 18 beats, and
70 DW with its LCRC.

Clocks, resets and modes
------------------------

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
     - synchronous, rising edges on every second ``clk_core`` rising edge,
       all paths timed
   * - ``pclk``
     - 1000 ps at 32 GT/s
     - PHY
     - asynchronous to both, with a period of 2, 4, 8 and 16 ns at 16, 8, 5 and
       2.5 GT/s

``clk_cfg`` has its own port and its own tree, which is balanced to
``clk_core``'s nominal latency, because every path between the two is a
single-cycle path of 941 ps without a synchronizer. A request from the cfg
domain to the core (retrain, L1 request, counter clear) is a toggle that the
core compares with its own copy. Core events reach the cfg domain held for
exactly one ``clk_cfg`` cycle. The core finds the ``clk_cfg`` edges from a
register that the cfg block toggles every cycle, and gathers events between
two edges. The LTSSM's microsecond tick is counted in ``clk_core`` from the
``TICK_DIVISOR`` register, so a reset of the cfg domain alone does not stop
the LTSSM's timers.

Every signal from ``pclk`` to ``clk_core`` or back is first sampled by a
two-flop synchronizer. Multi-bit values cross as Gray-coded FIFO pointers,
as levels that are held stable while a toggle crosses (PIPE controls), or as
levels that change only while their flag is low (training-set detection). The
constraints bound every such path to one ``clk_core`` period.

Each domain has an active-low reset input. It is synchronized by a two-flop
synchronizer in its own domain, used as a synchronous reset, and registered
once more in each region (lane column, core centre, buffer channels, cfg
block) so that no reset net crosses the strip in one cycle. A lane FIFO is
emptied on both sides when either side is reset. Each side takes the other
side's reset through a synchronizer of its own domain and holds its pointers
at zero while either reset is active. The ports seen from outside are
described in pcie_dll interface, section Clocks and resets. Inside, a reset of
one domain alone does this:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Inside the block
   * - ``rst_core_n``
     - Every core unit returns to its reset state. The LTSSM goes to
       Detect.Quiet with ``dl_down`` set and the data link to DL_Inactive.
       Both buffers, sequence numbers, credits and event counters are
       cleared, and ``IRQ_STATUS`` keeps its bits. The core half of every lane FIFO is held. The ``pclk``
       half of the PIPE control sees the reset through its own synchronizer
       and returns the PIPE outputs to their reset values (rate 2.5 GT/s, P1,
       no detection, P1's coefficients, no polarity inversion) while it lasts,
       the rate and power-down once the transmitters are in electrical idle.
       It drops a waiting detection, but a rate or power-down change that
       waits for the PHY stays on the pins until the PHY has answered it, and
       the return to the reset values is then a change of its own.
       The lanes hold their FIFO pointers, so the transmitters go to
       electrical idle. After the reset the core half of the PIPE control
       stays busy until the ``pclk`` half's taken and acknowledge toggles
       match its own toggle, so a stale acknowledge is never taken. The reset
       must last two ``pclk`` cycles at the slowest rate (32 ns) to be seen.
   * - ``rst_pclk_n``
     - The lane columns (PIPE registers, scramblers, ordered-set detection,
       FIFO pointers) and the ``pclk`` half of the PIPE control reset, and the
       core halves of the lane FIFOs are held. The transmitters go to
       electrical idle about five ``pclk`` cycles after the reset falls. The
       ``pclk`` half keeps its handshake toggles and detection result, and
       counts every rising ``pipe_phy_status`` of the reset for the request
       it waits on. A request that waits for the PHY (rate, power-down or
       detection) keeps ``pipe_rate``, ``pipe_power_down`` and
       ``pipe_tx_detect_rx`` as they are. Otherwise the rate returns to
       2.5 GT/s and the power-down to P1 once the transmitters are idle, and
       the PHY's answer to that change is waited for; a reset that ends
       before the transmitters are idle leaves both as they were. After the
       reset the PIPE control takes the core's current request again once no
       answer is due. A waiting request completes when every lane has
       answered, answers inside the reset included. A request that differs
       from the pins, such as 32 GT/s and P0 again after the return to
       2.5 GT/s and P1, is a change of its own, so the core sees it done only
       after the PHY has answered it. The transmit FIFOs stay held, and the
       transmitters in electrical idle, until the core's request is back in
       place and no answer is due. The LTSSM is not told and carries on in
       its state. The receive deskew seeks again, and the packets cut by the
       reset give framing errors on both sides, so a link in L0 goes to
       Recovery.
   * - ``rst_cfg_n``
     - The settings return to their reset values and ``IRQ_STATUS`` to 0,
       and each unit uses the new value as the section Registers in use
       states. The event counters are core state and keep counting. The tick goes on from
       the new divisor. The toggles return to 0 while the core ignores them,
       so no retrain, L1 request or counter clear is seen. Interrupt events
       during the reset are kept and appear in ``IRQ_STATUS`` after it. The
       AXI4-Lite ready outputs are low during the reset and in the first cycle
       after it.

There are two modes, each with its own constraints file: ``func`` (the clocks
above, ``scan_en`` low) and ``shift`` (all three clocks at 10 ns, ``scan_en``
high).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Modules and contents
   * - Lanes (rtl/lane)
     - ``pclk``, FIFO core side in ``clk_core``
     - ``pcie_lanes`` with four ``pcie_lane_column``: PIPE registers,
       descrambler and scrambler of both encodings, ordered-set detection,
       SKP removal, RX deskew FIFO, the lane's share of the TX FIFO. Shared:
       one TX FIFO pointer pair and ``pclk`` read command for all lanes, the
       deskew seek, the deskew read control and the receive beat register
   * - Training (rtl/train)
     - ``clk_core``, PIPE outputs in ``pclk``
     - ``pcie_ltssm``, ``pcie_os_gen`` (ordered sets and logical idle),
       ``pcie_pipe_ctrl_core`` and ``pcie_pipe_ctrl_pclk``, ``pcie_tick``,
       ``pcie_event_counters``
   * - Transmit framing (rtl/tx)
     - ``clk_core``
     - ``pcie_tx_arbiter``, ``pcie_tx_framer`` (with the lane distribution
       register), ``pcie_dllp_tx``
   * - Transmit data link (rtl/dltx)
     - ``clk_core``
     - ``pcie_dl_intake`` (``tl_tx``, sequence numbers, LCRC),
       ``pcie_replay_buffer``, ``pcie_replay_ctrl`` (ACK/NAK, replay timer,
       replay reader), ``pcie_fc_tx`` (transmit credit gates)
   * - Receive data link (rtl/rx)
     - ``clk_core``
     - ``pcie_rx_deframer``, ``pcie_rx_lcrc_check`` (two engines),
       ``pcie_dllp_rx``, ``pcie_rx_buffer`` (with ``tl_rx``), ``pcie_dl_rx``
       (sequence check, ACK/NAK scheduling), ``pcie_fc_rx``,
       ``pcie_dl_init``
   * - Control and status (rtl/cfg)
     - ``clk_cfg``
     - ``pcie_cfg_regs``: AXI4-Lite slave and registers

The common package ``pcie_pkg`` holds the K-codes, tokens, DLLP types, the
CRC functions and the scrambler steps that every unit and the testbench use.

Transmit path
-------------

Intake and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit path is cut-through. A beat accepted on ``tl_tx`` passes the
port register and a three-entry queue. At its first beat a TLP is admitted
when the data link is active, no replay is running, fewer than 64 TLPs are
unacknowledged, the replay buffer has as many free beats as the TLP needs
(its LCRC DW included) and the index holding register has room. Admission
assigns NEXT_TRANSMIT_SEQ and the TLP's start beat and writes its index
entry. Two stages then compute the LCRC, and in its first cycle in the third
stage each beat is written into the replay buffer while it is offered to the
transmit arbiter as the new-TLP source. From the edge that accepts a first
beat on ``tl_tx`` to that beat at the arbiter is 4 cycles. Nothing after the
arbiter ever stalls, so once a TLP's first beat is granted the rest must
follow without a gap, which is why ``tl_tx_valid`` stays high from sop to eop
(pcie_dll interface, section Transmit TLP stream).

``tl_tx_ready`` is a register. It is low in reset and while the data link is
not active, and otherwise low whenever the queue could not take two more
beats (one in the port register and one accepted in the next cycle). The
queue fills, and ``tl_tx_ready`` falls, whenever the TLP at its head waits for
buffer or index room or a replay, or the TLP at the arbiter waits for credit
or for the LTSSM to allow new TLPs. With nothing waiting the intake takes one
beat a cycle, also with back-to-back one-beat TLPs.

The intake reads the TLP's length and credit type from its first DW (byte 0
in bits 7:0). Fmt is bits 7:5, Type bits 4:0, TD bit 23 and Length
{bits 17:16, bits 31:24}. The length in DW is 3 or 4 (Fmt bit 0) plus the
payload (when Fmt bit 1 is set, Length 0 meaning 1024) plus TD. Messages
(Type 10rrr) and memory writes (Type 00000 with data) are posted, Cpl, CplD,
CplLk and CplDLk (Type 0101x) are completions, and everything else is
non-posted. A TLP must end where its header says and be at most 69 DW, and
the intake asserts both rules. A beat without sop outside a TLP
is dropped, which clears the tail of a TLP cut off when the data link goes
down.

Sequence numbers count modulo 4096. After reset and on ``dl_down``
NEXT_TRANSMIT_SEQ is 0 and ACKD_SEQ is 4095.

LCRC and DLLP CRC
~~~~~~~~~~~~~~~~~

Both CRCs are computed by the functions of ``pcie_pkg``, which the units and
the testbench share. The CRC register shifts left by one bit for every data
bit. The bit shifted out of the top is XORed with the data bit, and when the
result is 1 the polynomial is XORed into the shifted register. Data bits are
taken bit 0 of each byte first and bytes in link order.

.. list-table::
   :header-rows: 1

   * - CRC
     - Polynomial
     - Seed
     - Covers
     - Bytes sent
   * - LCRC
     - 04C11DB7h
     - FFFFFFFFh
     - {0000b, seq[11:8]}, seq[7:0], then every TLP byte
     - complement the 32-bit remainder and bit-reverse each byte. LCRC byte 0
       (first on the link) is the reversed complement of remainder bits
       31:24, byte 3 that of bits 7:0
   * - DLLP CRC
     - 100Bh
     - FFFFh
     - DLLP bytes 0 to 3
     - complement and bit-reverse. DLLP byte 4 is the reversed complement of
       remainder bits 15:8, byte 5 that of bits 7:0

The intake computes the LCRC a beat a cycle. Stage two takes the CRC of the
beat's valid DWs from a zero register, with the missing DWs of a last beat as
zeros at the end. Stage three winds that value back over the zero DWs and
adds the running CRC advanced by the beat's DW count. Both steps are XOR
matrices derived from the package functions at elaboration. The receive
engines split the same step into a data half and a state half.

A nullified TLP carries the complement of its good LCRC and ends with EDB.
The transmitter never nullifies a TLP.

Transmit arbiter
~~~~~~~~~~~~~~~~

The arbiter decides in one cycle what the framer packs next and registers
that grant. It keeps an exact copy of the framer's state (the DWs left over
from earlier grants, 0 to 7, and the block position of the next beat) and of
the TX FIFO space, so it knows in the decision cycle whether a grant produces
a beat. At a packet boundary it chooses in this order:

#. A packet in progress continues. Outside the data stream the ordered-set
   generator's beats pass, with our own SKP ordered sets between them.
#. The first TLP of a replay (``rp_first`` with sop). It takes a due DLLP in
   front only if its STP stays in the same beat (1 DW or less left over).
#. A due SKP ordered set, or the end of the data stream that the LTSSM has
   asked for. A due SKP yields to one replay's first TLP at most, so
   back-to-back replays cannot starve it.
#. A due DLLP: ACK or NAK first, then a PM DLLP, then a required UpdateFC
   (posted before non-posted before completion). It leads the sop beat of a
   waiting TLP, or trails the eop beat of the TLP in progress.
#. The rest of a replay.
#. A new TLP whose credit check was registered the cycle before, counting
   that cycle's grant, unless the LTSSM blocks new TLPs.
#. A routine UpdateFC, then during DL_Init the InitFC DLLPs of the three
   types in turn.
#. The leftover DWs with idle fill, or an idle beat.

A TLP does not start while the framer still holds six DWs or more, nor with
a DLLP while it holds four or more, so a replay's first TLP can wait one cycle
behind the tail of the TLP before it.
It also waits for a TLP in progress to end, since 128b/130b framing cannot cut
a TLP short.

In the cycle that opens the data stream the arbiter takes no beat from the
ordered-set generator, but whether it would take one makes no difference for
any input. The LTSSM raises ``link_l0`` only after the generator has reported
itself quiet (no command and no beat offered), and it gives the generator no
command in L0, so ``os_valid`` is low whenever the stream opens. A mutant that
raises ``os_ready`` in that cycle therefore survives every bench, as it did
all twelve runs of the sign-off bench. ``make proofs`` checks the argument in
two parts. For the LTSSM and the ordered-set generator, with every input free
after a reset, ``os_valid`` is never high while ``link_l0`` is. For the
arbiter and the framer, an arbiter that takes an ordered-set beat in the
opening cycle gives the same handshakes, grants and beats as ours whenever
``os_valid`` is low in that cycle.

The arbiter counts TX FIFO space as ``tx_fifo_free`` from the lanes minus the
beats it granted in the last four cycles, which the lanes have not counted
yet (three cycles to the lane distribution register and one for the lanes'
registered count). A grant needs at least this space:

.. list-table::
   :header-rows: 1

   * - Grant
     - Space needed
     - FIFO entries in use after it, at most
   * - the first beat of a replay's first TLP
     - 1
     - 16
   * - any other packet beat, DLLP, flush, EDS, ordered set
     - 3
     - 14
   * - an idle beat
     - 5
     - 12

So the last two entries are kept for the first beat of a replay, and idle
fill stops at 12 entries. The first replayed beat therefore never waits for a
``pclk`` read at any link rate.

The count at the arbiter runs ahead of the FIFO as ``pclk`` sees it, by the
three or four beats that are still crossing, and a short TLP or a lone DLLP
can leave a beat without data. So below a stock of 12 counted beats a grant
that ends a packet fills the rest of its beat with IDL and a lone DLLP
flushes. Every cycle then writes a beat, which is faster than the link at
every rate, and only grants above that stock can leave a cycle without one.
In L0 the FIFO as ``pclk`` sees it then keeps at least 3 beats at 32 GT/s.

A TLP may start at any stock. Once started it must be sent to its length,
and it cannot starve the FIFO on the way: every beat but the last carries
four DWs or more, and below the stock the last one is padded. A TLP beat
may also join a leftover of four or five DWs (section Packing), so
back-to-back TLPs are taken at one beat a cycle. At 32 GT/s, for example,
5-DW writes go out as 7 DWs every two cycles and fill 94.4% of the data
stream, and TLPs whose last beat is full fill all of it.

Examples. A replay of two TLPs (the first marked ``rp_first``), a new TLP, an
ACK, a required UpdateFC for non-posted credits and a routine UpdateFC for
posted credits, all offered in one cycle, go on the link as: ACK, replayed TLP
1, UpdateFC NP, replayed TLP 2, new TLP, UpdateFC P. With the link stopped and
the data stream idle the FIFO settles at 12 entries. A new two-beat TLP brings
it to 14 and the next TLP waits. A replay's first TLP still writes its first
beat (15 entries), and its second beat waits for the link.

Framing
~~~~~~~

Byte 0 of a DW is bits 7:0 and goes first on the link. A framed TLP is
len_dw + 2 DW in both encodings.

In 128b/130b the framer uses these tokens:

.. list-table::
   :header-rows: 1

   * - Token
     - Byte 0
     - Byte 1
     - Byte 2
     - Byte 3
   * - STP
     - {L[3:0], 1111b}
     - {P, L[10:4]}
     - {FCRC[3:0], seq[11:8]}
     - seq[7:0]
   * - SDP
     - F0h
     - ACh
     - DLLP byte 0
     - DLLP byte 1
   * - IDL
     - 00h
     - 00h
     - 00h
     - 00h
   * - EDS
     - 1Fh
     - 80h
     - 90h
     - 00h
   * - EDB (received only)
     - C0h
     - C0h
     - C0h
     - C0h

L is the framed length in DW, len_dw + 2, counting the STP DW and the LCRC
DW. The frame CRC is x\ :sup:`4` + x + 1 over L, L[0] first:

* FCRC[0] = L10 ^ L7 ^ L6 ^ L4 ^ L2 ^ L1 ^ L0
* FCRC[1] = L10 ^ L9 ^ L7 ^ L5 ^ L4 ^ L3 ^ L2
* FCRC[2] = L9 ^ L8 ^ L6 ^ L4 ^ L3 ^ L2 ^ L1
* FCRC[3] = L8 ^ L7 ^ L5 ^ L3 ^ L2 ^ L1 ^ L0

P makes the 15 bits of L, FCRC and P even. The EDS token has the same form
with L = 1, which makes a handy check (FCRC 1001b and P = 1 give 1Fh 80h
90h 00h). Because of that, the deframer tests a token for EDS before it tests
for STP, and an EDS never opens a TLP. Examples:

.. list-table::
   :header-rows: 1

   * - len_dw
     - seq
     - STP bytes 0 to 3
   * - 3
     - 123h
     - 5Fh 00h 61h 23h
   * - 4
     - 123h
     - 6Fh 80h 21h 23h
   * - 68
     - ABCh
     - 6Fh 04h 7Ah BCh
   * - 69
     - 005h
     - 7Fh 84h E0h 05h

A framed TLP is the STP DW, the TLP DWs and the LCRC DW. A DLLP is SDP, its
four bytes and its two CRC bytes, two DWs. The EDS goes in DW 3 of the fourth
beat of a block, behind IDL. The block position counts every beat written,
data or ordered set.

In 8b/10b the framer uses K-codes at these byte positions:

.. list-table::
   :header-rows: 1

   * - Packet
     - Bytes in order
   * - TLP
     - STP (K27.7, FBh) in byte 0 of a DW, {0000b, seq[11:8]}, seq[7:0], the
       TLP bytes, LCRC bytes 0 to 3, END (K29.7, FDh) in byte 3 of the last
       DW
   * - DLLP
     - SDP (K28.2, 5Ch) in byte 0 of a DW, DLLP bytes 0 to 3, CRC bytes 0 and
       1, END in byte 3 of the second DW
   * - logical idle
     - data 00h

Both are a whole number of DW (4 x len_dw + 8 bytes, and 8 bytes), so every
STP and SDP starts on lane 0 and PAD is never sent. The framer shifts each
DW-aligned source beat three bytes later, carrying the last three bytes of
the previous beat (or STP and the two sequence bytes at sop) into the next.
For example a 3-DW TLP with sequence number 5 is sent as five DWs, FBh 00h
05h H0, then H1 to H4, H5 to H8, H9 H10 H11 C0, and C1 C2 C3 FDh, where H are
the header bytes and C the LCRC bytes.

DLLPs carry these bytes:

.. list-table::
   :header-rows: 1

   * - DLLP
     - Byte 0
     - Byte 1
     - Byte 2
     - Byte 3
   * - ACK, NAK
     - 00h, 10h
     - 00h
     - {0000b, seq[11:8]}
     - seq[7:0]
   * - InitFC1, InitFC2, UpdateFC
     - {type, 0000b}
     - {00b, HdrFC[7:2]}
     - {HdrFC[1:0], 00b, DataFC[11:8]}
     - DataFC[7:0]
   * - PM_Enter_L1 (sent), PM_Request_Ack (received)
     - 20h, 24h
     - 00h
     - 00h
     - 00h

The flow-control type nibble is 4h, 5h, 6h for InitFC1 posted, non-posted and
completion, Ch, Dh, Eh for InitFC2 and 8h, 9h, Ah for UpdateFC (virtual
channel 0 only).

The only ordered set that the framer makes itself is SKP. In 128b/130b it is
one block: symbols 0 to 11 of each lane are AAh and symbol 12 is E1h (SKP_END).
Symbols 13 to 15 leave the framer as 00h, and the lanes put the data parity
and the LFSR there (section Scramblers). In 8b/10b it is one beat, COM and
three SKP on every lane. All other ordered sets and the logical idle outside
L0 come from the ordered-set generator (section Link training).

Packing
~~~~~~~

Every grant contributes DWs in this order: a leading DLLP (2 DWs), the head
(the STP token in 128b/130b, none in 8b/10b), the body DWs of the source beat
(4, or end_dw + 1 at eop), the tail (the LCRC in 128b/130b, two DWs ending
with END in 8b/10b), and a trailing DLLP. The framer's second stage appends
these DWs to the leftover and sends the first four as a beat whenever there
are four, so packets follow each other without a gap. A grant that leaves a
packet boundary with nothing waiting may fill the beat with IDL (a flush).

A DLLP may lead a sop beat or trail an eop beat, never sit inside a TLP. The
arbiter takes one DLLP and one source beat a cycle at most, and starts a new
grant only while the leftover is 3 DWs or less. A TLP beat without a DLLP
adds at most 6 DWs and may also join a leftover of 4 or 5. A grant adds at
most 8 DWs, so the leftover never exceeds 7 and at most one beat leaves a
cycle. Because packets start on a DW boundary and the shortest packet is an
8-byte DLLP, a beat holds at most three segments, the tail of one packet, one whole DLLP and
the head of the next, so at most two packet boundaries fall in one beat.

For example, in 128b/130b with 3 DWs left over (the last two TLP DWs and the
LCRC), a due ACK and the sop beat of a 12-DW TLP give 3 + 2 + 5 DWs. Beat 1
holds the three leftover DWs and the first ACK DW, beat 2 the second ACK DW,
the STP and TLP DWs 0 and 1, and 2 DWs are left over.

SKP schedule
~~~~~~~~~~~~

The framer counts beats written. A SKP is due 1480 beats (370 blocks) after
the first beat of the previous SKP in 128b/130b, and 295 beats (1180 symbols)
in 8b/10b. A due SKP waits for the packet in progress and for at most one
replay's first TLP. In the 128b/130b data stream it then fills IDL to the end
of the block, puts EDS in the last DW, and sends the SKP block, after which
the data stream goes on. Outside L0 it goes before the generator's next
ordered set. In 128b/130b it never goes before an idle data block, which
belongs to a data stream, nor straight after the EDS that ends the data
stream, the framer's or the one that ends the generator's idle data stream,
where the partner would take the SKP as a pause rather than the end. There
the due SKP follows the ordered set that comes after the EDS (EIEOS, SKP,
then TS1 in Recovery.RcvrLock, for example).
The count starts again whenever the FIFO runs empty. Under random traffic the
framer's unit test measured 1484 to 1508 beats between SKPs in 128b/130b and
1180 to 1296 symbols in 8b/10b.

Start and end of the data stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ordered-set generator sends SDS and the first idle data blocks in
Configuration.Idle and Recovery.Idle. When ``link_l0`` rises the framer lets
the generator finish its block and continues the data stream from the next
block boundary, without an SDS of its own. After an SDS the framer inserts no
SKP until ``link_l0`` rises. When either state leads to an ordered set instead
(TS1 of Recovery.RcvrLock or Hot Reset, the TS1 of Disabled, an EIEOS), the
generator first sends an idle data block with EDS in its last DW, and the
ordered set follows it; a state that sends nothing, such as Detect, leaves
the data stream without EDS.

When the LTSSM asks to end the data stream, or ``link_l0`` falls, no new packet
starts. Once the packet in progress has ended the framer pulses
``end_data_stream_done``. In 128b/130b it then sends IDL to the end of a block
with EDS in its last DW, but only once the generator offers its next ordered
set (or 15 cycles after the pulse), so that the FIFO never runs dry between
the EDS and the ordered set. In 8b/10b the stream simply ends at a beat
boundary. Link disable ends the data stream in the same way, so on every
exit from L0 the TLP in progress is sent whole before ``link_l0`` falls and
the data link goes down.

DLLP requests
~~~~~~~~~~~~~

The DLLP builder keeps the next DLLP framed, with its CRC, in a register. It
picks ACK/NAK first, then PM, then a required UpdateFC, then a routine one.
During DL_Init, required and routine UpdateFCs are not sent and the three
InitFC types (InitFC1 in FC1, InitFC2 in FC2) go round in turn whenever
nothing else is waiting. A request is a level held until its done pulse. The
builder registers the DLLP from the request values of one cycle, the arbiter
takes it in the next, and the done pulse comes in the cycle after the take.
The builder ignores a request for two cycles after its DLLP was taken.

``ack_done`` and ``fc_done`` are given only if the request still holds the
value that was sent (ACK/NAK type and sequence, or HdrFC and DataFC of that
type). A TLP accepted or a credit freed in the two cycles before therefore
holds the pulse back, the request stays up and the newer value goes in the
next DLLP. A done pulse always means that the current value is on its way,
which the ACK latency timer and the advertised-credit count rely on.
``pm_done`` pulses for every PM DLLP taken.

Replay
------

Replay buffer and index
~~~~~~~~~~~~~~~~~~~~~~~

Each buffer holds 512 beats in two banks of 128 bits. A bank is a pair of
``fakeram_256x64`` side by side with one address, chip enable and write
enable, and beat address bit 0 picks the bank (bits 8:1 the row). Consecutive
beats fall in different banks and each bank does one access a cycle, so a
buffer can write two beats in one cycle (the last beat of a TLP and the beat
that holds its LCRC, or the tail of one TLP and the head of the next) or write
one and read one. A bank is written alone, so a write never touches another
TLP's beats.

In the replay buffer a TLP starts on a beat and takes ceil((len_dw + 1) / 4)
beats. Its LCRC is the DW after its last DW, in the same beat when end_dw is 0
to 2, or DW 0 of the next beat when end_dw is 3. TLPs follow each other
without gaps. The index SRAM (``fakeram7_64x28``) holds, at entry seq[5:0],
{start[8:0], len_dw[6:0], seq[11:0]}, where the length includes the LCRC DW.
It is written at admission, before the TLP's first beat reaches the buffer.
The length in DW lets the framer rebuild the STP token on a replay.

Every beat is handed to its bank's write register once, in its first cycle in
the intake's third stage (two registers at the end of a TLP with end_dw 3).
A write register writes its SRAM in any cycle in which the replay reader does
not claim the bank. While active, the reader claims both banks in every cycle,
so the SRAM pins depend on registers alone. Where a read and a write meet:

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - reader active, write register full, no new beat for that bank
     - the write waits, the read uses the bank
   * - reader active, write register full, a new beat for that bank in this
       cycle
     - the register writes and a read of that bank waits one cycle. This
       cannot happen during a replay that the arbiter is taking, because new
       TLPs are then stopped
   * - a read of the beat held in a write register
     - the beat is forwarded from the register
   * - index read and pending index write
     - the read goes first and the write waits in the holding register
   * - index read of the entry in the holding register
     - the entry is forwarded from the register
   * - ACK/NAK lookup and the reader's length lookup in one cycle
     - the ACK/NAK lookup goes first and the reader's waits

Room is counted in the replay control. Used beats rise by a TLP's beats at
admission and fall at each purge by the distance that the oldest start moves.
For example 28 TLPs of 69 DW (18 beats each, 504 in all) fit and the 29th
waits for an acknowledgement, while 64 one-beat TLPs fill the index first.

ACK/NAK processing
~~~~~~~~~~~~~~~~~~

The receive unit registers the last valid ACK or NAK of a beat in NAK-loop
cycle 3, and the first one as well when the beat holds two. The two take
effect in slot order, as if they had come in two beats. The check stage
(cycle 4) range checks the first against the current state and the second
against the state that the first leaves: when the first is in range, the
second is in range if it is now and is not behind the first in sequence
order. Each one out of range counts in ``ERR_DLLP``. The last one in range
acts for both, and a first NAK in range with a TLP to replay that is followed
by one that still acts adds its own replay start (``REPLAYS`` and REPLAY_NUM)
ahead of it. An ACK that repeats the sequence number of a NAK before it
changes nothing. The index is addressed with (seq + 1)[5:0] of the one that
acts. The update stage (cycle 5) acts on it:

#. An ACK or NAK is valid when ((NEXT_TRANSMIT_SEQ - 1) - seq) mod 4096 is at
   most ((NEXT_TRANSMIT_SEQ - 1) - ACKD_SEQ) mod 4096, where ACKD_SEQ already
   includes the update of the ACK/NAK one cycle ahead. Any other value is a
   DLLP protocol error, which counts in ``ERR_DLLP`` and changes no state.
#. A valid one sets ACKD_SEQ to seq and purges every TLP up to seq. When it
   purges at least one TLP it also clears REPLAY_NUM and restarts the replay
   timer, or stops it when no sent TLP is left.
#. A valid NAK then starts a replay from seq + 1, unless no sent TLP is left.
   A NAK that leaves nothing to replay starts nothing and does not count in
   REPLAY_NUM.

``replay_empty``, which L1 entry waits for, is high when ACKD_SEQ + 1 equals
the sequence number of the next TLP to be sent and no replay is running.

Replay
~~~~~~

A replay covers the TLPs that have been sent, that is whose sop the arbiter
has taken. A TLP admitted but not yet sent is not replayed and is offered
after the replay. The replay-start register holds {start, length, seq} of the
first TLP to send. The reader takes it at a TLP boundary and puts it straight
on the SRAM address pins, then reads one beat a cycle into a three-entry
output queue whose head drives the replay source. It reads the LCRC beat
together with the last beat, from the other bank. The next TLP's length comes
from an index lookup made while the current TLP is read, so one-beat TLPs
replay with one idle cycle between them. A replayed TLP is offered only once
its second beat is at least in flight, so a read held back at the start of a
replay cannot leave a gap inside the TLP.

.. list-table::
   :header-rows: 1

   * - Event during a replay
     - Outcome
   * - NAK or replay-timer expiry
     - the replay-start register is reloaded and every read of a TLP not yet
       started on the link is dropped, even a second copy of the TLP on the
       link. The TLP on the link ends whole, so a TLP is never restarted in
       the middle, and the replay goes on from the new start, marked as the
       first of a replay
   * - ACK that acknowledges a TLP read but not yet started on the link, or
       the next TLP to read
     - the same reload and drop, from seq + 1 of the ACK, so no acknowledged
       TLP is sent (its slot can be reused). The new start stays marked as
       the first of a replay if the replay's first TLP has not been sent
   * - ACK for TLPs already sent in this replay only
     - nothing changes
   * - the next TLP is still arriving on ``tl_tx`` (sent, last beat not yet
       stored)
     - the reader waits for its last beat
   * - the next TLP has not been sent
     - the replay ends

So the first TLP of every replay is ACKD_SEQ + 1 when the arbiter takes it.
The drop takes one cycle after the reload, and no replayed sop is offered in
that cycle. A TLP whose sop the arbiter takes in the cycle of the reload
counts as on the link.

While a replay runs, new TLPs are neither admitted nor offered at sop. A new
TLP already in progress at the arbiter finishes first. A new sop offered
before the replay started may be withdrawn and is offered again after the
replay.

Replay timer and REPLAY_NUM
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer counts core cycles while it runs and ``link_l0`` is high, so it
holds its count in Recovery. It holds at zero while no sent TLP waits for
its ACK, a TLP counting as sent from its sop. It starts when the arbiter takes
the eop of a TLP, new or replayed, while it is stopped and a sent TLP is
unacknowledged, so the rest of a replayed copy whose TLP an ACK has just
purged starts nothing. An ACK or NAK that purges at least one TLP restarts it
from zero, or stops it when no sent TLP is left. A
replay start stops and clears it, so it starts again at the end of the first
TLP sent after that. When the count reaches ``REPLAY_TIMEOUT`` the timer
enters the check stage as a NAK of ACKD_SEQ in the next cycle that has no
ACK/NAK from the receive unit. A timer replay therefore starts
``REPLAY_TIMEOUT`` + 6 cycles after the eop that started the timer.

REPLAY_NUM has two bits. Every replay start, by NAK or timer, increments it
and counts in ``REPLAYS``. The step from 3 to 0 counts in ``ROLLOVERS`` and
sends the LTSSM to Recovery, and the replay goes on.

The reset value of ``REPLAY_TIMEOUT``, 1500 cycles (1.41 us), must exceed the
partner's ACK latency plus the round trip of a TLP and its ACK through both
PHYs, or good TLPs are replayed.

NAK-to-replay latency
~~~~~~~~~~~~~~~~~~~~~

Requirement 6 limits the time from a NAK DLLP leaving the receive lane FIFOs
to the first replayed beat entering the transmit lane FIFOs to 13
``clk_core`` cycles. The schedule counts from the cycle in which the beat
holding the NAK's last DW is read from the RX FIFOs (cycle 0):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - receive beat register at the centre
   * - 2
     - deframer: token positions, DLLP slots registered
   * - 3
     - DLLP CRCs checked, types decoded, the last valid ACK/NAK of the beat
       selected and registered
   * - 4
     - range check, and the replay index addressed with (seq + 1) mod 64
   * - 5
     - index entry read, then purge, REPLAY_NUM and replay request, and the
       replay-start
       register loaded
   * - 6
     - replay-start register on the bank address pins, sampled by the early
       SRAM clock
   * - 7
     - SRAM access, beat and LCRC captured into the replay output queue
   * - 8
     - the replay's first TLP offered and granted by the arbiter
   * - 9
     - framer stage 1: STP rebuilt from the stored length and sequence
   * - 10
     - framer stage 2: packing
   * - 11
     - lane distribution register
   * - 12
     - TX FIFO write at the end of the cycle

No register lies between the replay-start register and the SRAM, because the
early SRAM clock would sample it a cycle late. A replay read has priority in
the replay buffer, a replay's first TLP outranks a due SKP and due DLLPs, and
its first beat has the two reserved TX FIFO entries. So the loop takes 12
cycles while the transmitter is between packets, and 13 when the framer still
holds four or more DWs of the packet just ended. The limit is 13.
In release 2.2 one case escapes the reserve. When a replayed single-beat
TLP of 3 DW is granted onto four DWs still in the framer, and the next
replayed TLP is waiting, the beat that holds the replay's STP waits for the
ordinary room of three entries. The FIFO is then nearly full, so the wait
changes only when the beat is written, not when it leaves on the lanes.

Our own SKP ordered set cannot be cut either, and in 128b/130b it takes four
beats. So in the three cycles after a NAK leaves the DLLP receive unit a due
SKP does not put its EDS in the block, which holds it back once per SKP at
most. A SKP already under way when the replay's first TLP is offered is then
in its last beat and adds one cycle, within the 13.

We read requirement 6 as applying while the transmitter is between packets. A
TLP already on the link must finish first, because 128b/130b framing gives a
TLP's length in its STP token and cannot cut it short. That wait, up to 18
cycles for the largest TLP, is measured and reported apart from the 13 cycles.
An ordered set under way is not set apart: a SKP that the NAK meets counts
within the 13 cycles, and the bench's figure is the worst over NAKs aimed
across our SKP in steps of 0.2 cycles, some of which find it already under way
at the arbiter.

Replay coverage
~~~~~~~~~~~~~~~

At 32 GT/s one beat takes 1 ns on the link. The 512 beats of the replay
buffer hold 28 TLPs of the largest size, about 530 ns of link time with their
framing. The 64 index entries run out first for short TLPs. A two-beat TLP
(5 to 8 DW) takes 2 to 2.5 beats on the link, so 64 of them cover about 150 ns.
Full rate with short TLPs therefore needs the partner's ACK within about 150
ns of a TLP's end, and the ACK latency that the testbench's link partner uses
in the sustained workload (100 ns) meets that.

Receive path
------------

The receive pipeline counts from the beat leaving the RX FIFOs (cycle 0), as
in the NAK-to-replay schedule.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - beat in the receive beat register
   * - 2
     - deframer: token positions, TLP segments, DLLP slots registered
   * - 3
     - DLLP CRC, decode and choice registered. TLP data realigned into the
       bank write registers, data half of the LCRC step. Start, index slot
       and duplicate test at STP
   * - 4
     - bank write, or up to four cycles later while the reader holds the
       bank. State half of the LCRC step, compare, verdict registered
   * - 5
     - sequence check, then commit into the index write register, or
       rewind
   * - 6
     - index SRAM write, and the entry fetched from the write register
       when the reader has fetched every earlier one
   * - 7
     - entry registered in the reader's queue
   * - 8
     - the entry becomes the reader's current TLP
   * - 9, 10
     - data read, ``tl_rx`` output register

A TLP whose last DW is in the beat of cycle 1 shows its first beat on
``tl_rx`` 10 cycles later, one cycle later when its LCRC is the last DW of a
beat in 128b/130b (the EDB test needs the next DW).

Deframer
~~~~~~~~

In 128b/130b a data stream starts at the first data block after an
ordered-set block, with a token in DW 0. Tokens are DW-aligned on a x4 link,
so every DW of a beat is decoded as a token in parallel and a chain over the
four DWs marks the token positions from each packet's DW count.

.. list-table::
   :header-rows: 1

   * - Token
     - Recognized by
     - DWs taken
   * - STP
     - byte 0 bits 3:0 = Fh, frame CRC and parity good, L from 5 to 71
     - L
   * - SDP
     - bytes F0h ACh
     - 2
   * - IDL
     - all four bytes 00h
     - 1
   * - EDB
     - all four bytes C0h, right after a TLP's LCRC DW
     - 1
   * - EDS
     - 1Fh 80h 90h 00h in DW 3 of the last beat of a block
     - 1, ends the stream

These are framing errors in 128b/130b: a token position holding none of the
tokens above, an STP with a bad frame CRC, parity or length, an EDB that does
not follow a TLP, an EDS elsewhere, an ordered-set block inside a data stream
not ended by EDS, and a beat flagged with a lane error. After one the
deframer ignores data blocks until the next ordered-set block.

In 8b/10b a packet starts in byte 0 of a DW. STP (K27.7) starts a TLP: two
sequence bytes, the TLP, four LCRC bytes and END (K29.7) or EDB (K30.7) in
byte 3 of the last DW. SDP (K28.2) starts a DLLP of six bytes with END in byte
3 of the next DW. COM starts an ordered set, and everything up to the next STP
or SDP is ignored. Outside a packet or ordered set, data bytes and PAD (K23.7)
are idle in any byte of a DW, so a DW such as 00h PAD PAD 00h between two
packets is not an error. These are framing errors in 8b/10b: STP or SDP with a
K symbol in bytes 1 to 3, a K symbol other than PAD outside a packet or
ordered set, a K symbol inside a TLP other than END or EDB in byte 3 (PAD
included), a TLP with fewer than 3 or more than 69 DW between STP and END, a
DLLP whose second DW is not three data bytes and END, and a beat flagged with
a lane error. The deframer then waits for the next STP or SDP. It moves
the 8b/10b stream up by one byte, so that in both encodings TLP DW *k* sits at
DW *p* + 1 + *k* of the stream for an STP at DW *p*, with the LCRC right after.

A framing error in L0 pulses ``receiver_error`` to the LTSSM, which goes to
Recovery, and counts in ``ERR_RECEIVER``. A lane error in L0 outside a data
stream counts but does not send the LTSSM to Recovery. Each beat counts once,
and nothing counts outside L0. A TLP
in progress at a framing error is aborted and treated as a bad TLP (NAK, not
counted in ``ERR_LCRC``). This includes a TLP whose STP is in the beat of the
error, which has its place in the receive buffer from the STP like any other.
The deframer reports its abort with the next beat, after its start, so that
the rejection is made for that TLP and not for the one before it. A change of
encoding resets the deframer and aborts a TLP in progress.

At 8b/10b the start offset of a TLP cut in the beat of its STP only decides
whether the DW that it brought is written as a one-beat gap, and only when
the next beat comes in the very next core cycle. At 2.5 and 5 GT/s beats come
about 8 or 17 core cycles apart, so the offset never shows at the ports, and
a mutant that flips it after a framing stop survives the top-level bench. A
gap is room for at most one beat, which the credit limits already leave
spare, so either way no TLP is dropped for room. The receive unit testbench,
which gives a beat every cycle, catches the mutant (``cut_tlp_room``).

TLPs alternate between two check engines at each STP, duplicates included, so
the tail of one TLP and the head of the next in one beat go to different
engines. DLLPs are delivered in two slots. Slot 0 holds a DLLP that started in
DW 3 of the previous beat or in DW 0, slot 1 one that started in DW 1 or 2.

LCRC check
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - How the TLP ended
     - LCRC
     - Verdict
     - Action
   * - END, or no EDB after it in 128b/130b
     - good
     - good
     - sequence check
   * - END, or no EDB after it
     - other
     - bad
     - NAK, counted in ``ERR_LCRC``
   * - EDB
     - complement of the good LCRC
     - nullified
     - discarded, no NAK, not counted
   * - EDB
     - other
     - bad
     - NAK, counted in ``ERR_LCRC``
   * - framing error
     - any
     - abort
     - NAK

Receive buffer
~~~~~~~~~~~~~~

The receive buffer has the replay buffer's shape: 512 beats in two banks and
an index of 64 entries {start[8:0], len_dw[6:0], seq[11:0]} in slot order.
TLPs are stored without their LCRC from a beat address, realigned to byte 0,
with the last beat padded. The writing engine can complete two beats in one
cycle (a full beat and the TLP's padded last beat) at consecutive addresses,
so in different banks.

Each bank has a write register with two spill registers behind it, and the
SRAM writes the oldest waiting beat in every cycle in which the reader does
not take the bank. A beat that arrives while the write register's beat still
waits pushes the waiting beats one register on. The reader goes first
because it must keep up with the link. A TLP that has passed its checks still holds its
credits until it leaves on ``tl_rx``, so a reader that falls behind the
arrivals makes the partner wait for credits. With writes always first, the two
address streams met whenever the arrivals skipped a cycle or wrote two beats,
and in the workload run the reader lost 2,691 of 20,000 cycles to writes. It
delivered 0.865 beats a cycle, while the link at full use brings 0.90, so
checked TLPs queued for about 300 cycles before ``tl_rx``.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - read and waiting write on one bank in a cycle
     - the read is done and the write waits a cycle
   * - read on a bank whose three registers are full, or whose write
       waited for a read in the cycle before
     - the oldest write is done and the read waits a cycle
   * - index write and index read in a cycle
     - the write is done and the read waits a cycle, unless the written
       entry is the reader's next, which it takes from the write register
   * - reader and the index slot being written
     - only committed slots are read, so the reader never reads a slot in
       the cycle it is written

A bank takes at most one new beat a cycle, and a bank with all three
registers full always writes, so no beat is lost. The reader's next beat is
the next address, also across TLPs, so it usually takes the other bank.
Where it passes gaps left by rejected TLPs (see below) it can take one bank
in many cycles running, for example between one-beat TLPs that each follow a
nullified copy, and the second rule of the table then lets a waiting write
in every other cycle. A beat therefore reaches its SRAM at most five cycles
after it is loaded (cycle 8 for a beat of cycle 3), while the reader reads a
TLP's first beat in cycle 9 at the earliest, so it never reads a beat that
still waits.
Only TLPs with a few DW of payload (DR-1) bring more than one stored beat a
cycle. Back-to-back TLPs
of 9 DW, for example, store 3 beats for every 2.75 on the link, so the
registers of a bank can fill and the reader then waits for the writes.

At its STP (cycle 3) a TLP that is not a duplicate gets the current write
pointer as its start and one of the 64 index slots. It is refused a place, so
nothing is written and it is not acknowledged, when all 64 slots are in use or
before DL_Init has reached FC2. Each beat it writes must find room among the
512 beats, and a TLP whose beat does not fit stops writing and is marked
dropped. The verdict and sequence check come in cycle 5:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition
     - Buffer action
   * - delivered
     - good LCRC, seq = NEXT_RCV_SEQ, placed and not dropped
     - index entry {start, len_dw, seq} written as the next entry, and its
       end (start + ceil(len_dw / 4)) kept as the last delivered end
   * - rejected, no successor
     - no later TLP got a place since this one
     - slot freed, write pointer rewinds to the last delivered end
   * - rejected, successor placed
     - a later TLP got its place in an earlier cycle
     - slot freed, its beats stay as a gap

Only delivered TLPs get index entries, so entries are written and read in
the order of delivery and the reader never meets a TLP it must skip. A
rejected TLP frees its slot at once. Its beats cannot be given back while a
later TLP is being written behind them, so they stay as a gap until one of
two things happens. When a later TLP is delivered, the reader frees every
beat up to that TLP's end as it finishes it, gap included. When the newest
placed TLP is rejected, every TLP placed since the last delivered one has been
rejected too, so the write pointer goes back to the last delivered end and
the whole gap is reused at once. Most gaps end the second way, because after
a bad or lost TLP the partner's later TLPs are all ahead of NEXT_RCV_SEQ until
its replay. The first way is taken by a good TLP behind a nullified copy and
by a replay that overlaps TLPs still being checked.

A later TLP that gets its place in the cycle of the rewind takes the rewound
start. A rewind never touches a beat of a delivered TLP, and a rejected
TLP's beats that still wait in a bank write register are written before any
beat that reuses their place, because each bank writes in order. A TLP
dropped for room leaves the beats it managed to write in the gap like any
other rejected TLP.

An entry behind a gap can free all 512 beats at once. Every entry holds at
least one beat, so the reader takes a difference of zero between the entry's
end and its free pointer as 512.

Example. With ``tl_rx_ready`` low, a 64-DW posted write T0 (17 beats) is
delivered and the reader stops behind its first beats. T1 then has a bad
LCRC and T2 to T19 arrive ahead of NEXT_RCV_SEQ, so all of them are
rejected. T1 to T18 free their slots as they are rejected, and T19, the
newest, rewinds the write pointer to T0's end. The buffer holds T0 alone
again, and the replay of T1 to T19 (323 beats, 19 slots) fits behind it with
no drop and one NAK. Keeping the rejected TLPs until the stuck reader reached
them would have held 306 beats, so the replay would run out of room at T12
and its loss would bring a second NAK. With 3-DW requests the slots would run
out the same way.

A TLP whose seq is before NEXT_RCV_SEQ at its STP ((NEXT_RCV_SEQ - seq) mod
4096 from 1 to 2048) is a duplicate and gets no place. Its LCRC is still
checked, and a good one asks for an ACK. A good TLP with seq = NEXT_RCV_SEQ
that found no place or no room is dropped. It gets no ACK and no NAK, counts in
``DROPPED``, and NEXT_RCV_SEQ stays. The TLPs behind it are then ahead of
NEXT_RCV_SEQ and bring a NAK, and the partner's replay fills the gap. A TLP
that got a place but turns out to be a duplicate in cycle 5 (its twin was
accepted meanwhile) is rejected as above.

The reader prefetches up to three index entries into a queue, reads the data
beats of the current entry from their banks and captures the SRAM data
directly in the ``tl_rx`` output register, or in a skid register when
``tl_rx_ready`` is low. It issues a read only when its data will have a
register, so at most two beats wait (output register and skid register).
``tl_rx_end_dw`` is (len_dw - 1) mod 4.

The reader fetches an entry only when a queue place is free whatever it
takes in that cycle, and each fetch fills its place one cycle later. Index
writes go first, and the reader reads the index in the cycles that the writes
leave. An entry written while the reader has fetched every earlier one is
taken from the index write register instead, so a reader that keeps up never
needs the port. With ``tl_rx_ready`` high the reader then gives one beat a
cycle for TLPs of every length. A reader that has fallen behind, for example
after ``tl_rx_ready`` was low, reads one entry in every cycle without an
index write. It catches up unless one-beat TLPs keep arriving at one every
two cycles or faster (3-DW TLPs at 32 GT/s bring 0.94 x 4 / 5 = 0.75 a
cycle). It then delivers one TLP every two cycles, within the credits, until
the arrivals slow down.

On ``dl_down`` the reader finishes the TLP it has started on ``tl_rx`` and
then clears its pointers. A TLP has started once its first beat has been read
from its bank, and TLPs that have not started are discarded. Until the
pointers are cleared no TLP gets a place, however long ``tl_rx_ready`` stays
low and even when DL_Init has reached FC2 again. The write side restarts at
beat 0 while the unfinished TLP can lie anywhere, so a TLP placed earlier
could be written over beats that the reader has still to deliver. Waiting
also keeps the credits right, because the partner starts again from the full
init values, which count on an empty buffer.

Meanwhile the partner's TLPs are handled like any TLP without a place. The
first one in order counts in ``DROPPED`` and gets no acknowledgement, the
ones behind it ask for one NAK, and the partner replays them all once TLPs
get places again. If the transaction layer keeps ``tl_rx_ready`` low for
good, the partner's replay timer expires until REPLAY_NUM rolls over and the
partner retrains the link, as it would for any receiver that has stopped.

Sequence check and ACK/NAK scheduling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence arithmetic is modulo 4096. Each verdict is checked in cycle 5:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Action
   * - good, seq = NEXT_RCV_SEQ, stored
     - deliver, NEXT_RCV_SEQ + 1, clear NAK_SCHEDULED, an ACK falls due. A
       waiting NAK request becomes an ACK
   * - good, seq before NEXT_RCV_SEQ
     - duplicate, so request an ACK now, unless a NAK request is waiting
   * - good, seq after NEXT_RCV_SEQ
     - a TLP was lost ahead of it, so request a NAK unless NAK_SCHEDULED is
       set, then set it
   * - bad or abort
     - as a lost TLP, and ``ERR_LCRC`` counts a bad LCRC only
   * - nullified
     - nothing

The request to the DLLP builder is a level that holds the latest value, and
its sequence field is always NEXT_RCV_SEQ - 1. An ACK that is due is requested
when the ACK latency timer reaches ``ACK_LATENCY`` cycles (it runs while an
accepted TLP is unacknowledged and no request waits) or when 32 accepted TLPs
are unacknowledged, so that a partner with a small replay buffer keeps
sending. ``ack_done`` ends the request unless a new one is made in the same
cycle. The protocol model's findings give two rules here. An in-order TLP
accepted while a NAK waits turns the request into an ACK, which is safe
because the TLP the NAK would ask for has arrived. A duplicate never turns a
waiting NAK into an ACK, because the replay would then wait a whole
``REPLAY_TIMEOUT``.

DLLP receive
~~~~~~~~~~~~

Both DLLP slots of a beat are checked and decoded in cycle 3. The last slot
holding a good ACK or NAK is registered for the replay control, only in
DL_Active, so the replay index is never addressed for a DLLP before its CRC
and type are known. InitFC1 and InitFC2 values (virtual channel 0) go to the
transmit credit gates while the link is not in DL_Active, UpdateFC values
only in DL_Active. A bad CRC counts once a beat in ``ERR_DLLP`` (two bad
DLLPs in one beat count once). PM_Request_Ack goes to the LTSSM. Other types
are discarded.

Flow control
------------

Transmit credit gates
~~~~~~~~~~~~~~~~~~~~~

Six gates (posted, non-posted and completion headers and data) hold the
limits that the partner advertises. The first InitFC of each type sets the
limits and later InitFCs are ignored. An InitFC field of 0 makes that field
infinite. An UpdateFC sets the limit of a finite field and is ignored for an
infinite one. When both DLLP slots of a beat carry the same type, slot 1 (the
later one on the link) wins.

A TLP consumes its credits (one header, ceil(payload DW / 4) data) when the
arbiter takes its sop. It passes the gate when, for its type, (limit -
(consumed + required)) mod 2\ :sup:`N` is at most 2\ :sup:`N-1`, with N = 8
for headers and 12 for data, or the field is infinite. The check is a register
computed for the TLP that will be at the arbiter in the next cycle, with this
cycle's grant already counted, so it is correct in the first cycle of a TLP's
offer.

``tl_tx_fc_*`` show the limit minus the credits of every TLP that the intake
has accepted, 8'hFF or 12'hFFF for an infinite field, and 0 when the
difference is negative modulo 2\ :sup:`N`. A TLP whose first beat is
transferred on ``tl_tx`` in cycle *c* is included from cycle *c* + 3, and an
UpdateFC two cycles after it is decoded.

Examples. With PH = 2 and PD = 8, two posted writes of 16 bytes (4 data
credits each) pass and a third waits. An UpdateFC with PH = 3 and PD = 12
releases it, and ``tl_tx_fc_ph`` then reads 0. With a PH limit of 05h after
wraparound and 253 consumed (FDh), (05h - (FDh + 1)) mod 256 = 07h, so the TLP
passes. Two posted UpdateFCs in one beat, slot 0 with PH = 5 and slot 1 with
PH = 6, leave the limit at 6.

Receive credits and the receive buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Receive credits belong to the transaction layer's queues. Posted and
non-posted credits are counted as in PCI Express Base Specification, section
2.6.1.2. CREDITS_ALLOCATED starts from ``FC_INIT_P`` and ``FC_INIT_NP`` while
``dl_down`` is set and grows by the returns on ``tl_rx_fc_*`` once the data
link has left DL_Inactive.
CREDITS_RECEIVED grows with each TLP delivered to ``tl_rx``: one header, and
ceil(Length / 4) data credits when the TLP has data. Messages and memory writes
are posted, completions are not counted, and everything else is non-posted.
Completions are advertised as infinite (0), as an endpoint must, and never get
an UpdateFC.

A third pair of counts, the owed credits, holds the posted and non-posted
credits of every TLP that has started on ``tl_rx`` and whose credits have not
come back on ``tl_rx_fc_*``. It grows when the first beat of a TLP is loaded
into the ``tl_rx`` output register, shrinks with every return but never below
zero, and only a core reset clears it, so it carries across a link down. DL_Inactive moves to FC1
only when every owed count is zero (section DL_Init). The transaction layer
keeps the TLPs that reached it before a link down, or frees them, but in
either case returns their credits, and until then the partner is not told the
init values again. For example, with ``FC_INIT_P`` at its reset value of 24
headers and 320 data credits, a posted write of 256 bytes that is held on ``tl_rx`` by a low
``tl_rx_ready`` when the link goes down is finished after the link down and
owes 1 header and 16 data credits. If the link trains again before the
transaction layer frees the write, the data link waits in DL_Inactive. Once
the credits are back, InitFC1 advertises 24 and 320 against an empty queue.

Release 1.0 had no owed count. It ignored returns only while ``dl_down`` was
set, so the write of the example, freed after DL_Init, raised the posted limit
to 25 headers and 336 data credits against a queue of 24 and 320, and a
partner that used every credit overran the transaction layer's queue.

Everything the credits allow the partner to send must fit the receive buffer.
A rejected TLP holds no slot, and its beats come back at the next rewind or
with the next delivered TLP, so a replay needs no more room than the TLPs
took when first sent.
The transaction layer bounds the completions of its own requests by
``CPL_RESERVE`` (entries and beats), and the register bank refuses credit
values that could over-commit the buffer (pcie_dll interface, section
Registers). Each TLP takes one index entry, one beat for its header (up to 4
DW) and one more for padding at most, so a header credit is counted as two
beats on top of its data credits (one data credit is 16 bytes, one beat). The
reset values use both limits exactly:

* entries: PH + NPH + reserved entries = 24 + 16 + 24 = 64,
* beats: 2 x (PH + NPH) + PD + NPD + reserved beats = 2 x 40 + 320 + 16 + 96 =
  512.

At 32 GT/s the partner sends at most one beat per nanosecond, so 320 posted
data credits let it stream posted writes for 320 ns before it needs an
UpdateFC. A TLP that still finds no room is dropped without an ACK as above.

UpdateFC
~~~~~~~~

An UpdateFC of a type is required in DL_Active when any of these holds, and
routine when credits have only been freed and not yet advertised:

* the update timer (``FC_UPDATE_INTERVAL`` microsecond ticks) has expired
  since the last UpdateFC of the type,
* the partner had used the type up (every advertised header received, or
  fewer than 16 advertised data credits left, the largest TLP's need) and
  credits have been freed since,
* the freed but unadvertised header or data credits have reached the type's
  threshold.

The threshold, per header and data counter, is min(round trip, window / 2),
at least 1, where the window is the init register value. The credit round
trip, from a ``tl_rx_fc_*`` return to the partner's gate seeing the UpdateFC,
is taken as 64 cycles: about 6 cycles in our DLLP builder, arbiter and framer,
4 in the TX FIFO, some 20 in the two PHYs and the channel and some 20 in the
partner's receive path and credit gate, with margin. In 64 cycles the partner
can send 64 x 0.93 = 60 beats, that is 60 data credits, so the data round
trip is 64. The shortest TLP on the link is 5 DW (3-DW header, STP, LCRC), so
at most 64 x 0.93 x 4 / 5 = 48 headers arrive in a round trip.

With the reset values the thresholds are PH 12, PD 64, NPH 8 and NPD 8. An
UpdateFC for posted data goes out when 64 credits are freed, and the partner
still holds at least 320 - 64 - 60 = 196 credits while it travels. The header
windows are smaller than two round trips, so with the shortest TLPs the header
credits pace the partner whatever the threshold, and the threshold of half the
window sends an update every half window. The value advertised is the one
shown two cycles before the ``fc_done`` pulse.

The round trip above leaves out the time that a TLP spends in our receive
buffer, which the loop also contains. We measured the whole loop in the
``workload`` run, where posted writes of 8 to 64 DW stream both ways at
32 GT/s against 344 posted data credits and 40 posted headers. The steps, per
TLP over the middle half of the run, are:

.. list-table::
   :header-rows: 1

   * - Step
     - Mean (cycles)
     - Most (cycles)
   * - partner's credit gate to the STP in the deframer
     - 7
     - 8
   * - STP to verdict
     - 13
     - 22
   * - verdict to the first beat on ``tl_rx``
     - 10
     - 21
   * - first to last beat on ``tl_rx``
     - 9
     - 16
   * - last beat to the return on ``tl_rx_fc_pd`` (testbench)
     - 3
     - 3
   * - return to a required UpdateFC (threshold 64)
     - 42
     - 215
   * - required to taken by the arbiter
     - 6
     - 19
   * - taken to the partner's credit gate
     - 16
     - 19
   * - whole loop
     - 107
     - 268

The partner uses 0.78 data credits a cycle on this mix, so 344 credits last
some 440 cycles against the longest loop of 268, and the 40 headers last 475
cycles. An UpdateFC that falls due while a TLP is being sent goes at that
TLP's end, ahead of the next TLP, which gives the 19 cycles of a long TLP.
Credits returned in the two cycles before a done pulse miss the value sent and
wait for the next threshold, which gives the longest waits from a return to
its required UpdateFC. When the reader still lost its bank to every write, the
step from verdict to ``tl_rx`` took 300 cycles, the loop 398 on average and
518 at most, and the partner waited for posted data credits in 3.1% of its
slots.

DL_Init
~~~~~~~

The data link follows PCI Express Base Specification, sections 3.2 and 3.4.
DL_Inactive moves to DL_Init FC1 when ``link_l0`` is high, ``dl_down`` low and
no receive credit is owed by the transaction layer (section Receive credits
and the receive buffer).
In FC1 the DLLP builder sends InitFC1 of the three types in turn, and the
state moves to FC2 when InitFC1 or InitFC2 of all three types has been received and
each type's InitFC1 has been sent once. In FC2 it sends InitFC2 in turn and
moves to DL_Active when each InitFC2 has been sent once and an InitFC2, an
UpdateFC or a good TLP has been received. TLPs are accepted from FC2 on.
``tl_link_up`` is high from the cycle after DL_Active is entered. DL_Active
stays through Recovery and L1. ``dl_down`` returns the data link to
DL_Inactive and clears NEXT_RCV_SEQ, NAK_SCHEDULED, the requests, the credits,
both buffers and the sequence numbers of the transmit side. The receive buffer
is cleared once its reader has finished the TLP it has started on ``tl_rx``
(section Receive buffer).

Lanes
-----

Transmit lane
~~~~~~~~~~~~~

The lane distribution register writes each beat into the four lanes' shares
of the TX FIFO under one write pointer in ``clk_core``. One ``pclk`` read
pointer and one read command serve all four lanes, so the lanes start and
advance on the same ``pclk`` edge. In each lane the word is read, scrambled
and registered at the PIPE outputs. The FIFO is 16 entries deep. The core
side reports ``tx_fifo_free``, 16 minus the beats written up to the previous
cycle plus the reads seen through the synchronized read pointer, and 0 while
either side is in reset.

In 128b/130b the read side skips one ``pclk`` cycle after every 64 words
read, in which ``pipe_tx_data_valid`` is low, for the PHY's gearbox. A lane
with no word to send drives ``pipe_tx_elec_idle`` high, so the core keeps the
FIFO fed in every state that transmits (idle fill in L0, the ordered-set
generator outside it). ``pipe_tx_start_block`` and ``pipe_tx_sync_header``
(01b for an ordered-set block, 10b for a data block) come with the first word
of each block.

Scramblers
~~~~~~~~~~

Each lane has a scrambler on transmit and a descrambler on receive for each
encoding, as PCI Express Base Specification, sections 4.2.1.3 and 4.2.2.4,
describe. The RTL uses the step functions of ``pcie_pkg``:

.. list-table::
   :header-rows: 1

   * - Encoding
     - Polynomial
     - Seed
     - One bit step
     - Key bit *i* of a symbol
   * - 8b/10b
     - X\ :sup:`16` + X\ :sup:`5` + X\ :sup:`4` + X\ :sup:`3` + 1
     - FFFFh on every lane
     - shift left, and XOR 0039h if the old bit 15 was 1
     - state bit 15 - *i* before the symbol's eight steps
   * - 128b/130b
     - X\ :sup:`23` + X\ :sup:`21` + X\ :sup:`16` + X\ :sup:`8` +
       X\ :sup:`5` + X\ :sup:`2` + 1
     - lane 0 1DBFBCh, lane 1 0607BBh, lane 2 1EC760h, lane 3 18C0DBh
     - shift left, and XOR 210125h if the old bit 22 was 1
     - state bit 22 after *i* of the symbol's eight steps

A symbol is scrambled by XORing data bit *i* with key bit *i*, and the state
then advances eight steps. The lanes work a word of four symbols at a time.

In 8b/10b a COM returns the state to FFFFh, and every later symbol that is
not SKP advances it. K symbols and every symbol of an ordered set are sent
unscrambled, and data symbols outside ordered sets (packets and logical idle)
are scrambled. Because ordered sets start in byte 0 of a word, a word that
starts with COM leaves the state at FFFFh when it is a SKP ordered set, and
at FFFFh advanced by three symbols otherwise.

In 128b/130b every symbol advances the state except the symbols of a SKP
ordered set, and an EIEOS block returns it to the lane's seed. Data-block
symbols are scrambled. In TS1 and TS2 blocks symbol 0 is not scrambled and
symbols 1 to 15 are. Other ordered sets are not scrambled. In every SKP block
the transmitter puts {data parity, state[22:16]} in symbol 13, state[15:8] in
symbol 14 and state[7:0] in symbol 15, with ~state[22] in place of the data
parity when the block before was an ordered set. The data parity is the XOR
of every scrambled data-block bit sent on the lane since the last SDS or SKP.
The receiver does not check these symbols.

Receive lane
~~~~~~~~~~~~

Each lane registers its PIPE inputs, classifies each word from its raw
symbols (COM and the symbol after it in 8b/10b, the sync header and first
symbol of a block in 128b/130b), descrambles it, detects ordered sets for the
LTSSM (section Link training), and writes the deskew FIFO. SKP ordered sets
are dropped before the FIFO, whole blocks of any length in 128b/130b and
single-word SKP ordered sets in 8b/10b, so SKPs that the PHY adds or removes
never reach the core. The word in which the PHY reports a removed set
(``pipe_rx_status`` 010b) is descrambled from FFFFh, as the removed COM left
the partner's scrambler. A word with a PIPE decode or disparity error (any
``pipe_rx_status`` of 1xxb) or a bad sync header is flagged as a lane error
and reaches the deframer with its beat. So is the first word after a SKP
block in 128b/130b when the data block before the SKP did not end with the
lane's symbol of EDS, because the deframer never sees the SKP itself. The
FIFO write side never waits for the reader.

Deskew
~~~~~~

Every word that starts the data after an ordered set is written with a
deskew marker: the first word of the first data block after any ordered-set
block in 128b/130b, and the first data word after any ordered set except SKP
in 8b/10b. To align the lanes, the core asks the ``pclk`` side for a seek.
Once no lane has seen a marker for ``LANE_DESKEW_DEPTH`` + 2 ``pclk`` cycles,
the ``pclk`` side tells every lane on one edge to record its write pointer as
its boundary and to drop words until its next marker. If no marker arrives in
the next 8 ``pclk`` cycles it acknowledges, otherwise it waits for another
quiet period. The core then moves each lane's read pointer to that lane's
boundary, whose first word will be the marker. From then on it reads all four
FIFOs together whenever each holds a word, so a lane that is ahead keeps its
lead in its own FIFO and the beat is assembled from aligned words. The core
seeks again when the lanes of a beat disagree on the marker or block start,
when a lane's entry was overwritten before it was read, when a FIFO overruns,
after any lane has been out of receiver lock (``pipe_rx_valid`` low) for 64
cycles or comes back, and after either side's reset.

The skew absorbed follows from the time between the latest lane writing word
*k* and the core reading it. The core sees the write pointer after two
synchronizer flops, the first within one core period, and captures the beat
one cycle later, so the read comes at most 3 core periods (2.82 ns) after the
write. We keep one more core period as margin for the crossing path, 3.76 ns
in all. A lane *S* words ahead writes word *k* + ``LANE_DESKEW_DEPTH`` into
the slot of word *k* after (``LANE_DESKEW_DEPTH`` - *S*) word times, which
must be at least 3.76 ns. So the skew absorbed is ``LANE_DESKEW_DEPTH`` -
ceil(3.76 ns / word time) words. With the planned depth of 8:

.. list-table::
   :header-rows: 1

   * - Rate
     - Word time
     - Words lost to the crossing
     - Skew absorbed
   * - 32 GT/s
     - 1 ns
     - 4
     - 4 words, 4 ns
   * - 16 GT/s
     - 2 ns
     - 2
     - 6 words, 12 ns
   * - 8 GT/s
     - 4 ns
     - 1
     - 7 words, 28 ns
   * - 5 GT/s
     - 8 ns
     - 1
     - 7 words, 56 ns
   * - 2.5 GT/s
     - 16 ns
     - 1
     - 7 words, 112 ns

Each entry more or less moves these figures by one word, over the allowed
range of 6 to 12 entries. The depth does not change throughput, because the
core reads 1.0625 beats per ns against at most one word per ns written.

Releases 1.0 to 1.2 are built with ``LANE_DESKEW_DEPTH`` = 6, the smallest
depth accepted, which absorbs two words fewer at every rate. Release 2.0 is
built with 12 (section Derivative: deeper deskew). The receiver must
absorb the lane-to-lane skew that PCI Express Base Specification, section
Lane to Lane De-skew, allows at its pins:

.. list-table::
   :header-rows: 1

   * - Rate
     - Absorbed with 6 entries
     - Base specification
   * - 32 GT/s
     - 2 words, 2 ns
     - 5 ns
   * - 16 GT/s
     - 4 words, 8 ns
     - 5 ns
   * - 8 GT/s
     - 5 words, 20 ns
     - 6 ns
   * - 5 GT/s
     - 5 words, 40 ns
     - 8 ns
   * - 2.5 GT/s
     - 5 words, 80 ns
     - 20 ns

At 32 GT/s the depth of releases 1.0 to 1.2 falls short, which is a known
miss: the base specification's 5 ns needs 4 + 5 = 9 entries, and even the
planned 8 absorb only 4 ns. Skew that the PHY adds between its lanes comes on
top of the channel's, so the margin at the other rates is smaller than the
table shows.
The ``train`` run ends with the link trained at 32 GT/s with its lanes two
words apart, the most that 6 entries absorb there. Beyond that the result of
releases 1.0 to 1.2 is not specified (the core period kept as margin may
still absorb a third word in simulation), so no run tests it. Release 2.0
absorbs the base specification's skew with the PHY's SKP changes on top at
every rate, and it specifies what happens beyond its limit. Its lane runs
also showed that at 8 GT/s and below the FIFO's full check binds before the
crossing does, since a full FIFO counts as overrun. At 6 entries that limit
is 4 words there, not the 5 of the table, which still covers the base
specification's 2 words at those rates.

TX FIFO depth
~~~~~~~~~~~~~

The arbiter keeps the TX FIFO from running dry through a loop of counts. A
word read at a ``pclk`` edge frees an entry, the arbiter learns of it, grants
a new beat, and that beat must be written and its pointer seen by the
``pclk`` side before the FIFO runs out. Counted from the read edge, worst case:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - read pointer synchronizer in ``clk_core``, first flop within one core
       period
     - 2 core periods
   * - ``tx_fifo_free`` register
     - 1 core period
   * - arbiter grant register
     - 1 core period
   * - framer stages 1 and 2, lane distribution register, FIFO write
     - 4 core periods
   * - write pointer synchronizer in ``pclk``, first flop within one
       ``pclk`` period
     - 2 ``pclk`` periods
   * - read command register
     - 1 ``pclk`` period

That is 8 core periods and 3 ``pclk`` periods, 10.5 ns or 10.5 words at 32
GT/s. Packets may fill the FIFO to 14 entries, so the loop keeps 3.5 entries
of margin at full rate, and the two entries above 14 are the reserve for a
replay's first beat. Sixteen entries is therefore the depth, and the Gray
pointers favour a power of two. The framer's unit test, whose model of the
lanes counts a read 4 cycles after it happens, kept full rate with that count
delayed to 9 cycles and lost it from 10. At lower rates the loop holds fewer
words and the margin grows.

Lane latencies
~~~~~~~~~~~~~~

The NAK-to-replay figure is defined at the two FIFO boundaries, where cycle 0
is the cycle before the receive beat register holds the beat with the NAK's
last DW and cycle 12 ends with the TX FIFO write of the beat with the replayed
STP. The testbench sees only the ports, where the two boundaries are offset by
these latencies:

.. list-table::
   :header-rows: 1

   * - Direction
     - From
     - To
     - Latency
   * - receive
     - the ``pclk`` edge at which the PHY drives a word on ``pipe_rx``
     - the start of cycle 0, in which the word's beat leaves the FIFOs
     - 3 ``pclk`` periods, then 1 to 2 core periods
   * - transmit
     - the core edge that writes the beat into the TX FIFO
     - the ``pclk`` edge at which the word is on ``pipe_tx``
     - 5 to 6 ``pclk`` periods, plus one ``pclk`` period for every entry
       ahead of it in the FIFO and for every ``pipe_tx_data_valid`` gap on
       the way

The receive latency assumes aligned lanes, and a lane that arrives later adds its
skew. The entries ahead on transmit are not fixed. With idle fill the FIFO
holds about 12 entries when a replay's first beat is written, and up to 15.
So a port-to-port measurement must subtract the FIFO level at the write, or
it reports the queue as part of the loop.

The ports do not show that level. A beat written behind other entries leaves
``pipe_tx`` at the same moment whether it was written early or late, as long as
it is there before its turn. At 32 GT/s an entry lasts about one core cycle
and the FIFO as ``pclk`` sees it holds three to five beats, so the fixed
latencies above give the loop within a cycle or two. Below 32 GT/s an entry
lasts 4 to 17 core cycles and the FIFO sits at its limit, 12 entries of idle
fill or 14 behind a DLLP, so the ports bound the loop only from above. The
testbench therefore holds the loop to 13 cycles at 32 GT/s, and at 2.5, 5
and 8 GT/s to 13 cycles plus the 14 entries that may be ahead of the replayed
beat.

Link training
-------------

The block is an upstream port. Its LTSSM follows PCI Express Base
Specification, section 4.2.6, in the shape that a x4 endpoint needs, and
expects a downstream port as link partner that leads Configuration, the speed
change and equalization. This section gives the behaviour seen on the PIPE
pins, from which the testbench's link partner is written.

Conventions
~~~~~~~~~~~

A time in microseconds is counted on the microsecond tick, which comes every
``TICK_DIVISOR`` core cycles (1062 after reset, a value of 0 acting as 1). A
testbench speeds up every timeout by writing a small divisor. At 2.5 GT/s the
1024 TS1 of Polling.Active take 65.5 us of real time, so the divisor must
leave the 24 ms timeout longer than that, which needs a divisor of 4 or more.
A timeout of T us expires between T - 1 and T ticks after the state is
entered, and a wait of at least 1 us counts two ticks.

"Received" means that a lane has seen eight consecutive identical TS1 or TS2,
and a lane reports the newest such run. The LTSSM clears this detection on
every state change (and in equalization Phase 3 after each request it
handles), so a condition is met only by ordered sets that arrive after the
state was entered. The clear is a toggle that the lanes echo once their flags
are down, and the LTSSM ignores the flags until two cycles after the echo. It
also ignores them in the first cycle of a step within a state, which matters
only in L0, where a TS1 that becomes received in the first cycle of a step is
acted on in the next cycle that does not begin a step. So when an L1 request
has just moved L0 into its drain step with nothing left to drain, a TS1
received in that first cycle still lets one PM_Enter_L1 request out before we
go to Recovery, while one received a cycle later abandons the L1 entry before
any request. The base specification allows both, since an L0 exit cause before
step 3 abandons the L1 entry either way.
"On all lanes" means on each of lanes 0 to 3, with the same field values unless a
lane number is meant. The partner should therefore keep sending the same
ordered set for 8 plus 16 (or 32) ordered sets before it expects a reaction.
"Sent" counts complete ordered sets handed to the transmit path from the
moment the stated condition became true.

Ordered sets
~~~~~~~~~~~~

Every lane sends the same ordered set at the same time, apart from the lane
number and the equalization symbols.

TS1 and TS2 at 2.5 and 5 GT/s:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Content
   * - 0
     - COM (K28.5)
   * - 1
     - link number: PAD (K23.7) in Polling and Configuration.Linkwidth.Start,
       afterwards the link number received from the partner
   * - 2
     - lane number: PAD (K23.7) until Configuration.Lanenum.Wait, afterwards
       the lane's own index 0 to 3
   * - 3
     - N_FTS, 128
   * - 4
     - data rate identifier
   * - 5
     - training control: bit 0 Hot Reset (set only in Hot Reset), bit 1
       Disable Link (set only in Disabled), bits 7:2 zero
   * - 6 to 15
     - TS1 identifier 4Ah, TS2 identifier 45h

TS1 and TS2 at 8, 16 and 32 GT/s, one ordered-set block:

.. list-table::
   :header-rows: 1

   * - Symbol
     - TS1
     - TS2
   * - 0
     - 1Eh
     - 2Dh
   * - 1, 2, 3, 4, 5
     - link, lane (PAD is F7h), N_FTS, data rate identifier, training
       control, as at 8b/10b
     - as TS1
   * - 6
     - [1:0] EC, [2] reset EIEOS interval count (0), [6:3] transmitter
       preset, [7] use preset
     - 2Dh
   * - 7
     - [5:0] FS in Phase 1, otherwise pre-cursor coefficient C-1
     - 2Dh
   * - 8
     - [5:0] LF in Phase 1, otherwise cursor coefficient C0
     - 2Dh
   * - 9
     - [5:0] post-cursor coefficient C+1, [6] reject coefficient values,
       [7] parity
     - 2Dh
   * - 10 to 15
     - 1Eh
     - 2Dh

The parity bit makes the ones of symbols 6, 7, 8 and bits 6:0 of symbol 9
even. No DC-balance symbols are used. The block's FS is 24 and its LF is 8.

The data rate identifier (symbol 4) has bit 1 set (2.5 GT/s), bits 2 to 5
set for every rate from 5 to 32 GT/s up to ``CONTROL.max_rate`` (values above
4 act as 4), bit 6 clear, and bit 7 (speed change) set only in
Recovery.RcvrLock and Recovery.RcvrCfg while a speed change is directed.
``CONTROL.max_rate`` is taken when a state is entered.

.. list-table::
   :header-rows: 1

   * - Ordered set
     - 8b/10b
     - 128b/130b (one block)
   * - EIOS
     - COM and three IDL (K28.3), one beat
     - 16 symbols 66h
   * - EIEOS
     - at 5 GT/s only: COM, 14 EIE (K28.7), D10.2 (4Ah)
     - 00h and FFh alternating each symbol at 8 GT/s, two 00h then two FFh
       at 16 GT/s, four 00h then four FFh at 32 GT/s, repeated
   * - SDS
     - not used
     - E1h, then 15 symbols 55h
   * - logical idle
     - data 00h, scrambled
     - data block of IDL, scrambled

The block sends two EIOS at every rate when it enters electrical idle in
Recovery.Speed and L1.Entry. Disabled sends the EIOS sequence of the rate in
force instead (section Link disable). The block never sends FTS or a
compliance pattern. At 128b/130b an EIEOS is the first ordered set of
Recovery.RcvrLock, of every equalization phase and of Recovery.RcvrCfg, and
follows every 32 TS1 or TS2. At 5 GT/s an EIEOS is the first ordered set of
Recovery.RcvrLock only. SKP ordered sets are inserted by the framer between
ordered sets (section SKP schedule).

States
~~~~~~

``STATUS.ltssm_state`` reads these codes:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Sends
     - Timeout
   * - 00h
     - Detect.Quiet
     - electrical idle, P1
     - 12 ms
   * - 01h
     - Detect.Active
     - electrical idle, receiver detection in P1
     - 12 ms
   * - 02h
     - Polling.Active
     - TS1, link and lane PAD
     - 24 ms
   * - 03h
     - Polling.Configuration
     - TS2, link and lane PAD
     - 48 ms
   * - 04h
     - Configuration.Linkwidth.Start
     - TS1, link and lane PAD
     - 24 ms
   * - 05h
     - Configuration.Linkwidth.Accept
     - TS1, link N, lane PAD
     - 2 ms
   * - 06h
     - Configuration.Lanenum.Wait
     - TS1, link N, lane *i*
     - 2 ms
   * - 07h
     - Configuration.Lanenum.Accept
     - TS1, link N, lane *i* (one cycle)
     - 2 ms
   * - 08h
     - Configuration.Complete
     - TS2, link N, lane *i*
     - 2 ms
   * - 09h
     - Configuration.Idle
     - logical idle
     - 2 ms
   * - 0Ah
     - L0
     - data stream
     - none
   * - 0Bh
     - Recovery.RcvrLock
     - TS1
     - 24 ms
   * - 0Ch
     - Recovery.Speed
     - two EIOS, then electrical idle
     - 48 ms
   * - 0Dh
     - Recovery.RcvrCfg
     - TS2
     - 48 ms
   * - 0Eh
     - Recovery.Idle
     - logical idle (SDS first in 128b/130b)
     - 2 ms
   * - 0Fh to 12h
     - Recovery.Equalization Phase 0 to 3
     - TS1 with EC 0 to 3
     - 12, 12, 24, 32 ms
   * - 13h
     - L1.Entry
     - two EIOS, then electrical idle
     - 2 ms
   * - 14h
     - L1.Idle
     - electrical idle, P1
     - none
   * - 15h
     - Hot Reset
     - TS1 with the Hot Reset bit
     - 2 ms
   * - 16h
     - Disabled
     - 16 TS1 with the Disable Link bit, the EIOS sequence, then
       electrical idle
     - 2 ms

Unless stated below, a timeout leads to Detect.Quiet. ``CONTROL.link_enable``
at 0 takes the LTSSM to Detect.Quiet, through Disabled when its transmitters
are active, and holds it there until the bit is 1 again (section Link
disable). The LTSSM tells the rest of the block its state through
``link_l0`` (L0 with the data stream running), ``dl_down`` (set from reset,
and again from entry into Detect.Quiet, Hot Reset or Disabled, until the next
entry into L0, and clear through Recovery and L1), ``mode_130`` (rate in
force 8 GT/s or more), the rate in force, and the block on new TLPs (clear
only in L0 outside an L1 entry).

Detect.Quiet sets the transmitters to electrical idle, the rate to 2.5 GT/s,
power-down to P1, clears polarity and sets the 2.5 GT/s coefficients, waits
for these PIPE changes (requested only once the TX FIFO has stayed empty for
255 cycles, as for every rate or power change, so the lanes finish what they
hold first), and moves to Detect.Active after 12 ms or as soon as
any lane leaves electrical idle. A speed change and equalization become
possible again.

Detect.Active raises ``pipe_tx_detect_rx`` in P1 until the PHY answers with
``pipe_phy_status`` on every lane. A lane has a receiver when its
``pipe_rx_status`` is 011b in that cycle. With receivers on all four lanes the
block sets P0, waits for ``pipe_phy_status``, and enters Polling.Active. Any
other result, or no answer in 12 ms, returns to Detect.Quiet.

Polling.Active sends TS1 with link and lane PAD at 2.5 GT/s. A lane that
receives the TS identifiers inverted (D21.5 for TS1, D26.5 for TS2) gets
``pipe_rx_polarity`` set at once, kept until Detect.Quiet. The state moves to
Polling.Configuration when 1024 TS1 have been sent and TS1 or TS2 with link
and lane PAD, and symbol 5 bits 2 and 4 clear, are received on all lanes.

Polling.Configuration sends TS2 with link and lane PAD, and moves to
Configuration.Linkwidth.Start when TS2 with link and lane PAD are received on
all lanes and 16 TS2 have been sent after that.

In Configuration the partner assigns link number N (any value but F7h) and
lane numbers 0 to 3 on lanes 0 to 3, since lane reversal is not supported.

.. list-table::
   :header-rows: 1

   * - State
     - Next state when received on all lanes
   * - Linkwidth.Start
     - TS1 with the same link N on every lane and lane PAD: Linkwidth.Accept,
       N taken
   * - Linkwidth.Accept
     - TS1 with link N and lane numbers not PAD: Lanenum.Wait
   * - Lanenum.Wait
     - TS2 with any numbers: Lanenum.Accept
   * - Lanenum.Accept
     - in one cycle: Complete if the TS2 received in Lanenum.Wait had link N
       and lane *i* on lane *i*, otherwise Detect.Quiet
   * - Complete
     - TS2 with link N and lane *i* on lane *i*, and 16 TS2 sent after that:
       Idle
   * - Idle
     - idle received, and 16 idle symbols a lane sent after that: L0

Idle counts as received when every lane has seen eight consecutive idle
symbols (two words of data 00h, no K symbol, not in an ordered-set block, SKP
ordered sets between them ignored).

After Linkwidth.Start a lane's link number matches only when it equals N and is
not PAD. The PAD term is redundant for a legal partner. A PAD link symbol
always reads F7h, because in 8b/10b the lanes take no K symbol other than K23.7
in that place as a training set, and N is never F7h. Linkwidth.Start takes N at
2.5 GT/s from a symbol that is not PAD, and a downstream port that supports 8
GT/s or more assigns link numbers 0 to 31 only (PCI Express Base Specification,
section Training Sequences, the TS1 ordered set table). A partner limited to
2.5 GT/s could send D23.7 for N, which we exclude above. So no legal input
tells the PAD term apart, and a mutant that drops it survives, as it did all
twelve runs of the sign-off bench, whose partner assigns N = 1. No assertion
checks the argument yet.

In L0 the framer runs the data stream, and the data link starts DL_Init in
the first cycle after Detect in which it is in L0 and owes no receive credit
(section DL_Init), which can also be a later return to L0. The LTSSM goes to Recovery.RcvrLock when any of
these happens:

* TS1 or TS2 received on any lane,
* EIOS received on any lane while no L1 entry is in progress,
* loss of symbol or block lock on any lane (``pipe_rx_valid`` low for two
  ticks in a row),
* a receiver error from the deframer,
* a REPLAY_NUM rollover,
* a write of 1 to ``CONTROL.retrain``.

Before leaving L0 the block ends its data stream (section Start and end of the
data stream).

Recovery.RcvrLock sends TS1 with link N and lane *i*, at 8 GT/s and above with
EC 00b and the preset and coefficients in use. The block directs a speed
change (speed change bit set in what it sends until it enters Recovery.Speed)
when it receives TS1 with the speed change bit on all lanes, the rate in force
is 2.5 GT/s, no speed change has been made since Detect, and the highest rate
that both sides advertise (the partner's from lane 0) is above 2.5 GT/s. It
moves to Recovery.RcvrCfg when TS1 or TS2 with link N and lane *i* are
received on all lanes. Its timeout leads to Recovery.Speed with fallback to
2.5 GT/s when the rate in force was reached by a speed change in this
Recovery, and to Detect.Quiet otherwise.

Recovery.RcvrCfg sends TS2 with link N, lane *i* and the speed change bit as
directed. In 8b/10b it takes from each lane's received EQ TS2 (symbol 6 bit 7
set) the transmitter preset in bits 6:3 for the rate the speed change reaches.
A lane without an EQ TS2, or with a reserved preset above 10, uses P4.

.. list-table::
   :header-rows: 1

   * - Received on all lanes
     - Also needed
     - Next state
   * - TS2 with the speed change bit, while the block directs a speed change
     - 32 TS2 sent after the first of them was received
     - Recovery.Speed
   * - TS2 without it, or any TS2 while no speed change is directed
     - 16 TS2 sent after that
     - Recovery.Idle
   * - TS1 with Hot Reset (any one lane is enough)
     -
     - Hot Reset

The new rate is the highest rate set both in the partner's data rate
identifier (TS2 of lane 0) and in the block's own, at most
``CONTROL.max_rate``.

Recovery.Speed sends two EIOS at the old rate and enters electrical idle.
After at least 1 us, and once all receivers are in electrical idle, the block
changes ``pipe_rate`` and waits for ``pipe_phy_status`` on every lane. It then
goes to Equalization Phase 0 when the new rate is 8 GT/s or more for the first
time since Detect, and to Recovery.RcvrLock otherwise. With fallback it
returns to 2.5 GT/s and Recovery.RcvrLock, and no further speed change is
directed until Detect.

Equalization runs once, at the new rate, for that rate only. The transmitter
starts with the preset taken from each lane's EQ TS2 (or P4). Presets map to
coefficients with FS 24 (C-1 and C+1 as magnitudes, as in the TS1 and on
``pipe_tx_deemph``):

.. list-table::
   :header-rows: 1

   * - Preset
     - P0
     - P1
     - P2
     - P3
     - P4
     - P5
     - P6
     - P7
     - P8
     - P9
     - P10
   * - C-1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2
     - 3
     - 2
     - 3
     - 4
     - 0
   * - C0
     - 18
     - 20
     - 19
     - 21
     - 24
     - 22
     - 21
     - 17
     - 18
     - 20
     - 16
   * - C+1
     - 6
     - 4
     - 5
     - 3
     - 0
     - 0
     - 0
     - 5
     - 3
     - 0
     - 8

At 2.5 and 5 GT/s ``pipe_tx_deemph`` carries P1's coefficients (-3.5 dB).

.. list-table::
   :header-rows: 1

   * - Phase
     - The block sends TS1 with
     - Next when received on all lanes
   * - 0
     - EC 00b, preset in use, use preset 0, coefficients in use
     - TS1 EC 01b: Phase 1 (the partner's FS and LF are not used)
   * - 1
     - EC 01b, preset in use, symbol 7 FS (24), symbol 8 LF (8), symbol 9 the
       C+1 in use
     - TS1 EC 10b: Phase 2. TS1 EC 00b: Recovery.RcvrLock (the partner skips
       phases 2 and 3)
   * - 2
     - EC 10b, use preset 1, preset from ``EQ_PRESET`` for the new rate,
       coefficient fields 0
     - TS1 EC 10b with use preset and the requested preset (either value of
       the reject bit): Phase 3
   * - 3
     - EC 11b, reflecting the last request handled (at first the preset and
       coefficients in use, reject 0)
     - TS1 EC 11b: a request is handled. TS1 EC 00b: Recovery.RcvrLock

In Phase 2 the block requests one preset of the partner and does not evaluate
the result. A timeout in any phase leads to Recovery.Speed with fallback. In
Phase 3, once TS1 with EC 11b are received on all lanes, each lane's request
is handled at once. With use preset set, presets 0 to 10 are applied with the
coefficients of the table and a reserved preset is rejected. With use preset
clear, the coefficients are applied when C-1 is at most 6, C-1 + C0 + C+1 =
24 and C0 - C-1 - C+1 is at least 8, and rejected otherwise. The new values
reach ``pipe_tx_deemph`` within 1 us. The block's TS1 on that lane then
reflect the request (use preset and preset as requested, the coefficients now
in use, unchanged after a rejection, and the reject bit). The block then clears
its detection and waits for the next request, so the partner keeps sending a
request for 8 ordered sets after changing it, and may repeat it.

Recovery.Idle sends one SDS and then idle data blocks in 128b/130b, and
logical idle in 8b/10b. It moves to L0 when idle has been received and 16
idle symbols a lane have been sent after that (the current 4-beat unit is
finished first). TS1 with link N on all lanes lead back to Recovery.RcvrLock,
and TS1 with Hot Reset on any lane to Hot Reset. Configuration.Idle works the
same way.

Hot Reset is entered from Recovery.RcvrCfg or Recovery.Idle on TS1 with the
Hot Reset bit. The block sends TS1 with the Hot Reset bit for 2 ms and then
goes to Detect.Quiet, with ``dl_down`` set from entry.

L1 entry and exit
~~~~~~~~~~~~~~~~~

A write of 1 to ``CONTROL.l1_request`` while ``CONTROL.l1_enable`` is 1 and
the LTSSM is in L0 starts L1 entry. The block then:

#. stops new TLPs and waits until every TLP sent has been acknowledged,
#. sends PM_Enter_L1 DLLPs back to back until a PM_Request_Ack is received,
   and finishes the PM_Enter_L1 in progress,
#. ends the data stream (EDS in 128b/130b), sends two EIOS and enters
   electrical idle (L1.Entry),
#. waits at least 1 us and until all its receivers are in electrical idle,
   then sets P1 (L1.Idle). If the receivers do not go idle within 2 ms it
   goes to Recovery.RcvrLock instead.

The partner is expected to answer PM_Enter_L1 with PM_Request_Ack, repeated
until it sees our EIOS, and then to send EIOS and go to electrical idle. If
the TLPs are not all acknowledged within 2 ms of the request, or no
PM_Request_Ack arrives within 2 ms of the first PM_Enter_L1, the block gives
up, stays in L0 and lets TLPs go again, and software must write
``CONTROL.l1_request`` once more. TLPs stay blocked during L1 entry, in L1 and
in the Recovery that follows, until L0 is reached again. An L1 request outside
L0 is ignored. An L0 exit cause before step 3 abandons the L1 entry.

L1.Idle keeps the rate in force. It ends when any lane leaves electrical idle
for long enough, an EIEOS is received, or ``CONTROL.retrain`` is written with
1. The block then sets P0, waits for ``pipe_phy_status`` and enters
Recovery.RcvrLock, where it sends EIEOS (128b/130b and 5 GT/s) and TS1. The
partner leads the exit by leaving electrical idle and sending TS1.

Link disable
~~~~~~~~~~~~

Software takes the link down by writing 0 to ``CONTROL.link_enable``. The
LTSSM reads the bit in every cycle, and what it does depends on the state it
is in when it sees the 0:

.. list-table::
   :header-rows: 1

   * - State
     - Next
     - Transmitters
   * - Detect.Quiet
     - stays
     - in electrical idle
   * - Detect.Active, L1.Idle
     - Detect.Quiet at once
     - in electrical idle throughout, no ordered set is sent
   * - Recovery.Speed, L1.Entry
     - Detect.Quiet once the state has sent its two EIOS (at once if it
       already has)
     - the state's two EIOS, then electrical idle
   * - every other state (Polling, Configuration, L0, Recovery.RcvrLock,
       Recovery.RcvrCfg, Recovery.Idle, Equalization, Hot Reset)
     - Disabled
     - as below

Disabled sends on all four lanes, at the rate in force and in this order:

#. exactly 16 TS1 with the Disable Link bit (symbol 5 = 02h),
#. the EIOS sequence of the rate: one EIOS at 2.5 GT/s, two at 5 GT/s, one at
   8 GT/s and above,
#. nothing more, so ``pipe_tx_elec_idle`` rises on every lane once the lanes
   have sent what their TX FIFO holds.

The LTSSM enters Detect.Quiet three cycles after the framer has taken the last
EIOS. For example, a link in L0 at 5 GT/s sends 16 TS1, two EIOS and then
goes to electrical idle, and one in L0 at 32 GT/s sends EDS, 16 TS1 and one
EIOS. Detect.Quiet then sets 2.5 GT/s and P1 once the TX FIFO has stayed
empty for 255 cycles, so Disabled keeps the rate in force and P0.

The 16 TS1 carry the link and lane numbers that the state before sent (PAD in
Polling and Configuration.Linkwidth.Start, link N and lane PAD in
Linkwidth.Accept, link N and lane *i* afterwards), N_FTS 128, the data rate
identifier without the speed change bit, and at 8 GT/s and above EC 00b with
the preset and coefficients in use, as in Recovery.RcvrLock. Only these
ordered sets can come between them:

* the end of what the state before was sending. A training set or idle block
  already started is finished. From L0 the framer first ends the data stream
  as on every exit from L0 (section Start and end of the data stream). From
  Recovery.Idle at 8 GT/s and above the generator ends its idle data stream
  with an idle block that carries EDS in its last DW, as on every ordered set
  that follows Configuration.Idle or Recovery.Idle.
* SKP ordered sets, on the framer's schedule (section SKP schedule).
* at 8 GT/s and above, an EIEOS when 32 TS1 or TS2 have been sent since the
  last one, counting those of the states before. One that falls due with the
  16th TS1 is not sent.

Received ordered sets are ignored in Disabled. Its 2 ms timeout also leads to
Detect.Quiet, but 16 TS1 take about 1 us even at 2.5 GT/s. A 1 written to
``CONTROL.link_enable`` while Disabled runs does not shorten it. Detect.Quiet
moves on only while the bit is 1, to Detect.Active 12 ms after its entry or
as soon as any lane leaves electrical idle. A bit set again after 12 ms in
Detect.Quiet therefore starts detection at once.

The data link goes down at the entry into Disabled, in the same cycles as at
an entry into Detect.Quiet from L0. From L0 the LTSSM enters Disabled only
at ``end_data_stream_done``, with new TLPs blocked from the cycle that sees
the 0. ``link_l0`` falls at the entry, and ``dl_down`` is set from the cycle
after it. The data link returns to DL_Inactive, so ``tl_link_up`` falls,
``tl_tx_ready`` is low until the next DL_Active, TLPs not yet acknowledged
are lost, a TLP already started on ``tl_rx`` is finished and the rest of the
receive buffer is dropped, and ``IRQ_STATUS.link_down`` is set.

PIPE control
~~~~~~~~~~~~

The LTSSM makes one PIPE request at a time. Its core half holds the whole
request (rate, power-down, detection, 72 bits of coefficients, polarity) in
registers and toggles a request bit. The ``pclk`` half samples the values and
the toggle through synchronizers, uses the toggle one register later than the
values, and loads its PIPE output registers at once, or for a change of rate
or power-down once every transmitter is in electrical idle. When the rate or
power-down changes or detection is asked for, it waits for a rising
``pipe_phy_status`` on each of the four lanes (taking ``pipe_rx_status``
011b in that cycle as a detected receiver), drops ``pipe_tx_detect_rx``, and
toggles its acknowledge one cycle after the detection result has settled.
A change of both the rate and the power-down follows PIPE. Out of P0 (into
Detect.Quiet, and at a reset's return) both change at one ``pclk`` edge and
the one answer on each lane completes them. Out of P1 (back to L0 after
``rst_pclk_n``) the rate changes first, and the power-down only once every
lane has answered the rate, with an answer of its own. Nothing new is loaded
while a rate or power-down answer is due.
Coefficient and polarity changes are acknowledged without waiting. The
``pclk`` half also returns the toggle of the request it has taken, one cycle
after it loads the request. The core half takes the result through a
synchronizer and both toggles one register later, and counts a request done
when both match its own toggle. The rate only changes in electrical idle
(Recovery.Speed and Detect.Quiet). Power-down is P1 in Detect, in L1.Idle and
after reset, and P0 from Polling.Active to L1.Entry and in Disabled.

A new request abandons a receiver detection that still waits for the PHY.
The LTSSM sends it at once, and the core half passes it on as soon as the
``pclk`` half has taken the waiting one. On taking it the ``pclk`` half sets
its acknowledge to the abandoned request's toggle, so the abandoned detection
is never reported done and a detection that the PHY never answers holds up
no later request. A rate or power-down change is never abandoned, because the
PHY answers every one, so a request after it waits for that answer.

.. list-table::
   :header-rows: 1

   * - PIPE output
     - Reset value
   * - ``pipe_rate``
     - 0 (2.5 GT/s)
   * - ``pipe_power_down``
     - 2 (P1)
   * - ``pipe_tx_detect_rx``
     - 0
   * - ``pipe_tx_deemph``
     - {C+1 4, C0 20, C-1 0} on every lane
   * - ``pipe_rx_polarity``
     - 0
   * - ``pipe_tx_elec_idle``
     - all ones

Simplifications
~~~~~~~~~~~~~~~

Against PCI Express Base Specification, section 4.2.6, the LTSSM differs
in these points:

* x4 only. Every lane must detect a receiver and train. There is no lane
  reversal, no width down-configuration and no partial-lane retry in Detect.
* A single speed change from 2.5 GT/s to the highest common rate, led by the
  partner. The block never starts a speed change itself and never changes
  width or speed on its own. The equalization bypass negotiation bits are not
  exchanged, and both sides run the phases at the new rate only.
* The conditions "two consecutive" and "one received" use the lanes' detection
  of eight consecutive identical training sets.
* No Polling.Compliance, Loopback, L0s or L2, and no Configuration entry from
  Recovery. The Loopback, Disable Link and Compliance Receive bits received
  are ignored, and a TS1 with Compliance Receive in Polling does not count.
* Disabled is entered only when ``CONTROL.link_enable`` is cleared, from any
  state whose transmitters are active, where the base specification reaches
  it through Configuration or Recovery. It sends 16 TS1, the low end of the
  base specification's 16 to 32, and goes to Detect.Quiet once its EIOS are
  sent, without waiting for the partner's EIOS or electrical idle.
* Recovery.Speed and L1.Entry send two EIOS at every rate, one more than the
  base specification's sequence at 2.5 GT/s and at 8 GT/s and above.
* The timeouts of Recovery.RcvrLock (unless after a speed change),
  Recovery.RcvrCfg, Recovery.Idle and Configuration.Idle lead to Detect.Quiet,
  without the retries of the base specification.
* In Phase 2 the block requests one preset and accepts the result without
  evaluating it. Phase 3 requests are handled only when all four lanes have
  received one.
* No DC-balance symbols, no modified TS1 and TS2, N_FTS fixed at 128.
* L1 entry is given up after 2 ms without PM_Request_Ack.

Registers in use
----------------

The register bank runs on ``clk_cfg``, and the core reads each setting
directly over a timed single-cycle path. This table says where a setting
takes effect, which also fixes what a reset of the cfg domain alone changes.

.. list-table::
   :header-rows: 1

   * - Setting
     - Read by
     - Takes effect
   * - ``CONTROL.link_enable``
     - LTSSM
     - in every cycle. At 0 the LTSSM goes to Detect.Quiet, through Disabled
       when its transmitters are active, and stays there
   * - ``CONTROL.retrain``, ``CONTROL.l1_request``
     - LTSSM, as toggles
     - once per write of 1, and writes before the LTSSM has taken an earlier one
       merge with it
   * - ``CONTROL.l1_enable``
     - LTSSM
     - when an L1 request is taken
   * - ``CONTROL.max_rate``
     - LTSSM
     - at the next state entry (data rate identifier and new rate)
   * - ``TICK_DIVISOR``
     - microsecond tick
     - from the next tick
   * - ``REPLAY_TIMEOUT``
     - replay timer
     - in every cycle (compared with the count, so a count already at or
       above a newly written limit acts at once)
   * - ``ACK_LATENCY``
     - ACK latency timer
     - in every cycle, as for ``REPLAY_TIMEOUT``
   * - ``FC_UPDATE_INTERVAL``
     - UpdateFC timer
     - at every tick. 0 counts as 1. ``TICK_DIVISOR`` x
       ``FC_UPDATE_INTERVAL`` must be at least 1,024 cycles, or the posted
       UpdateFCs keep the others out: required UpdateFCs go posted before
       non-posted, and while TLPs are sent one DLLP goes out at about each
       TLP boundary, which at 2.5 GT/s comes every 323 cycles with TLPs of
       64 DW
   * - ``FC_INIT_P``, ``FC_INIT_NP``
     - receive credits
     - loaded while ``dl_down`` is set, so at the next DL_Init after a link
       down. The UpdateFC thresholds follow the registers at once
   * - ``CPL_RESERVE``
     - register bank
     - only in the refusal check of credit writes
   * - ``EQ_PRESET``
     - LTSSM
     - in equalization Phase 2, the field of the new rate
   * - ``IRQ_ENABLE``
     - register bank
     - ``cfg_irq`` one ``clk_cfg`` cycle later

Clock gating
------------

Clock gates are ``ICG`` cells behind the ``pcie_clock_gate`` wrapper. Their
test enable is ``scan_en``, which holds every gate open in shift.

.. list-table::
   :header-rows: 1

   * - Gated registers
     - Clock
     - Open while
   * - lane receive datapath (descrambled word, LFSRs, FIFO storage)
     - ``pclk``
     - in reset, the receiver is in lock or out of electrical idle, or a word
       is valid
   * - lane transmit datapath (word, LFSRs, PIPE data outputs)
     - ``pclk``
     - in reset, or a word is read or valid
   * - TX FIFO storage
     - ``clk_core``
     - a beat is written
   * - replay buffer write registers, one per bank
     - ``clk_core``
     - a beat arrives for the bank
   * - replay output queue, one per entry
     - ``clk_core``
     - the entry loads
   * - receive buffer bank write and spill registers, ``tl_rx`` output and
       skid registers
     - ``clk_core``
     - the register loads
   * - LTSSM training-set fields
     - ``clk_core``
     - one cycle after a state change or an equalization update
   * - register bank
     - ``clk_cfg``
     - a write, or reset

Electrical-idle-exit and ordered-set detection stay ungated, so a lane in
electrical idle still sees the partner leave it.

Protocol models
---------------

The ACK/NAK and replay protocol was model-checked in Murphi before its RTL was
written, in two models that ``make model`` runs outside continuous
integration.

The link model holds two link ends with one direction of TLPs: the
transmitter's sequence numbers, replay buffer, REPLAY_NUM and replay timer,
the receiver's NEXT_RCV_SEQ, NAK_SCHEDULED and ACK/NAK request, and a channel
each way that can lose or corrupt any packet. A timer expiry may happen at any
time while TLPs are unacknowledged, and Recovery is modelled as loss. It
checks that every TLP is delivered once, in order and with its own data,
that a correct partner never sends an ACK or NAK outside the valid range,
that the sequence numbers stay consistent, and that every TLP can still be
delivered and acknowledged (liveness). It leaves out credits, framing, the
data path and timing. It runs at the smallest size at which requests collide,
a replay buffer of three TLPs with sequence numbers modulo 6, and found no
error in 1,355,782 states (6 s).

The smallest modulus is twice the replay depth. With N TLPs unacknowledged,
the sequence numbers that can meet at the receiver run from NEXT_RCV_SEQ - N
(an old copy still on the link) to NEXT_RCV_SEQ + N - 1, which is 2N values.
With a modulus of 2N - 1 the model fails at once, because TLP 0 with a bad LCRC
makes TLP 1 look like a duplicate. The design has N = 64 and a modulus of
4096, far inside the limit.

The pipeline model follows the design's ACK/NAK, purge and replay pipeline
cycle by cycle, from the DLLP slots of a beat to the TX FIFO write, with the
replay index and its holding register, the two-bank replay buffer and its
holding register, the replay-start register, the reader, the arbiter's
choice and the TX FIFO count with its reserve. It checks that a replay never
reads a free or stale entry, never starts a TLP mid-way, never replays an
acknowledged TLP, keeps the holding registers from overrunning, and reaches
the TX FIFO within 13 cycles of the NAK.

The rules that the models gave and the RTL keeps:

#. The ACK/NAK range check of section ACK/NAK processing. A value outside the
   range changes no state.
#. A purge of at least one TLP resets REPLAY_NUM and restarts the replay
   timer. A NAK that purges everything starts no replay and does not count.
#. REPLAY_NUM rolling over requests Recovery, and the replay goes on.
#. An ACK during a replay moves the replay on to the oldest TLP that is still
   unacknowledged and not yet replayed. A replay pointer kept as a slot number
   across a purge fails (the model's second counterexample).
#. A NAK or timer expiry during a replay restarts it from the oldest
   unacknowledged TLP at the end of the TLP in progress.
#. On the receive side, an in-order TLP turns a waiting NAK request into an
   ACK, and a duplicate never does.

Each counterexample is a testbench case: a TLP 2048 numbers behind
NEXT_RCV_SEQ (a duplicate, answered by an ACK) and one 2047 ahead (a NAK), and
a replay-timer expiry with two TLPs unacknowledged where the partner ACKs the
first replayed TLP and the second must follow with its own sequence number and
data.

Verification
------------

The top-level testbench is written from this specification and the interface
document, apart from the RTL, and checks the block at its ports. It drives ``tl_tx``, takes ``tl_rx`` with a scoreboard that compares
every TLP with what the link partner sent, returns receive credits on
``tl_rx_fc_*`` as its transaction layer frees them, and accesses the registers
on AXI4-Lite. Its own assertions check the port rules, among them that
``tl_tx_valid`` stays high from sop to eop. The SRAM and clock-gate cells have
behavioural models of our own. A run is chosen with ``+test=NAME`` and ends
with ``BENCH PASS`` or ``BENCH FAIL``. Every run first writes a
``TICK_DIVISOR`` of 4, so a training microsecond lasts 3.76 ns.

The link partner is a root port with its PHY on the PIPE ports. It drives
``pclk`` at the rate that ``pipe_rate`` asks for, answers receiver detection,
rate and power-down changes with ``pipe_phy_status``, trains the link as the
downstream port exactly as the section Link training describes, and runs its
own data link layer: sequence numbers, LCRC, ACK/NAK, replay, flow control,
DL_Init and PM DLLPs. It checks every framing and protocol rule on what the
block sends and counts each violation. Its PHY drives random data on
``pipe_rx_data`` whenever ``pipe_rx_data_valid`` is low, in every run, since
a real PHY leaves those bits undefined. The testbench can give it lane skew in
whole PIPE words, inverted lanes, SKP ordered sets that its PHY adds or
removes, its own credits and timers, withheld ACKs or UpdateFCs, bad LCRCs,
nullified TLPs, bad DLLP CRCs, NAKs, raw DLLP pairs at a chosen DW offset, PIPE
decode errors and a bad sync header (11b) on one lane.
Both sides use the CRC, scrambler and token functions of ``pcie_pkg``
through a reference package. The partner also counts as a violation an
electrical idle of less than 20 ns between two transmissions, which is how a
TX FIFO that runs dry shows at the ports.

.. list-table::
   :header-rows: 1

   * - Run
     - Rate
     - What it shows
   * - ``train``
     - 2.5 to 32 GT/s
     - training to L0 with the ordered-set fields, speed change with EQ TS2
       presets, all four equalization phases, traffic both ways afterwards.
       Every rising ``pclk`` edge lands 400 ps early or late at random, so that
       each crossing is taken a cycle early or late at random, as a
       metastable synchronizer may resolve, and the TX FIFO's start after
       empty meets the spread of its pointer synchronizer.
       A second bring-up with the lanes two words apart, the skew limit at
       32 GT/s
   * - ``workload``
     - 32 GT/s
     - sustained full-duplex traffic, ``tx_link_pct`` and ``rx_link_pct``,
       the receive credit loop part by part (``LOOP`` lines), and the
       activity for power
   * - ``errors``
     - 16 GT/s
     - LCRC and DLLP CRC errors, an LCRC error on a TLP in the odd bank right
       after a good TLP with ``tl_rx_ready`` low, nullified TLPs followed by
       a good TLP with the same sequence number, duplicates, the two
       sequence cases of the protocol model (2048 behind, 2047 ahead), and
       a bad sync header on one lane amid TLPs (one count in
       ``ERR_RECEIVER``, Recovery, every TLP delivered)
   * - ``nak_latency``
     - 2.5 and 32 GT/s
     - ``nak_replay_cycles`` between packets with an ACK due, a SKP due and
       the TX FIFO at its limit (the same at 5 GT/s in ``resets`` and at 8
       GT/s in ``replay``). A NAK behind a TLP on the link. A NAK
       with a second DLLP in the same beat (UpdateFC, bad-CRC ACK, good ACK).
       A NAK and a timer expiry in the middle of a replay
   * - ``replay``
     - 8 GT/s
     - replays of every TLP length modulo 4 DW, replay-timer replays, the
       ACK in mid-replay case of the protocol model, REPLAY_NUM rollover
   * - ``short_tlps``
     - 32 GT/s
     - back-to-back short TLPs each way at full rate with none lost, and
       UpdateFCs while ``tl_tx`` is saturated
   * - ``dllp_pairs``
     - 32 GT/s
     - two DLLPs completing in one beat at every DW offset
   * - ``rx_backpressure``
     - 8 GT/s
     - ``tl_rx_ready`` low while the partner uses every credit and sends
       completions up to the reserve, nothing lost
   * - ``l1``
     - 32 GT/s
     - L1 entry and exit with both interrupts, and an unanswered request,
       then 20 more round trips, each a TX FIFO start from empty, with
       ``pclk`` edges moved as in ``train``. Each lane out of lock for one
       block, and a retrain whose only eight identical TS2 straddle a
       data-valid gap
   * - ``resets``
     - 5 GT/s
     - each reset alone in mid-traffic, and an access in the first cycle after
       it ends
   * - ``cfg_reset``
     - 2.5 and 32 GT/s
     - ``rst_cfg_n`` alone during training, and the microsecond tick
       measured. ``CONTROL.link_enable`` cleared in L0 at 32 and at 2.5
       GT/s: 16 TS1 with Disable Link, the rate's EIOS, electrical idle and
       Detect.Quiet held while the partner tries to train. At 2.5 GT/s,
       PAD inside a TLP (a framing error) and PAD in each byte between
       packets (idle)
   * - ``axi``
     - 2.5 GT/s
     - reset values, byte strobes, refused credit writes, the outcome rules of
       the interface document and ``cfg_irq``
   * - ``valid_violation``
     - 32 GT/s
     - ``tl_tx_valid`` dropped once inside a TLP, where the assertion must
       fire. It is expected to fail and is not part of the sign-off runs

The runs print these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - ``tx_link_pct``
     - in a window of 20,000 core cycles at 32 GT/s in which TLPs of 32 to
       256 bytes wait on ``tl_tx`` throughout, the share of the bytes the
       block sends in valid PIPE words (``pipe_tx_data_valid`` high, not in
       electrical idle) that belong to a TLP or DLLP, framing included
     - 99 or more
   * - ``rx_link_pct``
     - in the same window, the share of the partner's bytes in valid PIPE
       words, counted while it has TLPs waiting, that belong to the first
       send of a TLP or to a DLLP, framing included. Bytes spent waiting for
       our credits, in idle, or on replayed and nullified copies are not
       carried
     - 99 or more
   * - ``rx_delivered_pct``
     - the framed bytes (STP, TLP, LCRC) of the TLPs that leave on ``tl_rx``
       in the window, each once, against the same partner bytes
     - reported
   * - ``rx_intact_pct``
     - over the whole workload, the TLP bytes that leave on ``tl_rx`` against
       all TLP bytes the partner frames (first sends, replays, nullified
       copies): loss and replay alone
     - reported
   * - ``rx_partner_slot_pct``
     - in the window, the partner's slot bytes that carry its TLPs or DLLPs,
       replays included: where the block's credits hold the partner back
     - reported
   * - ``nak_replay_cycles``
     - the worst, over several NAKs aimed at different SKP phases, of the
       core cycles from cycle 0 of the NAK loop to the TX FIFO write of the
       replayed STP, section NAK-to-replay latency
     - 13 or less
   * - NAK behind a TLP
     - the same count when the NAK arrives while a TLP is being sent
     - 13 plus 18

SKP ordered sets take 1 block in 371 and the partner's ACKs and UpdateFCs
some more bytes, so neither percentage can reach 100.

``rx_link_pct`` measures the partner's stream to us the way ``tx_link_pct``
measures ours, so that the two directions compare. The partner's ACKs and
UpdateFCs answer our transmit traffic, as our DLLPs answer its traffic, so
both count as carried. What the block costs the receive direction then shows
as the bytes the partner could not use: waits for our credits, and the
replays that a NAK or a lost TLP causes. The partner sends no NAK in the
workload, so our own transmit stream has no replays to leave out.
``rx_delivered_pct`` leaves the DLLPs out and counts only what reached
``tl_rx``, and the scoreboard holds every TLP to arriving intact and in
order.

The unit testbenches under tests/unit check each unit alone in the simulator
and in Verilator before the top-level runs, and the protocol models run with
``make model``. The project's own checks cover what sign-off does not measure:

* a scan shift simulation through every chain of the layout netlist, at 100
  MHz with ``scan_en`` high, where a pattern must come out whole after the
  chain's length, inverted when the length is odd,
* a four-state simulation in which no control output is unknown after the
  three resets,
* a target check on the database with the tree built: insertion delay of each
  clock, skew among sinks without an offset, the skew table against the tree,
  hold-buffer share of standard-cell area and SLVT share of cells,
* a floorplan check of the placed design and the flow's settings:
  utilization, macro keep-outs and orientation, pin sides and lane order, scan
  chains and routing layers,
* a placed-design check: no unconstrained endpoint, no constraint that
  matches nothing, every macro legal, every supply pin on a supply net.

Physical plan
-------------

Size
~~~~

The block is larger than first planned. The first estimate was about 40,000
synthesized cells and 48,000 placed, with 6,700 um2 of standard cells, which
at 53% and 4.5:1 gave a core of about 326 x 72 um. Trial synthesis at the
accepted deskew depths (run 001) gave 57,365 cells at depth 6, 57,799 at 8
and 59,040 at 12, so each FIFO entry costs about 210 cells over the four
lanes and the size comes from the units themselves. Depth 6, the nearest to
the estimate, is the design's.

The measured size is now the plan. At RTL freeze the block synthesizes to
58,391 cells and places 70,341 (run 020, after scan, the clock tree and hold
repair), with 11,136 um2 of standard cells and 5,793 um2 of SRAM (eight
macros of 702 um2 and two of 88 um2). At 53% of the core this needs
(11,136 + 5,793) / 0.53 = 31,940 um2, so the outline is fixed at
385.128 x 85.59 um (die 32,963 um2) with a core of 382.968 x 83.43 um
(31,951 um2, 53.4% in run 020).

Floorplan
~~~~~~~~~

The strip has three bands. The north band holds the ten SRAMs in one row
along the north edge (42 um tall). They are placed in R0 or MY only, because
R90 would turn their M4 supply stripes parallel to the M5 straps. The receive
buffer's four SRAMs sit west of the centre and the replay buffer's east of it,
as face-to-face pairs (MY, channel, R0). All pins of a macro lie on its west
edge, so a pair's pins face each other across a 12 um channel. A pair holds
the same 64-bit half of both banks, and its channel holds that half's write
registers, read select and room for hold buffers. Only the two banks'
addresses and controls then cross an SRAM, on M6, the one horizontal layer
above the macros. Each index SRAM sits at its group's
inner end, next to the control logic. The TL pins lie over their buffer
groups and route over the SRAMs on M5 to M7. The centre, at full height
between the two groups, holds the framer, deframer, data-link units and
LTSSM. The south band holds the four lane columns, each about 80 um wide,
with their FIFOs along their north side. Lanes 0 and 3 lie about 125 um from
the centre, so the lane distribution and receive beat registers are placed
at the centre and the lane columns register every command again. The cfg
block sits at the east end by the AXI4-Lite pins.

Pins
~~~~

PIPE is on the south edge, lanes 0 to 3 from west to east in the PHY's order.
The TLP streams are on the north edge, ``tl_rx_*`` over the receive buffer
and ``tl_tx_*`` over the replay buffer and the intake east of it. The
``tl_tx_fc_*`` credit outputs form a group of their own at the replay
buffer's inner end, next to the credit unit. AXI4-Lite is on the east edge and scan
on the west edge. ``clk_core``, ``clk_cfg``, ``rst_core_n`` and ``rst_cfg_n``
are at the north centre, ``pclk`` and ``rst_pclk_n`` at the south centre.
Every port is registered at the block's edge. Port budgets count from the
mean clock arrival at the port registers, which carry no scheduled offset:
400 ps of ``pclk`` for PIPE, 425 ps of ``clk_core`` for the TLP streams and
1,000 ps of ``clk_cfg`` for AXI4-Lite, for inputs and outputs alike.

Cells and power grid
~~~~~~~~~~~~~~~~~~~~

Flops, the clock tree, fill and the port drivers are RVT. LVT and SLVT are
used where timing needs them, with SLVT at most 32% of cells. Signals route
on M1 to M7, and M8 and M9 carry power only.

The grid has M1 and M2 rails, an M5 and M6 mesh, sparse M7 straps (M6 and M8
both run horizontally, so M7 joins them), M5 straps over each SRAM to reach
its M4 supply stripes, and M8 and M9 straps that are the block's supply pins.
The strap pitches are set for a 3% static drop at the workload's power, with
4 mW per 256x64 SRAM and 1.5 mW per 64x28.

Clock trees
~~~~~~~~~~~

Each clock is fed from the centre of its edge. ``clk_core`` has a trunk along
the strip on the upper clock layers with local trees, aiming at 300 ps of
nominal insertion (limit 350 ps) and 50 ps of skew among sinks without an
offset (limit 80 ps). ``clk_cfg`` starts beside it and is balanced to it at the
cfg block. ``pclk`` runs a trunk along the south band.

Scheduled skew
~~~~~~~~~~~~~~

Every offset is one row of the skew table (flow/skew_table.tcl): clock,
register or macro pattern, offset in ps and reason. The flow applies the
table after the tree is built and before timing repair, and a project script
holds the routed tree to it within 15 ps. Offsets stay within 150 ps of
nominal latency, and port registers carry none. Offsets are stated and
matched at the slow corner, where they buy setup time. At the fast corner the
same tree gives roughly half the offset, and hold is judged on those real
values. An early offset cannot come from an added buffer, so early sinks are
connected to a higher level of the tree after it is built. Late offsets are
delay cells on leaf nets.

The first rows are the SRAM clock pins, about 100 ps early. That gives the
read paths (replay buffer to the replay output queue, receive buffer to the
``tl_rx`` registers) the time that the 218 ps access and the wire take, and
eases hold into the SRAMs. The write registers sit beside the SRAM pins, and
the replay read address comes straight from the replay-start register at the
centre, which has the rest of the cycle for about 100 um of wire. Hold after
the SRAMs stays safe because even the early access time (196 ps) is longer
than the offset. Further rows come from placed timing reports, each with its
hold exposure at the fast corner checked on the next stage.

The SRAM Liberty views are typical only, so timing derates them by 10%, and
every figure that rests on them is an estimate.

Scan
~~~~

Every flop is a scan flop (``SDFH*``, which has only an inverting output, so
chains invert). Flops are swapped after the floorplan, and chains are
stitched by location after the first global placement, within one clock
domain (chains 0 to 9 ``clk_core``, 10 to 13 ``pclk``, 14 and 15 ``clk_cfg``).
Inside a domain they are ordered from later to earlier offsets, so that shift
paths add no hold exposure, and they are stitched again whenever the skew
table changes. No chain ends on a synchronizer's first stage. Each
``scan_out`` is its chain's last output ANDed with ``scan_en`` and driven by a
port buffer at the pin. In functional mode the port then stays at 0 from
reset on, whichever flop ends the chain, and none of the block's switching
reaches it. ``scan_en`` has its own buffer tree. Clock gates held open by
``scan_en`` pass no edge in the router's own timer, so shift-mode hold is
judged on sign-off's figures.

Derivative: deeper deskew
-------------------------

Release 2.0 is a derivative of release 1.1 whose lane FIFOs hold 12 entries
instead of 6. With them the receiver absorbs the lane-to-lane skew that the
base specification allows at 32 GT/s with the PHY's own SKP changes on top,
which releases 1.0 and 1.1 cannot do (section Deskew). Everything else in this
specification holds for release 2.0 as written, apart from the outline, the
pin positions, the spare cells, the behaviour beyond the absorbed skew and the
new ``STATUS`` field described below, and the defects below.

Release 2.1 is release 2.0 with fourteen defects of its RTL mended
(deep/r21/rtl.patch, with deep/r21/tb.patch for the testbench, applied after
release 2.0's patches), laid out again on release 2.0's outline. Releases
2.2 and 2.3 mend six more. This specification states release 2.3's behaviour
throughout. Releases 1.0, 1.1 and 2.0 keep the defects that the design review
lists for release 2.1 (rows F-1 to F-15), and release 1.2 mends them on
release 1.x (section Release 1.2).

Its sources are release 1.0's with ECO 1's patches, which make release 1.1,
and four more. deep/deep_rtl.patch sets the default of ``LANE_DESKEW_DEPTH``
in rtl/pcie_dll.sv to 12. deep/deep_rtl_deframer.patch and
deep/deep_rtl_deskew.patch send the LTSSM to Recovery where a lost alignment
left the link in L0 with no data (section Derivative: skew beyond the
limit), and deep/deep_rtl_status.patch makes ``STATUS[19:16]`` read the depth
(Design review, section Release 2.0, R2-12). ``make deep-sources`` applies
them to a copy under build/deep/src, and no second copy of the RTL is
committed. The depth is set
in the source of the copy and not by a tool option, because the sign-off
bench and the sign-off check of the netlist against the RTL read the sources
as written (Design review, section Release 2.0, R2-3). The derivative has its
own sign-off configuration (signoff/pcie_dll_deep.toml) with the block's
targets and locked limits. In place of a fixed die area the limits hold the
utilization and aspect ratio of section Derivative: outline, and they add two
bench goals, the bound of section NAK-to-replay latency and the skew derived
below.

Derivative: skew absorbed
~~~~~~~~~~~~~~~~~~~~~~~~~

The skew to absorb has two parts. The first is what the base specification
allows between lanes at the receiver's pins. The second comes from the PHY,
whose elastic buffer adds or removes SKP on each lane on its own. Each change
moves that lane by up to one 32-bit word, so two lanes can drift two words
further apart than they arrive. The need in words is therefore the base
specification's skew rounded up to whole words, plus two. At 32 GT/s that is
5 + 2 = 7 words. At 16 GT/s the 5 ns are 2.5 words, which round up to 3, so
the need there is 5 words.

With 12 entries the rule of section Deskew, 12 - ceil(3.76 ns / word time)
words, gives 8 words at 32 GT/s and 10 at 16 GT/s. At 8 GT/s and below it
would give 11, but there the FIFO's own full check binds first. The leading
lane holds the marker and every word it is ahead, and a FIFO that holds all
12 entries counts as overrun, so the lead can be 10 words at most (the lane
runs found this at 2.5 GT/s, where 11 words ended the seek in an overrun).
The absorbed skew is therefore the smaller of the two limits:

.. list-table::
   :header-rows: 1

   * - Rate
     - Word time
     - Words lost to the crossing
     - Absorbed with 12 entries
     - Base specification at the pins
     - Needed with two SKP words
   * - 32 GT/s
     - 1 ns
     - 4
     - 8 words, 8 ns
     - 5 ns
     - 7 words
   * - 16 GT/s
     - 2 ns
     - 2
     - 10 words, 20 ns
     - 5 ns
     - 5 words
   * - 8 GT/s
     - 4 ns
     - 1
     - 10 words, 40 ns
     - 6 ns
     - 4 words
   * - 5 GT/s
     - 8 ns
     - 1
     - 10 words, 80 ns
     - 8 ns
     - 3 words
   * - 2.5 GT/s
     - 16 ns
     - 1
     - 10 words, 160 ns
     - 20 ns
     - 4 words

At 32 GT/s the 8 words leave one word of margin over the 7 needed. Depth 11
would leave none, so the derivative takes 12, the largest depth accepted. At
the lower rates the margin is wide. The derivative's sign-off requires
``bench_lane_skew_words`` of at least 7, the need at 32 GT/s, as measured by
the lane-skew runs of the testbench.

The deeper FIFO changes three things in the lanes. First, the pointers grow
from 4 to 5 bits. As at depth 6, a pointer counts over twice the depth (0 to
23) and is Gray coded after an offset is added, 2 to the power of (bits - 1)
minus the depth (4 here, 2 at depth 6). Its codes then run from 4 to 27, and
the wrap from 27 back to 4 changes one bit like every other step. Second, the
seek's quiet period of ``LANE_DESKEW_DEPTH`` + 2 = 14 ``pclk`` cycles stays
longer than the largest skew absorbed (10 words), so when the seek is
commanded no lane can still be on its way to a marker that another lane has
already written. Third, each lane's read multiplexer in ``clk_core``, ahead of
the receive beat register at the centre, gains one level. The crossing itself
is unchanged, with Gray pointers through the same two-flop synchronizers, so
the words lost to it are those of section Deskew.

Derivative: skew beyond the limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Skew beyond the absorbed column of the table above (more than 8 words at 32
GT/s, more than 10 at 16 GT/s, more than 10 at 8 GT/s and below) is not
carried, but it never leads to wrong data. The rule, which a test can check
at the ports, is that every TLP the block hands to the transaction layer on
``tl_rx`` is one that the partner sent, in order and once, whatever the skew.

The rule holds because a beat that the deskew cannot align is flagged. When
the lanes of a beat disagree on a marker or block start, when an entry was
written over before it was read, or when a FIFO overruns, the beat carries the
lane error flag and the core seeks again (section Deskew). Each entry keeps
the lap bit of the write pointer that wrote it, and the read compares it with
its own, so a lane that slips by exactly one FIFO depth is caught too. At 12
entries such a slip is three 128b/130b blocks, so block starts would still
agree. A lane cannot slip by two depths unseen, because the others overrun
their FIFOs first.

The deframer takes a flagged beat in a data stream as a framing error
(section Deframer). The TLP in progress is aborted and NAKed, so it never
reaches ``tl_rx``, and ``ERR_RECEIVER`` counts the error. In L0 the LTSSM then
leaves L0 for Recovery, and the base specification's Recovery follows
(section States). A framing error in Recovery.Idle leaves the deframer
waiting for an ordered set. At 128b/130b none comes in L0, because the lanes
drop SKP, so in releases 1.0 and 1.1 the link then carried no TLP until the
replay number rolled over, some 6,000 cycles later. Releases 2.0 and 1.2 send the
LTSSM to Recovery when a data beat finds the deframer still waiting in L0
(a one-line patch of the deframer, found by the lane-skew runs).

A seek can also start with no flagged beat to announce it: a FIFO that
overruns before the first read, a lane that loses its lock for 64 cycles or
regains it, or a seek that started in Recovery.Idle and is still pending
when L0 starts. The lanes' data is then lost until the seek ends, and in
8b/10b it never ends in L0, because its marker only follows an ordered set
other than SKP. In releases 1.0 and 1.1 the link then sat in L0 with no data
until the replay number rolled over, or for good if the data link was not yet
up. In releases 2.0 and 1.2 the deskew control knows when the link is in L0. While it
seeks there, the LTSSM goes to Recovery, whose ordered sets let the seek end,
and each such start counts once in ``ERR_RECEIVER`` (a patch of the deskew
control and the top level).

Just beyond the limit the outcome depends on the phase of ``pclk`` against
``clk_core``. The read of a word comes 2 to 3 core periods after the latest
lane wrote it, and the limit keeps one more core period as margin, so at
32 GT/s a lead of 9 words (3 ns before the slot is written again) is carried
and a lead of 10 words (2 ns) may be. At 16 GT/s 11 words may be carried. At
11 words and more at 32 GT/s, 12 at 16 GT/s and 11 at 8 GT/s and below every
such beat is flagged. In the band the block may carry the traffic with no
error or flag beats as above, and either outcome is correct as long as no
wrong data passes. The lane-skew runs of the testbench check the 10-word
limit at 16 GT/s, 9 words at 32 GT/s with either outcome accepted, and 11
words at 32 GT/s and 12 at 16 GT/s, where the flag must come.

Derivative: deframer restart on a seek
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A seek drops every word up to its marker, so the ordered sets that would end
the data stream never reach the deframer. A TLP cut by a lane's lock loss
would then still be in progress when the next data stream begins, and its
stale length would end that stream with a framing error. The deframer
therefore starts clean in every cycle that the deskew seeks with no beat, as
it does at a rate change, and aborts the TLP in progress, which is NAKed and
counted in no error register. A NAK also waits while the LTSSM ends the data
stream and goes out once L0 returns, so that the replay it asks for is not
sent into our own Recovery. The ``lane_stop`` run requires exactly one exit
from L0 for each lock loss, no LCRC error and no replay on the partner's
timer.

Derivative: outline
~~~~~~~~~~~~~~~~~~~

The outline is derived from the derivative's own synthesis, scaled by the
growth that release 1.0 showed from synthesis to layout. The derivative's
synthesis (run 037), with release 1.0's script and settings, gives:

.. list-table::
   :header-rows: 1

   * - Sources
     - Cells
     - Registers
     - Standard cells (um2)
   * - Release 1.0
     - 59,331
     - 14,466
     - 9,007.7
   * - Release 2.0
     - 61,126
     - 15,547
     - 9,416.8

Release 1.1's sources alone give 59,479 cells, so the deeper FIFOs add 1,647
cells. Most of the 1,081 registers added to release 1.0 are the 24 new
entries of 41 bits (984 flops), and ECO 1's 55 flops and the wider pointers
make up the rest.

Release 1.0's 9,007.7 um2 of standard cells grew to 11,136 um2 after scan,
the clock tree and hold repair (run 020), and to 11,299 um2 routed (run 034).
Scaled by the same factors, the derivative's 9,416.8 um2 become about
11,640 um2 after the tree. Note that run 020 had the sources at RTL freeze,
a few hundred cells short of release 1.0, so this first estimate is low. We
used it only for a first layout and then fixed the outline, as for release
1.0, from the cells measured after the tree.

The die stays a 4.5:1 strip. As in release 1.0 the ratio is the die's, not
the core's (Design review, section Release 2.0, R2-2), and the core keeps
release 1.0's margin of 1.08 um on every side and a whole number of 0.27 um
rows. The first layout (run 037) had 314 rows, a die of 391.23 x 86.94 um
around a core of 32,985 um2. After scan, the tree and hold repair it held
11,877 um2 of functional standard cells (spares and taps not counted), 2%
more than the estimate. At 53% with the 5,793 um2 of SRAM that needs
(11,877 + 5,793) / 0.53 = 33,340 um2 of core, which 316 rows give. The core
is then 316 x 0.27 = 85.32 um tall, the die 87.48 um tall and
4.5 x 87.48 = 393.66 um wide, and the core 391.50 um wide.

.. list-table::
   :header-rows: 1

   * - Outline
     - Release 1.0
     - Release 2.0
   * - Die (um)
     - 385.128 x 85.59
     - 393.66 x 87.48
   * - Die area (um2)
     - 32,963
     - 34,437
   * - Die aspect ratio
     - 4.500
     - 4.500
   * - Core (um)
     - 382.968 x 83.43
     - 391.50 x 85.32
   * - Core area (um2)
     - 31,951
     - 33,403
   * - Rows
     - 309
     - 316

The die is 2.2% wider and 2.2% taller than release 1.0's, and its area is
4.5% larger. Release 1.0 grew by 1.5% from the tree to the routed layout, so
the functional cells and the SRAMs should fill about 53.4% of the routed
core, and 53.6% with the spare cells of section Derivative: spare cells. The
sign-off goals ask for 53% to 55% of the core in standard cells (no fill,
decap or tap) and SRAMs, spares included, and a die aspect ratio of 4.45 to
4.55. Because the core is sized on the functional cells, the 53% floor does
not rest on the spares. The routed layout on 316 rows (run 037) gives 53.5%
with the spares and 53.4% without, by the target check's count.

Derivative: floorplan
~~~~~~~~~~~~~~~~~~~~~

The derivative is laid out by release 1.0's floorplan, pin, macro,
power-grid, clock and scan scripts, unchanged. They take every position from
the outline and find the SRAMs, ports and flops by query, so they serve the
larger die as they are. The derivative's settings file (flow/deep.mk)
includes release 1.0's flow/config.mk and sets only the outline, the
spare-cell hook after global placement and its own skew table
(flow/deep_skew_table.tcl), which is matched on its own routed tree as
section Scheduled skew describes. It builds in build/deep.

The bands are those of section Floorplan, with the SRAM row along the north
edge, the four lane columns in the south band, the centre logic between the
two buffer groups and the cfg block at the east end. The wider FIFOs sit along
the north side of the lane columns as before. The extra multiplexer level
lies on each lane's path from its FIFO to the receive beat register at the
centre.

The placer puts two units away from where section Floorplan draws them, and
we keep both where it puts them. The framer sits in the south band between
lanes 2 and 3, south of the replay buffer. Its inputs come from the replay
output queue and the DLLP builder east of the centre, and its one output, the
striped beat, is registered again at the centre for the lane columns, so
that is where its wires are shortest. The register bank sits at the north
centre, about 140 um from its AXI4-Lite pins on the east edge. It reads
status, counters and credits from the centre units over single-cycle paths
and drives their settings, 273 nets against 109 AXI4-Lite
pins, and those pins have 1,000 ps of ``clk_cfg`` to the edge. On the first
routed layout (run 037, slow corner, routed parasitics) the ``clk_cfg``
paths keep 390 ps of setup, the worst ``clk_core`` path 49 ps (in the
deframer) and the DLLP builder beside the framer 52 ps. A fence at the east
end would stretch the bank's core-side nets instead.

The deeper read multiplexer is not near the critical paths either. The path
from a lane's read address register through the multiplexer to the receive
beat register at the centre keeps 190 ps of setup, and the crossing from a
FIFO entry (``pclk``) to the beat register, bounded at one core period,
takes 395 ps of its 941. A register added on that path would cost one word of
absorbed skew at 32 GT/s, so any such change must derive the table above
again.

The pins keep their edges, their groups and the lane order of section Pins.
The pin script places each group in a range measured from the die's width and
centre (the east and west groups along its height), so the positions move
with the larger die, and release 2.0 has its own abstract and pin table.
Names, directions, widths and port budgets are unchanged.

Derivative: spare cells
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 carries spare cells so that a later functional change can be made
in metal alone, which releases 1.0 and 1.1 cannot do. The flow adds them
(flow/spares.tcl) after global placement, once the scan chains are stitched,
so that no chain takes a spare. The number of groups follows the logic area
(27 in releases 2.0 and 2.1, 28 in release 2.2), and each holds 14 RVT cells
and a tie-low cell (TIELOx1) of its own:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Share of ECO 1's edit list
   * - INVx1
     - 2
     - 18% (inverters)
   * - SDFHx1
     - 2
     - 13% (flops)
   * - AO32x1
     - 2
     - 11%
   * - OR2x2
     - 1
     - 9%
   * - FAx1
     - 1
     - 8%
   * - AND2x2
     - 1
     - 7%
   * - NOR2x1
     - 1
     - 6%
   * - OA332x1, OA21x2, AO21x1, XOR2x2
     - 1 each
     - the rest, in that order

The mix follows ECO 1's edit list of 437 cells, since a later change is
likely to need cells like those that ECO 1 needed. The edit list used DFFHQNx1 flops, and
the spares are SDFHx1, its scan twin, so that a spare flop put to use can join
a chain in metal. In all there are 378 spare cells (54 of them flops) and 27
ties, 55.9 um2 or 0.51% of the 11,042 um2 of standard cells at global
placement on the final outline (run 037). The group count is set there, at
0.5% of the cells placed so far, so after the tree and hold repair the spares
come to 0.46% of the routed functional cells.

The groups are spread in proportion to the logic, so that a change finds
spares near the cells it touches. The placed cells are walked in a serpentine
over four horizontal bands of the core (west to east in the lowest band, east
to west in the next, and so on), and group *i* (0 to 26) sits at the cell
where the walk's running area reaches (*i* + 1/2) / 27 of the total. The
detailed placer then legalizes the group beside that cell.

Every input of a group is tied low by the group's tie cell, the flops' clock,
scan enable, scan input and D included, so the clock tree and the scan chains
are those of the function alone. The gates, the ties and the tie nets are
marked dont_touch, which keeps them from repair. The spare flops are left free,
because a dont_touch flop stops the clock tree builder, and with no load and
no clock they give repair nothing to do.

Every spare is named ``spare_*``, and the project's checks know them by that
name. The floorplan check counts the chain flops without them and requires
the CLK, SE, SI and D pins of every spare flop on a tie-low cell. The
placed-design check leaves spare endpoints out of the count of unconstrained
endpoints and reports how many there are. The target check reports the
utilization with and without the spares, and their share of standard-cell
area. The core is sized on the functional cells at 53% (section Derivative:
outline), and the spares come on top (Design review, section Release 2.0,
R2-1).

Derivative: verification
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's testbench is release 1.1's with a patch of its own
(deep/deep_tb.patch), and every run of release 1.1 checks the same things.
The partner's PHY can now add and remove SKP on each lane by itself: at every
*N*\ th SKP ordered set a lane in the add mask moves one word later and back,
and a lane in the remove mask one word earlier and back
(``+lane_skp_every``, ``+lane_skp_add``, ``+lane_skp_remove``). Static skew
is set in whole words at every rate, and a skew change takes effect while the
partner is in Recovery.RcvrLock, whose EIEOS restart every lane's
descrambler. The skew at the PIPE pins is measured by the bench from the
``pclk`` edges at which each lane starts the first data block after an
ordered set, or in 8b/10b from the first word of each SKP ordered set.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``lane_skew_limit`` (the end of ``train``)
     - static skews of 1, 7, 3 and 5 words with lanes 1 and 2 adding and
       lanes 0 and 3 removing SKP, so the pins see 6 to 8 words. Training
       from 2.5 GT/s to 32 GT/s and 200 TLPs each way with no receiver,
       LCRC or DLLP error, no replay, no exit from L0. It prints
       ``FIGURE lane_skew_words``, the largest first-to-last skew seen at the
       pins, only when the run passes.
   * - ``lane_skew_16gt`` (with ``errors``)
     - 10 words first to last at 16 GT/s, SKP changes included, carried
       with no error. Then 12 words, where receiver errors and an exit from
       L0 after each must come, no wrong TLP may pass, and the link must
       return and deliver everything once the skew is removed.
   * - ``lane_skew_beyond`` (with ``axi``)
     - 9 words at 32 GT/s, where either outcome is accepted, then 11 words,
       where errors and an exit from L0 within 150 cycles of each must come.
       Every TLP is still delivered once and in order.
   * - ``lane_skew_8b10b`` (with ``replay``)
     - 10 words at 2.5 GT/s, trained from reset and carried with no error,
       then 12 words, where errors and an exit from L0 after each must come
       and no wrong TLP may pass
   * - ``lane_stop`` (with ``short_tlps``)
     - lane 2 loses its lock in mid-TLP at 32 GT/s for 12 words and then for
       24. Errors, Recovery, no wrong TLP, and the link back in L0 with all
       traffic delivered.
   * - ``axi``
     - also ``STATUS[19:16]`` reads 12

In the steps where errors must come, the run also fails if the link stays
in L0 longer than twice the error-to-exit bound (300 core cycles at 16 and
32 GT/s, 1,660 at 2.5 GT/s) while the partner has TLPs outstanding and
neither a beat on ``tl_rx`` nor a receiver error appears, so that a stall
after the link comes back to L0 is caught.

The sign-off configuration plants a depth of 8 in the derivative's patch,
which the lane-skew runs must fail (they do, since the link does not come up
with the skew of ``lane_skew_limit``). The workload, the NAK-to-replay points
at the lane FIFOs (``make deep-nak-points``) and the credit test by every way
into DL_Init (``make deep-credit-ways``) check what they check in release
1.1.

Release 1.2
-----------

Release 1.2 is release 1.1 with the RTL mends of releases 2.1 to 2.3 and the
two Recovery requests of release 2.0, laid out again on release 1.0's
outline. It keeps release 1.x's lane FIFOs of 6 entries, so it absorbs the
skew of section Deskew and no more, and ``STATUS[19:16]`` reads 0 as in
releases 1.0 and 1.1. Everything this specification states for release 2.3
holds for release 1.2 apart from the depth and the skew absorbed, the
outline, the pins, the spare cells and the ``STATUS`` field. Beyond the skew
that it absorbs, the result is not specified, as in releases 1.0 and 1.1.

The deskew control's Recovery request is needed by the mend of F-9. A NAK of a
TLP cut by a lane's lock loss waits while the data stream ends (section Derivative:
deframer restart on a seek), which only helps if the LTSSM has begun to leave
L0 when the NAK falls due. With release 1.x's deskew control the LTSSM leaves
L0 on the framing error of the flagged beat, some cycles after the NAK has
gone, so the partner's replay meets our Recovery and the partner replays
again only on its timer. With the deskew control of release 2.0 the LTSSM
leaves L0 as the lane loses its lock, and the NAK goes out once L0 returns.
The same change ends the case in which a seek with no flagged beat left the
link in L0 with no data (section Derivative: skew beyond the limit).

Its sources are release 1.1's with deep/deep_rtl_deframer.patch,
deep/deep_rtl_deskew.patch, deep/r21/rtl.patch, deep/r22/rtl.patch and
deep/r23/rtl.patch applied in that order, without release 2.0's depth and
status patches. The testbench is release 2.3's with r12/tb.patch, which sets
the bench to release 1.x's depth (the ``axi`` run expects ``STATUS[31:16]``
to read 0, and ``lane_skew_limit`` at the end of ``train`` carries traffic
over two words of static skew at 32 GT/s, the most that 6 entries absorb
there) and adds the runs that reach on release 1.1 the defects that release
2.3's runs show only on release 2.x. ``make r12-sources`` applies the
patches to a copy under build/r12/src.

The layout takes release 1.0's settings (flow/config.mk), outline, pin,
macro, power-grid, clock, scan and skew-table scripts unchanged, in its own
build folder (build/r12), and has no spare cells, as in release 1.x. The
mends add about 380 um2 of standard cells, so on the same core the
utilization comes to about 55% where release 1.0 has 53.9%. Release 1.2 has
its own sign-off configuration (signoff/pcie_dll_r12.toml) with the locked
limits of release 1.x and the goals of release 2.3 that release 1.x shares:
the ratios to one beat a cycle with back-to-back short TLPs at 32 GT/s and
the bound of section NAK-to-replay latency. Each defect that releases 1.0
and 1.1 keep has a bench run that fails on release 1.1's RTL and passes on
release 1.2's (tests/fixes/runs_1.2.txt, run by ``make r12-fix-check``).
