031 ECO 1 on release 1.1, to release 1.2
========================================

ECO 1 adds a TOT threshold to each lane (``TOT_MIN`` at lane address 0x002, ``LOW_TOT`` at
0x01E) and a ``REVISION`` register to the top (0x0005, reads 1). It was made as a
functional ECO on the routed layouts of release 1.1 (commit 1dbb371), which ``make
signoff`` rebuilds unchanged. The RTL, testbench and model changes are the patches in
``eco/eco1/``, and the layout change is the stage ``flow/common/eco1.tcl`` with its level
settings, run by ``make eco1-bxa_lane`` and ``make eco1-bxa_top``.

Finding the cones
-----------------

The patched RTL synthesizes to 27 more flops in the partition (``TOT_MIN`` 9,
``LOW_TOT`` 16, its event step 2) and none at the top. A first attempt paired the
registers' fan-in cones by structure, and failed: synthesis of the patched RTL restructured
about 4,400 of the partition's 5,776 register cones, although their functions are the same.
``flow/common/eco1_patch.py`` therefore compares functions. It drives the same 262,144
random values onto each register, port and SRAM output of the patched netlist and of the
routed release netlist, with each bus drawn as a whole so that address decodes occur, and
checks the few functions that are almost always 0 or 1 exactly, or copies them where that
cannot be shown. Sign-off's equivalence check then proves the ECO'd netlist against the
patched netlist, and eqcheck against the patched RTL, so a missed register would fail
there.

.. code-block:: text

   New registers: 27
   Changed endpoints of existing registers and SRAMs: 24
     u_regs.cfg_rdata[15:0], u_router.bank_valid_lo/hi[1:0] (differs)
     g_bank[0].u_adjudicator.hits_tagged[2:1], u_front.u_frame_aligner.header_seen,
     u_merge.drop_seen (rare, not proved equal, copied)
   Gates created: 341
   Nets taken from the layout: 101, through an inverter: 14

At the top the one changed endpoint is ``u_reg_decode.read_data[0]``: 9 gates, 10 dead gates
removed.

Placement, clock and scan
-------------------------

The first placement put each new gate at the centre of its pins and legalized it with every
start cell locked. Legalization moved the new flops up to 150 um and setup repair needed 165
buffers. The stage now spreads the new cells by an incremental global placement with every
start cell locked, then legalizes, and repair needs 6 to 10 buffers on the first route.

Of the 27 new flops, 13 went on existing ``clk_core`` leaves with fewer than eight sinks,
and 14 on two new leaf buffers (``eco1_clock_leaf_0`` and ``_1``), each a copy of a nearby
leaf on the same parent net. Every leaf used reaches ``clk_core`` through buffers and the
core test clock mux only, never through an adjudicator's clock gate or the rx mux. The new
sinks see the clock at 1.713 to 1.770 ns against the tree's 1.481 to 1.850 ns (mean
1.729 ns, slow corner, the stage's extraction). The flops are spliced into chain 3, which
grows from 571 to 598 flops. The other nine chains keep their lengths.

Area
----

The partition routes at 62.963% in release 1.1, against a band of 61% to 63%. The patch's
flops and gates take 4,905 um2, and the dead gates free 1,693 um2. The stage recovers the
rest in place: it downsizes cells, at their origin, on paths that keep 0.08 ns of setup at
both corners, and takes out buffers that repair left where setup and hold keep their margins
without them (hold 0.35 ns in both modes). It leaves the clock trees, the ``scan_clk``
distribution and every cell between a port and its first or last register alone: an earlier
run downsized a buffer on ``scan_in[3]``, and the top then read the pin's setup arc 0.47 ns
later through the partition's view.

============================== =============== =============== ========
Partition                      Release 1.1     ECO 1           Change
============================== =============== =============== ========
Cell area with SRAMs (um2)     958,481.4       958,427.0       -54.4
Utilization                    62.963%         62.960%
============================== =============== =============== ========

Frozen figures
--------------

========================= =========== ======= ==================================
Figure                    Partition   Top     Goal (twice the patch's cells ...)
========================= =========== ======= ==================================
Patch cells               368         9
Cells added               408         86      2P + 128: 864 and 146
Cells removed             338         10      2P + 128: 864 and 146
Cells resized in place    549         240     2P + 512: 1,248 and 530
Cells moved               0           0       0
Nets rerouted (stage)     1,890       525     8P + 1,024: 3,968 and 1,096
========================= =========== ======= ==================================

The removed cells are 169 dead gates and 169 buffers at the partition, and 10 dead gates at
the top. ``make eco1-frozen`` lists them by name in ``signoff/LEVEL_eco1.frozen.toml``
from the stage's change report. 562 fillers at the partition and 126 at the top gave way to
new cells. The others were put back under their own names, so the frozen comparison does not
count them. The partition's LEF is byte-identical to release 1.1's (``make`` compares it).

Testbench and mutants
---------------------

The testbench patch applies the ``TOT_MIN`` rule in every run's scoreboard and checks
``TOT_MIN`` and ``LOW_TOT`` at reset in each run. Three directed runs, ``tot_threshold``,
``tot_traffic`` and ``tot_reset``, cover the threshold's edges, both halves of a word
selected out in one cycle, ``LOW_TOT`` saturation, a ``TOT_MIN`` write in mid-traffic, a
twin below the cut against the pileup tag, a core soft reset with ``TOT_MIN`` set and an
access in the first cycle after it, and ``REVISION`` beside an unchanged ``ID``. The
sign-off command takes at most 12 runs of a design file and the top's holds 12, so the three
runs are on the partition's list and run inside ``calibration``, ``late_lane`` and
``reset_core`` on the top. On the released RTL the three runs and ``workload`` fail (no
``REVISION``, ``TOT_MIN`` not read back, hits below the threshold delivered), and with the
cut taken out of the model both new model cases fail.

Mutants reached 26 of 30 at both configurations (86.7%, control logic 80% in the partition
and 90% at the top). The drawn mutant of the ``TOT_MIN`` comparison was caught. No survivor
is in logic that ECO 1 changed, and none has a new test yet:

=========================================== ==========================================
Survivor                                    Logic
=========================================== ==========================================
``bxa_elastic_read.sv:211``                 underflow test of a full difference
``bxa_elastic_read.sv:346``                 phase comparison count, bit 2
``bxa_elastic_read.sv:322`` (top)           pull interval
``bxa_reset_sync.sv:13``                    rx reset synchronizer stage stuck at 1
``bxa_slot_bank.sv:153, 156, 164``          slot close, stale close and slot count
``bxa_slot_bank.sv:84``                     engine abort at a strobe
``bxa_slot_bank.sv:131`` (top)              stale close
``bxa_cal_access.sv:51``                    calibration issue while busy
``bxa_write_queue.sv:46`` (top)             entry index
``bxa_clock_mux.sv:9`` (top)                scan clock inverted, seen only in shift
``bxa_lane_clocking.sv:113`` (top)          last stop cycle of a core soft reset
=========================================== ==========================================

Release run
-----------

One ``make signoff-eco1 THREADS=8`` of commit 26b0e4e from a clean clone with an empty
``build/`` started at 20:07. It rebuilt release 1.1's layouts of both levels, ran the ECO
at both levels with the same figures as the development build above, and ran the
partition's sign-off and its release bars side by side:

.. code-block:: text

   SIGNOFF PASS bxa_lane_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bxa_lane_eco1: 31 passed; not applicable: rebuilt, levels, faults

The partition's figures at sign-off: setup +0.085 ns, hold +0.105 ns, power 48.22 mW,
mutants 26 of 30, record within 2% of the rows written from the development build. The
frozen check counted 408 cells added, 338 removed, 549 resized, 0 moved and 2,983 nets
rerouted (the stage itself counts 1,890 nets whose wires it took out), all within the goals.

The next make call, for the top's two runs, ran the partition's sign-off again, because the
top's targets named it as a prerequisite and make could not know that an earlier call had
run it. The run was stopped there, and the rule no longer names it. The top's sign-off and
its release bars were then started by hand on the same build, reading the partition's
verdict from its ``--release`` run of the same layout, copied to the folder that the top's
configuration names. The project's own scripts and their negative cases did not run in this
run.

Before the release run, the development build gave the top setup +0.101 ns, hold +0.114 ns,
power 257.52 mW (with the partitions), and pass in frozen, placement, routing, antenna,
electrical, slack, equiv and levels.

When this record was written (21:56), the top's two runs had passed these checks and were
still running the rest (bench, coverage, mutants, gate-level simulation, rtl, power, IR,
clocks, levels, goals and record, and in the plain run DRC and routing):

.. code-block:: text

   bxa_top_eco1:           lock design size structure antenna crossings equiv lvs grid
                           frozen placement parasitics electrical slack corners
   bxa_top_eco1 --release: lock design size structure grid antenna frozen crossings drc
                           routing placement parasitics electrical slack corners lvs

Their verdicts are not in this record.
