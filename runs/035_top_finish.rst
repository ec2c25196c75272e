035 Release 1.3 top: finishing edits and sign-off
==================================================

Run 034 left release 1.3's top with two slew misses at the sign-off command and a flat hold
miss in shift at the fast corner. Both came from the top's layout. This run adds a finishing
stage to the top's flow between the routed timing repair and the fill
(``flow/bxa_top/eco2_finish.tcl``), signs the top off again and repeats the project's own
scripts. The RTL, the testbench, the constraints and the partition are those of run 034.

Causes and repairs
------------------

Synthesis gives each constant one tie cell. The registers without a reset have their
``RESET_B`` pins on the tie-high net, and the repairs had buffered that net into a tree of
1,031 buffers across the die. One of its nets ran 3.7 mm from the uplink corridor into the
strip (0.75 pF) and drove two buffers, ``rebuffer1469`` and ``rebuffer1470``, whose input slew
sign-off read at 2.556 and 2.700 ns against 2.507 ns. The flow's own timing showed no path
through the tree, and it reported no slew miss there. The finishing stage turns each buffer
of a tie tree into a tie cell of the same kind in the buffer's place, which drives the
buffer's own loads. It removed 1,032 buffers (1,031 on tie-high and one on tie-low), placed
843 tie cells and removed 191 nets that then drove only tree buffers.

The flat miss had two parts. The top's registers saw ``scan_clk`` later than the
partitions' in shift. The global routing stage chains one delay cell ahead of the top's test
clock mux for each 0.58 ns by which the partitions' registers see ``scan_clk`` after the
top's, and on global-route estimates it found 2.076 ns and placed four. On the extracted
routes the gap was -0.588 ns at the slow corner, so the top was one cell late. The finishing
stage measures the gap again in the same way and removes the chain's last cells while that
brings the two sides closer. It removed one, and the gap became +0.008 ns.

The ports' budgets also refer to the register clock pin at the mean ``scan_clk`` arrival.
In the top alone that pin is a top register, and in the flat block a partition register, so
flat timing found the reference 0.36 ns earlier at the fast corner than the top's own stages
did, and the configuration and scan inputs missed hold at their pin registers. The
finishing stage repairs hold in shift with the minimum input delay of the control and scan
inputs lowered by 0.40 ns. The hold buffers lengthen those paths in the functional mode, and
a first partial run read ``cfg_wdata[5]`` at -0.015 ns where the stage had read +0.091 ns,
because the sign-off run takes another reference register and read a longer setup time
behind a weak buffer's slow slew. The stage therefore repairs setup with the control inputs
0.15 ns later than the constraints' 3.1 ns.

The stage routes only the changed nets, checks the result on a new extraction and repairs
again while setup, slew or the shifted hold misses. On this layout one round was enough:

.. code-block:: text

   finish: 1032 tie buffers removed, 843 tie cells placed, 191 nets and 0 diodes removed
   finish: in shift the partitions' registers see scan_clk at 3.876 ns, the top's at 4.463 ns
   finish: shift balance cell shift_balance_0_3 removed
   finish: rerouted, func setup wns 0.060 ns with control inputs 0.15 ns late, 0 slew
           violations, shift hold wns 0.056 ns with inputs 0.40 ns early
   finish: shift gap, partitions less top, at the slow corner: 0.008 ns

A repair of hold in shift against the partition's shift views was tried first and not kept.
It found 146 endpoints, inserted 924 hold buffers and left the functional mode 0.855 ns
short of setup at the slow corner, because the extra delay sits on paths that the functional
mode also times. The balance moves the clock instead and adds no cell.

Sign-off
--------

The full run (``--record``) and the ``--release`` run of ``bxa_top_eco2`` at commit da74dd3
ran side by side with a CI dry run, on the partition's verdict of run 034:

.. code-block:: text

   SIGNOFF PASS bxa_top_eco2: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS bxa_top_eco2: 31 passed; not applicable: frozen, rebuilt, faults

The full run took 159 minutes and the release run 146, both at four jobs. Every check of
both runs passed, and the lines of each are in ``runs/excerpts/bxa_top_eco2_signoff_035.txt``
and ``runs/excerpts/bxa_top_eco2_release_035.txt``.

=============================== ================== ==================
Figure                          Run 034            Run 035
=============================== ================== ==================
Verdict                         FAIL (electrical)  PASS
Worst slew, slow corner         2.700 ns           0.327 ns (SRAM pin)
Setup slack                     +0.066 ns          +0.074 ns
Hold slack                      +0.124 ns          +0.119 ns
Power                           262.09 mW          262.09 mW
Static IR drop, VDD             0.081%             0.081%
Mutants, all                    29 of 30           29 of 30
Mutants, control                18 of 20           18 of 20
Wire length                     3.912 m            3.874 m
=============================== ================== ==================

Mutant 10 of the draw still survives. It is argued unreachable in run 034 and not proved.

Own scripts
-----------

``make own-checks-eco2`` and ``make own-negative-eco2`` ran on the sign-off layouts and
parasitics of both levels, the top's from this run, in 13 minutes. Every check passed and
every negative case failed as it must. The hand-off constraints agreed with the project's
within 0.5 ps in all 12 cases, and the views with the layouts within 100 ps (worst -67 ps,
``cfg_rdata[2]`` of the partition in shift at the slow corner). Flat timing:

.. code-block:: text

   flat-timing-func-slow: flat_setup.func_slow      0.058 ns  at least 0.0  PASS
   flat-timing-func-fast: flat_hold.func_fast       0.105 ns  at least 0.0  PASS
   flat-timing-shift-slow: flat_hold.shift_slow     0.349 ns  at least 0.0  PASS
   flat-timing-shift-fast: flat_hold.shift_fast     0.105 ns  at least 0.0  PASS

The miss of run 034 (-0.219 ns) and its row in ``signoff/pending`` are gone. Over the block
``scan_clk`` now reaches its registers from 1.282 to 1.811 ns at the fast corner, against
1.283 to 1.995 ns before.

The kit's antenna deck, made stricter so that a diode counts only on the part of the net
that the layer under test connects, is now a check of its own (``make antenna-strict-eco2``).
It found no violation in the finished top GDS, which holds the partitions' layouts too. Its
negative case, the top's GDS written before the routed repair placed its antenna diodes,
has 1,838 violations (``make antenna-strict-negative-eco2``). Each run takes about 20
minutes.

CI
--

A CI dry run of commit da74dd3 from a clean clone with an empty ``HOME`` passed (exit
status 0) in 83.4 minutes, beside both sign-off runs, against the aim of 30 minutes. It
rebuilt the top's finished layout with the same DEF, by checksum, and its ECO 2 draws caught
29 of 30 mutants at the top and 30 of 30 at the partition. The antenna check is not part of
``make ci``. A second dry run, of commit e40693e with the antenna check and this record,
passed in 86.2 minutes with the same DEF. The later commits change records only.

Open
----

* The lane rate holds for random hits only with at most one word a crossing that carries
  two hits for one bank (run 033). A probe on the simulator lifted that cap in the bench's
  random generator and ran ``random_rate`` with 16 stretches over 40 seeds. With the write
  queue of four, 12 seeds lost a hit in ``QUEUE_FULL``. With a queue of six, built from a
  copy of the RTL, none did. In one seed (16) lane 1's records around event 3388 were late
  at both depths, and with the cap that seed passes. A deeper queue alone therefore does not
  make the rate hold, and either change needs an RTL change and both layouts again.
* Mutant 10 of the top's draw survives, argued unreachable and not proved.
* Metal fill and density, timing in a capture mode and decap placed before detailed routing
  were not run, as in earlier releases.
* No clean ``make signoff-eco2`` was run. The partition's runs are run 034's, and the top's
  are this run's, on the same partition layout.
