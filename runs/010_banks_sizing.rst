010 Sizing: BANKS from the first full-size synthesis
====================================================

The lane partition was synthesized at full size once for each value of ``BANKS`` that the
specification allows, with the project's synthesis script at the slow corner (registers
kept, same polarity), and the top once with the partitions as black boxes. The counts
below are standard cells as synthesized, buffers and ties included; the SRAM macros are
not counted as cells.

=========== ============ ========== ======== ============== ===========================
``BANKS``   Lane cells   Lane logic Flops    SRAMs (block)  Block cells (4 lanes + top)
=========== ============ ========== ======== ============== ===========================
2           28,036       26,709     5,662    18             136,145
3           37,109       35,619     7,137    22             not synthesized at the top
4           45,958       43,562     8,612    26             217,090
5           55,189       52,206     10,087   30             not synthesized at the top
=========== ============ ========== ======== ============== ===========================

Lane logic is the cell count less buffers and tie cells. The top was synthesized with
the partitions as black boxes at ``BANKS`` = 4 (33,258 cells, 7,254 flops) and, after the
change, at ``BANKS`` = 2 (24,001 cells, 5,246 flops). Its record FIFOs hold one record of
the largest size, ``1 + 4 * BANKS`` words, so the top shrinks with ``BANKS`` too.

The planned sizes were about 29,000 cells for a partition and 136,000 for the block,
with 26 SRAMs at ``BANKS`` = 4. The measured partition grows by about 9,000 cells per
bank, most of it in the adjudicator's buffer and compare network, the slot state and the
write queue of each bank, so ``BANKS`` = 4 gives 46,000 cells a partition and 217,000 for
the block. ``BANKS`` = 2 comes nearest both figures: 28,036 cells a partition (3% under
29,000) and 136,145 for the block. ``BANKS`` is therefore set to 2, which gives a lane
rate of half a hit per core cycle (a quarter hit per bank per cycle, as the
specification requires) and 18 SRAMs in all.

The counts meet the plan's cell figures with ``BANKS`` set, but not its SRAM count: the
block has 18 SRAMs rather than 26, and each lane sustains half a hit per cycle rather
than one. The specification gives the corrected sizes. No function was cut or padded to
reach a size.

Not run: the counts at ``BANKS`` = 3 and 5 were synthesized from the same RTL with the
parameter overridden on the synthesis command line, in a scratch folder; no layout was
made at those sizes.
