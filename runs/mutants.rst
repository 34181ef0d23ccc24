Surviving mutants and the bench
===============================

The third whole sign-off run left six survivors (mutants 12, 25, 27, 92, 94
and 106 of its draw). After the refill horizon reached the lane head and
merge RTL the draw moved, and the first sign-off of that RTL caught 24 of 30,
under the bar of 26. We traced the survivors to the pins, added traffic whose
outcome the specification decides, and ran sign-off's bench, coverage and
mutants checks again. This record also keeps the cause of the depth 1 burst
miss and the full queue episode.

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
   * - lane 5 stopped with its horizon in period 2 holds lane 12's lone hit
       tagged 8 x 6 (a boundary four periods past it) until its watchdog
       expires, and the hit is late
     - burst
     - an event horizon that passes a boundary tag it is not past
     - mutant 29 (``group 2214 slot 0 holds lane 12 channel 21, not
       expected there``)
   * - lane 1 pops three late hits on consecutive cycles and refills its
       hit tagged 8 x 15 while its head is empty, and that hit must leave
       ahead of lane 2's equal tag
     - masked
     - a refill horizon that passes a tag of the period after it
     - mutant 16 (``group 783 slot 7 holds lane 1 channel 11, not expected
       there``)
   * - lane 1 revived after ten silent periods, with lanes 0, 4, 8 and 12
       alone live, leads its group
     - masked
     - a horizon kept through the lane's death, which then reads as past
       the new tags
     - mutant 103 (``group 844 slot 1 holds lane 1 channel 18, not expected
       there``)
   * - two marker lanes eight periods apart hold every head to the end of
       the run, ``queue_drops`` read over the ring in a range at each
       snapshot and exactly as the rise between two snapshots
     - masked
     - a queue that holds other than 128 entries, a drop not counted
     - a copy of the lane queue full at 64 entries, built for the trial
       only (``queue_drops`` rises by 0 and 36 between the snapshots,
       expected 76 and 57), and an expected rise of 75 for 76
   * - a read after the last hit of every run expects the model's
       ``queue_drops``, zero in every run without a hold
     - all ten
     - a hit dropped at a full queue anywhere before that read
     - a trial with two marker lanes 64 crossings apart read 148 and 255
       against the expected 0

The model treats a stall exactly when every hit it holds back is past its
group and within 63 crossings of the live horizons. A lone lane can
therefore hand the merge about five late hits at once. The lane 5 episode
keeps its first held hit four periods past the stopped lane's horizon, since
a boundary tag three periods past it would lie 64 crossings behind the
horizons when the watchdog expires and wait for the tags to wrap.

Survivors
---------

Mutant 12 (``u_sync_xing_soft_reset.stage1`` never reset) is equivalent under
the interface's rules. The first stage can keep a 1 only through a reset with
no ``xing_clk`` edge, and outside test mode the crossing reset is released two
edges after ``rst_n``, by which time the stage has taken the shadow's reset
value of 0. In test mode the soft reset does not reach the crossing domain at
all, and a fall of ``test_mode`` just after such a pulse leaves the crossing
domain in reset through its own synchronizer anyway.

Mutant 94 (the ``!mode_synced`` arm of the BIST wait state never taken for
``issuing``) is equivalent. ``issuing`` is read only in the run state, which
is entered only through the wait state's other arm, and that arm sets it to 1.
Coverage lists the same line (``baryte_bist.sv:134``) as never taken.

Mutants 26 and 28 of that draw (lanes 14 and 5 with ``head_free`` wrong,
25 and 27 after the horizon hold was registered) turn one lane's
three-entry head into a one-entry head. Every order the merge makes is
protected by horizons, so a slower lane only delays its own pops, and the
delay shows at the pins only as slot timing that also differs between the
accepted depths of 1 to 4. A check that rejects them would reject a design
built at depth 1.

Mutant 24 (lane 6's refill period without its increment) makes lane 6's
refill horizon one period more cautious. It holds the other lanes' heads of
the period lane 6 has just popped for the three cycles of its refill, and
never lets a head pass that the correct horizon holds, so it changes no order
and no count. It shows only when those three cycles push a hit past its
group's last slot, which depends on the capture cycle (E+5 to E+7) and the
frame phase that the specification leaves open.

Mutant 108 (a hit may bypass its queue while a refill of its lane is one
cycle old) loses the refilled hit only when a lane's queue holds exactly one
entry, its head pops, and the lane's next hit arrives two cycles later. At
depth 3 that needs a lane three periods ahead popping last in a full period,
whose pops end at E+30 against the next arrivals at E+33 or later, and we
found no episode that meets that cycle.

Results
-------

``signoff run signoff/baryte_chip.toml --only bench,coverage,mutants`` on
the refill horizon RTL, before (``build/so_tb``) and after these checks
(``build/so_tb2``):

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench
     - 9 runs pass (14 items), 38 s
     - 9 runs pass (14 items), 37 s
   * - line coverage
     - 98.2% (776 of 790)
     - 98.5% (778 of 790)
   * - branch coverage
     - 97.4% (295 of 303)
     - 97.7% (296 of 303)
   * - mutants, all
     - 24 of 30, under the bar of 26 (fails)
     - 26 of 30, at the bar (passes)
   * - mutants, control
     - 17 of 20
     - 18 of 20

The new draw's survivors are 12, 24, 26, 28, 94 and 108. After the queue's
horizon hold was registered, the whole run of the first clean build drew
the same mutants under shifted numbers and caught 26 of 30 and 18 of 20,
with the survivors 12, 24, 25, 27, 94 and 108, the bench at ten runs (with
horizons) in 23 s. The runs took
10.8 s of simulation against 10.0 s before, since the masked run grew from
1,177 to 2,098 word periods (235 us to 419 us of simulated time) for the tie,
the second revival and the full queue.

Depth 1 burst miss
------------------

``make head-depths`` passes all ten runs at depths 2, 3 and 4. At depth 1
the burst run fails with 4,188 errors from ``group 2962 slot 6 holds lane 3
channel 2, not expected there`` on, in its first queue episode (lane 9 seven
periods ahead, lane 3 stopped later, ``watchdog_reload`` 80). A trace of the
merge at depth 1 shows the order of events. Lane 9's words jump seven
periods ahead in word period 2952, four tag errors drop its lock, and its
last event (period 11 of the tag) arrives at 590.10 us. Until its watchdog
expires at 590.77 us its horizon of 8 x 11 holds every period 11 head, so
all lanes back up by two periods. At depth 1 the backlog drains by about four
cycles a period and is still one period deep when lane 9 locks again:

.. code-block:: text

   T 591694.988 IEV ... IEV L9 p10 ...                        lane 9 relocks, count 7 ahead
   T 591703.305 STALL heads=404a ... L9:live1 hold0 ev0/11     live, no head, no horizon
   T 591736.572 ... PUSH L9 t79(p9.7) ...                      its first head, tag 79
   T 591753.205 ... POP L0 t17(p2.1) dl=1                      heads 13 to 79, none oldest
   T 591769.838 POP L1 t13(p1.5) dl=1
   T 591786.472 POP L2 t19(p2.3) dl=1

Each step is the specification's rule: lock drop after ``align_drop`` bad
words, death at the reload, a revived lane holding the merge until its event
reaches its head, and the deadlock breaker popping the lowest lane when no
head is oldest. The breaker pops at most every other cycle, because its
registered condition holds only while nothing pops, so 16 backed-up lanes
drain one hit per two cycles. Between 591.75 and 593.5 us it made 46 forced
pops, lanes 0 to 9 went ahead, and lanes 10 and 12 to 15 fell more than 64
crossings behind. Their heads then read as younger than every other, waited
for the tags to wrap, and left 16 periods late: group 3050 carries lane 15
channel 61, lane 13 channel 9 and lane 12 channel 5 from word period 3035,
and no counter counts them. The frames stay shifted to the end of the run.

The order of the forced pops alone depends on which heads are present,
which the capture cycle and the refill cycles decide and the specification
leaves open. The loss is not an order question. It contradicts the
specification where it says that the packer counts a forced pop as late
unless its group is still open (Merge), that at depth 1 a backlog drains
(Sizes and margins, Time base and queues), and that depths 1, 2 and 4 pass
all nine bench runs (Head buffers and watchdog). So the model keeps its
expectation. The breaker now takes the lowest lane of the oldest tag period
instead (run record Lane head depth, section Forced pops by period), and
depth 1 passes the burst run.

Full queue
----------

Two live lanes without heads whose horizons lie 64 crossings apart hold
every tag, since one of the two differences between horizon and tag is then
0 or 64 to 127. In the masked run lane 4's words jump eight periods ahead of
lane 0's at word period 1000, both sending markers. Lane 4 relocks in period
1011, and from then on every head is held. Every other lane sends 140 hits
from period 1017. A lane keeps ``HEAD_DEPTH`` hits in its head and 128 in
its queue, so its 129th to 132nd hits are held or dropped depending on the
depth (1 to 4), and the rest are dropped. A load with the same configuration
at period 1406 takes a snapshot once every queue is full, then each lane
sends one hit every 12 periods, all dropped. The last read gives:

.. list-table::
   :header-rows: 1

   * - figure
     - groups 0 and 1 (3 lanes)
     - groups 2 and 3 (4 lanes)
   * - ``queue_drops`` at the snapshot of period 1406
     - 24 to 33
     - 32 to 44
   * - ``queue_drops`` at the snapshot of period 1636
     - 81 to 90
     - 108 to 120
   * - rise between the two snapshots, exact
     - 57
     - 76

``window_errors`` saturates at 255, since lane 4's events are eight periods
off the schedule. The hold ends only when one of the two lanes dies, sends a
hit or comes back into step. The held backlog is then more than 63 crossings
behind the horizons, waits for the tags to wrap, and leaves 16 periods late
in the wrong groups without being counted, as in the depth 1 miss, so the
episode holds to the end of the run.

Not covered
-----------

Mutants 24, 26, 28 and 108 survive for the reasons above, and 12 and 94 are
equivalent. The depth 1 burst run fails. The full queue's hold is not
released within a run, and a backlog left 16 periods late has no check that
passes on this RTL.

Release 1.1 draw
----------------

Release 1.1's RTL adds the reload bound, so the draw of its whole sign-off
run takes one mutant there (15, caught by the masked run) and numbers the
rest one higher from there. It caught 26 of 30 and 18 of 20, with the
survivors 12, 25, 26, 28, 94 and 108. They are the survivors above under
their new numbers (12, 24, 25, 27, 94 and 108 of release 1.0's draw): the
crossing soft reset's first synchronizer stage without reset, lane 6's
refill period without its increment, lanes 14 and 5 with ``head_free``
wrong, the BIST wait state's mode arm and the queue's bypass while a refill
is one cycle old. The burst run's moved
backlog episode keeps mutant 29 caught (runs/reload_bounds.rst).

The expiry snapshots that reload_high and reload_low gained later
(runs/reload_bounds.rst) left the draw and its outcome as they were. Both
sign-off runs of the clean build at 5f7429f caught 26 of 30 and 18 of
20 with the same six survivors, and coverage stayed at 98.6% of lines and
97.8% of branches.

Release 2.0's gated RTL
-----------------------

The clock gating RTL moved the draw again. ``make function-model-cases``
on commit 628859f (sign-off's mutants check on the model's cases, in the
clean clone that CI uses) caught 25 of 30 in the draw over all modules,
one under the bar of 26, and 16 of 20 in control, over the bar of 14. The
survivors of the first draw are:

======  ============================================================  ==========================================
number  change                                                        note
======  ============================================================  ==========================================
11      ring ``xing_update_last`` stuck at 0                          the crossing copies reload from unchanged
                                                                      shadows while the toggle reads 1
12      SCE of a queue read capture gate stuck at 1                   the gate stays open, and the captures
                                                                      load data that nothing reads
13      crossing soft reset synchronizer's first stage not reset      seen only in the first cycles after power-up
24      a constant bit of lane 14's free count inverted               not traced yet
28      lane 3's ``popped_seen`` not reset                            a survivor of release 1.1's draw too
======  ============================================================  ==========================================

That run was made on a copy whose cases came from the model, because the
locked burst case was release 1.0's at the time.

Locked cases and the merge repair
---------------------------------

With release 1.1's cases in the lock, the main configuration judges the
draw on the locked cases. On the merge and frame repair (b19afbd) the draw
is the one above, with two changes: the lane 14 free count mutant is now 25
and the latency run catches it, since the lane queue's stale count reads
``head_free``, and a new mutant 22 sits in the merge's hold of the late
pops (``drain_hold``, lane 0's term stuck at 0). It caught 25 of 30 with
survivors 11, 12, 13, 22 and 29.

reload_high, one of the project's own cases, gained two episodes:

* Lane 6 backs up behind stopped lane 0 across the snapshot of the read at
  the reload of 190. Two of its held hits belong to groups that have ended
  by the snapshot, and lane 0's watchdog expires 21 crossings after it. The
  merge must hold them until then, so the snapshot's ``late_hits`` leaves
  them out. Mutant 22 drains them early: "10 hits lost but 12 counted as
  dropped".
* A load writes ``align_drop`` 1 in core cycle 24 L + 44, and lane 8 sends
  one bad word in period L + 1, which the crossing copy still judges with
  the old value of 4. The soft reset before it is a double load, so the
  update toggle falls at this load. Mutant 11 takes the new value two
  ``xing_clk`` edges early, lane 8 drops its lock and groups lose mandatory
  hits.

Both episodes have generation checks (``check_held``, ``check_kept_lock``),
each seen to fail on a wrongly placed episode. The whole function run then
caught 27 of 30 over all modules and 16 of 20 in control, with coverage at
98.7% of lines and 97.7% of branches, and the bench's twelve runs took
21.2 s. Three survivors have no test that the bench can reach:

======  ============================================================  ==========================================
number  change                                                        reason
======  ============================================================  ==========================================
12      SCE of queue group 3's read capture gate stuck at 1           the macro model changes its output only on
                                                                      a read, and every read opens the gate, so
                                                                      the captures load the same values
13      crossing soft reset synchronizer's first stage not reset      ``rst_n`` holds the shadow at 0 for two
                                                                      ``xing_clk`` edges, which the flop samples;
                                                                      only a pulse shorter than a crossing in
                                                                      test mode could show it
29      lane 3's ``popped_seen`` not reset                            the refill horizon is read only with a busy
                                                                      queue and an empty head, which after a
                                                                      reset takes a pop that sets the bit
======  ============================================================  ==========================================

Control survivors 90, 92, 103 and 108 were not worked on, as that bar is
met.
