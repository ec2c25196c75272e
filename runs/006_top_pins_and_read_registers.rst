006 Top level, SRAM read registers and scan ports
=================================================

With the uplink stages placed (run 005), the top's SDC in place and the lane's views
written from its placed layout, the worst paths were the event SRAMs' read data into their
registers. The SRAM gives A_DOUT about 5.2 ns after the clock at the slow corner, so the
register must sit at the pin, but the placer had put some of them tens of microns away and
repair had added a buffer on each long net.

.. code-block:: text

   # setup wns -0.350 ns, tns -11.356 ns, hold wns -0.444 ns
   -0.350 3  g_queue[1].u_event_queue.u_sram.u_macro/A_DOUT[32] -> ...u_sram.read_data[32]
   -0.342 2  g_queue[1].u_event_queue.u_sram.u_macro/A_DOUT[44] -> ...u_sram.read_data[44]

The global placement stage now places each read data register before the rest, in the two
rows below the SRAM's keep-out, under its own A_DOUT pin and alternating between the rows.
Those paths then dropped out of the worst 30 of their clock, and later runs show them at
+0.16 to +0.17 ns. With the RTL of the next synthesis (7,054
registers), the worst paths moved to the lanes' scan ports, which had been grouped with the
other north ports over the corridor. In the functional mode they carry the 3.1 ns budget
of the slow-control ports, and the outer lanes' chains crossed 1.5 mm of the strip:

.. code-block:: text

   # setup wns -0.415 ns, tns -2.324 ns, hold wns -0.482 ns
   -0.415 10 scan_in[32] -> u_lane3/scan_in[2]
   -0.251 2  u_lane0/scan_out[3] -> scan_out[3]

The floorplan now puts each lane's ten scan_in and scan_out ports on the north edge straight
above that partition's own scan pins, as it does for the rx pins on the south edge. The
clock, reset, strobe, register port, the shared scan controls and the top's own eight
chains stay together over the corridor. On the same netlist the worst slack went to
+0.164 ns. The last run, on the RTL of 7,254 registers and the lane's placement at
900 x 2600.64 um, met setup with the read data registers as the worst paths again:

.. code-block:: text

   floorplan: die 3864.96 x 3016.44 um with margins 7.68 and 7.56, aspect 1.28:1
   # setup wns 0.167 ns, tns 0.000 ns, hold wns -0.437 ns
   0.167  1  g_queue[1].u_event_queue.u_sram.u_macro/A_DOUT[54] -> ...u_sram.read_data[54]
   1.082  17 u_reset_sync.stage2 -> g_record[1].u_record_fifo.head_available (recovery)
   1.246  0  scan_in[20] -> u_lane2/scan_in[0]

================== ======= ======= ========= ======= ========== ========
Figure             Target  Before  Read regs Before  Scan ports Last run
================== ======= ======= ========= ======= ========== ========
Setup WNS (ns)     -0.31   -0.350  -0.275    -0.415  0.164      0.167
Setup TNS (ns)             -11.36  -11.05    -2.32   0.000      0.000
Hold WNS (ns)              -0.444  -0.475    -0.482  -0.469     -0.437
Registers (RTL)            6,746   6,746     7,054   7,054      7,254
Lane height (um)           2577.96 2577.96   2577.96 2577.96    2600.64
================== ======= ======= ========= ======= ========== ========

Each pair of columns compares runs on the same netlist and views. The last run took the
next RTL and the lane's next placement.

The lanes' scan inputs depend on the lane's own placement. With the lane's previous
placement its view asked for 2.6 ns of setup at ``scan_in[1]``, which left those wires
0.002 ns, and with the current one they have 1.2 ns.

What is left open:

- The SRAMs' Liberty gives A_DOUT a capacitance limit of ``6.4e-14`` in a library whose
  unit is the picofarad, so every read data net reads as a violation (128 at the top) and
  repair puts a buffer on it. Sign-off will see the same.
- Hold misses by up to 0.44 ns on the event SRAMs' data inputs, against the SRAM's own hold
  time with ideal clocks. They are left to hold repair after the clock tree.
- The lane's views come from its placed layout with ideal clocks, so they carry no clock
  insertion delay. The top's slack on paths to and from the partitions will move once the
  views are written from the lane's clock tree.
- The outline is 1.28:1, not the specification's 1.6:1, because the partitions are 2.6 mm
  tall and the row of four cannot widen. The strip is 400.68 um tall for the top's cells at
  55%, against the 300 um planned. A rerun on the next RTL (5,246 registers, 24,001 cells)
  brought the strip back to 306.18 um and the outline to 1.32:1, with setup at +0.163 ns
  and hold at -0.188 ns.
- An early sign-off run with the configuration as it stands failed
  ``constrained`` in shift mode: the lanes' views are written in the functional mode, so
  the partitions' ``clk_core`` and ``rx_clk`` pins have no clock in shift. With shift-mode
  views of the lane given to the shift mode's corners, the same run passed
  (``SIGNOFF PARTIAL``).

Timing is from ``estimate_parasitics -placement`` at the slow corner with 5% OCV and the
0.2 ns setup uncertainty, partitions timed by their slow views. No clock tree, routing,
fast corner, power analysis or full sign-off was run.
