011 Lane partition, shift mode repaired at placement
====================================================

The shift mode had not been timed on the placed partition. Timing run 009's DEF with the shift
constraints showed the bound on ``rst_n`` missed by a wide margin. In shift mode ``rst_n``
reaches every flop's reset pin through the bypass muxes after the reset synchronizers, and
``repair_design`` had built that fan-out as a chain of ``sg13g2_buf_1`` cells, each driving
seven or eight flops and the next buffer. The functional mode never sees this, because there
the same tree starts at a synchronizer flop and has a full period.

.. code-block:: text

   rst_n (in)                                 0.054
   _25354_/X (sg13g2_mux2_1)                  1.061   reset bypass mux
   load_slew4060 ... load_slew4022 (12 buffers, mostly buf_1)
   g_bank[0].u_slot_bank.slot_tag[6][2]/RESET_B  5.718  against 4.664   slack -1.054

The detailed placement stage now repairs both modes. After the functional repair it reads the
shift constraints over the functional ones and repairs again, then reads the functional ones
back and repairs once more, both times without shrinking or removing cells. A first try that
allowed shrinking in shift mode downsized 2,108 cells for the slow shift clock and left the
functional mode at -0.903 ns. A second try that allowed only buffering left it at -0.236 ns.

``place_timing`` now also prints the shift mode's figures. The partition was narrowed to
816 um (``target_width``) between runs 009 and 011, so the die is now 816 by 1,886 um and the
two columns of the table differ in both respects.

=================== ======= ============== ==============
Figure              Target  Run 009        Run 011
=================== ======= ============== ==============
Die (um)                    900 x 1,709    816 x 1,886
Func setup WNS (ns) -0.31   +0.058         -0.037
Func setup TNS (ns)         0.000          -0.872
Shift setup WNS             -1.054         +1.177
Shift setup TNS             -38.78         0.000
Hold WNS (ns)               -0.450         -0.027
Utilization         62%     61.3%          61.4%
=================== ======= ============== ==============

The functional misses are on the SRAM read registers, which carry a buffer on their data input
again, and both modes stay within the placement target. Hold is left to the clock tree stage.
Timing is from placement estimates with ideal clocks at the slow corner only.
