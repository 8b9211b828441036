.. ===========================================================================
.. p27_clean_signoff.rst  Record of run P27
.. ===========================================================================

=======================================================
Run P27: One Clean Sign-off, ``scan_en`` Timed in Shift
=======================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record ORFS_CORES=8 JOBS=4 TOP_JOBS=10``
from a clean clone of commit ``4043544`` into an empty build folder,
started 23:44 on 27 Dec, then ``make ORFS_CORES=8 HANDOFF_RUN=P27`` for the
hand-off views in the same clone. The design is release 1.2's with the
constraints, sign-off configuration, hand-off and ECO-stage changes of
run P26 (its record, Sections 2 and 5.2). Beside the run, in the same
clone and each with an output folder of its own, ``signoff run --release``
ran on the partition once its sign-off had ended and on the ECO top
(Section 5).

=====================================  ==============
Stage (27 to 28 Dec)                    Ended
=====================================  ==============
partition routed                        00:08
partition sign-off                      00:56
top routed (base)                       01:48
top pre-check                           01:53
top ECO stage                           02:26
top sign-off and own checks             03:52
``make analog-supply``                  03:52
hand-off views                          03:55
=====================================  ==============

Nothing was stopped, pulled forward or held: the run is one ``make
signoff`` and one ``make`` in the same clone.

2. Partition ``vvp_lane``
=========================

::

   clock_balance: before   1818 sinks 2.212 to 2.499 ns, window 0.287 ns, SRAM pins 2.311 to 2.425 ns
   clock_balance: after    1818 sinks 2.425 to 2.597 ns, window 0.172 ns, SRAM pins 2.425 to 2.512 ns
   PASS  drc          3 of 3 items passed, 2390 s
   SIGNOFF PASS vvp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.591 ns (slow), hold +0.037 ns (fast, shift), 14,078 placed
cells, 11,654 timed endpoints, 12.71 mW: the figures of run P26 (its
record, Section 4), as the flow stages and thread counts are the same.

3. Top ``vvp``
==============

3.1 The flow and the pre-check
------------------------------

Sign-off's timing group on the base variant (``build/signoff/vvp.pre``):

::

   PASS  slack        39 of 39 items passed
   FAIL  electrical   15 of 19 items passed
         slew/func/slow_1p08V_125C 2 pins over; worst u_in_fifo3.u_storage.g_entry[30].u_gate.u_cell/GATE 2.675 ns (at most 2.507), _16395_/Y 2.674 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C 1 pins over; worst input6897/X 316.7 fF (at most 300)
   top-variant: setup, capacitance or slew violated at the slow corner, or hold under 0.04 ns at the fast corner: ECO stage

Base top: setup +0.509 ns, hold +0.071 ns, 37,423 timed endpoints, as in
run P26.

3.2 ECO stage
-------------

::

   eco: floor chain core_clk_floor_delay_5017913, 8 sinks, 3.494 to 3.496 ns; stages core_clk_floor_delay_5017913 core_clk_floor_delay_5117914 (0.336 ns slow, 0.137 ns fast) removed
   eco: SRAM clock pin u_distributor.u_table.u_macro/A_CLK at 3.081 ns against the new middle 3.033 ns: 1 buffers up (0.141 ns slow, 0.057 ns fast) moved
   eco: input6897/X (sg13g2_buf_1, 316.7 fF, 1 loads) now drives eco_drive_1
   eco: _16395_/Y (sg13g2_nor4_1, 0.0 fF, 1 loads) now drives eco_drive_2
   eco: 0 hold delay cells, 2 floor delay stages removed, 1 SRAM clock pins moved up
   eco: 0 nets of the new cells' neighbours drawn again
   eco: 2 buffers, 7 nets changed, 5 wires destroyed
   eco: 0 antenna repair rounds after the detailed route
   eco: SRAM clock net core_clk_leaf_delay_33_net17585 drawn again, 3 pins

The same edits as step 7 of run P26, which this run repeats in one piece:
the partition's and the ECO top's ``6_final.def`` and ``6_final.v`` of
the two runs have the same MD5 digests, so the figures that were read on
run P26's databases alone (``scan_en``'s endpoints, the DRC of its step 9)
hold for these.

3.3 Sign-off
------------

``signoff run signoff/vvp.toml -D variant=eco -j 10 --out build/signoff/vvp
--record``:

::

   PASS  crossings    15 of 15 items passed, 253 s
   PASS  parasitics   3 of 3 items passed, 570 s
   PASS  electrical   19 of 19 items passed, 576 s
   PASS  slack        39 of 39 items passed, 588 s
   PASS  clocks       28 of 28 items passed, 726 s
   PASS  exceptions   3 of 3 items passed, 726 s
   PASS  ir           4 of 4 items passed, 943 s
   PASS  mutants      2 of 2 items passed, 1016 s
   PASS  lvs          11 of 11 items passed, 1049 s
   PASS  drc          3 of 3 items passed, 5167 s
   SIGNOFF PASS vvp: 30 passed; not applicable: frozen, rebuilt, faults, record

=======================  ================  ================
Figure                   Run P19           Run P27
=======================  ================  ================
Setup (slow)             +0.215 ns         +0.509 ns
Hold (fast)              +0.069 ns         +0.062 ns
Timed endpoints          30,272            37,423
Exceptions               20                19
Placed cells             35,284            34,862
Cell area                763,300 um2       756,832 um2
Power                    84.64 mW          83.89 mW
=======================  ================  ================

The 7,151 more timed endpoints are ``scan_en``'s in shift (7,158 in run
P26's reading, its record, Section 7), and the exception that went is the
case analysis on ``scan_en`` in shift. The flow's own mode gives
``scan_en`` one input delay a domain since run P25 (run P26 record,
Section 2.1), so the base tops of the two runs differ: run P19's read
setup +0.396 ns and hold +0.0035 ns, run P27's +0.509 ns and +0.071 ns.
The causes of the difference in setup after the ECO stage were not
traced.

4. Own Checks
=============

::

   PASS scan-sim-lane: 8 of 8 chains shifted at their listed lengths (169 to 258), 1971 of 1971 flip-flops on chains
   PASS scan-sim-top: 48 of 48 chains shifted at their listed lengths (64 to 547), 14868 of 14868 flip-flops on chains
   PASS reset-sim-lane: 4 control outputs (4 bits) and 4 data outputs checked over 13845 ns (1592 core cycles) after the reset release
   PASS reset-sim-top: 24 control outputs (24 bits) and 7 data outputs checked over 18489 ns (2126 core cycles) after the reset release
   PASS flat timing slow: worst setup +0.615 ns all paths, +1.351 ns across partitions, 636 crossing endpoints, 0 unconstrained
   PASS flat timing fast: worst hold +0.009 ns all paths, +0.282 ns across partitions, 636 crossing endpoints, 0 unconstrained, 0 with hold excepted
   PASS flat timing shift slow: worst setup +1.611 ns all paths, +1.611 ns across partitions, 10812 crossing endpoints, 0 unconstrained
   PASS flat timing shift fast: worst hold +0.009 ns all paths, +0.282 ns across partitions, 10812 crossing endpoints, 0 unconstrained, 2308 with hold excepted
   PASS floorplan figures: vvp_lane utilization 53.0%, widest channel 29.76 um (limit 30)
   PASS PLL halo: 0 cells, 0 signal shapes in the halo, 34679 routed nets read
   PASS clock tree: insertion 2.897 to 3.174 ns, skew 0.277 ns, top 0.979 ns, partition 2.189 ns, SRAM pins late 0 of 33
   PASS IR split vvp: VDD 1.03% + 0.33% = 1.35%, VSS 0.79% + 0.41% = 1.20%, VDDA 0.01%, VSSA 0.01% (top + partition, limit 3.0%, VDDA 2.0%)
   PASS analog supply: VDDA and VSSA each join only their top pin and the PLL's pin (i20713) in the extracted top

The clock tree's split: partition skew 0.259 ns (limit 0.3), between the
levels 0.006 ns of insertion and 0.015 ns of skew (limit 0.1). The 2,308
endpoints with hold excepted in shift are the partitions' reset pins,
which test mode's reset bypass reaches from the reset ports (run P26
record, Section 7).

5. Release Bars
===============

``signoff run signoff/NAME.toml --release`` in the run's clone, each
into a folder of its own (``build/signoff/vvp_lane_release``,
``build/signoff/vvp_release``), on the databases that the run signed off:

::

   vvp_lane (-j 4, after the partition's sign-off and its --record):
   PASS  drc          3 of 3 items passed, 554 s
   PASS  mutants      2 of 2 items passed, 1652 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vvp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   vvp, first (-j 4, started beside the top's sign-off, before its --record):
   FAIL  record       16 of 20 items passed, 0 s
         fail excepted_endpoints: 2268, recorded as 2264 (within 0.02)
         fail exceptions: 19, recorded as 20 (within 0.02)
         fail setup_slack_ns: 0.50867, recorded as 0.21519 (within 0.2)
         fail timed_endpoints: 37423, recorded as 30272 (within 605)
   SIGNOFF FAIL vvp (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

   vvp, again (-j 12, after the top's sign-off had renewed runs/signoff.csv):
   PASS  mutants      2 of 2 items passed, 744 s
   PASS  drc          3 of 3 items passed, 962 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vvp: 31 passed; not applicable: frozen, rebuilt, faults

The first top run compared the top with run P19's recorded figures, as the
top's own sign-off had not yet written its record; every other check of
it passed. At the release bars the partition catches 29 of 30 mutants and
16 of 20 in control with its own bench alone, the top 29 of 30 and 18 of
20; the survivors are those that the design review, Section 3, lists.

6. Hand-off Views
=================

::

   PASS hand-off budgets: margins core_in +3.993, core_out +4.975, ring_in +25.821, ring_out +25.261 ns against the split
   PASS hand-off read-back slow: setup +0.509 ns at u_out_fifo.fb_first$_DFFE_PN0P_/D, hold +0.135 ns at u_distributor.g_lane[3].stage_data[4][11]$_DFF_P_/D
   PASS hand-off read-back typ: setup +2.419 ns at u_out_fifo.fb_first$_DFFE_PN0P_/D, hold +0.096 ns at u_distributor.g_lane[3].stage_data[4][11]$_DFF_P_/D
   PASS hand-off read-back fast: setup +3.522 ns at u_out_fifo.fb_first$_DFFE_PN0P_/D, hold +0.062 ns at u_distributor.g_lane[3].stage_data[4][11]$_DFF_P_/D
   PASS hand-off GDS: 378427 instances in vvp, 4 vvp_lane, 1 vvp_pll, 1 RM_IHPSG13_1P_256x64_c2_bm_bist, 16 RM_IHPSG13_2P_512x32_c2_bm_bist, 12 empty cells as listed
   PASS hand-off manifest: 30 views of commit 404354446c76cdd2688474ee01774f36ae5a2c90-dirty, run P27 (top eco)

The manifest's ``-dirty`` is the run's ``runs/signoff.csv``, which
``--record`` wrote into the clone. ``vvp_lane/vvp_lane_func.sdc`` holds
``vvp_lane.sdc`` and then ``vvp_lane_scan_func.sdc``, as sign-off reads
them in func, and ``make handoff-budgets`` read it. The pin table
(``make pin-table HANDOFF_RUN=P27``) and the layout pictures (``make
pictures``) were made in the same clone after the views.
