# Baryte-Concentrator

Baryte is the strip-address concentrator of a muon trigger front end. Sixteen
front-end chips of 64 strips each report their first strip to fire on two pins
per chip at the 40.08 MHz crossing rate. Baryte aligns the 32 lane pins, drops
noisy strips by their rate, merges the sixteen streams in time order and sends
at most two strip addresses per crossing on a 13-bit double data rate frame
with a forwarded clock, at a fixed latency. It is one die in IHP SG13G2 with
72 pads, eight two-port SRAMs and about 31,000 placed standard cells, clocked
at 120.24 MHz.

![routed die](runs/route.png)

The picture is the routed layout of the first clean `make signoff` (layout
built from a clean checkout of commit bfc5a15): the pad ring, the eight
macros in their quadrants, the logic in the central cross and its wiring on
Metal2 to Metal5. runs/place.png shows an earlier detailed placement of the
frozen outline.

**The design is not signed off.** The whole `signoff run` of that build
ended SIGNOFF FAIL with 31 checks passed and one failed, slack: in shift
mode the scan-in from `lane_d[7]` to the first flop of chain 7 misses hold
by 0.120 ns (slow), 0.096 ns (typical) and 0.078 ns (fast). A last ECO
session that fixes that endpoint on extracted parasitics is committed and
was tried on a copy of the database (+0.251 and +0.055 ns on extraction,
runs/eco.rst). A second clean build by make alone (commit e838649) ran it,
and its final reports read shift-mode hold at +0.245 ns (slow) and
+0.047 ns (fast), but sign-off has not yet judged that layout. Lane head depth 1 also still fails one bench run.

## Targets and results

Figures come from the whole `signoff run` of the first clean build
(runs/signoff.txt, report of `make signoff`), unless the row names another
run. The layout was built by make alone from a clean checkout of bfc5a15
into an empty build folder. While it was built the checkout advanced to
6ff6a67 with the bench, documents, report commands and hand-off views,
none of which the layout stages read, and sign-off read 6ff6a67 with
runs/signoff.csv recorded from the same build. The top level of that
`make signoff` was stopped by mistake while its own checks ran, and
`make -j3 signoff` was started again on the finished build. It rebuilt
nothing in the layout, ran the remaining own checks and the hand-off views,
and then the whole sign-off. Its own-checks step stopped short of the scan
shift and the head depths on a stamp of the fault-input folder (fixed in
09c996a), and those two were then run with `make scan-sim` and
`make -k head-depths` on the same build. Timing before routing uses
placement parasitics and ideal clocks.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at least 2.0 hits per crossing | 2.0 | bench, workload run | met |
| latency, last pin bit to slot | at most 8 crossings | 6.9 | bench, latency run | met |
| bench runs | all pass | 10 of 10 | sign-off bench | met |
| lane head depths 1 to 4 | every bench run passes at each depth | depths 2, 3 and 4 pass all ten; depth 1 fails the burst run (4,188 errors) | `make head-depths` | missed at depth 1 |
| coverage | 90% lines and branches | 98.5% lines, 97.7% branches | sign-off coverage | met |
| mutants | 85% of all, 70% in control | 26 of 30 (87%), 18 of 20 in control (90%) | sign-off mutants | met |
| placed cells | about 31,000 | 32,889 at placement; 36,009 after the clock tree, repair, decap and spares | `make place`; sign-off placement | met |
| utilization at the frozen outline | 56% | 56.2% at placement | floorplan check | met |
| core_clk slack after placement | -0.42 ns or better | +0.107 ns | `make place` | met |
| core and die area, frozen outline | at most 2,892,789 and 5,670,114 um2 | 2,892,789 and 5,670,113 um2 | sign-off goals | met |
| lane pin flops beside their pads | within 10 um of the row nearest the pad | 32 flops, farthest 7.6 um | floorplan check on the final database | met |
| setup, all modes and corners | no negative slack | +0.060 ns (func and bist, slow) | sign-off slack | met |
| hold, all modes and corners | no negative slack | func and bist +0.070 ns (fast); shift -0.120 ns (slow) at one endpoint | sign-off slack | missed (shift) |
| registers on port paths near the clock mean | within 0.5 ns (core_clk) | 0.206 ns worst over the clocks and corners | sign-off clocks | met |
| clock pin slew at the typical corner | at most 150 ps | 98 ps | sign-off clocks | met |
| slew, capacitance and fanout | no miss | none | sign-off electrical | met |
| routing, no router violation | 0 | 0 violations, 2,149 mm of wire | sign-off routing | met |
| signal wiring on Metal1 to Metal5 | no signal wire above Metal5 | none | `make signal-layers` | met |
| decap | at least 8% of cell area, in every 100 um square | 10.2%, in all 199 tiles with room | `make gds` | met |
| spare cells | 2% of instances, within 150 um | 2.11% in 81 groups, farthest logic 144.9 um | `make gds` | met |
| static IR drop, 1.25 times the heavier load | under 2% per rail | sign-off 0.78% at the simulated load; our script at 1.25 times the BIST load (70.8 mW): 0.86% VDD, 0.69% VSS | sign-off ir, `make ir-loads` | met |
| power on the BIST workload | recorded | 74.9 mW at the typical corner | sign-off power | recorded |
| four-state simulation, no unknown control output after reset | none | none in 34,715 checks | `make four-state` | met |
| BIST on the final netlist | all eight macros pass | done, no fail, 3,500 core cycles | `make bist-sim` | met |
| scan shift through every chain on the final netlist | all eight chains | 8 chains, 5,742 flops, 888 shift cycles, every bit out intact | `make scan-sim` | met |
| gate-level runs of the bench, synthesized and final netlists | all pass | 20 of 20 items | sign-off gatesim | met |
| equivalence of RTL and netlists | proven | equiv 6 of 6 and rtl 7 of 7 items; 2 of 21,013 compare points (`u_packer.window_errors[1]` and `[2]`) rest on 20,000 random cycles, not a proof | sign-off equiv, rtl | met by the command, with that note |
| antenna | clean | clean | sign-off antenna | met |
| LVS | clean | clean, 23 of 23 items | sign-off lvs | met |
| DRC | clean | clean: the kit's deck and its density rules; the kit's pad and SRAM cells are read as black boxes, and 866 markers inside them where a bond pad meets its I/O cell are not counted | sign-off drc | met |
| density in every rule window | clean | no marker of the kit's density deck | `make density` | met |
| hand-off views read back | each view | GDS, LEF, Liberty (3 corners), netlists (3), SPEF (3), SDC (3) each read back | `make views-check` | met |

The signal-layer row is measured by scripts/check_signal_layers.py on the
final DEF, because sign-off's own item counts the die's ports, which are its
bond pads on TopMetal2, as signal wiring above Metal5.

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the
reference model and the self-checking bench with all ten runs passing at
the built depth, the RTL of every unit at full size, coverage and mutants,
constraints for the func, bist and shift modes with every crossing bounded,
the frozen core outline, the floorplan with the lane pin flops at their
pads and its check script, scan stitching of eight chains, clock trees,
routing, a post-route ECO in three sessions, fill cells, the GDS with pad
ring, bond pads, seal ring and drawn fill, the project's own checks on the
final layout, the hand-off views with their read-backs, and one clean
`make signoff` in which every sign-off check but the shift-mode hold item
passed.

Open:

- Shift-mode hold at one scan-in endpoint (above). The fix is a fourth ECO
  session (runs/eco.rst), committed after the build. The second clean build
  shows it met in the flow's own reports, and the whole sign-off of that
  build is still to run.
- Lane head depth 1 fails the burst run. A lane that relocks seven periods
  ahead while depth 1 still drains a backlog spreads the heads past half the
  tag range, and some hits leave 16 periods late without a count (run
  records Lane head depth and Surviving mutants and the bench). The design
  is built and signed off at depth 3, which passes every run.
- Two live lanes whose counts are 64 crossings apart hold the merge for as
  long as they stay so, and the queues fill (specification, Queue depth).
  The masked run shows it with exact drop counts. The merge is not changed.
- The shift mode leaves the lane pins without a minimum input delay, so the
  ECO puts 2.7 to 3.8 ns of delay cells in front of each lane pin flop
  (runs/lane_pins.rst). The functional input path keeps 8.7 ns of setup
  slack.
- Setup slack fell from +0.158 ns (old layout) to +0.060 ns on the path
  from a lane head entry through the merge's winner select to
  `u_merge.hit_channel`, which the refill horizon lengthened.
- Mutants: four of 30 survive in the all-modules draw, at the bar of 26
  (runs/mutants.rst gives each one and why).
- Equivalence of the RTL with the netlists rests on random cycles at a few
  compare points, which the command notes.

The runs/ folder has the table of runs and the record of each run that
decided something; runs/signoff.csv holds the recorded sign-off figures.

## Tools

The project needs the installed `signoff` command (its verdict is the
project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Building and testing

The test command, which CI runs on a clean checkout, is

    .ci/run

It calls `make ci`: the function checks of sign-off (lock, design, bench,
coverage, mutants), the flow from synthesis to global placement with its
constraint, macro and supply checks, `signoff run --early` on that placement
and the floorplan check script. `make head-depths` runs in `make signoff`
and not in CI, since its depth 1 burst run fails (a listed miss) and CI must
pass. CI took 9 to 11 minutes on clean clones of c9128ae and 87c5af4.

| target | result |
|---|---|
| `make model` | regenerates the bench cases in tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching, detailed placement |
| `make scan-sim` | shift simulation through every scan chain |
| `make gds` | clock tree, routing, post-route ECO, fill cells, GDS with seal ring and fill |
| `make views` | the hand-off views of the final layout in build/views: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, pinout |
| `make views-check` | reads each view back once with a tool that uses it |
| `make outline` | the core side that gives 56% utilization on the placed database |
| `make head-depths` | every bench run with the lane head at depths 1 to 4 (depth 1 fails the burst run, a listed miss) |
| `make merge-probe` | merge throughput by 100 word periods in the burst and errors runs at one depth (`PROBE_DEPTH`) |
| `make signoff` | the layout from a clean checkout, the project's own scripts (shift, BIST and four-state simulations, IR at both loads, density, signal layers, floorplan check on the final database, head depths), the hand-off views and the whole `signoff run` |
| `make ci` | the CI checks above |

Each stage saves a database in build/flow and restarts from the stage whose
inputs changed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/cases/ | testbench, reference model, generated cases |
| constraints/ | SDC by mode (func, bist, shift) and the flow's constraints |
| flow/, scripts/, mk/ | Yosys and OpenROAD stages, checks, make fragments |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run records and the table of runs |
