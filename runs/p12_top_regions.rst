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
