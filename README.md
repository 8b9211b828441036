# Alhena-VVP volumetric view projector

The VVP takes four beamformer sample streams of a phased-array weld inspection
ASIC, maps each sample along its refracted ray into top, end and side views of
the weld, and streams the lane-merged views to the frame buffer. It is built in
IHP SG13G2 for a 115 MHz core clock from an on-chip PLL. The top level `vvp`
holds the input FIFOs, the focal-law distributor with its 256x64 geometry
table, the readout merger, the output FIFO, the register-ring root and the PLL
black box. Four copies of the hardened lane partition `vvp_lane`, each with
four 512x32 two-port SRAMs, do the mapping and the max-write view stores.

![Routed top level, run P13](runs/vvp_routed.png)

![Routed lane partition, run P13](runs/vvp_lane_routed.png)

**Status: not signed off.** Run P13 is one `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit `2f9fe15`: both levels
from RTL to GDS, the `signoff` command on each in both modes at three
corners, and the own checks (record in [runs/](runs/runs.rst), Runs P13 and
P14). The top meets setup and hold at every corner in both modes, and
misses `clocks` (`bf_clk` port-register skew 0.748 ns against 0.5, clock
slew 191 ps at 47 pins against 150) and `electrical` (4 slew and 6
capacitance pins). Its DRC, LVS and the checks that wait on them were still
running when this was written, so the top's verdict of run P13 is not
recorded.
The lane partition passes every check but one: a single scan-input hold
path misses by 0.0018 ns at the fast corner. Run P14, the lane alone on
commit `5402282`, read the same path at -0.0016 ns. The own checks pass but
two: the core clock skew across the levels (0.724 ns against 0.7) and hold
across the levels (-0.008 ns inside a partition). Each miss stands in
`signoff/pending` with its figure and cause. No release has been made.

**RTL freeze.** The RTL was frozen at commit `1e93eb7`. One change has
landed since, with its reason: the ring node now sees the core reset on
`ring_clk` edges only (design review finding R2-7).

## Targets

The targets of the requirements are listed against the figures measured so
far. Each figure names the run or check that produced it (runs are recorded in
[runs/](runs/runs.rst)).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, lane | 8.695 ns (115 MHz) | setup +0.801 ns; hold -0.0018 ns at one scan input (fast corner), missed | sign-off `slack`, run P13 |
| Core clock, top | 8.695 ns (115 MHz) | setup and hold met at every corner, both modes (39 of 39 items) | sign-off `slack`, run P13 |
| Timing across the levels | met | setup +0.856 ns slow; hold -0.008 ns fast inside a partition (+0.015 ns across partitions), missed | `make flat-timing-slow`, `flat-timing-fast`, run P13 |
| Setup / hold uncertainty | 0.26 ns / 0.05 ns | in both levels' SDC | sign-off `sdc` |
| Port budgets | bf 4.5 ns, fb 4.5 ns, ring 16 ns | in the SDC at the mean clock arrival | sign-off `sdc`, `constrained` |
| Port-register skew | 0.5 ns | lane within; top `bf_clk` 0.748 ns, missed | sign-off `clocks`, run P13 |
| Clock slew | 150 ps (typical) | lane within; top 191 ps at 47 pins, missed | sign-off `clocks`, run P13 |
| Outline | lane 1,640,000 um2, top 8,330,000 um2 | 1,638,185 um2 (1900.80 x 861.84 um), 8,328,096 um2 (4080.00 x 2041.20 um) | sign-off `goals`, run P13 |
| Utilization per partition | 52% within 1 point | 52.7% routed | `make floorplan-figures`, run P13 |
| Channels between partitions | 30 um | 29.76 um (PLL column excepted) | `make floorplan-figures`, run P13 |
| PLL halo | no cell, no Metal1-Metal5 signal shape | 0 cells, 0 signal shapes | `make pll-halo`, run P13 |
| Clock insertion / skew | 5.1 ns / 0.7 ns | insertion 3.120 to 3.844 ns; skew 0.724 ns, missed (partition 0.260 of its 0.3, partition pins 0.009) | `make clock-tree-check`, run P13 |
| Static IR drop | 3% VDD/VSS (1.5% a level), 2% VDDA | VDD 0.96% + 0.33%, VSS 0.82% + 0.41%, VDDA 0.01% | `make ir-split`, run P13 |
| Retire latency | 28 core cycles | 26 over every marker of every run | partition monitor, figure `retire_latency_max_cycles`, run P10 |
| Lost cycles per retire | 32 | 32 for long rows and for rows of 20 samples, both levels | bench run `throughput`, run P13 |
| Frame-end cost | 1,250 core cycles | 1,172 (lane) | bench run `frame_end`, run P13 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 30 of 30, 20 of 20 (with the partition bench); top passed (figures in the run's report, not copied) | sign-off `mutants`, run P13 |
| Coverage | 90% of lines and branches | lane lines 100%, branches 99.4%; top passed | sign-off `coverage`, run P13 |
| Placed cells | 86,797 (specification, Size) | lane 13,772; top not read from run P13 | sign-off `placement`, run P13 |

The plan gave about 73,000 placed cells. The specification, Section Size,
corrects the planned size to the counts measured on run P10 and gives their
causes (tie cells for storage flip-flops without reset, repair and clock
buffers, boundary diodes, hold buffers). The design is neither padded nor
cut.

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
| `make analog-supply` | after the top's sign-off: `VDDA` and `VSSA` in its LVS extraction each join only their north pin and the PLL's pin |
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
