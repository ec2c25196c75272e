008 Lane partition, read registers at their pins
================================================

Global placement now leaves the netlist alone (``-keep_resize_below_overflow 0``), and right
after it each SRAM's read registers are moved to the row beside their own data pin, just
outside the 5 um halo. Buffering and sizing all happen in the detailed placement stage, which
sees the registers there. The chains are stitched after the move, so they follow it.

A first try of the move found no registers, because timing-driven global placement had put
repeaters on every data output. With the placer's buffering off the registers are the direct
loads, and the script also follows plain buffers.

The RTL changed again before this run (45,964 cells, 8,612 registers, die 900 by 2,601 um).
The middle column of the table is that RTL with the placement of run 004, for comparison.

.. code-block:: text

   global_place: 29 read registers moved beside g_bank\[0\].u_slot_bank.u_sram.u_macro
   global_place: 64 read registers moved beside u_front.u_walk_lo.u_calibration.u_macro
   # setup wns 0.057 ns, tns 0.000 ns, hold wns -0.453 ns
   0.057  1  g_bank[3].u_slot_bank.u_sram.u_macro/A_DOUT[25] -> ...u_sram.read_data[25]
   check_floorplan: all checks passed

=================== ======= ================ ================
Figure              Target  Same RTL, old    Run 008
                            placement
=================== ======= ================ ================
Utilization         62%     61.3%            61.3%
Setup WNS (ns)      -0.31   -0.095           +0.057
Setup TNS (ns)              -0.666           0.000
Hold WNS (ns)               -0.483           -0.453
Read path depth             3 repeaters      none
=================== ======= ================ ================

The worst paths left are the SRAM read registers with 57 ps to spare. The deepest logic
among the 300 worst endpoints runs from ``u_regs.window_low[0]`` into the adjudicators'
``work_distance`` registers (29 cells, 0.50 ns slack) and from a bank's read register into the
same registers (31 cells, 0.58 ns). The hold misses are on the SRAMs' data inputs and wait for
hold repair after the clock tree. Timing is from ``estimate_parasitics -placement`` at the
slow corner with ideal clocks; no clock tree, routing or fast corner was run.
