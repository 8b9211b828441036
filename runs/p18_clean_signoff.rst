.. ===========================================================================
.. p18_clean_signoff.rst  Record of run P18
.. ===========================================================================

=============================================================================
Run P18: Sign-off with the Partition's SRAM Clock Join and the ECO Clock Step
=============================================================================

1. Run
======

Run P18 started as one ``make signoff SIGNOFF_FLAGS=--record
ORFS_CORES=8 JOBS=4 TOP_JOBS=10`` from a clean clone of commit ``9b9a559``
into an empty build folder, at 17:07. Against run P17 it changes the two
causes of P17's clock-tree split miss:

==========================================  ==================================================
Run P17 miss                                Change (commit ``9b9a559``)
==========================================  ==================================================
12 SRAM clock pins in the late half of      the partition's balancing moves both clock pins
their partition's window                    of each SRAM onto the net whose driver stands
                                            nearer and starts its window 0.02 ns after the
                                            latest SRAM pin
Top registers 0.104 ns before the           the top's floor is the partitions' window middle
partitions' window                          plus 0.1 ns, and the delay search may reach 0.1
                                            ns above it (P17 capped the floor 0.1 ns below
                                            the 98th percentile, which kept it 0.07 ns low)
==========================================  ==================================================

Times: the lane reached GDS at 17:26, the top's tree step ended at 17:39,
its global route at 17:48, and the top reached GDS at 18:58. The run was
stopped at 19:20, during the top's sign-off of the base variant, once the
own checks had read the three misses of Section 3; the ECO stage was
extended (commit ``48c345f``) and run in the same clone with
``make top-eco`` (Section 4), and the steps of ``make signoff`` after it
ran there by hand: ``build/signoff/top_variant`` set to ``eco`` as
``make top-variant`` writes it, ``make signoff-top SIGNOFF_FLAGS=--record
TOP_JOBS=11`` and ``make -k own-checks`` from 20:59, then ``make views
HANDOFF_RUN=P18``. The flow stages before the ECO stage are those of
``9b9a559``; the clone held the ECO stage, ``flow.mk`` and ``Makefile`` of
``48c345f`` and was not moved to that commit.

2. Partition ``vvp_lane``
=========================

::

   clock_balance: 2 SRAM clock pins joined to their macro's other clock pin
   clock_balance: before   1818 sinks 2.212 to 2.499 ns, window 0.287 ns, SRAM pins 2.311 to 2.425 ns
   clock_balance: target window 2.445 to 2.645 ns
   clock_balance: after    1818 sinks 2.425 to 2.597 ns, window 0.172 ns, SRAM pins 2.425 to 2.512 ns
   SIGNOFF PASS vvp_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.593 ns (slow), hold +0.038 ns (fast, shift mode), 14,077 placed
cells (run P17: +0.605, +0.035, 14,064), clock skew 0.246 ns, port
registers 0.108 ns from their mean, clock slew 90.4 ps, 12.7 mW.

3. Top ``vvp`` from the flow (base)
===================================

3.1 Tree and global route
-------------------------

::

   post_cts: 9 partition trunk delay buffers, partition pins 1.609 ns, window middle 3.548 ns, top registers 3.586 ns
   post_cts: core_clk_floor, 2820 pins from 3.651 to 3.846 ns against a floor of 3.648 ns, 85 delay buffers in 3 rounds
   post_cts: top registers 3.651 to 3.846 ns (mean 3.732), partition window 3.424 to 3.672 ns

The floor took effect (3.648 ns, the middle plus 0.1 ns). The repair
after global routing met one setup endpoint under its margin and 136
hold endpoints.

3.2 Sign-off's timing group and the own checks
----------------------------------------------

``make top-variant`` (sign-off's timing group on the base top):

::

   FAIL  electrical   17 of 19 items passed, 83 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst u_in_fifo3.u_storage.g_entry[28].u_gate.u_cell/GATE 2.746 ns (at most 2.507), _16393_/Y 2.746 ns (at most 2.507)
   PASS  slack        39 of 39 items passed, 84 s
   figures: setup_slack_ns=0.39564 hold_slack_ns=0.003515
   top-variant: base

Setup passed with +0.396 ns: run P17's input-FIFO head path, 0.12 ns short
there, is met without the ECO stage. The step of commit ``9b9a559`` read
setup and capacitance only, so it chose the base top with two enable nets
of input-FIFO clock gates (``sg13g2_nor4_1``) over their slew limit.

The own checks on the base top:

::

   PASS flat timing slow: worst setup +0.541 ns all paths, +1.430 ns across partitions
   FAIL flat timing fast: all hold slack -0.036 ns; worst hold -0.036 ns all paths, +0.233 ns across partitions
   FAIL clock tree: between levels, insertion 0.171 ns over 0.1, between levels, skew 0.175 ns over 0.1;
        insertion 3.397 to 3.840 ns, skew 0.443 ns, top 1.477 ns, partition 2.193 ns, SRAM pins late 0 of 33

* Flat hold: a scan data pin inside the top
  (``u_distributor.g_lane[3].geometry[60]`` to
  ``stage_data[6][4]/SCD``), which sign-off, on its own extraction, met by
  +0.0035 ns.
* Clock tree: all 33 SRAM pins now lie in the early half, and the early
  end meets (top 3.397 ns against the partitions' 3.402 ns), but the
  routed top window (3.397 to 3.840 ns) is 0.44 ns wide. The early end
  came 0.25 ns earlier than the estimate, as in run P17; the late end did
  not move. A routed reading (flow's extraction, slow corner) put the 127
  registers after 3.73 ns behind five floor delay chains at 3.76 to 3.85
  ns, the 96 of one chain behind a further chain of ten leaf delay stages.

4. ECO Stage (commit ``48c345f``)
=================================

The stage now also reads sign-off's slew report and both fast-corner hold
reports, and takes the clock step: on the routed parasitics, top registers
later than the top's earliest register plus the partitions' window width
plus 0.07 ns lose floor delay stages, where setup into them keeps 0.05 ns
beyond the removed delay and the hold of the paths that they launch keeps
0.03 ns, or those paths' endpoints get delay cells. Six attempts stopped
before the route: two on the partition's clock pins (its other clock
pins read as roots), two on path objects (a property that the tool does
not give, and paths freed by a later search), and two by hand after their
decisions (arrival properties that mix both corners, 0.19 ns late at the
latest register; and a window taken from the view, 0.1 ns early, whose
hold rule left the latest chain in place). Two more stopped in the route
with DRT-1231 on a pin beside the edit; the stage now draws the new
cells' neighbours' nets again and, on DRT-1231, the named pins' nets, and
routes again. The run that finished:

::

   eco: 5 pins read in the slew report, 2 drivers over their limit
   eco: hold endpoint u_distributor.g_lane[3].stage_data[6][4]$_DFF_P_/SCD (0.0035 ns), setup slack 7.614 ns, gets sg13g2_dlygate4sd1_1
   eco: hold endpoint u_ring_root.u_node.read_hold[1]$_DFFE_PP_/SCD (0.0056 ns), setup slack 7.650 ns, gets sg13g2_dlygate4sd1_1
   eco: partitions' window 3.306 to 3.562 ns, top registers 3.401 to 3.845 ns, latest allowed 3.727 ns
   eco: floor chain core_clk_floor_delay_3918276, 7 sinks, 3.760 to 3.760 ns; ... (0.113 ns slow, 0.048 ns fast) removed
   eco: floor chain core_clk_floor_delay_4318280, 8 sinks, 3.813 to 3.813 ns; ... (0.156 ns slow, 0.065 ns fast) removed
   eco: floor chain core_clk_floor_delay_4518282, 8 sinks, 3.841 to 3.845 ns; ... (0.159 ns slow, 0.067 ns fast) removed
   eco: floor chain core_clk_floor_delay_4718284, 8 sinks, 3.784 to 3.785 ns; ... (0.138 ns slow, 0.058 ns fast) removed
   eco: floor chain core_clk_floor_delay_4918286, 96 sinks, 3.778 to 3.837 ns; ... (0.140 ns slow, 0.059 ns fast) removed:
        hold from them 0.0705 ns (10 endpoints get delay cells), setup into them 4.8937 ns
   eco: 12 hold delay cells, 5 floor delay stages removed
   eco: 276 nets of the new cells' neighbours drawn again
   eco: 2 buffers, 307 nets changed, 293 wires destroyed
   [ERROR DRT-1231] Pin u_in_fifo3.u_read_pointer_sync.q\[2\]$_DFF_PN0_/SCD does not have access point
   eco: route attempt 1 stopped on DRT-1231, nets drawn again: {u_in_fifo3.read_gray_sync\[4\]}
   [INFO DRT-0199]   Number of violations = 16441.   (first pass; 0 after the 12th)
   [INFO ANT-0002] Found 4 net violations.
   eco: 1 antenna repair rounds after the detailed route
   [INFO ANT-0002] Found 0 net violations.

The view's window lies about 0.1 ns earlier than the own check's flat
reading of the routed partitions, while its width agrees, so the stage
anchors the allowed latest arrival on the top's earliest register. The
route took 50 minutes, against 25 for run P17's four buffers, most of it
in the 293 redrawn nets.

5. Top ``vvp`` after the ECO Stage
==================================

5.1 Sign-off
------------

``make signoff-top SIGNOFF_FLAGS=--record TOP_JOBS=11`` on the variant that
``build/signoff/top_variant`` named (eco), from 20:59:

::

   PASS  drc          3 of 3 items passed, 4868 s
   PASS  lvs          11 of 11 items passed, 862 s
   SIGNOFF PASS vvp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

=================  =====================================================
Check              Figure
=================  =====================================================
slack              setup +0.390 ns (slow), hold +0.062 ns (fast)
electrical         met, the two enable nets within their slew limit
clocks             skew 0.395 ns, port registers 0.235 ns from their
                   mean, clock slew 73.9 ps (typical)
placement          35,286 placed cells
power, ir          84.6 mW; drop 0.54%
drc, lvs           0 (4,868 s), clean with the partition inside
levels             the partition's report read
coverage, mutants  100% / 99.7%; 96.7% and 90.0% in control
=================  =====================================================

``--record`` renewed both levels' rows of ``runs/signoff.csv`` from this
run.

5.2 Own checks
--------------

=========================  ========  ==============================================
Check                      Verdict   Figure
=========================  ========  ==============================================
scan-sim-lane, -top        pass      8 and 48 chains shifted at their lengths
                                     (169 to 258, 64 to 547)
reset-sim-lane, -top       pass      no control output unknown after reset
flat-timing-slow           pass      setup +0.578 ns (+1.419 ns across partitions)
flat-timing-fast           pass      hold +0.012 ns (+0.253 ns across partitions)
clock-tree-check           fail      split met; one SRAM pin in the late half,
                                     see Section 6
floorplan-figures          pass      lane 53.0%, widest channel 29.76 um
pll-halo                   pass      0 cells, 0 signal shapes
ir-split                   pass      VDD 0.77% + 0.33%, VSS 0.90% + 0.41%,
                                     VDDA and VSSA 0.01%
analog-supply              pass      VDDA and VSSA each join only their top pin
                                     and the PLL's pin
=========================  ========  ==============================================

5.3 Hand-off views
------------------

``make views HANDOFF_RUN=P18`` in the same clone, from the ECO top and its
sign-off parasitics:

::

   PASS hand-off budgets: margins core_in +3.879, core_out +4.936, ring_in +25.811, ring_out +25.209 ns against the split
   PASS hand-off read-back slow: setup +0.390 ns at u_in_fifo1.u_read_pointer.binary[5]$_DFF_PN0_/D, hold +0.157 ns
   PASS hand-off read-back typ: setup +2.620 ns at u_out_fifo.fb_data[28]$_DFFE_PP_/D, hold +0.128 ns
   PASS hand-off read-back fast: setup +3.611 ns at u_lane1/scan_in[2], hold +0.062 ns
   PASS hand-off GDS: 378598 instances in vvp, 4 vvp_lane, 1 vvp_pll, 1 RM_IHPSG13_1P_256x64_c2_bm_bist, 16 RM_IHPSG13_2P_512x32_c2_bm_bist, 12 empty cells as listed
   PASS hand-off manifest: 30 views of commit 9b9a559962ffe4ed8334d16c68d7fd3d439b6f72-dirty, run P18 (top eco)

The manifest was written again after the top's sign-off report existed
(``make handoff-manifest HANDOFF_RUN=P18``); the first ``make views`` ran
beside the sign-off and stopped there on the missing report. It names the
commit with ``-dirty`` since the clone held the ECO stage of ``48c345f``
and this run's ``runs/signoff.csv``.

6. Clock-Tree Split
===================

``make clock-tree-check`` on the base and the ECO top:

==================================  =========  =========  =====  ===========
Figure                              Base (ns)  ECO (ns)   Limit  Run P17 ECO
==================================  =========  =========  =====  ===========
Insertion, all levels               3.840      3.673      5.1    3.403
Skew, all levels                    0.443      0.281      0.7    0.398
Partition skew                      0.260      0.260      0.3    0.294
Between levels, late end            0.171      0.003      0.1    0.000
Between levels, skew                0.175      0.014      0.1    0.104
SRAM clock pins in the late half    0 of 33    1 of 33    0      12 of 33
==================================  =========  =========  =====  ===========

The partition change put all 32 partition SRAM pins in the early half
(1.933 to 2.028 ns in windows of 1.933 to 2.193 ns), and the ECO stage's
clock step brought the top's window to 3.391 to 3.673 ns against the
partitions' 3.402 to 3.670 ns. The one late pin is the top's own: the
geometry table's ``A_CLK`` at 3.556 ns, which was in the early half of the
base top's wide window (middle 3.619 ns) and lies 0.024 ns after the
narrowed window's middle (3.532 ns). Commit ``6d819ba`` adds the step
for it: a top SRAM clock pin that the removals leave in the late half
joins the net ahead of its driving buffer. Read in a dry run
(``VVP_ECO_DRY_RUN=1``) on this run's base top, it moves the pin one
buffer up, from 3.563 to 3.414 ns on the flow's extraction against a new
middle of 3.549 ns, with 3.76 ns of setup into the SRAM; it has not run
through routing and sign-off.

7. Outcome
==========

Both levels pass sign-off, the top after the ECO stage, with setup at
+0.390 ns against run P17's +0.052 ns. Every own check passes but the
clock-tree check, whose split is now met at both ends (0.014 ns between
the levels against 0.1); it fails on one SRAM clock pin, the top's own,
0.024 ns in the late half of the narrowed window. Against the closure
asked of the project, two things remain:

* The run is not one unbroken ``make signoff``: the ECO stage of the
  starting commit did not handle slew, flat hold or the late top
  registers, and was extended and run in the same clone (Section 4).
* The clock-tree check's SRAM pin: the step of commit ``6d819ba`` was read
  in a dry run only. A clean run from that commit repeats the sequence
  with it.
