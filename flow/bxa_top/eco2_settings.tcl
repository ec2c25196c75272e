# Release 1.3 top settings

# ECO 2's event builder adds about 1,800 cells to the strip, which the die ceiling then holds
# at 328.86 um. At the released density of 0.60, global placement left the record FIFOs'
# offer registers far from the assembly engines and the final stage missed setup by
# 0.272 ns. A target of 0.66 keeps the strip's logic closer and meets it (run 033).
set place_density 0.66
