029 Release run
===============

The release run is one ``make signoff THREADS=8 GRAY_RUN=029`` of commit b88ec98 from a
clean clone with an empty ``build/``. It synthesized both levels, built them to GDS, ran the
partition's full sign-off beside the top's flow, then the top's full sign-off, the project's
own scripts and their negative cases. It ended with exit status 0 after 90 minutes.
``signoff run --release`` was run on the same build for each level, with its own output
folder: the partition's once its layout was built, and the top's once the partition's
sign-off had passed, beside the top's own run.

============ ================================== ==================================
Level        ``make signoff``                   ``signoff run --release``
============ ================================== ==================================
``bxa_lane`` SIGNOFF PASS, 30 checks passed     SIGNOFF PASS, 30 checks passed
``bxa_top``  SIGNOFF PASS, 31 checks passed     SIGNOFF PASS, 31 checks passed
============ ================================== ==================================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2342 s
   PASS  mutants      2 of 2 items passed, 2834 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bxa_top: 31 passed; not applicable: frozen, rebuilt, faults

The layouts are those of runs 027 and 028, with the first VSS strap of the top raised by
0.1 um in the final stage (``final_pre: VSS strap at 14.560 um raised to 14.660 um, 5.015 um
above the VDD strap, 3 pin shapes``). The partition's final DEF has the same content as in
run 026. The check lines of every run are in ``runs/excerpts/`` (``*_029.txt``), and the view
comparison in ``runs/excerpts/handoff_compare_029.txt``.

=============================== ====================== ======================
Figure                          Run 026                Run 029
=============================== ====================== ======================
Top verdict                     FAIL (antenna)         PASS
Top setup, hold                 +0.044, +0.109 ns      +0.085, +0.114 ns
Top mutants                     25 of 30               26 of 30
Top DRC                         not finished           pass
Top IR drop, VDD and VSS        0.105%, 0.083% (022)   0.060%, 0.074%
Block power                     245.3 mW (022)         255.0 mW
Partition setup, hold           +0.025, +0.103 ns      +0.025, +0.103 ns
Flat setup, func slow           +0.025 ns              +0.025 ns
Flat hold, shift slow           -0.125 ns              -0.210 ns (listed)
Flat hold, shift fast           +0.001 ns              -0.050 ns (listed)
``clk_core`` skew, block        0.537 ns               0.534 ns
View comparison, worst          64 ps                  64 ps
=============================== ====================== ======================

Own scripts
-----------

Scan shift passed every bit of every chain of both levels, the four-state reset check passed
at both levels, and the latency check measured 16.00 to 17.00 cycles during the drift in
every lane. The target scripts passed with the listed misses ``gray_bus_count`` (4 against
8) and ``clock_skew_partition.scan_clk`` (0.677 ns against 0.5 ns). Flat timing passed in
the functional mode at both corners and in shift with the listed misses
``flat_hold.shift_slow`` (-0.210 ns) and ``flat_hold.shift_fast`` (-0.050 ns). The Gray table
(``runs/gray_buses.rst``) has ten rows, worst spread 0.610 ns and delay 1.736 ns. The view
comparison passed every case within 100 ps, 64 ps worst at ``cfg_rdata[2]`` of the partition
in shift at the slow corner. Every negative case failed as it must.

Not run
-------

Metal density was not checked, and the top's DRC run left the partition and the SRAMs as
black boxes, each judged in its own run or by the kit. The kit's stricter antenna deck was not
part of the run (see run 028). Capture mode is not timed.
