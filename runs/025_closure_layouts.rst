025 Port buffers, partition size, extraction corners and the read-data pin limit
================================================================================

This run rebuilt both levels after the RTL fixes of run 023 (counted faults at a hold, the
calibration write acknowledge and the eight-run merge store) and four changes to the flow
and its configuration. Each change was judged at the stage that it touches and then with
``signoff run --only slack,electrical,sdc`` on the routed level.

SRAM read-data pin limit
------------------------

The partition's configuration listed ``A_DOUT`` of both SRAM kinds as a macro pin whose limit
no cell meets, and gave a unit slip in the Liberty as the reason. The entry was removed and
``--only electrical`` was run on the layouts of run 022. The check reads the limit as 64 fF,
which is what the Liberty states, and every load is far below it:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 96 s
   PASS capacitance/func/slow_1p08V_125C: 0 pins over; worst u_front.u_walk_hi.u_calibration.u_macro/A_DOUT[19] 5.879 fF (at most 64)
   PASS capacitance/func/fast_1p32V_m40C: 0 pins over; worst u_front.u_walk_hi.u_calibration.u_macro/A_DOUT[19] 5.398 fF (at most 64)

The entry is gone, and the read registers at the pins keep the load where it is.

Extraction corners
------------------

The flow scaled the extracted capacitance by 1.11 and 0.89 for the slow and fast corners,
while the sign-off extraction writes ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. The flow
and the partition views now use 1.12 and 0.88. The flow's last figure then predicts sign-off
closely:

============ ====================== ======================
Level        Flow, final stage      Sign-off
============ ====================== ======================
``bxa_lane`` setup +0.031 ns        setup +0.025 ns
``bxa_top``  setup +0.028 ns        setup +0.044 ns
============ ====================== ======================

Partition utilization
---------------------

``flow/reports/area_by_class.py`` splits the growth from detailed placement to the routed
partition by the name that each step gives its cells. On the layout of run 022:

====================== ====== ========== =======
Class                  Cells  Area, um2  Points
====================== ====== ========== =======
Clock trees            1,273  18,552     1.24
Hold repair            485    5,946      0.40
Setup and slew repair  1,146  7,279      0.49
Resized cells          535    359        0.02
Other added cells      233    1,896      0.13
Removed cells          1,036  -7,584     -0.51
Placed to routed                         +1.77
====================== ====== ========== =======

The core had been sized for the 7% growth up to placement, and the clock trees alone then
added more than a point. The floorplan now sizes the core for the growth up to routing,
which was 10.0% of the synthesized cells in run 022. The eight-run merge store added
11,600 um2 of cells, and at 10% the die would have been 1,576,169 um2 against the ceiling of
1,566,000 um2, so the floorplan reads the ceiling from the limits and keeps whole rows under
it. The floorplan check now adds the 1.8 points of routing to the placed figure.

============================= ====================== ======================
Figure                        Run 022                This run
============================= ====================== ======================
Synthesized cells, um2        560,172                571,783
Die, um                       816.00 x 1,882.44      816.00 x 1,916.46
Die area, um2                 1,536,071              1,563,831
Utilization, placed           61.4%                  61.1%
Utilization, routed           63.2%                  62.95%
============================= ====================== ======================

Port buffers at the top
-----------------------

The top now has three rows of standard cells along its south edge, under the partitions and
clear of their 10 um halo, 22.68 um in all. Each of the 264 rx ports gets a buffer, which
detailed placement moves into the strip beneath its pin, taking the three rows in turn from
west to east, and marks so that later repair keeps it. The floorplan check holds each buffer
in the strip within 20 um of its pin.

The first top run left the strip open for global placement, which filled it with 1,154 cells
of the top strip's logic. Placed setup fell to -1.353 ns on the register read path. The
floorplan now blocks the strip until the buffers are placed, and placed setup was +0.163 ns.

.. code-block:: text

   check_floorplan: port-strip   PASS  0 of 264 strip ports without a buffer beneath their pin under the partitions
   PASS  electrical   19 of 19 items passed, 120 s

With one buffer moved 200 um east and 1 mm north in a copy of the placed DEF, the check failed
as it must (``rx0_data[5] has no buffer in the strip beneath its pin``).

The partition's taller die and the strip put the top over its own ceiling at a strip
utilization of 55%. The top strip now places its cells at 60%, which gives a strip of 313.74
um in place of 336.42 um.

============================= ====================== ======================
Figure                        Run 022                This run
============================= ====================== ======================
Die, um                       3,528.96 x 2,233.98    3,528.96 x 2,268.00
Die area, um2                 7,883,714              8,003,681
Strips, south and north, um   none, 336.42           22.68, 313.74
============================= ====================== ======================

Scan port budgets
-----------------

With the new outlines, the top missed setup at ``scan_out[0]``, ``[10]``, ``[20]`` and ``[30]``
by 0.33 ns after the clock tree, and at four core scan inputs by 0.1 ns. The top gives its scan
ports 3.1 ns from the clock at its own pins, and the rx clocks have no register outside the
partitions, so chain 0 counts from ``rxN_clk`` at the pin. The partition timed chain 0 from the
mean arrival at its registers, about 1 ns later, and every chain with 2.5 ns. The partition now
gives every scan port 3.45 ns (the top's 3.1 ns and 0.35 ns for its wire across the strip),
and chain 0 counts from ``rx_clk`` at the pin. Its configuration states the same budgets.

Routed setup at the top
-----------------------

Detailed routing cost the top 0.64 ns of setup against global routing (+0.133 to -0.507 ns),
and the routed repair brought it back to +0.031 ns with a margin of 0.03 ns. Sign-off then read
-0.021 ns on two endpoints of the event builder. With a routed repair margin of 0.08 ns the
repair ended at +0.084 ns and sign-off at +0.044 ns.

Repair after the antenna round
------------------------------

The routed repair works on the estimates of the nets that it changes, and the antenna round
that follows adds diodes and reroutes nets after it. On one top layout the repair ended at
+0.080 ns, the final extraction read -0.025 ns, and sign-off found one tie pin over the slew
limit. The routed stage now extracts the routes once more after the antenna round, and where
setup is negative or a slew limit is broken it repairs design, setup and shift hold in one
more incremental round, then checks the antennas again. On that layout the final setup was
+0.083 ns and sign-off setup +0.106 ns. The partition and the final top layout pass through
the check without a second round.

Two attempts were taken back:

- A tie cell for each tied pin at placement (``repair_tie_fanout``), against the tie pin
  over the slew limit. Global routing then missed setup by 8.1 ns, and the change was
  reverted at once.
- A minimum output delay of -0.2 ns on the top's scan outputs in shift, to make the routed
  repair add hold delay there. Flat timing reads the same constraint, so its hold at the
  slow corner fell from -0.125 to -0.356 ns, and the change was reverted.

Flat shift hold
---------------

Flat timing of the block in shift reads -0.125 ns of hold at ``scan_out[20]`` and
-0.072 ns at ``scan_out[30]`` at the slow corner, and +0.001 ns at the fast corner. Chain 0
of each partition ends on the partition's rx tree, whose ``scan_clk`` arrives 0.74 ns
before the core tree's, and its output is judged against the block's mean ``scan_clk``
arrival, which takes in every partition register. The partition alone holds +0.13 ns
against its own mean, and the top's sign-off on the views +0.109 ns. This miss is listed.

============================ ============ ============ ============
Flat timing, worst           func slow    func fast    shift fast
============================ ============ ============ ============
Setup                        +0.025 ns    +1.876 ns    +28.367 ns
Hold                         +0.235 ns    +0.103 ns    +0.001 ns
============================ ============ ============ ============

Not run here
------------

The full sign-off runs, the own scripts and the hand-off views of these layouts are in the
release run. The kit's stricter antenna deck was not run.
