Watchdog reload bounds
======================

Release 1.1 holds the core copy of the ring field ``watchdog_reload`` to 26
to 190 cycles. A written value under 26 (0 too) takes effect as 26, one over
190 as 190, and the bound applies wherever the core copy takes the ring's
value, at each load's update and in every cycle of a core reset. The chain
keeps the written bits, so a read returns what was written. The lane
watchdogs and the merge breaker's start period see only the bounded value.
Design review rows R8 (reloads under 26) and R15 (reloads over 190) had no
bench run so far.

Model and cases
---------------

The model's ``Config.reload_cycles()`` gives the bounded value, and the stall,
exact-backlog and ``lane_dead`` rules use it in place of the written field.
``pack()`` is unchanged, so the bench still expects the written value at
every readout. A new unit test checks 0, 25, 26, 27, 189, 190, 191 and 255.

Three older unit tests write 255 and now follow the bounded stall and the
moved backlog episode below (the unordered groups end at 326, and the lone
backlog is late in groups 14 to 18 periods after the write).

Three existing runs write reloads above 190, so ``make model`` changed them:

* errors: the spread episode writes 255. Its stall is now taken as 190
  cycles, so the nine empty groups 2697 to 2705 are no longer marked as free
  in order.
* horizons: the relock episode writes 230. At 190 the lane dies during its
  relock, which needs eight words (about 192 cycles), so 22 groups around
  2137 to 2161 and 2347 to 2352 are now expected unordered and optional.
* burst: its lone-backlog episodes write 255. At 190 the hits of the old
  episode (periods start + 7 to start + 11) were no longer all late, the model
  fell back to optional hits, and the first sign-off of this change lost
  mutant 29 (``!event_difference[3]`` stuck at 1 in the merge). The episode
  now sends its five hits in periods start + 5 to start + 9, which are late
  and within 63 crossings of the horizons at 190 cycles. Lane 12's boundary
  hit tagged 8 x 6 is again the oldest hit of its lane, and burst catches
  mutant 29 with ``group 2214 slot 0 holds lane 12 channel 21, not expected
  there``. Its expected late count fell from 14 to 12.

The model also reads a stopped lane's ``lane_dead`` exactly when a snapshot
falls within eight cycles of its expiry (``Model.dead_at_expiry()``). In the
bench the crossing clock's edge lies 0.3 core cycles after a ``core_clk``
edge, so the synchronizer's outcome is known. The watchdog of a lane whose
word completes at crossing ``c`` takes the reload R in core cycle ``3c + 9``
(E+6), and the lane is dead from cycle ``3c + 10 + R``. A load placed at
crossing time ``t`` takes its snapshot in cycle ``3t + 1.5``, the cycle that
starts at the second ``core_clk`` rising edge after the load edge, which the
bench places on a ``core_clk`` falling edge. The rule stands aside for a
load placed ``PLACE_NOW``, near a core reset, near a change of the reload,
for a lane with a delay, and while the crossing clock is not at a fixed
phase inside the core cycle. Two unit tests read a lane at 27 and 28 cycles
(live and dead at the default reload) and check that the wandering or a
phase beyond one core cycle leaves the bit open. Generated without it, the
two reload cases differ only in the four expectations of the expiry
snapshots below, which then read 0 to 1 and are left out, and their checks
stop the generator. The other ten cases, workload and bist included, are the
same byte for byte.

New runs
--------

``reload_high`` (``+test=reload_high``) runs full-rate traffic and writes 255,
191 and 190 over the ring, each with a read whose first load carries the new
value. A lane backs up alone behind a stopped lane while the other lanes
send markers, lanes 13 and 5 (behind 2 and 3) at 255, lane 14 (behind 9) at
191 and lane 12 (behind 5) at 190. At 190 cycles each backlog is late and
counted, and a balance between the snapshots checks that every lost hit has
a count. Then a load sets the core soft reset and writes 255 together, so
the update reaches the core as it enters the reset, and the release keeps
255. Lane 0 backs up behind lane 15 after the release, and the last read
writes 150.

``reload_low`` (``+test=reload_low``) writes 0, 25 and 26 in full-rate
traffic. Lanes 6 and 11 stop for 20 periods at each value, and the crossing
clock wanders at 25 and 26. A load then sets the core soft reset and writes
0, and the release keeps 0. ``rst_n`` follows in mid-traffic, and 5 is
written in the first ring cycles after it. The last read writes 60. Every
readout checks the counters, ``lane_dead`` included, against the model. The
last read has no balance, because the lanes relock after ``rst_n`` at a time
the model does not know.

Together the reloads go from in range to out of range and back in both
runs, and traffic runs through every reset release.

Expiry snapshots
----------------

Each run also has two loads placed to the core cycle, so that their
snapshots read a stopped lane in the cycle on one side of its watchdog
expiry. The load is a write whose residue sets the snapshot 24 (L - w) + 8 +
residue cycles after the watchdog took the reload from the lane's fourth bad
word in period w, for a load placed after period L. The next read's first
readout holds that snapshot, and the model expects the bit exactly.

.. list-table::
   :header-rows: 1

   * - run
     - written before, taken
     - snapshot after the last event
     - lane, reads
     - tells apart
   * - reload_high
     - 255, 190
     - 191 cycles, load writing 191 after period 943
     - 10, dead
     - bound 191 (live)
   * - reload_high
     - 191, 190
     - 190 cycles, load writing 190 after period 1858
     - 4, live
     - bounds 189 and lower (dead)
   * - reload_low
     - 0, 26
     - 27 cycles, load writing 25 after period 943
     - 9, dead
     - bound 27 (live)
   * - reload_low
     - 5, 26
     - 26 cycles, load of 5 after period 3387
     - 14, live
     - bounds 25 and lower (dead)

The high lanes back up lanes 7 and 11 behind them with the other lanes on
markers, as in the other backlogs, and their late hits are checked too. The
low lanes stop in full-rate traffic. With the front end in step, a stopped
lane at 26 or 27 holds no hit, because the hits of its last period reach
their heads with the next events, about 32 cycles after its last one, so at
the lower bound only ``lane_dead`` shows the cycle. The two writes add 460
word periods to reload_high (3,696 in all) and 300 to reload_low (4,080),
which reuses the idle time after ``rst_n``.

Results
-------

On the 1.0 RTL (without the reload bound) both runs fail, and so does burst
with its new episodes. The first failing lines::

    reload_high  ERROR at 63048.111 ns: group 312 lost mandatory hit lane 13 channel 25
                 BENCH FAIL reload_high: 4321 errors
    reload_low   ERROR at 52269.668 ns: group 258 lost mandatory hit lane 3 channel 51
                 ERROR at 52269.668 ns: group 258 slot 1 holds lane 1 channel 57, not expected there
                 BENCH FAIL reload_low: 5309 errors
    burst        ERROR at 409555.100 ns: group 2048 lost mandatory hit lane 5 channel 28
                 BENCH FAIL burst: 447 errors

In reload_high this is R15. Lane 13's backlog of groups 302 to 306, which the
model has late and counted, falls more than 63 crossings behind the horizons
at 255 cycles and leaves in groups 318 to 322, 16 groups late, uncounted.
The lane's later hits wait behind it. In reload_low the lanes never live at
0, and the merge passes hits out of order from the first group after the
write. The expiry snapshots fail on the 1.0 RTL as well (lane 10 reads live
at 255 in reload_high, and lane 14 dead at 5 in reload_low).

Bound variants
--------------

Each variant is the 1.1 RTL with one localparam of ``baryte_reload_bound``
changed, built in a copy outside the repository and run in Verilator at
depth 3 against the cases of the release (the first six are the variants
that passed both runs before the expiry snapshots, the last three are the
other neighbours of the two bounds).

.. list-table::
   :header-rows: 1

   * - RTL
     - reload_high
     - reload_low
     - burst
     - other nine runs
   * - 1.1, bounds 26 and 190
     - passes
     - passes
     - passes
     - pass
   * - 1.0, no bound
     - fails, 4,321 errors
     - fails, 5,309 errors
     - fails, 447 errors
     - pass
   * - upper bound 191
     - fails, 1 error
     - passes
     - passes
     - pass
   * - upper bound 182
     - fails, 1 error
     - passes
     - passes
     - pass
   * - upper bound 174
     - fails, 1 error
     - passes
     - fails, 3 errors
     - pass
   * - lower bound 24
     - passes
     - fails, 1 error
     - passes
     - pass
   * - lower bound 18
     - passes
     - fails, 1 error
     - passes
     - pass
   * - lower bound 10
     - passes
     - fails, 1 error
     - passes
     - pass
   * - upper bound 189
     - fails, 1 error
     - passes
     - passes
     - pass
   * - lower bound 25
     - passes
     - fails, 1 error
     - passes
     - pass
   * - lower bound 27
     - passes
     - fails, 1 error
     - passes
     - pass

The failing lines (bit 304 + l is ``lane_dead`` of lane l)::

    bound 191          reload_high  ERROR at 324914.280 ns: readout  after first load bit 314 width 1 reads 0, expected 1 to 1
    bounds 189 to 174  reload_high  ERROR at 507549.012 ns: readout  after first load bit 308 width 1 reads 1, expected 0 to 0
    bounds 25 to 10    reload_low   ERROR at 812738.636 ns: readout  after first load bit 318 width 1 reads 1, expected 0 to 0
    bound 27           reload_low   ERROR at 324914.280 ns: readout  after first load bit 313 width 1 reads 0, expected 1 to 1
    bound 174          burst        ERROR at 442888.433 ns: group 2215 slot 14 holds lane 12 channel 58, not expected there

So every neighbour of both bounds fails a run by exactly one bit, and the
upper bound 174 also moves burst's boundary hit.

Checks on the 1.1 RTL
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - model unit tests (patched model)
     - 25 pass, two of them new for the expiry rule
   * - ``make head-depths``, 12 runs at depths 1 to 4
     - 48 of 48 pass
   * - sign-off bench, coverage, mutants (release 1.1)
     - PARTIAL, every check run passes, bench 39 s with the build
   * - run time of the 12 runs (sign-off's ``rtl_simulation_s``)
     - 18.1 s, with reload_high at 3.9 s and reload_low at 2.9 s of wall
       time on a loaded machine
   * - line and branch coverage
     - 98.6% (816 of 828), 97.8% (309 of 316)
   * - mutants, all and control
     - 26 of 30, 18 of 20
   * - sign-off lock, design, bench (release 1.0, its own cases)
     - PARTIAL, every check run passes
   * - reload_high and reload_low on the release's synthesized and final
       netlists, from a random start and from all ones
     - 8 of 8 pass

Sign-off ran as ``signoff run signoff/baryte_chip_eco.toml --only
lock,design,bench,coverage,mutants`` after ``make eco-src`` and ended::

    PASS  bench        17 of 17 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 354 s
    SIGNOFF PARTIAL baryte_chip-eco (not signed off): 5 passed; not run: gatesim, ...

The survivors are 12, 25, 26, 28, 94 and 108, the same six as in the
release's draw before the expiry snapshots (record Surviving mutants and the
bench), and the coverage figures are unchanged. Mutant 15 in the bound is
still caught by masked. ``make head-depths`` ran one depth at a time
(``-j1``) to keep within four cores. The netlist runs used the gate benches
that sign-off built in the release's own build folder, without delays, with
the new cases given as ``+cases``.

The release build of commit 5f7429f ran these cases in both of its sign-off
runs. The bench passed its twelve runs on the RTL, and gatesim passed all
twelve on the synthesized and final netlists (24 of 24 items).

Not covered
-----------

The bounds are told apart by ``lane_dead`` alone. No run shows the cycle in
the frames: at the upper bound a backlog's first pop moves by one cycle, but
none of the backlogs is placed so that the move crosses a slot decision or
the end of a group, and at the lower bound a stopped lane holds no hit (see
above). The exact reading rests on the bench's fixed crossing phase and on
simulation without delays, which both the RTL runs and sign-off's gate runs
use.

The wandering crossing clock of reload_low (and of the phase run) moves the
clock's edge by 0.05 to 0.95 core cycles within one core cycle, so every
event still reaches the core 24 cycles after the one before. The word
events never come 23 or 25 cycles apart in any run, so the margin between
25 and 26 for live lanes is not exercised. It would take a phase step that
crosses a ``core_clk`` edge, which the bench's phase modes do not make
during ring accesses.

Not run here: the other ten runs on the netlists (their cases did not
change), the flow, sign-off beyond lock, design, bench, coverage and
mutants, and the 1.0 RTL and the variants at depths other than 3. The
release's whole sign-off, gate-level runs included, is in runs/eco_1_1.rst.
