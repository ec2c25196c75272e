016 Floorplan check at the top
==============================

The floorplan check of the top had no target for the outline and reported that the top
set no instance halos, so its keep-out check failed on every placement. The top's
floorplan script now gives every partition and event SRAM an instance halo equal to the
10 um that its rows are cut to (a 20 um halo on the SRAMs overlapped rows and stopped the
power grid with PDN-0008; the 20 um placement blockages around the SRAMs stay). The check
now also holds the top to its outline (1.6:1 within 0.1), to plain channels of at most
50 um with the partitions in one row, to a corridor near 150 um and to the PHY's south
pin order.

.. code-block:: text

   check_floorplan: aspect       PASS  1.58:1 against 1.6:1 within 0.1
   check_floorplan: channels     PASS  49.92 and 49.92 um against 50 um, partitions in one row
   check_floorplan: corridor     PASS  149.76 um against about 150 um
   check_floorplan: keep-outs    PASS  0 cells within the halos of 6 macros, 0 macros without a halo
   check_floorplan: pin-order    PASS  south groups west to east: rx0_*, rx1_*, up0_*, up1_*, rx2_*, rx3_*

Each new check was run once on a damaged copy of the placed DEF, made in the build folder:

================================= ============================================== ======
Damage                            Check that failed                              Exit
================================= ============================================== ======
``u_lane1`` moved 20 um east      channels (69.92 um), keep-outs (787 cells)     1
``up0_data[0]`` moved to x = 3400 pin-order                                      1
================================= ============================================== ======

The top's utilization has no target in the specification and is printed only (88.5%).
