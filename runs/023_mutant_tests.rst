023 Directed tests at request boundaries and the surviving mutants
==================================================================

Three faults were listed against the trial netlist: a buffer overflow met by a hold was
counted only as a restart, a calibration write at a core soft reset request could change
the entry of an access reported as refused, and the lane merge lost records after four
preset jumps in one ``slot_ready`` stall. Each now has a directed test, written from
*Maryport-BXA interface* and this repository's specification, inside an existing run, since
the bench already has the twelve runs that sign-off allows. The RTL fixes were merged after
the tests were seen to fail.

Directed tests
--------------

``underflow`` ends by running lane 0's rx clock 5% fast with no idle words and starting an
rx soft reset at each of 33 cycles around an overflow. The testbench counts the core cycles
in which two rx edges arrive, which are the cycles where the buffer gains a word, and times
each request from the slip that causes the next overflow. A hold that starts before the
overflow gives one restart, and one that starts after the restart began gives an overflow
and two restarts. Where the hold meets the overflow one restart covers both and the
overflow must still be counted, so that outcome must appear at two or more start cycles.

``lane_refused`` stops lane 1's hits and writes a calibration entry zero to three cycles
after each of four core soft reset requests, changing only the unused bits 31:19. After the
reset the entry is read back and must agree with ``REFUSED``: unchanged when the access was
refused, the written word when it was not.

``preset`` and ``calibration`` send sixteen hits per lane in ten crossings in a row, which
makes every record nine words and holds the later lanes' slot links while the builder reads
the earlier ones, and preset the counter at eight strobes in a row while the records wait.
Every strobe closes a slot, so every window must see its lane's record, on time or late.
The windows whose event shows a lane late are counted by the number of the slot that closes
at their opening strobe and must equal the rise of that lane's ``LATE`` register.
``DROPPED0`` and ``DROPPED1`` must not move, because a dropped event hides its late bits.
The first version had six bursts and six presets.

.. code-block:: text

   before  underflow: rx reset -1 cycles from the slip: 0 overflows, 1 restarts
           underflow: rx reset 0 cycles from the slip: 1 overflows, 1 restarts
           underflow: rx reset 1 cycles from the slip: 1 overflows, 2 restarts
           ERROR: a hold that meets an overflow loses it: one restart with a counted overflow at only 1 start cycle
           preset: ERROR: lane 1: 10 windows without its record but LATE1 rose by 8, so records were lost in the stall
           preset: ERROR: lane 2: 11 windows without its record but LATE2 rose by 9, so records were lost in the stall
   after   underflow: rx reset -2 cycles from the slip: 1 overflows, 1 restarts
           underflow: one restart with a counted overflow at 3 start cycles
           preset: lane 1 late in 22 of the windows of crossings 762 to 825, LATE1 rose by 22

A probe in a scratch copy of the bench (not committed) showed the lane merge's ``missed``
condition at two strobes in lanes 1 and 2, which matches the two records per lane that the
balance found. After the merge of the RTL fixes, the count of one restart with a counted
overflow went from one start cycle to three, and no record was lost in the stall.

============================ ======================= ===========================
Test                         RTL before the fixes    RTL with the fixes merged
============================ ======================= ===========================
Overflow met by an rx hold   FAIL (1 start cycle)    PASS (3 start cycles)
Calibration write at reset   PASS, all 4 refused     PASS, all 4 refused
Presets in a link stall      FAIL (lanes 1 and 2)    PASS (six, then eight)
Ten presets in a link stall  not run                 FAIL (lanes 0 to 2)
============================ ======================= ===========================

The calibration test did not fail before the fix. In all four cases the top refused the
write at its start and the entry was unchanged, because the lane's in-reset flag reaches
the top's decode before the next access can start, as the coverage exclusion of
``bxa_lane_regs`` also states. A write that is already waiting in the lane for its SRAM
when the reset is requested cannot be built at the top's ports, since the register port
takes one access at a time and only that port requests a core reset. The case that the
fix addresses was therefore not reached by any run.

With ten presets in a ten-crossing stall, the lane merge with eight runs still loses
records. A probe in a scratch copy showed 20 ``missed`` strobes over the four lanes. The
specification allows no such loss, so ``preset`` now ends with this second stall and fails
on the current RTL, as a listed miss:

.. code-block:: text

   preset: ERROR: lane 0: 21 windows without its record but LATE0 rose by 17, so records were lost in the stall
   preset: ERROR: lane 1: 22 windows without its record but LATE1 rose by 16, so records were lost in the stall
   preset: ERROR: lane 2: 22 windows without its record but LATE2 rose by 16, so records were lost in the stall

Mutants
-------

Both levels were run with ``--only bench,mutants,coverage -j 4`` after the RTL fixes were
merged (``build/signoff/lane_mut`` with six presets in the stall, ``build/signoff/top_mut2``
with the ten-crossing stall and eight presets, before the second stall was added). The RTL
change moved part of the draw, so the survivors are not all those of run 020.

============================ ========================== ==========================
Figure                       Run 020                    This record
============================ ========================== ==========================
Lane, all modules            25 of 30, 83.3% (85%)      26 of 30, 86.7%
Lane, control logic          16 of 20, 80% (70%)        16 of 20, 80%
Lane, lines                  98.8%, 805 of 815          99.0%, 809 of 817
Lane, branches               97.2%, 311 of 320          97.2%, 316 of 325
Top, all modules             24 of 30, 80% (85%)        25 of 30, 83.3%
Top, control logic           18 of 20, 90% (70%)        18 of 20, 90%
Top, lines                   98.9%, 1,293 of 1,308      99.0%, 1,297 of 1,310
Top, branches                97.8%, 526 of 538          98.0%, 532 of 543
============================ ========================== ==========================

The bar is in parentheses. The lane passes both bars, so its pending row now fails as
stale and must be removed. The top still misses the bar over all modules by one. With six
presets in the stall the top caught 24 of 30 (``build/signoff/top_mut``), and the longer
stall caught the run length bit of ``bxa_lane_merge.sv:60``.
The lane's figures are from the bench with six presets in the stall, before the stall was
added to ``calibration``.

Lane survivors and their tests:

=================================== ================================================ ==========
Survivor                            Test                                             Result
=================================== ================================================ ==========
``bxa_lane_merge.sv:103``, bit 2    eight presets in a link stall in ``calibration``  not rerun
of the run count                    (lane 0 holds seven runs)
``bxa_reset_sync.sv:13``, rx base   none: the rx domain leaves ``rst_n`` one rx      survives
reset first stage held at 1         clock early, and no port is fixed to that edge
``bxa_slot_bank.sv:156``, stale     none yet: needs a check of the ``dropped`` flag   survives
slot not marked dropped             on the record of a slot that a preset revisits
``bxa_slot_bank.sv:164``, a hit     none yet: needs nine hits in a second slot       survives
marking one slot of bank 0          number of one bank
``bxa_cal_access.sv:51``, access    none: it writes the same word or reads the       survives
issued again while it waits         same data once more
``bxa_slot_bank.sv:84``, no abort   the ten-crossing stall in ``calibration``        not rerun
of a streaming read-out
``bxa_elastic_read.sv:339``, a bit  none yet: needs a buffer held off centre on      survives
of the comparison count             alternate comparisons, so that only the pull
                                    moves it
``bxa_slot_bank.sv:153``, a slot's  none yet, as for line 156                        survives
tag not set at close
=================================== ================================================ ==========

``reset_core`` also gained two checks aimed at survivors of run 020. It sends 33,000 hit
words behind a header out of sequence to lane 3, so ``UNLOCKED_HITS`` must read 65535
after 66,000 unlocked hits and 0 after a write, which covers the saturation value of
``bxa_event_counter.sv:23``. That mutant was caught in this draw. It also requires lane 2
to be on time in every event whose window opened from four crossings before its release
from core reset on (21 events).

Top survivors and their tests:

=================================== ================================================ ==========
Survivor                            Test                                             Result
=================================== ================================================ ==========
``bxa_lane_merge.sv:60``, bit 0 of  the ten-crossing stall in ``preset``, whose      caught
the run length in the extend        consecutive closes must extend one run
compare
``bxa_top_assembly_engine.sv:113``, lane 2 on time in the events right after its     survives
``later_match`` inverted            core reset, in ``reset_core``
``bxa_elastic_read.sv:315``, the    none: the specification fixes every 16th          survives
pull compare constant               comparison, not which crossing it falls on
``bxa_write_queue.sv:46``, entry 2  none: three hits wait without a pop only while   survives
taking entry 3                      a core soft reset stops the lane, which clears
                                    the queue
``bxa_reset_sync.sv:13``, lane 2's  none: the read side restarts and discards the    survives
rx domain reset stage held at 1     words written across the reset either way
``bxa_clock_mux.sv:9``, scan clock  none: shows only in ``scan_mode``                 survives
inverted at lane 0
``bxa_lane_clocking.sv:113``, stop  none: the lane enters reset after one stop cycle  survives
count compare inverted              instead of four, and the ports show the same
                                    cycles
``bxa_slot_bank.sv:131``, closed    none yet: needs a preset back by fewer than 16   survives
slot not seen as stale              crossings while the slot just closed still
                                    holds unread hits
=================================== ================================================ ==========

The on-time check after a core reset did not catch ``later_match`` inverted. The first
record that lane 2 offers after its release is evidently for the crossing that the engine
has open, so the case where the head holds a later crossing was not built. It passes on
the design and stays in.

The ten-preset stall
--------------------

The specification and the interface document were changed with the eight-run store: a
crossing that closes while all eight runs are owed gets no record, and the lane is late in
its event. The ten-preset stall had been written against the earlier text, which allowed no
lost record, and failed on every lane. Up to eight jumps the check still balances the
windows without a record against ``LATE`` exactly. Past eight it now checks that ``LATE``
never rose by more than those windows, and prints the records lost past the store:

.. code-block:: text

   bench: lane 0 late in 21 of the windows of crossings 879 to 944, LATE0 rose by 17
   bench: lane 0: 4 records lost past the store of eight runs, each window late
   bench: lane 1: 6 records lost past the store of eight runs, each window late
   BENCH PASS

With the testbench so, both levels were run again with ``--only bench,mutants,coverage``:

============================ ========================== ==========================
Figure                       Partition                  Top
============================ ========================== ==========================
All modules                  26 of 30, 86.7% (85%)      25 of 30, 83.3% (85%)
Control logic                16 of 20, 80% (70%)        18 of 20, 90% (70%)
Bench items                  13 of 13                   20 of 20
============================ ========================== ==========================

The top's survivors in the draw of all modules are ``bxa_top_assembly_engine.sv:113``,
``bxa_elastic_read.sv:322``, ``bxa_write_queue.sv:46``, ``bxa_reset_sync.sv:13`` and
``bxa_clock_mux.sv:9``, with the reasons in the table above. The top stays one mutant short.

Not run
-------

The lane's mutant check was not repeated with the stall in ``calibration`` before the last
run above. Gate-level simulation and the four-state simulator were not run for this record.
The whole bench takes 3.8 s.
