Maryport-BXA specification
==========================

Maryport-BXA associates the hits of four LGAD lanes with their bunch crossings and tags
out-of-time pileup. It is built in IHP SG13G2 and runs at 160.32 MHz on ``clk_core``. The
block has two levels. The lane partition ``bxa_lane`` is hardened once and placed four
times (``u_lane0`` to ``u_lane3``), and the top ``bxa_top`` holds the bunch counter, the
register decode, the event builder and the two event queues.

This document describes release 1.4: release 1.1 with ECO 1 (a TOT threshold in each lane
and a revision register at the top), ECO 2 and ECO 3, which the sections of those names
describe.

The ports, word formats and registers, and the outcome of requests that meet on one
resource, are given in *Maryport-BXA interface* and are not repeated here. Times are in
core cycles (6.237 ns in the constraints) unless stated, and a crossing is four core
cycles.

Data flow
---------

Each lane arrives at the south edge as one 64-bit word per cycle of its recovered clock
``rx_clk``. Every word carries two 32-bit hit records, the low half from chips 0-1 and
the high half from chips 2-3. A partition aligns the words to ``clk_core``, tags each hit
with its crossing, corrects its time and stores it in a slot bank. When a slot closes,
its hits are checked for pileup and sent north to the top as one lane record per
crossing. The top joins the four lane records of a crossing into one event and sends it
on one of the two uplinks.

Partition
~~~~~~~~~

The partition units are listed below in the order in which a hit passes them. The cycle
column gives the contribution of each unit to the latency from the pins to the bank.

=============================== ======================================================== ========
Unit                            Function                                                 Cycles
=============================== ======================================================== ========
Input register                  registers ``rx_data``, ``rx_valid`` and ``rx_lock`` on   1
                                ``rx_clk``
Elastic buffer                  8 words of 65 bits, written every rx cycle, read every   1 + 4
                                core cycle, 4-bit Gray write pointer to the read side
Frame aligner                   finds the header word of each crossing and tags the      2
                                hits with its number
Walk correction (two)           one per half word, each with a 256x64 calibration        6
                                SRAM, two pixels per word
Bank router                     selects bank ``(chip * 256 + pixel) mod BANKS``, up to   1
                                two hits per cycle, and selects out hits whose TOT is
                                below ``TOT_MIN`` (the cut, release 1.2)
Write queue (one per bank)      6 entries, two writes and one read per cycle             1
Slot bank (``BANKS``)           one 256x48 SRAM of 32 slots by 8 hits, slot counts in    1
                                flops, grant arbiter
Adjudicator (one per bank)      clock-gated 8-entry buffer, pairwise pixel compare,      after close
                                pileup tag
Lane merge                      joins the banks' hits of one crossing into one lane      after close
                                record on the ``slot_`` port
=============================== ======================================================== ========

The aligner keeps the hits that follow the third consecutive header, and drops those
before it. A break in the words (``rx_lock`` low, an rx soft reset or a buffer restart) ends
the lock, and the write side marks each word that it stores while ``rx_lock`` is low, in bit 0
of the idle entry, so the break reaches the aligner with the words and needs no synchronizer
of its own. A mark on an idle word that a skip drops is kept for the next word. The bank router compares each hit's TOT with ``TOT_MIN`` in the cycle in which it
decodes the bank, so the cut adds no cycle to the latency, and a hit selected out never
enters a write queue. Its low-TOT event goes to the register file through a registered
two-bit step, like the other hit events. The slot of crossing n is n mod 32. It opens at the strobe of crossing n-8 and
closes at the strobe of crossing n+16. A bank checks the slot's open flag and the crossing
that the slot holds when the SRAM write is granted, so a hit that waited in the write
queue across the close is refused and counted as late rather than written into a closed
slot. A hit more than 24 crossings late is also counted as late and is never written into
the slot's next crossing. Each cycle a bank SRAM does one write
from its queue or one read for the read-out of a closed slot. The read-out goes first
while fewer than three hits wait, and the write wins from three hits on or when no read is
pending. The grant is computed from registered queue state only, so the loop closes in one
cycle. The read-out of a closed slot must end before the slot
reopens eight crossings later, and a slot that reopens with unread hits drops and counts
them.

The lane merge keeps the records that it owes the slot link as runs of consecutive
crossings, so a long stall of ``slot_ready`` costs no storage per crossing. Only a
``BX_PRESET`` jump starts a new run. The store holds eight runs, counting those already
owed when a stall begins. A slot is read out at most eight crossings
after it closes, so a longer stall already loses hits. A crossing that closes while all
eight runs are owed gets no record (see *Maryport-BXA interface*, section Slot link).

Every SRAM output (calibration, bank and event queue) goes straight into a register
placed at the macro's pins. The macros' slow-corner clock-to-output is about 5.2 ns of
the 6.237 ns period, which leaves no room for logic or a mux ahead of that register.

Top
~~~

================= ==================================================================
Unit              Function
================= ==================================================================
Bunch counter     12 bits, counts ``bx_strobe``, preset through ``BX_PRESET``, sends
                  the strobe and the crossing number to every partition
Register decode   selects the top or a lane by ``cfg_addr[15:12]``, completes accesses
                  to a lane in reset by itself
Record FIFOs      one per lane, 1 + 4 x ``BANKS`` words of 64 bits, hold lane records while their
                  windows are open
Event builder     counts the windows in strobes and runs two assembly engines, one for
                  even and one for odd crossings
Event queues      two 256x64 SRAMs, queue n mod 2 takes the events of crossing n
Uplink pipeline   registers the SRAM read data beside the macro and carries it register
                  to register down the corridor to the output registers at the pins
================= ==================================================================

Throughput
----------

A lane sustains ``BANKS``/4 hits per cycle, which is half a hit per cycle at ``BANKS`` = 2.
Each hit costs a bank SRAM one write and one read, so at a quarter hit per bank per cycle
a bank is busy half of its cycles, and the write queues absorb peaks of two hits in one
cycle. The lane rate holds for random hits at that mean, with up to eight hits in a bank
in one crossing (runs ``bank_burst`` and ``random_rate``). A word may carry two hits for one
bank. A bank's write queue of six takes eight such hits, four words of one crossing, during
a read-out, but a second crossing of such words for the same bank straight after it
overflows the queue, so the rate holds for random arrivals and not for every order of
words. In 120 random runs of 16,000 crossings each, with the lanes at the lane rate in turn,
a queue filled in 11 runs and no hit was lost (run 036). Because the read-out goes ahead of
the queue, a burst of writes does not hold a record past its window.

The block as a whole sustains about 1.75 hits per cycle. Every word of an event costs a
write and a read of a single-port SRAM, so the two event queues together pass one word
(two items) per cycle, which is eight items per crossing. One of these items is the event
header, which leaves 7 hits per crossing. An event with an even number of hits leaves half
of its last word empty, so with random hit counts an event takes about a quarter word more
than its items, and the queues are full at about 6.5 hits per crossing (1.6 hits per
cycle). An uplink can send a word every cycle, but its
queue delivers at most one word in two cycles, so at the aggregate rate each uplink is
idle at least every other cycle.

======================== ============================================== ======================
Point                    Demand, one lane at the lane rate              Capacity
======================== ============================================== ======================
Bank SRAM                1/4 write and 1/4 read per cycle               1 access per cycle
Slot link                1 hit and 1/4 header item per cycle            2 items per cycle
Event queues, together   one write and one read per word                1 word per cycle
Uplinks, together                                                       4 items per cycle
======================== ============================================== ======================

You must therefore not expect four lanes at the lane rate at once. Above the aggregate
rate the event queues fill, and whole events are dropped, counted in ``DROPPED0`` and
``DROPPED1`` and flagged in the next event of that queue.

Latency
-------

With the elastic buffer at its centre and no contention, a hit reaches its bank 17 core
cycles after its word reaches the pins, against the specification's limit of 18. The
sum is taken from the partition table above: 1 (input register), 1 (buffer write), 4
(words stored), 2 (aligner), 6 (walk correction), 1 (router), 1 (write queue) and 1
(bank).

The number of words stored follows the buffer's synchronized difference d, which
``STATE`` bits 7:4 report. The read side sees a write pointer that is two cycles old, so
d + 2 words are stored, and the latency is 15 + d core cycles. Because ``rx_clk`` and
``clk_core`` are asynchronous, the pointer can be one cycle older, so a testbench that
measures the latency must accept 15 + d or 16 + d cycles. At the centre (d = 2) this is
17 or 18 cycles, which meets the limit of 18 at every phase.

The slot window has margin for the latest legal frame. A lane frame reaches the pins by
eight crossings after its strobe, and 18 cycles are 4.5 crossings, so a hit of crossing
n reaches its bank by n + 12.5. A carry of -1 puts it in the slot of n-1, which closes at
n + 15. That leaves 2.5 crossings of margin for queue waits.

Elastic buffer
--------------

The buffer holds 8 words of 65 bits (data and valid). The write side stores every
``rx_clk`` word, and stores an idle word while ``rx_lock`` is low. Both pointers are
4-bit Gray counts. The write pointer crosses to the read side through a two-flop
synchronizer. The read pointer stays on the read side, because the write side writes
every cycle and needs no view of it (see Overflow).

Centring. While the read side runs, it compares its pointer with the synchronized write
pointer at each crossing strobe that reaches the lane. A strobe sampled at the
``bx_strobe`` pin reaches the lanes two core cycles later. The centre is a synchronized
difference of 2, which is four words stored. A move is made only after three consecutive
comparisons agree on the same direction, and every 16th comparison is a pull toward the
centre instead, which makes a move whenever d is not 2. Comparisons are numbered from the
lane's core domain reset (``rst_n`` or a core soft reset), so the 16th, 32nd and each later
multiple of 16 of the comparisons made are pulls. The read side makes no comparison while
it restarts, primes or refills after an underflow, and the numbering pauses then instead of
starting again. After ``rst_n``, with every ``rx_clk`` running at the core's rate, the read
side first runs from between the 19th and the 21st ``clk_core`` edge after ``rst_n`` rises,
so comparison 1 is made at the first strobe that reaches the lane from then on. A move is made on an idle word only: a skip drops one idle word (the read
pointer steps by two) and a hold inserts one idle word (the pointer stays). A valid word
is therefore never lost or repeated by a move. A move waits for the next idle word at the
read side, so you must give each lane idle words for the buffer to follow drift. Jitter on
``rx_clk`` can cause an underflow while the buffer follows drift. It loses and repeats no
word.

Overflow. The read side detects an overflow from the synchronized write pointer, which
steps by one and therefore always shows a true value. It declares an overflow when d
reaches 5, because the write pointer it sees may be three words old. The buffer may then
hold all 8 words, and the next write would land on the oldest unread entry. The write
side writes every cycle and never looks at the read pointer. A view of the read pointer
on the write side would be two or three cycles old while the read side runs, and false
between its Gray bits for one sample after a skip (two steps) or a restart (a load), so a
write side that stopped on it would drop words while only five are stored. Bounded proofs
found exactly that for a stop on two consecutive full samples, and for a stop on six
equal samples while the read side primes after a restart (run 013). Because the read side
restarts by loading near the write pointer, a word that overwrites an unread one is
always the newer word, and the restart is counted.

Restart. After ``rst_n``, an rx or core soft reset of the lane, or an overflow, the read
side outputs idle words until a synchronized flag shows the write side running. It then
loads its pointer with the synchronized write pointer minus 2, reloads it on each of the
next eight cycles to follow the write pointer, and starts reading on the next step of
the write pointer, so no word written before the restart is read. The rx reset clears
the stored valid bits.

Underflow. The read side declares an underflow when a read finds d = 0 or less, since
the entry at the read pointer may not be written yet. It does not reload. It holds its pointer and
outputs idle words until d is back at 2, then reads on from the same entry, so no word is
delivered twice.

Moves, restarts, overflows and underflows each have a counter, and a restart, overflow
or underflow sets the ``buffer`` flag of the next lane record. A hold or a write side in
reset stops the read side at the next core edge, but a fault that the running read side
has already found is still classified and counted first, so an overflow that meets a hold
counts in ``OVERFLOWS`` as well as in ``RESTARTS``.

Event builder
-------------

The window of crossing n opens at the strobe that starts crossing n+16, when every lane
closes the slot of n, and ends eight strobes later, when every lane reopens that slot for
crossing n+32. A lane must read a slot out before it reopens, so a record can be late only
when its lane could not send it in that time. Windows are counted in strobes, not in
crossing numbers, so a preset of the bunch counter cannot keep a window open. Eight
windows are open at any time, and each has its own crossing number. Release 1.2 and
earlier end each window four strobes after it opens.

Lateness is judged when a record is offered. When the first word of a lane record is
presented (``slot_valid`` high), the builder compares its crossing number with the open
windows. A record whose crossing has an open window is on time and is taken into the
lane's record FIFO, even if the FIFO is full and ``slot_ready`` stays low for a while. A
record for a crossing with no open window, which includes crossings that were passed by a
preset, is accepted, discarded and counted in the top's ``LATE0`` to ``LATE3`` for that lane.

The record FIFO of a lane holds one record of the largest size, a header and
``8 * BANKS`` hits, which is ``1 + 4 * BANKS`` words (9 at ``BANKS`` = 2). A record is
passed to the builder only once it is complete, so a partial record from a lane that
enters core reset is discarded by rewinding the write pointer. A record that finds the FIFO
full holds ``slot_ready`` low, which delays it but does not make it late, since lateness is
judged when a record is offered.

The lane offers a record only after the read-out of every bank has ended. Counted from the
lane's strobe, its first word is offered in cycle 8 + r at the earliest, where r is the
number of reads of its fullest bank plus the writes granted to that bank during them. A
bank reads one record at a time and the link sends records in crossing order, so a record
also waits for the read-out and the words of the records before it. The window allows 32
cycles for both. Far above the lane rate whole records can still be discarded and counted
in ``LATE0`` to ``LATE3``.

Two assembly engines serve the queues, one for even and one for odd crossings. Engine
n mod 2 starts on crossing n when its window opens and takes the record of crossing n from
the head of each lane FIFO, lanes 0 to 3 in turn, as the records arrive. A "younger
engine" flag keeps the lane order between the two engines: the engine on the later
crossing waits until the other has left a lane. Each engine reads one FIFO word per
cycle. The event is written speculatively. The first word, which holds the event header
and the first hit, is reserved at the commit pointer and written last, once the record of every
lane has been taken or the window has ended, and the event is then committed. A
word that finds the queue full drops the whole event, the remaining words of its records
are read from the FIFOs and discarded, and the next event written to that queue has
``overload`` set. The event header's ``late`` bit is set for each lane that had no
on-time record, and its ``flagged`` bit for each lane whose record had a flag set or that
was in core reset at any time from the window's opening until the event was written.

The builder keeps a table of sixteen windows, which are retired in order once their
events are written. A window that opens while the table is full is counted as a dropped
event and its records are discarded as late. A lane can send its largest record, 16 hits,
in every 24th crossing without losing a window or a record. Over the four lanes, a
crossing of up to 39 hits loses none however the hits fall over lanes and banks, and one of
up to 53 loses none when they are spread evenly (run 034). These loads keep at most 14
windows in the table, and a table of 13 loses windows at 53 hits. Beyond them the first
loss is a late record of lane 3, which the engines read last. While its record FIFO holds
one full record, the records behind it wait in the lane, and the second of them can be
offered after its window. Release 1.2 and earlier keep eight windows.

Each event queue is one single-port SRAM. A write has priority over a read, and a read
is made in every cycle without a write, so an overload fills the queue and drops whole
events instead of stalling the engines. Every word is written once, read once and sent
once on its uplink, and only committed words are read.

Calibration access
------------------

A register access to a calibration entry uses the same SRAM as the walk pipeline of that
half word. Hits have priority. The access waits for a cycle in which the pipeline has no
hit for that SRAM, and every header word gives such a cycle because it carries no hit. In
steady traffic a header passes once per crossing, so the access waits at most one
crossing. A write changes one entry of a word with the macro's bit mask, so one free
cycle is enough.

A write is acknowledged on the lane's ``cfg_ack`` in the cycle after it reaches the SRAM,
and a read four cycles after it with its data. The write's acknowledge is not withheld by a
core soft reset, because the calibration SRAMs are not reset and the entry has already
changed. A core soft reset requested in the cycle of the SRAM write stops the port only
from the next cycle, in which the acknowledge is given, so the top completes the access
as done. A read cut off by the reset has changed nothing and is refused.

Clocks, modes and resets
------------------------

============= ====================== =================== ==================================
Clock         Source                 Period in the SDC   Reaches
============= ====================== =================== ==================================
``clk_core``  north pin, chip PLL    6.237 ns            the top and every partition
``rxN_clk``   south pin, lane N CDR  6.237 ns            the write side of partition N
``scan_clk``  north pin, pad         40 ns               every flop, in ``shift`` only
============= ====================== =================== ==================================

The true period of ``clk_core`` is 6.2375 ns, so the constraints are slightly tight. The
rx clocks are asynchronous to ``clk_core`` and to each other. ``bx_strobe`` is data on
``clk_core``. In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In the ``shift``
mode both are 1, and a test clock mux at every clock entry (core and rx in each
partition, core in the top) selects ``scan_clk``. Capture is not a signed-off mode.

Every domain of each level has a two-flop reset synchronizer that asserts with ``rst_n``
and releases on its own clock. Each reset below acts alone. The timing of the soft
resets and the outcome at the ports are given in *Maryport-BXA interface*, section
Resets.

``rst_n``
   Clears every register of both levels. The calibration SRAMs keep their contents. After
   release the elastic buffers restart, the aligners search for lock, and the first record
   of each lane has its ``reset`` flag set.

Rx soft reset of lane N
   The read side of the buffer first outputs idle words. The request then crosses into the
   rx domain and resets it, which clears the stored valid bits. The lane's core domain
   keeps running and sends a record for every crossing. When the rx domain is seen
   running again the read side restarts. The restart ends the aligner's lock, and the
   aligner locks again at the first header that continues its numbering, or else after
   three headers in sequence, so the following records carry the ``unlocked``, ``buffer``
   and ``reset`` flags. The lane's registers stay accessible.

Core soft reset of lane N
   The lane first blocks its slot link, its buffer read, its SRAM enables and its register
   port. The asynchronous reset of the core domain follows several cycles later, so that
   no SRAM access or slot link word is cut in the middle of a cycle. The reset clears the
   lane's counters, slots and queues. The top discards any partial record from that lane,
   flags the lane in every event and completes register accesses to it by itself (a write
   is ignored, a read returns 0, ``REFUSED`` is set). The one exception is a calibration
   write that has reached the SRAM, which the lane still acknowledges (see Calibration
   access). The rx domain keeps running, and the buffer restarts when the core leaves
   reset.

In ``scan_mode`` a mux after every reset synchronizer drives the domain's reset from
``rst_n`` directly, which also masks the soft resets, so shifting data through the
synchronizers and the soft reset bits never pulses a reset. No port accepts a transfer
while the logic behind it is in reset.

Clock budgets
-------------

The clock targets are judged at the slow corner with the 5% late and early derates. The
nominal plan below leaves room for them.

====================================== ========== ================================== ================
Target                                 Limit      Plan, nominal slow corner          With 5% derate
====================================== ========== ================================== ================
``clk_core`` insertion to partition    5.1 ns     4.85 ns: 1.8 ns in the top to the  5.09 ns
flops                                             partition pins, 3.0 ns inside,
                                                  0.05 ns spare
``clk_core`` skew per partition        0.5 ns     0.3 ns                             0.44 ns
``clk_core`` skew across the block     0.8 ns     0.3 ns, one common trunk and a     0.64 ns
                                                  balanced four-way split
``rx_clk`` insertion                   2.7 ns     near 1.0 ns, rx flops in the       1.05 ns
                                                  south band
``rx_clk`` skew per partition          0.5 ns     0.3 ns                             0.44 ns
Gray pointer bus spread                1.0 ns     0.3 ns, launch and capture flops   0.32 ns
                                                  placed together
Gray pointer bus delay                 5.0 ns     1.0 ns                             1.05 ns
====================================== ========== ================================== ================

The insertion figure is 4.85 x 1.05 = 5.09 ns against 5.1 ns, so the 3.0 ns inside the
partition is a hard limit and the top must not exceed its 1.8 ns.

The derated skew is the nominal skew plus 5% of the non-common path of both flops. In a
partition the tree must stay common for its first 1.5 ns, which leaves at most 1.5 ns
(late) and 1.2 ns (early) of separate path, so the skew is 0.3 + 0.05 x (1.5 + 1.2) =
0.44 ns. Across the block the top's trunk must be common for its first 1.3 ns, so that
the four branches to the partition pins take at most 0.5 ns. The separate paths are then
3.55 ns (late) and 3.25 ns (early), and the skew is 0.3 + 0.05 x (3.55 + 3.25) = 0.64 ns.
The top's own flops are balanced to the mean arrival at the partitions' flops.

There are four pointer buses, one in each partition (the write pointer into the core
domain). The requirements count eight, one each way, but the read pointer no longer
crosses (see Elastic buffer). Their delay is bounded with
``set_max_delay -ignore_clock_latency`` and their spread is measured by the clock script,
because the sign-off timing does not report it.

Port budgets
------------

The port budgets of the top are the specification's. The partition's budgets are derived
from them as follows.

Lane inputs. The PHY abuts the block and each lane's top pins lie directly below its
partition's ``rx_`` pins, so the top adds only a port buffer and a short wire, together
at most 0.15 ns. The partition's ``rx_`` inputs therefore get an input delay of 2.35 ns.
``rx_clk`` reaches the partition without a buffer, and the budget counts from its edge at
the pin.

North pins of the partition. The ``bx_`` and ``cfg_`` inputs and the ``slot_`` and
``cfg_`` outputs run between a top register and a partition register, both on
``clk_core``. The top's registers for them sit in its strip right above the partitions'
north edge, so its side is a clock-to-output or a setup time, a short wire and a buffer.
Of the 6.037 ns left after the 0.2 ns setup uncertainty, the top keeps 2.5 ns for its
side, which also covers the 0.4 ns by which the two clock arrivals may differ, and the
partition gets the remaining 3.5 ns.

============== ==================================== ========= ============== ====================
Level          Ports                                Clock     Delay outside  Left inside
============== ==================================== ========= ============== ====================
``bxa_top``    ``rxN_data``, ``_valid``, ``_lock``  ``rxN``   2.2 ns in      3.84 ns
``bxa_top``    ``upN_data``, ``upN_valid``          core      2.2 ns out     3.84 ns
``bxa_top``    ``bx_strobe``, ``cfg_``              core      3.1 ns         2.94 ns
``bxa_lane``   ``rx_data``, ``rx_valid``,           ``rx``    2.35 ns in     3.69 ns
               ``rx_lock``
``bxa_lane``   ``bx_``, ``cfg_`` inputs,            core      2.5 ns in      3.54 ns
               ``slot_ready``
``bxa_lane``   ``slot_``, ``cfg_`` outputs          core      2.5 ns out     3.54 ns
============== ==================================== ========= ============== ====================

The last column is the period less the delay and the 0.2 ns setup uncertainty. The
minimum delays are 0, and the hold checks use the 0.05 ns hold uncertainty. The soft
reset requests and the in-reset outputs are ``cfg_`` ports and take the same budgets. In
the ``func`` mode the scan ports take the budgets of the other ports of their clock.

External clock latency
~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the port registers, not from the
clock pin. The constraints take that reference from the sign-off command's helper, which
gives the ideal clock before the tree is built and a reference pin at every corner after
it. The budgets are therefore only correct if the logic outside sees its clock with a
latency similar to the block's own insertion.

The block assumes that ``clk_core`` reaches the PHY strip and the slow-control block with
a latency equal to the mean arrival at the top's port registers. This is planned at
4.65 ns at the slow corner before derate (1.8 ns in the top and about 2.85 ns, the mean
of a partition's flops, to which the top's flops are balanced). As the chip integrator,
you must give the PHY strip and the slow-control block that latency. A difference is
taken from the 2.2 ns and 3.1 ns budgets on one side or the other. The ``rx_clk`` input
budget counts from the ``rxN_clk`` edge at the block's pin. The fast corner
is checked with its own insertion, on the assumption that the outside clocks scale with
the block's.

Power
-----

The partitions carry their grid on Metal5 and TopMetal1, with supply pins on TopMetal1.
TopMetal1 straps cross the Metal4 supply pins of the rotated SRAMs. The top uses
TopMetal2 for power only, and its straps are fed at both ends by the chip ring, which the
sign-off configuration gives as the supply sources.

The static drop is 3% per rail (36 mV of 1.2 V). The drops of the two levels add, because
a partition's TopMetal1 pins are fed from the top's grid. The limit is shared as 2%
(24 mV) in the partitions and 1% (12 mV) in the top.

Floorplan
---------

The SRAM sizes are taken from the kit's LEF.

=============================== ======================= ====================================
Macro                           Size                    Use
=============================== ======================= ====================================
RM_IHPSG13_1P_256x48_c2_bm_bist 596.48 x 118.78 um      slot bank, ``BANKS`` per partition
RM_IHPSG13_1P_256x64_c2_bm_bist 784.48 x 118.78 um      calibration (2 per partition) and
                                                        event queue (2 in the top)
=============================== ======================= ====================================

Each SRAM sits behind a wrapper with ``A_DLY`` tied to 1 and the BIST port held off.

Sizes
~~~~~

``BANKS`` is set to 2. The plan gave about 29,000 cells for a partition and 136,000 for
the block, with 26 SRAMs at ``BANKS`` = 4. The first full-size synthesis gave 45,958 cells
for a partition at ``BANKS`` = 4 and 28,036 at ``BANKS`` = 2, because each bank with its
adjudicator, slot state and write queue costs about 9,000 cells. ``BANKS`` = 2 comes
nearest the planned figures (run 010), so the design's corrected size, in standard cells
without the SRAMs, is (run 017):

=============== ================= ===============================================
Level           Cells             SRAMs
=============== ================= ===============================================
``bxa_lane``    28,027            2 calibration, 2 bank
``bxa_top``     23,995            2 event queue
Block           136,103           18
=============== ================= ===============================================

The requirements estimate the block at about 88,000 cells at ``BANKS`` = 2, which leaves
about 17,000 a partition beside a top of 20,000, so both levels are above their estimate at
the size that is built, the partition by 69% and the block by 58% (release 1.1 synthesis).
Each lane then sustains half a hit per core cycle, and the workload loads the event
queues to about 55% rather than the plan's 85%.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

In a partition the SRAMs are rotated into two columns along the west and east edges with
their pins facing the middle, which leaves Metal2 and Metal4 free for the south-to-north
flow in the middle. Each column holds, from the south, one calibration SRAM beside its
walk pipeline and one bank SRAM with its bank logic and adjudicator at its pin edge. A
column is 784.48 + 596.48 = 1381 um tall. With more banks the odd one goes to the west
column. The input register, the elastic buffer and the aligner sit in the middle just
above the lane pins, with the rx flops kept in the south band. The lane merge sits at the
north edge beside the ``slot_`` pins.

Utilization counts cells and macros over the core and must be 62%. The floorplan script
sizes the core from the synthesized area (807,511 um\ :sup:`2` with the SRAMs at
``BANKS`` = 2) plus 7% for scan flops, the clock tree and repair, at a width set by the
block outline below. A partition 816 um wide is then 1,886 um tall, and its core of
800.6 x 1,871.1 um is at 61.2% after placement (run 017). The columns take 2 x 118.78 = 238 um
of the width.

Block outline
~~~~~~~~~~~~~

The four partitions stand in a row on the south edge. The channels between partitions 0
and 1 and between partitions 2 and 3 are at most 50 um. The gap between partitions 1
and 2 is the uplink corridor, near 150 um wide, which carries the 130 signals of the two
uplinks register to register to the output registers at its south end. The top strip runs
along the north edge above the partitions, near 0.3 mm tall. It holds the event builder,
the register decode and both event SRAMs, unrotated, side by side and centred over the
corridor with their pins facing south (1569 um together).

The outline is derived from the row. The partition width is the free choice: for a
given partition area A the block is (4w + 0.265) mm by (A/w + 0.321) mm, counting the
channels, the corridor, the top strip and the margins, and 1.6:1 gives w = 0.816 mm.

============================== ==============================================
Dimension                      Derivation
============================== ==============================================
Row                            4 x 816.00 + 2 x 49.92 + 149.76 = 3513.60 um
Width                          3513.60 + 2 x 7.68 margin = 3528.96 um
Height                         1886.22 partitions + 336.42 top strip +
                               2 x 7.56 margin = 2237.76 um
Aspect ratio                   3528.96 / 2237.76 = 1.58
============================== ==============================================

The top strip is sized from the top's cell area at 55% plus the SRAMs' keep-out
(336 um against the planned 300 um).

South edge pins, west to east, follow the PHY's order: ``rx0_``, ``rx1_``, ``up0_``,
``up1_``, ``rx2_``, ``rx3_``. Each lane's pins lie directly below its partition, and the
uplink pins lie at the foot of the corridor. ``clk_core``, ``rst_n``, ``bx_strobe``,
``cfg_`` and ``scan_`` enter on the north edge.

The partitions route signals on Metal1 to Metal5. The top routes signals up to TopMetal1
and uses TopMetal2 for power only.

Scan
----

The design has full scan with a clock mux at every clock entry. A chain stays within one
clock tree and one level, holds at most 1,000 flops and is stitched by location after
global placement. No chain ends on the first stage of a synchronizer. The adjudicators'
clock gates take ``scan_en`` as their test enable.

In shift, ``scan_clk`` is one clock over both levels, so its skew is held like the
functional clocks': 0.5 ns within a partition. The top drives it from its pin through a
fixed buffer distribution, a buffer beside the pin and one for each half of the row of
partitions, each feeding a buffer just above a partition's ``scan_clk`` pin, which repair
does not change. In each partition ``scan_clk`` reaches both test clock muxes, and the rx
tree, short for the PHY's sake, would reach its flops about 1.1 ns before the core tree at
the slow corner. Delay cells ahead of the rx mux's ``scan_clk`` input make up the gap: one
at the clock tree from the placement estimate, and the rest on the routed layout, measured
in shift. The functional clocks do not pass them. Delay cells ahead of the top's own mux then bring the
top's flops to the partitions' mean ``scan_clk`` arrival.

============ ======== ===================================================
Level        Chains   Use
============ ======== ===================================================
``bxa_lane`` 10       chain 0 the rx domain, chains 1 to 9 the core domain
``bxa_top``  8        core domain
============ ======== ===================================================

The top's ``scan_in`` and ``scan_out`` buses carry all 48 chains, as *Maryport-BXA
interface*, section Ports of ``bxa_top``, assigns them.

ECO 1
-----

Release 1.2 is release 1.1 with ECO 1, made as a functional ECO on release 1.1's routed
layouts. The RTL, testbench, model and flow scripts of release 1.1 stay as they are, so make
still builds release 1.1, and ``make signoff-release-1.1`` signs it off. The ECO's RTL,
testbench and model changes are patches in ``eco/eco1/``, which make applies to a copy under
``build/eco1/src``.

The ECO is a layout stage of each level (``make eco1-bxa_lane``, ``make eco1-bxa_top``).
It starts from that level's release 1.1 routed and filled layout as make rebuilds it, and
reruns no released stage:

#. The patched RTL is synthesized by the released script. The registers whose next-state
   function differs from the layout's are found by simulating both netlists from the same
   register and port values, and each of them, with every new register, gets a copy of its
   fan-in cone from the new netlist. Gates left without a load are removed.
#. New cells are placed with every existing cell locked, and only fillers give way.
#. New flops are swapped for their scan twins and spliced into a nearby chain of their own
   clock domain. They join ``clk_core`` only at ungated leaf buffers with fewer than eight
   sinks, or at a new leaf buffer copied from such a leaf on the same branch.
#. Changed nets are routed incrementally, timing is repaired on what changed in both modes
   at both corners, and the area that the ECO adds is recovered in place, by downsizing
   cells and removing buffers on paths with setup slack to spare.
#. The rows are refilled, and the stage writes the layout, netlist, parasitics and GDS, and
   for the partition its LEF and timing views. The top's ECO reads the ECO'd partition's
   views and GDS.

The sign-off configurations ``bxa_lane_eco1`` and ``bxa_top_eco1`` hold the limits of
their level unchanged, and compare each ECO'd layout with its start. Ports, pins, pin
order, outline, placement and clock tree must be unchanged except for the cells that the
ECO adds, removes or resizes in place, which ``signoff/LEVEL_eco1.frozen.toml`` lists
from the ECO's change report (``make eco1-frozen``). ``make signoff-eco1`` rebuilds release
1.1's layouts, runs the ECO at both levels, both sign-off runs and their release bars, and
the project's own scripts on the ECO'd layouts.

ECO 2
-----

Release 1.3 is release 1.2 with ECO 2, which repairs losses of records, events and hits at
loads within the lane and block rates, and makes the hand-off constraints stand alone. It
changes three things:

#. The builder's window lasts eight strobes instead of four, and its table holds sixteen
   windows instead of eight (see Event builder).
#. A break in a lane's words ends the aligner's lock, and the write side marks the words
   that it stores while ``rx_lock`` is low (see Partition, and *Maryport-BXA interface*,
   section Lane words).
#. Each mode and corner has its own hand-off constraints, with a register clock pin as the
   reference of the budgets (see *Maryport-BXA integration notes*, section Hand-off files).

The RTL, testbench and model changes are patches in ``eco/eco2/``, which make applies after
ECO 1's to a copy under ``build/eco2/src``. The partition is changed by a functional ECO on
release 1.2's routed partition, in the steps of ECO 1, with two differences. A new flop
joins the clock tree and the scan chains of its own domain, which for the lock mark is the
rx domain, and registers that synthesis renamed are paired by name. The top is laid out
again from the patched RTL by the released stages, with the ECO'd partition's views. Its
change adds about 1,800 cells and 223 flops to the event builder and its FIFOs, and a
functional ECO on release 1.2's top could not route them at the mouth of the uplink
corridor (run 033). The partition's pins, outline and LEF stay those of release 1.1. The
top's strip would grow from 313.74 um to 336.42 um at the released 60% and take the die over
its area ceiling, so the floorplan holds the die at the ceiling, which leaves a strip of
328.86 um. Release 1.3's top is placed at a target density of 0.66, not 0.60
(``flow/bxa_top/eco2_settings.tcl``). A finishing stage then edits the routed top before the
fill (``flow/bxa_top/eco2_finish.tcl``). It puts a local tie cell in place of each buffer of
the tie nets, which repair had buffered across the die, removes the delay cells ahead of the
top's test clock mux that leave the top's registers later than the partitions' in shift on
the extracted routes, and repairs the hold of the control and scan inputs in shift against
the block's reference, which lies in a partition (run 035).

The sign-off configurations ``bxa_lane_eco2`` and ``bxa_top_eco2`` hold the limits of their
level unchanged. The partition's compares its layout with release 1.2's, with the
exceptions that ``signoff/bxa_lane_eco2.frozen.toml`` lists from the ECO's change report
(``make eco2-frozen``). ``make signoff-eco2`` rebuilds release 1.1's layouts, ECO 1, ECO 2
at both levels, both sign-off runs and their release bars, and the project's own scripts on
release 1.3's layouts.

ECO 3
-----

Release 1.4 is release 1.3 with ECO 3, which makes the lane rate hold for random hits at its
mean with up to eight hits in a bank in one crossing (see Throughput). It changes the slot
bank alone. Each bank's write queue holds six hits instead of four, and a slot read-out goes
ahead of the queue while fewer than three hits wait, where release 1.3 wrote first from two.
The RTL and testbench changes are patches in ``eco/eco3/``, which make applies after ECO 2's
to a copy under ``build/eco3/src``.

The partition is laid out again from the patched RTL by the released stages. Its floorplan
takes the signal pins of release 1.1's views (``PIN_LEF``), so its LEF keeps the pins,
outline and obstructions of release 1.1, and only the antenna figures of its pins follow
the new routes. A functional ECO on release 1.3's partition was tried first and failed
equivalence, because the grant rule changes every slot count and drop flag only when a
head slot, an open tag and a queue count meet, which random patterns rarely showed (run 036).
The queue's two more entries and the wider grant cost the partition 1.2 points of
utilization (64.201% from 62.957%, run 036), which its fixed outline cannot give back.

The top's RTL is unchanged, so the top keeps release 1.3's finished layout and netlist, and a
timing repair stage (``flow/bxa_top/eco3_finish.tcl``) mends the paths that the new
partition's views move, on the extracted routes, before the rows are filled again.

The sign-off configurations ``bxa_lane_eco3`` and ``bxa_top_eco3`` hold the limits of their
level unchanged, with no frozen comparison, since both layouts are new. ``make signoff``
builds release 1.1's and ECO 1's partition and ECO 2 and ECO 3 at both levels, runs the
release bars of both levels, and the project's own scripts on release 1.4's layouts.

Test plan
---------

The testbench is self-checking and runs the top level. Unless a run states otherwise,
frames arrive within the legal eight crossings and the buffers are centred. Its
scoreboard computes every expected event from the stimulus and the register settings by
the rules of this specification and *Maryport-BXA interface*, and compares the hits of
one lane in one event as a set where the order is free. Around resets and presets it
requires only that the delivered hits are a subset of those sent. The reference model
(``model/bxa_model.py``) applies the same rules under ideal timing and checks its own
hand-worked cases; it does not model resets, presets, back pressure or overload.

=========================== ============================================================
Run                         What it covers
=========================== ============================================================
``workload``                each lane in turn at the lane rate while the other three run
                            at 0.15 hits per cycle, which loads the queues to about 55%
                            at ``BANKS`` = 2. It prints ``FIGURE hits_per_bank_cycle``
                            (at least 0.25) and ``FIGURE hits_lost`` (0) and gives the
                            activity for power.
                            In release 1.4 it then runs four stretches of 1000
                            crossings, each lane in turn at a mean of two random hits a
                            crossing with banks and halves at random, with nothing late,
                            dropped or lost
``drift``                   lanes skewed by up to eight crossings and each ``rx_clk``
                            drifting a full period, with no word lost or repeated, the
                            moves counted and the latency (15 + d) printed at both ends.
                            In release 1.2 it first puts d at 3 for a single comparison,
                            at each of the 16 comparison numbers in turn, in every lane,
                            and requires two moves at the pull and none elsewhere
``skew``                    lanes skewed by 0, 2.75, 5.5 and exactly 8 crossings, two
                            ``rx_clk`` drifting a full period early and two late. Every
                            word stored at the lane pins is traced to the uplinks, a hit
                            word by its hits and a header by the on-time, unflagged
                            record of its crossing. Each lane prints its words in and
                            out, words lost and repeated (both 0) and buffer moves (at
                            least 1), and every buffer, aligner and drop counter must
                            read 0
``reset_global``,           each reset alone in mid-traffic (``rst_n``, the rx soft
``reset_rx``,               reset of lanes 1 and 2 in turn, one lane's core soft reset),
``reset_core``              with lane traffic and a register access in the first cycle
                            after each reset ends. ``reset_core`` also checks that the
                            lane is on time in every window after its release, and
                            sends 66,000 unlocked hits to one lane, so that
                            ``UNLOCKED_HITS`` saturates at 65535. Here and in
                            ``lane_refused`` and ``cores_in_reset``, ``LATE0`` to
                            ``LATE3`` must read 0 at the end, because a core soft
                            reset stops a lane's records but delays none. In release
                            1.2, ``reset_global`` also requires each lane's rx field of
                            ``STATUS`` to clear two to four cycles after its core field
                            when ``rst_n`` rises just after a core edge, and
                            ``reset_rx`` a flag on a record closed while the rx domain
                            is held. In release 1.4, ``reset_rx`` also holds lane 3's
                            ``rx_lock`` low three times, for 3, 4 and 8 words, each from
                            the first hit word of a frame to its last word, so that no
                            header is lost. Each break must count once in
                            ``LOCK_LOSSES`` and not in ``UNLOCKED_HITS``, the aligner
                            must read locked, and the three crossings after each break
                            must deliver every hit in their own records
``lane_refused``            register accesses to a lane while its core domain is in
                            reset, entering it and leaving it, checking ``REFUSED``, and
                            calibration writes zero to three cycles after a core soft
                            reset request, whose entry must agree with ``REFUSED``
``preset``                  ``BX_PRESET`` writes in mid-traffic, one in each cycle of a
                            crossing and to numbers whose next one crosses bit 3 or bit
                            11, one of them shortly before the wrap, checking the event
                            crossing numbers, the value that ``BX_PRESET`` reads in each
                            cycle of a crossing, that windows end on time and that the
                            counters balance the hits sent. It then presets the counter
                            at eight, and later ten, strobes in a row while full records
                            of ten crossings hold the slot links, and checks that every window
                            without a lane's record is counted in that lane's ``LATE``
                            register. In release 1.2 it also closes a slot of each bank
                            again, by a preset back, before its eight hits can be read
                            out, and requires that neither event carries them and that
                            ``REUSED`` and ``LATE`` count them
``cores_in_reset``          every lane's core domain held in reset, checking that events
                            still leave with every lane late and flagged
``late_lane``               one lane later than eight crossings, so that hits reach the
                            banks at the close, counted in ``LATE``. It also sends
                            crossings of 2+4, 1+8, 0+1, 4+0 and 4+2 hits in the two
                            banks of one lane. In release 1.4 it fills each bank's write
                            queue of six with a frame of four words of two hits for that
                            bank and then one of two, one lane and bank at a time, and
                            sends eight hits to one bank as four such words every
                            twelfth crossing, so that each burst meets the read-out of
                            the one before. Every hit must be delivered, with nothing
                            late or dropped
``overload``                more hits than the aggregate rate, then five hits per lane
                            and crossing, checking that whole events are dropped,
                            counted and flagged. In release 1.4 it also sends crossings
                            of 53 hits (14, 13, 13 and 13, lanes rotated) in every other
                            crossing, three times, which fills the window table and
                            loses windows, and more and larger ones until a window is
                            lost. In each queue, taken in crossing order, an event must
                            have ``overload`` set exactly when an event of that queue is
                            missing since the one before it, so the events of windows
                            already in the full table must not have it
``calibration``             calibration reads and writes during hits on the same SRAM,
                            carries to both neighbouring crossings, out-of-range hits
                            and pileup tagging, then the presets in a link stall of
                            ``preset``. In release 1.2 it also fills every slot number
                            of every bank past eight hits, one bank every ten crossings,
                            requiring each full record on time with ``dropped`` and
                            ``SLOT_FULL`` counting each, and reopens a slot by a preset
                            while its record is read out, requiring the unread hits in
                            ``REUSED`` and none in the next record of that slot
                            In release 1.4 it sends each lane and bank a frame of four
                            words with two hits for that bank and then one of three, and
                            ``QUEUE_FULL`` must count one hit, the high half of the
                            third word
``underflow``               an ``rx_clk`` stopped for a few cycles, checking that the read
                            side holds and repeats no word, then another ``rx_clk`` 5%
                            fast with no idle words, checking that ``OVERFLOWS`` and
                            ``RESTARTS`` count each overflow and no word is repeated.
                            Last, an rx soft reset is started at each of 33 cycles
                            around an overflow. A hold that meets the overflow must
                            count it with a single restart, which at least two start
                            cycles must show
``tot_threshold``           release 1.2: ``REVISION`` and ``ID``, ``TOT_MIN`` read back,
                            the threshold at ``TOT_MIN`` - 1 and ``TOT_MIN``, at 0 and at
                            511, an out-of-range hit below the threshold counted once,
                            twins below the cut against the pileup tag, and ``LOW_TOT``
                            reads and clearing writes in each cycle, with both halves
                            of a word selected out in one cycle. On the top it runs
                            inside ``calibration``
``tot_traffic``             release 1.2: ``TOT_MIN`` written in mid-traffic both ways,
                            each hit judged by the value when it passed the cut, a twin
                            stored under the old value, and ``LOW_TOT`` saturation.
                            On the top it runs inside ``late_lane``
``tot_reset``               release 1.2: a core soft reset of the lane with ``TOT_MIN``
                            set, in mid-traffic, an access in the first cycle after it,
                            and ``TOT_MIN`` and ``LOW_TOT`` at 0 afterwards. On the top
                            it runs inside ``reset_core``
``window_table``            release 1.3: one lane at a time sends a record of 4 + 4 to 8
                            + 8 hits, one hit of each bank a word, every 24th crossing,
                            beside header-only frames, then every lane six hits in one
                            crossing and one in each of the next three, every 24th
                            crossing. Every window must get its event, with no event
                            dropped, no record late and every hit delivered. On the top
                            it runs inside ``overload``
``window_limit``            release 1.3: a 16-hit record from one lane every 24th
                            crossing, lanes in turn, then crossings of 39 hits split
                            16 + 16 + 7 (the 7 in either bank), 16 + 8 + 8 + 7 (one
                            bank in three lanes),
                            15 + 8 + 8 + 8, 13 + 13 + 13 and 10 + 10 + 10 + 9, and of 53
                            hits as 14 + 13 + 13 + 13, each every 24th crossing with the
                            lanes rotated. Every window must get its event in full. On
                            the top it runs inside ``overload``
``link_follow``             release 1.3: eight hits to one bank every eighth crossing,
                            one hit a word, then 12 or 13 hits over both banks, with the
                            records that follow on time. A read-out held back by later
                            hits to its bank must give a record on time when offered
                            about 30 cycles into its window and late at about 38, after
                            three frames of seven hits and one of four in release 1.4.
                            On the top it runs inside ``late_lane``
``bank_burst``              release 1.3: six hits to one bank every twelfth crossing of
                            each lane, one hit a word, so that each burst meets the
                            read-out of the one before, with zero or one hit to the
                            other bank in the other crossings. Nothing may be late or
                            dropped. On the top it runs inside ``late_lane``
                            In release 1.4 it also sends eight hits as four words of two
                            for the bank
``random_rate``             release 1.3: eight stretches of 1000 crossings, each with
                            one lane at a mean of two random hits a crossing and the
                            others at 1.5. Nothing may be late, dropped or lost. In
                            release 1.4 a word carries two hits for one bank as often as
                            chance gives, where release 1.3 allowed one such word a
                            crossing, and the stretches draw from a seed of their own.
                            On the top it runs inside ``overload`` and ``workload``
``lane_break``              release 1.3: lane 0 loses 3 to 12 words with ``rx_lock`` low
                            eight times in mid-traffic, with unique hit fields and
                            calibration that moves no hit, then takes an rx soft reset.
                            Every record must carry exactly the hits of its own
                            crossing, and ``LOCK_LOSSES``, ``UNLOCKED_HITS`` and the
                            flags must follow each break. Then lane 0 takes a header
                            out of sequence while locked, which ``LOCK_LOSSES`` must count
                            once before the lane locks again. On the top it runs inside
                            ``reset_rx``, which in release 1.3 also requires the buffer
                            depth in ``STATE`` to stand still while a lane's rx domain
                            is held in reset, in every lane, and gives lane 1 sixteen
                            core soft resets, each released a crossing later, with the
                            lane late in every window whose slot closed in reset and on
                            time in every window that opens from four crossings after
                            each release
=========================== ============================================================

Bounded proofs (``tests/formal``, ``make formal``) check the elastic buffer's crossings
with a synchronizer model whose first stage can capture a mix of old and new bits, and
the rx soft-reset handshake.

Outside the testbench, placed timing, the clock script, the flat timing script, the
floorplan check and the scan shift simulation cover the budgets, sizes and chains above.
