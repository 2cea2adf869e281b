Runs
====

One row a run of the flow. Timing is at the slow corner in ``func``: at
placement with ideal clocks, after the tree with propagated clocks on
estimated wires, after routing on extracted parasitics. WNS and TNS are the
flow's own figures after its last repair of that stage, except the routed
rows, which come from ``scripts/write_timing_report.tcl``. Hold is the flow's
repair at both corners against its 20 ps margin, or the report's worst at the
slow corner where so marked. Cell area counts standard cells, taps and SRAMs
(5,793 um2), without fill. Commit ``ceb480b+`` is ceb480b with the lane and
transmit data-link units still being finished in the working tree. From run
017 on, timing is the sign-off command's worst over all corners and modes on
its own extracted parasitics ("command"), and the whole sign-off of run 020
ran at commit 39ffe39 on that layout, since later commits change only the
bench and documents.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - ceb480b+
     - placement
     - +38.5
     - 0
     - not timed
     - not routed
     - not routed
     - 16,179
     - 001-first-floorplan
   * - 002
     - ceb480b+
     - tree
     - +1.1
     - 0
     - +20.0
     - not routed
     - not routed
     - not kept
     - 002-early-sram-clock
   * - 003
     - ceb480b+
     - tree
     - +5.3
     - 0
     - +20.0
     - not routed
     - not routed
     - not kept
     - 002-early-sram-clock
   * - 004
     - 827a3f6
     - tree
     - +0.3
     - 0
     - +20.0
     - not routed
     - not routed
     - not kept
     - 004-gated-branches
   * - 005
     - 827a3f6
     - placement
     - +33.5
     - 0
     - +29.9 (slow corner)
     - not routed
     - not routed
     - 16,226
     - 005-checks
   * - 006
     - 827a3f6
     - tree
     - +3.6
     - 0
     - +20.0
     - not routed
     - not routed
     - 16,871
     - 004-gated-branches
   * - 007
     - 827a3f6
     - tree
     - -0.1
     - -0.1
     - +20.0
     - not routed
     - not routed
     - not kept
     - 002-early-sram-clock
   * - 008
     - 827a3f6
     - tree
     - -0.2
     - -0.2
     - +20.0
     - not routed
     - not routed
     - not kept
     - 002-early-sram-clock
   * - 009
     - 827a3f6
     - tree
     - +4.1
     - 0
     - +20.0
     - not routed
     - not routed
     - 16,991
     - 009-floorplan-and-early-sinks
   * - 010
     - a704b03
     - tree
     - +3.3
     - 0
     - +20.0
     - not routed
     - not routed
     - 16,913
     - 009-floorplan-and-early-sinks
   * - 011
     - 14b18c5
     - tree
     - -29.7
     - -67.0
     - +20.0
     - not routed
     - not routed
     - not kept
     - 009-floorplan-and-early-sinks
   * - 012
     - 14b18c5
     - detailed route
     - -10.2
     - not kept
     - +32.8 (slow corner)
     - 100 gcell edges by one track (GRT-9010)
     - 0
     - 16,907
     - 009-floorplan-and-early-sinks
   * - 013
     - 14b18c5
     - detailed route
     - -10.3
     - -13.0
     - +32.0 (slow corner)
     - 103 gcell edges by one track (GRT-9010)
     - 0
     - 16,909
     - 013-routed
   * - 014
     - 6702b54
     - detailed route
     - +23.3
     - 0
     - +36.0 (slow corner)
     - 78 gcell edges by one track (GRT-9010)
     - 0
     - 16,965
     - 013-routed
   * - 015
     - 6702b54
     - detailed route
     - +17.9
     - 0
     - +33.9 (slow corner)
     - 77 gcell edges by one track (GRT-9010)
     - 0
     - 16,954
     - 013-routed
   * - 016
     - 461488f
     - detailed route
     - +31.3
     - 0
     - +26.3 (slow corner)
     - 42 gcell edges by one track (GRT-9010)
     - 0
     - 17,010
     - 013-routed
   * - 017
     - db0ed87
     - GDS, whole sign-off
     - +39.6 (command)
     - 0
     - +6.8 (command, FF)
     - not kept
     - 0
     - 16,940
     - 017-first-signoff
   * - 018
     - 7d18346
     - GDS
     - +31.6 (command)
     - 0
     - +9.7 (command, FF)
     - not kept
     - 0
     - not kept
     - 017-first-signoff
   * - 019
     - 12cfeab
     - GDS
     - +35.0 (command)
     - 0
     - +0.8 (command, FF)
     - not kept
     - 0
     - not kept
     - 017-first-signoff
   * - 020
     - f492910
     - GDS, whole sign-off
     - +31.2 (command)
     - 0
     - +5.5 (command, FF)
     - 40 gcell edges by one track (GRT-9010)
     - 0
     - 16,930
     - 017-first-signoff
   * - 021
     - a4a2313
     - GDS
     - +24.3 (flow)
     - 0
     - not timed
     - not kept
     - 0
     - not kept
     - 017-first-signoff
   * - 022
     - 6c08f1b
     - GDS
     - +30.2 (flow)
     - 0
     - +4.4 (flow)
     - not kept
     - 0
     - 17,057
     - 017-first-signoff
   * - 023
     - b5245ce+
     - GDS
     - +26.5 (flow)
     - 0
     - +20.0
     - 94 gcell edges by one track (GRT-9010)
     - 0
     - 17,125
     - 023-clock-tree-bound
   * - 024
     - c863c71+
     - global route
     - +23.0 (flow)
     - 0
     - +20.0
     - 10 gcell edges by one track (GRT-9010)
     - not routed
     - not kept
     - 024-overflow-and-sram-clocks
   * - 025
     - c863c71+
     - global route
     - +20.8 (flow)
     - 0
     - +20.0
     - 8 gcell edges by one track (GRT-9010)
     - not routed
     - not kept
     - 024-overflow-and-sram-clocks
   * - 026
     - c863c71+
     - global route
     - +38.8 (flow)
     - 0
     - +20.0
     - 6 gcell edges by one track (GRT-9010)
     - not routed
     - not kept
     - 024-overflow-and-sram-clocks
   * - 027
     - c863c71+
     - global route
     - +20.2 (flow)
     - 0
     - +20.0
     - 5 gcell edges by one track (GRT-9010)
     - not routed
     - not kept
     - 024-overflow-and-sram-clocks
   * - 028
     - c863c71+
     - global route
     - +14.5 (flow)
     - 0
     - +20.0
     - 21 gcell edges by one track (GRT-9010)
     - not routed
     - not kept
     - 024-overflow-and-sram-clocks
   * - 029
     - c863c71+
     - GDS
     - +19.9 (flow, global route)
     - 0
     - +20.0
     - 0
     - 0
     - not kept
     - 024-overflow-and-sram-clocks
   * - 030
     - 4296206
     - GDS, sign-off slack, clocks, electrical
     - +30.9 (command)
     - 0
     - +13.4 (command, FF)
     - 0
     - 0
     - 17,140
     - 024-overflow-and-sram-clocks
   * - 031
     - 6ffad1a
     - GDS, sign-off slack, clocks, electrical
     - +25.2 (command)
     - 0
     - +8.2 (command)
     - 2 gcell edges by one track (GRT-9010)
     - 0
     - not kept
     - 031-final-layout
   * - 032
     - 6ffad1a+
     - GDS
     - +20.4 (flow)
     - 0
     - +20.0
     - 0
     - 0
     - 17,248
     - 031-final-layout
   * - 033
     - e15d43f
     - GDS, whole sign-off (FAIL on one planted fault, see record)
     - +58.0 (command)
     - 0
     - +4.1 (command, FF)
     - 0
     - 0
     - 17,093
     - 031-final-layout
   * - 034
     - b93f240
     - GDS, whole sign-off (PASS) and release run
     - +58.0 (command)
     - 0
     - +4.1 (command, FF)
     - 0
     - 0
     - 17,093
     - 034-release-1.0
   * - 035
     - 58fd09a
     - GDS of release 1.0 and of ECO 1, whole sign-off of both (release 1.0 PASS, ECO 1 FAIL on clock slew)
     - +16.3 (command, ECO)
     - 0
     - +1.2 (command, FF, ECO)
     - 0
     - 0
     - 17,141
     - 035-eco1-release-1.1
   * - 036
     - 194752d, 5b2a850
     - GDS of release 1.0 and of ECO 1, whole sign-off of both (both PASS), ECO release run (PASS)
     - +13.0 (command, ECO)
     - 0
     - +2.1 (command, FF, ECO)
     - 0
     - 0
     - 17,141
     - 036-release-1.1
   * - 037
     - e673842 (release 2.0)
     - GDS of the derivative on 314 and then 316 rows, sign-off without the function checks (21 PASS)
     - +56.9 (command)
     - 0
     - +14.0 (command, FF)
     - 0
     - 0
     - 18,036
     - 037-derivative-first-layout
   * - 038
     - 3371860 (release 2.0)
     - GDS from a clean checkout, whole sign-off stopped after FAIL on one port buffer (electrical)
     - (not recorded)
     - 0
     - (not recorded)
     - 0
     - 0
     - (not recorded)
     - 038-release-2.0-first-record
   * - 039
     - 1031785, e288a14 (release 2.0)
     - GDS from a clean checkout, whole sign-off (PASS) with every own check, release run
     - +35.3 (command)
     - 0
     - +15.8 (command, FF)
     - 0
     - 0
     - 17,977
     - 039-release-2.0
   * - 040
     - 3dca884 (releases 1.1 and 1.0)
     - GDS of release 1.0 and of ECO 1 from a clean checkout, whole sign-off of both (both PASS) with every own check
     - +13.0 (command, ECO), +58.0 (command)
     - 0
     - +2.1 (command, FF, ECO), +4.1 (command, FF)
     - 0
     - 0
     - 17,141
     - 040-releases-1.x-again
   * - 041
     - 215d548, e2c3425 (release 2.1)
     - fix check and runs on releases 1.x in the working tree, trial layout, GDS from a clean checkout, whole sign-off (FAIL on crossings)
     - +32.3 (command)
     - 0
     - +13.0 (command, FF)
     - 0
     - 0
     - 18,133
     - 041-release-2.1-first
   * - 042
     - 7b27a28 (release 2.1)
     - GDS from a clean checkout, whole sign-off (OPEN on the listed receive goal) with every own check
     - +32.3 (command)
     - 0
     - +13.0 (command, FF)
     - 0
     - 0
     - 18,133
     - 042-release-2.1
   * - 043
     - 82c146b (release 2.1)
     - testbench additions: the command's design, bench, coverage, mutants and goals in the working tree
     - (not timed)
     - (not timed)
     - (not timed)
     - (not routed)
     - (not routed)
     - (not measured)
     - 043-release-2.1-bench
   * - 044
     - d8d8f11 (release 2.2)
     - fix check, GDS from a clean checkout, whole sign-off (FAIL on mutants, power and ir) with every own check
     - +31.7 (command)
     - 0
     - +12.2 (command)
     - 0
     - 0
     - (not measured)
     - 044-release-2.2
   * - 045
     - 68428ad (release 2.2)
     - GDS from a clean checkout, whole sign-off (OPEN on mutants and goals) with every own check
     - +31.7 (command)
     - 0
     - +12.2 (command)
     - 0
     - 0
     - (not measured)
     - 045-release-2.2
   * - 046
     - 94b4a60 (release 2.2)
     - GDS from a clean checkout (built at 7b980d8, equal to run 045's), whole sign-off (OPEN on mutants and goals) with every own check
     - +31.7 (command)
     - 0
     - +12.2 (command)
     - 0
     - 0
     - (not measured)
     - 046-release-2.2
   * - 047
     - 02ded00 (release 2.3)
     - GDS from a clean checkout (equal to the working tree's), whole sign-off (FAIL on gatesim, the testbench's power-up rule; OPEN on mutants and goals) with every own check passing
     - +47.5 (command)
     - 0
     - +13.6 (command)
     - 0
     - 0
     - (not measured)
     - 047-release-2.3
   * - 049
     - abf56fe (release 2.3)
     - GDS from a clean checkout (equal to run 047's and the working tree's), whole sign-off (OPEN on mutants and goals, gatesim passing) with every own check passing
     - +47.5 (command)
     - 0
     - +13.6 (command)
     - 0
     - 0
     - (not measured)
     - 049-release-2.3
   * - 050
     - 73fe891 (release 1.2, working tree)
     - GDS in the working tree; own checks all passing
     - +45.6 (flow)
     - 0
     - (flow's repair)
     - 0
     - 0
     - 17,585 (cells 11,792)
     - 050-release-1.2
   * - 050
     - a16c335 (release 1.2)
     - GDS from a clean checkout (equal to the working tree's), whole sign-off (OPEN on the receive goal) with every own check passing
     - +59.8 (command)
     - 0
     - +14.6 (command)
     - 0
     - 0
     - 17,585 (cells 11,792)
     - 050-release-1.2
