Run 038: release 2.0, first record run
======================================

The first whole sign-off of release 2.0, as the release is to be made:
``make signoff-2.0 SIGNOFF_ARGS=--record`` in a fresh clone at commit 3371860
with an empty build folder and 8 threads, from 16:05. The layout came out
byte for byte as the one built in the working tree (SHA-1 of ``6_final.odb``
3d297ef357e9412a7ec4556408b008039d2ce6d3).

It failed on one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_wdata[3]

Cause and fix
-------------

The flow buffers every port before global placement. The setup repair on the
global placement (flow/place_repair.tcl) may rebuild the cones of logic it
repairs, and on this layout it rebuilt the buffer of ``cfg_wdata[3]`` into
the AO32 behind it, so the port met logic directly from placement on. Release
1.0 and run 037 kept every buffer, so nothing had looked for this. The same
hook now buffers a functional port again after the repair if the port meets
anything other than a buffer, an inverter or a tie cell (scan ports join
their chains later and are left out). It buffered ``cfg_wdata[3]`` again and
nothing else on the derivative, and on release 1.0 it changes nothing. The
placed-design check (scripts/check_placed.tcl) now fails such a port, and was
seen to fail on this run's placed database ("port cfg_wdata[3] meets _081282_
(AO32x1_ASAP7_75t_R) with no buffer") and to pass on release 1.0's.

The rest of the run
-------------------

The run was stopped about 18 minutes into the sign-off command, once the fix
was known, so that the next record run had the machine. By then:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   12 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    9 of 9 items passed

Not run: the rest of the command's checks, the record, and the own checks of
``make signoff-2.0``. The own checks had passed on the same database in the
working tree (targets, views, scan shift, reset, NAK points, credit ways).
The record was not written, so runs/signoff.csv has no row from this run.

While the run went on, release 1.0 was built again in the working tree at
commit 3371860 (``make finish``, 8 threads), and its ``6_final.odb`` came out
with SHA-1 96a0ff85e97ea89a76450578e83c50a8c740aacc, and ECO 1 on it
(``make eco``) with 68832f8bbda2c86b398464f4e4d89aa0cf14a959, as in runs 034
to 036. After the port-buffer fix (commit 3330799, in flow/place_repair.tcl,
which release 1.0 also runs) both were built again at commit 1031785 from
placement on and came out with the same two SHA-1 sums. These rebuilds were
in the working tree, not from a clean checkout, and the sign-off command was
not run on them.
