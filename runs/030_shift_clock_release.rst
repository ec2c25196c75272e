030 Shift clock of the partition and the top, and the release run
=================================================================

Run 029 left three misses against the specification, all in scan shift:
``clock_skew_partition.scan_clk`` (0.677 ns against 0.5), ``flat_hold.shift_slow``
(-0.210 ns) and ``flat_hold.shift_fast`` (-0.050 ns). This run found two causes, one in each
level, fixed both, and ended in a release run of the fixed flow.

Partition: the shift gap measured on the routed layout
------------------------------------------------------

The clock tree stage puts one ``sg13g2_dlygate4sd3_1`` ahead of the rx test clock mux's
``scan_clk`` input. It sizes the chain on the functional gap between the trees in placement
estimates (``cts_post: core tree 0.625 ns after the rx tree``), which misses the ``scan_clk``
wires to the two muxes. On the routed partition of run 029, in shift at the slow corner with
sign-off's extraction, the rx registers saw ``scan_clk`` at 2.365 to 2.402 ns and the core
registers at 2.708 to 3.076 ns.

This was the third attempt on this item. The first was the balance at the clock tree (run
022 onward). The second measured in shift on the global routes and changed the
partition's whole routed layout, and the top then missed setup (run 027). The third measures
on the routed layout, in the repair stage, where the extraction is the flow's final one and
the rest of the layout stays. ``flow/bxa_lane/eco_balance.tcl`` takes the mean late
``scan_clk`` arrival of each tree's registers in shift and adds the delay cell nearest the
gap ahead of the rx mux, until less than 0.1 ns is left:

.. code-block:: text

   eco_balance: in shift the core tree's mean is 0.555 ns after the rx tree's
   eco_balance: sg13g2_dlygate4sd3_1 added, the core tree's mean now -0.035 ns after the rx tree's
   eco_balance: 1 delay cells added on scan_clk into the rx mux

The functional clocks do not pass the new cell. The partition's routed setup stayed at
+0.031 ns in the flow and +0.025 ns at sign-off (``--only slack,electrical``), and hold at
+0.103 ns. With sign-off's parasitics the target script read:

.. code-block:: text

   targets-bxa_lane-shift: scan_clk: 5753 registers, latency 2.453 to 3.078 ns, mean 2.818 ns, skew 0.350 ns (late against early 0.626 ns)
   targets-bxa_lane-shift: clock_skew_partition.scan_clk            0.350 ns  at most 0.5            PASS

Top: scan_clk to the partitions built by repair
-----------------------------------------------

The top's first layout on the trimmed partition met setup at sign-off (+0.082 ns) and the
partition skew passed, but flat shift hold at the slow corner fell to -0.474 ns (tns
-51.6 ns), at outputs of top registers such as ``cfg_rdata[27]`` and on paths from top
registers into the partitions. Flat timing showed why; the lines after the first are from a
probe in the same flat session, which split the arrivals by level and read the partition
pins:

.. code-block:: text

   scan_clk, whole block: 28260 registers, latency 4.033 to 5.916 ns, mean 5.235 ns, skew 1.389 ns
   top: 5248 registers, scan_clk at 4.458 to 4.806 ns, mean 4.704 ns
   u_lane0: 5753 registers, scan_clk at 5.436 to 5.804 ns
   u_lane0/scan_clk 2.413 ns, u_lane1 2.343 ns, u_lane2 2.338 ns, u_lane3 2.496 ns

The clock path to ``u_lane3/u_merge.out_count[0]`` ran:

.. code-block:: text

   0.121    0.121 ^ scan_clk (in)
   0.969    1.089 v rebuffer678/Y (sg13g2_inv_1)
   1.174    2.264 ^ rebuffer681/Y (sg13g2_inv_2)
   0.949    3.212 ^ u_lane3/input129/X (sg13g2_buf_4)
   0.841    4.053 ^ u_lane3/rebuffer72/X (sg13g2_buf_1)
   0.460    4.513 ^ u_lane3/_23525_/X (sg13g2_mux2_1)

``scan_clk`` is no functional clock, so the tree builder builds nothing for it, and timing
repair had strung an ``inv_1`` and two ``inv_2`` along the 2.7 mm of wire from the port to
the partition pins (run 029 had a ``buf_1``, a ``buf_4`` and a ``buf_2`` there). The top's
shift balance, on the global routes, had put the partition pins at 1.47 ns (``in shift the
partitions' registers see scan_clk at 4.371 ns (2.897 ns inside), the top's at 1.560 ns``);
routed, they were at 2.34 to 2.50 ns. The slow edge at each pin also slowed the
partition's input buffer beyond the view's fast-edge figure of 2.897 ns. The five delay
cells that the balance put ahead of the top's mux therefore left the top's registers about
1 ns before the partitions'.

The top's clock stage now takes those cells off the ``scan_clk`` port net and builds a fixed
distribution, kept from repair: a ``buf_16`` beside the port that also feeds the top's test
clock mux, a ``buf_16`` in each half of the row of partitions, and a ``buf_8`` just above
each partition pin (``cts_post: scan_clk distribution of 7 buffers to 4 partition pins and 1
muxes, 7 cells taken off it``). The balance on the global routes then put three delay cells
ahead of the top's mux, and flat timing of the routed block read:

.. code-block:: text

   flat-timing-shift-slow: flat_hold.shift_slow                     0.235 ns  at least 0.0           PASS  (tns 0.000 ns)
   flat-timing-shift-slow: scan_clk, whole block: 28260 registers, latency 3.204 to 4.175 ns, mean 3.777 ns, skew 0.604 ns (late against early 0.971 ns)
   flat-timing-shift-fast: flat_hold.shift_fast                     0.055 ns  at least 0.0           PASS  (tns 0.000 ns)
   flat-timing-func-slow: flat_setup.func_slow                     0.025 ns  at least 0.0           PASS  (tns 0.000 ns)
   flat-timing-func-fast: flat_hold.func_fast                      0.056 ns  at least 0.0           PASS  (tns 0.000 ns)

The top's sign-off on these layouts (``--only slack,electrical,antenna``) passed with setup
+0.108 ns and hold +0.105 ns. The three rows left ``signoff/pending``.

========================================= =============== =============== ===============
Figure                                    Run 029         030, first top  030, fixed top
========================================= =============== =============== ===============
``scan_clk`` skew, partition              0.677 ns        0.350 ns        0.350 ns
Flat hold, shift, slow                    -0.210 ns       -0.474 ns       +0.235 ns
Flat hold, shift, fast                    -0.050 ns       +0.092 ns       +0.055 ns
``scan_clk`` skew, block, shift, slow     1.828 ns        1.389 ns        0.604 ns
Top setup, hold, sign-off                 +0.085, +0.114  +0.082, +0.118  +0.108, +0.105
Partition setup, hold, sign-off           +0.025, +0.103  +0.025, +0.103  +0.025, +0.103
Flat setup, func, slow                    +0.025 ns       +0.025 ns       +0.025 ns
Flat hold, func, fast                     +0.103 ns       (not kept)      +0.056 ns
========================================= =============== =============== ===============

The development runs used the flow's own layouts with ``signoff run --only`` and the target
scripts on their outputs; the figures of the release run below supersede them.

Release run
-----------

The release run is one ``make signoff THREADS=8 GRAY_RUN=030`` of commit 1dbb371 from a
clean clone with an empty ``build/``. It built both levels from the RTL to GDS, ran the
partition's full sign-off beside the top's flow, then the top's full sign-off, the project's
own scripts and their negative cases, and ended with exit status 0 after 85 minutes.
``signoff run --release`` ran on the same build for each level in its own output folder: the
partition's once its layout was built, and the top's once the partition's sign-off had
passed, beside the top's own run. The flow's figures equalled those of the development
layouts above, line for line.

============ ================================== ==================================
Level        ``make signoff``                   ``signoff run --release``
============ ================================== ==================================
``bxa_lane`` SIGNOFF PASS, 30 checks passed     SIGNOFF PASS, 30 checks passed
``bxa_top``  SIGNOFF PASS, 31 checks passed     SIGNOFF PASS, 31 checks passed
============ ================================== ==================================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2371 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bxa_top: 31 passed; not applicable: frozen, rebuilt, faults

The check lines of every run are in ``runs/excerpts/`` (``*_030.txt``), and the view
comparison in ``runs/excerpts/handoff_compare_030.txt``.

=============================== ====================== ======================
Figure                          Run 029                Run 030
=============================== ====================== ======================
Partition setup, hold           +0.025, +0.103 ns      +0.025, +0.103 ns
Partition ``scan_clk`` skew     0.677 ns (listed)      0.350 ns
Partition utilization, routed   62.96%                 62.96%
Top setup, hold                 +0.085, +0.114 ns      +0.108, +0.105 ns
Top IR drop, VDD and VSS        0.060%, 0.074%         0.087%, 0.071%
Block power                     255.0 mW               257.3 mW
Top cell area                   585,750 um2            590,212 um2
Flat setup, func slow           +0.025 ns              +0.025 ns
Flat hold, func fast            +0.103 ns              +0.056 ns
Flat hold, shift slow           -0.210 ns (listed)     +0.235 ns
Flat hold, shift fast           -0.050 ns (listed)     +0.055 ns
``clk_core`` skew, block        0.534 ns               0.558 ns
``clk_core`` latency to latest  2.629 ns               2.441 ns
partition register, flat
``scan_clk`` skew, block,       1.828 ns               0.604 ns
shift slow (reported only)
View comparison, worst          64 ps                  64 ps
=============================== ====================== ======================

Own scripts
-----------

Scan shift passed every bit of every chain of both levels, the four-state reset check passed
at both levels, and the latency check measured 16.00 to 17.00 cycles during the drift in
every lane. The target scripts passed with the one listed miss ``gray_bus_count`` (4 against
8). Flat timing passed in both modes at both corners. The Gray table
(``runs/gray_buses.rst``) has ten rows, worst spread 0.610 ns and delay 1.736 ns. The view
comparison passed every case within 100 ps, 64 ps worst at ``cfg_rdata[2]`` of the partition
in shift at the slow corner. Every negative case failed as it must.

``signoff/pending`` now lists only ``gray_bus_count`` and ``sram_count``.

The figures in ``runs/signoff.csv`` that moved (the top's setup and hold slack, power, cell
area and wire length, and the partition's cell area, wire length, slack and power, these by
small amounts) were renewed from this
build with ``signoff run --record --only``; the top's run included ``levels``, so that its
power takes in the partitions'.

Not run
-------

Metal density was not checked, and the top's DRC run left the partition and the SRAMs as
black boxes, each judged in its own run or by the kit. The kit's stricter antenna deck was not
part of the run (see run 028). Capture mode is not timed.
