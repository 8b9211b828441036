.. ===========================================================================
.. design_review.rst  Review findings on the plan and their cover
.. ===========================================================================

=======================================
Alhena-VVP Design Review
=======================================

1. Scope
========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: normal operation, limits, errors and mode
changes, and the area, pin, timing, clock and power budgets. Each finding
below was shown with a failing case, and the plan was changed for each one.
The last column names the bench run (``+test=NAME`` of the top-level bench),
the flow run or the project script that covers the finding.

2. Findings
===========

The findings are listed in the table below with their fixes and cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - A second retire marker popped during the first readout waits behind
       its 32 words, so its first merged word comes about 53 cycles after
       the pop, against 28. A flush of 31 rows makes it worse, since the
       output FIFO drains at 100 MHz.
     - serious
     - A marker is popped only once the previous readout has issued all its
       grants and a credit is free for its first word, so its words never
       wait behind the previous readout's. The 28-cycle bound counts from
       that pop (interface specification, Section 5.3).
     - Bench run ``markers``; the retire latency check of the partition
       monitor over every marker of every run.
   * - DR-02
     - With lane 0's marker popped while lane 3 still holds 7 words ahead of
       its own, lane 0's latency is at least 29 cycles.
     - serious
     - The distributor inspects the four heads without popping and pops the
       four markers in one cycle.
     - Bench run ``markers`` with lanes skewed by up to a full FIFO; the
       retire latency and lockstep checks of the partition monitor.
   * - DR-03
     - One table port: four aligned headers are served over four cycles, so
       the lanes slip by up to 3 cycles and lose 35 cycles per retire.
     - serious
     - Fixed slots (lane k owns the cycles with the slot counter at k) and
       one fixed delay for every word, so no header waits. Ring accesses
       take a slot whose lane has no header to serve. The shortest A-scan at
       full rate is four words.
     - Bench run ``throughput`` (figures at most 32, long and short rows);
       bench run ``collision`` with header pairs closer than four words;
       bench run ``ring`` with a table write during header traffic.
   * - DR-04
     - The 1,024-word side view leaves at the frame-buffer rate, so every
       lane stops for about 1,180 core cycles a frame, a cost that the
       throughput requirement does not state. The side view cannot be
       double-buffered within 17 SRAMs.
     - serious
     - A frame end is the end of a scan pass. The frame-end cost is a limit
       of its own (1,250 core cycles), and the throughput figure is
       measured between frame ends.
     - Bench run ``frame_end`` (figure ``frame_end_cycles``).
   * - DR-05
     - With both Gray pointers at 20, a core reset alone sets the read
       pointer to 0 and the lane reads 20 stale words, and the multi-bit
       pointer jump can be sampled mixed. The same holds for the frame-buffer
       reset on the output FIFO.
     - serious
     - A reset of either side flushes the whole FIFO. Each side is cleared
       on its own edges, the write pointer only once the read side has
       stopped, and ``bfN_ready`` and ``fb_valid`` stay low until both
       sides are released (see also R2-1).
     - Bench runs ``reset_each``, ``reset_min`` and ``flush``, with the
       port edge checks in every run.
   * - DR-06
     - A ring reset clears the enable, the dividers and the lock synchronizer
       at once, so the dividers can change while the PLL is enabled, and the
       core is reset in mid-frame.
     - serious
     - The dividers have no reset and load only while the PLL is disabled.
       A ring reset disables the PLL and holds the core in reset until it is
       enabled and locked again.
     - Bench run ``ring_reset``; the PLL model fails the run on a divider
       change while enabled.
   * - DR-07
     - Reset clears flip-flops only, so the first retire after power-up or a
       lock loss streams random bytes, and an interrupted frame merges into
       later scan positions.
     - serious
     - After every release of the core reset the lanes clear all 512 words
       of their four SRAMs, with ``in_ready`` low meanwhile.
     - Gate-level simulation from random starts; bench run ``reset_each``
       checks the first retire and frame end after each reset.
   * - DR-08
     - Shifting the ring registers toggles the PLL enable and dividers, and
       the last pattern can leave the PLL enabled at a random ratio.
     - serious
     - The PLL enable is forced low while ``test_mode`` is 1, and a ring
       reset is required after test mode.
     - Scan shift simulation, which checks the enable through a full load.
   * - DR-09
     - A lost or extra marker on one lane leaves heads that never match, and
       all four lanes stall.
     - serious
     - On differing marker kinds the kind at lane 0 is executed in every
       lane and a sticky status bit is set, so no lane stops.
     - Bench runs ``mismatch`` (lost, extra and mismatched markers) and
       ``flush`` (a marker discarded after a core reset).
   * - DR-10
     - A registered ready reaches the lane two cycles late while about ten
       cleared words are in flight, so a destructive readout loses words
       under back-pressure.
     - minor
     - Readout runs on grants, issued only while the output FIFO has room
       for every word in flight.
     - Bench run ``backpressure``.
   * - DR-11
     - The input FIFOs, the table and two stages of four 84-bit lane buses
       come to about 95% of the west half of the spine after repair, with
       about 550 nets across at most 717 tracks beside the table.
     - serious
     - The distributor and the table sit beside the four pin corners, so
       only the FIFO outputs cross the west half of the spine. The spine
       height is derived from the areas.
     - First top-level placement, with its congestion map and utilization
       by region.
   * - DR-12
     - A partition's tree runs about 2.7 mm from its corner pin through at
       least four fanout-8 levels, about 2 ns, against a 2.0 ns share, while
       the top needs about 1 ns of its 3.0.
     - serious
     - Insertion split as 1.8 ns to the partition pins, 3.2 ns inside the
       partition and 0.1 ns between levels.
     - Clock tree runs of both levels; the insertion and skew script on
       flat timing.
   * - DR-13
     - A 60/40 split of the period leaves nothing for uncertainty, skew
       between levels and derate, so two levels that meet their budgets can
       fail flat by about 0.7 ns. About 560 boundary hold buffers were not
       counted.
     - serious
     - 1.2 ns reserved, 4.5 ns to the top side and 3.0 ns to the partition
       side, boundary register pairs within 0.2 ns of skew, and the hold
       buffers counted in the size estimate.
     - Flat timing script with extracted parasitics at the slow and fast
       corners.
   * - DR-14
     - The size check allows 1.5 times the ``cells`` setting, and IHP
       synthesis adds about one buffer per logic cell unless removed.
     - minor
     - Synthesis removes ABC buffers, and cells are counted at the first
       synthesis.
     - First synthesis of both levels, counts recorded in the run records.
   * - DR-15
     - The kit's behavioural model of the 2P macro returns the old word on a
       same-cycle read and write of one address, so a missing bypass would
       pass the bench.
     - minor
     - The bench uses a project model of the macro that corrupts the read
       data on such a collision.
     - Bench run ``collision``, shown to fail with the bypass removed.

3. Second Review
================

A second reading of the plan against the requirements found the cases
below. The table gives for each what was changed, or why nothing was, in
the same form as above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R2-1
     - A bf or core reset alone cleared both sides of an input FIFO
       asynchronously, so the running side saw its head multiplexer and
       pointers change between its edges, and ``bfN_ready`` or ``fb_valid``
       fell off-edge into a running neighbour.
     - serious
     - Each side is cleared asynchronously by its own reset only. The other
       domain's reset arrives through a synchronizer, the write pointer is
       cleared once the read side has stopped, and the read side's flush
       ends after the write side's.
     - Port edge checks in every run; the partition monitor's lane-port
       edge check; runs ``reset_each`` and ``reset_min``; crossings at
       sign-off.
   * - R2-2
     - A flush of some input FIFOs left the lanes one marker apart, and
       every later retire paired different scan positions without an error.
     - serious
     - Markers carry a number. Only equal numbers are paired, and a marker
       that another head's marker is ahead of is discarded and counted in
       ``MARKER_SKIPPED``.
     - Runs ``flush`` and ``mismatch``; model self-test.
   * - R2-3
     - A core reset could cut a geometry-table access or follow clock cycles
       out of range, and nothing reloaded the table.
     - serious
     - Every core reset clears ``TABLE_VALID``, and no word is popped until
       the host reloads the laws in use and sets it.
     - Runs ``ring`` and ``flush`` (a reload with a changed law).
   * - R2-4
     - An fb reset during a readout sent the rest of the packet without
       ``fb_first``.
     - serious
     - After an output flush no word is stored until the first word of a
       packet, and the discarded words return their credits.
     - Run ``flush`` on a retire packet and a frame-end packet.
   * - R2-5
     - Two headers less than four cycles apart in one lane could both need
       the same table slot.
     - serious
     - Already held by the header spacing of the plan: a header waits
       until the fourth cycle after the previous header's pop. The rule is
       stated in the interface specification, Section 5.1.
     - Run ``collision`` with header pairs 1 to 3 words apart at every slot
       phase; the monitor's header spacing check.
   * - R2-6
     - A marker waited for an empty output FIFO, so retires were at least 62
       cycles apart, and rows of 20 samples lost 45 cycles per retire
       against the limit of 32.
     - serious
     - A marker pops once the previous readout has issued its grants and a
       credit is free. The credits pace the rest.
     - Run ``throughput`` (figure ``short_row_lost_cycles_per_retire``,
       32).
   * - R2-7
     - The ring node's request flag is cleared at once by the partition's
       core reset, asynchronously to ``ring_clk``, so a reset can change it
       between ring edges.
     - minor
     - The request flag clears on the ring edge at which the existing
       ``core_ready`` synchronizer shows the core reset, so the core reset
       no longer reaches a ring flip-flop directly. The request crosses to
       ``core_clk`` inverted and ``request_seen`` resets to 1, so the core
       side treats a request raised before its reset as seen and never
       repeats it. No flip-flop is added, and the unverified crossing is
       gone from the sign-off configurations.
     - Run ``reset_each`` sweeps a 30 ns core reset over every ring cycle of
       a read and a write at hop 0 and hop 1, in 5 ns steps over the
       serving cycle and the next, at both levels. With the core-side
       guard removed it fails on repeated writes.


3. Surviving Mutants
====================

The sign-off ``mutants`` check draws 30 mutants over all modules and 20 more
in control logic at each level. The table below lists every mutant that
survived the benches in run P10 or in the check on the RTL with the R2-7
change, with the test that now kills it or the reason why it cannot change
an output. Each mutant killed by a new check was also tried on a copy of
the RTL with the same change made by hand, on which that check fails.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - Level
     - Mutant
     - Verdict
     - Test or reason
   * - top
     - ``vvp_clock_mux``, pin S of ``u_clock_mux.u_cell`` stuck at 0
     - killed
     - Run ``ring_reset`` ends in test mode with the PLL stopped and checks
       that ``RING_STATUS`` shows the core domain running only after one
       ``scan_clk`` edge.
   * - top
     - ``vvp_in_fifo``, ``!write_flush`` stuck at 1 in the storage write
       of ``u_in_fifo2``
     - equivalent
     - The port registers are cleared at the first edge of a flush, so the
       write can differ only in the flush's first cycle, for a word that the
       flush discards anyway. The pointer may step once, but the flush lasts
       until ``write_clear`` has set it to zero, and the clear takes
       priority over the step. The read side is flushing all the while and
       never samples the pointer, and the storage entry is written again
       before any read reaches it. A flush begun by ``bf_rst_n`` clears the
       port registers at once.
   * - top
     - ``vvp_ring_node``, ``i <= int'(position)`` stuck at 0 in the root
       node's removal of cut packets
     - equivalent
     - Bytes of a cut packet that the root leaves on the ring end a run of
       valid bytes after its whole packets and are followed by at least one
       idle cycle. The node of lane 0 frames the same run and removes them
       as a fragment shorter than a packet, so every later byte, and
       ``ring_out``, is the same.
   * - top
     - ``lane_readout``, ``count`` of ``u_lane1`` never reset
     - equivalent
     - ``count`` reaches the lane only through the last flag, row and bins
       of a readout operation, which are taken only while a grant meets
       ``active``. After a core reset ``active`` is 0 until a marker, and
       the marker clears ``count``. The merger masks ``rd_data`` and
       ``rd_last`` with ``rd_valid`` as well.
   * - lane
     - ``vvp_ring_node``, ``ring_request && acknowledge_sync`` inverted in
       ``answered_now``
     - killed
     - Run ``reset_each``, core reset in the serving cycle of a read at
       hop 1: the read comes back without the fail flag and with stale
       data. The sign-off check shows it caught there.
   * - lane
     - ``vvp_reset_sync``, select of ``u_ring_reset`` stuck at 1 or
       inverted (two mutants)
     - killed
     - Bench ``lane_tb``: a packet whose first byte meets the lane's own
       ring reset release must be removed.
   * - lane
     - ``vvp_reset_sync``, select of the core reset synchronizer inverted
       (not drawn in these runs)
     - killed
     - Bench ``lane_tb``: ``in_ready`` must rise exactly 515 core cycles
       after the core reset release.
   * - lane
     - ``lane_readout``, ``active`` never reset
     - killed
     - Bench ``lane_tb``: grants after a core reset has cut a readout must
       give no word.
   * - lane
     - ``vvp_ring_node``, ``ring_request`` never reset
     - killed
     - Bench ``lane_tb``: a write whose request a ring reset withdraws
       0.1 ns after the serving edge must not be done.
   * - lane
     - ``lane_max_engine``, ``access_valid`` of ``u_top_engine`` never
       reset
     - killed
     - Bench ``lane_tb``: a core reset in test mode with the core clock
       stopped must leave no readout word behind.

With the R2-7 change and the bench of run ``reset_each``, the top catches
29 of 30 mutants and 18 of 20 in control logic, with the three survivors
above, and line and branch coverage are 100% and 99.7%. The lane catches 30
of 30 and 20 of 20 with ``lane_tb``, and 29 of 30 and 16 of 20 with its own
bench alone, which is what counts at a release. Its coverage is 100% of
lines and 99.4% of branches.
