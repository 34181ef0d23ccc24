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

New runs
--------

``reload_high`` (``+test=reload_high``) runs full-rate traffic and writes 255,
191 and 190 over the ring, each with a read whose first load carries the new
value. A lane backs up alone behind a stopped lane while the other lanes
send markers, lanes 13 and 5 (behind 2 and 3) at 255, lane 14 (behind 9) at
191 and lane 12 (behind 5) at 190. At 190 cycles each backlog is late and
counted, and a balance between the
snapshots checks that every lost hit has a count. Then a load sets the core
soft reset and writes 255 together, so the update reaches the core as it
enters the reset, and the release keeps 255. Lane 0 backs up behind lane 15
after the release, and the last read writes 150.

``reload_low`` (``+test=reload_low``) writes 0, 25 and 26 in full-rate
traffic. Lanes 6 and 11 stop for 20 periods at each value, and the crossing
clock wanders at 25 and 26 so that word events come 23 to 25 cycles apart.
A load then sets the core soft reset and writes 0, and the release keeps 0.
``rst_n`` follows in mid-traffic, and 5 is written in the first ring cycles
after it. The last read writes 60. Every readout checks the counters,
``lane_dead`` included, against the model. The last read has no balance,
because the lanes relock after ``rst_n`` at a time the model does not know.

Together the reloads go from in range to out of range and back in both
runs, and traffic runs through every reset release.

Results
-------

On the 1.0 RTL (without the reload bound) both runs fail, and so does burst
with its new episodes. The first failing lines::

    reload_high  ERROR at 63048.111 ns: group 312 lost mandatory hit lane 13 channel 25
                 ERROR at 64245.716 ns: group 318 slot 9 holds lane 13 channel 52, not expected there
                 ERROR at 279006.096 ns: readout  after first load bit 416 width 8 reads 2, expected 10 to 158
                 ERROR at 279006.096 ns: 1211 hits lost but 2 counted as dropped
                 BENCH FAIL reload_high: 2925 errors
    reload_low   ERROR at 52269.668 ns: group 258 lost mandatory hit lane 3 channel 51
                 ERROR at 52269.668 ns: group 258 slot 1 holds lane 1 channel 57, not expected there
                 ERROR at 279006.096 ns: readout  after first load bit 304 width 1 reads 1, expected 0 to 0
                 BENCH FAIL reload_low: 5158 errors
    burst        ERROR at 409555.100 ns: group 2048 lost mandatory hit lane 5 channel 28
                 ERROR at 541880.350 ns: 235 hits lost but 4 counted as dropped
                 BENCH FAIL burst: 447 errors

In reload_high this is R15. Lane 13's backlog of groups 302 to 306, which the
model has late and counted, falls more than 63 crossings behind the horizons
at 255 cycles and leaves in groups 318 to 322, 16 groups late, with
``late_hits`` reading 2. The lane's later hits wait behind it. In reload_low
the lanes never live at 0, the merge passes hits out of order from the first
group after the write, and every ``lane_dead`` bit of the snapshots taken
at 0 and 5 reads 1 where the model expects 0.

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 RTL
     - 1.1 RTL
   * - reload_high, depth 3
     - fails, 2,925 errors
     - passes
   * - reload_low, depth 3
     - fails, 5,158 errors
     - passes
   * - burst, depth 3
     - fails, 447 errors
     - passes
   * - other nine runs, depth 3
     - pass
     - pass
   * - ``make -j4 head-depths``, 12 runs at depths 1 to 4
     - not run
     - 48 of 48 pass
   * - bench, 12 runs in Verilator at depth 3
     - not run
     - 12.3 s in all (reload_high 0.9 s, reload_low 1.0 s)
   * - sign-off bench, coverage, mutants
     - not run
     - PARTIAL (every check run passes)
   * - line and branch coverage
     - not run
     - 98.6% (816 of 828), 97.8% (309 of 316)
   * - mutants, all and control
     - not run
     - 26 of 30, 18 of 20

Sign-off ran as ``signoff run signoff/baryte_chip.toml --only
lock,design,bench,coverage,mutants`` in a checkout with the release's
patches applied in place and the new module in its design file. Its first
run, before the burst episode was moved, ended::

    FAIL  mutants      1 of 2 items passed, 300 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 29 (all): rtl/baryte_merge.sv:105: '!event_difference[3]' stuck at 1, in the logic of u_core.u_merge.pass_boundary

and the second::

    PASS  bench        17 of 17 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 319 s
    SIGNOFF PARTIAL baryte_chip (not signed off): 5 passed; not run: gatesim, ...

The survivors are 12, 25, 26, 28, 94 and 108, the mutants that the record
Surviving mutants and the bench explains (25 is lane 6's refill period
without its increment). The draw's one mutant in the reload
bound (15, bit 7 of its output inverted) is caught by masked, and reload_high
catches mutant 95.

Not covered
-----------

The runs do not tell 191 from 190, or 25 from 26, on either RTL. At 25 the
1.0 RTL passed that segment too, probably because a lane lives 25 cycles
after each event and the events come at most 25 apart. Variants of the bound built for a trial
only (lower bound 24, 18 or 10, upper bound 191, 182 or 174) pass both new
runs. Only an upper bound of 254 fails reload_high. With the lanes in step, a
lane that dies between events still holds the merge through its busy queue
or its revival, so a lower bound that is too low shows only below the lane's
own pipeline (the 0 and 5 segments). A lane delayed by one crossing did not
change that, and at four crossings the model no longer matched the 1.1 RTL,
so neither went in.

Not run here: gate-level runs, the netlist and the flow, sign-off beyond
lock, design, bench, coverage and mutants, and the 1.0 RTL at depths other
than 3. The release's whole sign-off, gate-level runs included, is in
runs/eco_1_1.rst.
