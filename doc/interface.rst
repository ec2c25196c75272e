Maryport-BXA interface
======================

This document gives everything that is seen at the ports and in the registers of
Maryport-BXA (``bxa_top``) and of its lane partition (``bxa_lane``). You can verify the
block from it alone. Times are in core cycles of ``clk_core`` (6.237 ns) unless stated.
A crossing is four core cycles, marked by ``bx_strobe``.

Ports of ``bxa_top``
--------------------

======================== ===== ====== ===========================================================
Port                     Dir   Width  Function
======================== ===== ====== ===========================================================
``clk_core``             in    1      core clock, 160.32 MHz, north edge
``rst_n``                in    1      asynchronous reset, active low, north edge
``bx_strobe``            in    1      crossing strobe, high for one cycle in four, on ``clk_core``
``cfg_req``              in    1      register request
``cfg_we``               in    1      register write (1) or read (0)
``cfg_addr``             in    16     register address (word address)
``cfg_wdata``            in    32     write data
``cfg_ack``              out   1      access complete, one cycle
``cfg_rdata``            out   32     read data, valid with ``cfg_ack``
``rxN_clk``              in    1      recovered clock of lane N (N = 0 to 3), south edge
``rxN_data``             in    64     lane word, two 32-bit hit records, on ``rxN_clk``
``rxN_valid``            in    1      lane word present, on ``rxN_clk``
``rxN_lock``             in    1      lane CDR locked, on ``rxN_clk``
``up0_data``             out   64     event queue 0 words, on ``clk_core``
``up0_valid``            out   1      event queue 0 word present
``up1_data``             out   64     event queue 1 words, on ``clk_core``
``up1_valid``            out   1      event queue 1 word present
``scan_clk``             in    1      scan shift clock, 25 MHz, ``shift`` mode only
``scan_mode``            in    1      selects ``scan_clk`` and the scan reset path; 0 in ``func``
``scan_en``              in    1      scan shift enable; 0 in ``func``
``scan_in``              in    48     scan chain inputs
``scan_out``             out   48     scan chain outputs
======================== ===== ====== ===========================================================

The south edge carries, west to east, ``rx0_``, ``rx1_``, ``up0_``, ``up1_``, ``rx2_`` and
``rx3_``. The north edge carries ``clk_core``, ``rst_n``, ``bx_strobe``, ``cfg_``, ``scan_clk``,
``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.

``scan_in[10*N+9:10*N]`` and ``scan_out[10*N+9:10*N]`` carry the ten chains of lane
partition N. ``scan_in[47:40]`` and ``scan_out[47:40]`` carry the eight chains of the top.

Ports of ``bxa_lane``
---------------------

======================== ===== ====== ===========================================================
Port                     Dir   Width  Function
======================== ===== ====== ===========================================================
``clk_core``             in    1      core clock
``rx_clk``               in    1      this lane's recovered clock
``scan_clk``             in    1      scan shift clock
``rst_n``                in    1      asynchronous reset, active low
``rx_data``              in    64     lane word, on ``rx_clk``
``rx_valid``             in    1      lane word present, on ``rx_clk``
``rx_lock``              in    1      lane CDR locked, on ``rx_clk``
``bx_strobe``            in    1      crossing strobe from the top's bunch counter
``bx_number``            in    12     number of the crossing that starts at this strobe
``cfg_req``              in    1      register request, lane address space
``cfg_we``               in    1      register write
``cfg_addr``             in    12     lane register address
``cfg_wdata``            in    32     write data
``cfg_ack``              out   1      access complete
``cfg_rdata``            out   32     read data, valid with ``cfg_ack``
``cfg_rx_reset``         in    1      rx-domain soft reset request, level, on ``clk_core``
``cfg_core_reset``       in    1      core-domain soft reset request, level, on ``clk_core``
``cfg_rx_in_reset``      out   1      rx domain held in reset, on ``clk_core``
``cfg_core_in_reset``    out   1      core domain held in reset, on ``clk_core``
``slot_valid``           out   1      slot link word present
``slot_ready``           in    1      top accepts the slot link word
``slot_data``            out   64     slot link word
``scan_mode``            in    1      as at the top
``scan_en``              in    1      as at the top
``scan_in``              in    10     scan chain inputs: chain 0 is the rx domain, 1 to 9 the core
``scan_out``             out   10     scan chain outputs
======================== ===== ====== ===========================================================

The lane pins (``rx_``) are on the south edge. ``clk_core``, ``rst_n``, ``bx_``, ``cfg_``,
``slot_`` and ``scan_`` are on the north edge. ``BANKS`` sets the number of slot banks and
changes no port.

Lane words
----------

One word arrives per ``rx_clk`` cycle while ``rx_valid`` is high. A word with
``rx_valid`` low, or any word while ``rx_lock`` is low, is an idle word and is not stored.
Each crossing of a lane is framed as one header word followed by hit words.

Header word:

======== ===========================================================
Bits     Content
======== ===========================================================
63       0
62:48    marker ``15'h5C3A``
47:32    0
31       0
30:12    0
11:0     crossing number
======== ===========================================================

Hit word: bits 63:32 hold the record of chips 2-3 and bits 31:0 the record of
chips 0-1. A word whose bit 63 and bit 31 are both 0 and that is not a header word is a
filler word and carries no hit.

========= ============ =====================================================
Bits      Field        Meaning
========= ============ =====================================================
31        present      1 for a hit
30:29     chip         front-end chip; bit 30 is 1 in the high half only
28:21     pixel        pixel number in the chip
20:11     TOA          time of arrival in the crossing, 10 bits
10:2      TOT          time over threshold, 9 bits
1:0       reserved     0
========= ============ =====================================================

The frame aligner locks after three consecutive header words whose crossing numbers
increase by one. It loses lock on a header whose number is not the previous number plus
one, and locks again by the same rule, with that header counted as the first of the
next three. From release 1.3 it also loses lock at a break in the words, which is any word
while ``rx_lock`` is low, an rx soft reset of the lane, or a restart of the elastic buffer. A
break that finds the aligner locked counts in ``LOCK_LOSSES``, and the first header after it
then locks the aligner again at once if its number is the last number before the break plus
one. Hits that arrive while the aligner is not locked
are dropped and counted, so a hit whose header was lost in a break is never stored under
another crossing. A buffer move or an underflow loses no word and is not a break. A lane frame must reach the pins between the strobe of its
crossing and eight crossings later.

Walk correction
---------------

Each hit is corrected with its pixel's calibration entry. The corrected time is

``t = TOA - offset - ((slope * TOT) >> 6)``

with ``offset`` a signed 11-bit value and ``slope`` an unsigned 8-bit value. A result
from -1024 to -1 moves the hit to the previous crossing (time ``t + 1024``), 0 to 1023
keeps it, and 1024 to 2047 moves it to the next crossing (time ``t - 1024``). A hit
whose result lies outside -1024 to 2047 is dropped and counted as out of range.

TOT threshold
-------------

From release 1.2 each lane selects out the hits whose TOT (bits 10:2 of the hit record)
is below its ``TOT_MIN`` register. The selection is made after walk correction, at the
bank router's input (the cut), before a hit enters its bank's write queue. A hit selected
out is counted in ``LOW_TOT`` and in no other counter. It is not a lost hit, so it sets
no ``dropped`` flag in any lane header and no ``flagged`` bit in any event, and it takes
no part in the pileup tag. ``TOT_MIN`` = 0, its reset value, keeps every hit, and the lane
then behaves exactly as in release 1.1.

The lane applies its drop rules in this order, and a hit is counted by the first rule
that drops it: not locked (``UNLOCKED_HITS``), out of range (``RANGE``), TOT below
``TOT_MIN`` (``LOW_TOT``), full write queue (``QUEUE_FULL``), then at the bank early,
late or slot full. A hit that reaches the cut has passed the first two rules, and one
that passes the cut is stored or dropped by the later rules as in release 1.1.

Each hit is judged once, in the cycle in which it passes the cut, against the value of
``TOT_MIN`` in that cycle. A hit that passed the cut before a write to ``TOT_MIN`` is
stored, adjudicated and sent as it stands. A hit passes the cut three cycles before its
bank writes it when it meets no contention, that is 12 + d or 13 + d core cycles after its
word reaches the lane's pins, with d the buffer's synchronized difference (``STATE`` bits
7:4, see *Maryport-BXA specification*, section Latency). With the buffer centred (d = 2)
this is 14 or 15 cycles.

Slot link (``slot_``)
---------------------

A word is transferred in each cycle where ``slot_valid`` and ``slot_ready`` are both
high. ``slot_valid`` never falls, and ``slot_data`` never changes, while a word waits
for ``slot_ready``. The one exception is a core soft reset of the lane, which stops the
link at once, even inside a record (see Resets). The lane sends one record for every crossing whose slot closes, in
crossing order, even a record with no hits. The lane's store of owed records holds eight
runs of consecutive crossings, and each ``BX_PRESET`` jump starts a new run. A crossing
gets no record when it closes while all eight runs are owed and does not continue the
newest run, until the oldest run has been read out. The runs owed when a stall begins
count. The next record then has ``dropped`` set, the event of
that crossing has the lane's ``late`` bit set, and the slot's hits are counted in
``REUSED`` when the slot reopens. The first word of a record holds the lane
header item in bits 31:0 and the first hit item, or 0, in bits 63:32. Each further word
holds two hit items, the earlier in bits 31:0, and a last word with one hit has 0 in
bits 63:32.

Lane header item:

======== =================== ===================================================
Bits     Field               Meaning
======== =================== ===================================================
31:20    crossing            crossing number of the slot
19:14    count               hit items that follow, 0 to 8 times ``BANKS``
13       reset               the lane's core or rx domain was reset since the last record
12       buffer              elastic buffer restart, overflow or underflow since the last record
11       unlocked            frame aligner not locked at some time since the last record
10       dropped             hits were dropped in the lane since the last record
9:0      0
======== =================== ===================================================

Hit item, as sent on the slot link and in events:

======== ============ =====================================================
Bits     Field        Meaning
======== ============ =====================================================
31:30    lane         0 on the slot link; the lane number in events
29:28    chip         front-end chip
27:20    pixel        pixel number
19:10    time         corrected time in the crossing
9:1      TOT          time over threshold
0        pileup       1 if tagged as out-of-time pileup
======== ============ =====================================================

Within a record the hits of bank 0 come first, then bank 1 and so on, each bank's hits
in the order in which they were written to the bank. A hit goes to bank
``(chip * 256 + pixel) mod BANKS``.

A hit refused because its slot already holds eight hits of that bank sets ``dropped`` on
the record of that slot. Any other dropped hit sets the flag on the next record whose
header the lane forms after the drop, whatever crossing the hit belonged to. The lane
forms a header, and takes its flags, once at most one word of earlier records waits for
``slot_ready``, so during a stall a flag can come one record after the next record sent.
The drop counters give the exact count.

Pileup tag. Where two or more hits of one slot and one bank share chip and pixel, each of
them but the one nearest the in-time window is tagged. The distance of a hit is 0 when
``win_lo <= time <= win_hi``, ``win_lo - time`` below the window and ``time - win_hi``
above it. Of hits at equal distance the one written first is kept untagged. When ``win_lo`` is
above ``win_hi``, a time below ``win_lo`` counts as below the window, and any other time as
above it.

Uplinks (``up0_``, ``up1_``)
----------------------------

Event queue 0 drives ``up0_`` and holds the events of even crossings; queue 1 drives
``up1_`` and holds odd crossings. ``upN_valid`` is high for each word; there is no back
pressure. An event is one event header item and its hit items, two items to a word. The
first word holds the event header in bits 31:0 and the first hit item, or 0, in bits
63:32. The hits of lane 0 come first, then lanes 1, 2 and 3, each lane's hits in slot
link order. A last word with one hit has 0 in bits 63:32.

Event header item:

======== =================== ===================================================
Bits     Field               Meaning
======== =================== ===================================================
31:20    crossing            crossing number
19:12    count               hit items in the event, 0 to 32 times ``BANKS``
11:8     late                bit N: lane N had no record in the window
7:4      flagged             bit N: lane N's record had a flag bit set, or lane N was in reset
3        overload            events of this queue were dropped between the
                             previous event in crossing order and this one
2:0      0
======== =================== ===================================================

Event timing. The window of crossing n opens at the strobe that starts crossing n+16,
when every lane's slot of crossing n closes, and ends eight strobes later, at the strobe
of crossing n+24 in normal counting, when every lane reopens that slot. Release 1.2 and
earlier end it four strobes after it opens. Windows are counted in strobes, so a preset of the
bunch counter ends the open windows on time. Lanes send a record only after its slot
closes, so the first arrival never comes before the window opens. A record is on time if
its first word is offered (``slot_valid`` high) before the window ends, even if the top
accepts it later. A record offered after the end, or for a crossing that has no open
window, is discarded and counted in ``LATE``. A lane with no record in the window is
flagged in the event's ``late`` field. Events leave each queue in crossing order. An event
that does not fit in its queue when it is written is dropped whole and counted, and the
next event written to that queue has ``overload`` set.

At the strobe that starts crossing c, each lane closes the slot of crossing c-16 and
sends its record with that crossing number. Each lane registers ``bx_strobe``, so the slot
of c-16 closes, and the slot of c+8 opens, at the core edge after the one that samples the
strobe of crossing c. A bank write at that edge is refused by both. Hits stored in that slot for another crossing
(after a preset) are dropped, counted in ``REUSED``, and the record has ``dropped`` set.
A preset to an earlier crossing makes the lane close again slots that it closed before the
jump, and it sends a record for each close. Hits that such a slot still holds at its second
close, because its record has not been read out of the bank yet (the slot link is stalled),
are dropped and counted in ``REUSED`` as well, and the record has ``dropped`` set.
An owed record carries the hits its slot holds when its read-out starts. After a preset
back it can carry hits stored since the slot reopened, and the record of the later close
then has none of them. A hit for a crossing whose slot a preset back has reopened is either
stored or counted in ``LATE``, and which is free.

Register port (``cfg_``)
------------------------

An access starts when ``cfg_req`` is high and ends in the cycle where ``cfg_ack`` is
high. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` must stay constant from the rising of
``cfg_req`` to ``cfg_ack``. ``cfg_ack`` is high for exactly one cycle per access, and
``cfg_rdata`` is valid in that cycle (0 for a write). ``cfg_req`` may stay high into a
new access in the cycle after ``cfg_ack``. A top register is acknowledged within 4 cycles.
A lane register within 8 cycles, and a calibration entry within 8 cycles after a cycle in
which the lane's walk pipeline has no hit for that SRAM. This bound is counted at the
lane's port. The top's port adds its forwarding, so a calibration access to an idle lane
takes 11 cycles there. At the lane's port a calibration
write is acknowledged in the cycle after the SRAM write, and a calibration read four
cycles after the SRAM read. An address that selects nothing reads 0 and ignores writes.

``cfg_addr[15:12]`` selects the top (0) or lane N (N+1). The lane port carries
``cfg_addr[11:0]``.

Top registers (``cfg_addr[15:12]`` = 0):

========= ============== ==== ===========================================================
Address   Name           Acc  Content
========= ============== ==== ===========================================================
0x0000    ID             RO   ``32'hB7A0_0102``: block code and ``BANKS`` (2) in bits 3:0
0x0001    LANE_RESET     RW   bits 3:0 rx soft reset of lanes 0 to 3; bits 11:8 core soft reset; reset 0
0x0002    STATUS         RO   bits 3:0 lane rx domain in reset; bits 11:8 lane core domain in reset
0x0003    BX_PRESET      RW   write: the next strobe starts crossing ``wdata[11:0]``; read: last crossing started
0x0004    REFUSED        RW   bit 0 set when an access to a lane in reset was refused; bit 16+N set for lane N; writing 1 to bit 0 clears all
0x0005    REVISION       RO   1 from release 1.2 (ECO 1); release 1.1 reads 0 here, as an unused address
0x0008    EVENTS0        RC   events written to queue 0
0x0009    EVENTS1        RC   events written to queue 1
0x000A    DROPPED0       RC   events dropped whole in queue 0
0x000B    DROPPED1       RC   events dropped whole in queue 1
0x000C    LATE0..3       RC   0x000C to 0x000F: records of lane N discarded as late
========= ============== ==== ===========================================================

Lane registers (``cfg_addr[15:12]`` = N+1, ``cfg_addr[11:0]`` below):

========= ============== ==== ===========================================================
Address   Name           Acc  Content
========= ============== ==== ===========================================================
0x000     WINDOW         RW   bits 9:0 ``win_lo``, bits 25:16 ``win_hi``; reset ``win_lo`` 384, ``win_hi`` 639
0x001     STATE          RO   bit 0 aligner locked; bit 1 buffer running; bits 7:4 buffer depth (synchronized difference)
0x002     TOT_MIN        RW   bits 8:0 TOT threshold at the cut, from release 1.2; reset 0
0x010     MOVES          RC   elastic buffer moves (skips and holds)
0x011     RESTARTS       RC   elastic buffer restarts
0x012     OVERFLOWS      RC   elastic buffer overflows
0x013     UNDERFLOWS     RC   elastic buffer underflows
0x014     LOCK_LOSSES    RC   frame aligner losses of lock
0x015     UNLOCKED_HITS  RC   hits dropped while the aligner was not locked
0x016     RANGE          RC   hits dropped as out of range after walk correction
0x017     EARLY          RC   hits refused at the bank because their slot had not opened
0x018     LATE           RC   hits refused at the bank because their slot had closed or was reopened by a preset
0x019     SLOT_FULL      RC   hits refused because their slot held eight hits of that bank
0x01A     QUEUE_FULL     RC   hits dropped at a full write queue
0x01B     REUSED         RC   hits lost unread when their slot reopened
0x01C     HITS           RC   hits written to the banks
0x01D     PILEUP         RC   hits tagged as pileup
0x01E     LOW_TOT        RC   hits selected out at the cut because their TOT is below ``TOT_MIN``, from release 1.2
0x400     CAL_LO         RW   0x400 to 0x5FF: calibration of chips 0-1, entry ``chip[0]*256 + pixel``
0x600     CAL_HI         RW   0x600 to 0x7FF: calibration of chips 2-3, entry ``chip[0]*256 + pixel``
========= ============== ==== ===========================================================

Calibration entry: bits 10:0 ``offset`` (signed), bits 18:11 ``slope``, bits 31:19 stored
and read back but unused. Calibration is not reset. Each SRAM word holds the entries of
an even and an odd pixel.

RC marks a 16-bit event counter that saturates at 65535, reads in bits 15:0 and is
cleared by any write. RO registers ignore writes.

Where requests meet
-------------------

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
Calibration access and a hit in one cycle   The hit uses the SRAM. The access waits for a
                                            cycle with no hit for that SRAM; every header
                                            word gives one.
Counter read while it counts                The read returns the value before that cycle's
                                            event; the event is counted.
Counter write while it counts               The counter is cleared and that cycle's event
                                            is counted, so it reads 1.
Access to a lane whose core domain is in    The top completes it: a write is ignored, a
                                            read returns 0, and REFUSED is set.
reset, or that is entering or leaving reset
Calibration write at the lane and a core    The entry is written. The lane gives
soft reset request in the cycle of its      ``cfg_ack`` in the next cycle, while
SRAM write                                  ``cfg_core_in_reset`` is already high, and the
                                            top completes the access as done, without
                                            REFUSED.
``BX_PRESET`` write and a strobe            The first strobe sampled at the ``bx_strobe``
                                            pin at or after the edge that first samples
                                            ``cfg_req`` of the ``BX_PRESET`` write starts
                                            the preset crossing.
``WINDOW`` write and a slot's read-out      Each hit is judged with the ``WINDOW`` value
                                            in force when it is read from its bank, so the
                                            hits of one slot can be judged under the old
                                            and the new value.
Bank write and slot read-out in one cycle   The read-out wins while the bank's write
                                            queue holds fewer than three hits, else the
                                            write.
Two hits for one bank in one cycle          Both enter the write queue, the low half first.
Hit for a full write queue                  The hit is dropped and counted in QUEUE_FULL.
                                            A queue that writes a hit to its bank in the
                                            same cycle is not full for an arriving hit.
``TOT_MIN`` write and a hit at the cut      A hit that passes the cut in the cycle in
                                            which the lane drives ``cfg_ack`` for the
                                            write, or later, is judged against the new
                                            value, and an earlier hit against the old
                                            one. At the top's port that cycle is two
                                            cycles before ``cfg_ack``.
Two hits below ``TOT_MIN`` in one word      Both are selected out in one cycle, and
                                            ``LOW_TOT`` counts 2.
=========================================== ==============================================

Resets
------

``rst_n`` clears every control register of both levels (state, counters, pointers, valid
flags and the register file) and every domain leaves reset two cycles of its own clock after
``rst_n`` rises. Data registers behind a valid flag (pipeline data, queue and buffer entries,
record words) and the SRAMs' contents are not reset, so they hold unknown values until
written, and no output shows them while its valid is low. In ``func`` the ``scan_out`` ports
show the last flop of each chain, which can be such a data register, so they are unknown
after reset and carry meaning only in ``shift``. A lane's
``cfg_core_in_reset`` stays high for six core cycles after ``rst_n`` rises, and the top
refuses register accesses to the lane in those cycles. Its ``cfg_rx_in_reset`` stays high
until the rx domain's release has crossed back, and accesses in that time are done, also
for a lane whose ``rx_clk`` does not run. The rx domain shows itself ready at the
sixth ``rx_clk`` edge after ``rst_n`` rises, and ``cfg_rx_in_reset`` falls at the third or
fourth ``clk_core`` edge after that, because the ready flag crosses through a two-flop
synchronizer. At equal clock rates this is seven to ten core cycles after ``rst_n``.
``RESTARTS`` reads 1 after ``rst_n``, because the elastic buffer's first start counts.
The first strobe that a lane's core domain samples after leaving reset closes a slot and
gives the lane's first record.
Words and hits that are lost while a domain is held in reset, or while the elastic buffer
restarts, are not counted in any hit counter; the ``reset`` and ``buffer`` flags of the
next record show them. An elastic buffer overflow or underflow that the read side found
before a soft reset stopped it is counted in ``OVERFLOWS`` or ``UNDERFLOWS``, and the
restart that follows in ``RESTARTS``.

A lane's core soft reset (``LANE_RESET`` bits 11:8) first stops that lane's slot link,
elastic buffer read, SRAM enables and register port, from the cycle after
``cfg_core_reset`` rises at the lane, then, four cycles later, resets the lane's core
domain. ``cfg_core_in_reset`` is high from the first of these cycles until
four cycles after the domain has left reset. While it is high the top discards a partial
record from that lane, flags the lane in every event, and refuses register accesses to
it. A calibration write that reached the SRAM in the cycle in which ``cfg_core_reset``
rose is still acknowledged by the lane in the next cycle, and the top takes that
acknowledge, because the calibration SRAMs are not reset and the entry has changed. Core soft reset clears the lane's counters, slots and queues and returns
``WINDOW`` to its reset value. The rx domain keeps running and the elastic buffer restarts
when the core leaves reset. A request of any length, a single cycle included, gives a full
reset of the core domain. A hit for a slot that a core soft reset cleared is refused and
counted in ``EARLY`` or ``LATE``. From release 1.2 it
also clears ``TOT_MIN``, so the lane keeps every hit after the reset until ``TOT_MIN`` is
written again, and clears ``LOW_TOT`` with the other counters.

A lane's rx soft reset (``LANE_RESET`` bits 3:0) first makes the elastic buffer's read
side output idle words, from the cycle after ``cfg_rx_reset`` rises at the lane, then
resets the lane's rx domain once the request has crossed into it, which clears the stored
valid bits. ``cfg_rx_in_reset`` is high from that cycle until the rx domain has left reset and its release has crossed back. The read side
restarts when it sees the write side running again. Registers stay accessible. A
request that is dropped after one cycle still gives a full reset of the rx domain, and a
request raised again while ``cfg_rx_in_reset`` is still high from the previous one is
taken once the rx domain has seen the previous one fall.

No port accepts a transfer while the logic behind it is in reset: ``slot_valid`` is low
and lane words are not stored.
