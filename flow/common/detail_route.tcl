# Detailed routing

source flow/$::env(LEVEL)/setup.tcl
source flow/common/open.tcl
read_guides [file rootname $stage_input].guide

# Route on the global routes' guides, within the signal layers
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
  -verbose 1

# Count what the router left
set markers 0
foreach marker [[ord::get_db_block] getMarkerCategories] {
  incr markers [$marker getMarkerCount]
}
puts "detail_route: $markers violations left"

write_def $stage_dir/detail_route.def
puts "detail_route: wrote $stage_dir/detail_route.def"
