Maryport-BXA design review
==========================

The plan of Maryport-BXA was reviewed against the requirements before any design work,
and each fault was shown with a concrete failing case. The fixes are part of the
*Maryport-BXA specification*. The last column names the testbench run, proof or check
that covers each case, with its result on the RTL of this commit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Two lanes at the lane rate give 8 hits and a header per crossing (4.5 words). One
       single-port queue passes a word every two cycles, so it fills in about 4,100
       cycles, read-outs then miss their deadline and hits are lost while the uplinks run
       at 56%.
     - High
     - No full fix exists with two single-port SRAMs, since each word costs a write and a
       read. The aggregate limit (about 1.75 hits per cycle, 7 hits per crossing) is
       stated beside the lane rate, and an overloaded queue drops whole events.
     - bench runs workload and overload (pass)
   * - DR-2
     - The event SRAMs' clock-to-output (5.45 ns derated) plus a 2.1 mm route down the
       corridor leaves -0.2 to -0.4 ns of slack on all 128 read data bits. The bank and
       calibration SRAMs keep only 0.1 to 0.2 ns after their output.
     - High
     - Every SRAM's read data goes straight into a register at the macro's pins. The
       uplink path runs register to register down the corridor.
     - placed timing at both levels, runs 012 and 014; sign-off slack after routing at both levels (partition +0.024 ns, top +0.066 ns) and flat timing (+0.024 ns), run 022
   * - DR-3
     - The row of partitions (4 x 900 + 50 + 150 + 50 = 3850 um) did not fit a 3750 um
       die, and the placement of an odd number of banks was undefined.
     - Medium
     - The die is near 3.9 mm x 2.45 mm, derived from the row. The odd bank goes to the
       west column, and the height at ``BANKS`` = 5 is stated.
     - floorplan check in CI (outline 1.58:1, channels 49.92 um, corridor 149.76 um), run 014
   * - DR-4
     - 2.0 + 3.1 ns of nominal insertion becomes 5.36 ns with the 5% derate. Flops in
       ``u_lane0`` and ``u_lane3`` share little of the tree, so derate alone gives about
       0.46 ns of skew and the total reaches 0.96 ns against 0.8 ns.
     - Medium
     - Nominal insertion at most 4.85 ns (1.8 ns top, 3.0 ns partition), 0.3 ns skew in
       a partition, one long common trunk and a balanced four-way split in the top, all
       judged with derates.
     - flat timing of the routed levels, run 022 (``clk_core`` skew 0.496 ns across the block, 0.332 ns in a partition, insertion 2.591 ns)
   * - DR-5
     - With the measured difference pulled to 4, the buffer holds 6 to 7 words, so a hit
       takes 19 to 20 cycles to its bank against 18, and a full-period drift overwrites an
       unread word before three comparisons allow a skip.
     - High
     - The centre is a synchronized difference of 2, which is four words stored.
     - bench run drift (passes, d = 2 at both ends, 17 or 18 cycles to the bank)
   * - DR-6
     - Shifting 0, 1, 0 through a reset synchronizer's second stage clears its domain
       asynchronously during scan shift, chains included.
     - High
     - In ``scan_mode`` a mux after each reset synchronizer drives the domain reset from
       ``rst_n`` and masks the soft resets.
     - scan shift simulation through every chain of both routed levels, and the four-state reset simulation, run 022 (pass)
   * - DR-7
     - An rx soft reset with the write pointer at 6 and the read pointer at 2 changes two
       Gray bits at once. The read side goes on reading stale words, and after release
       both sides work on the same entry within a cycle.
     - High
     - After either domain's reset, an overflow or an underflow, the read side outputs
       idle words until the write side is seen running, then loads its pointer in one
       step. The rx reset clears the stored valid bits. (R2-5 changes the underflow
       case.)
     - bench runs reset_global, reset_rx and reset_core (pass)
   * - DR-8
     - With lane 2's core in soft reset, an access to lane 2 is never acknowledged, so the
       write that would release it can never be made. Skew in the release of ``rst_n``
       does the same in the first cycle after reset.
     - High
     - Each lane returns its synchronized reset state, and the top completes an access
       to a lane in reset by itself (write ignored, read 0, status bit set).
     - bench runs lane_refused and the three reset runs (pass)
   * - DR-9
     - A preset from crossing 1000 to 0 means that crossings 985 to 4079 never close.
       The builder waits for crossing 985, ``slot_ready`` stays low on every lane and
       slots reopen unread. Holding every lane's core in reset does the same.
     - High
     - Windows are counted in strobes and end four strobes after the close. Records for
       crossings with no open window are discarded and counted, and a slot that reopens
       with unread hits drops and counts them.
     - bench runs preset and cores_in_reset (pass)
   * - DR-10
     - A hit passes the window check at the router one cycle before its slot closes,
       then loses the SRAM to the read-out. It is written after the slot has gone to the
       adjudicator and is lost silently or reported 32 crossings later as a false
       pileup partner.
     - Medium
     - The slot's open flag is checked when the write is granted, and a refused write is
       counted as late.
     - bench run late_lane (passes)
   * - DR-11
     - Chip, pixel, TOA and TOT fill 32 bits, so the pileup tag needs a 33rd bit, and one
       item per beat would halve the slot link and queue capacity.
     - Medium
     - The hit item holds lane 2, chip 2, pixel 8, corrected time 10, TOT 9 and pileup 1
       bits. The partitions send lane 0 and the top fills it in.
     - the record checker of every bench run

Second review
-------------

The plan was reviewed again after the fixes above, with the same method.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - The event builder had nowhere to keep a record while its window stayed open. A
       record that arrived while the builder was writing another event had to wait on
       the slot link and could pass the end of its window, so on-time hits were
       discarded.
     - High
     - A record FIFO per lane in the top, sized for four open windows at the lane rate
       plus the longest event write at the aggregate rate (16 words). Lateness is judged
       when a record is offered, so waiting for FIFO space does not make it late.
     - bench runs workload and preset
   * - R2-2
     - The read pointer steps by two on a skip and is loaded on a restart, so its Gray
       code can show a false value for one sample. The write side could then see a false
       full or overflow during recentering and drop words.
     - High
     - Overflow is detected on the read side from the write pointer, which steps by one.
       The write side writes every cycle and no longer reads the read pointer at all,
       because bounded proofs showed that a stop on two consecutive full samples, and one
       on six equal samples, still dropped words while only five were stored.
     - bounded proofs of the buffer (run 013) and bench run drift (passes)
   * - R2-3
     - The soft resets were asserted asynchronously into running logic, so a reset could
       cut an SRAM access or a slot link word in the middle of a cycle.
     - High
     - The lane first blocks its slot link, buffer read, SRAM enables and register port,
       and asserts the reset several cycles later. The top discards a partial record.
     - bench runs reset_rx and reset_core (pass), handshake proof (run 013)
   * - R2-4
     - The core clock's insertion was planned against the uplink and register-port
       budgets, but no latency was stated for the clocks of the logic outside, so the
       budgets had no defined reference.
     - Medium
     - The port budgets count from the mean clock arrival at the port registers, and the
       specification states the latency that the PHY strip and the slow-control block
       must receive.
     - sign-off checks sdc, constrained and clocks on both routed levels, run 022 (pass)
   * - R2-5
     - After an underflow the read side reloaded its pointer to the synchronized write
       pointer minus 2, which can point behind words already delivered, so they were
       delivered again.
     - High
     - After an underflow the read side does not reload. It holds its pointer and
       outputs idle words until the synchronized difference is back at the centre.
     - bench run underflow (passes), duplicate-word proof (run 013)
   * - R2-6
     - A register access to a calibration entry and a hit could meet at the calibration
       SRAM in one cycle, and no rule said which went first.
     - Medium
     - Hits go first. The access waits for a cycle with no hit for that SRAM, which
       every header word gives.
     - bench run calibration (passes)

Later changes
-------------

A change of the architecture after the plan was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L-1
     - The write side stopped on two consecutive samples of the synchronized read pointer
       that showed the buffer full. After ``rst_n`` the write side ran ahead of the held
       read side (write pointer 9, read pointer 0). While priming, the read side loaded 3
       and then 6 (Gray 0010 and 0101), and the first stage caught 0001 across the second
       load. The write side stopped with only five words stored, and words were dropped.
       A stop on six equal samples failed the same way.
     - High
     - The write side writes every ``rx_clk`` cycle and never reads the read pointer, which
       no longer crosses into the rx domain. The read side alone declares an overflow when
       the synchronized difference reaches 5 and restarts near the write pointer, so an
       overwriting word is always the newer one and the restart is counted. Each partition
       therefore has one Gray pointer bus where the requirements count two, and the block
       has four of eight. The miss is listed among the open items under ``gray_bus_count``.
     - Bounded proofs of run 013 pass for an overflow only with five or more words
       unread, no word delivered twice, none older than a restart, and no unread word
       overwritten with nominal clocks. With free clocks the overwrite proof fails at step
       52 and is listed as an expected miss. A write pointer sent in binary is caught at
       step 39. The sign-off crossing check of the partition finds no crossing beyond
       those listed, the write pointer being the only pointer, run 022 (pass). Bench run
       drift (passes). Spread and delay of the four buses in ``runs/gray_buses.rst``, run
       022 (met).

ECO 1
-----

ECO 1 (a TOT threshold in each lane and a revision register) was read against the interface
and the frozen comparison before any work on it, and five cases were fixed in its plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E-1
     - 25 scan flops with reset take about 1,600 um2, and the routed partition of release
       1.1 has about 600 um2 left below the 63% end of its utilization band.
     - High
     - The ECO recovers at least the area that it adds, in place, by downsizing cells and
       removing buffers on paths with setup slack to spare, and reports the area before and
       after.
     - ECO stage's area report and the partition's sign-off placement check, run 031
   * - E-2
     - Leaf buffers are clustered at eight sinks by the Liberty fanout limit, and the
       nearest leaf with room can sit behind an adjudicator's clock gate. A new flop there
       misses writes and counts, and equivalence fails.
     - High
     - New flops join ``clk_core`` only at leaves of an ungated branch with fewer than eight
       sinks, or at a new leaf buffer copied from such a leaf on the same branch.
     - ECO stage's clock report, the sign-off equiv and rtl checks and the bench on the
       netlist, run 031
   * - E-3
     - A resized cell that moves, and the fillers that new cells displace, fail the frozen
       placement comparison unless they are listed.
     - Medium
     - Start cells are locked while new cells are placed, resizing is done in place, and
       only fillers that a new cell overlaps are removed. The removed cells are listed by
       name from the ECO's change report.
     - sign-off frozen check (0 start cells moved), run 031
   * - E-4
     - A hit stored under the old ``TOT_MIN`` would be below the cut under a new one, but it
       is already stored and adjudicated.
     - Medium
     - Each hit is judged once, at the cut, against the ``TOT_MIN`` in force in that cycle.
     - bench runs ``tot_traffic`` and ``tot_threshold``
   * - E-5
     - The released interface gives ``ID`` bits 31:4 as the block code, and the testbench
       checks them. A revision in bits 7:4 would change a released field.
     - Medium
     - The revision is a separate read-only register, ``REVISION`` at 0x0005.
     - bench run ``tot_threshold`` (``ID`` and ``REVISION``) and ``workload``

ECO 2
-----

Release 1.2 was loaded with the inputs below, all within the rated load, and each loss was
traced to its cause before ECO 2 was planned. A fifth case concerns the hand-off
constraints.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E2-1
     - One lane sends a record of 12 hits (7 words) every 24th crossing, the others header
       records. The record is offered in cycle 15 of its window, its event is written in
       cycle 33, and the window that opens in cycle 32 finds all eight table entries in
       use, so that window's event is dropped and every lane's record of it is late. Six
       hits in every lane in one crossing lose windows the same way.
     - High
     - The table holds sixteen windows. The largest crossings that lose no window are
       stated in *Maryport-BXA specification*, section Event builder.
     - bench runs ``window_table`` (fails on release 1.2, passes) and ``window_limit``
       (the stated limits, fails with a table of 13)
   * - E2-2
     - One lane sends eight hits in one bank every eighth crossing. The record is on time
       in cycle 16, its five words hold the slot link until cycle 20, and the next record,
       with no hits, is offered in cycle 17 of its own window, after the four-strobe window
       ended. A record behind a 12-hit record, or behind the read-out of its bank, is late
       the same way.
     - High
     - The window lasts eight strobes, until the lane reopens the slot, so it covers the
       read-out and the link wait of the records before it.
     - bench run ``link_follow`` (fails on release 1.2, passes)
   * - E2-3
     - Six hits in one bank every twelfth crossing of a lane: the next burst arrives during
       the read-out, the write wins every cycle, the six reads take eleven cycles and the
       record is offered after its four-strobe window. Random hits at 1.6 hits per cycle
       made records late in 10 of 16 runs.
     - High
     - The eight-strobe window of E2-2. The example of five hits to one bank in two
       crossings is no longer above the lane rate.
     - bench runs ``bank_burst`` and ``random_rate`` (both fail on release 1.2 and pass)
   * - E2-4
     - An rx soft reset or ``rx_lock`` low removes the header of a crossing while its hit
       words follow. The aligner is still locked with the previous crossing and stores
       those hits in that crossing's open slot, with no flag set.
     - High
     - A break in the words (``rx_lock`` low, an rx soft reset, a buffer restart) ends the
       lock. The write side marks the words stored while ``rx_lock`` is low, so the mark
       reaches the aligner with the words.
     - bench run ``lane_break`` (fails on release 1.2, passes)
   * - E2-5
     - The hand-off constraints source the sign-off command's SDC helper, which a chip's
       timing tool does not have, and a plain clock in its place moves every ``clk_core``
       budget from the mean register arrival to the ideal edge.
     - Medium
     - Each mode and corner gets its own hand-off constraints, with the register clock pin
       nearest the mean arrival as the reference of the budgets.
     - ``make handoff-compare`` and its negative case
