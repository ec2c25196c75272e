007 Lane partition, read registers held in a strip
==================================================

After run 004 the only failing paths ran from the SRAMs' data outputs into their read
registers. A look at one of them showed the cause: the register stood 383 um along the column
from its pin, and three repeaters made up the wire.

.. code-block:: text

   g_bank[2].u_slot_bank.u_sram.u_macro/A_DOUT[7]  pin at y = 1,521.9 um
   g_bank[2].u_slot_bank.u_sram.read_data[7]       placed at y = 1,905.1 um
   5.534  A_DOUT[7] -> rebuffer3154 (buf_1) -> rebuffer4136 (inv_2) -> rebuffer4138 (inv_8) -> D

The first attempt gave each SRAM an inclusive region 25 um wide along its pin edge, holding
its read registers, for the whole of global and detailed placement. The legalizer failed on
every register in the regions, also after the region boxes were snapped to whole sites and
rows:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 244 instances:
   [INFO DPL-9533] By their widths alone, 16391 um^2 of cells find no place in the free pieces of rows.
   [ERROR DPL-0036] Detailed placement failed.

The second attempt dropped the regions after global placement. Legalization then passed, but
a strip along the whole pin edge still let each register sit anywhere along the column, far
from its own pin, and the worst slack did not improve (-0.144 ns, TNS -8.0 ns). The idea
was given up for run 008, which moves each register to its own pin.
