Design review
=============

The plan went through three independent reviews, and the change of ECO 1
through a fourth, each working from the requirements and the plan alone. Each review worked concrete cases through
the plan and reported only faults that a case showed. The plan was changed as the fix
column says, and each row names the testbench run (``+test=NAME``), model or
layout run that covers it. Where a row says "open", the covering test does
not pass yet, and the README lists it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Short TLPs (4-DW header, 4 bytes of data) need 1.06 stored beats a
       cycle in the receive buffer against one write slot a cycle, so the
       unstallable link loses data.
     - high
     - Two independent 128-bit banks, interleaved by the beat address's
       lowest bit, so a buffer writes two beats in one cycle. A receive write
       waits for its bank while the reader takes it, at most one cycle, with a
       spill register behind the write register, so the unstallable link
       never loses a beat.
     - ``short_tlps`` (back-to-back short TLPs at full rate, none lost);
       ``workload`` figures
   * - DR-2
     - 64 posted and non-posted header credits could fill every receive index
       entry while ``tl_rx_ready`` is low, so a completion for the endpoint's
       own read has nowhere to go.
     - high
     - Receive credits belong to the transaction layer and are returned on
       ``tl_rx_fc_*``. Header credits plus the completion reserve fit 64
       entries, and their beats fit 512. Larger register values are refused.
     - ``rx_backpressure``; ``axi`` (refused writes)
   * - DR-3
     - A rewind after a bad TLP that started in the upper half of a word
       rewrote the good TLP before it from a stale staging register.
     - high
     - Banks are written independently and the staging register is gone.
     - ``errors`` (LCRC error on a TLP in the odd bank right after a good TLP,
       ``tl_rx_ready`` low)
   * - DR-4
     - A length in beats cannot rebuild the STP token or the last beat's DW
       count on a replay.
     - high
     - The index stores the length in DW (7 bits, 70 DW at most).
     - ``replay`` (replays of every length modulo 4 DW)
   * - DR-5
     - The NAK-to-replay loop counted 14 to 18 cycles.
     - high
     - Replay-start register drives the SRAM address; read data captured at
       the arbiter; replay outranks SKP and DLLPs; replay reads win the
       buffer. Worst case between packets is 12 cycles.
     - ``nak_latency`` (``FIGURE nak_replay_cycles``); protocol model
       ``replay_pipeline``
   * - DR-6
     - UpdateFC ranked below new TLPs, so a long transmit stream starved it.
     - high
     - A required UpdateFC ranks with ACK/NAK above replay and new TLPs.
     - ``workload`` (``rx_link_pct`` with transmit saturated): 99.59
       (bench run at commit f32c8d1)
   * - DR-7
     - A NAK during a replay restarted the TLP being replayed.
     - high
     - A separate replay-start register takes effect at the end of the
       replayed TLP in progress.
     - ``nak_latency`` (NAK and timer expiry in mid-replay); protocol model
       ``replay_pipeline``
   * - DR-8
     - ``tl_tx_valid`` falling inside a TLP drains the TX FIFOs after the STP
       length is sent.
     - medium
     - ``tl_tx_valid`` stays high from sop to eop; the testbench asserts it.
     - The bench's assertion in every run; a deliberate violation
       (``+test=valid_violation``, kept out of the passing runs) is seen to fire it
   * - DR-9
     - A one-cycle ``clk_cfg`` strobe is seen twice in ``clk_core``, and a cfg
       reset stops a tick made in the cfg domain.
     - medium
     - Events are held a whole ``clk_cfg`` cycle or carried as toggles; the
       tick is counted in ``clk_core`` from a divisor register.
     - ``resets`` (``rst_cfg_n`` alone during training); ``axi``
   * - DR-10
     - One table offset cannot match the tree at both corners.
     - medium
     - Offsets are stated and matched at the slow corner; hold uses the fast
       corner's real values. Early sinks hang from a higher tree level.
     - Skew-table check on the routed tree (not yet run)
   * - DR-11
     - M6 and M8 both run horizontally, so the grid could not join them.
     - medium
     - Sparse M7 straps join M6 to M8.
     - Sign-off grid and IR checks (not yet run)
   * - DR-12
     - Two DLLPs can complete in one beat, and the plan processed one.
     - medium
     - Both are processed; only the last ACK/NAK of a beat looks up the
       replay index.
     - ``dllp_pairs`` (two DLLPs per beat at every DW offset)
   * - DR-13
     - A lane FIFO side reset alone left the other side stale, and a core
       reset left the PIPE controls in their old state.
     - medium
     - Each side takes the other side's reset through its own synchronizer;
       a core reset returns the PIPE controls to reset values.
     - ``resets``
   * - DR-14
     - A TX FIFO of 12 entries leaves under one entry of margin in its credit
       loop.
     - medium
     - TX FIFO depth 16, derived in the plan.
     - ``workload`` (``tx_link_pct``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A memory read without non-posted credit sits on ``tl_tx`` and cannot
       be withdrawn, so completions behind it wait, and the link can deadlock.
     - high
     - ``tl_tx_fc_*`` show the credits left by type, net of accepted TLPs, and
       the transaction layer raises ``tl_tx_sop`` only for a TLP with credit.
     - ``workload`` (the bench's driver raises sop only for a TLP with
       credit; a run where the partner withholds non-posted credit while
       completions flow is not written yet)
   * - R2-2
     - A nullified TLP followed by a good TLP with the same sequence number:
       the rewind of the first moves the second's head.
     - high
     - A rejected TLP whose successor has started is not rewound. Nullified
       TLPs are dropped without a NAK. (Its void index entry later gave way
       to a gap, R3-2.)
     - ``errors`` (nullified then good TLP, same sequence number)
   * - R2-3
     - NAK(5) followed by another DLLP in one beat addressed the replay index
       with the wrong DLLP's field.
     - high
     - The last valid ACK/NAK is selected after CRC and type checks, then the
       index is addressed. The schedule gains a cycle.
     - ``nak_latency`` (NAK with UpdateFC, NAK with a bad-CRC ACK)
   * - R2-4
     - Separately synchronized TX FIFOs can start the four lanes in
       different ``pclk`` cycles.
     - high
     - One TX FIFO pointer pair and one ``pclk`` read enable for all lanes.
     - ``train`` and ``workload`` (the partner checks lane alignment)
   * - R2-5
     - Saturated transmit starves routine UpdateFCs, and ``rx_link_pct`` as
       first defined could not show the loss.
     - high
     - UpdateFC is due when freed but unadvertised credits reach a threshold;
       ``rx_link_pct`` counts the partner's bytes that carry first sends
       and DLLPs against all its bytes while it has TLPs waiting, so credit
       waits and replays show.
     - ``workload``: 99.59 at commit f32c8d1, once the delivery reader goes
       ahead of a waiting receive write (it was 96.50, with the partner
       waiting on posted data credits in 3.1% of its slots); probe
       ``+workload_bad_tlps`` (55 corrupted TLPs) pulled ``rx_link_pct``
       from 96.50 to 88.21 at commit 1122f09
   * - R2-6
     - At low rates a TX FIFO kept full by idle tokens makes the replay's first
       beat wait for ``pclk``.
     - high
     - The last two TX FIFO entries are kept for a replay's first beat, and
       idle fill stops at 12 entries.
     - ``nak_latency`` at 2.5 and 32 GT/s, ``resets`` at 5 GT/s and
       ``replay`` at 8 GT/s, with an ACK due. Below 32 GT/s the ports bound
       the loop only by 13 cycles plus the 14 entries that may be ahead of
       the replayed beat, so the full-FIFO case is not measured against 13

Third review
------------

The third review covered the receive buffer only. Its cases run in the unit
testbench of the receive path (``tests/unit/rx``), named by task.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A 64-DW TLP's sop is taken on ``tl_rx`` and ``tl_rx_ready`` stays low
       across a link down and DL_Init. If ``dl_down`` clears the write side
       at once, the partner's first TLP is written over the unread beats and
       leaves as the rest of the cut TLP.
     - medium
     - The RTL already refused places until the reader had finished the TLP,
       but the plan did not say so. The plan and the interface now state the
       rule and the drop and replay it causes.
     - ``down_inside_tlp``, once as the test reaches it and once with the
       cut TLP at beat 520 or more and slot 66 or more, where a buffer
       without the refusal stores the new TLP and then loses it
   * - R3-2
     - With ``tl_rx_ready`` low behind a 64-DW TLP, one bad TLP and 18 TLPs
       ahead of NEXT_RCV_SEQ left 18 void entries (306 beats) that the reader
       could not free, so the partner's replay was dropped at its twelfth TLP
       and recovered only by the replay timer.
     - medium
     - Rejected TLPs get no index entry and free their slot at once. Their
       beats stay as a gap that the next delivered TLP frees, and the
       rejection of the newest placed TLP rewinds to the end of the last
       delivered one.
     - ``rejected_run`` with 64-DW writes (beats) and 3-DW requests (slots)
   * - R3-3
     - The end of a void entry for a TLP dropped for room was not defined.
     - low
     - Void entries are gone with R3-2. A dropped TLP's written beats join
       the gap.
     - ``no_room``, ``rejected_run``
   * - R3-4
     - Index writes go before index reads, so the plan's one TLP every two
       cycles for one-beat TLPs does not hold while they arrive.
     - low
     - The plan states the rate during a burst. Release 2.1 replaces the
       reader (row F-4).
     - text only

Review of ECO 1
---------------

ECO 1 (release 1.1) changes how receive credits are counted after a link
down: the credits of every TLP that has started on ``tl_rx`` stay owed until
the transaction layer returns them, and DL_Init waits until none is owed. The
change went through the same kind of review, from the requirements and the
changed plan alone. Runs named below are bench runs of the patched sources
(``eco/design.json``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - A transaction layer that frees a memory read only once its completion
       has gone out on ``tl_tx`` keeps the read owed across a link down,
       since ``tl_tx_ready`` stays low until DL_Active, so DL_Init never
       starts.
     - high
     - The interface now requires the transaction layer to free every TLP it
       took before ``tl_link_up`` fell, and to return its credits, without
       waiting for ``tl_tx``, the link or the partner.
     - text only; the bench's transaction layer follows the rule
   * - E1-2
     - A Hot Reset that resets the transaction layer's queue without
       returning its credits leaves the owed count above zero for good.
     - high
     - The interface requires such a reset either to return the credits of
       what it drops or to reset the block's core domain with it.
     - text only (the partner model cannot send Hot Reset)
   * - E1-3
     - With credits owed, the link can sit in L0 with the data link in
       DL_Inactive. A credit register written then is accepted but not used
       before the next link down, while the refusal check already compares
       against it, so ``FC_INIT_P`` and ``CPL_RESERVE`` can together
       over-commit the receive buffer.
     - medium
     - Software writes the credit registers only while the LTSSM is outside
       L0 and Recovery (interface, credit registers). Loading the counters
       for all of DL_Inactive would fix it in the design, but it changes the
       logic of 120 counter bits and was left out of the ECO.
     - open; listed in the README
   * - E1-4
     - No lower bound on the credit registers: a header or data field of 0
       advertises infinite credits, and posted data below 16 stalls the
       partner's largest writes. Present in release 1.0 too.
     - medium
     - None in this ECO.
     - open; listed in the README
   * - E1-5
     - A return of credits that are not owed wrapped the owed count, which
       then held DL_Init at the next link down.
     - medium
     - The owed count stops at zero.
     - ``credits_link_down`` checks the count's return to zero; the excess
       return itself is not driven by the bench
   * - E1-6
     - No bound on how long the transaction layer may hold a TLP of the old
       link, during which DL_Active waits.
     - medium
     - The interface asks for 10 us at most.
     - text only
   * - E1-7
     - The plan's L0 section started DL_Init only at the first L0 entry after
       Detect, which never happens if the credits come back later.
     - low
     - The plan states the level condition (L0, ``dl_down`` low, nothing
       owed).
     - ``credits_link_down`` with the credits returned after L0 entry
   * - E1-8
     - In L0 with the data link inactive, ``CONTROL.l1_request`` still sends
       PM_Enter_L1, which PCI Express allows only in DL_Active. Present in
       release 1.0 for a few cycles; the ECO makes the window long.
     - low
     - Software requests L1 only while ``STATUS`` shows the data link active
       (interface, credit registers).
     - open; listed in the README
   * - E1-9
     - The plan and the interface defined a started TLP differently. The
       bench then found a real fault: after a link down the reader issued the
       first beat of the next TLP in the cycle of the flush, which showed on
       ``tl_rx`` and was cut, and with the owed count it held DL_Init for
       good.
     - high
     - The reader starts no TLP once the link has gone down, and the
       interface defines a started TLP as one whose first beat the reader
       has read.
     - ``cfg_reset,credits_link_down +link_down=disable +rx_behind=3``

Release 2.0
-----------

Release 2.0 is release 1.1 with lane FIFOs of 12 entries, on an outline of its
own and with spare cells (pcie_dll specification, section Derivative: deeper
deskew). Each row gives a fault in its plan or configuration with the case
that shows it. R2-1 to R2-5 were found on the plan's first draft, and R2-6 to
R2-13 by an independent review of the derivative made on the requirements,
the specification and the locked limits alone. Sign-off steps named below are those of the derivative's
sign-off configuration, on its copy of the sources (``deep/design.json``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Spare flops left off the scan chains fail the floorplan check of the
       placed design, which finds the chains holding N flops of N + k scan
       flops, and a plain DFF spare fails it as not a scan flop. A plan that
       counted the spares into the 53% sizing would also rely on them for
       the utilization floor, at 53.2% with the spares and 52.8% without.
     - high
     - Spare flops are ``SDFH*`` scan flops off the chains, with clock and
       scan enable tied low. The checks know every spare by its name
       (``spare_*``). The core is sized on the functional cells at 53%, the
       spares come on top, and the target check reports the utilization with
       and without them. The spares stay, because a metal-only change needs
       them.
     - The floorplan check on the derivative's placed design, which passes
       with the spares and fails on a planted fault (a functional flop left
       off its chain); the target check's two utilization figures
   * - R2-2
     - A core of 386 x 86 um at 4.5:1 with 1.08 um margins gives a die of
       388.2 x 88.2 um, whose ratio of 4.40 is below the locked 4.45. The
       area step from depth 6 to 12 was also taken too small. Trial synthesis
       (run 001) gave 1,675 more cells from 6 to 12, about 310 a step from 8
       to 12 rather than 210, which means about 500 um2 more standard cells,
       not 350.
     - medium
     - The 4.5:1 is the die's, as in release 1.0. The outline is derived
       from the derivative's own synthesis (run 037).
     - Sign-off goals ``die_aspect_ratio`` and ``core_utilization`` on the
       derivative's layout
   * - R2-3
     - A make variable ``LANE_DESKEW_DEPTH`` reaches synthesis and the
       equivalence script only. The sign-off bench cannot set a parameter,
       and its RTL check compares the final netlist with the sources as
       written, so a 12-deep netlist meets a 6-deep RTL and the bench runs at
       depth 6, where a 7-word skew fails.
     - medium
     - A patch on the copy of the sources sets the default to 12, and no tool
       option sets the depth.
     - Sign-off ``rtl``, ``equiv`` and ``bench`` on the derivative's
       configuration, which also plants a depth of 8 that the bench must fail
   * - R2-4
     - The NAK-to-replay bound of 13 cycles was held only by release 1.0's
       locked testbench. The derivative's testbench is a patched copy outside
       the lock, so a check weakened there would still pass.
     - medium
     - The derivative's locked limits carry the goal
       ``bench_nak_replay_cycles`` of 13 or less. They keep the block's cell
       ceiling of 96,000, twice the first estimate of 48,000, rather than
       48,000, because synthesis settings alone move the count by half.
     - Sign-off ``goals`` on the derivative's configuration
   * - R2-5
     - The partner model drops or repeats a SKP across the whole beat before
       it splits the beat into lanes, so it never moves one lane against
       another, and a skew figure that includes the PHY's SKP changes cannot
       be measured.
     - low
     - The testbench patch lets the partner add and remove SKPs on each lane
       on its own. ``FIGURE lane_skew_words`` is the largest first-to-last
       skew at the PIPE pins, static skew and SKP changes together, during a
       lane-skew run that trains through every rate and carries traffic both
       ways with no error and no Recovery. It is printed only when that run
       passes.
     - Sign-off goal ``bench_lane_skew_words`` of 7 or more; the lane-skew
       run one word beyond the absorbed limit

   * - R2-6
     - At 12 entries a lane that slips by exactly one FIFO depth is three
       128b/130b blocks off, so block starts still agree and, in L0, markers
       come only after a SKP. Only the overwrite and overrun flags can catch
       the slip, and the plan did not say how they are made across the
       crossing. Taken from the core's late view of the write pointer, the
       overwrite check would miss writes of the last 2 to 3 words.
     - high
     - The plan now states the mechanism, which the RTL has. Each entry keeps
       the lap bit of the write pointer that wrote it, and the read compares
       it with its own, so a slip of one depth is flagged at the read itself.
       A slip of two depths cannot happen unseen, because the other lanes
       overrun first. The lane runs then showed that an overrun, a lane's
       lock coming back or a seek pending at L0 entry starts a seek with no
       flagged beat, which left the link in L0 with no data. A patch of the
       deskew control sends the LTSSM to Recovery while the deskew seeks in
       L0 and counts each such start as a receiver error.
     - The lane-stop runs of the derivative's testbench, where one lane stops
       for 12 and for 24 words in mid-TLP at 32 GT/s, with flagged beats,
       Recovery and no wrong TLP on ``tl_rx``
   * - R2-7
     - The need of 7 words at 32 GT/s counts the channel's 5 ns and two words
       of SKP changes but no fixed latency difference between the PHY's
       lanes, which the Deskew section says comes on top. A PHY whose lanes
       differ by 2 ns puts 9 words against the 8 absorbed.
     - medium
     - The interface now states the PHY's budget. Everything that moves one
       lane against another counts into the absorbed figure, so at 32 GT/s
       the PHY's own fixed lane-to-lane skew must stay within one word
       (1 ns), and each SKP change moves a lane by exactly one word in both
       encodings, as the PIPE receive rules already required.
     - Specification only (integration notes list the budget). The lane-skew
       runs apply a static skew plus opposite SKP changes.
   * - R2-8
     - The read comes 2 to 3 core periods after the latest lane's write, so
       at 32 GT/s a lead of 10 words (2 ns before the slot is written again)
       may still be carried, two words beyond the 8-word limit. A test that
       expects the flag at 10 words fails now and then, and no run used a
       skew where the flag is certain.
     - medium
     - The plan and the interface give the band where either outcome is
       allowed (9 and 10 words at 32 GT/s, 11 at 16 GT/s, none below) and
       require errors and Recovery beyond it. At 8 GT/s and below the
       FIFO's full check limits the skew absorbed to 10 words, not 11.
     - Lane-skew runs at 11 words at 32 GT/s, 12 at 16 GT/s and 12 at
       2.5 GT/s, which must see errors, Recovery and no wrong TLP; 9 words at
       32 GT/s with either outcome accepted; 10 words at 2.5 GT/s carried
   * - R2-9
     - The goal ``bench_lane_skew_words`` of at least 7 is below the 8 words
       claimed, so a design that lost its margin word would pass. Only
       32 GT/s is locked.
     - medium
     - Not taken for the locked goal, which states the requirement (5 ns and
       two SKP words). The plan defines the figure as the largest
       first-to-last skew at the PIPE pins during a passing run with static
       skew and opposite SKP changes. The bench's limit run reaches 8 words,
       and the 16 GT/s run holds 10 words with no error.
     - ``bench_lane_skew_words`` in the derivative's sign-off run;
       ``lane_skew_16gt``
   * - R2-10
     - The deeper read multiplexer adds a level to the path from each lane's
       FIFO to the receive beat register at the centre, about 128 um from
       lanes 0 and 3 on the wider die, with no timing budget given. A
       register added there would cost a word of absorbed skew.
     - medium
     - The plan now gives the path's slack on the derivative's layout and
       states that any stage added on it means deriving the absorbed skew
       again. The framer and register-bank placement and the routed
       utilization are written in.
     - Sign-off ``slack`` on the derivative's layout; the path figures in
       the plan (run 037)
   * - R2-11
     - The 53% floor leaves little margin if the outline is fixed after the
       tree: the post-tree layout held 0.2% above it, and the growth from
       the tree to routing assumed from release 1.0 mixes in a source
       change.
     - low
     - The routed figure is measured and reported against the window. The
       outline stays as fixed from the post-tree cells, the method release
       1.0 used. The routed layout holds 53.36% with the spares and 53.19%
       without (run 039), 0.2 points above the floor, which is listed as a
       weakness.
     - Sign-off goal ``core_utilization`` (0.534 in run 039) and the target
       check's two utilization figures on the routed layout
   * - R2-12
     - Release 2.0 has release 1.1's ports and ``ID``, so neither software
       nor a chip database can tell which skew behaviour a part has.
     - low
     - ``STATUS[19:16]`` reads the lane FIFO depth: 12 in release 2.0, 0 in
       releases 1.0 and 1.1 (a patch of its own on the derivative's copy).
     - The derivative's ``axi`` run reads 12 there; sign-off ``rtl`` and
       ``equiv``
   * - R2-13
     - Each spare group's one tie cell drives every input of its 14 cells,
       45 pins, and the tie nets are held from repair, so a fanout or
       capacitance limit could fail where repair may not act.
     - low
     - Kept. The kit's Liberty sets no fanout limit, and the tie nets meet
       the capacitance and slew limits that sign-off checks.
     - Sign-off ``electrical`` on the derivative's layout (13 of 13 in
       run 039)

Release 2.1
-----------

Release 2.1 is release 2.0 with fourteen defects of its RTL mended, each seen
at the ports, and laid out again on the same outline. Each row gives the
failing case, the mend as the specification now states it, and the bench run
that fails on release 2.0's RTL and passes on release 2.1's (``make
deep-fix-check`` runs each on both). Release 2.1's RTL is release 2.0's with
``deep/r21/rtl.patch``, and its testbench is release 2.0's with
``deep/r21/tb.patch``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - A NAK reloads a replay while its first copy is on the link, and an
       ACK of both TLPs follows. The reader's new copy of the TLP on the link
       is taken for the rest of the copy on the link, the output queue is
       left with a hole, and new TLPs stay blocked until a link down.
     - high
     - A reload drops every read not yet on the link, a second copy of the
       TLP on the link too; the two are told apart by position in the queue,
       never by sequence number (section Replay).
     - ``replay_reload``
   * - F-2
     - Training sets of the partner's previous state (surplus TS1 in
       Polling, TS2 in Recovery.Idle) fill a lane's detection, which holds
       them, so the sets that would move the state on are never seen and the
       state times out.
     - high
     - A lane reports the newest run of eight identical sets, so every state
       takes the partner's sets as soon as eight arrive (section Link
       training).
     - ``polling_surplus``, ``recovery_idle_surplus``
   * - F-3
     - Back-to-back TLPs of 5 to 45 DW on transmit wait at the arbiter for a
       stock that idle fill holds at its threshold: 14% to 89% of the data
       stream at 32 GT/s.
     - high
     - A TLP may start at any stock, and a TLP beat may join a leftover of
       four or five DWs (section Transmit arbiter).
     - ``short_tlp_rate``, figure ``tx_short_ratio_pct``
   * - F-4
     - Back-to-back one- and two-beat TLPs on receive: the reader reads the
       index once a TLP and only in cycles that index writes leave, so TLPs
       wait in the buffer holding their credits.
     - medium
     - The reader queues up to three index entries and takes an entry from
       the index write register when it has fetched every earlier one
       (section Receive buffer). 5-DW TLPs still reach 92.8% of the data
       stream against 94.3% for one beat a cycle (run 042), a listed miss.
     - ``short_tlp_rate``, figure ``rx_short_ratio_pct`` (open)
   * - F-5
     - A receiver detection that the PHY never answers leaves the PIPE
       control busy, so Detect.Quiet's next request is never sent.
     - medium
     - A new request abandons one that still waits; the ``pclk`` half sets
       its acknowledge to the abandoned toggle (section PIPE control).
     - ``detect_unanswered``
   * - F-6
     - ``rst_pclk_n`` alone while a rate change waits: the ``pclk`` half's
       reset values are taken by the core half as the PHY's answer.
     - medium
     - The ``pclk`` half keeps its toggles and detection result through its
       reset, and a change not yet answered stays in place (reset table).
     - ``pclk_reset_request``
   * - F-7
     - Link disable right after a TLP's STP: TS1 start inside the TLP,
       without EDS.
     - medium
     - From L0 the LTSSM enters Disabled only once the framer has ended the
       data stream; the arbiter gives up no TLP (section Link disable).
     - ``link_disable_in_tlp``
   * - F-8
     - A SKP ordered set removed by the PHY at 8b/10b leaves the lane's
       descrambler out of step with the partner's, whose COM reset it.
     - medium
     - The word with ``pipe_rx_status`` 010b is descrambled from FFFFh
       (section Receive lane).
     - ``skp_removed_8b10b``
   * - F-9
     - A lane's lock loss in L0 cuts a TLP that stays in progress in the
       deframer through the seek, and the next data stream ends it with a
       framing error or an LCRC error.
     - medium
     - The deframer starts clean in every cycle that the deskew seeks with
       no beat; a NAK waits while the data stream ends (section Derivative:
       deframer restart on a seek).
     - ``short_tlps,lane_stop`` with its stricter check
   * - F-10
     - A SKP block after an ordered-set block carries 00h in symbols 13 to
       15.
     - low
     - Every SKP block carries the LFSR, with ~LFSR[22] after an ordered
       set (section Scramblers).
     - ``skp_after_os``
   * - F-11
     - 33 training sets between EIEOS at 32 GT/s.
     - low
     - The ordered-set generator chooses EIEOS in the cycle that the 32nd
       set ends.
     - ``eieos_interval``
   * - F-12
     - A SKP block that follows a data block without EDS is dropped by the
       lanes, so the deframer never sees the framing error.
     - low
     - The first word after such a SKP block is flagged as a lane error
       (section Receive lane).
     - ``skp_without_eds``
   * - F-13
     - ``rst_core_n`` alone in L0: ``pipe_rate`` and ``pipe_power_down``
       change one ``pclk`` cycle before electrical idle.
     - low
     - The ``pclk`` half changes rate and power-down to their reset values
       once every transmitter is in electrical idle (reset table).
     - ``core_reset_idle``
   * - F-14
     - An out-of-range ACK in slot 0 beside a good one in slot 1 of the same
       beat is not counted in ``ERR_DLLP``.
     - low
     - The overridden slot is range checked in the same cycle, only to count
       it (section Replay).
     - ``ack_range_pair``
   * - F-15
     - Configuration.Idle or Recovery.Idle at 8 GT/s and above that leads to
       an ordered set: the idle data stream is not ended by EDS, which the
       partner takes as a framing error.
     - low
     - The ordered-set generator ends its idle data stream with an idle
       block carrying EDS (section Start and end of the data stream).
     - ``recovery_idle_surplus``

Release 2.2
-----------

Release 2.2 is release 2.1 with four defects of its RTL mended, each seen at
the ports, and laid out again on the same outline. Each row's bench run fails
on release 2.1's RTL and passes on release 2.2's (``make deep-fix-check``
runs each on both). Its RTL is release 2.1's with ``deep/r22/rtl.patch``, and
its testbench is release 2.1's with ``deep/r22/tb.patch``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-16
     - ``rst_pclk_n`` while the PHY carries out a rate change: an answer
       given inside the reset is lost, so Recovery.Speed waits for its 48 ms
       timeout. After ``rst_pclk_n`` in L0 at 32 GT/s the lanes send the data
       stream while the change back to 32 GT/s is unanswered.
     - high
     - The ``pclk`` half counts the PHY's answers in every cycle of a wait,
       resets included, waits for the answer to the change that a reset
       makes, and holds the transmit FIFOs, so the transmitters stay in
       electrical idle, until no answer is due (sections PIPE control and
       Clocks and resets).
     - ``pclk_reset_rate``
   * - F-17
     - ACK n + 2 in slot 0 and ACK n in slot 1 of one beat: slot 1 acts and
       is not counted as out of range, so TLPs n + 1 and n + 2 stay
       unacknowledged.
     - medium
     - Two ACK/NAKs of one beat take effect in slot order, the second range
       checked against the state that the first leaves, and each one out of
       range counts in ``ERR_DLLP`` (section ACK/NAK processing).
     - ``ack_pair_order``
   * - F-18
     - The rest of a replayed copy whose TLP an ACK has just purged starts
       the replay timer with nothing unacknowledged, so the next TLP is
       replayed before ``REPLAY_TIMEOUT`` has passed since it was sent.
     - medium
     - The timer holds at zero while no sent TLP is unacknowledged and
       starts at an eop only while one is (section Replay timer and
       REPLAY_NUM).
     - ``replay_timer_idle``
   * - F-19
     - A SKP that falls due in the idle data stream of Configuration.Idle or
       Recovery.Idle goes straight after the generator's EDS, so the partner
       sees the next ordered set inside a data stream.
     - low
     - The arbiter takes every generator data block as one that may close
       the data stream, as it does its own EDS (section SKP schedule).
     - ``skp_after_eds``

Release 2.3
-----------

Release 2.3 is release 2.2 with two defects of its RTL mended, each seen at
the ports and each brought in by a mend of release 2.2 (F-16 and F-18), and
laid out again on the same outline. Each row's bench run fails on release
2.2's RTL and passes on release 2.3's (``make deep-fix-check`` runs each on
both). Its RTL is release 2.2's with ``deep/r23/rtl.patch``, and its
testbench is release 2.2's with ``deep/r23/tb.patch``, whose partner PHY
completes a change of both the rate and the power-down made at one edge
with one ``pipe_phy_status`` on each lane, as PIPE defines it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-20
     - A change of both the rate and the power-down at one edge (the entry
       into Detect.Quiet from P0 above 2.5 GT/s, a reset's return from L0)
       waits for a second answer on each lane, which a PIPE PHY never gives,
       so the link stays down after any link down above 2.5 GT/s.
     - high
     - One answer on each lane completes a change of both made at one edge
       out of P0. Out of P1 the rate changes first and the power-down after
       its answer (section PIPE control).
     - ``disable_retrain``, ``core_reset_32gt``, ``core_reset_8gt``,
       ``hot_reset_32gt``, ``pclk_reset_32gt``
   * - F-21
     - A one-beat TLP (a 3-DW read) is never timed, because the cycle that
       takes its eop does not yet count it as sent, so a lost ACK or NAK
       leaves it without a replay.
     - high
     - A new TLP whose eop is taken counts as sent in that cycle, for the
       timer's start, its stop and the restart after a purge (section Replay
       timer and REPLAY_NUM).
     - ``replay_timer_read``, ``replay_timer_read_after_ack``

Release 1.2
-----------

Release 1.2 is release 1.1 with the fixes of releases 2.1 to 2.3, laid out
again on release 1.0's outline. Releases 1.0 and 1.1 keep the failing cases
below, each of which was reached at their ports. Each fix is the one given in
the row of the same id above; release 1.2 applies it to release 1.x's RTL.
Each row's bench run fails on release 1.1's RTL and passes on release 1.2's
(``make r12-fix-check`` runs tests/fixes/runs_1.2.txt on both). Three cases
were not reached on release 1.1 by the runs of releases 2.1 to 2.3, so
release 1.2's testbench patch (r12/tb.patch) adds a run for each (R12-1 to
R12-3). Release 1.2 also takes the deskew control's Recovery request of
release 2.0 (R12-4).

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Id
     - Failing case on release 1.1
     - Covered by
   * - F-1
     - A replay reloaded by a NAK while it runs, then an ACK of every TLP:
       transmission stops for good.
     - ``replay_reload``
   * - F-2, F-15
     - Training-set detection freezes on sets that do not move the state on,
       so Polling.Configuration and Recovery.Idle time out. The idle data
       stream of Recovery.Idle ends without EDS.
     - ``polling_surplus``, ``recovery_idle_surplus``
   * - F-3, F-4
     - Back-to-back short TLPs: the transmit side uses a fraction of the link
       and the receive side leaves the partner waiting for credit.
     - ``short_tlp_rate`` (receive at 5 DW stays a listed miss, 98.34%)
   * - F-5
     - A receiver detection never answered leaves Detect.Quiet for good.
     - ``detect_unanswered``
   * - F-6
     - ``rst_pclk_n`` while a PIPE request waits is taken for the PHY's
       answer.
     - ``pclk_reset_request``
   * - F-7
     - Link disable cuts a TLP on the link.
     - ``link_disable_in_tlp``
   * - F-8
     - A SKP ordered set removed by the PHY at 8b/10b upsets the lane's
       descrambler.
     - ``skp_removed_8b10b``
   * - F-9
     - Lock losses of one lane in L0 with traffic both ways count
       ``ERR_LCRC`` with no bad TLP sent.
     - ``lane_lock_loss`` (R12-3)
   * - F-10, F-11, F-12
     - SKP symbols 13 to 15 after an ordered-set block, 33 training sets
       between EIEOS at 32 GT/s, a SKP block without EDS not caught.
     - ``skp_after_os``, ``eieos_interval``, ``skp_without_eds``
   * - F-13
     - Rate and power-down change before electrical idle on a core reset.
     - ``core_reset_idle``
   * - F-14, F-17
     - Two ACK/NAKs in one beat: an out-of-range one is not counted, and the
       two do not act in slot order.
     - ``ack_range_pair``, ``ack_pair_order``
   * - F-16
     - After ``rst_pclk_n`` in L0 at 32 GT/s the lanes transmit while the
       change back to 32 GT/s is unanswered.
     - ``pclk_reset_l0`` (R12-2)
   * - F-18
     - The replay timer runs with no TLP unacknowledged.
     - ``replay_timer_idle``
   * - F-20
     - After ``rst_pclk_n`` in L0 the rate and the power-down change at one
       edge out of P1.
     - ``pclk_reset_32gt``
   * - F-21
     - A one-beat TLP taken in the cycle that an ACK or NAK of every TLP
       before it purges is never timed.
     - ``replay_timer_read_purge`` (R12-1)
   * - NAK to replay
     - Behind a SKP already under way, 14 core cycles.
     - ``nak_latency``

F-19 is release 2.1's own, and the part of F-20 in which a change of both at
one edge out of P0 waits for a second answer is release 2.2's own; releases
1.0 and 1.1 have neither, and release 1.2 takes the fixes that end them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - ``replay_timer_read_after_ack`` passes on release 1.1. There the
       arbiter holds a new TLP until its stock allows, so the read's eop
       follows the ``pclk`` phase and meets the purge cycle at only two or
       three of 17 answer positions, none of them at the run's seed.
     - medium
     - A run that sweeps the read's offset behind the answer, then moves the
       ACK or NAK one core cycle a round through all 17 positions.
     - ``replay_timer_read_purge``
   * - R12-2
     - ``pclk_reset_rate`` stops in its first case on release 1.1, and
       ``pclk_reset_32gt`` fails there on the change out of P1 first, so the
       L0 case of F-16 is never reached there.
     - medium
     - A run of ``rst_pclk_n`` alone in L0 at 32 GT/s, three times with the
       PHY answering late, which checks electrical idle until each answer
       and counts partner PIPE violations so that the run reaches its
       verdict.
     - ``pclk_reset_l0``
   * - R12-3
     - ``short_tlps,lane_stop`` passes on release 1.1 at its seed, so no run
       shows F-9 there.
     - medium
     - A run of 36 lock losses, each inside a partner TLP, on each lane in
       turn, from beat 2 to 13 and for 4 to 24 words, with traffic both
       ways, which checks ``ERR_LCRC`` after each.
     - ``lane_lock_loss``
   * - R12-4
     - With release 1.x's deskew control the NAK of a TLP cut by a lock loss
       goes out before the LTSSM leaves L0 on the flagged beat, so the
       partner's replay meets our Recovery and comes again only on its
       timer. The F-9 fix assumed the LTSSM already leaving L0.
     - medium
     - The deskew control sends the LTSSM to Recovery when it seeks in L0,
       as in release 2.0 (section Derivative: skew beyond the limit).
     - ``short_tlps,lane_stop``, which fails on release 1.2's RTL without it
