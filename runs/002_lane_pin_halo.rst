002 Lane partition, placement allowance and pin-edge halo
=========================================================

Run 001 placed the partition at 64.8% against the 62% target. The floorplan now adds the
growth that run 001 measured, 7% of the cell area, before it sizes the core, and the SRAM
halo on the pin edge is 5 um instead of 20 um, so that the read registers can sit at the pins.

The RTL changed between the two runs. The netlist grew to 45,686 cells and 8,481 registers
(area 1,223,080 um2 with the SRAMs), so the die grew to 900 by 2,582 um. The figures below are
therefore not a like-for-like comparison of timing.

The utilization now meets its target, and the floorplan check passes every item. The timing
is worse because the new RTL widens the fan-out of ``cfg_core_reset``, which now reaches 656
write-queue endpoints and the register file. The SRAM read paths remain at -0.10 to -0.21 ns,
so the shorter wire alone does not close them: with 5.56 ns clock to output and 0.33 ns scan
setup, the capture register needs a later clock from the tree or a plain flop.

.. code-block:: text

   check_floorplan: utilization  PASS  61.9% against 62.0% within 1 point
   check_floorplan: chains       PASS  10 chains of 617/873/874/874/874/873/874/874/874/874 flops
   -1.206 25  cfg_core_reset -> u_front.u_elastic_buffer.u_read.word_data[41]
   -0.453     crossing_start[*] -> u_regs.step[*]
   -0.206     g_bank[*].u_slot_bank.u_sram.u_macro/A_DOUT[0] -> ...u_sram.read_data[0]

=================== ======= ======= =======
Figure              Target  Run 001 Run 002
=================== ======= ======= =======
Cells (synthesis)           40,804  45,686
Die (um)                    900 x   900 x
                            2,287   2,582
Utilization         62%     64.8%   62.0%
Setup WNS (ns)      -0.31   -1.019  -1.206
Setup TNS (ns)              -187.7  -607.3
Hold WNS (ns)               -0.422  -0.502
=================== ======= ======= =======

Both runs read the kit's own technology LEF, whose via rule names sign-off cannot read, so
``signoff run --early`` failed on the DEF before it checked anything. Run 003 reads the flow
platform's views instead.
