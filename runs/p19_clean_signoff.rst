.. ===========================================================================
.. p19_clean_signoff.rst  Record of run P19
.. ===========================================================================

=====================================================
Run P19: Closure from One Clean ``make signoff``
=====================================================

1. Run
======

Run P19 ran as one ``make signoff SIGNOFF_FLAGS=--record ORFS_CORES=8
JOBS=4 TOP_JOBS=10`` from a clean clone of commit ``806d03b`` into an
empty build folder, from 23:03, followed by ``make ORFS_CORES=8
HANDOFF_RUN=P19`` for the hand-off views. Nothing was edited in the clone
and no step ran by hand. Against run P18 it adds, as commits ``48c345f``
and ``6d819ba``, the ECO stage that P18 ran only after it was stopped:

==========================================  ==================================================
Run P18 miss                                Change
==========================================  ==================================================
ECO stage of the starting commit blind to   ``48c345f``: the stage reads sign-off's slew
slew, fast hold margins and late top        report and both fast-corner hold reports, and
registers; extended mid-run                 takes floor delay stages off late top registers;
                                            ``make top-variant`` starts it on slew or on hold
                                            under 0.04 ns too
Geometry table's SRAM clock pin 0.024 ns    ``6d819ba``: a top SRAM clock pin that the
in the late half of the narrowed top        removals leave in the late half joins the net
window                                      ahead of its driving buffer
==========================================  ==================================================

Times: the lane reached GDS at 23:20, the top's tree step ended at 23:32,
its global route at 23:39, and the top reached GDS at 00:48. The top's
timing pre-check and the ECO stage followed; the top's sign-off on the
ECO variant ran with the own checks beside it, and ``make signoff``
ended with exit status 0 at 02:54. The hand-off views followed by 02:58.

The flow stages before the ECO stage are those of run P18, and with the
thread counts pinned they repeated it to the figure: the lane's balancing
lines, the top's tree lines and the pre-check's figures below are P18's.

2. Partition ``vvp_lane``
=========================

::

   clock_balance: 2 SRAM clock pins joined to their macro's other clock pin
   clock_balance: before   1818 sinks 2.212 to 2.499 ns, window 0.287 ns, SRAM pins 2.311 to 2.425 ns
   clock_balance: after    1818 sinks 2.425 to 2.597 ns, window 0.172 ns, SRAM pins 2.425 to 2.512 ns
   SIGNOFF PASS vvp_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.593 ns (slow), hold +0.038 ns (fast), 14,077 placed cells, as
in run P18.

3. Top ``vvp`` from the flow (base) and the pre-check
=====================================================

::

   post_cts: core_clk_floor, 2820 pins from 3.651 to 3.846 ns against a floor of 3.648 ns, 85 delay buffers in 3 rounds
   post_cts: top registers 3.651 to 3.846 ns (mean 3.732), partition window 3.424 to 3.672 ns
   FAIL  electrical   17 of 19 items passed, 80 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst u_in_fifo3.u_storage.g_entry[28].u_gate.u_cell/GATE 2.746 ns (at most 2.507), _16393_/Y 2.746 ns (at most 2.507)
   figures: period_ns=10 setup_slack_ns=0.39564 hold_slack_ns=0.003515 ...
   top-variant: setup, capacitance or slew violated at the slow corner, or hold under 0.04 ns at the fast corner: ECO stage

4. ECO Stage
============

::

   eco: 5 pins read in the slew report, 2 drivers over their limit
   eco: 25 hold paths read in .../func/fast_1p32V_m40C/hold.rpt, 2 endpoints under 0.04 ns
   eco: 20 hold paths read in .../shift/fast_1p32V_m40C/hold.rpt, 2 endpoints under 0.04 ns
   eco: partitions' window 3.306 to 3.562 ns, top registers 3.401 to 3.845 ns, latest allowed 3.727 ns
   eco: floor chain core_clk_floor_delay_4918286, 96 sinks, 3.778 to 3.837 ns; ... (0.140 ns slow, 0.059 ns fast) removed:
        hold from them 0.0705 ns (10 endpoints get delay cells), setup into them 4.8937 ns
   eco: SRAM clock pin u_distributor.u_table.u_macro/A_CLK at 3.563 ns against the new middle 3.549 ns:
        1 buffers up (0.149 ns slow, 0.066 ns fast) moved; setup into it 3.7638 ns, hold from it 1.7054 ns
   eco: 12 hold delay cells, 5 floor delay stages removed, 1 SRAM clock pins moved up
   eco: 2 buffers, 309 nets changed, 295 wires destroyed
   eco: route attempt 1 stopped on DRT-1231, nets drawn again: {u_in_fifo3.read_gray_sync\[4\]}
   [INFO ANT-0002] Found 2 net violations.
   eco: 1 antenna repair rounds after the detailed route
   [INFO ANT-0002] Found 0 net violations.
   top-variant: eco

The decisions are those of run P18's ECO stage (four further floor
chains of 7 and 8 registers were removed, as there) and of the dry run on
P18's base top, with the geometry table's clock pin moved one buffer up.
The route needed one retry on the pin that stopped run P18's, drawn again
by the stage.

5. Top ``vvp`` after the ECO Stage
==================================

5.1 Sign-off
------------

``make signoff-top`` within ``make signoff``, on the variant that
``build/signoff/top_variant`` named (eco):

::

   PASS  slack        39 of 39 items passed, 253 s
   PASS  electrical   19 of 19 items passed, 248 s
   PASS  clocks       28 of 28 items passed, 533 s
   PASS  lvs          11 of 11 items passed, 817 s
   PASS  drc          3 of 3 items passed, 4105 s
   SIGNOFF PASS vvp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

=================  ====================================================  ==============
Check              Run P19                                               Run P18 (eco)
=================  ====================================================  ==============
slack              setup +0.215 ns (slow), hold +0.069 ns (fast)         +0.390, +0.062
electrical         0 pins over; worst slew u_distributor.u_table.        met
                   u_macro/A_ADDR[1] 0.512 ns against 0.595
clocks             skew 0.394 ns, port registers 0.235 ns from their     0.395, 0.235,
                   mean, clock slew 71.9 ps (typical)                    73.9 ps
placement          35,284 placed cells                                   35,286
power, ir          84.6 mW; drop 0.54%                                   84.6, 0.54%
drc, lvs           0 (4,105 s), clean with the partition inside          0, clean
=================  ====================================================  ==============

The worst setup path runs from ``u_in_fifo1.head_data[7]`` to
``u_in_fifo1.u_read_pointer.binary[5]``, the input FIFO's head path, at
+0.215 ns; run P18's ECO top read +0.390 ns at the same endpoint. The two
ECO tops share the flow databases and the same edits but for the
geometry table's clock pin; the cause of the 0.175 ns was not traced.
``--record`` renewed both levels' rows of ``runs/signoff.csv``.

5.2 Own checks
--------------

``make -k own-checks`` on the ECO top, beside its sign-off:

::

   PASS scan-sim-lane: 8 of 8 chains shifted at their listed lengths (169 to 258), 1971 of 1971 flip-flops on chains
   PASS reset-sim-lane: 4 control outputs (4 bits) and 4 data outputs checked over 13845 ns (1592 core cycles) after the reset release
   PASS scan-sim-top: 48 of 48 chains shifted at their listed lengths (64 to 547), 14868 of 14868 flip-flops on chains
   PASS reset-sim-top: 24 control outputs (24 bits) and 7 data outputs checked over 18489 ns (2126 core cycles) after the reset release
   PASS flat timing slow: worst setup +0.429 ns all paths, +1.439 ns across partitions, 636 crossing endpoints, 0 unconstrained
   PASS flat timing fast: worst hold +0.011 ns all paths, +0.258 ns across partitions, 636 crossing endpoints, 0 unconstrained
   PASS floorplan figures: vvp_lane utilization 53.0%, widest channel 29.76 um (limit 30)
   PASS PLL halo: 0 cells, 0 signal shapes in the halo, 35034 routed nets read
   PASS IR split vvp: VDD 0.77% + 0.33% = 1.10%, VSS 0.90% + 0.41% = 1.31%, VDDA 0.01%, VSSA 0.01%
   PASS clock tree: insertion 3.392 to 3.674 ns, skew 0.283 ns, top 1.478 ns, partition 2.194 ns, SRAM pins late 0 of 33
   PASS analog supply: VDDA and VSSA each join only their top pin and the PLL's pin (i20713) in the extracted top

The worst flat setup path runs between input FIFOs, from
``u_in_fifo1.head_data[7]`` to ``u_in_fifo2.head_law[1]`` (+0.429 ns);
run P18's ECO top read +0.578 ns there. The cause of the difference was
not traced; both tops share the flow databases and differ in the ECO
stage's edits and its route.

6. Clock-Tree Split
===================

==================================  ==========  ==========  =====
Figure                              P18 ECO     P19 ECO     Limit
==================================  ==========  ==========  =====
Insertion, all levels               3.673       3.674       5.1
Skew, all levels                    0.281       0.283       0.7
Partition skew                      0.260       0.259       0.3
Between levels, late end            0.003       0.002       0.1
Between levels, skew                0.014       0.018       0.1
SRAM clock pins in the late half    1 of 33     0 of 33     0
==================================  ==========  ==========  =====

The geometry table's ``A_CLK`` reads 3.416 ns in the top's window of
3.392 to 3.674 ns (run P18's ECO top: 3.556 ns in 3.391 to 3.673 ns). All
32 partition SRAM clock pins lie at 1.936 to 2.030 ns in windows of 1.935
to 2.194 ns.

7. Hand-off Views
=================

``make ORFS_CORES=8 HANDOFF_RUN=P19`` after ``make signoff``, in the same
clone:

::

   PASS hand-off budgets: margins core_in +3.883, core_out +4.961, ring_in +25.808, ring_out +25.214 ns against the split
   PASS hand-off read-back slow: setup +0.215 ns at u_in_fifo1.u_read_pointer.binary[5]$_DFF_PN0_/D, hold +0.162 ns
   PASS hand-off read-back typ: setup +2.626 ns at u_out_fifo.fb_data[28]$_DFFE_PP_/D, hold +0.129 ns
   PASS hand-off read-back fast: setup +3.618 ns at u_out_fifo.fb_data[28]$_DFFE_PP_/D, hold +0.069 ns
   PASS hand-off GDS: 378600 instances in vvp, 4 vvp_lane, 1 vvp_pll, 1 RM_IHPSG13_1P_256x64_c2_bm_bist, 16 RM_IHPSG13_2P_512x32_c2_bm_bist, 12 empty cells as listed
   PASS hand-off manifest: 30 views of commit 806d03b33985b35a2891c936bc90fdeb420a0dfb-dirty, run P19 (top eco)

The manifest names the commit with ``-dirty`` since ``--record`` had
written this run's ``runs/signoff.csv`` into the clone's work tree; no
other file of the clone changed.

8. Release Bars
================

``signoff run signoff/vvp_lane.toml --release -j 4 --out
build/signoff/vvp_lane.release`` and ``signoff run signoff/vvp.toml -D
variant=eco --release -j 10 --out build/signoff/vvp.eco.release``, side by
side from 02:59 in the same clone, on the databases that ``make signoff``
had passed and with ``runs/signoff.csv`` as its ``--record`` had written
it:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vvp_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 939 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vvp: 30 passed; not applicable: lock, frozen, rebuilt, faults

At a release the partition's mutants are judged on the design's own bench
alone: 29 of 30 and 16 of 20 in control (limits 85% and 70%), the three
survivors being those that the partition bench kills (design review,
Section Surviving Mutants). The top's are 29 of 30 and 18 of 20, its
three survivors shown equivalent there. The top's DRC took 939 s here
against 4,105 s inside ``make signoff``, beside the own checks; the cause
of the difference was not looked into.

9. Outcome
==========

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone gave
SIGNOFF PASS for ``vvp_lane`` (28 checks) and for ``vvp`` (29 checks,
after the ECO stage that the step ``make top-variant`` started on the
base top's four slew pins and hold endpoints under 0.04 ns), and every own check
passed, the clock-tree check with all 33 SRAM clock pins in the early
half of their windows. The clock-tree row of ``signoff/pending`` is
closed by this run; the README's targets are taken from it. Both levels
also pass the release bars on the same databases (Section 8), and
release 1.2 is made from this run.

What the run leaves:

* The top's setup margin fell from +0.390 ns (run P18's ECO top) to
  +0.215 ns at the same input-FIFO head endpoint, with no cause traced.
* The ECO stage decides on the base top's reports and the routed
  parasitics; its route needed a retry on a pin without an access point,
  as in run P18.
