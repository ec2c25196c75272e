027 Top antennas, the top's last mutants and the partition's shift clock balance
================================================================================

This run took up the three items that run 026 left at the top and in the partition's shift
clock. Each change was judged with ``signoff run --only`` on the routed level.

Antennas at the partition pins
------------------------------

The top's antenna check failed on one net, ``net1265`` on Metal4 into
``u_lane1/scan_in[8]``, at a ratio of 322.8 against 200. The partition's LEF gives its pins
no antenna values, so the routed repair at the top saw no gate behind the pin. The top's
global-route hook now places an ``sg13g2_antennanp`` beside every partition input and beside
every top gate that a partition output drives, before the repair on the global routes
legalizes them. It placed 1013 diodes.

.. code-block:: text

   global_route_post: 1013 antenna diodes at partition inputs and at the gates that partition outputs drive
   PASS  antenna      1 of 1 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed

========================== ===================== =====================
Figure                     Run 026               This run
========================== ===================== =====================
Antenna nets, top          1 (ratio 322.8)       0
Setup WNS, top, sign-off   +0.044 ns (run 025)   +0.085 ns
Hold WNS, top, sign-off    +0.109 ns (run 025)   +0.114 ns
Top cell area              578,549 um2 (run 022) 585,750 um2
========================== ===================== =====================

The ``bxa_top:antenna:nets`` row left the pending list.

Top mutants
-----------

The survivor at ``bxa_top_assembly_engine.sv:113`` (``later_match`` inverted in the discard
of engine 1) discards a lane's record for a later crossing, which the design skips and
leaves for its own event. After a core soft reset the lane's first record arrives while the
engine of an older window still waits for that lane, so the mutant discards it and counts it
in ``LATE``. The core reset runs allowed late records for the reset lane and missed this. The
testbench now requires ``LATE0`` to ``LATE3`` to read 0 at the end of ``reset_core``,
``lane_refused`` and ``cores_in_reset``, because a core soft reset stops a lane's records
but delays none. On a copy of the RTL with the mutant in engine 1 all three runs fail
(``top LATE2 is 1, though every record of lane 2 was offered in its window`` in
``reset_core``), and on the design they pass with eight further seeds each.

.. code-block:: text

   PASS  bench        20 of 20 items passed, 148 s
   all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The ``bxa_top:mutants`` row left the pending list. The survivor in lane 2's rx domain
reset synchronizer was tried too: with it, lane 2's records lose the ``reset`` flag after
an rx soft reset, but the restart flag still sets the lane's bit in the event header, and a
check that events sent during the hold carry the flag failed on the design as well. It was
not kept, and that survivor stands with the other three.

Shift clock balance in the partition (taken back)
-------------------------------------------------

In shift the partition's ``scan_clk`` skew is 0.677 ns against 0.5 ns. On the routed
partition of run 026 the rx tree's registers see ``scan_clk`` at 2.25 to 2.29 ns and the
core tree's at 2.58 to 2.93 ns (slow corner, sign-off extraction). The balance at the clock
tree measures the functional gap on placement estimates, and the estimate of the long
``scan_clk`` wires ahead of the test clock muxes was 0.7 ns off the routed figure.

The balance was moved to the global routes and measured in shift. There it put one delay
cell ahead of the core mux (the rx tree then arrived later, not earlier), and the routed
partition's skew came to 0.338 ns in the flow's extraction. On the partition views that it
gave, the top's tree builder copied the top's test clock mux, which split the
core tree into two that launched and captured 0.35 ns apart. With copies turned off the top
still missed setup after its routed repair:

.. code-block:: text

   eco: rerouted after 0 repair rounds, func setup wns -0.122 ns, 0 slew violations
   eco: rerouted after 1 repair rounds, func setup wns -0.140 ns, 0 slew violations
   eco: rerouted after 2 repair rounds, func setup wns -0.770 ns, 0 slew violations
   eco: rerouted after 3 repair rounds, func setup wns -0.313 ns, 0 slew violations

Each repair that was taken back still removed the detailed wires of about 950 nets, and
their incremental routing overflowed (209). The balance on the global routes and the extra
repair rounds were taken back. The tree builder's option against copies stays, and the
top's shift balance now chains delay cells ahead of every copy of its mux, should one
appear. The partition's layout is the same as in run 026, and the top's routed layout is
the one measured above. ``clock_skew_partition.scan_clk`` stays listed.

Record
------

The top's figures were renewed with ``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions,antenna,electrical``. The
top's power reads 62.5 mW against 245.3 mW recorded in run 022, and ``bench_cycles`` 5408
against 5600. The partition's layout and views are identical to run 026's, so its figures
stand.
