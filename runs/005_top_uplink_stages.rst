005 Top level, uplink registers down the corridor
=================================================

The first placement of ``bxa_top`` stood the four partitions in a row as macros, from the
lane's floorplan LEF (900 x 2286.9 um), with a strip of 302.4 um above them. It ran before
the top's SDC existed, with interim constraints that carried the specification's clocks,
port budgets, uncertainty and 5% OCV, so its figures are a guide only. The uplink
registers were fenced: the output stage in a region 120 um tall at the south end of the
corridor, and the two corridor stages in a region over the whole corridor.

Setup missed by 11.4 ns, on every bit of both uplinks:

.. code-block:: text

   # setup wns -11.385 ns, tns -988.558 ns, hold wns -0.591 ns
   -11.385 18  g_queue[1].u_uplink.corridor_valid[1] -> g_queue[1].u_uplink.up_data[29]
      1    0.391    2.332    2.368   15.757 ^ _43665_/X (sg13g2_and2_1)
   [INFO GPL-0019] Utilization:                    75.274 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.

The placer keeps every other cell out of a fence, so the AND gate ahead of each output
register and all the buffers that repair added on the valid bit's fanout of 65 were placed
in the strip, 2.3 mm from the registers that they feed. The strip itself was 75% full,
since the top's own cells (670,000 um2 after the scan swap) were about a third larger
than the plan had allowed for.

The fences were dropped. The global placement stage now places the three uplink stages
itself before it places the rest: the output stage at the south end of the corridor and
the two corridor stages evenly spaced up to the row below the event SRAMs, queue 0 in the
west half of the corridor and queue 1 in the east half, on every other row. Their gates
and buffers are then free to sit beside them. The floorplan now sizes the strip for the
top's cells at 55% around the SRAMs' keep-out, with the planned 300 um as the least.

The next run (with the top's SDC, the lane's placed views at 900 x 2578 um and newer RTL,
so not a like-for-like comparison) placed the stages at 7.6, 945 and 1882 um and left no
uplink path among the failing ones. What still failed there is in run 006.

==================== ========== ==========
Figure               Run 005    Next run
==================== ========== ==========
Strip height (um)    302.4      378.0
Placer utilization   75.3%      48.2%
Setup WNS (ns)       -11.385    -0.350
Setup TNS (ns)       -988.6     -11.36
Hold WNS (ns)        -0.591     -0.444
==================== ========== ==========

Timing is from ``estimate_parasitics -placement`` at the slow corner with ideal clocks. No
clock tree, routing or sign-off was run.
