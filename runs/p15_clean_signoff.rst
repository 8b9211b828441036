.. ===========================================================================
.. p15_clean_signoff.rst  Record of run P15
.. ===========================================================================

==========================================
Run P15: Clean Sign-off after the P13 Fixes
==========================================

1. Run
======

Run P15 is one ``make signoff SIGNOFF_FLAGS=--record ORFS_CORES=8 JOBS=4
TOP_JOBS=10`` from a clean clone of commit ``437dcd4`` into an empty build
folder, started at 21:38. Against run P13 it brings the fixes of each P13
miss at its cause:

==========================================  ==================================================
Run P13 miss                                Change (commit ``437dcd4``)
==========================================  ==================================================
Lane hold -0.0018 ns at ``scan_in[1]``;     hold repaired to 0.15 ns (was 0.1), and 0.2 ns of
flat hold -0.008 ns inside ``u_lane0``      hold uncertainty at the input registers in the flow
``bf_clk`` port skew 0.748 ns               every ``bf_clk`` register balanced to the median
                                            arrival, which lies among the storage registers
Clock slew 191 ps at 47 pins (typical)      delay chains end in a ``sg13g2_buf_8`` or ``_4``
                                            next to the registers, not a ``sg13g2_buf_2``
Top registers spread by the platform's      clock wires estimated at 1.0 ohm and 0.17 fF per
clock wire values                           um at the top too (0.050 ns rms against the
                                            routed arrivals of run P13, 0.126 with the
                                            platform's)
4 slew and 6 capacitance pins               global-route repair with 20% margin, and a second
                                            repair after the antenna diodes
==========================================  ==================================================

The top's clock changes were tried first on run P13's placed top in a
separate folder, through the tree and the global route, where the core_clk
registers read 3.113 to 3.443 ns and every ``bf_clk`` port register within
0.3 ns of the clock's mean, on the calibrated estimate.

Times: the lane reached GDS and its views by 22:05, the top's detailed route
took 47 minutes with 0 violations at the end, and the top reached GDS at
23:43. The lane's sign-off ran beside the top's flow, the top's from 23:43.

2. Partition ``vvp_lane``
=========================

2.1 First sign-off: FAIL
------------------------

27 checks passed; ``slack`` failed on one setup endpoint in func:

::

   FAIL  slack        38 of 40 items passed, 2513 s
         fail setup/func/slow_1p08V_125C: -0.08944 ns (at least 0), scan_in[2] to
              u_side_engine.merge_read_data[17]$_DFF_P_/SCD; 1 of 4198 endpoints miss

Hold is met at every corner (+0.035 ns at the fast corner, against -0.0018
ns in run P13). The raised hold margin put two ``sg13g2_dlygate4sd3_1`` on
the head of chain 2, whose first flip-flop lies in the side engine, and the
second drives 75 fF of wire to the scan data pin (1.10 ns at the slow
corner). The path exists in func only because the cell library's setup
arcs on SCD do not depend on the scan enable: in func ``scan_en`` is held at
0, and the RTL reads no scan input, which sign-off's ``rtl`` check compares
with ``scan_en`` and ``test_mode`` at 0.

2.2 Change and second sign-off: PASS
------------------------------------

Commit ``15383f1`` adds ``constraints/vvp_lane_scan_func.sdc``, which only
sign-off's func mode reads, with a false path from the eight scan inputs
and the proof above written beside it. The input delays of the port budgets
stay, and the scan inputs stay timed in shift with 16 ns outside. The flow's
inputs are unchanged, so the routed partition is the same. On the routed
partition of run P15, ``signoff run --only timing`` with the change passed
``slack``, ``exceptions``, ``constrained`` and ``sdc`` (setup +0.605 ns).

The clone was then moved to commit ``15383f1`` (no flow input differs from
``437dcd4``) and ``make signoff-lane SIGNOFF_FLAGS=--record JOBS=4`` was run
on the same databases:

::

   SIGNOFF PASS vvp_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=================  =====================================================
Check              Figure
=================  =====================================================
slack              setup +0.605 ns (slow), hold +0.035 ns (fast)
placement          1,638,185 um2 (goal 1,640,000), 52.96%, 14,064 cells
clocks             skew 0.247 ns, port registers 0.113 ns from their mean,
                   clock slew 89.5 ps (typical)
power, ir          12.73 mW; drop 0.073%
coverage           lines 100%, branches 99.4%
mutants            30 of 30, control 20 of 20 (with the partition bench)
drc, lvs           0, clean
=================  =====================================================

``signoff run signoff/vvp_lane.toml --release -j 6`` on the same databases,
with its own output folder, then gave:

::

   SIGNOFF PASS vvp_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top was not run with ``--release``: its ``slack`` and ``electrical``
misses are open.

The make target's own status kept the first run's failure
(``signoff-lane.failed``); ``make signoff`` of run P15 ended with exit
status 2.

3. Top ``vvp``
==============

The top's sign-off ran with 10 jobs from 23:43 to 01:41 (its DRC took
7,134 s):

::

   SIGNOFF FAIL vvp (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, faults, record

The failed checks and the others:

::

   FAIL  slack        38 of 39 items passed, 763 s
         fail setup/func/slow_1p08V_125C: -0.17608 ns (at least 0), u_in_fifo2.u_read_pointer.binary[2]$_DFF_PN0_/Q
              to u_in_fifo2.head_data[6]$_DFFE_PP_/D; 1 of 14629 endpoints miss, by 0.1761 ns in all
   FAIL  electrical   15 of 19 items passed, 747 s
         fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_distributor.u_table.u_macro/A_DOUT[58]
              74.74 fF (at most 64), u_distributor.u_table.u_macro/A_DOUT[55] 74.62 fF (at most 64)
   PASS  clocks       28 of 28 items passed, 941 s
   PASS  lvs          11 of 11 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 7134 s
   PASS  levels       1 of 1 items passed
   PASS  size, structure, antenna, placement, equiv, crossings, grid, bench, parasitics, corners,
         routing, coverage, power, gatesim, macros, constrained, exceptions, sdc, rtl, ir, mutants

The result file of one DRC deck (``extra5``) lists one ``M4.d`` item, a
Metal4 shape of 0.20 by 0.57 um at 1,941.98, 864.36 um at the pin corner of
``u_lane2``, which sign-off's ``drc`` check does not count (0 violations).
It was not read further.

Figures: setup -0.176 ns, hold +0.066 ns, clock skew 0.453 ns and latency
3.54 ns at the top's own registers, port-register skew 0.211 ns, clock slew
84.4 ps, 34,996 placed cells, 84.7 mW, IR drop 0.52%, lines 100% and
branches 99.7%, mutants 96.7% and 90.0% in control.

After the sign-off, ``make`` in the same clone built the hand-off views
from these databases: 30 views, with the read-back at three corners, the
GDS check, the budgets and the manifest passing. The manifest names the
commit as ``15383f1`` with local changes (the records that ``--record``
wrote, and the ECO script of Section 5).

``clocks`` passes: the ``bf_clk`` port registers, at 1.79 to 2.12 ns with
the storage at the slow corner (mean 2.00 ns), and the clock slew at the
typical corner, the two misses of run P13, are within their limits. The
slew misses of ``electrical`` are gone; the capacitance misses remain at
the geometry table's outputs, now with the diodes of the detailed route's
antenna repair on their wires.

The one setup miss is new: the read pointer of ``u_in_fifo2`` selects among
the FIFO's 32 words through a string of twelve ``sg13g2_buf_1`` built by the
placement's fanout repair, and its clock arrives 0.54 ns after that of the
head register. The flow's repair on the global route saw the path met. Flat
timing, with the clock reconvergence credit, reads it at -0.002 ns.

LVS passes with the partition inside, which run P13 could not show while
its partition had failed.

4. Own checks
=============

=========================  ========  ==============================================
Check                      Verdict   Figure
=========================  ========  ==============================================
scan-sim-lane, -top        pass      8 and 48 chains shifted at their lengths
reset-sim-lane, -top       pass      no control output unknown after reset
flat-timing-slow           fail      setup -0.002 ns at the top's FIFO read path
                                     below (+0.877 ns across partitions)
flat-timing-fast           pass      hold +0.007 ns (+0.243 ns across partitions)
clock-tree-check           fail      skew 0.473 ns across the levels (limit 0.7);
                                     split missed, see below
floorplan-figures          pass      lane 53.0%, widest channel 29.76 um
pll-halo                   pass      0 cells, 0 signal shapes
ir-split                   pass      VDD 1.31%, VSS 1.13%, VDDA and VSSA 0.01%
analog-supply              pass      VDDA and VSSA each join only their north pin
                                     and the PLL's pin in the top's LVS extraction
=========================  ========  ==============================================

``analog-supply`` was run by hand after the top's LVS, since the make
target of commit ``437dcd4`` did not yet hold it. It reads the Magic
extraction that sign-off's LVS of this run left (``lvs/vvp.ext``) and the
top's DEF:

::

   VDDA: top pin VDDA (1 shape(s)), instance pins i20713/VDDA, 3 node names
   VSSA: top pin VSSA (1 shape(s)), instance pins i20713/VSSA, 3 node names
   PLL instance in the extraction: i20713 (master52x)
   PASS analog supply: VDDA and VSSA each join only their top pin and the PLL's pin (i20713) in the extracted top

So ``VDDA`` and ``VSSA`` are nets of their own, each joined only to the
PLL and to its north pin, and sign-off's LVS of the top passes on the same
extraction. Their static drops are 0.01% each against the 2% limit
(``make ir-split``: VDDA 0.01%, VSSA 0.01%).

The assembled top GDS of the hand-off (``vvp/vvp.gds``) leaves 12 cells
empty: the 4 ``RM_IHPSG13_1P_BITKIT_16x2_*`` and 8
``RM_IHPSG13_2P_BITKIT_16x2_*`` cells, which are empty in the kit's own
SRAM GDS files. The PLL cell holds the stand-in of its outline and pins,
since its analog layout is delivered separately (integration notes,
Section 2.3).

The clock tree check, from its log:

::

   Partition                                    pin (ns)    share
   u_lane0                                         1.183    1.902 to 2.196
   top registers and geometry table                         2.907 to 3.339
   skew, all levels                                0.473      0.7  ok
   partition skew                                  0.296      0.3  ok
   between levels, skew                            0.169      0.1  over
   FAIL clock tree: between levels, skew 0.169 ns over 0.1, 12 SRAM clock pins in the late half of their window

Across the levels the skew is 0.473 ns, against 0.724 ns in run P13 and the
specification's 0.7 ns. The split misses in two ways. The top's registers
spread over 0.43 ns once routed (0.26 ns on the flow's estimate), and their
earliest arrive 0.169 ns before the partitions' earliest. And 12 SRAM clock
pins sit in the late half of their level's window, by 0.002 to 0.07 ns:
in the partition the tree builder's delay net carries four SRAM pins at the
window's start, whose group the leaf balancing left alone (its room was
0.119 ns against the 0.12 ns of a leaf buffer), so the window starts there.

5. Top ECO, stopped
===================

After the top's ``slack`` and ``electrical`` verdicts, the scripted ECO
stage (``make top-eco``) was run on the routed top with three changes, made
one after the other as each run stopped: a buffer beside each geometry-table
output whose loads lie more than 50 um away (62 of 64), made in the
database since the resizer's ``insert_buffer`` stopped in the placer with a
floating-point exception; the new nets routed globally; and setup and hold
repair. With sign-off's SPEF read in, and then on the global route's
parasitics, the repairs stopped with EST-0104 (inconsistent parasitics
state) once the new nets were in. On placement parasitics, without the
calibrated clock wire values, the repair read setup at -0.41 ns, resized 30
cells, added 14 buffers and 62 hold buffers, and left two fanout misses
(``u_distributor.read_data_q[16]`` driving 30 loads against 8). That
database was not adopted, and the ECO was stopped before detailed routing.
The ECO script stays as committed, and is not part of ``make signoff``.

6. Before and After
===================

================================  =============  =============
Figure                            Run P13        Run P15
================================  =============  =============
Lane verdict                      FAIL (hold)    PASS (after the scan
                                                 input exception)
Lane hold, fast                   -0.0018 ns     +0.035 ns
Lane setup, slow                  +0.801 ns      +0.605 ns
Lane placed cells                 13,772         14,064
Lane utilization                  52.7%          52.96%
``bf_clk`` port skew              0.748 ns       within 0.5 ns
Clock slew, typical               191 ps         within 150 ps
Top setup, slow                   met            -0.176 ns (1)
Top capacitance pins              6              8
Top slew pins                     4              0
Core clock skew, all levels       0.724 ns       0.473 ns
Flat setup / hold                 +0.856 /       -0.002 /
                                  -0.008 ns      +0.007 ns
================================  =============  =============
