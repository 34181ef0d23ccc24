Baryte-Concentrator specification
=================================

Baryte is the strip-address concentrator of the muon trigger front end.
Sixteen front-end chips of 64 strips each report their first strip to fire on
two pins per chip at the 40.08 MHz crossing rate. Baryte suppresses noisy
strips, merges the sixteen streams in time order and returns at most two strip
addresses per crossing on a 13-bit double data rate frame, at a fixed latency.
It is one die in IHP SG13G2 with 72 pads, eight two-port SRAMs and about
31,000 placed standard cells, clocked at 120.24 MHz.

The ports, the register ring and the outcome of every request that can meet
another on one resource are given in the Baryte-Concentrator interface
document. This document gives the design behind them.

Time base
---------

A crossing is one period of ``xing_clk`` (24.9501 ns). Eight crossings make a
word period, and sixteen word periods make the 128-crossing span of the 7-bit
crossing tag. ``core_clk`` runs at exactly three times the crossing rate from
the same source in the system, with a free phase, so a word period is 24 core
cycles. Timing analysis treats the two clocks as asynchronous. The frame
schedule relies on the frequency lock and counts every word that arrives
outside its expected window.

Tags are compared modulo 128 in a window of 64. Tag ``a`` is older than tag
``b`` when bit 6 of ``(a - b) mod 128`` is set. Equal tags are neither older
nor younger. Of two tags exactly 64 crossings apart each is older by this
rule, and the merge takes the higher lane's head as the older one. The
period of a tag is its bits 6:3.

Word format
-----------

Each front-end chip sends one 16-bit word per word period, most significant
bit first, one bit per pin per crossing. Pin 1 of lane ``k`` is
``lane_d[2k+1]`` and carries bits 15 to 8, pin 0 is ``lane_d[2k]`` and
carries bits 7 to 0. In the first crossing of a word the pins carry bits 15
and 7, in the last crossing bits 8 and 0.

.. list-table:: Word fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:14
     - type
     - 01 hit, 10 time marker, 00 and 11 illegal
   * - 13:8
     - channel
     - strip within the chip, 0 to 63 (zero in a time marker)
   * - 7:1
     - tag
     - crossing tag
   * - 0
     - parity
     - odd parity: the 16 bits together have an odd number of ones

The chips frame their words on their own crossing count, on crossings that
are a multiple of eight, and all chips are reset together, so every live lane
completes a word on the same crossing. A hit word sent in word period ``k``
reports the first strip to fire in period ``k-1`` and carries the crossing of
that firing as its tag, so its tag period is ``k-1``. A chip with no hit sends
a time marker tagged with the first crossing of period ``k`` (tag bits 2:0
zero). Either type tells us that the lane has no unreported hit older than
period ``k``. We call ``8k`` the lane's horizon. The word period of a word is
therefore ``tag[6:3] + 1`` for a hit and ``tag[6:3]`` for a marker, modulo 16.

A word is good when its parity is odd and its type is legal, and a marker is
good only when its tag bits 2:0 are zero.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
   * - input unit, one per lane
     - ``baryte_input``
     - ``xing_clk``, then ``core_clk``
   * - rate monitor, one per group of four lanes
     - ``baryte_rate_monitor``
     - ``core_clk``
   * - lane queue, one per group
     - ``baryte_lane_queue``
     - ``core_clk``
   * - head buffers and watchdog, one per lane
     - ``baryte_lane_head``
     - ``core_clk``
   * - merge
     - ``baryte_merge``
     - ``core_clk``
   * - packer and frame output
     - ``baryte_packer``
     - ``core_clk``
   * - register ring
     - ``baryte_ring``
     - ``ring_clk``
   * - BIST engine
     - ``baryte_bist``
     - ``core_clk``

Group ``g`` (0 to 3) holds lanes ``4g`` to ``4g+3``. Within a group a lane
is known by its low two bits, and a strip by ``{lane[1:0], channel}``, which
is its rate table address. The full strip address of a hit is
``{lane[3:0], channel[5:0]}``.

``baryte_core`` holds the units, the clock and reset logic and the scan
output multiplexer. ``baryte_chip`` is the die: 72 pads around
``baryte_core``. SRAMs sit behind ``baryte_sram_rate`` and
``baryte_sram_queue``, clock gates behind ``baryte_clock_gate``
(``sg13g2_slgcp_1``, test enable on ``scan_en``), and synchronizers behind
``baryte_sync`` (two flip-flops) and ``baryte_reset_sync`` (asynchronous
assertion, two-flop release).

Input unit
~~~~~~~~~~

Both pins of a lane are sampled by ``xing_clk`` in flip-flops beside the pads
and shifted into two 8-bit shift registers. A 3-bit bit counter marks the
crossing in which a word completes. The unit never assumes where a word
starts. Its alignment state machine has two states.

Search
   At each word completion the candidate word is checked. A good word whose
   word period is one more than the previous good word's adds one to the run
   of good words. The first good word after a restart starts a run of one. A
   bad word, or a good word that does not step by one period, empties the
   run and slips the word boundary by one crossing: the bit counter holds at
   the word's last bit for one crossing, so the candidate of the next bit
   phase is checked one crossing later. The search thus tries a new bit phase
   every crossing until a good word starts a run, and comes back to the
   phase it left after eight crossings. When
   the run reaches eight words the lane locks, and its period count is set
   from that eighth word.

Locked
   Every completed word is checked against the period count, which steps by
   one each word. A good word whose word period equals the count is accepted.
   A word with bad parity or an illegal type is a parity error, and a good
   word with the wrong period (or a marker with nonzero tag bits 2:0) is a
   tag error. Every word that is not accepted, a parity or a tag error, adds
   one to the run of bad words, and an accepted word empties it. A run as
   long as the ring's ``align_drop`` field (0 is taken as 1) drops the lock
   and restarts the search at the next bit phase, one crossing later.

Eight words are needed because random hit traffic can pass three parity and
stepping checks at a wrong bit phase about once in 2,000 tries. With eight
the chance is about 2^-36 a try. Lock takes at most about 24 word periods
after a reset, and usually 9 to 12.

Every word that a locked lane completes, the eighth search word included, is
a word event. It updates a held word register and flips a toggle flag on the
crossing edge after the word's last bit is sampled. The held word carries the
status (hit, marker, parity error, tag error), channel, tag and period count,
and stays stable for eight crossings. A bad word's period is the lane's
period count, so a bad word still moves the horizon.

The toggle is synchronized into ``core_clk`` by a two-flop synchronizer. A
flip-flop holding the last synchronized value marks a change as the word
event, and the held word is captured into ``core_clk`` in that cycle (a
qualified crossing). The held word and the toggle are reset by ``rst_n``
alone, so a crossing-domain soft reset never flips the toggle. The
synchronizer stages and the last-value flip-flop are reset by ``rst_n``
alone, and the last-value flip-flop follows the synchronizer output in every
cycle, so only a toggle change makes an event. A core reset therefore creates
no false event either, and the first event after it comes from a toggle
change seen after the reset ended.

Per lane, the core side counts parity errors and tag errors, each 8 bits and
saturating.

Rate monitor
~~~~~~~~~~~~

Each group's ``RM_IHPSG13_2P_256x32_c2_bm_bist`` holds one word per strip.

.. list-table:: Rate table word
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - current count, saturating
   * - 27:14
     - previous count
   * - 28
     - mask
   * - 31:29
     - zero

The four lanes of a group share port A, which reads the strip of a hit. A
word event waits in a one-entry register per lane and the lowest waiting lane
goes first, so a group's four hits of one period are read in four consecutive
cycles. Port B writes the entry back three cycles after the read, with the
count incremented. A comparator on the pipeline forwards every write, the
sweep's included, to a later read of the same strip, up to and including the
cycle of the write, because the macro has no conflict handling. A hit whose
strip is masked is dropped and counted. Every hit
counts towards its strip's rate, masked or not, so a noisy strip stays
masked. Every word event, with or without a
hit, leaves the rate monitor in the order of its read.

The rate window is a ring field in crossings, at least 128 (smaller values
are taken as 128). Windows are counted in core cycles, three to a crossing,
the first from the release of the core reset. A ``rate_window`` at or below
the crossings already counted in the window ends it at the end of the
current crossing. At the end of each window a sweep walks all 256 entries.
It reads an entry through port A in a cycle with no hit read, and writes it
back three cycles later through port B, with the previous count set to the
current one, the current count cleared, and the mask set where the current
count exceeded ``rate_threshold``. A window end that comes during a sweep is
ignored. At full rate a group's hits take 4 of every 24 port A cycles, so a
sweep takes about 310 cycles and ends inside the shortest window of 384
cycles.

After any core reset the rate monitor clears all 256 entries through port B
alone, one a cycle, so the clear takes 256 cycles. Function thus uses only
port A reads and port B writes, which are the port operations that BIST
tests. While the clear runs, hits are dropped and counted, and their word
events pass on without a hit.

Lane queue
~~~~~~~~~~

Each group's ``RM_IHPSG13_2P_512x32_c2_bm_bist`` holds four FIFOs of 128
entries, one per lane, with address bits 8:7 selecting the lane. An entry
holds the channel (bits 5:0) and tag (bits 12:6) of a hit. Port B writes
surviving hits and port A reads entries to refill the head buffers, one read
a cycle, lanes in turn. A read's data reaches the head buffer two cycles
later. A hit goes straight to its head buffer only when its lane's queue is
empty, no refill of that lane is in flight, and the head buffer has a free
entry. Otherwise it is written to the queue, and a hit that finds the queue
full is dropped and counted. A refill reads only an entry written in an
earlier cycle, so the ports never address one word in one cycle.

Every word event reaches its lane in order with the hits. It records its
period as the lane's latest period, and the lane's event horizon is ``8 *
latest period``. The event horizon is valid only while the lane's queue is
empty and no refill is in flight, so the merge never passes a hit that is
still in the queue.

While the queue holds a hit or a refill is in flight, the lane shows its
refill horizon instead, ``8 * (p + 1)``, where ``p`` is the tag period of
the last hit that the merge popped from the lane. A lane accepts at most one
hit a word period, and the tag periods of its hits step with its period
count, so every hit still queued, in flight or yet to come belongs to a
later period than the one just popped, as long as the chip's count runs on.
A lane that has popped nothing since reset or since it last died has no
refill horizon and holds the merge back while its queue is busy. A pop
while the lane is dead sets ``p`` as well.

The rule depends on four details. A refill is in flight from the cycle its
read is issued to the cycle its data is written into the head, and the
queue counts the entry until the read is issued. A read is issued only when
the head has an entry free for it after the reads and bypasses already in
flight. The reads go to the lanes that ask, in turn after the last lane
served. ``p`` is registered at the pop and counts from the next cycle. A
core reset cancels every refill in flight along with the queue pointers
and heads. For example, a lane that pops its hit of
period 5 and has its period 6 hit in the queue lets the merge pop every
other lane's period 5 hit while its refill is in flight, and holds back the
period 6 hits until its own is in its head buffer.

Head buffers and watchdog
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane holds ``HEAD_DEPTH`` entries (channel and tag) in flip-flops, a
first-in first-out buffer whose oldest entry is the lane's head. The depth
is 3, chosen at the first synthesis as the depth that comes nearest the
estimate of 31,000 placed cells (the run record Lane head depth gives the
counts). Depths 1, 2 and 4 pass every bench run as well (run record Lane
head depth).

The watchdog counter is reloaded with the ring's ``watchdog_reload`` (27 by
default, held between 26 and 190 cycles by the ring, see Register ring) by
every word event at the input unit's synchronizer output, where
events come 24 core cycles apart within one cycle, and decremented every
core cycle. At zero the lane is dead, and it is dead after a reset until its
first event. A lane is dead from R+1 cycles after its last word event, where
R is the reload its counter took then. A lane that loses lock stops making
events, so at the default reload it is dead 3 to 5 cycles after its missed
event, and its horizon no longer holds the merge back. A lane's horizons
become invalid when it dies, so a horizon from before its death can never
pass a new tag. Its next word event revives it. A word event makes its lane
live in the cycle after its capture, and a lane without a head then holds
the merge from that cycle until the event reaches its head buffer. The
counter follows the reference document's watchdog counter (Control Flow
Monitoring for a Time-Triggered Communication Controller, section 3.2.2): a
unit that misses its expected activity in time is taken out of the schedule.

Merge
~~~~~

Each cycle the merge pops the head with the oldest tag, the lowest lane first
on a tie, provided that every live lane without a head, and every lane
without a head whose queue is busy, has a valid horizon past that tag
(horizon minus tag, modulo 128, is between 1 and 63). A live lane with a
head never blocks the pop, since its head is no older. A dead
lane blocks only while its queue is busy, so that its refill is never
overtaken, and its head still takes part. The first design compares
all 120 pairs of registered heads in parallel, and compares every horizon with
every head in parallel, so that the pop, the one-hot head update and the
output register complete in one cycle and the next cycle sees the new heads.
The popped hit (lane, channel, tag) is registered on its way to the packer.

Comparison modulo 128 is an order only while the heads lie within half the
tag range. Heads that spread wider (a lane far behind the others after a
stall) can each be younger than another, and then no head is oldest. A
register notes that case, and in the next cycle the merge pops one head
without waiting for horizons. While no head is oldest, a newly arrived head
cannot be older than all of them, so the registered condition is still true
when the pop happens, and the head chosen in the cycle before is still
there. The breaker pops at most every other cycle, and a forced pop whose
group has closed is counted late.

The breaker takes the lowest lane among the heads of the oldest tag period.
Periods are counted in time order from a start that lies before the group
that the packer is sending by the periods of one watchdog reload, rounded
up, and two more (4 periods at the default reload of 27 cycles, and at most
10, at the highest reload of 190 that the ring lets take effect). The count
covers the 16 periods from that start, so a head more than 15 minus that
many periods past the group being sent is ranked first (more than 5 periods
at a reload of 190). A stopped lane holds the merge for at most one reload, so no held
head is older than that start, and the rest of the tag range is left to a
lane whose count runs ahead. For example, at a reload of 80 cycles (6
periods) with group 1 being sent, lanes 0 to 8 and 10 to 15 holding
period 1 and 2 heads after a stall and lane 9 relocked seven periods ahead
with its head at crossing 7 of period 9 (tag 79), no head is oldest. The
count starts at period 11, so the period 1 heads leave first, in lane
order, and lane 9's head last. Once the heads lie within half the tag range
again the modulo order takes over. Taking the lowest lane whatever its tag
would let lanes 0 to 8 pop their refilled heads again and again while the
heads of lanes 10 to 15 fall more than 64 crossings behind. The start is
registered from ``watchdog_reload``, so a new reload takes effect one cycle after the ring updates it.
A lowered reload moves the start at once, while a stopped lane keeps the
count it took from the old reload. For up to one old reload a head held by
that lane can then lie before the start. Only a lane running seven or more
periods ahead, a front-end fault, can then be ranked before it.

Heads can still fall behind the schedule. A stopped lane holds the heads
until its watchdog expires, and at the highest reload the heads it held then
lie up to seven periods behind the group being sent. Many of them leave one
a cycle, while the schedule moves on and new hits queue behind them, so with
horizons alone the last of them would lie more than 63 crossings behind a
live horizon, read as younger than every new head and wait until the tags
wrap. And two live lanes without heads whose horizons
lie 64 crossings apart (a chip whose count runs eight periods away from the
others') hold every head for as long as both stay so, since one of them is
never past any tag, while the queues fill and hold hits for many tag turns.

The merge therefore relates each head to the packer's schedule. A head is
late when one of three tests holds:

- behind: its tag period lies one to seven periods before the group being
  sent,
- aged: its tag period lies eight to eleven periods before the group being
  sent and its lane has held it for more than six frame groups,
- stale: its lane has held it for more than ten frame groups, however far
  the tag has wrapped.

Each lane counts the hits it took in each of the last ten groups, and since
its hits leave in order its head is aged or stale when the lane holds more
hits than it took in the current group and the six or ten before it. A
second hit taken in one group is counted in the next, which makes it look
one group younger. The queue registers two flags of each kind a lane, one
for a lane that keeps its head and one for a lane that pops it, and the
merge takes the one that its own last pop selects, so the pop does not
travel to the queues within its cycle.

A lane in step takes each hit by the time the hit's group is being sent, so
a head that lies k periods behind that group has waited at least k group
ends, k-1 as the lane counts them. Every head behind the schedule is
therefore late, however far it has fallen, and so is every hit that waited
in its queue behind it: a head eight to eleven periods behind has waited at
least seven groups, and one twelve or more behind at least eleven. A lane
whose count runs ahead takes its hits early instead. Up to seven periods
ahead its head has waited at most four groups while its period lies eight to
eleven before the group being sent, and at most nine when its group comes,
so it waits for its group and leaves in it. A late hit is late at the packer
too, and a stale one is counted late whatever its tag, so a late head never
waits for horizons.

Each cycle the merge registers one lane whose head is late, and in the next
cycle it pops that lane's head in place of the normal pop if the head is
still late. The choice leaves out the lane that such a pop takes in the same
cycle, whose next head may still be on its way from the queue, and takes the
next lane after it in lane order that holds a late head, wrapping at lane
15. The late heads therefore drain at one a cycle while three or more lanes
hold them, at every head depth, but for a rare cycle at head depth 1 in
which the chosen lane's next head has not yet arrived. No lane's backlog
keeps the others waiting. These pops go before the breaker's. They wait only
while some live lane without a head and with an idle queue has no event
horizon or one whose period is not zero to three periods after the group
being sent. That is a lane that has stopped or whose count runs off the
schedule, and while it stays live every head waits for the horizons as
before. A stopped lane dies within 191 cycles, and the held heads then drain
at one a cycle, all counted late. The lanes bring at most 16 new hits a word
period against 24 pops, so the backlog shrinks by at least eight a period,
and once it has drained every hit leaves in its own group at its latency.
After a hold by two lanes 64 crossings apart, every hit that waited more
than ten groups leaves as stale once either lane dies or is back in step,
and the rest within three more groups. A core reset clears either hold. The
recovery runs revive a lane seven periods ahead, as a front-end fault, while
another stops, and the backlog that this leaves drains within the allowance
that they derive from it.

Packer
~~~~~~

Hits tagged in period ``k`` go out in frame group ``k``, eight consecutive
frames with two slots each. The group schedule is a free-running count in
``core_clk``, eight frames (24 cycles) to a group. It is set once after each
core reset from the first word event of any lane: if that event, of word
period ``m``, is captured in cycle ``t``, group ``m-1`` starts with the first
``frame_clk`` rising edge at or after cycle ``t + group_offset`` and no
earlier than ``t + 3``. ``group_offset`` is a ring field, 13 by default. If
first events of several lanes are captured in one cycle, the lowest lane's
sets the schedule, and the other events of that cycle are not counted as
window errors. From then on the schedule runs without correction, and every
later event whose period differs from the one the schedule expects at its
arrival (the schedule's window is the 24 cycles centred on the expected
arrival) is counted as a window error.

Group ``k``'s sixteen slots take period ``k``'s hits in merge order: frame 0
slot 0, frame 0 slot 1, frame 1 slot 0, and so on. A lone hit therefore
leaves in the group's first slot. A hit that arrives while its group is being
sent takes the next slot that is neither filled nor decided. Slot 0 of a
frame is decided in the cycle that ends one core cycle before the
``frame_clk`` rising edge, and slot 1 in the cycle that ends at that edge. A
hit that reaches the packer in or before a slot's decision cycle can take
that slot, and a hit of the group being sent that arrives after slot 1 of its
last frame was decided is late. A hit whose group is neither the group being
sent nor the next one is late too, and a hit that finds no free slot left in
its group is excess. Both are dropped and counted.

.. list-table:: Frame slot (13 bits)
   :header-rows: 1

   * - bits
     - field
   * - 12
     - valid
   * - 11:8
     - lane
   * - 7:2
     - channel
   * - 1
     - group start: set in both slots of a group's first frame, valid or not
   * - 0
     - even parity of bits 12:1

An empty slot is all zeros but for the group start bit and its parity.

``frame_clk`` is ``core_clk`` divided by three with a 50% duty cycle: it
rises on a ``core_clk`` rising edge and falls on the falling edge one and a
half core cycles later, so its falling edge comes from a negative-edge stage.
A frame's slot 0 is launched on the ``core_clk`` rising edge one cycle before
the ``frame_clk`` rising edge, and slot 1 on the ``core_clk`` falling edge one
cycle before the ``frame_clk`` falling edge. The receiver samples slot 0 on
the rising and slot 1 on the falling edge of ``frame_clk``.

The divider, the slot 1 register and the output registers are cleared by
``rst_n`` alone, which is the only reset that can cut a ``frame_clk`` pulse.
The core reset of a soft reset or of BIST entry comes from a register, so it
begins on a ``core_clk`` rising edge. A pulse that rises at or before that
edge ends whole, falling 1.5 cycles after its rise with both slots on time,
and no pulse rises after it. The divider then waits in phase 0, where each
rising edge launches an empty slot, so ``frame_d`` is zero and ``frame_clk``
low until the release. The divider starts again from phase 0 at the
release, so its phase against the word boundary is one of three.

Register ring
~~~~~~~~~~~~~

``ring_din`` shifts through one chain of all ring registers to ``ring_dout``
on ``ring_clk``. A ``ring_load`` pulse copies the chain's configuration
fields to their shadow registers, leaves those fields in the chain as they
are, loads the chain's status fields with the counter snapshot taken at the
previous ``ring_load``, and requests a new snapshot. Fresh counters therefore
need two loads, and a repeated load changes no configuration.

Configuration crosses to the core and crossing domains as shadow registers
with a synchronized update toggle. The domain-side copies are reset by
``rst_n`` alone, follow the shadows while their domain is in soft reset and
load them on each update, so a load that also ends a soft reset loses
nothing. The core copy of ``watchdog_reload`` is held between 26 and 190
cycles (a written 0 takes effect as 26). Under 25 a live lane would die
between its word events, which come 23 to 25 cycles apart, and the merge
could pass its hits early, so 26 keeps one cycle of margin. Up to 190 a
stopped lane holds the merge for at most eight word periods (see Queue
depth), and the breaker's count starts at most ten periods before the group
being sent (see Merge).
Each bound shows at the ports in ``lane_dead``, since a stopped lane is dead
from R+1 cycles after its last event (see Head buffers and watchdog). At the
lower bound the frames do not show it while the front end is in step. A stopped
lane holds back only hits of its last period or later, and those reach their
heads with the next events, about 32 cycles after its last one, when it is
already dead at any reload up to 30. The chain
keeps the value as written, so a read returns it. The soft reset fields
themselves reach their domains through synchronizers. Counters cross the other way as a snapshot under a request
and acknowledge handshake. The core side's snapshot logic is reset by
``rst_n`` alone, so it answers during a core soft reset, with the counters at
zero. Every counter saturates and is cleared by its domain's reset only.

BIST
~~~~

One engine drives all eight macros' BIST ports at once with March C-:
``up(w0)``, ``up(r0,w1)``, ``up(r1,w0)``, ``down(r0,w1)``, ``down(r1,w0)``,
``up(r0)``, over addresses 0 to 511. Port A does each element's reads and
port B its writes one cycle later, and one idle cycle separates the elements,
so port B's last write of an element ends before port A's first read of the
next, and the two ports never address one word in one cycle. A broadcast bus
(9-bit address, a 2-bit data pattern, read, write and compare strobes) feeds
a local fan-out in each SRAM wrapper that expands the pattern to the 32 data
and mask pins, compares the captured port A data and keeps a sticky fail
flag. Beside each 256x32 macro the fan-out gates the enables and the compare
with address bit 8, so the upper half of the sweep does not revisit its
words. The data pattern is repeated over the word (``00`` all zeros, ``11``
all ones). A run takes about 3,100 cycles.

``bist_mode`` is synchronized into ``core_clk``. While it is high the
functional core logic is held in reset. On entry the engine holds ``MEN`` and
``BIST_MEN`` low, raises ``BIST_EN`` from a register, waits one cycle and
starts. After the run it holds the enables low with ``BIST_EN`` high until
``bist_mode`` falls. On exit it lowers ``BIST_EN`` with the enables low and
releases the core reset only after ``BIST_EN`` has been low for one cycle, so
the rate tables are cleared again. The results (done, and a fail flag per
macro) are reset by ``rst_n`` alone and kept until the next run. Every
macro's ``A_DLY`` and ``B_DLY`` are tied to 1.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - pad, north
     - 8.3167 ns
     - everything after the input synchronizers
   * - ``xing_clk``
     - pad, north
     - 24.9501 ns
     - lane sampling and word assembly
   * - ``ring_clk``
     - pad, north
     - 100 ns
     - register ring
   * - ``frame_clk``
     - ``core_clk`` divided by three, on its pad
     - 24.9501 ns
     - frame output

``rst_n`` is asserted asynchronously and released through a
``baryte_reset_sync`` in each domain. The core domain's reset is also
asserted by the ring's ``core_soft_reset`` and by BIST, and the crossing
domain's by ``xing_soft_reset``. These reach their domains through
synchronizers. In ``test_mode`` every domain reset is taken straight from
``rst_n``, so that scan controls it.

What each reset does alone is given in the interface document.

Modes
   ``func``: ``bist_mode``, ``test_mode`` and ``scan_en`` are 0. ``bist``:
   ``bist_mode`` is 1, the BIST engine owns every macro's BIST port at
   ``core_clk`` speed. ``shift``: ``test_mode`` and ``scan_en`` are 1 and
   every scan clock runs at 20 MHz. Scan flip-flops replace every flip-flop
   but the synchronizer first stages, and eight chains are stitched by
   placement within each clock domain, so no lockup latch is needed. Chains
   take ``scan_in[7:0]`` on ``lane_d[7:0]`` and give ``scan_out[7:0]`` on
   ``frame_d[7:0]`` while ``test_mode`` is 1.

Clock gating
------------

Most of the core's power is clock power, and most registers load rarely, so
release 2.0 puts the register groups that load in a small share of cycles
behind clock gates. A register group is a set of flip-flops with one load
condition. Each copy of a group (one per lane, per group of four lanes, per
slot or per head entry) gets its own ``baryte_clock_gate``, placed beside its
flip-flops. The gated flip-flops load on every edge of their gated clock
with no enable of their own, so synthesis leaves no feedback multiplexer in
front of them, and their asynchronous resets are unchanged. The gate's
enable is therefore the group's whole load condition: every functional
load, the clear after reset, every ring-driven load and every BIST port
operation. Soft resets and BIST hold a domain in its asynchronous reset,
which needs no clock edge, so they add nothing to an enable.

The function at the ports and in the ring registers is that of release 1.1,
cycle for cycle. A few groups hold a value where release 1.1 loaded one that
nothing reads. A pipeline stage's address and tag, for example, now keep
their last value while the stage is empty, and a dying lane's event horizon
takes whatever period is on its input while ``event_seen`` falls. Every
reader of these registers also checks the valid bit that goes with them.

Gated groups
~~~~~~~~~~~~

The counts are at the built ``HEAD_DEPTH`` of 3, which gives 266 gates over
4,249 of the 6,174 flip-flops in synthesis. Signal names are those of the RTL.

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops a copy
     - gates
     - enable
   * - input held word and toggle (``xing_clk``)
     - 20
     - 16
     - ``word_event``
   * - input word event (status, channel, tag, period)
     - 19
     - 16
     - ``toggle_change``
   * - input error counters
     - 16
     - 16
     - ``event_valid`` with a parity error and the parity counter below 255,
       or a tag error and the tag counter below 255
   * - rate wait register (hit, channel, tag, period)
     - 18
     - 16
     - ``in_valid[lane] && !(grant[lane] && !wait_valid[lane])``
   * - rate stage 1 (address, tag, period)
     - 19
     - 4
     - ``event_issue || sweep_issue``
   * - rate stage 2
     - 19
     - 4
     - ``stage1_event || stage1_sweep``
   * - rate output (lane, hit, channel, tag, period)
     - 20
     - 4
     - ``stage2_event``
   * - rate write-back (address, word)
     - 37
     - 4
     - ``clearing || stage2_hit || stage2_sweep``, which includes the table
       clear after reset
   * - rate history 1 and history 2
     - 37 each
     - 4 each
     - ``write_valid`` and ``history1_valid``
   * - rate and queue read captures
     - 32
     - 4 each
     - ``read_taken``, see below
   * - queue write pointers
     - 8
     - 16
     - ``enqueue && in_lane == lane``
   * - queue read pointers
     - 8
     - 16
     - ``refill_issue && refill_lane == lane``
   * - rate drop counters (``masked_hits``, ``clear_drops``)
     - 8
     - 4 each
     - ``stage2_hit && mask``, and ``hit_issue && clearing``, each with its
       counter below 255
   * - queue drop counter
     - 8
     - 4
     - ``drop`` with the counter below 255
   * - queue hit ages (hits taken per frame group, four lanes)
     - 48
     - 4
     - ``group_tick || bypass || enqueue``
   * - head entries
     - 13
     - 16 times ``HEAD_DEPTH``
     - ``take_new[entry]``, a pop or a push into an empty entry
   * - head event horizon
     - 5
     - 16
     - ``event_valid || dying``
   * - head refill horizon
     - 5
     - 16
     - ``pop || dying``
   * - packer active slot addresses
     - 10
     - 16
     - ``group_end || active_write[slot]``
   * - packer waiting slot addresses
     - 10
     - 16
     - ``waiting_write[slot]``
   * - ring snapshot and acknowledge, in eight slices
     - 51 (the first with the acknowledge 52, the last 45)
     - 8
     - ``snapshot_take``, ``snapshot_request_synced != snapshot_acknowledge``
   * - ring core configuration copies
     - 43
     - 1
     - ``core_take``, an update from the ring or the core domain in reset
   * - BIST sequencer
     - 55
     - 1
     - ``sequencer_enable``, as in release 1.1

Each macro's read capture loads in the cycle after port A reads. Its enable
``read_taken`` is a flip-flop that registers the read enable that the macro
actually uses, ``macro_bist_en ? macro_bist_read : read_enable``, so a BIST
read opens the gate as well as a functional one. Taking the functional read
alone would leave stale data in the capture while BIST compares it and would
fail good macros. The macros' ``DOUT`` holds between reads, so the capture
holds what release 1.1 captured there.

The horizons have only five flip-flops a lane, below the eight at which a
gate usually pays. They are gated all the same because they load in about
4% of cycles, and the release 1.1 power figures put the saving at about
0.38 mW for each of the two groups, after the 0.04 mW that its 16 gates
cost.

Groups left ungated
~~~~~~~~~~~~~~~~~~~

* The watchdogs reload or count in every cycle at full rate.
* The input sampling and alignment registers, the rate window counters and
  the sweep, and the ring chain load in every cycle of their clock.
* Synchronizers and reset stages must see every edge.
* The valid bits of the rate pipeline and write-back, the head valid, free
  and live bits, the merge state, the packer's control, slot word and
  launch registers and the BIST fan-out registers either load in most
  cycles or have fewer than eight flip-flops with one enable.
* The queue's pipeline (write address and data, bypass, word event) loads
  in every cycle and has no stage enable in this release, and its two
  stale flags a lane load in every cycle.
* The ring shadow and the crossing configuration copy save too little for
  a gate.

Enables on the merge loop
~~~~~~~~~~~~~~~~~~~~~~~~~

The gate latches its enable while its clock is low, and its clock arrives
ahead of its flip-flops' by its own delay and the subtree below it, so an
enable must settle earlier than a data input would. The merge's one-cycle
select and pop is the worst setup path of the design (+0.229 ns at the slow
corner in release 1.1), and two enables are decided by that cycle's pop.
For both, ``baryte_core`` has the parameter ``WIDE_POP_ENABLES`` (0 by
default), which it passes to every ``baryte_lane_head``. At 1 these gates
take a wider enable that waits for no compare and still covers every load,
and their flip-flops keep a load select on ``pop`` in their data path, as in
release 1.1. A pop needs a valid head, so any valid entry covers it. The
function is the same at both settings, so the choice can be made from the
timing of the placed design.

.. list-table::
   :header-rows: 1

   * - group
     - enable at 0
     - enable at 1
   * - head entries
     - ``pop || (push_valid && !entry_valid[entry])``
     - ``push_valid`` or any valid entry in the lane
   * - head refill horizon
     - ``pop || dying``
     - ``entry_valid[0] || dying``

The packer's slot writes take the hit that the merge registers at the end
of its pop cycle, so their enables start from flip-flops and are not on the
loop. No other enable depends on the pop.

Test
~~~~

Every gate's ``SCE`` is driven by ``scan_en``. In scan shift every gate is
open, so the chains shift through all flip-flops in order. In capture the
gates follow their enables, so the enable logic is tested by scan like any
other logic. ``test_mode`` plays no part in the gates.

Gate names
~~~~~~~~~~

Every gate is the cell ``u_cell`` of a ``baryte_clock_gate`` instance whose
name begins with ``u_gate_`` and names its group. The flow finds gates and
their groups by these hierarchical names, below ``u_core``.

.. list-table::
   :header-rows: 1

   * - instance name
     - group
   * - ``g_input[*].u_input.u_gate_held``
     - input held word
   * - ``g_input[*].u_input.u_gate_event``
     - input word event
   * - ``g_input[*].u_input.u_gate_errors``
     - input error counters
   * - ``g_group[*].u_rate.g_wait[*].u_gate_wait``
     - rate wait register
   * - ``g_group[*].u_rate.u_gate_stage1``, ``u_gate_stage2``, ``u_gate_out``
     - rate pipeline
   * - ``g_group[*].u_rate.u_gate_write_back``, ``u_gate_history1``,
       ``u_gate_history2``
     - rate write-back and history
   * - ``g_group[*].u_rate.u_sram.u_gate_capture``
     - rate read capture
   * - ``g_group[*].u_queue.u_sram.u_gate_capture``
     - queue read capture
   * - ``g_group[*].u_queue.g_pointer[*].u_gate_write_pointer``,
       ``u_gate_read_pointer``
     - queue pointers
   * - ``g_group[*].u_rate.u_gate_masked_hits``, ``u_gate_clear_drops``
     - rate drop counters
   * - ``g_group[*].u_queue.u_gate_drops``
     - queue drop counter
   * - ``g_group[*].u_queue.u_gate_age``
     - queue hit ages
   * - ``g_head[*].u_head.g_entry[*].u_gate_entry``
     - head entries
   * - ``g_head[*].u_head.u_gate_event_horizon``, ``u_gate_refill_horizon``
     - head horizons
   * - ``u_packer.g_slot[*].u_gate_active``, ``u_gate_waiting``
     - packer slot addresses
   * - ``u_ring.g_snapshot[*].u_gate_snapshot``, ``u_ring.u_gate_core_copies``
     - ring snapshot and core copies
   * - ``u_bist.u_gate_sequencer``
     - BIST sequencer

Pipeline and latency
--------------------

We count core cycles from the ``xing_clk`` edge E that samples the last bit
of period ``k``'s words. The held word and toggle change at the next crossing
edge, E+3, and the word event is captured at E+5 to E+7, depending on the
fixed phase of the two clocks and on when the synchronizer resolves. The four
hits of a group are read from port A in the four cycles up to E+10. With the
registered DOUT, the decision and the queue stage, the fourth hit reaches
its head at E+14. The merge can pop the period's oldest hit at E+15, when
every head or horizon is in, and the popped hit is registered at the end of
that cycle. Slot 0 of the group's first frame must be launched one cycle
before the group starts, so the group can start at E+18 at the earliest, with
one cycle of margin for the synchronizer.

With the first event at E+5 and the default ``group_offset`` of 13 the group
starts at E+18 to E+20, depending on the frame phase. A lone hit then leaves
at most 21 core cycles after E, plus the output pad, which is about 7.2
crossings after its last pin bit against the bound of 8. At full rate the
sixteen pops of a period take E+15 to E+30, while slot ``i`` is launched at
about ``start - 1 + 1.5 i``, so every slot is filled in time.

Floorplan
---------

The core is a square of 1,701 um, fixed at RTL freeze from 56%
utilization (see RTL freeze below), and is built as 1,700.64 x 1,701.0 um
on the site grid. With a ring of 18 pads on each side, bond pads and seal
ring it makes a die of 2,381.2 um square. The eight macros form
four quadrant pairs around a central cross of logic, one pair per group:
group 0 (lanes 0 to 3) in the north-west, group 1 (lanes 4 to 7) in the
south-west, group 2 (lanes 8 to 11) in the south-east and group 3 (lanes 12
to 15) in the north-east.

In each quadrant the 512x32 queue macro lies along the north or south core
edge and the 256x32 rate macro lies inward of it. The two face each other
with their pin edges across a shared channel of about 200 um, where the
group's rate monitor and queue controller are placed. The macros sit flush
with the west and east core edges. The vertical spine between the west and
east pairs and the horizontal band between the north and south pairs take
what is left of the core, 295.0 um and 587.5 um as the floorplan stage
reports them. The head buffers, merge and packer are placed in
the band, with the packer and the frame output stage at its east end beside
the frame pads.

Each lane pin's sampling flip-flop sits beside its pad, so that the board's
input budget does not depend on placement. After global placement the flow
moves each of the 32 to the free row site nearest the middle of its pad's
inner edge and fixes it there, and the floorplan check holds it within 10 um
of the row nearest the pad. A pad in front of a macro gets the nearest row
beside the macro's halo. The rest of each lane's crossing-domain logic
(shift registers, alignment and held word) is left to the timing-driven
placer, since the budget from the sampling flip-flop onwards is a whole
crossing. Lanes 12 and
13 enter on the south side but belong to the north-east group, so their held
words cross the east half of the core. That route only has to meet a bound
of one core cycle, because a held word is stable for eight crossings when
its event takes it.

Every macro has a 20 um halo covered by a placement blockage. Soft blockages
keep the mouths of the channels open for the routes between the channels and
the band. Macro orientation and pin sides are checked by script on the
placed design.

Power
   A core ring on TopMetal1 and TopMetal2 takes current from the five VDD
   and five VSS pads. Straps follow the kit's preferred directions, with
   TopMetal2 horizontal, TopMetal1 vertical and Metal5 horizontal, and
   Metal1 rails run along the rows. Over each SRAM the horizontal Metal5
   straps cross the macro's vertical Metal4 supply pins (``VDD!``,
   ``VDDARRAY!`` and ``VSS!``), connect to them and join the TopMetal1 straps
   above. Decap is at least 8% of the standard-cell area with some in every
   100 um square of rows, and spare cell groups (2% of instances, inputs
   tied) lie within 150 um of any logic.

Routing
   Signals are routed on Metal1 to Metal5. TopMetal1 and TopMetal2 carry
   only the supply.

Sizes and margins
-----------------

Figures that rest on the cell-area estimate or on the SRAM models are
marked as estimates. The SRAM timing below is taken from the kit's Liberty
at the slow corner. The kit's simulation model of the macros is an ideal
behavioral model without timing, and its Liberty gives no leakage.

Time base and queues
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - word period
     - 8 crossings of 3 core cycles
     - 24 core cycles, 199.6 ns
   * - watchdog margin
     - events 23 to 25 cycles apart at the synchronizer output, reload 27
     - 2 cycles, and a stopped lane is dead 3 to 5 cycles after its missed
       event
   * - false lock
     - eight good stepping words at a wrong bit phase
     - about 2^-36 a try
   * - lock time
     - up to eight bit phases, then eight good words
     - at most about 24 word periods (4.8 us), usually 9 to 12
   * - rate table sweep
     - 256 port A reads in the 20 of every 24 cycles that full-rate hits
       leave free, plus 3 cycles of write-back
     - about 310 cycles, against 384 cycles for the shortest window of 128
       crossings
   * - rate table clear
     - 256 entries through port B, one a cycle
     - 256 cycles (2.1 us), under 11 word periods of dropped hits
   * - queue
     - 128 entries filled at one hit per word period
     - 128 word periods (25.5 us), against a stall of at most one watchdog
       reload (27 cycles by default, 190 at most)
   * - head buffer
     - one hit per lane per word period, refill in flight for 2 cycles
     - depth 3 built, depths 1 to 4 drain a backlog (see below), depth 1
       more slowly
   * - register ring
     - 48 configuration bits and 402 status bits
     - 450 bits, 45 us a pass at 10 MHz
   * - BIST run
     - six March elements over 512 addresses, an idle cycle between them
     - about 3,100 core cycles (26 us)

A lane gets at most one hit per word period, and at full rate a group's four
hits reach their heads in four consecutive cycles, so by rate alone a single
head entry carries the load. A pop empties a one-entry head for three
cycles: the free entry shows in ``head_free`` one cycle after the pop, the
refill read is issued in that cycle, and the data reaches the head through
the registered DOUT three cycles after the pop. Were the lane's horizon
simply invalid for those three cycles, a backed-up depth-1 lane would hold
the merge back after every pop, and 16 backed-up lanes would drain only one
hit every four cycles, six a word period against 16 arriving. The refill
horizon removes that stall. At depth 1, 16 backed-up lanes pop their hits
of one period on 16 consecutive cycles, and the next period's hits follow
once the last of those lanes has its refill, about 20 cycles a period
against the 24 of a word period, so a backlog drains, though more slowly
than at depth 3, where the pops run one a cycle. A second entry keeps
the lane's next hit in flip-flops while the refill runs, and a third absorbs
a pop and a refill that meet. Each entry is 13 bits (tag and channel) and a
valid flag, so depth 3 costs 672 flip-flops over 16 lanes.

Queue depth
~~~~~~~~~~~

A lane gets at most one hit a word period, so its queue grows by one entry
for every word period in which the merge holds its head. While every live
lane keeps its period count in step with the others, a head is held for a
bounded time.

.. list-table::
   :header-rows: 1

   * - cause
     - derivation
     - longest hold
   * - a lane stops making events
     - its horizon stays put until its watchdog expires, 191 cycles at most
       with the reload held to 190
     - 8 word periods
   * - a held head more than 63 crossings behind the live horizons
     - cannot arise, since a head behind the schedule leaves without waiting
       for horizons once no stopped lane holds it (see Merge)
     - none
   * - a live lane whose count is ``k`` periods behind the others (``k`` up
       to 7)
     - its horizon passes each tag ``k`` word periods late
     - 7 word periods

Added up, a head waits at most about 15 word periods, so a queue holds at
most about 15 of its 128 entries. For example, with ``watchdog_reload`` at
190 (any written value above it takes effect as 190), a lane that backs up
alone behind a stopped lane holds about 8 hits.
The bound fails only when two live lanes without heads show horizons 64
crossings apart (see Merge). Every other lane then fills at one entry a word
period, keeps ``HEAD_DEPTH`` hits in its head and 128 in its queue, and its
next hit is the first dropped and counted in ``queue_drops``, 131 word
periods (26.1 us) after the hold began at depth 3. When the hold ends, the
hits that waited leave as late heads and are counted late (see Merge).
The masked run holds two
marker lanes eight periods apart and reads ``queue_drops`` rising by exactly
57 (three live lanes) and 76 (four) between two snapshots taken once the
queues are full, and every other run expects no drop.

Latency
~~~~~~~

The Pipeline and latency section counts from the ``xing_clk`` edge E that
samples a word's last bit, and takes the first word event after reset at
E+5. Over every phase of the two clocks and every synchronizer outcome, the
first event comes at E+5 to E+7, so the budget works out as follows with the
default ``group_offset`` of 13.

.. list-table::
   :header-rows: 1

   * - step
     - core cycle
   * - held word and toggle change
     - E+3
   * - word event captured
     - E+5 to E+7
   * - fourth hit of a group read from port A
     - E+10 at the latest
   * - that hit in its head buffer
     - E+14
   * - first pop of the period, registered
     - E+15
   * - frame group start (first ``frame_clk`` rising edge at or after the
       first event plus 13)
     - E+18 to E+22
   * - lone hit sampled by the receiver
     - at most E+22 plus the output pad, about 7.5 crossings

The bound of eight crossings thus holds with about half a crossing to spare
in the worst case. At full rate the sixteen pops of a period come at E+15 to
E+30, one a cycle, and slot ``i`` is launched at the group start less one
plus ``1.5 i`` cycles, so every pop is ahead of its slot.

Core and die
~~~~~~~~~~~~

The outline was frozen at RTL freeze from the placed database (see RTL
freeze below) and is the one built. Sizes follow the kit's grids: the core
is 3,543 sites of 0.48 um wide and 450 rows of 3.78 um high, and its lower
left corner is the first grid point at least 340 um from the die edge.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - rate macros
     - 4 x 702.83 x 136.97 um2
     - 0.385 mm2
   * - queue macros
     - 4 x 685.49 x 219.77 um2
     - 0.603 mm2
   * - standard cells after scan and placement repair
     - placed database at RTL freeze
     - 0.626 mm2
   * - core area at 56%
     - (0.626 + 0.988) / 0.56
     - 2.882 mm2, a square of 1,697.7 um
   * - core side
     - rounded up to 450 rows of 3.78 um
     - 1,701.0 um nominal
   * - core as built
     - 3,543 sites of 0.48 um by 450 rows
     - 1,700.64 x 1,701.0 um, 2.893 mm2
   * - spine
     - 1,700.64 - 2 x 702.83 between the rate macros (329.7 um between the
       queue macros)
     - 295.0 um
   * - band
     - 1,701.0 - 2 x (219.77 + 200 + 136.97)
     - 587.5 um
   * - core edge to die edge
     - I/O cell 180 + bond pad 70 + seal ring 70 + margin 20 um, the core
       corner on the site and row grid
     - 340 um (340.32 west, 340.24 east, 340.2 south, 340.0 north)
   * - die side
     - 340.2 + 1,701.0 + 340
     - 2,381.2 um, 5.670 mm2
   * - pad row
     - 18 pads of 80 um between two 180 um corners, plus bond pad and seal
       ring at both ends
     - 2,080 um needed against the 2,381.2 um die side

The I/O row between the corner cells is 1,741.2 um, the core side and its
20 um margins, so each side's 18 pads fill 1,440 um of it and the die is
core-limited. The pads are spread at a pitch of 95 um. A core under about
1,600 um would bring the spine under 200 um, and the macro pairs would
have to be rearranged.

The pre-freeze plan sized the core from the estimate of 31,000 placed cells
(about 0.58 mm2), which gave a core of 2.80 mm2, a side of 1,673 um and a
die of 2,353 um. The frozen outline replaced it, and no figure above rests
on it.

Supply
~~~~~~

The static IR drop limit is 2% per rail at 1.25 times the heavier of the
full-rate and BIST loads. Static drop is linear in current, so the limit at
the simulated load is 2% / 1.25 = 1.6%, which is 19.2 mV on the 1.2 V
supply, for VDD and for VSS each. The design is one flat level, so this
level takes the whole budget. The SRAMs' share of the current comes from
their Liberty's internal power, so the IR figure is an estimate where the
macros dominate, as in the BIST load.

Frame output
~~~~~~~~~~~~

Slot 0 is launched on the ``core_clk`` rising edge one cycle before the
``frame_clk`` rising edge, and slot 1 on the falling edge one cycle before
the ``frame_clk`` falling edge. The next slot follows half a cycle after
each ``frame_clk`` edge. Data and ``frame_clk`` leave through the same
``sg13g2_IOPadOut30mA`` pads, which take about 3.9 ns to fall and 4.1 to
4.4 ns to rise at 10 pF at the slow corner, so the pad delay cancels but for
the difference between a rising and a falling output, at most about 0.5 ns.
The ``core_clk`` input pad delays a falling edge 0.55 to 1.06 ns more than a
rising one, depending on the clock's transition at the pin. On the register
tree that would delay ``frame_clk``'s falling edge against the next slot 0,
which starts on a rising edge. The clock tree therefore gives the
falling-edge registers (slot 1 and the divider's falling half) a shorter
branch of their own, aligned so that their falling-edge clock arrives near
the mean of the rising-edge registers; in the third whole sign-off run the
check of registers on port paths read at most 0.16 ns for ``core_clk`` at
every corner.

.. list-table::
   :header-rows: 1

   * - at the pins
     - slot 0
     - slot 1
   * - launch to sampling edge
     - 8.3 ns
     - 8.3 ns
   * - setup the receiver needs
     - 4.5 ns
     - 4.5 ns
   * - hold
     - about 4.2 ns, more with the asymmetry
     - about 3.1 to 3.6 ns

After the 0.75 ns setup uncertainty of ``frame_clk`` and the pads' rise and
fall difference, about 2.5 ns of setup remain on each edge for clock skew
between the launch flip-flops and the divider.

SRAM paths
~~~~~~~~~~

The macros' clock-to-output time at the slow corner is 5.3 ns for the 256x32
and 6.6 ns for the 512x32, so every ``DOUT`` bit is captured by a flip-flop
placed beside the pin, with no logic in between. The macros' input hold is
about 1 ns at the slow corner, so their clock pins are tapped about 0.7 ns
ahead of the flip-flops around them. The early clock shortens the hold that
the driving paths must add to about 0.3 ns and gives the read paths 0.7 ns
more.

.. list-table::
   :header-rows: 1

   * - path
     - derivation
     - left for wire and setup
   * - queue read
     - 8.32 - 6.6 + 0.7 - 0.25 (uncertainty)
     - about 2.2 ns
   * - rate read
     - 8.32 - 5.3 + 0.7 - 0.25
     - about 3.5 ns
   * - flip-flop to macro input
     - 8.32 - 0.7 - 0.25, with the address setup below zero
     - about 7.4 ns

RTL freeze
----------

The RTL is frozen from the commit that states it in its message. The freeze
followed the first placement at ``HEAD_DEPTH`` 3 with the scan chains
stitched, in which the bench, coverage and mutants passed and ``core_clk``
met the placement target (worst slack -0.25 ns against -0.42 ns). From then
on an RTL change needs a reason from a report, a review finding or a failing
test, written in its commit message.

Utilization is the area of the standard cells after scan stitching and
placement repair, plus the area of the eight macros, over the core area.
Clock-tree buffers, spare cells, decap and fill are not counted. On that
placed database the cells took 626,322 um2 and the macros 987,667 um2. At
56% the core needs 2.882 mm2, a square of 1,697.7 um, which was rounded up to
450 rows of 3.78 um, 1,701.0 um. That outline gives 55.8% and is not grown
again.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 1,701.0 um nominal, 1,700.64 x 1,701.0 um as built, 2.893 mm2
   * - core edge to die edge
     - 340 um (I/O row 180 um, bond pads 70 um, seal ring offset 70 um,
       core margin 20 um)
   * - die
     - 2,381.2 um square, 5.670 mm2
   * - spine between the west and east macro pairs
     - 1,700.64 - 2 x 702.83 = 295.0 um
   * - band between the north and south rate macros
     - 1,701.0 - 2 x (219.77 + 200 + 136.97) = 587.5 um
