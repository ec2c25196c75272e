# Lane partition power grid

# Supply nets
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: rails, Metal5 straps between the rails and TopMetal1 straps with the supply pins.
# Metal5 runs parallel to the rails, so it joins them only through the TopMetal1 straps, and it
# is kept 1.2 um wide in the middle of a row to leave room for the rails' via stacks.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 30.24 -offset 1.29
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 30.4 -offset 6.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: once turned, their Metal4 supply pins run east to west, VDD! over the 39 um next to
# the pin edge and VDDARRAY! over the far 73 um. The TopMetal1 pitch of 30.4 um is below
# 39 um less the strap width, so a VDD strap crosses every pin group whatever the column's place.
define_pdn_grid -name sram -macro -cells $sram_masters
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen
