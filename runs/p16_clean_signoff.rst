.. ===========================================================================
.. p16_clean_signoff.rst  Record of run P16
.. ===========================================================================

========================================================
Run P16: Clean Sign-off after the P15 Fixes, and Top ECO
========================================================

1. Run
======

Run P16 is one ``make signoff SIGNOFF_FLAGS=--record ORFS_CORES=8 JOBS=4
TOP_JOBS=10`` from a clean clone of commit ``542ad60`` into an empty build
folder, started at 03:32. Against run P15 it changes the top's flow only,
each change at the cause of one P15 miss:

==========================================  ==================================================
Run P15 miss                                Change (commit ``542ad60``)
==========================================  ==================================================
8 geometry-table outputs (``A_DOUT``) at    each SRAM output whose loads lie more than 50 um
up to 74.7 fF against 64, with the          away gets a ``sg13g2_buf_4`` beside the pin before
detailed route's antenna diodes             global routing (62 of 64 outputs)
One setup endpoint at -0.176 ns, which      the repair after global routing keeps 0.3 ns of
read met on the global route                setup margin (the one after the tree keeps none)
Top core_clk registers 0.169 ns before      every top register that arrives before the middle
the partitions' (own clock-tree check)      of the partitions' window is delayed to it (the
                                            window floor in the top's post-tree script)
==========================================  ==================================================

The partition's flow inputs are those of run P15: its DEF and its slow
Liberty view came out identical to run P15's (same SHA-1), and its
sign-off gave the same figures.

The changes were first run on run P15's placed top in a separate folder,
through the tree and the global route: the SRAM buffers went in (62), the
global route's repair with margin found one endpoint under 0.3 ns
(``u_in_fifo2.head_data[6]`` at +0.016 ns) and sized one cell for +0.342
ns, and the window floor added 58 delay buffers.

Times: the lane reached GDS by 03:55, the top's tree step took 10 minutes,
its global route 10, its detailed route 71 with 0 violations at the end,
and the top reached GDS at 05:39. The lane's sign-off ran beside the top's
flow, the top's from 05:39.

2. Partition ``vvp_lane``
=========================

::

   SIGNOFF PASS vvp_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.605 ns (slow), hold +0.035 ns (fast), 14,064 placed cells, the
same figures as in run P15, whose ``--release`` run stands for these
databases.

3. Top ``vvp``, base variant
============================

The top's sign-off ran with 10 jobs from 05:39:

::

   SIGNOFF FAIL vvp (not signed off): 27 passed; failed: electrical; open: slack; not applicable: lock, frozen, rebuilt, faults, record

The two that did not pass:

::

   FAIL  electrical   19 of 20 items passed, 435 s
         fail pending/*: nothing fails under the pending row vvp:electrical:*: remove the row
   OPEN  slack        38 of 39 items passed, 438 s
         fail setup/func/slow_1p08V_125C: -0.099246 ns (at least 0), u_in_fifo1.head_data[11]$_DFFE_PP_/Q
              to u_in_fifo0.head_data[0]$_DFFE_PP_/D; 10 of 14630 endpoints miss, by 0.5192 ns in all

``electrical`` itself is met: the geometry table's outputs are within the
macro's 64 fF, and the check failed only on its pending row, which the run
had carried over from run P15 and which was then removed (commit
``9d1a3bc``). The P15 setup endpoint (``u_in_fifo2.head_data[6]``) is no
longer among the misses; on the ECO top, whose edit does not touch it, it
reads +0.042 ns.

The ten setup misses are new. Each runs from ``u_in_fifo1``'s head word,
through the distributor's choice of the next input FIFO, to the head
registers of ``u_in_fifo0``, and all pass one ``sg13g2_nand3_1``
(``_13806_``) that drives 105 fF of wire across the spine to its one load:

::

     1  104.7812    1.4238    1.1875    7.7561 v _13806_/Y (sg13g2_nand3_1)
     1  160.7666    0.1833    0.5301    8.2863 v place13588/X (sg13g2_buf_8)
     ...
     1   40.5488    0.4106    0.4167   10.8013 v _17728_/Y (sg13g2_o21ai_1)
                    0.4169    0.0016   11.3663 ^ u_in_fifo0.head_data[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                              0.1179   11.7157   clock reconvergence pessimism
                                       -0.0992   slack (VIOLATED)

The kit has no stronger nand3, and the flow's repair after global routing,
with its 0.3 ns margin, saw these paths met: sign-off's slow corner reads
the extraction's capacitance times 1.12 (its ``corners`` note), and the
flow times on nominal wire values, so a path that is mostly long wire
reads slower at sign-off than in the flow.

Figures of the base variant: hold +0.072 ns (fast), clock skew 0.484 ns, port-register skew
0.221 ns, clock slew 70.5 ps (typical), 35,308 placed cells, 84.8 mW, IR
drop 0.52%, DRC 0 (the DRC check took 6,063 s), LVS clean, lines 100% and
branches 99.7%, mutants 96.7% and 90.0% in control. ``make signoff`` ended
with exit status 2 on the top's failure; ``make`` in the same clone then
built the base variant's hand-off views (30 views, read-back and checks
pass), which Section 4.3 replaces.

4. Top ECO
==========

4.1 Edit
--------

The scripted ECO stage (``make top-eco``, ``flow/eco.tcl``, commit
``abd5668``) reads sign-off's slow setup report and, on each violated path,
puts a ``sg13g2_buf_8`` beside every drive-1 cell whose net carries more
than 40 fF, taking all the net's loads. It edits the database without
timing (run P15's ECO had stopped with EST-0104 once the database was
edited under estimated or extracted parasitics), locks every other cell
through legalisation, and routes only the changed nets:

::

   eco: 5 violated paths read, 2 weak drivers over 40.0 fF
   eco: _13806_/Y (sg13g2_nand3_1, 104.8 fF, 1 loads) now drives eco_drive_1
   eco: _17728_/Y (sg13g2_o21ai_1, 40.5 fF, 1 loads) now drives eco_drive_2
   eco: 2 buffers, 4 nets changed, 2 wires destroyed
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.

The stage ran from 06:04 to 06:28 on 6 threads, the flow's report and GDS
steps included.

4.2 Sign-off of the ECO top
---------------------------

``signoff run signoff/vvp.toml -D variant=eco -j 8 --out
build/signoff/vvp.eco --record``, from 06:29:

::

   SIGNOFF PASS vvp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

=================  =====================================================
Check              Figure
=================  =====================================================
slack              setup +0.042 ns (slow, ``u_in_fifo2.head_data[6]``),
                   hold +0.070 ns (fast); the ten base misses met
electrical         met, no pending row
clocks             skew 0.491 ns, port registers 0.223 ns from their
                   mean, clock slew 70.5 ps (typical)
placement          35,310 placed cells (two more than the base variant)
power, ir          84.8 mW; drop 0.52%
drc, lvs           0 (5,696 s), clean with the partition inside
levels             the partition's report read
coverage, mutants  100% / 99.7%; 96.7% and 90.0% in control
=================  =====================================================

``--record`` renewed the top's rows of ``runs/signoff.csv`` from this run;
the lane's rows are those of Section 2.

The own checks on the ECO top (netlist, SPEF and database of the eco
variant, the partition's as in Section 2):

=========================  ========  ==============================================
Check                      Verdict   Figure
=========================  ========  ==============================================
scan-sim-top               pass      48 chains shifted at their lengths (64 to 547)
reset-sim-top              pass      no control output unknown after reset
flat-timing-slow           pass      setup +0.199 ns (+0.671 ns across partitions)
flat-timing-fast           pass      hold +0.006 ns (+0.244 ns across partitions)
clock-tree-check           fail      skew 0.480 ns across the levels (limit 0.7);
                                     split missed, see Section 6
pll-halo                   pass      0 cells, 0 signal shapes
ir-split                   pass      VDD 1.07%, VSS 1.10%, VDDA and VSSA 0.01%
=========================  ========  ==============================================

4.3 Hand-off views
------------------

``make views HANDOFF_TOP_VARIANT=eco HANDOFF_RUN=P16`` (commit ``4e92686``,
the work tree holding this run's ``runs/signoff.csv``, so the manifest names
the commit with ``-dirty``) gathered the views from the lane and the ECO
top, with the ECO top's sign-off parasitics:

::

   PASS hand-off read-back slow: setup +0.042 ns at u_in_fifo2.head_data[6]$_DFFE_PP_/D, hold +0.182 ns
   PASS hand-off read-back typ: setup +2.498 ns at scan_out[40], hold +0.122 ns
   PASS hand-off read-back fast: setup +3.352 ns at u_lane2/scan_in[2], hold +0.070 ns
   PASS hand-off budgets: margins core_in +4.038, core_out +4.885, ring_in +25.824, ring_out +25.279 ns against the split
   PASS hand-off GDS: 375654 instances in vvp, 4 vvp_lane, 1 vvp_pll, 1 RM_IHPSG13_1P_256x64_c2_bm_bist, 16 RM_IHPSG13_2P_512x32_c2_bm_bist, 12 empty cells as listed
   PASS hand-off manifest: 30 views of commit 4e9268620aee024ad2b4df6849872c0797f2c022-dirty, run P16 (top eco)

4.4 Release bars
----------------

``signoff run signoff/vvp.toml -D variant=eco --release -j 6 --out
build/signoff/vvp.eco.release``, from 08:18 on the same databases, with
``runs/signoff.csv`` as the ECO top's sign-off recorded it (its DRC took
1,333 s):

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vvp: 30 passed; not applicable: lock, frozen, rebuilt, faults

5. Own Checks of the Base Variant
=================================

``make signoff`` ran these on the base variant beside the top's sign-off:

=========================  ========  ==============================================
Check                      Verdict   Figure
=========================  ========  ==============================================
scan-sim-lane, -top        pass      8 and 48 chains shifted at their lengths
reset-sim-lane, -top       pass      no control output unknown after reset
flat-timing-slow           pass      setup +0.200 ns (+0.668 ns across partitions)
flat-timing-fast           pass      hold +0.006 ns (+0.244 ns across partitions)
clock-tree-check           fail      skew 0.473 ns across the levels (limit 0.7);
                                     between levels 0.169 ns against 0.1
floorplan-figures          pass      lane 53.0%, widest channel 29.76 um
pll-halo                   pass      0 cells, 0 signal shapes
ir-split                   pass      VDD 1.07%, VSS 1.09%, VDDA and VSSA 0.01%
analog-supply              pass      VDDA and VSSA each join only their north pin
                                     and the PLL's pin in the top's LVS extraction
=========================  ========  ==============================================

Flat setup, which run P15 missed by 0.002 ns, passes by 0.200 ns: the
input-FIFO read path of run P15 now has its margin.

6. Clock Tree Split
===================

The window floor moved the top's earliest registers from 2.907 ns (run P15)
to 3.030 ns, but the top's latest rose from 3.339 to 3.503 ns, so the top
overlaps the partitions' window (3.110 to 3.414 ns) by 0.080 ns before and
0.089 ns after it, 0.169 ns in all against 0.1.

The cause was read on the placed tree of the trial folder (Section 1), on
the flow's calibrated estimate. The post-tree script reported the top's
registers at 3.242 to 3.435 ns after the floor, but the tree step's
database reads 3.244 to 3.618 ns: the latest are the merger's
``lane_data`` and the distributor's ``lane_in_data`` and ``stage_data``
registers at the partitions' pin corners, behind chains of eight
``sg13g2_buf_2``. The balancing measures its arrivals before the new
buffers are legalised, and at the crowded pin corners the legaliser moves
them far enough to add up to 0.18 ns. In run P15 the same step added 0.11
ns (3.361 to 3.469 ns).

In the same trial folder, with ``detailed_placement`` after each balancing
round (a change not in commit ``542ad60``), the tree step's database read
3.243 to 3.500 ns. That trial top was then routed and finished (4 threads); ``make
clock-tree-check`` on it read the top's registers at 3.013 to 3.361 ns and
the partitions' from 3.110 ns, between levels 0.097 ns (limit 0.1),
skew across the levels 0.401 ns, and failed only on the 8 SRAM pins; its
flat setup read +0.165 ns. It was not signed off. The change is not in the signed-off flow; it
is the next step for this item, which stays in ``signoff/pending``.

The other part of the split, 8 SRAM clock pins in the late half of their
level's window (12 in run P15), is the partition's, whose flow did not
change.

7. Before and After
===================

================================  ===============  ===============  ===============
Figure                            Run P15          Run P16 base     Run P16 ECO
================================  ===============  ===============  ===============
Lane verdict                      PASS             PASS             (same)
Top verdict                       FAIL             FAIL             PASS
Top setup, slow                   -0.176 ns (1)    -0.099 ns (10)   +0.042 ns
Top capacitance pins              8                0                0
Top hold, fast                    +0.066 ns        +0.072 ns        +0.070 ns
Flat setup                        -0.002 ns        +0.200 ns        +0.199 ns
Flat hold                         +0.007 ns        +0.006 ns        +0.006 ns
Core clock skew, all levels       0.473 ns         0.473 ns         0.480 ns
Between levels (limit 0.1)        0.169 ns         0.169 ns         0.176 ns
SRAM pins in the late half        12 of 33         8 of 33          8 of 33
================================  ===============  ===============  ===============
