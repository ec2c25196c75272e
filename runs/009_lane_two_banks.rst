009 Lane partition at two banks
===============================

The package now sets ``LANE_BANKS`` to 2, so the partition holds two calibration SRAMs and two
bank SRAMs, one of each per column. Synthesis gives 28,040 cells and 5,662 registers (area
807,511 um2 with the SRAMs), and the floorplan script sized the die at 900 by 1,709 um for 62%.
The flow ran unchanged from run 008.

Setup closes with the same margin as at four banks, and the worst endpoints are again the
SRAM read registers beside their pins. The deepest logic runs from a bank's read register into
the adjudicator's ``work_distance`` registers, 32 cells with 0.51 ns to spare. The soft-reset
inputs still reach ``slot_valid``, ``cfg_ack`` and both ``_in_reset`` outputs through gates
alone, which uses 1 ns of their two 2.5 ns budgets (0.35 ns to spare on ``slot_valid``).

.. code-block:: text

   floorplan: die 900.00 x 1708.56 um, core 884.64 x 1693.44 um, utilization 62.0%
   # setup wns 0.058 ns, tns 0.000 ns, hold wns -0.450 ns
   check_floorplan: chains  PASS  10 chains of 617/560/561/560/561/560/561/560/561/561 flops
   SIGNOFF PARTIAL bxa_lane: lock, constrained, exceptions and sdc pass

=================== ======= ============= =============
Figure              Target  Run 008       Run 009
                            (4 banks)     (2 banks)
=================== ======= ============= =============
Cells (synthesis)           45,964        28,040
Registers                   8,612         5,662
Die (um)                    900 x 2,601   900 x 1,709
Utilization         62%     61.3%         61.3%
Setup WNS (ns)      -0.31   +0.057        +0.058
Setup TNS (ns)              0.000         0.000
Hold WNS (ns)               -0.453        -0.450
=================== ======= ============= =============

Hold, the clock tree, routing, the fast corner and the full sign-off were not run.
