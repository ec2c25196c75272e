# Level targets

set level $::env(LEVEL)
set mode $::env(TARGETS_MODE)
set target_script targets-$level-$mode
set out_dir $::env(TARGETS_DIR)
file mkdir $out_dir
source flow/targets/targets.tcl

# Load the layout with the mode's constraints at the slow corner
set ::env(STAGE) targets
set ::env(STAGE_DIR) $out_dir
set ::env(STAGE_INPUT) [need_file $::env(TARGETS_DEF) layout]
source flow/$level/setup.tcl
set sdc_file [string map [list .func. .$mode.] $sdc_file]
source flow/common/open.tcl
say "layout $::env(TARGETS_DEF), constraints $sdc_file, slow corner"

# Read the extracted parasitics, or estimate them from placement before routing. The clocks
# are propagated first, because the estimate leaves ideal clock nets out.
set_propagated_clock [all_clocks]
if {$::env(TARGETS_SPEF) ne ""} {
  read_spef [need_file $::env(TARGETS_SPEF) parasitics]
  say "parasitics $::env(TARGETS_SPEF)"
  check_annotation 0
} else {
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}
set dbu [$block getDbUnitsPerMicron]

switch $level.$mode {
  bxa_lane.func {
    # Judge skew in each domain and the rx_clk insertion from the partition's pin. The core
    # clock's limit counts from the top's pin, so flat timing judges it.
    lassign [describe_clock clk_core [clock_sinks clk_core]] skew latest
    judge clock_skew_partition.clk_core $skew ns
    lassign [describe_clock rx_clk [clock_sinks rx_clk]] skew latest
    judge clock_skew_partition.rx_clk $skew ns
    judge clock_latency_rx.partition $latest ns "from the partition's rx_clk pin"

    # Count cells and macros over the core. Fill and decap cells take every free site of the
    # routed layout, so they are left out.
    set used 0.0
    set count 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
      set box [$inst getBBox]
      set used [expr {$used + double([$box getDX]) * [$box getDY]}]
      incr count
    }
    if {!$count} { error "$target_script: the layout has no cells" }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    judge utilization_partition [expr {100.0 * $used / $core_area}] % [format "%d cells and macros, %.0f of %.0f um2" \
      $count [expr {$used / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

    # Measure the Gray pointer bus. The specification counts eight buses. This design has
    # four, the write pointer of each lane's elastic buffer, and every lane is this layout.
    lassign [gray_bus "write pointer" ""] spread delay
    judge gray_spread $spread ns
    judge gray_delay $delay ns
    judge gray_bus_count 4 buses "one write pointer in each of the four partitions"
  }

  bxa_lane.shift {
    # Judge scan_clk, which reaches both trees through the test clock muxes
    lassign [describe_clock scan_clk [clock_sinks scan_clk]] skew latest
    judge clock_skew_partition.scan_clk $skew ns
  }

  bxa_top.func {
    # Find the partitions west to east
    set row {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $partition_master} {
        lappend row [list [[$inst getBBox] xMin] $inst]
      }
    }
    if {[llength $row] != 4} {
      error "$target_script: found [llength $row] partitions, expected 4"
    }
    set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
    set names [lmap inst $row { $inst getName }]

    # Judge the plain channels, between partitions 0 and 1 and between 2 and 3. The gap
    # between 1 and 2 is the uplink corridor.
    set gaps {}
    foreach west [lrange $row 0 2] east [lrange $row 1 3] {
      lappend gaps [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
    }
    lassign $gaps west_channel corridor east_channel
    judge channel_width.[lindex $names 0]_[lindex $names 1] $west_channel um
    judge channel_width.[lindex $names 2]_[lindex $names 3] $east_channel um
    say [format "corridor %s to %s: %.2f um" [lindex $names 1] [lindex $names 2] $corridor]

    # Report the core clock at the partitions' pins and at the top's own registers
    foreach name $names {
      set pin [get_pins $name/clk_core]
      say [format "clk_core at %s: %.3f to %.3f ns" $name/clk_core \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    describe_clock "clk_core, top registers" [clock_sinks clk_core]
  }

  default {
    error "$target_script: no targets for $level in $mode"
  }
}

finish $out_dir/$level.$mode.rpt
