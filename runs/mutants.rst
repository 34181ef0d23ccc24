Surviving mutants and the bench
===============================

The third whole sign-off run left six survivors (mutants 12, 25, 27, 92, 94
and 106 of its draw). We worked each one through to the pins, added the
traffic and expected results that reach those we could, and ran sign-off's
bench, coverage and mutants checks again after the refill horizon reached the
lane head and merge RTL, which moved the draw.

New checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - run
     - what it catches
     - seen to fail
   * - a lone lane's backlog behind a stall of 255 cycles, lanes 5 and 14,
       exact late count by a balance and the following groups mandatory
     - burst
     - a merge that loses or delays hits when a lane pops on consecutive
       cycles and its three head entries run out before the refills return
     - with the model marking the ten late hits present, the run failed
       (``group 2040 lost mandatory hit lane 5 channel 16``, 10 errors)
   * - a revived lane whose later lanes in its group's read order are dead
       must have its oldest hit popped first
     - masked
     - a horizon that survives the lane's death or follows another lane's
       events
     - mutant 92 failed the run (``group 665 slot 1 holds lane 6 channel 56,
       not expected there``), on the old RTL and in the new draw
   * - a read after the last hit of every run, with ``queue_drops`` of every
       group expected to be zero
     - all nine
     - a hit dropped at a full queue anywhere before that read
     - a trial with two marker lanes 64 crossings apart read 148 and 255
       against the expected 0

The model treats a stall exactly when every hit it holds back is past its
group and within 63 crossings of the live horizons. We found the second
condition on the bench: with a reload of 255 the oldest held hits lay 80
crossings behind the horizons when the watchdog expired, waited for the tags
to wrap and held the lane's later hits behind them. A lone lane can therefore
hand the merge about five late hits at once, and the episode uses five.

Survivors
---------

Mutant 12 (``u_sync_xing_soft_reset.stage1`` never reset) is equivalent under
the interface's rules. The first stage can keep a 1 only through a reset with
no ``xing_clk`` edge, and outside test mode the crossing reset is released two
edges after ``rst_n``, by which time the stage has taken the shadow's reset
value of 0. In test mode the soft reset does not reach the crossing domain at
all, so it shows only if ``test_mode``, a static pin, falls within two
crossings of a ``rst_n`` pulse shorter than a crossing.

Mutant 94 (the ``!mode_synced`` arm of the BIST wait state never taken for
``issuing``) is equivalent. ``issuing`` is read only in the run state, which
is entered only through the wait state's other arm, and that arm sets it to 1.
Coverage lists the same line (``baryte_bist.sv:134``) as never taken.

Mutants 25 and 27 (lanes 14 and 5 with ``head_free`` off by two, or its bit 1
stuck at 0) turn one lane's three-entry head into a one-entry head: a lane
then never holds more than one entry and pops once in four cycles when backed
up. The requirements accept depths 1 to 4, so a check that rejects them would
also reject a design built at depth 1. On the old RTL the new burst run
caught both in its first queue episode. On the new RTL they survive (as 26
and 28), while a full build at depth 1 fails the same episode (see below).

Mutant 106 (a hit may bypass its queue while a refill of its lane is one
cycle old) loses the refilled hit only when a lane's queue holds exactly one
entry, the head pops, and the lane's next hit arrives in the cycle after the
refill is issued. By our count a period's pops come 15 to 30 cycles after its
words' last bit and the next hits about 34 cycles after it, so steady
traffic does not meet that cycle, and we found no exact episode for it. It survives (as 108).

Results
-------

``signoff run signoff/baryte_chip.toml --only bench,coverage,mutants --out
build/so_tb`` on the new RTL:

.. list-table::
   :header-rows: 1

   * - check
     - third whole run
     - this run
   * - bench
     - 9 runs pass
     - 9 runs pass (14 items), 38 s
   * - line coverage
     - not kept here
     - 98.2% (776 of 790)
   * - branch coverage
     - not kept here
     - 97.4% (295 of 303)
   * - mutants, all
     - 27 of 30
     - 24 of 30, under the bar of 26 (fails)
   * - mutants, control
     - 17 of 20
     - 17 of 20

The new draw's survivors are 12, 26, 28, 94, 108, and four in the new refill
horizon RTL: 16 and 29 (``pass_boundary`` with its bit 3 test gone for the
refill or event difference), 24 (the refill period's increment) and 103
(lane 1's horizon kept at death). The refill horizon matters only while a
lane's head is empty and its queue busy, and at depth 3 that happens only
after three consecutive pops, when every hit still held is late. A late hit
leaves no trace of its order at the pins, so these need an episode at a
smaller depth or a revived lane 1, and are open.

``make head-depths`` on the new RTL passes all nine runs at depths 2, 3 and
4. At depth 1 the burst run fails in its first queue episode (lane 9 seven
periods ahead, lane 3 stopped, reload 80), where hits of groups 2962 on come
out of tag order. The old burst words passed there. The model marks those
groups stalled but ordered, and a head spread of more than 64 crossings,
which a lane seven periods ahead plus an 80-cycle stall can reach, would let
the deadlock breaker pop them out of order. That cause is not confirmed.

Not covered: the full queue episode itself. A full queue can be reached from
the pins (two live marker lanes 64 crossings apart hold every head), but the
model does not yet describe that hold, so only the trial above shows it.
