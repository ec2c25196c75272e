004 Lane partition, setup repair at placement
=============================================

Run 003 left 33 groups of failing endpoints, most of them on the soft-reset inputs. The
detailed placement stage now runs ``repair_timing -setup`` on the placed wires after
``repair_design`` and before legalization. The repair removed 2,799 of the buffers that
timing-driven global placement had added and sized the input cones, and the worst slack
went from -0.383 to -0.117 ns, inside the target of -0.31 ns.

What remains are the SRAM read registers. The bank SRAMs give data 5.56 ns after the clock
with the late derate, and the scan flop that captures it needs 0.33 ns of setup, so the
register has about 0.15 ns for its wire and the buffer that the pins' capacitance limit
calls for. These paths need the capture clock later by 0.1 to 0.2 ns, which the clock tree
stage can give, or a register without scan.

.. code-block:: text

   # setup wns -0.117 ns, tns -2.162 ns, hold wns -0.413 ns
   -0.117 3  g_bank[1].u_slot_bank.u_sram.u_macro/A_DOUT[11] -> ...u_sram.read_data[11]
   -0.108 1  g_bank[2].u_slot_bank.u_sram.u_macro/A_DOUT[18] -> ...u_sram.read_data[18]
   -0.091 1  u_front.u_walk_lo.u_calibration.u_macro/A_DOUT[45] -> ...read_data[45]
   check_floorplan: all checks passed
   SIGNOFF PARTIAL bxa_lane: lock, constrained, exceptions and sdc pass

The hold misses (-0.41 ns) are on the SRAMs' data inputs, whose hold time at the slow corner
is about 1 ns. They are left to hold repair after the clock tree, with a margin for the SRAMs.

=================== ======= ======= =======
Figure              Target  Run 003 Run 004
=================== ======= ======= =======
Utilization         62%     61.9%   61.6%
Setup WNS (ns)      -0.31   -0.383  -0.117
Setup TNS (ns)              -24.6   -2.16
Hold WNS (ns)               -0.468  -0.413
Early sign-off      pass    fail    partial (pass)
=================== ======= ======= =======

Timing is from ``estimate_parasitics -placement`` at the slow corner with ideal clocks, 5% OCV
and the 0.2 ns setup uncertainty. No clock tree, routing, hold repair, fast corner or full
sign-off was run.
