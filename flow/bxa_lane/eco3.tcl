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

# Repair rounds. Start cells are locked through repair, which else shifted 59 of them by a
# site or two to fit its buffers. The slot look-up from the queue head met by only 0.046 ns
# before the ECO and runs through start cells that repair may not size, so from the second
# round on the start cells on paths under 0.15 ns of extracted slack are upsized where the
# larger cell fits at its own origin.
set eco_setup_target 0.02
set eco_repair_locked 1
set eco_upsize_slack 0.15

# Area recovery is off. The queue's storage alone adds about 10,000 um2, which no downsizing
# in the fixed outline recovers, and downsized cells and removed buffers cost setup on the
# routed wires. The test control ports are held by case analysis, so upsizing may take their
# trees.
set eco_recover_area 0
set eco_free_ports {scan_mode scan_en}

source flow/common/eco2.tcl
