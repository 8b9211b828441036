.. ===========================================================================
.. p28_antenna_diodes.rst  Record of run P28
.. ===========================================================================

=================================================================
Run P28: Antenna Protection at Partition, SRAM and Top Input Pins
=================================================================

1. Cause
========

The ECO top of commit ``e60edab`` (run P27's design) breaks the kit's
antenna rule on its GDS at three partition inputs when a gate counts as
protected at a metal layer only by a diffusion (a diode or a driver's
drain) that joins it at that layer or below:

=================================  =====================  =====
Net                                Layer                  Ratio
=================================  =====================  =====
``u_lane3/rd_ready``               Metal4                 534
``u_lane2/in_geometry[46]``        Metal4                 250
``u_lane0/in_geometry[46]``        Metal4                 223
=================================  =====================  =====

against 200. Sign-off's antenna check and the flow's ``check_antennas``
pass that top: the flow cannot see the gates and metal inside the
partition abstract and the SRAM views, and the kit's deck counts a gate as
protected when a diffusion joins its net at any layer. The partition had a
diode at each input pin, placed at the pin and then moved by the legaliser
out of the full pin corner (a median of 61.6 um from its pin, at most
163 um, 85 um for ``rd_ready``), so it joined the partition's delay cell
behind the pin only through Metal5, and the top's Metal4 wire counted
against that cell's gate alone.

The GDS check that judges this (``scripts/gds_antenna.sh``, ``make
antenna-lane``, ``antenna-lane-loaded``, ``antenna-top``) writes that
deck at run time from the kit's ``antenna.drc``. ``make antenna-probe``
runs it on a generated three-gate GDS, on which it fails on the two gates
whose protection joins too high and passes the third, as it must. ``make
antenna-lane-loaded`` adds a 1,000 um2 wire on each partition input pin
before the check, as a top might route it; on the partition of
run P27's code (built from ``e60edab`` on 28 Dec) it failed:

::

   antenna-lane-loaded: 31 rules in the report, 34 items on 8 gates
   antenna-lane-loaded: largest ratio 9319.8; 8 gates above 220

on the delay cells of ``rd_ready``, ``in_geometry[46]``, ``in_geometry[26]``
and ``ring_in[6]``: the first two are nets on which the top broke the rule.
That partition alone passed the check (0 items, 183 s).

2. Changes
==========

``flow/block_antennas.tcl`` (commits ``a7743e7``, ``6a1509c``,
``b3b69a2``) puts each diode on the free row sites nearest its target and
fixes it there (FIRM), so that the legaliser moves the other cells instead:

* partition: a diode beside each gate that an input pin's net drives (the
  diode at the pin itself is dropped);
* top: a diode beside each input pin of the top and each gate it drives,
  each gate that a partition output drives, and each input pin of a
  partition instance;
* both levels, at each SRAM input: where one standard cell drives the net
  and its loads are pins of that SRAM alone, that cell is moved beside the
  pins (its drain diffusion protects them as a diode does); otherwise a
  diode. Up to four neighbouring tied inputs of one SRAM within 8 um first
  share one tie cell.

After the global route's repairs, ``flow/post_global_route.tcl`` sources
the script again (``vvp_antenna::top_up``): the gates on those nets are
fixed in place, and each without a diode within 4 um, or SRAM input
without a diode or driver within 20 um, gets one. On the first build of
this run's code (``00b4f35``) the route's hold repair had put a new delay
cell on ``in_data[14]`` 70 um from its diode and the loaded check failed
there (ratio 9,189); 71 of 110 input gates then lay 4 to 81 um from every
diode on their net.

Without the tie sharing and driver moves, a diode at each of the 1,248
SRAM inputs of a partition put 0.49 points of utilization on its
clock-tree database, which would have taken the routed partition to about
53.5% against the 52% +- 1 target.

3. Run
======

``make signoff SIGNOFF_FLAGS=--record ORFS_CORES=8 JOBS=4 TOP_JOBS=10``
from a clean clone of commit ``b3b69a2`` into an empty build folder,
started 16:06 on 28 Dec.

=====================================  ==============
Stage (28 Dec)                          Ended
=====================================  ==============
partition routed                        16:21
top routed (base)                       17:33
top pre-check                           17:40
top ECO stage                           stopped 18:55
top sign-off (base) and own checks      19:45
=====================================  ==============

3.1 Partition ``vvp_lane``
--------------------------

::

   block_antennas: 592 SRAM tie cells removed, their inputs sharing a neighbour's
   block_antennas:   110 diodes  beside gate      targets, farthest 1.44 um
   block_antennas:    21 diodes  beside sram      targets, farthest 9.52 um
   block_antennas:   627 drivers beside sram      targets, farthest 17.05 um
   block_antennas: 36 diodes or cells lie more than 12.0 um from their targets
   block_antennas: after global routing, 110 gates fixed, 71 diodes beside gates and 0 beside SRAM inputs, farthest 6.66 um
   block_antennas: 1 of 110 gates more than 4 um from a diode on their net, largest gap 4.32 um
   SIGNOFF PASS vvp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 36 beyond 12 um are SRAM drivers and diodes (at most 17.05 um), where
312 pins of a macro share the rows along its pin edge. Setup +0.451 ns
(run P27 +0.591 ns), hold +0.034 ns (+0.037 ns), 13,598 placed cells
(14,078), utilization 52.76% (52.98%), 12.71 mW.

The GDS checks on this partition, run beside the flow with this commit's
scripts:

::

   p28-antenna-lane: 31 rules in the report, 0 items on 0 gates      (231 s)
   antenna-lane-loaded: 31 rules in the report, 0 items on 0 gates   (247 s)

3.2 Top ``vvp``
---------------

::

   block_antennas: 72 SRAM tie cells removed, their inputs sharing a neighbour's
   block_antennas:   185 diodes  beside pin       targets, farthest 871.65 um
   block_antennas:   436 diodes  beside partition targets, farthest 175.53 um
   block_antennas:   401 diodes  beside gate      targets, farthest 11.40 um
   block_antennas:     4 diodes  beside sram      targets, farthest 9.01 um
   block_antennas:   206 drivers beside sram      targets, farthest 14.20 um
   block_antennas: 114 diodes or cells lie more than 12.0 um from their targets
   block_antennas: after global routing, 400 gates fixed, 40 diodes beside gates and 0 beside SRAM inputs, farthest 6.66 um
   block_antennas: 0 of 401 gates more than 4 um from a diode on their net, largest gap 0.0 um

Of the 114 beyond 12 um, 16 are the diodes of the north input pins
(``ring_*``, ``scan_en``, ``scan_clk``, ``test_mode``, ``pll_ref_clk``,
``core_rst_n``), 867 to 872 um away, since every row near those pins lies
under the PLL halo, its column or a partition; 92 are diodes of partition
input pins (up to 175.5 um, ``ring_clk`` leaf nets among them), where the
spine's rows beside the pins are blocked or taken; 6 are SRAM drivers. The
gates behind each of those pins have their own diodes within 4 um, which
is what protects them.

The strict deck on the routed base top, run beside the flow with this
commit's scripts:

::

   p28-antenna-top-base: KLayout took 1102 s, exit status 0
   p28-antenna-top-base: 31 rules in the report, 0 items on 0 gates

Sign-off's timing group on the base variant (``build/signoff/vvp.pre``):

::

   FAIL  electrical   15 of 19 items passed, 82 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pll/LOCK 121.7 fF (at most 100)
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_pll/LOCK 110.2 fF (at most 100)
   PASS  slack        39 of 39 items passed, 83 s
   PASS  clocks       28 of 28 items passed, 207 s
   figures: period_ns=10 setup_slack_ns=0.25649 hold_slack_ns=0.041364 timed_endpoints=37431

The PLL's lock output drives ``wire18147`` (``sg13g2_buf_8``), about
700 um south at the top of the spine below the PLL's blocked column, and
a diode that the flow's antenna repair added beside that buffer.

3.3 ECO stage, stopped
----------------------

::

   eco: u_pll/LOCK (vvp_pll, 121.7 fF, 2 loads) now drives eco_drive_1
   eco: 0 hold delay cells, 1 floor delay stages removed, 1 SRAM clock pins moved up
   eco: 1 buffers, 5 nets changed, 4 wires destroyed
   [ERROR DRT-1231] Pin clkbuf_4_10_0_core_clk/X does not have access point
   eco: route attempt 1 stopped on DRT-1231, nets drawn again: clknet_4_10_0_core_clk

The second route attempt began at 18,334 violations and held at 1,098
from its 18th to its 27th iteration of 30 (537 Metal1 and 323 Metal2
spacing, 68 Metal2 shorts among them), after 75 minutes. It was stopped
at 18:55, since it would have ended with the violations standing and an
SRAM clock route still to follow; ``make top-variant`` then named the base
top. Whether the fixed diodes and gates around the clock buffer took its
access points was not traced.

3.4 Top sign-off (base)
-----------------------

``signoff run signoff/vvp.toml -D variant=base -j 10 --out build/signoff/vvp
--record``:

::

   FAIL  electrical   15 of 19 items passed, 181 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pll/LOCK 121.7 fF (at most 100)
   PASS  slack        39 of 39 items passed, 183 s
   PASS  routing      6 of 6 items passed, 411 s
   PASS  lvs          11 of 11 items passed, 629 s
   PASS  drc          3 of 3 items passed, 2946 s
   SIGNOFF FAIL vvp (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Every check but ``electrical`` passed, ``antenna``, ``drc`` and ``lvs``
among them. Setup +0.256 ns (slow), hold +0.041 ns (fast), 37,431 timed
endpoints, 36,167 placed cells, 770,300 um2 of cells, 85.28 mW; run P27's
ECO top read +0.509 ns, +0.062 ns, 34,862 cells and 83.89 mW. ``--record``
rewrote ``runs/signoff.csv`` in the clone; that file is not committed, since
the top did not sign off, and the repository keeps run P27's.

4. Own Checks
=============

On the base top and the partition (``make -k own-checks`` in the run):

::

   PASS scan-sim-lane: 8 of 8 chains shifted at their listed lengths (169 to 258), 1971 of 1971 flip-flops on chains
   PASS scan-sim-top: 48 of 48 chains shifted at their listed lengths (64 to 547), 14868 of 14868 flip-flops on chains
   PASS reset-sim-lane: 4 control outputs (4 bits) and 4 data outputs checked over 13845 ns (1592 core cycles) after the reset release
   PASS reset-sim-top: 24 control outputs (24 bits) and 7 data outputs checked over 18489 ns (2126 core cycles) after the reset release
   PASS flat timing slow: worst setup +0.548 ns all paths, +1.206 ns across partitions, 636 crossing endpoints, 0 unconstrained
   FAIL flat timing fast: all hold slack -0.006 ns; worst hold -0.006 ns all paths, +0.181 ns across partitions, 636 crossing endpoints
   PASS flat timing shift slow: worst setup +1.176 ns all paths, +1.176 ns across partitions, 10812 crossing endpoints, 0 unconstrained
   FAIL flat timing shift fast: all hold slack -0.006 ns; worst hold -0.006 ns all paths, +0.181 ns across partitions, 10812 crossing endpoints
   PASS floorplan figures: vvp_lane utilization 52.8%, widest channel 29.76 um (limit 30)
   PASS PLL halo: 0 cells, 0 signal shapes in the halo, 35295 routed nets read
   FAIL clock tree: between levels, insertion 0.173 ns over 0.1, between levels, skew 0.180 ns over 0.1; insertion 3.389 to 3.883 ns, skew 0.494 ns
   PASS IR split vvp: VDD 0.86% + 0.33% = 1.19%, VSS 0.85% + 0.41% = 1.26%, VDDA 0.01%, VSSA 0.01%
   antenna-lane: 31 rules in the report, 0 items on 0 gates (232 s): pass
   antenna-lane-loaded: 31 rules in the report, 0 items on 0 gates (243 s): pass
   antenna-top: 31 rules in the report, 0 items on 0 gates (790 s): pass
   PASS analog supply: VDDA and VSSA each join only their top pin and the PLL's pin (i20713) in the extracted top

The clock-tree miss is the base top's: its top registers' clock arrives
3.391 to 3.885 ns against the partitions' 3.285 to 3.578 ns (the ECO
stage's reading, Section 3.3); the ECO stage removes floor delay stages
off the latest registers for this (run P27 record, Section 3.2) and did not
finish here. The flat hold path at -0.006 ns lies outside the partitions
(+0.181 ns across them); it was not traced. No hand-off views were written, since
neither top variant signed off.

5. Open
=======

* The top is not signed off at this design. The next run repeats the ECO
  stage on this base top; the cause of its route's stall (DRT-1231 at
  ``clkbuf_4_10_0_core_clk/X``, then 1,098 violations held) is to be
  found first.
* 16 top input pin diodes lie 867 to 872 um from their pins and 92
  partition pin diodes up to 175.5 um from theirs (Section 3.2): they are
  on the nets but not beside the pins. The gates behind those pins have
  diodes within 4 um.

