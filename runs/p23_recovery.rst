.. ===========================================================================
.. p23_recovery.rst  Record of run P23
.. ===========================================================================

=====================================================
Run P23: Power and Area Recovery, Second Closure
=====================================================

1. Run
======

Run P23 was one ``make signoff SIGNOFF_FLAGS=--record ORFS_CORES=8 JOBS=4
TOP_JOBS=10`` from a clean clone of commit ``31d2ece`` into an empty build
folder, from 18:37, to be followed by ``make ORFS_CORES=8 HANDOFF_RUN=P23``
for the hand-off views. Nothing was edited in the clone and no step ran by
hand. The partition was signed off in it, and the partition's release bar
(``signoff run --release``) passed beside it, with the locked limits
beside the clone. The top's global route did not converge (Section 4), and
the run was stopped at 20:20, before the top's detailed route; no top
figure below is a sign-off figure.

Two earlier starts were stopped at their first miss, and their causes were
mended before the next:

=====  ===========  ===============================================  ==================================================
Start  Commit       Stopped at                                       Change before the next start
=====  ===========  ===============================================  ==================================================
P21    ``7dfc6e4``  lane timing alone: setup -0.135 ns at five       ``f6d311b``: the ECO stage shrinks hold delay
                    input ports behind two hold delay cells each;    cells on violated setup paths where their hold
                    the ECO stage found no weak driver and the       allows (Section 2.4)
                    lane stayed at base
P22    ``5a9089f``  lane sign-off: its slack group passed alone,     ``31d2ece``: the slack rows off the pending list
                    and the pending list's row for it then failed
                    sign-off as a row under which nothing fails
=====  ===========  ===============================================  ==================================================

Start P21's lane was routed in full and is the measure of the fitted
clock wires alone (Section 2.1); start P22's lane is the one of this run,
with the chains ordered leaf by leaf as well.

2. Causes and Changes
=====================

2.1 Lane clock wires
--------------------

Run P20's lane was balanced to a window of 0.208 ns on the flow's estimate
and routed to 0.369 ns (the own clock-tree check read 0.391 ns). Against
its extracted slow-corner arrivals (``clock_wire_fit.tcl`` and
``clock_wire_fit.py``), the estimate with the top's clock wire values
(1.0 ohm and 0.17 fF per um) was off by 0.081 ns rms. Nineteen pairs of
values were tried; the lane now estimates its clock wires at 0.5 ohm and
0.135 fF per um:

==============================  ==============  ==============  ==============
Lane, registers (1,811)         Run P20,        Run P20,        Start P21,
                                top's values    lane's values   lane's values
==============================  ==============  ==============  ==============
Mean offset, routed - estimate  -0.164 ns       +0.032 ns       +0.036 ns
Rms about the mean              0.081 ns        0.024 ns        0.023 ns
Spread of the offsets           0.301 ns        0.179 ns        0.123 ns
1% to 99% of the offsets        -0.143 to       -0.044 to       -0.041 to
                                +0.141 ns       +0.067 ns       +0.054 ns
==============================  ==============  ==============  ==============

The tree step on P20's placed lane then balanced the window to 0.180 ns
with 397 delay cells (573 in run P20). Start P21's routed lane, read by
the own clock-tree check against run P20's top, had a partition skew of
0.262 ns (0.391 ns in run P20) and no SRAM clock pin in the late half.

Trials of the tree step on P20's placed lane (``make do-cts``, not runs of
the flow):

==============================================  =========================================================
Trial                                           Result
==============================================  =========================================================
Window 0.2 ns (chosen)                          0.180 ns after balance, 397 cells
Window 0.15 ns                                  0.170 ns, 369 cells, one register group left early
SRAM pins held 0.06 ns before the window's      stopped: an SRAM group 0.05 ns early had no room for
middle                                          its leaf buffer, window 0.222 ns against 0.2
==============================================  =========================================================

2.2 Scan chains along the clock leaves
--------------------------------------

Run P20's lane carried 548 hold buffers on scan shift paths, where
consecutive flip-flops of a chain, stitched by location before the tree
existed, hung on different leaf buffers. ``flow/vvp_lane/scan_leaf_order.tcl``
reorders each chain after the tree's balance, leaf by leaf between its
first and last flip-flop, which it keeps, with its length. On run P20's
placed lane with the fitted clock wires, global route (trials on start
P21's tree):

==============================================  ==============  ==============
Trial, lane at global route                     Placed cells    Hold delay
                                                                cells (sd3)
==============================================  ==============  ==============
Chains by location, hold margin 0.15 ns         12,719          1,595
Chains by location, hold margin 0.08 ns         12,607          1,484
Chains leaf by leaf, hold margin 0.15 ns        12,341          1,221
==============================================  ==============  ==============

Links between leaves fell from 1,449 to 495. The lower hold margin saved
112 cells and left one hold miss of -0.303 ns at the flow's estimate
(``u_top_engine.sram_read_enable``), and was not taken.

2.3 ECO stages
--------------

- Lane: every endpoint under 0.08 ns in the stage's own fast-corner hold
  timing is mended, not only the five paths a group that sign-off's
  reports list, and the stage runs where sign-off's hold is under 0.07 ns
  (0.04 ns): run P20's flat timing read the lane's shift endpoint
  0.028 ns worse than sign-off on the partition alone.
- Top: the weak drivers of every path under 0.8 ns in the stage's own
  timing, and drivers over 0.5 ns of slew at any drive, join those of
  sign-off's five listed paths. On run P20's pre-check top the flow's
  extraction read the worst path at -0.871 ns where sign-off read
  -1.607 ns; the stage then found 56 weak drivers against 11.

2.4 Delay cells on setup paths
------------------------------

Start P21's routed lane missed setup at five input ports (``in_geometry``
to ``input_geometry``, -0.135 ns at worst), each behind two
``sg13g2_dlygate4sd3_1`` that hold repair had put there for the flow's
extra 0.2 ns of hold uncertainty at the input registers, with 0.57 to
0.60 ns of hold left through them. The ECO stage had no move for such a
path. It now turns a ``sg13g2_dlygate4sd3_1`` on a violated setup path
into a ``sg13g2_dlygate4sd1_1`` (0.38 ns faster at the slow corner,
0.17 ns at the fast) where the worst hold through it keeps the hold
margin after 0.2 ns less delay. A dry run on start P21's lane chose one
cell on each of the five paths.

2.5 PLL halo
------------

Run P20's one shape in the PLL halo was a ``TopVia1`` from Metal5 to
TopMetal1 on the way to the PLL pin ``DIV_REF[3]``: its TopMetal1
enclosure, which may cross the halo, reached 0.15 um in, and its Metal5
landing stayed 0.29 um out. The own check now judges a via by its boxes
on the blocked layers; a via whose Metal5 landing reaches 0.09 um into
the halo still fails it.

3. Partition ``vvp_lane``
=========================

3.1 Flow and sign-off
---------------------

::

   clock_wire: clock wires at 0.5e-3 kohm and 1.35e-4 pF per um
   clock_balance: before   1827 sinks 2.346 to 3.153 ns, window 0.808 ns, SRAM pins 2.668 to 3.058 ns
   clock_balance: after    1827 sinks 3.049 to 3.229 ns, window 0.180 ns, SRAM pins 3.049 to 3.125 ns
   clock_balance: 397 cells added
   scan_leaf_order: 8 chains, 1980 scan flip-flops, links across leaves 1449 before and 495 after, 1341 scan data pins moved, 0 buffers removed
   lane-variant: base
   SIGNOFF PASS vvp_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The partition's timing alone met every margin of its ECO stage (setup
+0.189 ns, hold +0.111 ns), so the stage did not run and the base variant
is the one signed off. Its release bar, started beside ``make signoff``
before that run had written the record, failed on the record alone (the
committed figures were release 1.2's); started again once the record was
written, it passed with 30 checks.

3.2 Cells, power and hold buffers
---------------------------------

The figures below are sign-off's (``report.json``, ``power/instances.tsv``),
counted by ``scripts/power_area.py`` and ``scripts/hold_causes.py`` as in
the baseline record.

==================================  ==============  ==============  ==============
Figure                              Release 1.2     Run P20         Run P23
==================================  ==============  ==============  ==============
Outline (um)                        1,900.80 x      1,885.44 x      1,885.44 x
                                    861.84          861.84          861.84
Die area (um2)                      1,638,185       1,624,948       1,624,948
Utilization                         53.0%           52.96%          52.56%
Placed cells                        14,077          12,773          12,343
Cell area (um2)                     255,905         248,752         242,282
Tie cells                           2,421           379             379
Clock tree buffers and inverters    589             631             639
Clock delay and balance cells       425             672             492
Hold buffers                        1,028           1,450           1,188
Clock gates                         39              49              49
Power (mW)                          12.71           10.36           10.23
Clock network power (mW)            7.14            5.74            5.61
Flip-flop power (mW)                4.35            3.45            3.47
Setup (ns, slow)                    +0.593          +0.260          +0.189
Hold (ns, fast)                     +0.038          -0.007          +0.111
Clock latency (ns)                  2.24            3.12            3.02
Clock skew (ns)                     0.246           0.351           0.245
Clock slew (ps, typical)            90.4            129.0           119.5
IR drop                             0.07%           0.10%           0.10%
Wire length (mm)                    692.8           762.7           769.9
==================================  ==============  ==============  ==============

==================  ============  ========  ========
Hold buffers by     Release 1.2   Run P20   Run P23
cause
==================  ============  ========  ========
between levels      194           201       230
gated against free  5             5         8
SRAM input          416           440       437
scan shift          275           548       202
other               138           256       311
no hold path        0             148       109
hold buffers        1,028         1,598     1,297
==================  ============  ========  ========

The chains ordered leaf by leaf took the scan shift hold buffers from 548
to 202 for 1% more wire (769.9 mm against 762.7 mm in run P20). The tree builder's latency-balancing chain ahead of the
register tree (``delaybuf_*``, 95 ``sg13g2_buf_16`` in series) spends
1.94 mW of the partition's 10.23 mW; it is listed in Section 6.

4. Top ``vvp``
==============

4.1 Placement and global route
------------------------------

The top was synthesised, floorplanned and placed as in run P20, behind the
new partition's views. Its clock tree step:

::

   post_cts: partition pins 0.700 ns, partition tree 2.838 ns, top registers 3.750 ns (2820)
   post_cts: core_clk_leaf, 2820 pins from 3.911 to 4.194 ns, 544 delay buffers in 3 rounds
   post_cts: core_clk_floor, 2820 pins from 4.121 to 4.305 ns against a floor of 4.119 ns, 164 delay buffers in 3 rounds
   post_cts: top registers 4.121 to 4.305 ns (mean 4.192), partition window 3.903 to 4.135 ns

The partition's tree is 0.105 ns shorter than in run P20 (2.838 against
2.943 ns), so the top's registers stand 0.17 ns after the partitions'
window on the estimate (0.13 ns in run P20, whose routed top then met the
0.1 ns between the levels).

Global route did not converge: after 25 extra iterations 18,612 gcells
were over capacity by 42,387 in all (run P20: 83 at its end, then none),
and the run was stopped there at 20:20. The congestion lay on nets that
cross the south partitions from the 122 um pockets beside them. Global
placement had left 1,245 cells in the west pocket, against 116 in run P20
from the same netlist and floorplan: the buffers that timing-driven
placement adds to the input FIFOs' read-select trees (511), to the
beamformer input ports (171) and to the scan inputs (63), which belong to no
region. After placement the resizer found 342 slew and 281 capacitance
violations (27 and 30 in run P20) and added 2,234 buffers on 864 nets
(1,847 on 502).

4.2 Pocket cells pulled back
----------------------------

``flow/vvp/pocket_pullback.tcl`` now runs after global placement: a cell
in a south pocket whose other pins lie mostly outside it moves to their
mean, held inside the spine, and the moves repeat until none is left.
Trial PP1 ran the top's placement, clock tree and global route again from
start P23's floorplan with this step (``make do-place do-cts do-grt`` on a
copy, eight threads, not a run of the flow):

::

   pocket_pullback: 1874 cells in the south pockets after global placement, 1774 moves into the spine in 5 passes, 100 left

The resizer then found 59 slew and 51 capacitance violations and added
1,889 buffers on 535 nets.

5. Targets
==========

==============================  ==============  ===========================================================
Target                          Limit           Best figure so far
==============================  ==============  ===========================================================
``vvp`` ``power_mw``            72 mW           58.4 mW in run P20 (84.6 in release 1.2); run P23's
                                                partition 10.23 mW (P20: 10.36), its top not routed
Placed cells, all levels        76,000          81,012 in run P20; run P23's partition 12,343 (P20:
                                                12,773), which with run P20's ECO top (29,920) comes to
                                                79,292, missed
``vvp`` ``die_area_um2``        8,200,000 um2   8,188,859 um2 (runs P20 and P23), met
==============================  ==============  ===========================================================

Three attempts on the placed cells, each measured on a routed partition:

=============================================  ==============  ==================================
Attempt                                        Partition       Run
=============================================  ==============  ==================================
Tie cells shared, clock trees of sized         12,773          P20 (from 14,077 in release 1.2;
buffers                                                        ties 16,472 to 2,481 in all)
Partition clock wires fitted to the routed     12,722          start P21, counted from its routed
partition                                                      database by ``cell_count.tcl``
                                                               (balance cells 672 to 492, hold
                                                               delay cells up by 109)
Chains ordered leaf by leaf                    12,343          P23 (scan shift hold buffers 548
                                                               to 202)
=============================================  ==============  ==================================

What limits the count is read from the routed databases (buffers by the
net at the root of their buffer tree, the clock trees aside, by
``buffer_trees.tcl``): at the top
of run P20, 1,357 of its 4,524 signal buffers drive ``scan_en`` to 7,301
scan flip-flops, at least 1,043 of them for the PDK's fanout limit of 8
alone, and about 800 more drive the input and output FIFOs' read selects;
in each partition of start P21, 367 of 1,392 drive ``scan_en``. The
partition's 437 hold buffers on SRAM inputs meet the SRAMs' input hold of
about 1 ns at the slow corner. Across the levels the fanout trees of
``scan_en`` alone hold about 2,800 cells.

6. Outcome
==========

Run P23 is not a release: its partition is signed off (SIGNOFF PASS with
28 checks in ``make signoff``, and 30 with lock and record in its release
bar), and its top stopped at global route. Release 1.2 stays the
signed-off design.

Run P24, a clean ``make signoff`` of commit ``13af423`` with the pocket
step, was started at 20:47 and had not finished when this record was
written. Its partition's DEF and netlist are identical to run P23's
(same checksums); its ``make signoff`` passed the partition with 29
checks, the lock compared, and the partition's release bar passed with
30. Its top routed globally with no overflow, as trial PP1 did. No other
figure of run P24 is in this record.

Open for the next run:

- The top's routed figures after the pocket step: setup and hold after its
  ECO stage (run P20: setup -0.089 ns at the input-FIFO heads), the clock
  split between the levels (the top's registers stand 0.19 ns after the
  partitions' window on trial PP1's estimate), the PLL halo, flat timing
  and the chip's power.
- The placed cells: 79,292 on the best figures against 76,000, after three
  attempts (Section 5).
- The release bars of the top, the hand-off views, the integration notes,
  the pin table and the specification's Size section from a release run.
- Power and cells in the partition's latency-balancing chain
  (``delaybuf_*``, 95 ``sg13g2_buf_16``, 1.94 mW of the partition's
  10.23 mW).
