Baryte-Concentrator interface
=============================

This document gives what is seen at the pins and in the register ring of
``baryte_chip``, enough to verify the design from. Word and frame formats,
the time base and the units are described in the Baryte-Concentrator
specification.

Ports
-----

Every signal port has its own pad: ``sg13g2_IOPadIn`` on inputs and
``sg13g2_IOPadOut30mA`` on outputs.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - side
     - clock
     - function
   * - ``lane_d[13:0]``
     - in
     - west
     - ``xing_clk``
     - lanes 0 to 6, lane ``k`` on ``lane_d[2k+1:2k]``; ``scan_in[7:0]`` on
       ``lane_d[7:0]`` in ``test_mode``
   * - ``lane_d[27:14]``
     - in
     - south
     - ``xing_clk``
     - lanes 7 to 13
   * - ``lane_d[31:28]``
     - in
     - north
     - ``xing_clk``
     - lanes 14 and 15
   * - ``core_clk``
     - in
     - north
     - 
     - core clock, 120.24 MHz
   * - ``xing_clk``
     - in
     - north
     - 
     - crossing clock, 40.08 MHz
   * - ``ring_clk``
     - in
     - north
     - 
     - ring clock, 10 MHz
   * - ``rst_n``
     - in
     - north
     - asynchronous
     - reset, active low
   * - ``ring_din``
     - in
     - north
     - ``ring_clk``
     - ring serial input
   * - ``ring_load``
     - in
     - north
     - ``ring_clk``
     - ring load, active high for one ``ring_clk`` cycle a load
   * - ``ring_dout``
     - out
     - north
     - ``ring_clk``
     - ring serial output
   * - ``test_mode``
     - in
     - north
     - static
     - scan test: bypasses the reset synchronizers and puts
       ``scan_out[7:0]`` on ``frame_d[7:0]``
   * - ``scan_en``
     - in
     - north
     - static
     - scan shift enable, which also holds every clock gate open (from
       release 2.0; release 1.x opened them on ``test_mode``)
   * - ``bist_mode``
     - in
     - north
     - asynchronous
     - runs the BIST while high, with the functional core in reset
   * - ``frame_d[12:0]``
     - out
     - east
     - ``frame_clk``, both edges
     - slot 0 for the rising and slot 1 for the falling edge
   * - ``frame_clk``
     - out
     - east
     - 
     - ``core_clk`` divided by three, 50% duty cycle
   * - ``VDD``, ``VSS``
     - supply
     - 
     - 
     - core supply: one pair on west, south and east, two pairs on north
   * - ``IOVDD``, ``IOVSS``
     - supply
     - 
     - 
     - pad supply: one pair on west, south and east

Lanes are sampled by ``xing_clk`` with 12 ns of input delay and 2 ns of hold
at the pin. Frame slots are launched one ``core_clk`` cycle before their
``frame_clk`` edge, which gives the receiver 4.5 ns of setup on each edge
with 10 pF on every output. Each slot stays on the pins until one core
cycle before the next edge, so the receiver has about half a core cycle
(4.2 ns) of hold on each edge, less the pads' rise and fall difference
(slot 1, launched on the falling edge, keeps about 3.1 to 3.6 ns). The ring
pins have 40 ns of input and output delay against ``ring_clk``.

Register ring
-------------

The chain is 450 bits long. Bit 0 drives ``ring_dout``. On every rising
``ring_clk`` edge with ``ring_load`` low the chain shifts one place towards
bit 0 and ``ring_din`` enters at bit 449. To write the chain, present bit 0
first on ``ring_din`` and shift 450 times. To read it, sample ``ring_dout``
before each shift, bit 0 first.

A rising edge with ``ring_load`` high is a load instead of a shift:

- the configuration fields (bits 47:0) are copied to their shadows and stay
  in the chain as they are, so a repeated load changes nothing,
- the status fields (bits 449:48) are loaded from the snapshot taken at the
  previous load, and
- a new snapshot of the counters is requested.

The new snapshot is ready four ``ring_clk`` cycles after the load that
requested it, and ``ring_clk`` must keep running until then. It holds the
counters and ``lane_dead`` bits of the core cycle that starts at the second
``core_clk`` rising edge after the load edge, or at the third when the load
edge comes too close before a ``core_clk`` rising edge for the synchronizer. A load while a
snapshot is still pending leaves the status fields as they are and requests
nothing. Reading fresh counters therefore takes two loads at least four
cycles apart, with a read after the second.

A load copies whatever the chain's configuration fields hold. Between two
loads the chain is either not shifted at all, or shifted by a whole 450-bit
pass that puts the wanted configuration back in place. Reading the chain
with ``ring_din`` looped back from ``ring_dout`` does that.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - width
     - reset
     - domain
     - function
   * - 0
     - ``core_soft_reset``
     - 1
     - 0
     - core
     - holds the core domain in reset while 1
   * - 1
     - ``xing_soft_reset``
     - 1
     - 0
     - crossing
     - holds the crossing domain in reset while 1
   * - 9:2
     - ``watchdog_reload``
     - 8
     - 27
     - core
     - watchdog reload value, in core cycles. A written value under 26
       (0 included) takes effect as 26, and one over 190 as 190, while a
       read returns the value written (see Watchdog reload)
   * - 14:10
     - ``group_offset``
     - 5
     - 13
     - core
     - core cycles from the first word event to the earliest start of its
       frame group, values under 3 taken as 3
   * - 30:15
     - ``rate_window``
     - 16
     - 1024
     - core
     - rate window in crossings, values under 128 taken as 128
   * - 44:31
     - ``rate_threshold``
     - 14
     - 255
     - core
     - a strip whose count in a window exceeds this is masked for the next
       window
   * - 47:45
     - ``align_drop``
     - 3
     - 4
     - crossing
     - bad words in a row that drop a lane's lock, 0 taken as 1

Watchdog reload
~~~~~~~~~~~~~~~

The core holds the reload that takes effect between 26 and 190 cycles.
Under 25 a live lane would die between its word events, and 26 keeps one
cycle of margin. Up to 190 a stopped lane holds the merge for at most eight
word periods, which is the hold that the specification's queue depth bound
counts, and the breaker's count starts at most ten periods before the group
being sent, so it still ranks heads up to five periods past that group in
time order (specification, Merge). The merge takes every head behind the
schedule as late at any reload.
The bound applies when the core copy takes the shadow, on the update after
each ``ring_load`` and in every cycle of a core soft reset. The chain keeps
the field as written. A lane whose chip stops reads 1 in ``lane_dead`` from
R+1 core cycles after the core takes its last word event, where R is the
reload in effect then.

.. list-table::
   :header-rows: 1

   * - written
     - takes effect in the core
     - a read of the ring returns
   * - 0 to 25
     - 26
     - the value written
   * - 26 to 190
     - the value written
     - the value written
   * - 191 to 255
     - 190
     - the value written

Status
~~~~~~

Every counter is 8 bits and saturates at 255. Counters are cleared by a reset
of their domain only.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - function
   * - ``48+16l`` +7:0
     - ``parity_errors[l]``
     - words of lane ``l`` with bad parity or an illegal type
   * - ``48+16l`` +15:8
     - ``tag_errors[l]``
     - good words of lane ``l`` whose period disagrees with its count
   * - ``304+l``
     - ``lane_dead[l]``
     - lane ``l``'s watchdog has expired
   * - ``320+24g`` +7:0
     - ``masked_hits[g]``
     - hits of group ``g`` dropped on a masked strip
   * - ``320+24g`` +15:8
     - ``clear_drops[g]``
     - hits of group ``g`` dropped while its rate table was cleared
   * - ``320+24g`` +23:16
     - ``queue_drops[g]``
     - hits of group ``g`` dropped at a full queue
   * - 423:416
     - ``late_hits``
     - hits dropped because their group had ended
   * - 431:424
     - ``excess_hits``
     - hits dropped because their group's slots were full
   * - 439:432
     - ``window_errors``
     - word events outside their window of the frame schedule
   * - 443:440
     - ``bist_fail_rate[g]``
     - BIST failed on group ``g``'s 256x32 macro
   * - 447:444
     - ``bist_fail_queue[g]``
     - BIST failed on group ``g``'s 512x32 macro
   * - 448
     - ``bist_done``
     - the last BIST run since ``rst_n`` completed (a new run clears it and
       the fail flags at its start)
   * - 449
     - ``schedule_set``
     - the frame schedule has been set since the last core reset

Resets
------

No port accepts a transfer while the logic behind it is in reset, and while
a domain is in reset its outputs show idle values.

``rst_n``
   Resets everything, the ring's configuration included. All lanes search,
   the schedule is unset and the outputs are idle until the lanes lock.

Core soft reset
   Resets the rate monitors, queues, head buffers, merge, packer, counters
   and the frame divider. The reset, like BIST entry, begins on a
   ``core_clk`` rising edge. A ``frame_clk`` pulse that rises at or before
   that edge still falls 1.5 core cycles after its rise, with both of its
   slots, and then ``frame_d`` is zero and ``frame_clk`` is low until the
   release. Only ``rst_n`` cuts a pulse short. The input units keep their lock and go on making words, which
   the core ignores. After the release the rate monitors clear their tables
   for 256 cycles, the first event sets a new schedule, and ``frame_clk``
   restarts at a new phase. The ring and its configuration are unaffected,
   and a snapshot taken during the reset reads zero counters and
   ``schedule_set``, ``lane_dead`` set on every lane, and the BIST results as
   they were.

Crossing soft reset
   Resets the lane sampling, shift registers and alignment state machines.
   The held words and toggles keep their values, so the core sees no event.
   Every lane's watchdog expires 3 to 5 cycles after its missed event,
   the merge stops waiting for the lanes, and the packer keeps its schedule
   and sends empty slots. After the release the lanes search and relock
   within about 24 word periods. Their events then agree with the schedule,
   because the period count comes from the tags.

Requests that meet
------------------

Hit, sweep and clear on one rate entry
   The clear owns the table during the 256 cycles after a core reset, and no
   hit or sweep reads it then. Otherwise hits win port A over the sweep. The
   read-modify-writes of one entry take effect in the order of their port A
   reads, because every pending write is forwarded to a later read of the
   same entry. A hit counted just before the sweep reads its entry goes into
   the old window's count, one after it into the new window's.

Two ports of one macro
   Never address one word in one cycle, in any mode. In the rate tables
   port B writes an entry three cycles after port A read it, and the clear
   uses port B alone. In the queues a refill reads only entries written in an
   earlier cycle. In BIST, port B writes the word that port A read one cycle
   before, and an idle cycle separates March elements.

Queue write and refill
   A hit is written to its lane's queue unless the queue is empty, no refill
   is in flight and the head buffer has a free entry, in which case it goes
   straight to the head buffer. Hits leave a lane in their order of arrival.

Merge pop and lane arrivals
   A hit that reaches a head buffer in a cycle takes part in the next
   cycle's selection. Heads that arrive together are ordered by their tags,
   not by lane or arrival.

BIST entry and exit
   ``bist_mode`` is synchronized, so a change is seen two to three core
   cycles later. Entry resets the functional core at once. Exit releases the
   core reset only after ``BIST_EN`` has been low for one cycle, and the rate
   tables are then cleared as after any core reset. A ``bist_mode`` pulse
   shorter than a BIST run stops the run, and ``bist_done`` stays 0.

``ring_load`` and a soft reset
   A load that ends a soft reset also updates the configuration: the
   domain's copies follow the shadows while it is in reset, so they hold the
   new values when it ends. A load during a soft reset is taken as usual.
   The ring itself is reset by ``rst_n`` only.

Snapshot and counting
   A counter increment in the cycle of the snapshot is in the snapshot or
   in the next one, never lost.
