005: placed-design checks, early sign-off and equivalence
=========================================================

The CI entry runs the placed-design checks, sign-off's early run and the
equivalence proof on the flow through placement. This record gives their
state on the placement of runs 005 and 015 (commits 827a3f6 and 6702b54).

Placed-design checks
--------------------

``scripts/check_placed.tcl`` passes in both modes (ten SRAMs legal, no
unconstrained endpoint, no constraint that matches nothing, every supply pin
on its net). ``scripts/check_floorplan.tcl`` passes: utilization 50.7% placed
and 53.1% routed (run 015), SRAM orientations and the four face-to-face banks,
pin sides and lane order, all 16 chains within their clocks and routing
layers. Its chain walk first failed on the inverter pairs that repair puts on
long scan hops (run 001) and on a ``CKINVDCx20`` on ``scan_in[8]`` (run 014);
it now follows both.

Early sign-off
--------------

On the placed DEF of runs 005 and 015:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
         note: only taps were judged, by the rows and by the 62432 of 62432 cells that lie on one
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          18 of 22 items passed
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.2] ns as written at SS)
         fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.2] ns as written at SS)
         fail input_delay/shift: cfg_araddr[10], cfg_araddr[11], cfg_araddr[2] and 387 more: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS)
         fail output_delay/shift: cfg_arready, cfg_awready, cfg_bresp[0] and 480 more: no [[timing.port]] gives output_ns (the SDC has [0, 4] ns as written at SS)

Taps pass, including the rows in the 12 um bank channels. The four ``sdc``
failures are not layout faults: the constraints give the scan ports a delay
in ``func`` (200 ps) and the functional ports one in ``shift`` (4 ns), and the
block's limits give those ports no budget in those modes. Either the limits
gain the two budgets, or the constraints drop the delays and name the ports
in a way that the ``constrained`` check still accepts. The limits are fixed
with the specification, so the choice is left open here.

Equivalence
-----------

The first job had no reset and ended without an answer (exit 2) after two
minutes:

.. code-block:: text

   diagnosis: 380 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be rst_core_n=0

The job now holds all three resets low for eight cycles before the proof.
On the placement of run 015 it still ended without an answer, after the whole
budget:

.. code-block:: text

   diagnosis: suspect: transmit_link.u_buffer.index_sram.macro.we_in (pin) net _035637_
   diagnosis: registers without partner (none found): golden _36976_[5], golden _36976_[7], golden _36976_[8], golden _36976_[9] and 70 more
   diagnosis: registers without partner (no port rests on them): golden _36434_[0], golden _36434_[5], golden _36434_[6], golden _36434_[7] and 178 more
   diagnosis: 380 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1331 s; no-proof no relation between the registers was found; the reset leaves registers unset, so it may hold with unset_registers: chosen_after_reset

``_36976_`` is ``receive.buffer.header`` (64 bits) and ``_36434_`` is
``ltssm.ts_rates_q`` (20 bits). The synthesized netlist already lacks those
bits (``receive.buffer.header[5]`` is not in it, 30 of 64 bits remain), so
synthesis drops registers that nothing reads or that hold a constant, even
with its policy to keep registers, and the layout does not add to that (the
floorplan's dead-logic pass removed nothing). The CI target ``equivalence``
therefore fails.

The same job on the synthesized netlist alone (commit 6702b54, scan outputs
taken off) also ended without an answer, after 873 s, with the same
unpartnered registers and 148 points left open (against 9,185 on the placed
netlist), the first of them at ``lanes.deskew.rx_beat_data``. So the proof
fails at synthesis already, and the layout's repair (which rebuilds logic
cones) leaves more open on top. What is left to try: give the job
``unset_registers: chosen_after_reset``, as the verdict suggests; stop
synthesis from dropping the unread register bits, or have the RTL authors
remove them; and keep the layout's repair from rebuilding cones
(``-skip_pin_swap``) if the placed netlist still lags the synthesized one.
