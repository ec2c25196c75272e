# Lane partition ECO 3

source flow/bxa_lane/setup.tcl
set load_corners {slow fast}
source flow/common/open.tcl

# Edit, with new registers on either clock, each spliced into a chain of its own domain
set eco_prefix eco3_
set eco_edit $::env(ECO_EDIT)
set eco_report_dir $::env(ECO_REPORT_DIR)
set eco_clock_ports {clk_core rx_clk}
set eco_scan_chains {rx_clk {0} clk_core {1 2 3 4 5 6 7 8 9}}

# Placement
set eco_place_density 0.7

# Repair rounds
set eco_setup_target 0.02

# Area recovery. Cells downsize with 0.3 ns of setup slack on at most 0.15 pF, while setup in
# both modes stays above 0.08 ns. The 30 um2 beyond the ECO's own area leave room for antenna
# diodes. The test control ports are held by case analysis, so their trees may be recovered.
set eco_recovery_slack 0.3
set eco_recovery_load 0.15
set eco_recovery_floor 0.08
set eco_area_margin 30.0
set eco_free_ports {scan_mode scan_en}

# Buffer removal, with loads within 60 um, and 0.35 ns of hold slack for a hold buffer
set eco_removal_slack 0.4
set eco_removal_reach 60.0
set eco_removal_hold_slack 0.35

source flow/common/eco2.tcl
