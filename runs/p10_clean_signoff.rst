.. ===========================================================================
.. p10_clean_signoff.rst  Record of runs P10 and P11
.. ===========================================================================

=============================================
Runs P10 and P11: Clean Sign-off of Both Levels
=============================================

1. Run P10
==========

Run P10 is one ``make signoff SIGNOFF_FLAGS=--record ORFS_CORES=8 JOBS=4``
from a clean clone of commit ``fc8fe9d`` into an empty build folder: both
levels from RTL to GDS, the ``signoff`` command on the lane and then the
top in both modes at the three corners, and the project's own checks. It
took 164 minutes on 15 cores: the lane to GDS in 19, its three timing views
in 3, the top to GDS in 61 (0 routing violations after four antenna rounds);
the lane's sign-off ran beside the top's flow, the own checks beside the
top's sign-off (92 minutes, DRC the longest at 63). Its figures are in
``runs/signoff.csv``, written by ``--record``.

The RTL is the frozen RTL (Section 4). Against run P9, the commit adds the
bench's flush-window fix (Section 3), a repair of slew, capacitance and
clock fanout after the clock tree, a hold margin of 0.1 ns at the top, and
the table's well blockage one row past the macro.

1.1 Partition ``vvp_lane``
--------------------------

SIGNOFF FAIL: 26 checks passed; ``clocks`` open on its pending row;
``record`` failed on the pending row ``vvp_lane:record:*``, which said no
run had been recorded and which this run, recording, made stale.

=================  ========  =====================================================
Check              Verdict   Figure
=================  ========  =====================================================
bench              pass      12 runs; retire latency 32, frame end 1,172 cycles
coverage           pass      lines 100%, branches 99.4%
mutants            pass      28 of 30, control 16 of 20
gatesim            pass      24 of 24, synthesized and final netlists
equiv, rtl         pass
crossings          pass
placement, macros  pass      utilization 50.6%
routing, antenna   pass      0 violations, 0 antenna nets
drc                pass      0
lvs                pass      10 of 10
power, ir          pass      11.78 mW; drop 0.073%
slack              pass      setup +0.566 ns slow, hold +0.044 ns fast
electrical         pass
clocks             open      port register ``input_data[13]`` 0.559 ns before
                             the mean of 133 (limit 0.5)
record             fail      stale pending row (above)
=================  ========  =====================================================

1.2 Top ``vvp``
---------------

SIGNOFF FAIL: 23 checks passed; ``slack`` and ``record`` failed,
``gatesim`` and ``drc`` failed only on stale pending rows; ``clocks``,
``electrical`` and ``levels`` open on their pending rows.

=================  ========  =====================================================
Check              Verdict   Figure
=================  ========  =====================================================
bench              pass      12 runs; frame end 1,171 cycles, ring 68
coverage           pass      lines 100%, branches 99.7%
mutants            pass      28 of 30, control 18 of 20
gatesim            pass      24 of 24 items (``reset_each`` from every start);
                             failed on the stale row ``vvp:gatesim:*``
equiv, rtl         pass
crossings          pass      5,226 crossings, each listed
placement, macros  pass      35,023 placed cells at the top; 86,775 with the
                             four partitions
routing, antenna   pass      0 violations, 0 antenna nets
drc                pass      every rule clean (NW.b1 at the table cleared);
                             failed on the stale row ``vvp:drc:rule/NW.b1``
lvs                pass      11 of 11
power, ir          pass      79.7 mW; VDD 0.46%, VSS 0.52%, VDDA 0%
slack              fail      setup +0.275 ns slow; hold -0.122 ns slow
                             (1 endpoint), -0.082 ns typical (4), -0.085 ns
                             fast (30); output hold -0.0007 ns at bf0_ready
electrical         open      6 slew pins (2.73 ns against 2.51), 3
                             capacitance pins (336 fF against 300); fanout
                             clean (was 36, 6 and 1 in run P9)
clocks             open      bf_clk port registers 1.02 ns from their mean
                             (limit 0.5); 130 FIFO storage clock pins at
                             219 ps (limit 150, typical)
levels             open      the partition's run above is FAIL
record             fail      stale pending row ``vvp:record:*``
=================  ========  =====================================================

The repair after the tree cleared the fanout miss and most slew and
capacitance misses, but hold is worse than in run P9 at every corner
(-0.026 ns at 5 endpoints there): the top repairs hold to 0.1 ns on
placement parasitics, and its long, detoured clock trees read later on the
routed wires at the gated geometry registers and the FIFO storage. The top
has no repair after routing (run P8), so these need either a repair on
routed parasitics (Section 5) or a floorplan that keeps the trees short.

1.3 Own checks
--------------

====================  ========  =============================================
Check                 Verdict   Figure
====================  ========  =============================================
scan shift, lane      pass      8 of 8 chains, 169 to 258 flip-flops
scan shift, top       pass      48 of 48 chains, 64 to 547, 14,868 flip-flops
reset, lane           pass      4 control outputs, 1,592 core cycles
reset, top            pass      24 control outputs, 2,126 core cycles
flat timing, slow     pass      setup +0.616 ns, +0.976 ns across partitions
flat timing, fast     fail      hold -0.098 ns inside the top (the sign-off
                                misses above), +0.174 ns across partitions
clock tree            fail      insertion 1.942 to 3.088 ns (limit 5.1), top
                                share 0.799 ns, partition share 2.256 ns;
                                skew 1.145 ns across levels (limit 0.7),
                                1.100 ns inside a partition (limit 0.3)
floorplan figures     pass      lane utilization 50.6%, channels 29.76 um
PLL halo              pass      0 cells, 0 signal shapes
IR split              pass      VDD 0.67% + 0.71%, VSS 0.72% + 0.39%, VDDA
                                0.01%
====================  ========  =============================================

2. Run P11: the Partition Again
===============================

The lane's port-register step delayed registers more than 0.2 ns early on
placement parasitics; ``input_data[13]`` was 0.125 ns early there and
0.56 ns on sign-off's extraction (runs P7 and P10), since its leaf net hangs
one buffer level higher in the tree. With the threshold at 0.1 ns the step
added one delay buffer. Run P11 rebuilt the lane from the clock tree on
(its placement is P10's) and ran ``signoff run signoff/vvp_lane.toml`` in
full, judged against the figures recorded by run P10, with the pending rows
of the lane removed:

**SIGNOFF PASS vvp_lane: 29 passed.** Port-register skew 0.492 ns (limit
0.5; the latest register now sets it), setup +0.574 ns, hold +0.051 ns,
every figure within 2% of run P10's record.

The top of run P10 was built on the P10 lane, not the P11 lane; a top run
on the P11 lane has not been made.

3. Gate-level miss of Run P9
============================

Run P9's gate-level run ``reset_each`` from start seed 2 failed at RTL as
well, once the bench was built the same way, so the netlist was not the
cause. The design flushed a header that the beamformer side had taken in
the three ``bf_clk`` edges after a core reset, as the interface
specification allows, while the bench counted it: its flush window ended at
the first low ``bf0_ready`` to ``bf3_ready``, and a FIFO that was full at
the reset dropped ready inside the window and raised it again. The window
now ends at the first low ready after three ``bf_clk`` periods. The runs
``reset_each``, ``reset_min``, ``ring_reset`` and ``flush`` then passed from
starts 1 to 12 at RTL, and sign-off's gate-level runs of P10 passed from
every start.

4. RTL Freeze
=============

The RTL is frozen at commit ``1e93eb7``, the last change to ``rtl/``; run
P10 was built from it unchanged. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

5. Top ECO on Sign-off's Parasitics
===================================

The scripted ECO stage (``flow/eco.tcl``, ``make top-eco``) now times the
routed top on the parasitics of the last sign-off run, one file a corner,
locks every placed cell but the resized ones through legalisation, and
repairs antennas before routing. It ran on the routed top of run P10 (in
that run's build folder, with this script), taking about 30 minutes:
sign-off's parasitics read hold -0.18 ns before it; ``repair_design``
resized 8 cells and added 8 buffers, ``repair_timing -hold`` added 15
buffers for 74 endpoints; detailed routing went from 6,547 violations to 0
in 7 iterations. A first try with the cells free stopped on a pin with no
access point (``DRT-1231``) after 16,474 violations, since legalisation had
moved cells by up to 101 um under their wires; a second stopped in
legalisation, locked resized cells overlapping their neighbours.

Sign-off on the ECO database (``-D variant=eco``, groups slack, electrical,
clocks, antenna, routing and LVS; DRC and the rest not run):

=============================  ==================  ==================
Figure                         P10                 P10 with ECO
=============================  ==================  ==================
Setup, slow corner             +0.275 ns           +0.301 ns
Hold, worst corner             -0.122 ns           +0.050 ns, all met
Slew misses                    6 pins              0
Capacitance misses, slow       3 pins              4 pins
bf_clk port skew, slow         1.021 ns            1.022 ns
FIFO storage clock slew, typ   219 ps, 130 pins    231 ps, 129 pins
Antenna                        pass                5 nets over (ratio
                                                   up to 344)
Routing, LVS                   pass                1 open net
                                                   (``lane_in_data[50]``)
=============================  ==================  ==================

The ECO closes hold and slew, but leaves one partition input net in two
pieces and five nets over the antenna ratio, so its database is not taken
as the top's result. The open net is the one whose hold path failed at the
slow corner; the rerouting of the nets that the repair touched needs a
check of its own before the next try.
