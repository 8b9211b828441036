.. ===========================================================================
.. p12_top_regions.rst  Record of run P12
.. ===========================================================================

=====================================================
Run P12: Lane Outline, Top Regions and Clock Balancing
=====================================================

1. Cause
========

Run P10 missed its top-level ``clocks`` check on two figures, the
``bf_clk`` port registers 1.02 ns from their mean (limit 0.5) and 130
input-FIFO storage clock pins at 219 ps of slew at the typical corner
(limit 150). Its placer spread the top along the whole 4 mm spine and into
the PLL column, so one ``bf_clk`` tree spanned the die. The sign-off
arrivals of run P10 showed the second cause:

::

   bf_clk sinks (3,824), slow corner: min 1.731  p10 2.502  p50 2.789  p90 3.127  max 3.367 ns
   1.731  u_in_fifo1.word_q[12]$_DFF_P_/CLK        (free port register)
   2.7 to 3.4                                       (gated storage entries)

The free port registers sat about 1 ns ahead of the gated storage, which
the tree builder balances only coarsely. The same split gave the top's
``core_clk`` registers a window of 2.108 to 3.088 ns, and the partitions'
gated and free registers a window of 1.100 ns (the own clock-tree check).

2. Changes
==========

Run P12 is the first run on the partition outline of 1900.80 x 861.84 um,
which the specification's outline goal of 1,640,000 um2 asks for. The
partition lost six rows and the top's spine gained 45.36 um.

- The top's cells are grouped by module and, for the cells that synthesis
  leaves unnamed, by the group of most of their neighbours. Three regions
  of the spine, each sized for its group at 62%, guide global placement:
  the input FIFOs at the west end by the ``bf`` pins, the output FIFO at
  the east end by the ``fb`` pins, and the rest at the centre by the
  partitions' pin corners. The geometry table moves east of the pin
  corners, and the PLL column below the halo is blocked.
- After the tree, each branch whose sinks all arrive early gets a chain of
  buffers ahead of its loads, so that the port registers of ``bf_clk`` and
  ``fb_clk`` lie within 0.3 ns and the top's ``core_clk`` registers within
  0.25 ns. Buffers on the partitions' trunk then move their window to the
  top's registers.
- The repair after global routing runs again.

The region lines of the floorplan step:

::

   Region west    16626 cells    362885 um2 in    586196 um2 (62%) x 1.92 to 1893.12
   Region centre   5187 cells    138154 um2 in    410292 um2 (34%) x 1893.12 to 3540.48
   Region east     4442 cells    103276 um2 in    166634 um2 (62%) x 3540.48 to 4078.08

3. What Failed on the Way
=========================

- The placer charged every placement blockage of the die (270,473 um2) to
  each region's free area, so the east region read a utilization of -93.6%
  and global placement diverged (GPL-0305). The blockages are now lifted
  while global placement runs. A region made of two boxes was read as its
  bounding box, so each region is one box of the spine.
- Legalisation with the regions had not ended after ten minutes (half a
  minute without them), so the regions are taken off once global placement
  is done.
- The first balancing step delayed leaf nets one buffer a round: it met the
  window (3.481 to 3.831 ns) with 2,970 buffers. Branch-level chains met
  3.698 to 3.982 ns with 659 buffers in a trial from the same placement,
  with setup +0.67 ns and hold +0.05 ns after the repair. Run P12 was built
  with the leaf version, and the clean run P13 with the branch version.

4. Results
==========

Run P12 routed the top with no violations after seven antenna rounds (77
minutes of detailed routing, on a machine shared with two other runs). The
global route ended with no overflow, and its repair, which ran again for
the first time since run P8, added 9 hold buffers. Sign-off's timing group
was run on it alone (``signoff run signoff/vvp.toml --only timing``):

::

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -1.3057 ns, u_distributor.grants_left[0]$_DFFE_PN0P_/Q
              to u_in_fifo3.u_read_pointer.gray[1]$_DFF_PN0_/D; 176 of 14629 endpoints miss
   FAIL  clocks       25 of 28 items passed
         fail port_skew/func/slow_1p08V_125C/bf_clk: 0.73695 ns (at most 0.5),
              u_in_fifo2.word_q[7]$_DFF_P_/CLK at 1.406, mean 2.143; 120 of 133 port registers over
         fail slew/func/typ_1p20V_25C: 211.61 ps (at most 150), u_in_fifo1.head_data[2]$_DFFE_PP_/CLK
   FAIL  electrical   11 of 19 items passed
         slew: 2 pins, 2.535 ns (at most 2.507); capacitance: 9 pins, table A_DOUT[47] 83.17 fF (at most 64)

===========================  ================  ================
Figure                       Run P10 (top)     Run P12 (top)
===========================  ================  ================
Setup, slow corner           +0.275 ns         -1.306 ns (176)
Hold, fast corner            -0.085 ns (30)    +0.007 ns
Hold, slow corner            -0.122 ns (1)     +0.050 ns
Output hold                  -0.0007 ns        +0.186 ns
``bf_clk`` port skew         1.021 ns          0.737 ns
Clock slew, typical          219 ps (130)      212 ps (154)
Slew / capacitance pins      6 / 3             2 / 9
===========================  ================  ================

Hold is met at every corner, so the repair on the global route's
parasitics, with the routed clock, closed the hold misses of run P10. The
setup miss has two causes. The launching distributor register sat behind
twelve delay buffers of the leaf balancing (4.36 ns of clock latency
against 3.53 ns at the capturing input-FIFO register), and its 8.67 ns of
data path, which alone would miss by about 0.5 ns, crosses about 1.5 mm of spine from the centre to the west region through
weak gates (a ``sg13g2_nand3_1`` at 0.99 ns of slew). The flow read +0.32
ns on placement parasitics. The ``bf_clk`` port registers and the storage
slew are still missed after routing, although the flow's estimate after the
tree read every port register within 0.25 ns and no clock pin over 0.18 ns
of slew: the platform's clock wire values (2.49 ohm and 0.145 fF per um)
misread the gated branches, as they did in the partition, whose flow now
uses values calibrated to global routing (1.0 ohm and 0.17 fF per um).

5. Next
=======

- Calibrate the top's clock wires as the partition's are, so that the port
  register and leaf balancing after the tree see the routed arrivals.
- Pipeline the pop handshake between the distributor and the input FIFOs'
  read side, or keep the read side at the centre end of the west region,
  since the region puts the FIFOs up to 1.9 mm from the distributor.
- Buffer the geometry table's read data at the macro (64 fF limit).
