012 Top level on the row of narrow partitions
=============================================

With ``BANKS`` = 2 the partition at 900 um wide was only 1,709 um tall (run 009), and the row
of four with the top strip made a block of about 1.9:1 against the required 1.6:1. The
partition's target width was set to 816 um, which the floorplan script turns into a
partition of 816 x 1,886 um at the same 62% utilization (run 011). The top's floorplan
script derives its outline from the partition's LEF, so it needed no change.

.. code-block:: text

   floorplan: partition 816.00 x 1886.22 um, from its LEF
   floorplan: row 4 x 816.00 + 2 x 49.92 channel + 149.76 corridor = 3513.60 um
   floorplan: strip 1139216 / 3513.60 + 10.0 halo = 334.23 um, planned 300.00, used 336.42
   floorplan: die 3528.96 x 2237.76 um with margins 7.68 and 7.56, aspect 1.58:1
   place_timing: setup wns 0.055 ns, tns 0.000 ns, hold wns -0.014 ns
   place_timing: shift: setup wns 0.629 ns, tns 0.000 ns, hold wns -0.014 ns

The worst endpoints are the event SRAMs' read registers, placed under their ``A_DOUT``
pins, with 55 to 68 ps to spare. The deepest logic is the event builder's window table
into an engine's pending flag (29 cells, +0.81 ns).

=================== ========= ============= =============
Figure              Target    Run 006       Run 012
=================== ========= ============= =============
Partition (um)                900 x 2,601   816 x 1,886
Die (um)                      3,865 x 3,016 3,529 x 2,238
Aspect ratio        1.6:1     1.28:1        1.58:1
Setup WNS (ns)      -0.31     +0.167        +0.055
Hold WNS (ns)                 -0.437        -0.014
=================== ========= ============= =============

Timing is from placement wire estimates at the slow corner with ideal clocks, 5% OCV and
the 0.2 ns setup uncertainty, with the partitions timed by views written from their placed
layout (no clock insertion in them yet). No clock tree, routing, hold repair or full
sign-off was run.
