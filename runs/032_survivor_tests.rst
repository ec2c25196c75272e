032 Testbench checks for the mutant survivors of release 1.2
============================================================

Run 031 signed off release 1.2 with nine mutant survivors over the two ECO draws. Six of
them changed behaviour that the documents did not state exactly enough to test, and three
were argued unreachable. This run records the document statements that were added, the
testbench checks written from them, and the function checks of both ECO configurations
with the new testbench. The RTL, the layouts and the constraints are those of run 031.

Statements added to the documents
---------------------------------

* *Maryport-BXA interface*, section Resets: the rx domain shows itself ready at the sixth
  ``rx_clk`` edge after ``rst_n`` rises, and ``cfg_rx_in_reset`` falls at the third or
  fourth ``clk_core`` edge after that.
* *Maryport-BXA interface*, section Uplinks: a preset to an earlier crossing closes slots a
  second time, with a record for each close. Hits still held at the second close are
  dropped, counted in ``REUSED``, and the record has ``dropped`` set.
* *Maryport-BXA specification*, section Elastic buffer (Centring): comparisons are made only
  while the read side runs, at each strobe that reaches the lane, two core cycles after the
  ``bx_strobe`` pin. The numbering pauses while the read side restarts, primes or refills.
  After ``rst_n`` the read side first runs from between the 19th and the 21st core edge.

A first version of the Centring text numbered every strobe from the reset. Read that way,
the unmutated RTL fails and partition mutant 100 passes after ``rst_n``, because the read
side makes no comparison before it first runs (comparison 1 falls at the fifth lane strobe
after the core domain's release). The text was corrected before any check was written
against it. The window of 19 to 21 edges was measured on the RTL over 1,200 lane starts
(every ``rx_clk`` phase in steps of 0.005 period at six ``rst_n`` phases), which all gave
19 or 20, and one edge was added for the crossing.

New checks
----------

Each check sits inside an existing run, so that neither design gains a run. The
testbench patch is ``eco/eco1/tb.patch``.

* ``drift``, before traffic: each lane gets one extra ``rx_clk`` edge before a chosen
  comparison and one missing edge after it, so that d is 3 at that comparison only. This
  is done at each of the 16 comparison numbers in turn, placed from the window above. A
  pull there makes two moves (a skip, then a hold after three agreeing comparisons), and
  any other comparison none. ``MOVES`` is read back after each, and ``RESTARTS`` and
  ``UNDERFLOWS`` at the end show that the numbering did not pause.
* ``reset_global``: after ``rst_n`` rises just after a core edge, each lane's rx field of
  ``STATUS`` must clear two to four cycles after its core field. One read returns both
  fields, so the read latency cancels.
* ``reset_rx``: among the records that close from the rx soft reset request to its release
  write, at least one must be flagged, since the first record after the rx domain's reset
  carries the ``reset`` flag.
* ``preset``: every lane sends eight hits to one bank in three consecutive crossings, and a
  preset back by one crossing closes the third slot again before its record can have been
  read out. Neither event of that crossing may carry a hit, and ``REUSED`` plus ``LATE``
  must rise by at least eight in each lane. This is done for each bank.
* ``calibration``: nine hits go to one bank of one lane every ten crossings, until every
  slot number of every bank of every lane has been filled. Each full record must be on
  time, carry eight hits and be flagged, and ``SLOT_FULL`` must rise once for each.
  Then a preset at a close makes the next strobe reopen the slot whose eight hits are
  being read out. The hits delivered plus the rise of ``REUSED`` must be eight, the record
  flagged, and the next record of that slot empty.

Each check was run against the mutated designs of the sign-off draws, with a bench built
from the same files as the sign-off's mutant bench:

========= ======== ================= =================================================================
Draw      Mutant   Run               First error with the mutant in
========= ======== ================= =================================================================
partition 14       ``reset_global``  rx field of ``STATUS`` cleared 1 to 1 cycles after its core field,
                                     expected 2 to 4
partition 27       ``calibration``   event 2741: lane 1 not flagged after a hit was refused at a full
                                     slot
partition 98       ``calibration``   lane 0: ``REUSED`` rose by 0 when the slot of eight unread hits
                                     reopened
partition 100      ``drift``         lane 0: d = 3 at comparison 412, not a pull, gave 2 buffer moves
top       6        ``drift``         lane 3: d = 3 at comparison 446, not a pull, gave 2 buffer moves
top       13       ``reset_rx``      lane 2: none of the 10 records closed while its rx domain was held
                                     has a flag set
top       103      ``preset``        lane 3: ``REUSED`` rose by 0 and ``LATE`` by 0, but the 8 hits
                                     were still in bank 0 at its second close
========= ======== ================= =================================================================

With no mutant, every run of both lists passed on the mutant benches and on a plain RTL
bench. On the mutant benches, run one after another, the partition's 11 runs took 20.3 s
together and the top's 12 runs 21.1 s, against 40 s. The longest are ``tot_traffic`` at
6.0 s in the partition's list and ``calibration`` at 5.6 s in the top's.

Function checks
---------------

The partition's function checks ran as ``signoff run signoff/bxa_lane_eco1.toml --only
lock,design,bench,mutants,coverage,gatesim`` at commit fa24027, on the layouts of run 031
rebuilt by ``make eco1-bxa_lane eco1-bxa_top``. The top's lock, design, bench, mutant and
coverage checks ran in a CI run of the same commit from a clean clone, which ended with exit
status 0 after 49 minutes while the other runs loaded the machine. The top's gatesim ran in
a run of its own, whose mutant check had not finished when this record was written.

.. code-block:: text

   bxa_lane_eco1  PASS lock, design, bench (16), coverage, gatesim (22), mutants
                  note: survivor 94 (control): bxa_cal_access.sv:51: '!busy' stuck at 1
   bxa_top_eco1   PASS lock, design, bench (20), coverage, mutants (CI run)
                  note: survivor 9 (all): bxa_write_queue.sv:46: bit 0 of a constant inverted
   bxa_top_eco1   PASS gatesim (24)

============================== ============== ============== ============== ==============
Mutants caught                 Partition 031  Partition 032  Top 031        Top 032
============================== ============== ============== ============== ==============
All modules                    28 of 30       30 of 30       27 of 30       29 of 30
Control logic                  17 of 20       19 of 20       19 of 20       20 of 20
============================== ============== ============== ============== ==============

Open points
-----------

* Two survivors remain, both argued unreachable and not proved. Partition mutant 94
  (``bxa_cal_access.sv:51``, ``!busy`` stuck at 1) repeats a calibration access while the
  request is still registered, with the same address and data, and its extra acknowledges
  end before the top can start the next access to that lane. Top mutant 9
  (``bxa_write_queue.sv:46``, entry 2 of lane 0's bank 0 queue takes entry 3 when it does
  not shift) matters only when the queue holds three entries and does not pop, which
  happens only while the back-end hold stops the queue, and the core soft reset that
  follows every hold clears the queue.
* The ``preset`` check takes ``DROPPED`` as read and does not check the ``overload`` bit
  from the repeated crossing number until 16 crossings after it, because the interface
  gives no outcome for the event builder when a preset repeats the crossing just closed.
  It requires ``REUSED`` plus ``LATE`` to be at least eight, not exactly eight.
* The slot link cannot be stalled on purpose at the top, because the uplinks have no back
  pressure, so both checks of a slot closed during its read-out use a preset.
* After each full slot, the next two records are late by the event builder's own figures
  (the full record's five words go first on the link), and the check excuses them.
* The pull check runs at the ``drift`` run's clock phases only, and only after ``rst_n``.
  The documents give no window for the first comparison after a core soft reset, and
  that numbering is not checked.
* The pull check expects exactly two moves at a pull, which reads the Centring rule as
  "three agreeing comparisons make a move". Both mutants are caught under either reading,
  since each moves at a comparison that is not a pull.
* Release 1.2's full sign-off was not run again with this testbench. The checks that read
  the testbench ran (above), and the latency script passed on the RTL with it (16.00 to
  17.00 cycles during drift, as in run 031). The layouts, netlists and constraints are
  those of run 031, which stands as release 1.2's sign-off.
