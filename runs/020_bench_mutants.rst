020 Exact bench clocks, more lane runs and the mutant check at both levels
==========================================================================

The testbench's core clock waited a fixed half period. At the 1 ps time precision 3.1185 ns
rounds to 3.119 ns, so ``clk_core`` ran at 6.238 ns while the rx clocks, whose rising edges
were already placed from an accumulated time, ran at 6.237 ns and their drift rates. Every
lane's drift against the core came out 0.59 period off, and the pin-to-bank latency check
failed on the two lanes that drift late. The core clock and the rx clocks' falling edges now
wait for an accumulated edge time too, and the sign-off bench check reads 6.237 ns for
``clk_core``.

.. code-block:: text

   before  latency: lane 1: rx_clk 6.23873 ns against clk_core 6.23800 ns over 3648 core cycles, so it moved -0.43 periods
           latency: FAIL, 2 problems
   after   latency: lane 1: rx_clk 6.23873 ns against clk_core 6.23700 ns over 3648 core cycles, so it moved -1.01 periods
           latency: PASS, every figure at most 18 cycles

==== ============ =========== ======================== =======================
Lane Drift before Drift after Measured, before drift   Measured, after drift
==== ============ =========== ======================== =======================
0    1.60         1.01        16.91                    16.92
1    -0.43        -1.01       16.56                    16.55
2    1.60         1.01        16.48                    16.50
3    -0.43        -1.01       16.03                    16.02
==== ============ =========== ======================== =======================

Drift is in periods of ``clk_core``, and the measured latency is the highest figure of a hit
that met an empty write queue, in core cycles. During the drift every lane measured 16.00
to 17.00 cycles, the testbench printed 17 or 18 cycles for every lane at both ends, and each
lane made exactly one buffer move (before the fix: 1, 0, 2 and 1). Both negative latency
cases still fail as they must.

Testbench checks
----------------

These checks were added, and all twelve runs pass in both simulators:

- ``reset_global`` starts with register accesses on the scan clock in ``scan_mode`` while
  every soft reset is requested, and none of them takes effect.
- ``calibration`` fills one bank of every lane past eight hits. The refused hit must be
  counted in ``SLOT_FULL`` and flag the record of its own slot, as the RTL does. The
  interface document said the next record, and now says the slot's own.
- ``calibration`` then sends four words with both halves for one bank, for every lane and
  bank. The write queue reaches its depth of four and the high half of the fourth word is
  dropped, counted in ``QUEUE_FULL`` and flagged on the next record. ``QUEUE_FULL`` is now
  checked exactly in every run.
- ``calibration`` ends with bursts of four hits to each of two banks, one lane at a time
  in every fifth crossing, until every one of the 32 slot numbers of every lane has had one.
- ``reset_rx`` and ``reset_core`` raise a lane's soft reset again while it is held or
  being released.

The lane's own configuration now also runs ``reset_global``, ``calibration`` and
``underflow``, so seven runs in all.

Mutants and coverage
--------------------

Both levels were run with ``--only bench,mutants,coverage -j 4`` on the testbench as
committed with this record.

============================ ========================== ==========================
Figure                       Before                     After
============================ ========================== ==========================
Top, all modules             22 of 30 (run 018)         24 of 30, 80% (85%)
Top, control logic           16 of 20 (run 018)         18 of 20, 90% (70%)
Top, lines                                              98.9%, 1,293 of 1,308
Top, branches                                           97.8%, 526 of 538
Lane, all modules            22 of 30                   25 of 30, 83.3% (85%)
Lane, control logic          14 of 20                   16 of 20, 80% (70%)
Lane, lines                  96.3%, 777 of 807          98.8%, 805 of 815
Lane, branches               92.8%, 282 of 304          97.2%, 311 of 320
============================ ========================== ==========================

The bar is in parentheses. The lane's "before" column is its four earlier runs, on the
testbench before the queue overflow and the slot sweep, and on the RTL before its
assertions were changed, which added 8 lines and 16 branches. The three added runs caught
one more mutant in each draw. The queue overflow caught two that let a write queue accept
past its depth, and the sweep caught a count bit of a single slot. At the top the ``scan_mode``
phase, the full slot and the repeated resets gave 23 of 30 and 18 of 20, and the sweep then
caught a bit of an adjudicator's stream count. The control figures pass at both levels. Over
all modules each level misses the bar of 26 by one or two mutants.

Top survivors:

- ``bxa_lane_merge.sv:60``, a bit of the owed-record run length: needs a long ``slot_ready``
  stall, which no run builds.
- ``bxa_top_assembly_engine.sv:113``, ``later_match`` inverted: needs a record at the head
  of a FIFO right after its lane's core reset.
- ``bxa_elastic_read.sv:312``, the pull compare at 13 instead of 15: the pull still comes
  every 16th comparison, and the specification fixes the interval, not its phase.
- ``bxa_write_queue.sv:46``, entry 2 taking entry 3 when nothing is popped: a queue of two
  or more hits always wins the SRAM, so three hits wait without a pop only while a core soft
  reset stops the lane, and that reset clears the queue. The full-queue bursts confirmed it.
- ``bxa_reset_sync.sv:13``, lane 2's rx domain reset held released: the read side restarts
  and discards the words written across the reset either way.
- ``bxa_clock_mux.sv:9``, the scan clock inverted at lane 0's rx clock: shows only in
  ``scan_mode``, where the rx domain is not seen at the register port.
- ``bxa_lane_clocking.sv:113``, the stop count compare inverted: the lane enters reset
  after one stop cycle instead of four, and the ports show the same cycles.
- ``bxa_slot_bank.sv:131``, a closed slot not seen as stale: needs a preset back by fewer
  than 16 crossings while the slot just closed still holds unread hits.

Lane survivors:

- ``bxa_event_counter.sv:23``, the saturation value of a counter: needs about 65,000 events
  in one counter.
- ``bxa_reset_sync.sv:13``, the first stage of the rx base reset synchronizer held at 1: the
  rx domain leaves ``rst_n`` one rx clock early, and no port is fixed to that edge.
- ``bxa_lane_front.sv:94``, the read side not held during an rx soft reset: the reset clears
  the stored valid bits, so the read side takes idle words and restarts after it either way.
- ``bxa_slot_bank.sv:156``, a stale slot at close not marked dropped, and
  ``bxa_slot_bank.sv:153``, one slot's tag not set at close: both need a preset that
  revisits that slot number while it still holds hits.
- ``bxa_slot_bank.sv:164``, a refused hit not marking one slot of bank 0: the full-slot
  burst fills a single slot number per bank, and a burst of nine in every slot number would
  overload the lane.
- ``bxa_cal_access.sv:51``, a calibration access issued again while it waits: it writes the
  same word or reads the same data once more.
- ``bxa_slot_bank.sv:84``, no abort of a read-out still streaming at the next strobe: needs a
  long ``slot_ready`` stall.
- ``bxa_elastic_read.sv:336``, a bit of the comparison count: it moves the pull, which no
  run lets matter, because no run holds the buffer off centre for long.

Gate-level simulation of the lane
---------------------------------

.. code-block:: text

   FAIL  gatesim      2 of 14 items passed, 185 s
         fail synth/test=workload: fails from ones: %Error: bxa_event_queue.sv:164: Assertion failed in bxa_tb.dut.g_queue[0].u_event_queue: 'assert' failed.

Every run except ``reset_global`` failed at time 0 from the all-ones start, on both
netlists, and passed from the three random starts. The lane netlist played no part, because
the RTL testbench failed the same way from all ones. The event queue's assertions were
gated by the top's synchronized core reset, which powers up released. ``rst_n`` is low from
time 0 without a falling edge, so the synchronizer clears only at the first rising edge of
``clk_core``, and until then the assertions compared the counters and pointers of the
power-up state. ``reset_global`` passed because its ``scan_mode`` phase makes the domain
resets follow ``rst_n`` from time 0. The lane's clocked assertions (``bxa_write_queue``,
``bxa_slot_bank``) failed the same way from random starts when the lane ran as RTL, as it
does in the top's netlist simulation.

The RTL's assertions now wait for a clock edge with their reset low, through a flag that
synthesis does not see. After that change the lane's check passes on both netlists, with
the testbench of this record:

.. code-block:: text

   PASS  gatesim      14 of 14 items passed, 241 s

The top's netlist simulation was not run for this record.
