017 Both levels rebuilt on the current RTL, in a clean checkout
===============================================================

After the elastic buffer's read side lost the unused Gray copy of its pointer, the rx reset
handshake was fixed and the lane counters were corrected (the RTL of runs 013 and later),
both levels were built from synthesis through placement twice: once in a fresh clone by
the CI script, with an empty home folder, and once in the working tree. Both runs gave the
same figures, so the flow repeats at a pinned thread count of 8.

.. code-block:: text

   floorplan: die 816.00 x 1886.22 um, core 800.64 x 1871.10 um, utilization 62.0%
   bxa_lane place_timing: setup wns -0.036 ns, tns -0.846 ns, hold wns -0.541 ns
   bxa_lane place_timing: shift: setup wns 0.962 ns, tns 0.000 ns
   bxa_top  place_timing: setup wns 0.038 ns, tns 0.000 ns, hold wns -0.058 ns
   bxa_top  place_timing: shift: setup wns 0.929 ns, tns 0.000 ns
   check_floorplan: utilization  PASS  61.2% against 62.0% within 1 point

The lane's worst endpoints are bank 1's SRAM read registers again (-0.036 ns, two cells
from ``A_DOUT``), which the clock tree can repair with a capture clock later by a few tens
of picoseconds; both levels stay inside the target of -0.31 ns. The CI run took about
20 minutes in all, 12 of them in the mutant check.

=================== ======== ======== ========
Figure              Target   Run 014  Run 017
=================== ======== ======== ========
Lane cells                   28,034   28,027
Top cells                    23,995   23,995
Block cells         136,000  136,131  136,103
Lane setup WNS (ns) -0.31    +0.054   -0.036
Top setup WNS (ns)  -0.31    +0.055   +0.038
Lane utilization    62%      61.9%    61.2%
=================== ======== ======== ========

Cell counts are standard cells without the SRAMs and partitions. Timing is from placement
wire estimates at the slow corner with ideal clocks, 5% OCV and the 0.2 ns setup
uncertainty; hold is not repaired before the clock tree. No clock tree, routing or full
sign-off was run.
