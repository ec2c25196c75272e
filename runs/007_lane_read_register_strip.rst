007 Lane partition, read registers held in a strip
==================================================

After run 004 the only failing paths ran from the SRAMs' data outputs into their read
registers. The registers stood far from the pins: in run 004 ``g_bank[1]``'s read register
for bit 11 sat at y = 1,519.6 um, 110 um beyond the top of an SRAM that spans 812.7 to
1,409.2 um, behind a buffer and two inverters.

The first attempt gave each SRAM an inclusive region 25 um wide along its pin edge, holding
its read registers, for the whole of global and detailed placement. The legalizer failed on
all 244 registers in the regions, also after the region boxes were snapped to whole sites and
rows, and found no room for any of them (``tools/logs/lane_read_register_strip.txt``).

The second attempt dropped the regions after global placement. Legalization then passed, but
a strip along the whole pin edge still let each register sit anywhere along the column, far
from its own pin, and the worst slack did not improve.

.. code-block:: text

   g_bank[2].u_slot_bank.u_sram.u_macro/A_DOUT[7]  pin at y = 1,521.9 um
   g_bank[2].u_slot_bank.u_sram.read_data[7]       placed at y = 1,905.1 um, inside the strip
   5.534  A_DOUT[7] -> buf_1 -> inv_2 -> inv_8 -> D        slack -0.144 ns

=================== ======= ======= =================
Figure              Target  Run 004 Strip, dropped
                                    after placement
=================== ======= ======= =================
Setup WNS (ns)      -0.31   -0.117  -0.144
Setup TNS (ns)              -2.16   -8.00
Hold WNS (ns)               -0.413  -0.441
=================== ======= ======= =================

The idea was given up for run 008, which moves each register to its own pin. The RTL changed
between run 004 and these attempts, so the figures are a guide only.
