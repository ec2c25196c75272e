001 Lane partition, first placement
===================================

The first full-size netlist of ``bxa_lane`` (40,804 cells, 7,409 registers, ``BANKS`` = 4) was
taken through floorplan, scan swap, global placement, scan stitching and detailed placement.
The floorplan sized the core from the synthesized area, with every flop counted at its scan
twin's size, for 62% at a die width of 900 um. This gave a die of 900 by 2,287 um.

Placement added more than the scan swap. Timing-driven global placement buffered and sized for
another 10% of cell area, and ``repair_design`` inserted 561 buffers, so the placed
utilization came out at 64.8%, nearly three points over the target.

The worst paths start at the partition's inputs ``cfg_rx_reset`` and ``cfg_core_reset``.
``cfg_rx_reset`` reaches ``cfg_rx_in_reset`` through three gates and no register, so the two
2.5 ns port budgets leave it 1 ns. ``cfg_core_reset`` feeds ``core_hold`` without a register,
and that signal gates the elastic buffer read, the write queues, the slots and the register
file through up to 23 levels of logic. Behind these come the SRAM read registers. The bank
SRAMs' clock to output is 5.56 ns with the late derate, and the scan flop's setup time is
0.33 ns, which leaves 0.15 ns for the wire. The 20 um halo on the pin edge put the read
registers 37 um from the pins, and repair added a buffer for the pins' capacitance limit.

.. code-block:: text

   -1.019  3  cfg_rx_reset -> cfg_rx_in_reset
   -0.590 23  cfg_core_reset -> u_front.u_elastic_buffer.u_read.word_data[25]
   -0.482     cfg_core_reset -> g_bank[*].u_queue.entries[*][*]  (632 endpoints)
   -0.349     g_bank[*].u_slot_bank.u_sram.read_data[13] -> g_bank[*].u_adjudicator.work_distance[*][*]
   -0.237     g_bank[1].u_slot_bank.u_sram.u_macro/A_DOUT[18] -> ...u_sram.read_data[18]

The fix in the flow was a measured allowance of 7% for placement growth in the floorplan and
a 5 um halo on the SRAMs' pin edge (run 002). The input paths need registers in the RTL.

=================== ======= =======
Figure              Target  Run 001
=================== ======= =======
Utilization         62%     64.8%
Setup WNS (ns)      -0.31   -1.019
Setup TNS (ns)              -187.7
Hold WNS (ns)                -0.422
=================== ======= =======

Timing is from ``estimate_parasitics -placement`` at the slow corner with ideal clocks, 5% OCV
and the 0.2 ns setup uncertainty. Hold was not repaired and is not meaningful before the clock
tree. Routing, DRC and sign-off were not run.
