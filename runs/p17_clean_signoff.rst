.. ===========================================================================
.. p17_clean_signoff.rst  Record of run P17
.. ===========================================================================

==========================================================
Run P17: Sign-off with the ECO Stage inside make signoff
==========================================================

1. Run
======

Run P17 is one ``make signoff SIGNOFF_FLAGS=--record ORFS_CORES=8 JOBS=4
TOP_JOBS=10`` from a clean clone of commit ``1529f4c`` into an empty build
folder, started at 10:44. Against run P16 it changes the top's flow and
the sign-off sequence, each change at the cause of one P16 miss:

==========================================  ==================================================
Run P16 miss                                Change (commit ``1529f4c``)
==========================================  ==================================================
Ten setup endpoints at up to -0.099 ns,     the repair after global routing reads the slow
read met by the flow's repair               corner's wire capacitance at 1.12 times the
                                            platform's estimate and the kit's via
                                            resistances, as sign-off extracts them
The same misses needed an ECO stage run     ``make signoff`` times the routed top with
by hand after ``make signoff``              sign-off's timing group first and runs the ECO
                                            stage where a slow-corner path is violated; the
                                            chosen top is what sign-off, the own checks and
                                            the hand-off read
Top core_clk registers 0.176 ns apart       each balancing round of the top's tree and of
from the partitions' (own clock-tree        its floor legalises its delay cells before it
check; 0.1 allowed)                         measures again; the floor is lifted 0.08 ns
==========================================  ==================================================

The partition's flow inputs are those of run P16: its DEF and its slow
Liberty view came out identical to run P16's (same SHA-1), and its
sign-off gave the same figures.

Times: the lane reached GDS at 11:08, its sign-off ran beside the top's
flow; the top's tree step ended at 11:33, its global route at 11:43, its
detailed route (73 minutes, 0 violations, 0 antenna violations) at 12:56,
and the top reached GDS at 13:00.

2. Partition ``vvp_lane``
=========================

::

   SIGNOFF PASS vvp_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.605 ns (slow), hold +0.035 ns (fast), 14,064 placed cells, as in
run P16.

3. Top ``vvp`` from the flow
============================

3.1 Tree and global route
-------------------------

::

   post_cts: core_clk_leaf, 2820 pins from 3.100 to 3.361 ns, 449 delay buffers in 5 rounds
   post_cts: 6 partition trunk delay buffers, partition pins 1.319 ns, window middle 3.241 ns, top registers 3.220 ns
   post_cts: core_clk_floor, 2820 pins from 3.249 to 3.474 ns against a floor of 3.248 ns, 75 delay buffers in 3 rounds
   pre_global_route: slow-corner wire capacitance at 1.12 times the estimate, vias at the kit's resistance
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
          0* | ... |   -0.083 | ... | u_in_fifo2.head_data\[6\]$_DFFE_PP_/D
       final | ... |    0.328 | ... | u_in_fifo3.head_law\[1\]$_DFFE_PP_/D

The floor's lift did not take effect: the floor is also held 0.1 ns below
the 98th percentile of the top's arrivals (3.348 ns), which gave 3.248 ns
against the 3.321 ns that the partitions' window middle plus 0.08 ns asked.

The repair after global routing, on sign-off's slow-corner wire values
and with its 0.3 ns margin, found two endpoints under the margin and met
them by resizing two cells. It did not see the input-FIFO head path
(``u_in_fifo1.head_data[11]`` to ``u_in_fifo0.head_data[0]``), which the
repair after the tree, on placement parasitics, read at -0.587 ns: on run
P16's top, the global route's estimate put that path's capture clock
0.45 ns later than sign-off's extraction did, and this setting leaves the
clock estimate as it was.

3.2 Sign-off's timing group
---------------------------

``make top-variant`` ran ``signoff run signoff/vvp.toml --only timing -D
variant=base -j 10 --out build/signoff/vvp.pre`` (4 minutes):

::

   FAIL  electrical   17 of 19 items passed, 104 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input6913/X 310.1 fF (at most 300)
   FAIL  slack        38 of 39 items passed, 105 s
         fail setup/func/slow_1p08V_125C: -0.12042 ns (at least 0), u_in_fifo1.head_data[11]$_DFFE_PP_/Q
              to u_in_fifo0.head_data[0]$_DFFE_PP_/D; 6 of 14631 endpoints miss, by 0.2706 ns in all
   figures: setup_slack_ns=-0.12042 hold_slack_ns=0.038511

The setup misses are run P16's path again (six endpoints, -0.120 ns); the
capacitance miss is new: an input port's buffer (``sg13g2_buf_1``) drives
310 fF of wire to its one load against its 300 fF.

3.3 ECO stage
-------------

The ECO stage of commit ``1529f4c`` read the setup report only, and would
have left the capacitance miss. It was stopped, extended (commit
``6fff586``: outputs over their limit in the slow capacitance report get
the same drive buffer, and ``make top-variant`` starts the stage on either
violation), and run again on the same routed top. Its detailed route left
one neighbouring net, not edited but redrawn, at an antenna ratio of 209
against 200 (``check_antennas``); commit ``65bfcf1`` adds antenna repair
rounds after the stage's detailed route, as the flow's own detailed route
has, and the stage ran a third time (``make top-eco``, 14:08):

::

   eco: 5 violated paths read, 3 weak drivers over 40.0 fF
   eco: 2 pins read in the capacitance report, 1 over their limit
   eco: _13806_/Y (sg13g2_nand3_1, 102.4 fF, 1 loads) now drives eco_drive_1
   eco: _17728_/Y (sg13g2_o21ai_1, 47.6 fF, 1 loads) now drives eco_drive_2
   eco: _15867_/Y (sg13g2_nor2_1, 40.1 fF, 2 loads) now drives eco_drive_3
   eco: input6913/X (sg13g2_buf_1, 310.1 fF, 1 loads) now drives eco_drive_4
   eco: 4 buffers, 8 nets changed, 4 wires destroyed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.
   eco: 1 antenna repair rounds after the detailed route
   [INFO ANT-0002] Found 0 net violations.

``build/signoff/top_variant`` then named ``eco``. The steps of ``make
signoff`` after it ran in the same clone at commit ``65bfcf1``: ``make
signoff-top SIGNOFF_FLAGS=--record`` and ``make -k own-checks`` from 14:09,
then ``make analog-supply``. The flow stages before the ECO stage are those
of ``1529f4c``; the commits since change only the ECO stage, the sign-off
sequence around it and documents.

4. Top ``vvp`` after the ECO Stage
==================================

4.1 Sign-off
------------

``make signoff-top SIGNOFF_FLAGS=--record TOP_JOBS=10`` on the variant that
``build/signoff/top_variant`` named (eco), from 14:09:

::

   SIGNOFF PASS vvp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

=================  =====================================================
Check              Figure
=================  =====================================================
slack              setup +0.052 ns (slow), hold +0.039 ns (fast); the
                   six base misses met
electrical         met, the input buffer's net within its limit
clocks             skew 0.359 ns, port registers 0.215 ns from their
                   mean, clock slew 70.3 ps (typical)
placement          35,285 placed cells
power, ir          84.9 mW; drop 0.53%
drc, lvs           0 (5,189 s), clean with the partition inside
levels             the partition's report read
coverage, mutants  100% / 99.7%; 96.7% and 90.0% in control
=================  =====================================================

``--record`` renewed the top's rows of ``runs/signoff.csv`` from this run;
the lane's rows came out as in run P16.

4.2 Own checks
--------------

``make -k own-checks`` on the ECO top, beside its sign-off (``make
floorplan-figures`` again after commit ``99f6ec6``, since the channel
figures had looked for the placed database in the eco variant, which has
none):

=========================  ========  ==============================================
Check                      Verdict   Figure
=========================  ========  ==============================================
scan-sim-lane, -top        pass      8 and 48 chains shifted at their lengths
                                     (169 to 258, 64 to 547)
reset-sim-lane, -top       pass      no control output unknown after reset
flat-timing-slow           pass      setup +0.365 ns (+0.812 ns across partitions)
flat-timing-fast           pass      hold +0.002 ns (+0.246 ns across partitions)
clock-tree-check           fail      skew 0.398 ns across the levels (limit 0.7);
                                     split missed, see Section 5
floorplan-figures          pass      lane 53.0%, widest channel 29.76 um
pll-halo                   pass      0 cells, 0 signal shapes
ir-split                   pass      VDD 0.74% + 0.33%, VSS 0.76% + 0.41%,
                                     VDDA and VSSA 0.01%
analog-supply              pass      VDDA and VSSA each join only their top pin
                                     and the PLL's pin
=========================  ========  ==============================================

4.3 Hand-off views
------------------

``make views HANDOFF_RUN=P17`` in the same clone, from the ECO top and its
sign-off parasitics:

::

   PASS hand-off budgets: margins core_in +4.008, core_out +4.847, ring_in +25.817, ring_out +25.242 ns against the split
   PASS hand-off read-back slow: setup +0.052 ns at u_in_fifo2.head_flags[1]$_DFFE_PP_/D, hold +0.127 ns
   PASS hand-off read-back typ: setup +2.392 ns at scan_out[40], hold +0.081 ns
   PASS hand-off read-back fast: setup +3.295 ns at scan_out[40], hold +0.039 ns
   PASS hand-off GDS: 375121 instances in vvp, 4 vvp_lane, 1 vvp_pll, 1 RM_IHPSG13_1P_256x64_c2_bm_bist, 16 RM_IHPSG13_2P_512x32_c2_bm_bist, 12 empty cells as listed
   PASS hand-off manifest: 30 views of commit 99f6ec61bda533e0f4570e324710ce42e17f99ae-dirty, run P17 (top eco)

The manifest names the commit with ``-dirty`` since the clone's work tree
held this run's ``runs/signoff.csv`` and layout picture.

5. Clock-Tree Split
===================

``make clock-tree-check`` reads the same figures on the base and the ECO
top (the ECO stage touches no clock net):

==================================  =========  =====  ======================
Figure                              ns         Limit  Run P16 (ECO top)
==================================  =========  =====  ======================
Insertion, all levels               3.403      5.1    3.504
Skew, all levels                    0.398      0.7    0.480
Partition skew                      0.294      0.3    0.296
Between levels, late end            0.000      0.1    0.091
Between levels, skew                0.104      0.1    0.176
SRAM clock pins in the late half    12 of 33   0      8 of 33
==================================  =========  =====  ======================

Legalising inside each balancing round removed the late end's error (the
top's latest registers now lie 0.036 ns inside the partitions' window
instead of 0.091 ns past it). At the early end the routed top registers
start at 3.005 ns against the partitions' 3.109 ns: the floor stood at
3.248 ns on the estimate, held by its second bound (0.1 ns below the 98th
percentile), and the routed registers arrived up to 0.24 ns earlier.

The SRAM pins are the partition's, which is run P16's: each partition's
top SRAM clocks ``B_CLK`` at 2.118 ns and ``A_CLK`` at 1.927 ns (the tree
builder put them on two leaf nets, and the balancing buffer of ``B_CLK``
stood 236 um from its pin), and its side SRAM 0 sits at 2.049 ns against
the window's middle of 2.0485 ns (run P16: 2.050 against 2.0495 in two of
the four partitions).

A trial partition, routed from run P16's placement in a separate folder,
joins each SRAM's two clock pins on the net whose driver stands nearer and
starts the balancing window 0.02 ns after the latest SRAM pin (commit
``17c7453``, branch ``work-sram-clock``). Read alone at the slow corner
with its own constraints, its routed ``core_clk`` sinks span 0.276 ns
(run P16's partition, read the same way: 0.315 ns), and all eight SRAM
pins lie in the early half, the latest 0.041 ns before the middle. Its
sign-off, ``signoff run signoff/vvp_lane.toml`` in that folder: SIGNOFF
PASS, 29 checks, setup +0.593 ns, hold +0.038 ns. It has not run under a
top. Two earlier trials of the same session, which moved the window's
start to the latest SRAM pin and aimed the register groups at fixed points
in the window, widened the routed window to 0.382 ns (a gated branch of
the side engine came 0.3 ns earlier routed than estimated) and were
dropped.

6. Outcome
==========

Both levels pass sign-off: the lane as it came from the flow, the top
after the ECO stage that ``make signoff`` now chooses and runs by itself.
Against the closure asked of the project, three things remain:

* The run is not one unbroken ``make signoff``: the ECO stage of the
  starting commit did not handle the capacitance miss, and was extended
  and rerun twice in the same clone (Section 3.3). A clean run from commit
  ``65bfcf1`` or later repeats the sequence without a stop.
* The own clock-tree check fails on its split (Section 5): 0.104 ns
  between the levels against 0.1, and 12 SRAM pins in the late half. The
  floor's second bound, and the partition change of branch
  ``work-sram-clock``, are the next changes to run.
* The flow's repair after global routing does not see the input-FIFO head
  path that sign-off misses: its estimate puts the capture clock about
  0.45 ns later than the routed tree does (Section 3.1), so the ECO stage
  still carries that path.
