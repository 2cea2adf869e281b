Run 040: releases 1.1 and 1.0 signed off again
===============================================

Release 2.0 changed the make rules, the placement hook and the own checks that
releases 1.0 and 1.1 share with it (run 038), and CI's failure after the
release changed the flow's make call to one job (commit 2a3c441). Run 038
rebuilt both releases byte for byte, but their sign-off had last run in runs
034 and 036. This run signs both off again on the current scripts.

Run
---

A fresh clone at commit 3dca884 with an empty build folder, 8 threads and an
empty ``HOME``. ``make signoff-1.1`` ran from 21:33 to 23:25 (6,745 s): it
built release 1.0 from the sources to GDS, ECO 1 on its final database and
the ECO's views, ran the sign-off command whole on
``signoff/pcie_dll_eco1.toml`` and every own check of release 1.1. ``make
signoff-1.0`` then ran in the same clone on the same build, from 23:29 to 00:55
(5,170 s).
The commits after 3dca884 change no file that either build or configuration
reads.

Databases
---------

Both came out as in runs 034 to 038:

.. code-block:: text

   96a0ff85e97ea89a76450578e83c50a8c740aacc  build/layout/results/asap7/pcie_dll/base/6_final.odb
   68832f8bbda2c86b398464f4e4d89aa0cf14a959  build/eco1/layout/6_final.odb

Verdicts
--------

Release 1.1, with run times taken off:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS pcie_dll_eco1: 32 passed; not applicable: antenna, levels

The 20 checks not shown passed too. The figures equal the record of run 036
(setup +13.0 ps, hold +2.1 ps, 81.8 mW), and every own check passed:

.. code-block:: text

   eco1_check_targets: PASS
   eco1_check_views: PASS
   eco1_scan_sim: PASS
   eco1_reset_sim: PASS
   eco1_nak_points: PASS
   eco1_credit_ways: PASS

Release 1.0:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS pcie_dll: 31 passed; not applicable: frozen, antenna, levels

The 20 checks not shown passed too. The lock check takes the derivative's
limits file as well and passes (3 of 3). The figures equal the record of run
034 (setup +58.0 ps, hold +4.1 ps, 81.7 mW), and every own check passed:

.. code-block:: text

   check_targets: PASS
   check_views: PASS
   scan_sim: PASS
   reset_sim: PASS

Not run
-------

The release bars (``--release``) were not run again for either release, and
``make signoff`` was not run as one command. The ECO 2 candidate of release
2.0 (deep/eco2) is outside both releases.
