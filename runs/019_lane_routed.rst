019 Lane routed to GDS
======================

The lane was taken from placement through the clock trees, global and detailed routing,
the routed repair, fill and GDS. The first detailed route left seven Metal2 spacing faults
at the west SRAM column, whose pin edge fell between two vertical tracks. The column was
moved so that its pin edge lies on the 0.48 um track grid, and the route came out clean.

The rx inputs were first budgeted from the registers' mean clock arrival, which put the
PHY's 2.35 ns after the rx tree and left the input registers a hold miss at the fast
corner. They now count from ``rx_clk`` at the pin, as the top sees them, and the partition
repairs their hold at its own pins. A delay cell on ``scan_clk`` ahead of the rx test clock
mux was added to bring the rx tree to the core tree in shift (0.497 ns apart in the
functional mode).

The layout checks of the sign-off command were then run on the routed lane in CI:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   FAIL  slack        35 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.016474 ns, crossing_close[3] to g_bank[1].u_slot_bank.drop_seen
     fail hold/shift/slow_1p08V_125C: -0.045674 ns, u_front.u_clocking.rx_ready to u_rx_ready_sync.stage1
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed

================================= =========== ===========
Figure                            Flow        Sign-off
================================= =========== ===========
Router violations                 0
Setup WNS, func, slow (ns)        +0.140      -0.016
Hold WNS, shift, slow (ns)        +0.268      -0.046
Hold WNS, fast (ns)               +0.108      -0.008
================================= =========== ===========

The flow's own figures were far from the command's, and run 021 found why. Nothing else
of the full sign-off was run on this layout.
