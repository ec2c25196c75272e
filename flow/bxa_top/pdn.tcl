# Top level power grid

# Supply nets
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: rails, TopMetal1 straps down to the rails and TopMetal2 straps across the die.
# The TopMetal2 straps run west to east to both die edges, where the chip ring feeds them,
# and carry no signals.
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.8 -offset 6.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their supply pins on TopMetal1 take vias from the TopMetal2 straps above
define_pdn_grid -name partitions -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Event SRAMs: their Metal4 supply pins run south to north, VDD! over the 39 um next to the
# pin edge and VDDARRAY! above it. Metal5 straps at a 10 um pitch cross every pin group and
# take vias up to the TopMetal1 straps, which pass over the SRAMs.
define_pdn_grid -name sram -macro -cells $event_sram_master
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
