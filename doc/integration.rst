Maryport-BXA integration notes
==============================

Maryport-BXA (``bxa_top``) is a hard block of the concentrator ASIC in IHP SG13G2. It is
placed directly north of the PHY strip, whose lane and uplink pins it abuts, and it takes
its clock, strobe, reset, register port and scan from the north. It has no pads. Inside it,
the lane partition ``bxa_lane`` is placed four times in a row along the south edge
(``u_lane0`` to ``u_lane3``, west to east), and the top strip along the north edge holds the
event builder, the register decode and the two event queues. The ports and registers are
specified in *Maryport-BXA interface* and the design in *Maryport-BXA specification*. This
note gives what you need to place, clock, power and test the block on the chip.

This note describes release 1.4, the current release. Its figures are from run 038, the
release run of release 1.4, which built every level from a clean checkout of commit 002f8bf
and ran the sign-off command under its release bars at both levels. The sections on releases
1.2 to 1.4 give what each release changed, and the last section lists the targets of the
specification that the block still misses.

Outline
-------

The origin of the block is the lower left corner of its die area, on the south edge. The
die is a rectangle, and the core sits inside it with a margin on every side. No instance,
wire or pin lies outside the die area.

============ ============================ ============================ ===================== ===
Level        Die (um)                     Core (um)                    Core origin (um)      Run
============ ============================ ============================ ===================== ===
``bxa_top``  3,528.96 x 2,283.12          3,513.60 x 2,268.00          7.68, 7.56            038
``bxa_lane`` 816.00 x 1,916.46            800.64 x 1,901.34            7.68, 7.56            038
============ ============================ ============================ ===================== ===

The partitions are placed unrotated at a height of 30.24 um, at x = 7.68, 873.60, 1,839.36
and 2,705.28 um. The plain channels between partitions 0 and 1 and between 2 and 3 are
49.92 um wide, and the uplink corridor between partitions 1 and 2 is 149.76 um wide, so the
core is 4 x 816.00 + 2 x 49.92 + 149.76 = 3,513.60 um wide. Below the partitions the top
has a strip of three standard-cell rows that holds a buffer beneath each of the 264 rx
ports. With the partitions' 10 um halo the strip is 22.68 um tall. The top strip above the
partitions is 328.86 um tall, so the core is 22.68 + 1,916.46 + 328.86 = 2,268.00 um tall.

The partition's core is sized for its cell growth up to routing and held under its die
ceiling. Its routed utilization is 64.20% in the partition's sign-off of run 038, which
misses the target of 62% within one point (see Limits and open items).

Pins
----

Every signal pin is on Metal4 at the die edge. The block routes signals on Metal1 to
TopMetal1 and uses TopMetal2 for its supply straps, so no layer is free for chip wiring over
the block.

South edge, west to east, in the PHY's order. Each lane's pins lie directly below the
``rx_`` pins of its partition, and the uplinks lie at the foot of the corridor. The x
ranges are pin centres in run 038.

===================================================== ======== ========================
Pins                                                  Count    x (um)
===================================================== ======== ========================
``rx0_clk``                                           1        284.64
``rx0_data``, ``rx0_lock``, ``rx0_valid``             66       332.64 to 396.00
``rx1_clk``                                           1        1,150.56
``rx1_data``, ``rx1_lock``, ``rx1_valid``             66       1,198.56 to 1,261.92
``up0_data``, ``up0_valid``                           65       1,701.60 to 1,763.04
``up1_data``, ``up1_valid``                           65       1,775.52 to 1,836.96
``rx2_clk``                                           1        2,116.32
``rx2_data``, ``rx2_lock``, ``rx2_valid``             66       2,164.32 to 2,227.68
``rx3_clk``                                           1        2,982.24
``rx3_data``, ``rx3_lock``, ``rx3_valid``             66       3,030.24 to 3,093.60
===================================================== ======== ========================

North edge, west to east. The clock, reset, strobe, register port and scan control sit
together over the corridor. Each partition's ten scan chains enter and leave straight above
that partition, because the outer lanes' chains missed their budget when routed 1.5 mm
through the top strip.

===================================================== ======== ========================
Pins                                                  Count    x (um)
===================================================== ======== ========================
``scan_in[9:0]``, ``scan_out[9:0]`` (lane 0)          20       28.32 to 490.08
``scan_in[19:10]``, ``scan_out[19:10]`` (lane 1)      20       894.24 to 1,356.00
``clk_core``, ``rst_n``, ``bx_strobe``                3        1,694.88 to 1,696.80
``cfg_ack``, ``cfg_addr``, ``cfg_rdata``,             83       1,697.76 to 1,776.48
``cfg_req``, ``cfg_wdata``, ``cfg_we``
``scan_clk``, ``scan_mode``, ``scan_en``              3        1,777.44 to 1,779.36
``scan_in[47:40]``, ``scan_out[47:40]`` (top)         16       1,780.32 to 1,794.72
``scan_in[29:20]``, ``scan_out[29:20]`` (lane 2)      20       1,860.00 to 2,321.76
``scan_in[39:30]``, ``scan_out[39:30]`` (lane 3)      20       2,725.92 to 3,187.68
===================================================== ======== ========================

Clocks and port budgets
-----------------------

The block has three clocks. ``clk_core`` (160.32 MHz, 6.237 ns in the constraints) enters
on the north edge from the chip PLL. ``rx0_clk`` to ``rx3_clk`` enter on the south edge
from the lanes' CDRs and are asynchronous to ``clk_core`` and to each other. ``scan_clk``
(25 MHz) runs in scan shift only.

Port budgets
~~~~~~~~~~~~

The budgets below are those of the top's constraints, at the slow corner with 5% on-chip
variation, 0.2 ns setup and 0.05 ns hold uncertainty. An input delay is the time from the
reference clock edge to the data at the block's pin, and an output delay is the time that
the logic outside needs after the pin. Every minimum delay is 0 ns, so the data at an input
must not change before the reference edge, and an output can change as soon as that edge has
passed, so the logic outside must need no hold time.

=========================================== ================ ============ ======= ========
Ports                                       Reference        Direction    Max     Load
=========================================== ================ ============ ======= ========
``rxN_data``, ``rxN_valid``, ``rxN_lock``   ``rxN_clk`` pin  in           2.2 ns
``upN_data``, ``upN_valid``                 ``clk_core``     out          2.2 ns  10 fF
``bx_strobe``, ``cfg_req``, ``cfg_we``,     ``clk_core``     in           3.1 ns
``cfg_addr``, ``cfg_wdata``
``cfg_ack``, ``cfg_rdata``                  ``clk_core``     out          3.1 ns  20 fF
``scan_in[10N]``, ``scan_out[10N]``,        ``rxN_clk``      in, out      3.1 ns  20 fF
functional mode
other ``scan_in``, ``scan_out``,            ``clk_core``     in, out      3.1 ns  20 fF
functional mode
every port, scan shift                      ``scan_clk``     in, out      10 ns   20 fF
``rst_n``                                   none             in           5.0 ns
=========================================== ================ ============ ======= ========

Inside the block, each partition gives its scan ports 3.45 ns in the functional mode, which
is the top's 3.1 ns and 0.35 ns for the wire and buffers across the top strip. Its chain 0
counts from ``rx_clk`` at the partition's pin and its other chains from ``clk_core``. These
budgets are stated in the partition's constraints and views, and you need them only for a
flat check of the hierarchy.

Every input is timed as driven by ``sg13g2_buf_4``, so you must drive each one at least
that strongly. ``rst_n`` is asynchronous. Its path to the reset synchronizers is bounded
at 5.0 ns and has no hold check. In scan shift ``rst_n`` is held at 1.

Clock latency at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_core`` budgets count from the mean clock arrival at the top's own registers, not
from the ``clk_core`` pin. The hand-off constraints give that reference as one register clock
pin for each corner (see Hand-off files). The top's clock tree is built to the mean arrival
at the partitions' registers. The budgets are only met if the chip gives the PHY strip
(which captures the uplinks) and the slow-control block (which drives the strobe and the
register port) their ``clk_core`` with the latency below, counted from the edge at the
block's ``clk_core`` pin. A difference in either direction comes out of the 2.2 ns and
3.1 ns budgets, on one side of the pin or the other.

======== ============== ============================ ============================ ===
Corner   Conditions     ``clk_core`` latency to      ``rxN_clk`` mean inside,     Run
                        give outside                 for reference only
======== ============== ============================ ============================ ===
slow     1.08 V, 125 C  2.677 ns                     1.13 ns                      038
typical  1.20 V, 25 C   1.702 ns                     0.71 ns                      038
fast     1.32 V, -40 C  1.156 ns                     0.47 ns                      038
======== ============== ============================ ============================ ===

Every figure of the table differs from release 1.1's, which gave 2.412, 1.540 and 1.042 ns
for ``clk_core``. The ``clk_core`` latencies are the mean arrival at the top's
registers that the top's sign-off reported for each corner (its
``clock_arrival_clk_core_func`` figures). Flat timing of the same layouts gives the same
mean, 2.677 ns at the slow corner and 1.156 ns at the fast one, and a mean of 2.501 ns and
1.066 ns at the partitions' registers. The plan in *Maryport-BXA specification*, section
External clock latency, allowed 4.65 ns at the slow corner.

The ``rxN_clk`` figures are the mean arrival at the partition's rx registers, which the
partition's sign-off reported (its ``clock_arrival_rx_clk_func`` figures). The latest rx
register was reached at 1.232 ns at the slow corner in flat timing.

The lane inputs count from the ``rxN_clk`` edge at the block's own pin, with no latency,
because the top has no register of that clock outside the partitions. The PHY must
therefore launch each lane word at most 2.2 ns after the edge that it sends on ``rxN_clk``,
measured at the block's pins. The partition's rx tree delays the capture by the latency in
the table, and the partition carries the hold delay at its own pins.

Resets
------

``rst_n`` is active low and asynchronous. It asserts at once in every domain of both levels,
and each domain releases it through a two-flop reset synchronizer on its own clock. You
bring the block up as follows:

1. Hold ``scan_mode`` and ``scan_en`` at 0, and run ``clk_core``.
2. Release ``rst_n``. Each domain leaves reset two cycles of its own clock later. A lane
   whose ``rxN_clk`` does not run keeps its rx domain in reset.
3. Read ``STATUS`` until the bits of every lane in use are 0. A lane's core domain shows
   reset for six core cycles after ``rst_n`` rises, and its rx domain for seven to ten. An
   access to a lane in reset is completed by the top: a write is ignored, a read returns 0
   and ``REFUSED`` is set.
4. Write the calibration entries, which no reset clears, and the lanes' ``WINDOW``
   registers if the reset values do not suit.
5. Set the crossing number with ``BX_PRESET`` if the chip needs one.

Each lane also has two soft resets in ``LANE_RESET``. Each acts on one domain alone, and
``STATUS`` shows it.

========================= ================ =================================================
Soft reset                ``LANE_RESET``   Effect
========================= ================ =================================================
rx domain of lane N       bit N            The buffer's read side outputs idle words, then
                                           the lane's rx domain is reset, which clears the
                                           stored words. The core domain runs on, the
                                           buffer restarts when the rx domain runs again,
                                           and the lane's registers stay accessible.
core domain of lane N     bit 8 + N        The lane first stops its slot link, buffer read,
                                           SRAM enables and register port, and four cycles
                                           later resets its core domain, which clears its
                                           counters, slots and queues. The top flags the
                                           lane in every event and refuses accesses to it
                                           until it runs again.
========================= ================ =================================================

In ``scan_mode`` every domain takes its reset from ``rst_n`` directly and the soft resets
are masked, so shifting never pulses a reset. The full rules, with the first cycle after
each reset, are in *Maryport-BXA interface*, section Resets.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, and its ground ``VSS``. The top's grid ends in
straps on TopMetal2, 10 um wide, which run west to east across the whole die and carry no
signal. ``VDD`` and ``VSS`` alternate 30 um apart at a 60 um pitch, 38 ``VSS`` straps
centred from 19.61 to 2,239.56 um above the south edge and 38 ``VDD`` straps from 49.56 to
2,269.56 um. Each strap is a pin of its net and reaches both the west and the east edge of
the die. You connect the chip's supply ring to every strap at both ends. The partitions
take their supply from these straps through their TopMetal1 pins.

The ``VDD`` pin also has a TopMetal2 strap 2 um wide, centred 8.645 um above the south edge
in the port strip, which joins the grid below it through vias. It ends 7.68 um inside the
west and east edges, so the ring cannot reach it. Connect the ring to the 10 um straps. To
keep 5 um of TopMetal2 space to this strap, the lowest ``VSS`` strap is 9.9 um wide, from
14.66 to 24.56 um above the south edge.

The static drop limit of 3% of the supply is shared between the levels, because their drops
add: 1% in the top and 2% in a partition. The sign-off IR check feeds each net over its
pins, so the drop along the TopMetal2 straps between the ring and the middle of the die is
not in these figures. That drop belongs to the chip's own budget for the ring.

================ ========== ========================= ========================= ================
Level            Limit      ``VDD``                   ``VSS``                   Run
================ ========== ========================= ========================= ================
``bxa_top``      1%         0.097% (1.17 mV)          0.064% (0.77 mV)          038
``bxa_lane``     2%         0.026% (0.31 mV)          0.026% (0.31 mV)          038, unchanged
================ ========== ========================= ========================= ================

These figures are from the sign-off runs of run 038, at the typical corner and the power of
the workload run. The block draws 286.5 mW, of which each partition takes 51.9 mW.

Metal fill
----------

The GDS holds no metal fill. The rows are filled with the kit's filler cells only
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), and no decap cells, which break a Metal1 rule
beside routed wires. The sign-off configuration therefore does not enable the kit's density
rules, and metal density has not been checked at either level. You must fill the block's
area with the chip and check density there.

Scan
----

The block has full scan with a test clock mux at every clock entry. Each chain stays within
one clock domain and one level. The top's ``scan_in`` and ``scan_out`` buses carry all 48
chains, one port each way per chain.

============ ============ ======================== ============ =========================
Level        Chains       Ports                    Flops        Functional clock
============ ============ ======================== ============ =========================
``u_laneN``  chain 0      ``scan_in[10N]``,        609          ``rxN_clk``
                          ``scan_out[10N]``
``u_laneN``  chains 1-9   ``scan_in[10N+9:10N+1]`` 592 or 593   ``clk_core``
``bxa_top``  chains 40-47 ``scan_in[47:40]``       693 or 694   ``clk_core``
============ ============ ======================== ============ =========================

The lengths are those that the chain stitching gave to the layouts of run 038 (5,944 flops a
partition and 5,549 in the top). The longest chain has 694 flops, so one load takes 694
cycles of ``scan_clk``.

Shift mode. Set ``scan_mode`` and ``scan_en`` to 1 and hold ``rst_n`` at 1. Every flop then
shifts on ``scan_clk`` at up to 25 MHz through the test clock muxes, whether the functional
clocks run or not. The tester keeps 10 ns on each side of the period for its pads and
wiring.

The block's ``scan_clk`` pin drives a fixed buffer distribution: a buffer beside the pin
feeds the top's test clock mux and one buffer for each half of the row of partitions, each of
which feeds a buffer above each partition's ``scan_clk`` pin. Three delay cells ahead of
the top's test clock mux balance the top's registers with the partitions'. In shift, the
top's sign-off reported a mean ``scan_clk`` arrival at the registers of 3.666 ns at the slow
corner and 1.625 ns at the fast one (run 038, its ``clock_arrival_scan_clk_shift``
figures), and flat timing read a spread of 0.933 ns across all 29,343 registers at the slow
corner.

Functional mode. ``scan_mode`` and ``scan_en`` are 0. Each ``scan_out`` shows the last flop
of its chain, which can be a data register that reset does not clear, so it carries no
meaning outside shift.

Capture is not a signed-off mode. The scan shift simulation passed every bit of every chain
of both routed levels in run 038.

Hand-off files
--------------

``make handoff-eco3`` collects release 1.4's views of each level in
``build/eco3/handoff/LEVEL/``, with LEVEL ``bxa_top`` or ``bxa_lane``, after the sign-off
runs of ``make signoff``. (``make handoff`` writes release 1.1's views into
``build/handoff/``.) The chip needs the top's files. The partition's are included
for a flat check of the hierarchy.

=============================== ======================== ===================================
File                            Corners and modes        Content
=============================== ======================== ===================================
``LEVEL.gds``                                            layout, the partitions included at
                                                         the top
``LEVEL.lef``                                            abstract: outline, pins, supply pins
                                                         and obstructions
``LEVEL_CORNER.lib``            slow, typ, fast,         timing model of the functional mode
                                ``func``
``LEVEL_shift_CORNER.lib``      slow, typ, fast,         timing model of scan shift, whose
                                ``shift``                arcs run on ``scan_clk``
``LEVEL.v``                                              final netlist
``LEVEL_CORNER.spef``           slow, typ, fast          extracted parasitics of the sign-off
                                                         run
``LEVEL.MODE.CORNER.sdc``       ``func``, ``shift``;     constraints of the mode, with the
                                slow, typ, fast          budget references of the corner
``bxa_lane.crossings.sdc``      ``func``                 crossing exceptions of the
                                                         partition, which its functional
                                                         files read from beside themselves
=============================== ======================== ===================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). Each
Liberty view is compared port by port with flat timing of its routed layout and parasitics
(``make handoff-compare``, which ``make own-checks-eco3`` runs on release 1.4), and a port
passes when the two differ by at most 100 ps. The tolerance is needed because the
partition's views are written from the flow's own extraction, whose slow-corner delays can
read up to 2% apart from those of the sign-off parasitics. The comparison reports ``rst_n``
but does not judge it, because its bound ignores clock latency, which a view's setup arc
cannot express. The reset is timed flat instead (``make flat-timing``), and you must not use
the ``rst_n`` arc of a view for the reset's timing at the chip.

In run 038 every case passed. The worst difference outside ``rst_n`` was 96 ps, 4 ps inside
the tolerance, at the hold of the partition's input ``cfg_core_reset`` in the functional
mode at the slow corner. The view asks for that input to change no earlier than 0.655 ns
after the clock, where flat timing of the layout needs 0.560 ns, so the view errs on the safe
side. The 2% of the extraction does not account for a difference of that size at a hold,
and its cause has not been found.

Most port budgets count from the mean clock arrival at the registers of the level (see Clock
latency at the chip). The project's constraints find that arrival with a helper of the
sign-off command, which you do not need. For each clock of those budgets, a hand-off
constraints file names the register clock pin nearest the mean arrival in the routed layout
at its corner, as the sign-off run found it, and the input and output delays count from that
pin (``-reference_pin``). A comment above each reference gives the pin's arrival and the
mean. The pin is chosen again at every corner, so you must read the file of the corner that
you time. A clock that reaches no register of the level counts from its pin, as ``rxN_clk``
does at the top. The files set every clock as propagated and source nothing but the
partition's crossings file.

``make handoff-compare`` checks the constraints as well as the views. It times each level in
every mode and corner once with its hand-off constraints alone, in a session that refuses any
file outside the hand-off folder, and once with the project's constraints, on the same
netlist and parasitics in the sign-off command's timer. The port slacks must agree within
0.5 ps. A file without its ``clk_core`` reference, or one that sources the helper, fails
(``make handoff-compare-negative``).

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, made on release 1.1's routed layouts. Both levels
pass the sign-off command and its release bars in run 031, and the project's own scripts
pass on the ECO'd layouts. For the chip it changes three registers and nothing at the
boundary:

============= ============ ==== ========================================================
Register      Address      Acc  Change
============= ============ ==== ========================================================
``REVISION``  0x0005       RO   new at the top, reads 1 (release 1.1 reads 0 there)
``TOT_MIN``   lane 0x002   RW   new, bits 8:0, reset 0, hits with a lower TOT are selected
                                out at the cut
``LOW_TOT``   lane 0x01E   RC   new counter of the hits selected out
============= ============ ==== ========================================================

With ``TOT_MIN`` at its reset value of 0 the block behaves exactly as release 1.1. The
outline, pins, pin order and ports of both levels are those of release 1.1: the sign-off
frozen comparison of each level keeps them, and the partition's LEF is byte-identical to
release 1.1's, so the top's LEF is too. The GDS, netlists, parasitics and Liberty views of
both levels change. ``make handoff-eco1`` writes release 1.2's views into
``build/eco1/handoff``. The port timing of release 1.2's views against release 1.1's is
given in run 031 (``eco/eco1_view_diff.py`` on the tables of the view comparison of each
release). The largest change is at the partition's ``cfg_rdata``, whose clock to output is
up to 114 ps later at the slow corner, because the read multiplexer selects two more
registers. At the top's ports the arcs moved by -131 ps (``cfg_wdata[29]``
setup) to +72 ps (``scan_in[31]`` setup) at the slow corner.

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 2 (*Maryport-BXA specification*, section ECO 2). It
adds no register and no port. For the chip it changes the following:

* An event can leave later. The builder's window of crossing n now ends at the strobe of
  crossing n+24, not n+20, and an event is written once all four lane records are in or
  the window has ended. An event that waits for a lane with no record, such as a lane in
  core reset, therefore leaves up to four crossings later than in release 1.2.
* Records that release 1.2 discarded as late at loads within the rated load are now on time,
  so ``LATE0`` to ``LATE3`` and the events' ``late`` bits count less, and more hits reach
  the event queues.
* A break in a lane's words (``rx_lock`` low, an rx soft reset, a buffer restart) ends the
  aligner's lock, so ``LOCK_LOSSES`` counts each break and the hit words up to the next
  header are dropped and counted in ``UNLOCKED_HITS`` (*Maryport-BXA interface*, section
  Lane words).
* The top's outline is 15.12 um taller (3,528.96 by 2,283.12 um), because its strip holds
  the event builder's larger table. Its grid has one more ``VDD`` strap, and the north pins
  from ``clk_core`` to ``scan_out[47:40]`` lie 39.36 um further west. The partition's
  outline, pins and LEF are release 1.1's.
* In shift, three delay cells ahead of the top's test clock mux balance the top's registers
  with the partitions' (see Scan).
* A lane sustains half a hit per core cycle for random hits only with at most one word a
  crossing that carries two hits for one bank.
* The hand-off constraints come per mode and corner and carry their clock references (see
  Hand-off files). ``make handoff-eco2`` writes release 1.3's views into
  ``build/eco2/handoff``.

Release 1.4
-----------

Release 1.4 is release 1.3 with ECO 3 (*Maryport-BXA specification*, section ECO 3), and it
is signed off (run 038). It adds no register and no port. Each lane holds
its rate for random hits without release 1.3's condition on words that carry two hits for
one bank, because each bank's write queue holds six hits and a slot read-out goes ahead of
the queue while fewer than three hits wait. Fewer hits are then counted in ``QUEUE_FULL``
and fewer records in ``LATE0`` to ``LATE3``. The partition is laid out again with release
1.1's pins, outline and obstructions, so only the antenna figures of its LEF pins change,
and its GDS, netlist, parasitics, timing views and scan chain lengths are new. The top keeps
release 1.3's layout with a timing repair. The mean ``clk_core`` arrival at the top's
registers is later than in release 1.1, so the chip must give ``clk_core`` the latency of
release 1.4 (see Clock latency at the chip). ``make handoff-eco3`` writes release 1.4's
views into ``build/eco3/handoff``.

Limits and open items
---------------------

The design works within these stated limits:

* Each lane sustains half a hit per core cycle at ``BANKS`` = 2, for random hits with up to
  eight in a bank in one crossing. A second crossing of four words with two hits for one
  bank, straight after such a crossing, overflows that bank's write queue. The block as a
  whole sustains about 1.75 hits per cycle, which the two single-port event SRAMs set, and
  about 1.6 with random hit counts, since an event's last word is often half empty. Above
  that rate whole events are dropped, counted and flagged.
* A lane frame must reach the pins between the strobe of its crossing and eight crossings
  later.
* The elastic buffer moves only on idle words, so each lane must carry idle words for the
  buffer to follow drift.
* Calibration entries are not reset and must be written after power-up.

The sign-off command passes both levels of release 1.1 in its release run (run 030), of
release 1.2 in its release run (run 031), each also under its release bars, and of release
1.4 under its release bars in one ``make signoff`` (run 038), so release 1.4 is signed off.
Release 1.3's partition passed in run 034 and its top in run 035, separately on a
development build, so release 1.3 is not signed off. The project's own scripts pass on
release 1.4, flat timing included, and the kit's antenna deck made stricter finds no
violation in release 1.4's top GDS (run 038). These counts of the specification are still
missed, and each is listed in the project's open items:

=================================== ========================================================
Item                                State
=================================== ========================================================
Gray pointer buses                  four against eight, because the read pointer no longer
                                    crosses (run 013)
SRAMs                               18 at ``BANKS`` = 2 against the 26 of ``BANKS`` = 4, set
                                    at the first full-size synthesis (run 010)
Cells                               30,215 a partition and 148,065 for the block at
                                    ``BANKS`` = 2, against the requirements' estimates there
                                    of about 17,000 and 88,000 (run 038)
Partition utilization               64.201% routed against 62% within one point, because
                                    ECO 3's deeper write queues add 18,928 um2 of cells in
                                    the locked outline (run 038)
=================================== ========================================================

The rows hold no decap cells. Decap placed after routing broke a Metal1 rule beside the
routed wires, and decap placed before detailed routing has not been tried, so the flow places
filler cells only. The block's supply therefore has only the cells' own capacitance and the
grid's, which the static IR figures above do not depend on.

What was not checked: metal density, the drop along the TopMetal2 straps from the chip's
ring, and timing in a capture mode. The kit's antenna deck made stricter is a check on
the top's GDS of releases 1.3 and 1.4, which holds the partitions' too, and it finds 1,838
violations in the top's layout before its antenna repair (runs 035 and 038). It is not a
check of releases 1.1 and 1.2. The
bounded proofs of the elastic buffer show that an unread word can be overwritten when the rx
clock runs far faster than ``clk_core`` for many cycles, which real clocks do not (run 013).
