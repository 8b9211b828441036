.. ===========================================================================
.. p13_clean_signoff.rst  Record of runs P13 and P14
.. ===========================================================================

===============================================
Runs P13 and P14: Clean Sign-off on the New Outline
===============================================

1. Run P13
==========

Run P13 is one ``make signoff SIGNOFF_FLAGS=--record ORFS_CORES=8 JOBS=4
TOP_JOBS=10`` from a clean clone of commit ``2f9fe15`` into an empty build
folder. Against run P10 it brings the partition outline of 1900.80 x
861.84 um, the ring node's synchronous view of the core reset (design
review finding R2-7) with its bench runs, the lane's balanced clock tree,
and the top's logic regions, clock balancing and repair on the global route
(run P12). The pending list was empty.

The lane reached GDS in 26 minutes and its views in one more. The top's
detailed routing took 79 minutes (0 violations after its antenna rounds),
on a machine shared with two other runs, and the top reached GDS at 19:07,
141 minutes after the start. The partition's sign-off was stopped 33
minutes in by a process-kill command meant for another run, and was run
again on the same database, beside the top's sign-off.

1.1 Partition ``vvp_lane``
--------------------------

SIGNOFF FAIL: 27 checks passed, ``slack`` failed on one endpoint.

::

   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.001773 ns (at least 0), scan_in[1] to
              input_flags[1]$_DFF_P_/SCD; 1 of 3803 endpoints miss

=================  ========  =====================================================
Check              Verdict   Figure
=================  ========  =====================================================
bench              pass      retire latency 32, frame end 1,172 cycles
coverage           pass      lines 100%, branches 99.4%
mutants            pass      30 of 30, control 20 of 20 (with the partition bench)
gatesim            pass      24 of 24
equiv, rtl         pass
crossings          pass
placement          pass      1,638,185 um2 (goal 1,640,000), 52.7%, 13,772 cells
routing, antenna   pass      0 violations
drc                pass      0
lvs                pass
power, ir          pass      12.69 mW; drop 0.073%
slack              fail      setup +0.801 ns slow; hold -0.0018 ns fast (1)
electrical         pass
clocks             pass      port-register skew within 0.5 ns
=================  ========  =====================================================

The lane's tree closed its window to 0.200 ns after the tree (376 cells)
and read 0.260 ns across the routed partition in the flat check, against
1.100 ns in run P10:

::

   clock_balance: before   1818 sinks 2.212 to 2.499 ns, window 0.287 ns, SRAM pins 2.290 to 2.465 ns
   clock_balance: after    1818 sinks 2.396 to 2.597 ns, window 0.200 ns, SRAM pins 2.396 to 2.532 ns

1.2 Top ``vvp``
---------------

The top's sign-off ran with 10 jobs from 19:11. When this record was
written, 80 minutes in, its DRC decks were still running, and the checks
that wait on them (``drc``, ``lvs``, ``antenna``, ``crossings``,
``levels``, ``goals``, ``record`` among them) had no verdict. The checks
that had ended:

::

   PASS  slack        39 of 39 items passed
   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst u_in_fifo0.u_storage.g_entry[29].u_gate.u_cell/GATE
              2.75 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_distributor.u_table.u_macro/A_DOUT[62]
              78.76 fF (at most 64)
   FAIL  clocks       25 of 28 items passed
         fail port_skew/func/slow_1p08V_125C/bf_clk: 0.7483 ns (at most 0.5), u_in_fifo1.word_q[14]$_DFF_P_/CLK
              at 1.264, mean 2.012; 120 of 134 port registers over
         fail slew/func/typ_1p20V_25C: 191.32 ps (at most 150), u_in_fifo0.head_law[6]$_DFFE_PP_/CLK; 47 of 6984 pins over
   PASS  bench, coverage, mutants, gatesim, rtl, ir, power, routing, macros, corners, parasitics,
         constrained, exceptions, sdc

Setup and hold are met at every corner in both modes, with the top's
logic regions and the repair on the global route, where run P12 (leaf
balancing) missed setup by 1.306 ns. The ``clocks`` and ``electrical``
misses remain, each in the pending list with its cause.

The run went on after this record was first written, and ended with the
session at about 20:35, before the DRC decks had finished, so the top has
no verdict. One more check had ended by then:

::

   ERROR lvs          11 of 12 items passed, 1145 s
         error inside/vvp_lane: nothing shows that this macro is clean: give its SPICE as netlist,
               or give its gds and sign that off first

Sign-off takes a partition's GDS as clean only once the partition's own run
says PASS, and run P13's lane said FAIL on its one hold endpoint; the top's
``lvs`` therefore depends on that fix too. The hand-off views, which the
run was to build after sign-off, were not built. The routed top database of
run P13 was kept and read for the fixes of run P15.

1.3 Own checks
--------------

=========================  ========  ==============================================
Check                      Verdict   Figure
=========================  ========  ==============================================
scan-sim-lane, -top        pass      8 and 48 chains shifted at their lengths
reset-sim-lane, -top       pass      no control output unknown after reset
flat-timing-slow           pass      setup +0.856 ns (+1.131 across partitions)
flat-timing-fast           fail      hold -0.008 ns inside ``u_lane0``
                                     (+0.015 ns across partitions)
clock-tree-check           fail      skew 0.724 ns across the levels (0.7);
                                     partition 0.260 (0.3), partition pins 0.009
floorplan-figures          pass      lane 52.7%, widest channel 29.76 um
pll-halo                   pass      0 cells, 0 signal shapes
ir-split                   pass      VDD 1.28%, VSS 1.23%, VDDA 0.01%
=========================  ========  ==============================================

::

   Partition                                    pin (ns)    share
   u_lane0                                         1.663    1.923 to 2.181
   top registers and geometry table                         3.120 to 3.729
   FAIL clock tree: skew, all levels 0.724 ns over 0.7, between levels, skew 0.455 ns over 0.1

2. Run P14
==========

Run P14 is the partition alone on commit ``5402282``, which repairs slew
again after each hold repair: in a sign-off of the lane's flow at commit
``d1b3e17``, five SRAM address pins read up to 0.787 ns of slew against
the macro's 0.595 ns, each driven by a hold delay cell. It was built from
synthesis to GDS in a separate build folder and signed off with
``--record`` there. Its verdict matches run P13's lane: 27 checks passed,
``slack`` failed on the same scan-input hold path (-0.0016 ns), and
``electrical`` passed. Run P13's lane, built without the change, also
passed ``electrical``, so the change is kept as a guard and its effect is
not shown by these two runs.

3. Before and After
===================

================================  =============  =============
Figure                            Run P10        Run P13
================================  =============  =============
Lane outline                      1,681,296 um2  1,638,185 um2
Lane utilization                  50.6%          52.7%
Partition clock skew              1.100 ns       0.260 ns
Core clock skew, all levels       1.145 ns       0.724 ns
Top setup, slow                   +0.275 ns      met
Top hold, fast                    -0.085 ns      met
``bf_clk`` port skew              1.021 ns       0.748 ns
Clock slew pins, typical          130 (219 ps)   47 (191 ps)
Flat setup / hold                 +0.616 /       +0.856 /
                                  -0.098 ns      -0.008 ns
================================  =============  =============

4. Not Met, and Next
====================

- Partition hold at one scan input (-0.0018 ns): give the input ports'
  hold a margin of their own in the flow, or one delay cell by a scripted
  ECO on the routed partition.
- Top ``clocks`` and the top's share of the core clock skew: calibrate the
  top's clock wires as the partition's are, then balance the gated and free
  branches again.
- Top ``electrical``: a buffer at each geometry-table output, and the
  input-FIFO gate enables buffered by region.
- No release was made, since sign-off is not passed at either level.
