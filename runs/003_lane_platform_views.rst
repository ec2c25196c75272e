003 Lane partition, views shared with sign-off
==============================================

``signoff run --early`` could not read the DEF of runs 001 and 002. The flow read the kit's
own technology LEF, whose via rules (``viaTop1Array``) the power grid wrote into the DEF, and
sign-off reads the flow platform's copies of the kit's views, which name those rules
``viagen56``. The error was:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Synthesis and every layout stage now read the LEF, Liberty and RC values of
``$FLOW_HOME/platforms/ihp-sg13g2``. The platform's technology LEF also sets the TopMetal1
pitch to 2.28 um, which the floorplan's tracks already used.

With that, the early run read the DEF and checked the constraints. It found two missing
pieces, both mended before run 004: the partition's configuration gave no port budgets, and
one exception (the rx ready state into the core domain) had no comment right above it.

The RTL changed again between runs 002 and 003 (45,369 cells, 8,481 registers). The worst
paths still start at ``cfg_rx_reset`` and ``cfg_core_reset``, which reach the elastic buffer
read, the write queues and the register file without a register.

.. code-block:: text

   -0.383 64 endpoints  cfg_rx_reset -> u_front.u_elastic_buffer.u_read.word_data[*]
   -0.292  5 endpoints  cfg_core_reset -> u_regs.step[*]
   -0.184 83 endpoints  cfg_core_reset -> g_bank[*].u_queue.entries[*][*]
   -0.178  3 endpoints  g_bank[*].u_adjudicator.work_distance[3][0] -> u_regs.step[*]
   -0.118               g_bank[*].u_slot_bank.u_sram.u_macro/A_DOUT[3] -> ...read_data[3]

=================== ======= ======= =======
Figure              Target  Run 002 Run 003
=================== ======= ======= =======
Utilization         62%     62.0%   61.9%
Setup WNS (ns)      -0.31   -1.206  -0.383
Setup TNS (ns)              -607.3  -24.6
Hold WNS (ns)               -0.502  -0.468
Early sign-off              error   sdc and exceptions fail
=================== ======= ======= =======

The change of views and of the RTL came together, so the gain in slack cannot be split
between them.
