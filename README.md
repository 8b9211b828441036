# Alhena-VVP volumetric view projector

The VVP takes four beamformer sample streams of a phased-array weld inspection
ASIC, maps each sample along its refracted ray into top, end and side views of
the weld, and streams the lane-merged views to the frame buffer. It is built in
IHP SG13G2 for a 115 MHz core clock from an on-chip PLL. The top level `vvp`
holds the input FIFOs, the focal-law distributor with its 256x64 geometry
table, the readout merger, the output FIFO, the register-ring root and the PLL
black box. Four copies of the hardened lane partition `vvp_lane`, each with
four 512x32 two-port SRAMs, do the mapping and the max-write view stores.

![Routed top level, run P10](runs/vvp_routed.png)

![Routed lane partition, run P10](runs/vvp_lane_routed.png)

**Status: not signed off.** Run P10 is one `make signoff` from a clean
clone: both levels from RTL to GDS, the `signoff` command on each in both
modes at three corners, and the own checks (record in
[runs/](runs/runs.rst)). The lane partition then passed in run P11
(**SIGNOFF PASS vvp_lane**) once its port-register step was tightened; the
top of run P10 was built on the P10 lane. The top passes bench, coverage,
mutants, gate-level simulation, equivalence, crossings, LVS, DRC, IR drop,
routing and antennas, and misses hold by up to 0.122 ns (1 to 30 endpoints
a corner), slew and capacitance at 9 pins, `bf_clk` port-register skew and
FIFO storage clock slew. Each miss stands in `signoff/pending` with its
figure and cause. The scripted ECO stage (`make top-eco`) closed hold and
slew on the P10 top, but left one open net and five antenna nets, so it is
recorded and not adopted.

**RTL freeze.** The RTL is frozen at commit `1e93eb7`, and run P10 was
built from it unchanged. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets

The targets of the requirements are listed against the figures measured so
far. Each figure names the run or check that produced it (runs are recorded in
[runs/](runs/runs.rst)).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, lane | 8.695 ns (115 MHz) | setup +0.574 ns, hold +0.051 ns, all corners, both modes | sign-off of run P11, `slack` |
| Core clock, top | 8.695 ns (115 MHz) | setup +0.275 ns; hold -0.122 ns slow (1 endpoint), -0.085 ns fast (30), missed | sign-off of run P10, `slack` |
| Timing across the levels | met | setup +0.616 ns slow, hold -0.098 ns fast inside the top (+0.174 ns across partitions), missed | `make flat-timing-slow`, `flat-timing-fast`, run P10 |
| Setup / hold uncertainty | 0.26 ns / 0.05 ns | in both levels' SDC | sign-off `sdc` check |
| Port budgets | bf 4.5 ns, fb 4.5 ns, ring 16 ns | in the SDC at the mean clock arrival | sign-off `sdc`, `constrained` |
| Utilization per partition | 52% | 50.6% routed | `make floorplan-figures`, run P10 |
| Channels between partitions | 30 um | 29.76 um (PLL column excepted) | `make top-check` |
| PLL halo | no cell, no Metal1-Metal5 signal shape | 0 cells, 0 signal shapes | `make pll-halo`, run P10 |
| Clock insertion / skew | 5.1 ns / 0.7 ns | insertion 1.94 to 3.09 ns (top 0.80, partition 2.26); skew 1.145 ns, missed (1.100 ns inside a partition, share 0.3) | `make clock-tree-check`, run P10 |
| Static IR drop | 3% VDD/VSS (1.5% a level), 2% VDDA | VDD 0.67% + 0.71%, VSS 0.72% + 0.39%, VDDA 0.01% | `make ir-split`, sign-off `ir` of run P10 |
| Retire latency | 28 core cycles | 26 over every marker of every run | partition monitor, figure `retire_latency_max_cycles` |
| Lost cycles per retire | 32 | 32 for long rows and for rows of 20 samples, both levels | bench run `throughput`, figures `bench_lane_lost_cycles_per_retire`, `bench_short_row_lost_cycles_per_retire` |
| Frame-end cost | 1,250 core cycles | 1,171 (top), 1,172 (lane) | bench run `frame_end`, figure `bench_frame_end_cycles` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (top); 28 of 30, 16 of 20 (lane) | sign-off `mutants` of run P10 |
| Coverage | 90% of lines and branches | lines 100%, branches 99.7% (top), 99.4% (lane) | sign-off `coverage` of run P10 |
| Placed cells | about 73,000 | 86,775 (35,023 top, 12,938 a partition) | sign-off `placement` of run P10 |

## Own checks

The `signoff` command judges each level alone. The project's own scripts
cover what it does not measure, and each was seen to fail once on a damaged
input, as its header records.

| Target | Checks |
|---|---|
| `make scan-sim-lane`, `make scan-sim-top` | a pattern shifted through every scan chain of the netlist, lengths against the chain list |
| `make reset-sim-lane`, `make reset-sim-top` | four-state reset simulation in Icarus, no control output unknown after reset |
| `make flat-timing-slow`, `make flat-timing-fast` | timing across the hierarchy with every level's extracted parasitics |
| `make clock-tree-check` | insertion from the PLL pin and skew across the levels against their split |
| `make floorplan-figures`, `make pll-halo` | utilization per partition, channel widths, the PLL halo |
| `make ir-split` | IR drop of each level against its share, and `VDDA` |
| `make handoff-check`, `make handoff-budgets` | the hand-off views read back: the top timed on the partition's and PLL's LEF and Liberty at each corner, the assembled GDS opened and counted, and the partition's port budgets against flat timing |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (plan, floorplan, budgets), interface specification, integration notes, design review |
| `rtl/` | SystemVerilog of the top level, `rtl/lane/` of the partition, `rtl/common/` shared wrappers |
| `model/` | reference model in Python (`python3 model/vvp_model.py --self-test`) |
| `tb/` | top-level testbench, partition monitor, SRAM and PLL behavioural models, scan and reset simulation benches |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks, `flow/flow.mk` |
| `views/pll/` | the PLL's LEF and Liberty |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | floorplan check, landing checks and the own checks above |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks, the project's test command (calls `make ci`) |
| `make bench` | `signoff --only lock,design,bench` on both levels |
| `make lane-place`, `make top-place` | flow through placement, rerun when input contents change |
| `make check` | floorplan and scan check of both placed levels |
| `make early` | `signoff --early` on the placed lane and the synthesized top |
| `make signoff` | both levels to GDS, `signoff` on the lane (beside the top's flow) and then the top, and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make pictures` | the small layout pictures of both routed levels in `runs/` |
| `make` | both levels to GDS and the hand-off views in `build/handoff/`, read back in OpenROAD and KLayout, with a `MANIFEST` (integration notes, Section 2) |
| `make handoff HANDOFF_RUN=Pn` | the hand-off views from the results and sign-off parasitics as they stand, without a flow stage |
| `make pin-table` | renews `doc/integration_pins.rst` from the routed top |

`build/` holds every generated file and is never committed.
