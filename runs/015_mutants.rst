015 First mutant run on the passing testbench
=============================================

Once all twelve testbench runs passed, the sign-off command's mutant check was run on the
top (``--only mutants -j 8``, 792 s). It drew 30 mutants over all modules and 20 more in
control logic, proved 3 equivalent and set 14 aside by rule (idle SRAM pins, unused reads
and scan mode), and redrew those.

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 792 s
         fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 1 set aside)
         fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

============================= ========================================================================
Place                         Survivor
============================= ========================================================================
``bxa_lane_merge.sv:60``      a bit of the owed-record run length inverted (long ``slot_ready`` stall)
``bxa_top_assembly_engine``   ``later_match`` inverted where a record is discarded
``bxa_elastic_read.sv:315``   the every-16th-comparison pull interval changed
``bxa_elastic_read.sv:124``   overflow detection (``depth >= 5``) stuck at 0
``bxa_adjudicator.sv:194``    a bit of the stream count stuck at 0
``bxa_adjudicator``           an address bit of the work buffer's write inverted
``bxa_write_queue.sv:46``     an address bit of the queue's shift inverted
``bxa_reset_sync.sv:13``      the second stage of lane 2's rx reset synchronizer stuck at 1
``bxa_clock_mux.sv:9``        the scan clock inverted (scan mode only)
``bxa_bunch_counter.sv:25``   a bit of the crossing number inverted on a strobe
``bxa_bunch_counter.sv:22``   bit 11 of the preset value plus one inverted
``bxa_lane_clocking.sv:113``  the core soft reset's stop count compare inverted
``bxa_lane_clocking.sv:187``  a bit of the rx handshake's next state inverted
``bxa_event_builder.sv:116``  the window table's loss condition stuck, twice
``bxa_slot_bank.sv:131``      a stale slot at close not recognized after a preset
============================= ========================================================================

Most survivors point at behaviour that no run exercises or checks exactly: no run
overflows the elastic buffer, no run reads ``BX_PRESET`` back or checks the crossing
numbers right after a preset, no overload fills the builder's window table, and the
drift run never holds the buffer off centre long enough for the pull to matter. The
testbench gets runs and checks for these, written from the documents. The check stays
open in the open items list with these figures until it passes.
