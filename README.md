# Alhena-VVP volumetric view projector

The VVP takes four beamformer sample streams of a phased-array weld inspection
ASIC, maps each sample along its refracted ray into top, end and side views of
the weld, and streams the lane-merged views to the frame buffer. It is built in
IHP SG13G2 for a 115 MHz core clock from an on-chip PLL. The top level `vvp`
holds the input FIFOs, the focal-law distributor with its 256x64 geometry
table, the readout merger, the output FIFO, the register-ring root and the PLL
black box. Four copies of the hardened lane partition `vvp_lane`, each with
four 512x32 two-port SRAMs, do the mapping and the max-write view stores.

![Routed top level, run P15](runs/vvp_routed.png)

![Routed lane partition, run P15](runs/vvp_lane_routed.png)

**Status: not signed off.** Run P15 is the release run: one `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit `437dcd4`, both levels
from RTL to GDS, the `signoff` command on each in both modes at three
corners, and the own checks (record in [runs/](runs/runs.rst), Run P15).

* The lane partition `vvp_lane` is signed off: **SIGNOFF PASS** (28 checks),
  in a second sign-off run on the same databases at commit `15383f1`. Its
  first run failed on one func setup path into a scan data pin (-0.089 ns),
  which is false in func; the exception with its proof is read by sign-off
  only, and the flow's inputs did not change.
* The top `vvp` is not signed off: **SIGNOFF FAIL**, 27 checks passed.
  `slack` misses one setup endpoint by 0.176 ns (an input-FIFO read path)
  and `electrical` eight geometry-table outputs over the macro's 64 fF (up
  to 74.7 fF). `clocks` (port-register skew and clock slew, the misses of
  run P13), `drc`, `lvs`, `levels`, `ir`, `bench`, `coverage`, `mutants`
  and the other timing checks pass.
* The own checks pass but two: the split of the core clock skew (0.473 ns
  across the levels against 0.7, but 0.169 ns between the levels against
  0.1, and 12 SRAM clock pins in the late half of their window) and flat
  setup (-0.002 ns on the same top read path).

Each miss stands in `signoff/pending` with its figure and cause. Release
1.0 names the commit that records run P15; it is made from the best routed
databases, run P15's, with the misses above open.

**RTL freeze.** The RTL was frozen at commit `1e93eb7`. One change has
landed since, with its reason: the ring node now sees the core reset on
`ring_clk` edges only (design review finding R2-7).

## Targets

The targets of the requirements are listed against the figures of run P15
(commit `437dcd4`, the lane's sign-off at `15383f1`). Each figure names the
check that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, lane | 8.695 ns (115 MHz) | setup +0.605 ns, hold +0.035 ns, met | sign-off `slack`, run P15 |
| Core clock, top | 8.695 ns (115 MHz) | setup -0.176 ns at one endpoint (slow corner), missed; hold +0.066 ns | sign-off `slack`, run P15 |
| Timing across the levels | met | setup -0.002 ns at the same top path, missed (+0.877 ns across partitions); hold +0.007 ns | `make flat-timing-slow`, `flat-timing-fast`, run P15 |
| Setup / hold uncertainty | 0.26 ns / 0.05 ns | in both levels' SDC | sign-off `sdc`, run P15 |
| Port budgets | bf 4.5 ns, fb 4.5 ns, ring 16 ns | in the SDC at the mean clock arrival | sign-off `sdc`, `constrained`, run P15 |
| Port-register skew | 0.5 ns | lane 0.113 ns; top 0.211 ns | sign-off `clocks`, run P15 |
| Clock slew | 150 ps (typical) | lane 89.5 ps; top 84.4 ps | sign-off `clocks`, run P15 |
| Slew, capacitance, fanout | Liberty's limits | lane met; top 8 capacitance pins over (74.7 fF against 64), missed | sign-off `electrical`, run P15 |
| Outline | lane 1,640,000 um2, top 8,330,000 um2 | 1,638,185 um2 (1900.80 x 861.84 um), 8,328,096 um2 (4080.00 x 2041.20 um) | sign-off `goals`, run P15 |
| Utilization per partition | 52% within 1 point | 52.96% routed | sign-off `placement`; `make floorplan-figures` reads 53.0%, run P15 |
| Channels between partitions | 30 um | 29.76 um (PLL column excepted) | `make floorplan-figures`, run P15 |
| PLL halo | no cell, no Metal1-Metal5 signal shape | 0 cells, 0 signal shapes | `make pll-halo`, run P15 |
| Clock insertion / skew | 5.1 ns / 0.7 ns | insertion 2.907 to 3.379 ns; skew 0.473 ns; split missed (between levels 0.169 ns against 0.1) | `make clock-tree-check`, run P15 |
| Static IR drop | 3% VDD/VSS (1.5% a level), 2% VDDA | VDD 0.98% + 0.33%, VSS 0.71% + 0.41%, VDDA and VSSA 0.01% | `make ir-split`, run P15 |
| Analog supply | VDDA, VSSA apart from the core nets | each joins only its north pin and the PLL's pin | `make analog-supply` on the top's LVS extraction, run P15 |
| Retire latency | 28 core cycles | 26 over every marker of every run | partition monitor, figure `retire_latency_max_cycles`, run P10 |
| Lost cycles per retire | 32 | 32 for long rows and for rows of 20 samples | bench run `throughput`, run P15 (lane) |
| Frame-end cost | 1,250 core cycles | 1,172 (lane) | bench run `frame_end`, run P15 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 30 of 30, 20 of 20 with the partition bench (96.7% and 80.0% with the design's own bench alone, which binds at a release); top 96.7% and 90.0% | sign-off `mutants`, run P15 |
| Coverage | 90% of lines and branches | lane lines 100%, branches 99.4%; top 100% and 99.7% | sign-off `coverage`, run P15 |
| Placed cells | 86,797 (specification, Size) | lane 14,064, top 34,996; about 91,250 in all | sign-off `placement`, run P15 |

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

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, which records run P15. Run P15 is
its release run; its hand-off views were built by `make` in the same clone
after the sign-off, on run P15's databases (integration notes, Section 2):
30 views, their read-back, the GDS check and the manifest pass. Release 1.0 is not signed off:
the lane partition is (SIGNOFF PASS), the top is not, with the misses listed
above. `signoff run --release` on the lane partition, on run P15's databases,
gives **SIGNOFF PASS** (29 checks, the record check among them). It was not
run on the top, which has open misses and could not pass the release bars;
its run takes about two hours, most of it DRC.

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
