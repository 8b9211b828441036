.. ===========================================================================
.. p26_clean_signoff.rst  Record of runs P25 and P26
.. ===========================================================================

==================================================================
Runs P25 and P26: ``scan_en`` Timed in Shift, Release 1.2's Design
==================================================================

1. Runs
=======

Both runs are ``make signoff SIGNOFF_FLAGS=--record ORFS_CORES=8 JOBS=4
TOP_JOBS=10`` from a clean clone into an empty build folder, followed by
``make ORFS_CORES=8 HANDOFF_RUN=Pn`` for the hand-off views, on a machine
whose build folder was new. The design, its flow and its documents are
release 1.2's (commit ``d0ca994``, run P19), taken back onto main by
commit ``ddd3c4c``: the power and area recovery of runs P20 to P24 had
not given a top that signs off, and it stands as it was at commit
``cb40da6``. The runs carry the corrections of the constraints, of the
sign-off configuration and of the hand-off below.

=====  ================  ===========  ==============================================================
Run    Commit            Start        Outcome
=====  ================  ===========  ==============================================================
P25    ``7c4cc07``       15:27        partition routed and its sign-off run: ``constrained``,
                                      ``exceptions`` and ``crossings`` failed on the first form of
                                      the ``scan_en`` constraints (Section 2.1); stopped once its
                                      top was routed, whose databases then served the trials of
                                      Section 2.2
P26    ``a9967e2``,      16:25        the release run, in three steps (Section 3)
       ``474f27b``
=====  ================  ===========  ==============================================================

The two commits differ only in the constraints' sign-off modes and in the
sign-off configuration. The flow reads the constraints in its own mode,
whose commands are the same in both, so P26's flow databases repeat
P25's with the thread counts pinned.

2. Changes
==========

2.1 ``scan_en`` in the shift mode
---------------------------------

Release 1.2 held ``scan_en`` by case analysis in both sign-off modes (0 in
``func``, 1 in ``shift``). A net held constant has no timing arcs, so no
sign-off mode timed its setup or its hold, and the flow's own mode
bounded its setup only and set its hold false.

The first form (run P25, commit ``7c4cc07``) gave ``scan_en`` one input
delay in each clock domain, from that domain's mean register arrival, with
its paths between two domains' clocks false. Sign-off rejected it at both
levels:

::

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: core_clk to ring_clk: no bound on the paths to ring_in_byte[0]$_DFF_PN0_/SCE, ...
   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 12 exceptions match no path in any mode: set_false_path at constraints/vvp_lane.sdc:163, ...
   FAIL  crossings    9 of 10 items passed
         fail unlisted/shift: 612 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
              u_view_clear.clear_enable (core_clk), ring_rst_n (asynchronous) to u_ring_node.u_core_ready_sync.stage (ring_clk)

Sign-off wants every path between two unrelated clocks under a bound of
at most one core period (``max_delay_ns``), which a 16 ns outside delay
cannot meet, and a full false path removes the bound. The form of commit
``a9967e2``:

* In ``shift``, ``scan_en`` has the core clock's input delay (16 ns,
  minimum 0 ns), as ``test_mode`` has. Into the core domain it is a port
  path; into the bf, fb and ring domains (the ring domain in the
  partition) it is a path between clocks that the tester runs in phase,
  timed for setup and hold against the capturing register's clock.
* In ``shift`` the crossing bounds and hold exceptions out of the core
  domain start at the core registers (``all_registers -clock``), which
  launch every crossing out of that domain, so they no longer reach
  ``scan_en``. In ``func`` and in the flow they start at the clock, as
  before.
* The flow's own mode keeps one input delay a domain with the paths
  between domains false, so that it repairs the hold of each scan enable
  against its own clock; sign-off does not read that mode.
* With ``scan_en`` free in ``shift``, the crossings check searches the
  functional paths there too, and test mode's reset bypass sends each
  reset port straight into its domain. A shift-only entry of scheme
  ``other`` names the reset ports at each level, as sign-off's help
  advises for a test mode that bypasses resets.

Sign-off's early run passed ``sdc``, ``constrained`` and ``exceptions`` at
both levels with these constraints (the placed partition and the
synthesized top of a clone of the same commit).

2.2 Trials on run P25's databases
---------------------------------

Sign-off's timing group and crossings check at commit ``a9967e2``, on run
P25's routed partition and its routed base top (the flow stages of P25 and
P26 are the same, Section 1), four threads:

::

   PASS  crossings    11 of 11 items passed
   PASS  slack        39 of 39 items passed
   figures: period_ns=8.695 setup_slack_ns=0.59139 hold_slack_ns=0.036832 timed_endpoints=11654 ...
   FAIL  slack        36 of 39 items passed
         fail output_setup/shift/slow_1p08V_125C: -11.08 ns (at least 0), u_lane2/scan_out[7] to scan_out[39];
              4 of 96 endpoints miss, by 42.12 ns in all
   PASS  exceptions   3 of 3 items passed
         note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
               or false paths inside one clock, at constraints/vvp.sdc:268

The partition passed. At the top, ``all_registers -clock`` gives each
partition as a register of the core clock, and a bound from the whole
instance also covers its ``ring_clk`` pin: each partition's ring chain was
held to one core period into its ``scan_out`` port, and its ring hold into
the top was false, a false path inside one clock. Commit ``ad17dd3`` keeps
only the register clock pins that the core clock reaches (2,824 at the
top: the core flip-flops, the four partitions' ``core_clk`` pins and the
geometry table's ``A_CLK``). On the same top the timing group then passed
``slack``, ``constrained``, ``exceptions``, ``clocks`` and ``sdc`` (setup
+0.509 ns, hold +0.071 ns); ``electrical`` failed on two slew pins and one
capacitance pin of the base top, which are the ECO stage's to mend.

2.3 Crossing row, hand-off SDC, flat timing
-------------------------------------------

* The input FIFOs' synchroniser entry of ``signoff/vvp.toml`` named all
  six bits of ``u_in_fifo*.u_read_pointer.binary`` while its reason
  covers only the MSB, which synthesis merges with the Gray MSB. It now
  names ``binary[5]``, as the output FIFO's entry did. The other crossing
  rows of both levels were read against their reasons and name nothing
  more.
* Each level's hand-off SDC of a mode is now written from the files that
  the same mode of that level's sign-off configuration lists
  (``scripts/mode_sdc.py``), so the partition's ``func`` SDC carries the
  false path on its scan inputs (``vvp_lane_scan_func.sdc``) that
  sign-off reads, and ``make handoff-budgets`` checks that file.
* Flat timing takes the mode; ``make flat-timing-shift-slow`` and
  ``flat-timing-shift-fast`` time the shift mode across the hierarchy,
  ``scan_en`` into the partitions included.

3. Run P26
==========

Run P26 did not run in one piece:

=====  ======================  ============  ==============================================================
Step   When (27 Dec)           Commit        What ran
=====  ======================  ============  ==============================================================
1      16:25 to 18:42          ``a9967e2``   ``make signoff``: the partition to GDS and its sign-off
                                             (SIGNOFF PASS, 29 checks); the top to GDS and its pre-check;
                                             the ECO stage stopped in its floor-chain step (Section 5.2),
                                             the top stayed at base, and the run was stopped before the
                                             top's sign-off, which the trial of Section 2.2 had shown to
                                             fail in shift
2      18:10 to 19:02          ``ad17dd3``   a clone beside the run, on the run's partition databases:
                                             the partition's sign-off again (SIGNOFF PASS, 29 checks)
3      from 18:46              ``474f27b``   the same clone as step 1, pulled forward: the top's pre-check,
                                             its ECO stage (``make top-eco`` with the flow stages before it
                                             held, ``make -o``), the top's sign-off on the ECO variant, the
                                             own checks, ``make analog-supply`` and ``make handoff``
=====  ======================  ============  ==============================================================

The commits of steps 2 and 3 change the sign-off modes of the
constraints, whose flow-mode commands are those of step 1, and the ECO
stage. The flow stages hash their inputs' contents, so at ``474f27b`` they
would have run again from synthesis on a constraints file whose flow mode
is unchanged; ``make -o`` held them, and the ECO stage read the pre-check
of step 3. Run P26 is therefore not one uninterrupted ``make signoff``
from a clean clone.

At the end of step 1 a script started the top's sign-off on the base
variant at ``ad17dd3``; it was stopped at 18:45, before any check had
ended, once the ECO stage's stop had been read.

4. Partition ``vvp_lane``
=========================

::

   clock_balance: before   1818 sinks 2.212 to 2.499 ns, window 0.287 ns, SRAM pins 2.311 to 2.425 ns
   clock_balance: after    1818 sinks 2.425 to 2.597 ns, window 0.172 ns, SRAM pins 2.425 to 2.512 ns
   SIGNOFF PASS vvp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same in steps 1 and 2 (step 2 wrote ``18 figures ... not compared``
for its ``--record`` in its own clone). Against run P19:

=======================  ================  ================
Figure                   Run P19           Run P26
=======================  ================  ================
Setup (slow)             +0.593 ns         +0.591 ns
Hold (fast)              +0.038 ns         +0.037 ns
Timed endpoints          9,644             11,654
Exceptions               11                10
Placed cells             14,077            14,078
Cell area                255,905 um2       255,921 um2
Power                    12.71 mW          12.71 mW
=======================  ================  ================

The 2,010 more timed endpoints are ``scan_en``'s: read in sign-off's own
shift sessions of step 2 (its ``sta.tcl`` up to the parasitics, then the
slack of each endpoint in the fanout of ``scan_en``), it reaches 2,011
endpoints, with a worst setup of +17.269 ns (slow,
``u_ring_node.line_byte[62]`` SCE) and a worst hold of +0.675 ns (fast,
``u_side_engine.merge_read_data[62]`` SCE). The exception that went is the
case analysis on ``scan_en`` in shift.

5. Top ``vvp``
==============

5.1 The flow and the pre-check
------------------------------

::

   post_cts: core_clk_leaf, 2820 pins from 2.884 to 3.165 ns, 306 delay buffers in 3 rounds
   post_cts: core_clk_floor, 2820 pins from 3.156 to 3.331 ns against a floor of 3.155 ns, 136 delay buffers in 3 rounds
   post_cts: top registers 3.156 to 3.331 ns (mean 3.226), partition window 2.931 to 3.179 ns

The top's detailed route held one violation from its 12th iteration and
ended with none at its 17th, in run P25 and in run P26 alike. Sign-off's
timing group on the base variant at ``474f27b`` (step 3; step 1's at
``a9967e2`` read the same func reports):

::

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_in_fifo3.u_storage.g_entry[30].u_gate.u_cell/GATE 2.675 ns (at most 2.507), _16395_/Y 2.674 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input6897/X 316.7 fF (at most 300)
   PASS  slack        39 of 39 items passed
   figures: period_ns=10 setup_slack_ns=0.50927 hold_slack_ns=0.07145 timed_endpoints=37423 ...

Run P19's base top read setup +0.396 ns and hold +0.0035 ns.

5.2 ECO stage
-------------

Step 1's stage read the reports and stopped before any edit:

::

   eco: 2 pins read in the capacitance report, 1 over their limit
   eco: 3 pins read in the slew report, 1 drivers over their limit
   eco: 25 hold paths read in .../func/fast_1p32V_m40C/hold.rpt, 0 endpoints under 0.04 ns
   Error: eco.tcl, 346 eco: no slow core_clk arrival at u_clock_reset.u_core_reset.release_q$_DFF_PN0_/CLK

Its floor-chain step reads each register's clock arrival from the path
iterators of its clock pin, which hold only what a search has found, and
with no setup path, hold endpoint or weak driver to mend no step before had
asked for timing. A session on the base top showed no path at that pin
before a search and its slow and fast arrivals after one; ``474f27b``
runs both searches ahead of the step.

Step 3's stage (``474f27b``, eight threads):

::

   eco: partitions' window 2.810 to 3.061 ns, top registers 2.898 to 3.496 ns, latest allowed 3.219 ns
   eco: floor chain core_clk_floor_delay_5017913, 8 sinks, 3.494 to 3.496 ns; stages ... (0.336 ns slow, 0.137 ns fast) removed:
        hold from them 0.2272 ns (0 endpoints get delay cells), setup into them 4.4541 ns
   eco: SRAM clock pin u_distributor.u_table.u_macro/A_CLK at 3.081 ns against the new middle 3.033 ns: 1 buffers up moved
   eco: input6897/X (sg13g2_buf_1, 316.7 fF, 1 loads) now drives eco_drive_1
   eco: _16395_/Y (sg13g2_nor4_1, 0.0 fF, 1 loads) now drives eco_drive_2
   eco: 51 nets of the new cells' neighbours drawn again
   eco: 2 buffers, 58 nets changed, 56 wires destroyed

Its top failed sign-off:

::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 12 of 34679 loaded nets have no or partial parasitics (unrouted or open?): bf3_data[8], ...
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_in_fifo3.u_storage.g_entry[28].u_gate.u_cell/GATE 2.53 ns (at most 2.507), _16393_/Y 2.53 ns
   FAIL  routing      5 of 6 items passed
         fail opens: 12 of 34679 signal nets open: bf3_data[8] (port bf3_data[8] on Metal3 at 0.360 1012.200 um does not reach input6906/A), ...

The buffer on ``input6897`` sits among the west input buffers, and the
halo that the stage draws again around each new cell took in 12 port nets,
which the route left open between their block pins and their input
buffers. The gate enable beside ``_16395_`` read 2.215 ns on the base top
and 2.53 ns after its net was drawn again. The halo had been added for
run P18's delay cells; ``52eba3e`` keeps it for delay cells only and never
draws again a net with a block pin, and the DRT-1231 retry of the route
stays. The own checks of step 3 stopped on the same open nets (flat timing
and clock tree: ``12 partially unannotated drivers``), and the step was
stopped during the top's sign-off.

Step 4's stage (``52eba3e``, twelve threads, on step 3's pre-check):

::

   eco: 0 nets of the new cells' neighbours drawn again
   eco: 2 buffers, 7 nets changed, 5 wires destroyed

Its top passed ``electrical`` (the two slew pins and the capacitance pin
mended), ``slack``, ``clocks``, ``crossings``, ``ir``, ``power``,
``gatesim`` and the other checks that had ended, but failed on one clock
net:

::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 34679 loaded nets have no or partial parasitics (unrouted or open?): core_clk_leaf_delay_33_net17585
   FAIL  routing      5 of 6 items passed
         fail opens: 1 of 34679 signal nets open: core_clk_leaf_delay_33_net17585
              (u_distributor.u_table.u_macro/A_CLK on Metal2 at 2796.130 988.050 um does not reach core_clk_leaf_delay_3317586/X)

The geometry table's clock pin, moved one buffer up onto the net from which
the two floor stages were also removed, was left unconnected by the route,
with no violation reported. The same edit had routed whole in step 3's
stage at eight threads. The step was stopped during the top's DRC.

Step 5 ran the same stage at eight threads, as step 3 had; its route
repeated step 4's iteration by iteration (1,226, 1,233 violations ...) and
it was stopped. The geometry table's clock pin had been driven by
``core_clk_leaf_delay_3417587`` (``sg13g2_buf_8``, eight loads) and moved
onto that buffer's input net, which the floor chain does not share, so the
open follows from the route alone. Commit ``37ea8e2`` draws each net onto
which an SRAM clock pin moved once more on its own, from a global route that
starts with the pin on it; step 7 runs the stage with it.

Step 7's stage (``37ea8e2``, eight threads):

::

   eco: 0 nets of the new cells' neighbours drawn again
   eco: 2 buffers, 7 nets changed, 5 wires destroyed
   eco: 0 antenna repair rounds after the detailed route
   eco: SRAM clock net core_clk_leaf_delay_33_net17585 drawn again, 3 pins

Its top's sign-off at ``37ea8e2`` passed ``parasitics`` but for the
pending rows that no longer failed under it, and was stopped; ``82cb1df``
empties ``signoff/pending``, and step 8 signed the same top off.

6. Hand-off SDC and Budgets
===========================

``make handoff HANDOFF_RUN=P26 HANDOFF_TOP_VARIANT=base
HANDOFF_TOP_SIGNOFF=build/signoff/vvp.pre`` after step 5, on the
partition and the base top with the pre-check's parasitics (not a
signed-off hand-off), shows the corrected hand-off SDC:

::

   PASS hand-off budgets: margins core_in +3.993, core_out +4.974, ring_in +25.821, ring_out +25.261 ns against the split
   PASS hand-off read-back slow: setup +0.509 ns at u_out_fifo.fb_first$_DFFE_PN0P_/D, hold +0.147 ns ...
   PASS hand-off read-back typ: setup +2.420 ns at u_out_fifo.fb_first$_DFFE_PN0P_/D, hold +0.111 ns ...

   PASS hand-off read-back fast: setup +3.523 ns at u_out_fifo.fb_first$_DFFE_PN0P_/D, hold +0.071 ns ...
   PASS hand-off GDS: 378137 instances in vvp, 4 vvp_lane, 1 vvp_pll, 1 RM_IHPSG13_1P_256x64_c2_bm_bist, 16 RM_IHPSG13_2P_512x32_c2_bm_bist, 12 empty cells as listed
   FAIL hand-off manifest: sign-off report of vvp: [Errno 2] No such file or directory: '.../build/signoff/vvp/report.json'

The manifest fails, as it must: no sign-off report of the top is there to
compare with. ``vvp_lane/vvp_lane_func.sdc`` now carries the false path from
``scan_in[0]`` to ``scan_in[7]`` that sign-off reads in func, and
``vvp/vvp_shift.sdc`` gives ``scan_en`` its 16 ns from the core clock
with no case analysis; ``make handoff-budgets`` read the former.

7. Step 8: the Top's Sign-off and the Own Checks
================================================

``make signoff-top SIGNOFF_FLAGS=--record`` at ``82cb1df`` on step 7's
ECO top, with ``make -k own-checks`` beside it. Every check that had ended
at this writing passed (lock, design, size, placement, structure, antenna,
grid, equiv, crossings, parasitics, electrical, corners, slack, macros,
coverage, gatesim, exceptions, constrained, clocks, power, sdc, routing,
rtl, mutants, ir, lvs); DRC was running.

Read in sign-off's own shift sessions (as for the partition, Section 4),
``scan_en`` reaches 7,158 endpoints of the top, with a worst setup of
+12.525 ns (slow) and a worst hold of +0.569 ns (fast), both at
``u_in_fifo1`` (a FIFO entry gate's SCE and ``head_data[13]`` SCE).

::

   PASS scan-sim-lane: 8 of 8 chains shifted at their listed lengths (169 to 258), 1971 of 1971 flip-flops on chains
   PASS scan-sim-top: 48 of 48 chains shifted at their listed lengths (64 to 547), 14868 of 14868 flip-flops on chains
   PASS reset-sim-lane, PASS reset-sim-top
   PASS flat timing slow: worst setup +0.615 ns all paths, +1.351 ns across partitions, 636 crossing endpoints, 0 unconstrained
   PASS flat timing shift slow: worst setup +1.611 ns all paths, +1.611 ns across partitions, 10812 crossing endpoints, 0 unconstrained
   FAIL flat timing shift fast: 2308 unconstrained crossing endpoints; worst hold +0.009 ns all paths, +0.282 ns across partitions
   PASS clock tree: insertion 2.897 to 3.174 ns, skew 0.277 ns, top 0.979 ns, partition 2.189 ns, SRAM pins late 0 of 33
   PASS floorplan figures: vvp_lane utilization 53.0%, widest channel 29.76 um (limit 30)
   PASS PLL halo: 0 cells, 0 signal shapes in the halo, 34679 routed nets read
   PASS IR split vvp: VDD 1.03% + 0.33% = 1.35%, VSS 0.79% + 0.41% = 1.20%, VDDA 0.01%, VSSA 0.01%

The 2,308 endpoints were the partitions' reset pins: in shift, test mode's
reset bypass takes the reset ports straight to them, and the SDC sets their
removal false as for every asynchronous reset assertion, while their
recovery stays bounded. ``d209e37`` counts such endpoints apart; from it,
on the same netlists and parasitics:

::

   PASS flat timing shift fast: worst hold +0.009 ns all paths, +0.282 ns across partitions, 10812 crossing endpoints, 0 unconstrained, 2308 with hold excepted
   PASS flat timing fast: worst hold +0.009 ns all paths, +0.282 ns across partitions, 636 crossing endpoints, 0 unconstrained, 0 with hold excepted

The clock tree's split: partition skew 0.259 ns (limit 0.3), between the
levels 0.006 ns of insertion and 0.015 ns of skew (limit 0.1), the
geometry table's ``A_CLK`` at 2.954 ns in the window of 2.897 to 3.174 ns.

8. Step 9: DRC of Step 7's Top
==============================

Step 8's sign-off was stopped with the session while its DRC ran. In the
next session, on the same machine and the same clone at ``82cb1df``,
``signoff run signoff/vvp.toml -D variant=eco --only drc -j 4 --out
build/signoff/vvp_drc`` on step 7's ECO top:

::

   PASS  drc          3 of 3 items passed, 5219 s
         note: black boxes, not checked inside: vvp_lane (passed in build/signoff/vvp_lane/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
         note: density was not checked
   SIGNOFF PARTIAL vvp (not signed off): 1 passed; not run: ...

Every check of the top has so passed on step 7's ECO top, in two sign-off
runs (step 8 without its DRC, and this one), which is not one SIGNOFF PASS.
Run P27 is one ``make signoff`` from a clean clone of ``4043544``, whose
flow and ECO stage are those of step 7.
