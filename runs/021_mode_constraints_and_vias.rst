021 Each mode on its own constraints, and vias with their resistance
====================================================================

Two faults in the flow made its slack differ from the sign-off command's by up to 0.31 ns
on the routed lane (run 019).

The flow timed shift by reading the shift constraints over the functional ones. Case
analysis was cleared first, but the functional crossing exceptions (``set_false_path
-hold`` between the rx and core synchronizers) stayed in the session, so no stage saw or
repaired the shift hold path from ``rx_ready`` to its synchronizer, where both trees carry
``scan_clk``. Each stage now takes back the register exceptions and case analysis before
it reads a mode. The same path also showed that repair had removed the delay cell on
``scan_clk`` ahead of the rx test clock mux, taking it for a buffer, so the cell is now
kept from repair.

The platform's RC script gives its via values in kilohms with ``set_layer_rc -via``, which
also writes them onto the technology's cut layers, where the extractor reads ohms. Every
extracted via had a thousandth of its resistance. The flow now puts the LEF's cut values
back after the script, as the sign-off extraction has them, and the partition's timing
views read the extracted wires through a SPEF.

================================= ============ ============ ============
Sign-off ``slack`` on the lane    Run 019      Flow, 021    Sign-off, 021
================================= ============ ============ ============
Setup WNS (ns)                    -0.016       +0.155       +0.025
Hold WNS (ns)                     -0.046       +0.108       +0.085
Failing items                     4 of 39                   0 of 39
================================= ============ ============ ============

The flow's setup figure is still 0.13 ns above the command's, whose slow corner takes the
extraction rules' maximum RC where the flow takes the nominal. The routed repair keeps a
setup margin of 0.03 ns, so the lane passes with 0.025 ns.

At the top, shift held a bound of 5 ns from ``rst_n`` through the reset bypass muxes to
every flop, a tree across the whole die that reached -0.687 ns. The tester holds ``rst_n``
high while the chains shift, so the top's shift constraints now hold it at 1 by case
analysis. The functional mode still bounds it at 5 ns to the synchronizers.

The routed top then passed its own report at +0.041 ns but failed the command's slow corner
at -0.258 ns on 73 endpoints (``g_record[0].u_record_fifo.sample_data[29]`` into
``u_reg_decode.counter_increment[4][0]``, with a 1.59 ns stage on a long wire). The command
times the slow corner with the rules' maximum capacitance and the fast one with the minimum,
about 11% either side of the nominal that the extractor writes. The routed repair, the final
report and the partition's views now read a copy of the extraction for each corner with its
capacitance unit scaled by 1.11 or 0.89.

================================= ============ ============
Sign-off ``slack`` on the top     Before       After
================================= ============ ============
Setup WNS (ns)                    -0.258       +0.064
Hold WNS (ns)                                  +0.083
Flow's own setup WNS (ns)         +0.041       +0.040
================================= ============ ============

Both levels were then rebuilt from these scripts for the sign-off runs of record 022.
