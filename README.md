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

The picture is the routed layout of the last whole sign-off run (layout
scripts of commit c9128ae): the pad ring, the eight macros in their
quadrants, the logic in the central cross and its wiring on Metal2 to
Metal5. runs/place.png shows the detailed placement of the frozen outline.

**The design is not signed off.** The last whole `signoff run` ended
SIGNOFF OPEN: 28 checks passed, with one open item: the sign-off command
counts the bond pads, which are the die's ports on TopMetal2, as signal wiring above
Metal5 (a fault of the command for a padded die, see below).

## Targets and results

Figures come from the third whole sign-off run (runs/signoff.txt), on the
layout built with the scripts of commit c9128ae, unless the row names another
run. Its last two ECO sessions ran with the make rule's commands in a
separate folder and were copied into build/flow, where `make gds` then found
nothing to rebuild (runs/eco.rst). Timing before routing uses placement
parasitics and ideal clocks.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at least 2.0 hits per crossing | 2.0 | bench, workload run | met |
| latency, last pin bit to slot | at most 8 crossings | 6.9 | bench, latency run | met |
| bench runs | all pass | 9 of 9 | sign-off bench | met |
| coverage | 90% lines and branches | 98.2% lines, 97.3% branches | sign-off coverage | met |
| mutants | 85% of all, 70% in control | 27 of 30 (90%), 17 of 20 in control (85%) | sign-off mutants | met |
| placed cells | about 31,000 | 30,950 at placement (commit 6693837); 33,940 after the clock tree, repair, decap and spares | `make place`; sign-off placement | met |
| utilization at the frozen outline | 56% | 55.7% at placement | `make outline` | met |
| core_clk slack after placement | -0.42 ns or better | -0.70 ns (func and bist) | `make place`, runs/runs.rst | open |
| setup and hold, all modes and corners | no negative slack | setup +0.158 ns, hold +0.021 ns (worst over func, bist and shift at all three corners) | sign-off slack | met |
| registers on port paths near the clock mean | within 0.5 ns (core_clk) | 0.158 ns worst over the clocks and corners | sign-off clocks | met |
| clock pin slew at the typical corner | at most 150 ps | 79 ps | sign-off clocks | met |
| slew, capacitance and fanout | no miss | none | sign-off electrical | met |
| routing on Metal1 to Metal5, no router violation | 0 | 0 violations, 2,063 mm of wire, no signal wire above Metal5 | sign-off routing (5 of 6 items), `make signal-layers` | met by our script; sign-off's top_layer item open (tool) |
| decap | at least 8% of cell area, in every 100 um square | 10.2%, in all 196 tiles with room | `make gds` | met |
| spare cells | 2% of instances, within 150 um | 2.24% in 81 groups, farthest logic 139.6 um | `make gds` | met |
| static IR drop, 1.25 times the heavier load | under 2% per rail | sign-off (1.6% at the simulated load): 0.72% VDD, 0.58% VSS; our script at 1.25 times the BIST load: 0.85% VDD, 0.67% VSS (69.8 mW) | sign-off ir, `make ir-loads` | met |
| power on the BIST workload | recorded | 73.8 mW at the typical corner | sign-off power | recorded |
| four-state simulation, no unknown control output after reset | none | none in 34,715 checks | `make four-state` | met |
| BIST on the final netlist | all eight macros pass | done, no fail | `make bist-sim` | met |
| scan shift through every chain on the final netlist | all eight chains | 8 chains, 5,646 flops, 888 shift cycles, every bit out intact | `make scan-sim SCAN_DB=build/flow/final.odb` | met |
| gate-level runs of the bench, synthesized and final netlists | all pass | 18 of 18 items | sign-off gatesim | met |
| equivalence of RTL and netlists | proven | equiv 6 of 6 and rtl 7 of 7 items; 2 of 20,725 compare points rest on random cycles, not a proof | sign-off equiv, rtl | met by the command, with that note |
| antenna | clean | clean | sign-off antenna | met |
| LVS | clean | clean, 23 of 23 items | sign-off lvs | met |
| DRC | clean | clean: 863 rules of the kit's deck and its density rules; the kit's pad and SRAM cells are read as black boxes | sign-off drc | met |
| density in every rule window | clean | no marker; Metal2 36.2% (min 35%), Metal4 54.8% (max 60%) | `make density` | met |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the
reference model and the self-checking bench with all nine runs passing, the
RTL of every unit at full size, coverage and mutants, constraints for the
func, bist and shift modes with every crossing bounded, RTL freeze with the
core outline of 1,701 um (specification, RTL freeze), the floorplan with its
check script, scan stitching of eight chains, clock trees with an early
SRAM branch and a branch for the falling-edge frame registers, routing, a
post-route ECO stage in three sessions (limits and setup, scan-in hold,
limits again after routing), fill cells, the GDS with pad ring, bond pads,
seal ring and drawn fill, and a whole `signoff run` on that GDS in which
every check but one item passed (runs/signoff.txt).

Open:

- The sign-off item for signal wiring above Metal5 counts the bond pads,
  which are the padded die's ports on TopMetal2. The router used Metal1 to
  Metal5 only, and `make signal-layers` (scripts/check_signal_layers.py)
  stands in; the row in signoff/pending starts with 'tool:'.
- The placement target for core_clk (-0.42 ns with ideal clocks) is missed
  at the frozen outline (-0.70 ns); the clock tree stage repairs those paths
  and sign-off timing is met. The cause is in runs/runs.rst.
- In the review table (doc/design_review.rst), a drop at a full queue has no
  bench run, since it cannot be reached from the pins.
- `make head-depths` runs the nine bench runs with the lane head at depths
  1, 2 and 4 (the design is built at 3). Depths 2 and 4 pass all nine;
  depth 1 fails the burst and errors runs (lost and misplaced hits), a
  listed miss whose cause has not been traced (runs/head_depth.rst). The
  target therefore fails.
- The lane sampling flops are not placed beside their pads, as the plan
  intends (specification, Floorplan).
- Equivalence of the RTL with the netlists is not a full proof at two of
  20,725 compare points (`u_core.u_packer.window_errors[1]` and `[2]`),
  which the sign-off command settles by 20,000 random cycles; it passes the
  check with that note.
- The crossing check takes lane_d[0] to lane_d[7] as asynchronous because
  of the bound on their scan-in paths; their entry in the sign-off
  configuration (scheme other) is taken on its reason and is not verified by
  the command.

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
and the floorplan check script. It took 9 to 11 minutes on clean clones of c9128ae and 87c5af4.

| target | result |
|---|---|
| `make model` | regenerates the bench cases in tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching, detailed placement |
| `make scan-sim` | shift simulation through every scan chain |
| `make gds` | clock tree, routing, post-route ECO, fill cells, GDS with seal ring and fill |
| `make views` | the hand-off views of the final layout in build/views: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, pinout |
| `make views-check` | reads each view back once with a tool that uses it |
| `make outline` | the core side that gives 56% utilization on the placed database |
| `make head-depths` | the nine bench runs with the lane head at depths 1, 2 and 4 (depth 1 fails two runs, a listed miss) |
| `make signoff` | the layout from a clean checkout, the project's own scripts (shift, BIST and four-state simulations, IR at both loads, density, signal layers), the hand-off views and the whole `signoff run` |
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
