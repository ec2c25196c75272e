014 Both levels after the elastic buffer and reset handshake changes
====================================================================

The elastic buffer's write side no longer synchronizes the read pointer or stops on it
(run 013 has the proofs that led to this), the rx soft-reset request crosses by a
four-phase handshake, and the soft-reset holds come from the sequencer's state register
instead of the request pin. The crossing constraints lost the read-pointer bound and
gained one for the echoed request. Both levels were rebuilt from synthesis.

.. code-block:: text

   floorplan: die 816.00 x 1886.22 um, core 800.64 x 1871.10 um, utilization 61.9%
   bxa_lane place_timing: setup wns 0.054 ns, tns 0.000 ns, hold wns -0.406 ns
   bxa_lane place_timing: shift: setup wns 0.423 ns, tns 0.000 ns
   bxa_top  place_timing: setup wns 0.055 ns, tns 0.000 ns, hold wns -0.016 ns
   bxa_top  place_timing: shift: setup wns 0.428 ns, tns 0.000 ns
   check_floorplan: all checks passed (both levels)

The worst lane endpoints are still the bank SRAMs' read registers (+0.055 ns). The
combinational path from the reset request pins to ``slot_valid``, ``cfg_ack`` and the
``_in_reset`` outputs is gone.

=================== ======== ============ ============
Figure              Target   Run 011/012  Run 014
=================== ======== ============ ============
Lane cells                   28,040       28,034
Lane registers               5,662        5,651
Lane setup WNS (ns) -0.31    -0.037       +0.054
Top setup WNS (ns)  -0.31    +0.055       +0.055
Lane utilization    62%      61.4%        61.9%
=================== ======== ============ ============

Timing is from placement wire estimates at the slow corner with ideal clocks, 5% OCV and
the 0.2 ns setup uncertainty. Hold is not repaired before the clock tree; the lane's
-0.406 ns is at the SRAMs' data inputs. No clock tree, routing or full sign-off was run.
