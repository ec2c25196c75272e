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
patched netlist, and the equivalence checker against the patched RTL, so a missed register
would fail there.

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

The first mutant runs of the ECO configurations caught 26 of 30 mutants at both levels, with
14 survivors over the two draws, none in logic that ECO 1 changed. The testbench patch then
gained checks for them, written from the specification and added inside existing runs, so
that neither design file gains a run:

* ``underflow`` meets an underflow with an rx soft reset at nine start cycles around it. A
  hold that cuts off the last stored word in the cycle in which the read side finds the
  buffer empty must still count the underflow (*Maryport-BXA interface*, section Resets).
* ``reset_global`` releases ``rst_n`` in ``scan_mode`` and in ``func``, and pulses a core
  soft reset of every lane. The lanes share their clocks and requests, so the lane fields
  of ``STATUS`` must change in the same cycle in every lane.
* ``calibration`` closes each of the 32 slot numbers stale after a preset, while it still
  holds three hits of an older crossing in every lane. The event must carry no hit and all
  four ``flagged`` bits, and ``REUSED`` must rise by three in each lane (interface, section
  Uplinks).

Each new check was run against the sign-off command's mutated designs: it fails with its
mutant in and passes with none. All 16 runs pass unmutated in 6.3 s together. The figures of
the release run below are from this testbench.

=============================== ========= ================== ==========================================
Survivor                        Draw      Now                What it changes, and why it remains
=============================== ========= ================== ==========================================
``bxa_elastic_read.sv:211``     partition caught,            an underflow found at a stop is not
                                          ``underflow``      counted
``bxa_slot_bank.sv:153``        partition caught,            a stale close leaves the slot's tag
                                          ``calibration``
``bxa_slot_bank.sv:156``        partition caught,            a stale close clears the dropped flag
                                          ``calibration``
``bxa_clock_mux.sv:9``          top       caught,            lane 0's rx mux takes the inverted
                                          ``reset_global``   ``scan_clk``
``bxa_lane_clocking.sv:113``    top       caught,            lane 3 stops for one cycle, not four,
                                          ``reset_global``   before a core soft reset
``bxa_reset_sync.sv:13``        partition survives           every lane's rx bits of ``STATUS`` fall
                                                             a cycle early, and the interface gives
                                                             that fall only as about eight cycles
``bxa_elastic_read.sv:346``     partition survives           the pull still falls on one comparison in
                                                             16, and the specification does not fix
                                                             which
``bxa_elastic_read.sv:322``     top       survives           as above, in lane 3
``bxa_reset_sync.sv:13``        top       survives           lane 2's rx domain reset shows only as the
                                                             lane header's ``reset`` flag, which the top
                                                             merges into a ``flagged`` bit that the
                                                             restart sets anyway
``bxa_slot_bank.sv:164``        partition survives           a full slot no longer flags its record; a
                                                             sweep over all 32 slot numbers exceeded
                                                             the lane's rate and was left out
``bxa_slot_bank.sv:84``         partition survives           no abort at a reopened slot; the record
                                                             is late and discarded either way, so no
                                                             pin tells its hits apart
``bxa_slot_bank.sv:131``        top       survives           differs only when a preset repeats the
                                                             crossing just started, whose outcome the
                                                             interface does not state
``bxa_cal_access.sv:51``        partition survives           repeated calibration accesses carry the
                                                             same address and data, and their extra
                                                             acknowledges end before the next access
``bxa_write_queue.sv:46``       top       survives           entry 2 shifts only while ``hold`` stops
                                                             the queue, and the core reset that
                                                             follows clears it
=============================== ========= ================== ==========================================

Three survivors point at statements that the specification leaves open: the cycle in which
``cfg_rx_in_reset`` falls after ``rst_n``, the comparison from which the periodic pull
counts, and the outcome of a preset that repeats the crossing just started. They stay open,
and no test was written against the RTL's present choice. The full-slot sweep sent 17 hits
to lane 0 in every fifth crossing, 3.4 hits a crossing against the lane's sustained two, and
lane 0 then had no record on time from the first burst on. That load is above the stated
rate, and the lane's recovery after such a load was not checked.

First release attempt
---------------------

A first ``make signoff-eco1 THREADS=8`` of commit 26b0e4e from a clean clone rebuilt both
levels and their ECO with the same figures as the development build, and gave the partition
SIGNOFF PASS, 31 checks, in its plain run and under ``--release``. Its next make call ran
the partition's sign-off a second time, because the top's targets named it as a
prerequisite. It was stopped there, and the rule no longer names it (commit b9c35af). The
top's runs, started by hand on that build, did not finish before the machine stopped.

Release 1.1 rebuilt
-------------------

One ``make signoff`` from an empty ``build/`` at commit 4c6c278, whose flow and frozen
sources are release 1.1's, gave the same verdicts and figures as run 030. Its record check
passed on release 1.1's rows of ``runs/signoff.csv``, and the own scripts and their negative
cases passed. The Gray table it wrote differed from ``runs/gray_buses.rst`` only in the
commit named in its header.

.. code-block:: text

   SIGNOFF PASS bxa_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bxa_top: 31 passed; not applicable: frozen, rebuilt, faults
   bxa_lane: setup +0.025 ns, hold +0.103 ns, 48.13 mW
   bxa_top:  setup +0.108 ns, hold +0.105 ns, 257.34 mW

Release run
-----------

One ``make signoff-eco1 THREADS=8`` of commit 540c5bd from a clean clone with an empty
``build/`` started at 00:40 and ended with exit status 0 after 169 minutes. It rebuilt
release 1.1's layouts of both levels and ran the ECO at both levels with the frozen figures
above, then each level's sign-off beside its ``--release`` run, and then the own scripts
and their negative cases. Release 1.2 is signed off at both levels.

.. code-block:: text

   bxa_lane_eco1            SIGNOFF PASS bxa_lane_eco1: 31 passed; not applicable: rebuilt, levels, faults
   bxa_lane_eco1 --release  SIGNOFF PASS bxa_lane_eco1: 31 passed; not applicable: rebuilt, levels, faults
   bxa_top_eco1             SIGNOFF PASS bxa_top_eco1: 32 passed; not applicable: rebuilt, faults
   bxa_top_eco1 --release   SIGNOFF PASS bxa_top_eco1: 32 passed; not applicable: rebuilt, faults

================================ ============= ============= ============= =============
Figure                           Partition 1.1 Partition 1.2 Top 1.1       Top 1.2
================================ ============= ============= ============= =============
Setup slack, sign-off (ns)       +0.025        +0.085        +0.108        +0.101
Hold slack, sign-off (ns)        +0.103        +0.105        +0.105        +0.114
Power (mW)                       48.13         48.22         257.34        257.52
Mutants caught, all              26 of 30      28 of 30      26 of 30      27 of 30
Mutants caught, control logic    16 of 20      17 of 20      18 of 20      19 of 20
Flat setup, func slow (ns)                                   +0.025        +0.085
Flat hold, func fast (ns)                                    +0.056        +0.069
Flat hold, shift fast (ns)                                   +0.055        +0.066
Block clock skew (ns)                                        0.558         0.555
Scan chain 3 (flops)             571           598
Gray bus delay, slow (ns)        1.736         0.589
Gray bus spread, slow (ns)       0.609         0.364
================================ ============= ============= ============= =============

The frozen check counted 408 cells added, 338 removed, 549 resized, 0 moved and 2,983 nets
rerouted at the partition, and 86, 10, 240, 0 and 818 at the top, all within the goals. The
record check passed at both levels against the rows of ``runs/signoff.csv``.

The project's own scripts passed on the ECO'd layouts in make's last two calls, and each
script's negative case failed as it must:

* Scan shift passes through every chain of both levels, with chain 3 of each partition at
  598 flops and the others at their release 1.1 lengths.
* The four-state reset check passes at both levels with the 27 new registers.
* Flat timing passes in ``func`` and ``shift`` at the slow and fast corners.
* The targets pass: partition utilization 62.960%, ``clk_core`` skew 0.346 ns, ``rx_clk``
  skew 0.038 ns, ``scan_clk`` skew 0.346 ns, channels 49.92 um, with the Gray bus count
  as the listed miss.
* Latency from the pins to the bank is 16.00 to 17.00 cycles through a full period of
  drift.
* The Gray table is ``runs/gray_buses_eco1.rst``.
* The view comparison passes in all 12 cases within 100 ps.

``make pictures-eco1`` drew ``runs/pictures/bxa_lane_eco1.png`` and ``bxa_top_eco1.png`` from
this run's GDS.

The write-pointer bus of the elastic buffer is faster in release 1.2 (0.589 ns against
1.736 ns, slow corner). The ECO rerouted its four nets, as its change report lists. Which of
the ECO's cell changes shortened the path was not traced. The bus stays within its 5.0 ns
bound and 1.0 ns spread.

The port timing of the views changed as follows (``eco/eco1_view_diff.py`` on the view
comparison tables of release 1.1, from the rebuild above, and of this run). A positive change
is later, or a longer setup requirement.

===================== ===== =================================== ===================================
Case                  Ports Largest increase (ps)               Largest decrease (ps)
===================== ===== =================================== ===================================
``bxa_lane.func``     252   +114, ``cfg_rdata[14]`` output      -61, ``cfg_rdata[9]`` output
``bxa_lane.shift``    253   +105, ``cfg_rdata[14]`` output      -78, ``rst_n`` setup
``bxa_top.func``      578   +72, ``scan_in[31]`` setup          -125, ``cfg_wdata[29]`` setup
``bxa_top.shift``     582   +59, ``scan_in[31]`` setup          -131, ``cfg_wdata[29]`` setup
===================== ===== =================================== ===================================

The figures are at the slow corner. At the typical and fast corners every change is
smaller. The partition's read data leaves up to 114 ps later, since its read multiplexer now selects
two more registers. The top's sign-off and the flat timing above include this. The causes
of the changes at the top's ports were not traced.
