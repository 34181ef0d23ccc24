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

The picture is the layout of commit 71e5c52, whose RTL, constraints and
flow main leaves unchanged, built by one `make gds finish` from an empty
folder (2026-12-25 13:25 to 15:11 UTC): the pad ring, the eight macros in
their quadrants, the logic in the central cross and its wiring on Metal2 to
Metal5. runs/place.png shows its detailed placement.

**Release 2.0, in progress.** Release 2.0 gates the clocks of the register
groups that load rarely, with 266 clock gates (specification, Clock
gating), and main's RTL also carries two repairs. The merge takes every
head that lies behind the packer's schedule as late, however far it has
fallen, and pops such heads at one a cycle in turn, counted late, so that
no head leaves a tag turn late and later hits keep their groups (design
review R25, `make recovery`). A core soft reset or BIST entry lets the
`frame_clk` pulse in progress finish (R26). Every SRAM input that a cell
drives and every cell input on an SRAM output has an antenna diode beside
it, since the flow's antenna check reads each SRAM as its LEF abstract and
sees neither the gates nor the wire inside it (runs/antenna.rst). The
layout of 71e5c52 is not signed off. Its `signoff run` in both
configurations (on that build, 15:14 to 16:20 UTC) passes every timing,
layout and function check (setup +0.192 ns at the slow corner, hold +0.066
ns, DRC, LVS, antenna, IR, gate-level runs, equivalence, coverage and
mutants) with the floorplan fault open. It ended SIGNOFF OPEN in the BIST
configuration and SIGNOFF FAIL in the workload configuration, whose record
item failed because runs/signoff.csv held no core power figure for it.
`signoff run --record --only
bench,size,placement,routing,slack,power,exceptions,constrained` in each
configuration, with goals added in the workload configuration for its core
power (16:26 to 16:42 UTC), wrote the build's figures to runs/signoff.csv,
and the same items with record then passed in the workload configuration,
record 20 of 20. The whole run has not been repeated since. The floorplan
fault stays open because the floorplan check fails on 57.5% utilization
after placement repair against the planned 56% plus or minus 1 point
(signoff/pending, runs/utilization.rst). On the workload the core draws
24.387 mW (goal 36.290 mW) and BIST 53.092 mW (limit 75.081 mW). The own
checks ran on the same build and checkout, `make -k own-checks` beside
sign-off and the RTL runs before it: density, signal layers, the floorplan
check on the final database, four-state, BIST on the final netlist, IR
loads, head depths 48 of 48, recovery 24 of 24, gating faults 17 of 17,
the views and their read-backs, the load check, the clock report (core_clk
gated 2.471 to 3.201 ns and ungated 2.433 to 2.859 ns at the slow corner,
path skew 0.565 ns), the strict antenna check of the final GDS (no gate
over the kit's ratio of 200, SRAM gates included) and the scan shift
simulation through 8 chains and 6,108 flops all passed.

**Release 1.1.** Release 1.1 holds the ring field `watchdog_reload` to
the range that the specification supports, 26 to 190 cycles, where release
1.0 took any value (design review R8 and R15). It is a metal-only ECO on
release 1.0's layout, signed off with SIGNOFF PASS by its whole `signoff
run` and its `signoff run --release` at commit 5f7429f. The releases are
named by commit, and the repository holds no release tags.

| release | commit | layout | how to build it |
|---|---|---|---|
| 1.0 | 18abc40 | the flow's own layout of its rtl/ | `make release-1.0`: a worktree of 18abc40 in build/releases/1.0 and its own `make signoff` there |
| 1.1 | 5f7429f | release 1.0's layout with the ECO of its eco/ | `make release-1.1`: a worktree of 5f7429f in build/releases/1.1 and its own `make signoff` there |
| 2.0 | main, not released | the flow's own layout of rtl/ (build/flow) | `make signoff` |

`RELEASE_GOALS` narrows a release build, for example `make release-1.1
RELEASE_GOALS=place`, which built 1.1's base layout through detailed
placement in 7.9 minutes, with a placed DEF equal to that of a direct
build of 5f7429f. That is as far as the target itself has been run.
Release 1.1's final database for the power baseline was built by its own
make in the same worktree (runs/power_baseline.rst).

## Release 2.0

| target | limit | measured | run | state |
|---|---|---|---|---|
| core power on the full-rate workload | at most 36.290 mW, 80% of release 1.1's 45.363 mW (sign-off's workload configuration on 1.1's final database) | 24.387 mW (53.8% of 1.1's) on the layout of 71e5c52 | sign-off power in the workload configuration, runs/merge_recovery.rst | met on an unsigned layout |
| BIST power | at most 75.081 mW, release 1.1's | 53.092 mW on the layout of 71e5c52 | sign-off power | met on an unsigned layout |
| function of release 1.1 | every port and ring register as in 1.1, but for the repairs of design review R25 and R26 | sign-off's bench passes 12 of 12 runs on the locked cases, burst included; the repairs change the frames only after a stopped chip, a chip off its schedule, the two-lane hold of R9 (`make recovery`) or a core reset in mid-frame | bench, `make recovery` | met on RTL |
| merge recovery at lane head depths 3 and 1 | every hit sent after the drain allowance leaves in its own group, in merge order, within 8 crossings | 24 of 24 runs (eight episodes, three builds) on c344848's RTL; on 11f67a4, 10 of the 21 runs of the first seven episodes fail | `make recovery`, runs/merge_recovery.rst | met on RTL |
| bench runs at lane head depths 1 to 4 | all pass | 48 of 48 on the model's cases | `make head-depths` | met on RTL |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.8% lines, 97.7% branches; 27 of 30 and 16 of 20 on the locked cases (c344848's RTL, survivors as in runs/mutants.rst) | sign-off coverage, mutants, runs/mutants.rst | met |
| enable faults | each enable term removed fails a run | 17 of 17 faults caught in the own checks of 71e5c52's checkout; the refill horizon's `dying` term is caught by no run | `make gating-faults`, runs/gating.rst | open for one term |
| four-state, no unknown control output or gated clock after reset | none | none in 34,715 checks, 266 gated clocks, on c344848's RTL | `make four-state` | met on RTL |
| enables that wait for pop timed before freeze | no negative slack | exact enables +0.079 ns (head entries) and +0.435 ns (refill horizons) after a trial tree; the wider form ends at -0.478 ns on core_clk | runs/gating.rst | met at the trial tree |
| no cell that drives nothing | none in the final netlist | none on the final database of 71e5c52 (810 spares and fill, decap, tie and antenna cells apart) | `make check-loads` | met |
| scan shift and BIST on the final netlist | every chain, all eight macros | 8 chains, 6,108 flops, 888 shift cycles at 20 MHz, every bit out intact; BIST done with no fail in 3,500 core cycles, on the final netlist of 71e5c52 | `make scan-sim`, `make bist-sim` | met |
| setup and hold, every mode and corner | no negative slack | setup +0.192 ns (func and bist, slow, `g_head[3]` latest period to `u_merge.hit_channel[5]`), hold +0.066 ns (func, bist and shift, fast), on the layout of 71e5c52 (ba62104, without the SRAM diodes: +0.162 and +0.057 ns) | sign-off slack, runs/merge_recovery.rst | met on an unsigned layout |
| antenna on the GDS, the SRAMs' gates and wire included | no gate over the kit's metal ratio of 200 (sign-off's closing guide lets a ratio up to 220 stand) | no gate over 200 on the final GDS of 71e5c52; 1,090 diodes at 1,064 SRAM inputs and cell inputs on SRAM outputs, seven beyond reach: three SRAM inputs 31 to 46 um from their diode, four flop inputs 10.5 to 19.3 um; without its diode cells the same GDS fails on 93 gates, none inside an SRAM | `make antenna`, `make antenna-stripped`, sign-off antenna, runs/antenna.rst | met on an unsigned layout |
| every limit of release 1.1 | as in 1.1 | on 71e5c52 every sign-off check passes but the floorplan fault (the workload configuration's record passed in a run of its own after the whole run); every own check listed above passes; the floorplan check at placement fails at 57.5% against 56% plus or minus 1 (signoff/pending) | `signoff run`, own checks | open |

## Release 1.1 record

Figures come from the release build of 1.1 (runs/eco_1_1.rst,
runs/signoff.txt, runs/handoff.rst) unless the row names another run. It is
one `make signoff` in an empty build folder from a clean checkout of commit
5f7429f (2026-12-22, 02:37 to 07:34 UTC). Make alone built release 1.0's
layout, which equals the release 1.0 build cell for cell and wire for wire
(its eco/release_1_0.digest), then the ECO, the views and the project's own
scripts, and ran the whole `signoff run`. `signoff run --release` ran on the
same build beside it. The ECO's wiring and every recorded figure are those
of the first release build of 1.1, at c31cdb0. Rows about placement are
release 1.0's, since the ECO moves no cell.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at least 2.0 hits per crossing | 2.0 | bench, workload run | met |
| latency, last pin bit to slot | at most 8 crossings | 6.9 | bench, latency run | met |
| bench runs | all pass | 12 of 12, with reload_high and reload_low, which fail on release 1.0 and tell each reload bound from its neighbour by a `lane_dead` snapshot at the expiry cycle (runs/reload_bounds.rst) | sign-off bench | met |
| lane head depths 1 to 4 | every bench run passes at each depth | 48 of 48 (twelve runs at each depth) | `make head-depths`, in `make signoff` and CI | met |
| coverage | 90% lines and branches | 98.6% lines, 97.8% branches | sign-off coverage | met |
| mutants | 85% of all, 70% in control | 26 of 30 (87%), 18 of 20 in control (90%) | sign-off mutants | met |
| placed cells | about 31,000 | 33,928 at placement; 35,651 logic cells after the clock tree and repair, with 729 spares and 6,166 decap cells besides | release 1.0, `make place`, `make gds` | met |
| utilization at the frozen outline | 56% | 56.6% at placement (649,383 um2 of cells and 987,667 um2 of macros) | release 1.0, `make place` | met |
| core_clk slack after placement | -0.42 ns or better | +0.211 ns | release 1.0, `make place` | met |
| core and die area, frozen outline | at most 2,892,789 and 5,670,114 um2 | 2,892,789 and 5,670,113 um2 | sign-off goals | met |
| metal-only ECO | no cell added, removed or moved, no base layer changed | ports, placement, base layers, pins, pin order and outline as in release 1.0; 28 spare cells wired in, 49 nets routed again and 8 beside them moved by the router | sign-off frozen, runs/eco_1_1.rst | met |
| lane pin flops beside their pads | within 10 um of the row nearest the pad | 32 flops, farthest 7.6 um | floorplan check on the final database | met |
| setup, all modes and corners | no negative slack | +0.229 ns (func and bist, slow); the ECO's own paths keep +2.94 ns | sign-off slack | met |
| hold, all modes and corners | no negative slack | +0.082 ns (every mode, fast) | sign-off slack | met |
| registers on port paths near the clock mean | within 0.5 ns (core_clk) | 0.185 ns worst over the clocks and corners (0.181 ns on core_clk) | sign-off clocks | met |
| clock pin slew at the typical corner | at most 150 ps | 119 ps | sign-off clocks | met |
| slew, capacitance and fanout | no miss | none | sign-off electrical | met |
| routing, no router violation | 0 | 0 violations, 2,254 mm of wire | sign-off routing | met |
| signal wiring on Metal1 to Metal5 | no signal wire above Metal5 | none | `make signal-layers` | met |
| decap | at least 8% of cell area, in every 100 um square | 10.2%, in all 198 tiles with room | release 1.0, `make gds` | met |
| spare cells | 2% of instances, within 150 um | 2.04% in 81 groups, farthest logic 134.6 um; 28 used by the ECO, 701 left | release 1.0, `make gds`; runs/eco_1_1.rst | met |
| static IR drop, 1.25 times the heavier load | under 2% per rail | sign-off 0.73% VDD, 0.57% VSS at its simulated BIST load (at most 1.6% there); our script at 1.25 times the BIST load (70.8 mW): 0.86% VDD, 0.67% VSS | sign-off ir, `make ir-loads` | met |
| power on the BIST workload | recorded | 75.1 mW at the typical corner | sign-off power | recorded |
| four-state simulation, no unknown control output after reset | none | none in 34,715 checks | `make four-state` | met |
| BIST on the final netlist | all eight macros pass | done, no fail, 3,500 core cycles | `make bist-sim` | met |
| scan shift through every chain on the final netlist | all eight chains | 8 chains, 5,762 flops, 888 shift cycles, every bit out intact | `make scan-sim` | met |
| gate-level runs of the bench, synthesized and final netlists | all pass | 24 of 24 items (all twelve runs on both netlists) | sign-off gatesim | met |
| equivalence of RTL and netlists | proven | equiv 6 of 6 and rtl 7 of 7 items, with the 1.1 synthesized netlist as files.synth, compared with `scan_en` and `test_mode` at 0; 2 of 21,073 compare points (`u_packer.window_errors[1]` and `[2]`) rest on 20,000 random cycles, not a proof | sign-off equiv, rtl | met by the command, with that note |
| antenna | clean | clean by sign-off's item; the strict check of `make antenna`, with the SRAMs' gates and wire, has not been run on 1.1's GDS | sign-off antenna | met |
| LVS | clean | clean, 23 of 23 items; the kit's pad, SRAM and bond pad cells are black boxes | sign-off lvs | met |
| DRC | clean | clean: the kit's deck (591 rules) and its density rules, with the kit's extra rules in the `make signoff` run (863 rules) and without them in the release run; the kit's pad and SRAM cells are read as black boxes, and 866 markers inside them are not counted, all of the kit's recommended rule Pad.fR (minimum recommended metal exit length of 7.0 um from a pad, on Metal2 to TopMetal2) where a bond pad meets its I/O cell | sign-off drc | met |
| density in every rule window | clean | no marker of the kit's density deck; per layer in runs/handoff.rst | `make density`, `make density-report` | met |
| hand-off views read back | each view | GDS, LEF, Liberty (3 corners), netlists (3), SPEF (3), SDC (3) each read back | `make views-check` | met |

The signal-layer row is measured by scripts/check_signal_layers.py on the
final DEF, because sign-off's own item counts the die's ports, which are its
bond pads on TopMetal2, as signal wiring above Metal5.

## Hand-off

`make views` writes the hand-off views of main's layout into build/views,
and `make views-check` reads each view back once; both ran on 71e5c52's
build, and release 2.0 has no released views yet. Release 1.1's come from
its own `make views` in its release worktree (build/releases/1.1/build/eco/views).
doc/integration.rst gives the die, pads, clocks, sequences and loads that
packaging, test and the board need, and what each release changed for
them.

| view | file in build/views |
|---|---|
| GDS with seal ring and fill, the one sign-off judged | baryte_chip.gds |
| LEF abstract: die size, bond pads as pins on TopMetal2, obstructions | baryte_chip.lef |
| Liberty timing model in the func mode, one session a corner | baryte_chip_func_slow.lib, _typ.lib, _fast.lib |
| final netlist without and with supply connections, synthesized netlist | baryte_chip.v, baryte_chip_power.v, baryte_chip_synth.v |
| SPEF for the max, nominal and min RC | baryte_chip_max.spef, _nom.spef, _min.spef |
| SDC of each mode as sign-off used it | baryte_chip_func.sdc, _bist.sdc, _shift.sdc |
| pinout (pad, signal, direction, side, order, cell, bond pad centre) | baryte_chip_pinout.csv, committed as doc/pinout.csv |

runs/handoff.rst keeps the scan shift and BIST simulations of the final
netlist, the IR drop per rail at 1.25 times both workloads, the power by
group and the density per layer of the release 1.0 build, and
runs/eco_1_1.rst gives release 1.1's. runs/power.rst splits release
1.1's power at the typical corner by unit and register group on both IR
loads and estimates what clock gating on the enables already in the RTL
would save. None of the GDS, netlists, SPEF or databases is committed.

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the
reference model and the self-checking bench with all twelve runs passing at
lane head depths 1 to 4, the RTL of every unit at full size, coverage and
mutants, constraints for the func, bist and shift modes with every crossing
bounded, the frozen core outline, the floorplan with the lane pin flops at
their pads and its check script, scan stitching of eight chains, clock
trees, routing, a post-route ECO in seven sessions, antenna diodes at every
SRAM input and every cell on an SRAM output with a strict antenna check of
the GDS that counts the SRAMs' gates, fill cells, the GDS with
pad ring, bond pads, seal ring and drawn fill, the project's own checks on
the final layout, the hand-off views with their read-backs, release 1.0's
layout rebuilt by make from an empty folder and equal to the released one,
and release 1.1: the reload bound as a metal-only ECO on spare cells, with
its whole `signoff run` from one `make signoff` in an empty folder and its
`signoff run --release`, both SIGNOFF PASS, bench runs that tell each bound
from its neighbour, and the power breakdown of its layout.

Open for release 2.0 (figures from the layout of 71e5c52 unless a commit is named):

- Utilization after placement repair is 57.5% (674,788 um2 of cells) in
  the frozen outline, over the planned 56% plus or minus 1 point, since the
  late-head merge added 2,376 synthesized cells, its aged flags and drain
  order 1,188 more, and the SRAM pins' 1,034 diodes go in before placement
  repair (57.25% on ba62104 without them). At global placement it is
  56.96%, within the plan. Sharing
  the SRAMs' tie cells and removing ABC's buffers before placement took it
  from 57.7% on c344848. Five trials, three of them not taken (area
  mapping, least fanout trees by hand), reached 57.21% at best, and that one
  lost setup (runs/utilization.rst). The floorplan check and sign-off's
  fault run of it fail on that, so `signoff run --release` has not been
  run. CI's floorplan step, at global placement, passes.
- The flow's sessions read the worst setup path about 0.18 ns worse than
  sign-off on the same wires (final report -0.136 ns where sign-off read
  +0.042 ns on c344848), and hold 0.024 ns worse. The flow times with the
  kit's standard-cell Liberty and sign-off with the older copy in the flow
  platform. With that copy, our own session reads sign-off's figures
  exactly (runs/liberty.rst). The flow keeps the kit's views and closes
  with that margin.
- In trial runs kept outside the tree, a marker lane relocked ten or eleven
  periods ahead (80 or 88 crossings, past half the tag range) put one hit
  out of merge order inside its group during the fault in 3 of 20 seeds.
  The cause was not traced, and no committed run makes that fault.
- The recovery runs' balance of hits taken against hits left and counted
  checks only an upper bound once `late_hits` saturates at 255, as it does
  in case_full and case_crowd, and the order check leaves out case_b's
  groups from the first word off its chip's schedule to the checked window,
  a range taken from the stimulus. Hits sent in the last two periods before
  the readout are not checked.
- The errors run no longer catches the head entry's wide enable with the
  push alone (each repeated hit is counted late or excess in place of the
  lost one). Burst and horizons catch it, and `make gating-faults` names
  them (runs/gating.rst).
- The refill horizon's `dying` enable term is caught by no bench run
  (runs/gating.rst).
- The head entry enables kept +0.079 ns after a trial tree, on placement
  parasitics.
- Three SRAM inputs and four flop inputs on SRAM outputs have no diode
  within the flow's reach (30 um for an SRAM pin, 10 um for a cell) after
  detailed routing; their nearest diodes lie 31 to 46 um and 10.5 to
  19.3 um away. The SRAM inputs' diodes stand on the nearest free site that
  the flow found, beyond reach; the flop inputs had a diode within reach
  after placement, and legalization put each later one beyond it. Each ECO
  session adds one more diode for each of the seven, again beyond reach. Diodes
  that a new buffer cut off from every pin stay on the buffer's input net
  (runs/antenna.rst). The strict check passes the final GDS with them.
- RTL freeze for 2.0 is not declared.

Open, carried from release 1.1:

- Two live lanes whose counts are 64 crossings apart hold the merge for as
  long as they stay so, and the queues fill (design review R9,
  specification, Queue depth). The masked run shows it with exact drop
  counts. The merge is not changed.
- A reload lowered during a stall moves the breaker's start at once, while
  the stopped lane keeps its old count (design review R23), and at a reload
  of 190 a head more than 5 periods ahead ranks first (R22). Both need a
  lane running seven periods ahead, a front-end fault. The RTL is not
  changed, and no bench run lowers the reload during a stall.
- The ECO's antenna step (a spare's input added on a wire that breaks a
  rule) has not run on a real violation, since the release build's patch
  routed clean.
- The specification's shift-mode port budget lets the lane pins change 0 ns
  after the clock edge, so the ECO puts 2.7 to 3.8 ns of delay cells in
  front of each lane pin flop, which the functional lane_d path also passes
  (runs/lane_pins.rst, figures of the first clean build). It keeps over
  8 ns of setup slack.
- The bench tells each reload bound from its neighbour only in the
  `lane_dead` bits of a snapshot, not in the frames. Its crossing clock
  never moves the word events to 23 or 25 cycles apart, so the cycle of
  margin between 25 and 26 for a live lane is not exercised
  (runs/reload_bounds.rst, Not covered).
- Mutants: four of 30 survive in the all-modules draw, at the bar of 26,
  and two of 20 in control (12, 25, 26, 28, 94 and 108 of release 1.1's
  draw; runs/mutants.rst gives each one and why).
- Equivalence of the RTL with the netlists rests on random cycles at two
  compare points, which the command notes, and is judged with scan and test
  mode off.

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
coverage, mutants), the merge recovery runs (`make recovery`), every bench
run at lane head depths 1 to 4 (`make head-depths`), the strict antenna
check on its probe (`make antenna-probe`), the flow from synthesis to
global placement with its constraint, macro and supply checks, `signoff
run --early` on that placement and the floorplan check script, which passes
a utilization miss only while signoff/pending lists it. `make
gating-faults` (about 12 minutes) is left to `make signoff`. .ci/run took
1,028 s with an empty HOME on a clean clone of 6016ead.

| target | result |
|---|---|
| `make model` | the bench cases from the reference model into build/model/cases, the project's reload cases copied into tests/cases, and a comparison with the thirty locked case files |
| `make recovery` | eight own runs, each at lane head depth 3 and at depth 1 with both enable forms, in which held heads behind a stopped chip (at half, 90% and full traffic), a lane running ahead and the two-lane hold of review R9, long and short, leave a backlog; once the fault has drained every hit sent must leave in its own group, in merge order and within 8 crossings |
| `make place` | synthesis, floorplan, power grid, global placement with the clock gates' estimated lead, gates moved to their flops, scan stitching, detailed placement, and every gate's enable slack |
| `make scan-sim` | shift simulation through every scan chain |
| `make gds` | clock tree built through the gates and balanced, routing, post-route ECO, fill cells, GDS with seal ring and fill |
| `make clock-report` | insertion delay of gated and ungated flops per clock at the slow and fast corners, and the largest gated to ungated skew on one path |
| `make check-loads` | fails on any cell but a spare whose outputs drive nothing |
| `make antenna` | the strict antenna check of the final GDS, SRAM gates and wire included (runs/antenna.rst): fails on a gate whose metal ratio exceeds 220 or on any other marker, and lists every gate over the kit's 200 |
| `make antenna-probe` | the strict antenna check on a drawn probe, which must fail a bare 300 um wire on an inverter and on an SRAM input and pass the same wires with a diode |
| `make antenna-stripped` | the strict antenna check on a copy of the final GDS without its diode cells, which must fail; not part of `make signoff` |
| `make views` | the hand-off views of the final layout in build/views: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, pinout |
| `make views-check` | reads each view back once with a tool that uses it |
| `make density-report` | each layer's global density and its lowest and highest rule window on the final GDS |
| `make outline` | the core side that gives 56% utilization on the placed database |
| `make head-depths` | every bench run with the lane head at depths 1 to 4, on the model's cases |
| `make gating-faults` | each deliberate fault of tests/gating in a copy of the RTL, which the runs it names must catch |
| `make ir-loads` | static IR drop at 1.25 times the workload and BIST loads, their power on the hand-off nominal SPEF |
| `make power-breakdown` | power by unit and register group on both IR loads at the typical corner, load cycles from the activity files and a clock gating estimate (runs/power.rst); reads the final database, the nominal SPEF view and the activity files of `make ir-loads` as they stand, and is not part of `make signoff` |
| `make merge-probe` | merge throughput by 100 word periods in the burst and errors runs at one depth (`PROBE_DEPTH`) |
| `make release-1.0`, `make release-1.1` | an earlier release from its release commit, in a worktree under build/releases, by its own `make signoff` or `RELEASE_GOALS` |
| `make signoff` | the layout from a clean checkout, the project's own scripts (shift, BIST and four-state simulations, IR at both loads, density and its report, signal layers, floorplan check on the final database, head depths, gating faults, unloaded cells, clock report, strict antenna check), the hand-off views and the whole `signoff run` of both configurations, signoff/baryte_chip.toml (BIST power) and signoff/baryte_chip_workload.toml (workload power), side by side |
| `make ci` | the CI checks above |

Each stage saves a database in build/flow and restarts from the stage whose
inputs changed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog of main (release 1.1 with clock gating and the repairs of R25 and R26), one module per file |
| tb/, model/, tests/cases/, tests/gating/ | testbench and own simulations, reference model, generated cases, enable faults |
| constraints/ | SDC by mode (func, bist, shift) and the flow's constraints |
| flow/, scripts/, mk/ | Yosys and OpenROAD stages, checks, make fragments |
| signoff/ | the two sign-off configurations and what they share, locked limits and the pending list |
| eco/ | release 1.1's metal-only ECO on release 1.0's layout: its scripts, RTL and bench patches and sign-off configuration. Main's layout does not use them, and neither the build nor CI reads them. They run at commit 5f7429f (`make release-1.1`) |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run records and the table of runs |
