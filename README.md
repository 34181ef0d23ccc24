# Baryte-Concentrator

Baryte is the strip-address concentrator of a muon trigger front end. Sixteen
front-end chips of 64 strips each report their first strip to fire on two pins
per chip at the 40.08 MHz crossing rate. Baryte aligns the 32 lane pins, drops
noisy strips by their rate, merges the sixteen streams in time order and sends
at most two strip addresses per crossing on a 13-bit double data rate frame
with a forwarded clock, at a fixed latency. It is one die in IHP SG13G2 with
72 pads, eight two-port SRAMs and about 31,000 placed standard cells, clocked
at 120.24 MHz.

![placed die](runs/place.png)

The picture is the detailed placement of the frozen outline (commit
6693837): the pad ring, the eight macros in their quadrants and the
logic in the central cross.

**The design is not signed off.** The whole sign-off run and the open items
are listed below.

## Targets and results

Figures come from the runs named in the last column, on commit 6693837
unless the row says otherwise. Timing before routing uses placement
parasitics and ideal clocks.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at least 2.0 hits per crossing | 2.0 | bench, workload run | met |
| latency, last pin bit to slot | at most 8 crossings | 6.9 | bench, latency run | met |
| bench runs | all pass | 9 of 9 | `signoff run --only bench` | met |
| coverage | 90% lines and branches | 98.2% lines, 97.3% branches | `signoff run --only coverage` | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run --only mutants` | met |
| placed cells | about 31,000 | 30,950 | `make place`, runs/head_depth.rst | met |
| utilization at the frozen outline | 56% | 55.7% | `make outline` | met |
| core_clk slack after placement | -0.42 ns or better | -0.70 ns (func and bist) | `make place` | open |
| setup, hold, all modes and corners after routing | no negative slack | setup -1.68 ns (func, bist, slow), hold -1.90 ns (shift, scan-in ports), all else met | whole sign-off run | open |
| port registers' clock arrival near the mean | within 0.5 ns | 0.97 ns at the falling-edge frame launch registers | sign-off clocks | open |
| slew and capacitance after routing | no miss | 51 slew, 33 capacitance misses at the slow corner | sign-off electrical | open |
| routing on Metal1 to Metal5, no overflow, no router violation | 0 | 0 overflow, 0 violations, 2,058 mm of wire, nothing above Metal5 | `make gds`, `make signal-layers` | met |
| decap | at least 8% of cell area, in every 100 um square | 10.2%, in all 196 tiles with room | `make gds` | met |
| spare cells | 2% of instances, within 150 um | 2.25% in 81 groups, farthest logic 136 um | `make gds` | met |
| static IR drop, 1.25 times the heavier load | under 2% per rail | BIST (heavier): 0.85% VDD, 0.67% VSS; full rate: 0.64%, 0.52% | `make ir-loads` | met by our script; sign-off ir open |
| four-state simulation, no unknown control output after reset | none | none in 34,715 checks | `make four-state` | met |
| BIST on the final netlist | all eight macros pass | done, no fail | `make bist-sim` | met |
| antenna | clean | clean | sign-off antenna | met |
| LVS | clean | clean, 23 of 23 items | sign-off lvs, first whole run | met |
| DRC | clean | only fill rules fail on the first GDS: poly fill end cap (13,399), metal2/metal3 fill off grid (12,088, 7,374), top-metal fill near pads (212), three Metal4/Metal5 windows | sign-off drc, first whole run | open |
| density in every rule window | clean | first fill: Metal2 30.9% (min 35%); new fill on a copy: no marker, Metal2 36.3% | `make density`, runs/fill.rst | open until the new fill is in a whole run |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the
reference model and the self-checking bench with all nine runs passing, the
RTL of every unit at full size, coverage and mutants, constraints for the
func, bist and shift modes with every crossing bounded, the early sign-off run
on the placed database, the floorplan with its check script, scan stitching
of eight chains with a shift simulation, and RTL freeze with the core outline
of 1,701 um (specification, RTL freeze).

Open: every item of signoff/pending, each with its figure. The first whole
`signoff run` on the routed, filled and sealed GDS (build of 6693837) failed
setup by 1.68 ns, shift-mode hold by 1.90 ns, slew and capacitance on some
routed nets, the port skew of the falling-edge frame registers, and could not
read the routed netlist, where a net shared a cell's name. The synthesized
netlist loses hits from random starts in the gate-level runs. The naming is
fixed, and a post-route repair stage (flow/eco.tcl) took a copy of that
routed database to +0.013 ns of func setup and -0.16 ns of shift hold. The
layout has been routed again with the fixed names (22:05); the ECO stage, the
new fill and a second whole run on it are the next work. LVS of the first routed GDS is clean. The sign-off item for signals above Metal5 is a fault of the
command for a padded die (the bond pads are the ports); a script of our own
(`make signal-layers`) stands in for it. The runs/ folder has the table of runs and the record of
each run that decided something.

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
and the floorplan check script. It takes about 14 minutes.

| target | result |
|---|---|
| `make model` | regenerates the bench cases in tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching, detailed placement |
| `make scan-sim` | shift simulation through every scan chain |
| `make gds` | clock tree, routing, fill cells, GDS with seal ring and fill |
| `make outline` | the core side that gives 56% utilization on the placed database |
| `make signoff` | the layout from a clean checkout, the project's own scripts (shift, BIST and four-state simulations, IR at both loads, density, signal layers) and the whole `signoff run` |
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
