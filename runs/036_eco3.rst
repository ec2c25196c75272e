036 ECO 3 on the lane partition's routed layout
==============================================

ECO 3 deepens each slot bank's write queue from four entries to six and lets a slot read-out
take the SRAM ahead of the queue while fewer than three hits wait (``eco/eco3/rtl.patch``).
The partition is patched on ECO 2's routed layout by ECO 2's scripts. The patch is 164
registers and 2,817 gates (35,500 um2 of new cells), and 1,697 gates of the old cones
(15,239 um2) fall dead and are removed.

First run
---------

With ECO 2's settings the stage stopped on its own check after three repair rounds:

.. code-block:: text

   eco2: repaired_1, func slow: setup wns -0.180 ns, tns -1.661 ns
   eco2: repaired_2, func slow: setup wns -0.102 ns, tns -0.720 ns
   eco2: repaired_3, func slow: setup wns -0.185 ns, tns -3.405 ns
   eco2: area +29552.9 um2, utilization 64.899% from 62.957%; 4133 added, 1804 removed, 77 resized, 59 moved, 5926 nets rerouted
   eco2: 59 start cells moved and 0 left without record

Every failing path runs from a queue head register (``g_bank[*].u_queue.entries[0][*]``)
through the slot look-up to ``slot_count`` of the same bank. On ECO 2's layout this path
already had the partition's least slack, +0.046 ns. The queue head now also feeds the new
entries' logic, so the same start cells drive more load, and repair, which may not size a
start cell, puts inverter pairs into the path instead. The slowest stages are start cells
with no larger size in the library (``sg13g2_nand3_1`` at 0.69 ns, ``sg13g2_nand4_1`` at
0.46 ns, ``sg13g2_or4_1`` at 0.47 ns). Repair's estimates read these paths 0.2 to 0.3 ns
better than the extracted wires (+0.013 ns against -0.180 ns after the first round).

A wrapper around each placement and repair command showed where the start cells moved. In
the first round alone, setup repair shifted at least 41 of them and design repair one, each
by one or two sites to fit repair's own cells, although the start cells were held against
sizing.

Changes
-------

The ECO stage (``flow/common/eco2.tcl``) takes three new settings. Each is off unless a level
sets it, and ECO 2's partition rebuilds to the same final DEF (sha256 ``c5160dbb0a51b329``).
ECO 3 sets all three in ``flow/bxa_lane/eco3.tcl``:

* ``eco_repair_locked``: start cells are locked through repair and stay locked when the
  resized cells are legalized.
* ``eco_upsize_slack``: from the second round on, the start cells on paths under 0.15 ns
  are upsized on the previous round's extracted wires, where the larger cell fits at its
  own origin beside the other start cells. New cells in its way are legalized afterwards.
  A swap is kept only where its path gains and no other check gets worse.
* ``eco_recover_area``: area recovery is off. The ECO adds about 30,000 um2, which no
  downsizing in the fixed outline recovers, and the downsized cells and removed buffers
  cost setup once routed.

Two other settings were tried and dropped. A setup margin of 0.25 ns made repair take back
its buffering under its area price (-0.847 ns on the estimates). A higher area price
(``set_opt_config -area_per_period 10``) doubled the buffers and read -0.339 ns after the
first round. Routed repair on the extracted wires read the layout at +0.143 ns, against
-0.056 ns by the stage's own timing, and repaired only hold.

Results
-------

==================================== ========= ======== ======= ===== =====
Layout                               Setup ns  Util.    Resized Moved Nets
==================================== ========= ======== ======= ===== =====
ECO 2 settings                       -0.185    64.899%  77      59    5,926
Locked, no recovery, first round     -0.405
Upsizing where free sites allow      -0.056    64.967%  140     0     5,971
Upsizing beside start cells          -0.042    64.946%  158     0     5,936
==================================== ========= ======== ======= ===== =====

Setup is the stage's own figure in func mode at the slow corner. The upsizing rows hold the
start cells locked and leave area recovery off.

The final layout, by the stage's own timing:

============== ============= =========
Mode, corner   Setup ns      Hold ns
============== ============= =========
func, slow     -0.042        +0.332
func, fast     +1.702        +0.106
shift, slow    +0.690        +0.284
shift, fast    +3.299        +0.106
============== ============= =========

Three ends of bank 0 still miss setup at the slow corner (``slot_count[12][1]`` at
-0.042 ns, ``slot_dropped[19]`` at -0.038 ns and ``slot_count[12][3]`` at -0.028 ns, TNS
-0.108 ns). There are no slew
or fanout violations and the 186 capacitance items of the start, no antenna violation, and
the LEF is byte-identical to release 1.1's. Utilization goes from 62.957% to 64.946%
(+30,268 um2): 4,029 cells added, 1,697 removed, 158 resized in place, none moved, and
5,936 nets rerouted. Note that the stage's area report names the 158 upsized cells
"downsized".

Sign-off
--------

The quick sign-off checks of ``bxa_lane_eco3`` (placement, macros, grid, routing, antenna,
parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, frozen,
structure and size) passed all 16 in 229 s. Sign-off's own extraction reads setup better
than the stage's:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 62 s
   PASS  slack        39 of 39 items passed, 144 s
   figures: ... setup_slack_ns=0.012738 hold_slack_ns=0.10328 ...
   SIGNOFF PARTIAL bxa_lane_eco3 (not signed off): 16 passed

============== ============= =========
Mode, corner   Setup ns      Hold ns
============== ============= =========
func, slow     +0.013        +0.322
func, fast     +1.694        +0.103
shift, slow    +0.694        +0.269
shift, fast    +3.299        +0.103
============== ============= =========

Open
----

* Setup misses by 0.042 ns by the stage's own timing and meets by only 0.013 ns at
  sign-off, short of the 0.03 ns aim. The new layout of the partition from the ECO 3 netlist by the
  released stages was not tried in this run. It first needs ``cts_post.tcl`` to find the
  test clock mux on ``rx_clk`` in the new netlist.
* The other sign-off checks (equivalence, bench, LVS, DRC, IR, power, crossings and the
  rest) were not run on this layout.
