.. ===========================================================================
.. p24_recovery.rst  Record of run P24
.. ===========================================================================

=====================================================
Run P24: Power and Area Recovery, the Top Routed
=====================================================

1. Run
======

Run P24 started as one ``make signoff SIGNOFF_FLAGS=--record ORFS_CORES=8
JOBS=4 TOP_JOBS=10`` from a clean clone of commit ``13af423`` into an
empty build folder, at 20:47 on 26 December, with the locked limits beside
the clone. It did not run in one piece:

=====  ======================  ============  ==============================================================
Step   When                    Commit        What ran, and why it stopped
=====  ======================  ============  ==============================================================
1      26 Dec, 20:47 to 23:10  ``13af423``   the partition to sign-off (SIGNOFF PASS, 29 checks; release
                                             bar PASS, 30); the top to its detailed route, which held four
                                             violations from its 14th iteration to its 43rd at five
                                             minutes an iteration; ended by the session stop
2      27 Dec, 00:05 to 04:30  ``6ce80f8``,  the same clone, pulled forward: the top's detailed route again
                               then          (16 iterations and ``route_repair.tcl``, Section 2.1), the
                               ``de208d9``   top's finishing and its timing alone; the top's ECO stage
                                             stopped on an instance name (Section 2.3), the top stayed at
                                             the base variant, and its sign-off was stopped
3      27 Dec, 04:56 to 06:10  ``d1c9e69``   the same clone, pulled forward again: ``make signoff`` from
                                             the top's timing alone on; the ECO stage did not end its
                                             floor-chain step (Section 4.3), and the run was stopped
4      27 Dec, from 06:11      ``5d3789f``   the same clone: ``make top-eco`` alone, on step 3's timing
                                             reports (Section 4.3)
=====  ======================  ============  ==============================================================

Each stage of the flow reruns when the content of its inputs changes
(``flow/flow.mk``). The commits pulled in steps 2 and 3 changed the top's
detailed route stage (step 2) and the ECO stage and its trigger (steps 2
and 3), and the pending list and the documents, and nothing that the
flow of the partition or of the top up to global route reads, so those
stages were kept from step 1; the partition's sign-off ran
again in each step and gave the same figures. Run P24 is therefore not one
uninterrupted ``make signoff`` from a clean clone, which the release asks
for.

2. Causes and Changes
=====================

2.1 Top detailed route
----------------------

Step 1's detailed route of the top had come down to four violations at its
14th iteration and held them to its 43rd, where the session ended. All
four lay at one spot, inside one ``sg13g2_a21oi_1`` (``_27307_``) at
(2607.8, 1083.2) um, on Metal2: two shorts between
``u_distributor.read_data_q[63]`` and the leaf delay net
``core_clk_leaf_delay_79_net16311``, and two spacing violations between
that net and ``net14775``, the cell's ``A1`` input. Each stubborn
iteration took five minutes.

The top's detailed route now ends after 16 iterations, and
``flow/route_repair.tcl`` (``POST_DETAIL_ROUTE_TCL``) reads the
router's last report, takes the wires off the nets of each violation and
of every cell within a halo of it, and routes again, up to three rounds
with halos of 2, 5 and 10 um. In step 2:

::

   route_repair: round 1, 4 violations left
   route_repair: round 1, halo 2 um, 26 nets drawn again
   route_repair: round 2, halo 5 um, 31 nets drawn again
   route_repair: round 3, halo 10 um, 117 nets drawn again
   route_repair: 4 violations left after 3 rounds

The four violations came back at the same spot after every round: they
follow from the placement (the leaf delay net passes between the access
vias of two of the cell's pins), not from the order of routing. The route
stage took 3 h 10 min in all (1 h 33 min for the first 16 iterations,
about 20 minutes for the flow's antenna round and for each of the three
rounds), beside the partition's sign-off.

2.2 ECO stage: cells at route violations
----------------------------------------

The ECO stage (``flow/eco.tcl``) now also runs where the flow's route left
violations. Each standard cell that covers a violation and has a pin on one
of its nets, clock cells aside, moves two rows away (a locked stand-in
holds its old sites through legalisation, which had put the cell back on
them in the first trial), and its nets, the violation's nets and those of
every cell within 2 um are routed again. Trial on run P20's routed top
with one violation planted at a ``sg13g2_a21oi_1`` (not a run of the flow,
four threads): the cell moved four rows up and across one site, the
placement was legal, and the stage's route, with run P20's 59 drive
buffers and the other edits, ended with no violation.

2.3 ECO stage: names and clock slew
-----------------------------------

Step 2's ECO stage stopped at once: sign-off's capacitance report names
``u_in_fifo0.head_law[4]$_DFFE_PP_``, which the database holds with
escaped brackets. Instances are now looked up as written, with their
brackets escaped, and with escapes removed.

The base top's timing alone (sign-off's timing group, step 2) also failed
the clock slew limit: 154.29 ps against 150 at the typical corner at seven
flip-flops of one input-FIFO bank, all on one net behind a
``sg13g2_buf_4`` of the bank gate's subtree
(``clkbuf_2_2_0_u_in_fifo0.g_bank[2].u_gate.gated_clk``). The ECO stage
now reads sign-off's clocks check and gives the buffer ahead of each such
pin the next drive.

3. Partition ``vvp_lane``
=========================

The partition of run P24 is run P23's: the same DEF and netlist (same
checksums), signed off in each step (SIGNOFF PASS, 29 checks with the
lock compared; release bar PASS, 30 checks, in step 1). Its figures are
those of run P23's record, Section 3.

4. Top ``vvp``
==============

4.1 Placement, clock tree and global route
------------------------------------------

::

   pocket_pullback: 1874 cells in the south pockets after global placement, 1774 moves into the spine in 5 passes, 100 left
   post_cts: partition pins 0.697 ns, partition tree 2.838 ns, top registers 3.713 ns (2820)
   post_cts: core_clk_leaf, 2820 pins from 3.859 to 4.133 ns, 510 delay buffers in 3 rounds
   post_cts: core_clk_floor, 2820 pins from 4.111 to 4.314 ns against a floor of 4.109 ns, 172 delay buffers in 3 rounds
   post_cts: top registers 4.111 to 4.314 ns (mean 4.176), partition window 3.893 to 4.125 ns

Global route ended with no overflow, as trial PP1 had.

4.2 The routed base top, timed alone
------------------------------------

Sign-off's timing group on the base variant (step 2,
``build/signoff/vvp.pre``): 5 of 8 checks passed.

===================================  =================================================================
Item                                 Figure
===================================  =================================================================
Setup, slow corner                   -1.347 ns, 47 of 15,349 endpoints, input-FIFO read pointer to
                                     head registers (``u_in_fifo0.head_data[1]``)
Hold, fast corner                    +0.060 ns
Clock slew, typical                  154.29 ps against 150, 7 pins (Section 2.3)
Capacitance, slow corner             10 pins over, worst 698.1 fF against 600
Slew, slow corner                    2 pins over, worst 3.08 ns against 2.507
Clock latency                        4.520 ns (``scan_clk``, shift mode)
Port-register skew                   0.290 ns
===================================  =================================================================

The worst path has 2.02 ns in one ``sg13g2_a21oi_1`` (``_17689_``) that
drives 171.6 fF, and 3.1 ns in a chain of five ``sg13g2_buf_1`` repair
buffers (``place12570`` to ``place12574``) on the read-select tree: weak
drivers of the kind that the ECO stage gives a ``sg13g2_buf_8``. The
stage's dry run on this top found 26 such drivers on sign-off's five
listed paths and 159 more on the 69 paths under 0.8 ns in its own timing,
10 outputs over their capacitance limit and one over its slew limit; the
top's registers arrive up to 4.359 ns against 4.118 ns that the
partitions' window allows, so the stage removes floor delay stages too.

4.3 ECO stage
-------------

Step 3's ECO stage started at 05:03 and read the same reports as the dry
run. Its step that takes floor delay stages off the late top registers
(the registers reach 4.359 ns against 4.118 ns allowed, 0.24 ns late, where
run P20's were 0.07 ns late) had judged 26 floor chains by 05:12 and then
printed nothing more for over an hour, computing on eight threads; the dry
run had stopped at the same point for over 50 minutes. A stack trace
showed it in OpenSTA's filtered arrival search, which ``find_timing_paths
-from`` the chain's sinks runs over the whole top. The step now reads that
hold slack as the ``slack_min`` of the sinks' outputs, which on run P20's
top gives the same figures at both of its chains (commit ``5d3789f``).

Step 4 ran ``make top-eco`` alone in the same clone at ``5d3789f``, at
06:11, on step 3's timing reports; the stage read and judged every chain
in about a minute:

::

   eco: 5 paths under 0.0 ns read in setup.rpt, 26 weak drivers
   eco: 69 paths under 0.8 ns in the stage's own timing, 159 weak drivers more
   eco: 11 pins read in the capacitance report, 10 over their limit
   eco: 3 pins read in the slew report, 1 drivers over their limit
   eco: partitions' window 3.825 to 4.057 ns, top registers 3.816 to 4.359 ns, latest allowed 4.118 ns
   eco: clock pin u_in_fifo0.bank_word[56]$_DFF_P_/CLK over its slew limit: clkbuf_2_2_0_u_in_fifo0.g_bank[2].u_gate.gated_clk from sg13g2_buf_4 to sg13g2_buf_8
   eco: 4 route violations left by the flow, cells to move: _27307_
   eco: 10 hold delay cells, 45 floor delay stages removed, 1 SRAM clock pins moved up
   eco: 1 clock buffers sized up
   eco: _27307_ moved from a route violation to (2620.32, 1084.86)
   eco: 194 buffers, 5159 nets changed, 4955 wires destroyed

Each of the 40 floor chains judged lost one or two stages, 45 in all; 10 hold
endpoints get delay cells for them. The stage's detailed route of 5,159
nets (run P20's stage: 1,991) stood at 4,575 violations after its second
iteration at 06:37 and at 3 after its 9th at 07:26, and had not ended
when this record was written; no sign-off run has read the ECO top.

5. Targets
==========

The targets stand as in run P23's record, Section 5: power 58.4 mW (run
P20, met), die 8,188,859 um2 (met), placed cells 79,292 on the best
figures against 76,000 (missed after three attempts). Run P24 adds no
sign-off figure of the top.

6. Outcome
==========

Run P24 is not a release. Its partition is signed off; its top is routed,
and the ECO stage's route of step 4 had not ended when this record was
written; the top has no sign-off run after its ECO stage. Release 1.2 stays the signed-off design.

Open for the next run:

- The top's clock tree: its registers stand 0.19 ns after the partitions'
  window at the tree step (4.111 to 4.314 ns against 3.893 to 4.125 ns)
  and up to 0.24 ns after it routed, so the ECO stage took 45 floor
  stages off and rerouted 5,159 nets. The floor chains' target in the tree
  step, not the ECO stage, is where the lateness should be taken out.
- The input-FIFO read-select trees: chains of ``sg13g2_buf_1`` repair
  buffers (3.1 ns on the worst path) and an ``sg13g2_a21oi_1`` driving
  171.6 fF, which the flow's repair left and the ECO stage can only
  buffer.
- The route spot at ``_27307_``: the ECO stage moved the cell; whether
  its route ends clean is open.
- The ECO top's sign-off, own checks, hand-off views and release bars.
- The placed cells: 79,292 on the best figures against 76,000, after three
  attempts (run P23's record, Section 5).
