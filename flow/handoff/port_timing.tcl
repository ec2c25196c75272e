# Port timing of a level

set side $::env(PORT_SIDE)
set level $::env(PORT_LEVEL)
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set table_file $::env(PORT_TABLE)
set work_dir [file rootname $table_file]
file mkdir $work_dir
puts "port timing: $level $side, $mode mode, $corner corner"

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "port timing: no $what at '$path'"
  }
  return $path
}

# Pick the corner's cells and memories
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
switch $corner {
  slow { set cell_lib sg13g2_stdcell_slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
  typ  { set cell_lib sg13g2_stdcell_typ_1p20V_25C; set sram_suffix typ_1p20V_25C }
  fast { set cell_lib sg13g2_stdcell_fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
  default { error "port timing: unknown corner $corner" }
}
read_liberty $views/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $views/lib/${master}_$sram_suffix.lib
}

set netlist [need_file $::env(PORT_NETLIST) "$level netlist"]
set source_sdc [need_file $::env(PORT_SDC) "$mode constraints"]

if {$side eq "view"} {
  # Wrap the view in a module with the layout's own ports, taken from the netlist's header
  set view_lib [need_file $::env(PORT_LIB) "$level Liberty view"]
  read_liberty $view_lib
  set channel [open $netlist r]
  set header {}
  set in_module 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $level\\M" $line]} { set in_module 1 }
    if {!$in_module} continue
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend header [list $direction [string trim $range] $name]
    }
    if {[regexp {^\s*endmodule} $line]} break
  }
  close $channel
  if {![llength $header]} {
    error "port timing: no port of module $level in $netlist"
  }
  set wrapper $work_dir/${level}_view.v
  set channel [open $wrapper w]
  puts $channel "module ${level}_view ([join [lmap port $header {lindex $port 2}] {, }]);"
  foreach port $header {
    lassign $port direction range name
    puts $channel "  $direction $range $name;"
  }
  set connections [lmap port $header {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}]
  puts $channel "  $level u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_view

  # Fail on a port that the view lacks, which the linker only warns of
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_pins -quiet u_view/$name] eq ""} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "port timing: the view has no pin for [llength $missing] ports: [join [lrange $missing 0 9] {, }]"
  }
  puts "port timing: $view_lib wrapped in $wrapper, [llength $header] ports"
} elseif {$side eq "flat"} {
  # Link the routed netlist, and for the top the partition's netlist under it
  set spef [need_file $::env(PORT_SPEF) "$level parasitics"]
  if {$level eq "bxa_top"} {
    set lane_netlist [need_file $::env(PORT_LANE_NETLIST) "bxa_lane netlist"]
    set lane_spef [need_file $::env(PORT_LANE_SPEF) "bxa_lane parasitics"]
    read_verilog $lane_netlist
    read_verilog $netlist
    link_design -hier $level
    read_spef $spef
    set lanes [lsort [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
    if {[llength $lanes] != 4} {
      error "port timing: found [llength $lanes] partitions in $netlist, expected 4"
    }
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
    puts "port timing: $netlist with $lane_netlist under [join $lanes {, }]"
  } else {
    read_verilog $netlist
    link_design $level
    read_spef $spef
  }
  puts "port timing: parasitics $spef"
} elseif {$side eq "level"} {
  # Read the level as sign-off times it, with the partitions by their functional views
  set spef [need_file $::env(PORT_SPEF) "$level parasitics"]
  read_lef $views/lef/sg13g2_tech.lef
  read_lef $views/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $views/lef/$master.lef
  }
  if {$level eq "bxa_top"} {
    read_lef [need_file $::env(PORT_LANE_LEF) "bxa_lane abstract"]
    read_liberty [need_file $::env(PORT_LIB) "bxa_lane Liberty view"]
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef
  puts "port timing: parasitics $spef"
} else {
  error "port timing: unknown side $side"
}

# Read the mode's constraints as the views were written, without the port driver. The view has
# no registers inside, so it skips the partition's crossing exceptions and the reference pins,
# which name them. It keeps the 5% derate, because the views hold nominal delays and a user
# derates them as the layout. The level side reads the constraints whole, as sign-off does.
foreach extra [glob -nocomplain [file dirname $source_sdc]/*.crossings.sdc] {
  file copy -force $extra $work_dir
}
set sdc $work_dir/[file tail $source_sdc]
set channel [open $source_sdc r]
set lines [split [read $channel] \n]
close $channel
set channel [open $sdc w]
foreach line $lines {
  set trimmed [string trimleft $line]
  if {$side ne "level" && [string match "set_driving_cell *" $trimmed]} continue
  if {$side eq "view" && [string match "source *crossings.sdc*" $trimmed]} continue
  if {$side eq "view"} {
    regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  }
  puts $channel $line
}
close $channel

# Refuse every file outside the work folder, so that hand-off constraints must stand alone
set standalone [expr {[info exists ::env(PORT_STANDALONE)] && $::env(PORT_STANDALONE)}]
proc refuse_outside {folder command operation} {
  set file [file normalize [lindex $command end]]
  if {[file dirname $file] ne $folder} {
    error "port timing: the hand-off constraints source $file, outside their own folder"
  }
}
if {$standalone} {
  trace add execution source enter [list refuse_outside [file normalize $work_dir]]
} else {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$standalone} {
  foreach helper {at_mean_arrival mean_clock_arrival} {
    if {[info commands $helper] ne ""} {
      error "port timing: $helper is defined after reading the hand-off constraints"
    }
  }
  puts "port timing: $source_sdc read alone"
}
set_propagated_clock [all_clocks]

# Skip the clock ports, which start clocks and no data
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Time each port at its worst path. An input gives the latest and earliest arrival that it
# allows at the pin and an output its latest and earliest arrival, all from the ideal clock
# edge at the clock port, so the two sides compare whatever reference the budgets count from.
proc worst_path {direction port delay} {
  set paths [find_timing_paths $direction [get_ports $port] -path_delay $delay -group_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      return $path
    }
  }
  return ""
}

# Latest or earliest arrival at a port, of a rise and a fall. Take it from the port, not from the
# path's points, whose handles went stale after some thousand paths of the top.
proc arrival {port delay} {
  set rise [get_property $port arrival_${delay}_rise]
  set fall [get_property $port arrival_${delay}_fall]
  return [expr {$delay eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

# The level side gives each port's slack, which counts from the reference of its budget
set value_kind [expr {$side eq "level" ? "slack" : "arrival"}]
set channel [open $table_file w]
set timed 0
set untimed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} continue
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set kinds {setup max hold min}
    set from -from
  } else {
    set kinds {output_max max output_min min}
    set from -to
  }
  foreach {kind delay} $kinds {
    set path [worst_path $from $port $delay]
    if {$path eq ""} {
      puts $channel "$port\t$kind\t-\tuntimed"
      incr untimed
      continue
    }
    set slack [get_property $path slack]
    set clock [get_name [get_property $path [expr {$from eq "-from" ? "endpoint_clock" : "startpoint_clock"}]]]
    set pin [get_ports $port]
    switch $value_kind/$kind {
      arrival/setup { set value [expr {[arrival $pin max] + $slack}] }
      arrival/hold { set value [expr {[arrival $pin min] - $slack}] }
      arrival/output_max { set value [arrival $pin max] }
      arrival/output_min { set value [arrival $pin min] }
      default { set value $slack }
    }
    puts $channel [format "%s\t%s\t%s\t%.4f" $port $kind $clock $value]
    incr timed
  }
}
close $channel
puts "port timing: $timed port paths timed, $untimed untimed, table $table_file"
