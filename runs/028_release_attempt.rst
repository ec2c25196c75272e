028 Release attempt at commit bc85a57
=====================================

This run was one ``make signoff`` of commit bc85a57 from a clean clone with an empty
``build/``, followed by ``signoff run --release`` on each level on the same build. It built
both levels in ten minutes, and the layouts came out the same as those judged in run 027
(the final DEFs of both levels had the same content). It took 75 minutes.

============ ================================ =======================================
Level        ``make signoff``                 ``--release``
============ ================================ =======================================
``bxa_lane`` SIGNOFF PASS, 30 passed          SIGNOFF PASS, 30 passed
``bxa_top``  SIGNOFF FAIL: drc, record        SIGNOFF FAIL: drc, record
============ ================================ =======================================

The top's DRC check ran to its end for the first time since the port strip of run 025. It
found one TopMetal2 spacing error across the whole core:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2051 s
     fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at (1764.48, 12.10) in bxa_top
   FAIL  record       17 of 18 items passed, 0 s
     fail power_mw: 255.01, recorded as 62.49 (within 1.25)

The power grid adds a VDD strap 2 um wide at 8.645 um in the port strip, for the rails whose
straps the partitions cut short. Its upper edge stood 4.915 um below the
first 10 um VSS strap, which needs 5 um. Moving every TopMetal2 strap up by 0.4 um at the
floorplan was tried first: the placement that followed missed the placement gate by
-0.960 ns, so it was taken back. The fix that stands raises only the first VSS strap's lower
edge by 0.1 um in the final stage, after routing, so that placement and routing are
unchanged. Its TopVia2 arrays keep 0.53 um of enclosure against the rule's 0.5 um.

The record check failed because the top's power figure of run 027 came from a run without the
``levels`` check, which left out the partitions' own power (4 x 48.1 mW). The figure was
renewed with ``--record --only levels,power`` as 255.0 mW.

Flat timing of this run's layouts in shift read -0.210 ns at ``scan_out[20]`` at the slow
corner (listed) and -0.050 ns from ``scan_in[6]`` into ``u_lane0`` at the fast corner, where
run 026 had +0.001 ns. ``make own-checks`` stopped on the second, which was then listed with
its cause. The scan shift, four-state, latency, target and functional flat timing scripts had
passed before it. The Gray table and the view comparison did not run here.

The kit's stricter antenna deck (the copy that counts no diode reached only from a higher
metal) was run by hand on this top's GDS and reported no net. It reported none on run 026's
GDS either, where the sign-off antenna check had found ``net1265`` at a ratio of 322.8, so
this hand run did not show that it can find such a net, and it is not counted as a check.
