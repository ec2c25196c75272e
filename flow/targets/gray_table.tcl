# Gray pointer bus table

set step $::env(GRAY_STEP)
set out_dir $::env(TARGETS_DIR)
file mkdir $out_dir
set pointer_bits 4
set corners {slow fast}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Buses of each level, by the label that a row carries
set expected_buses [dict create partition bxa_lane top $lanes]

# Measure every bit of one write pointer bus. Arrivals at the first synchronizer stage count
# from the launch clock's pin on the level's edge, so they include the skew between the launch
# registers. Delays count from each launch register's own clock pin, as the constraints bound
# them. Returns launch clock, capture clock, earliest early arrival, latest late arrival and
# the latest late delay.
proc measure_bus {label scope} {
  set launch [in_scope [get_cells -hierarchical *u_elastic_buffer.u_write.write_pointer_gray*] $scope]
  set capture [in_scope [get_cells -hierarchical *u_elastic_buffer.u_read.u_write_pointer_sync.stage1*] $scope]
  if {[llength $launch] != $::pointer_bits || [llength $capture] != $::pointer_bits} {
    error "$::target_script: $label has [llength $launch] pointer registers and [llength $capture]\
      first stages, expected $::pointer_bits of each"
  }

  set bits {}
  set launch_clocks {}
  set capture_clocks {}
  foreach path [find_timing_paths -from $launch -to $capture -path_delay max \
      -group_path_count [expr {4 * $::pointer_bits}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end_pin [get_property $path endpoint]
    set clock_pin [get_pins [get_full_name [[get_property $path startpoint] instance]]/CLK]
    set early_arrival [get_property $end_pin arrival_min]
    set late_arrival [get_property $end_pin arrival_max]
    set late_delay [expr {$late_arrival - [get_property $clock_pin arrival_max_rise]}]
    dict set bits [get_full_name $end_pin] [list $early_arrival $late_arrival $late_delay]
    lappend launch_clocks [get_name [get_property $path startpoint_clock]]
    lappend capture_clocks [get_name [get_property $path endpoint_clock]]
  }
  if {[dict size $bits] != $::pointer_bits} {
    error "$::target_script: $label has paths to [dict size $bits] of $::pointer_bits first stages"
  }
  set launch_clocks [lsort -unique $launch_clocks]
  set capture_clocks [lsort -unique $capture_clocks]
  if {[llength $launch_clocks] != 1 || [llength $capture_clocks] != 1} {
    error "$::target_script: $label is launched by {$launch_clocks} and captured by {$capture_clocks}"
  }

  set times [dict values $bits]
  set earliest [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
  set delay [tcl::mathfunc::max {*}[lmap time $times { lindex $time 2 }]]
  foreach figure [list $earliest $latest $delay] {
    if {![string is double -strict $figure] || abs($figure) > 1e6} {
      error "$::target_script: $label has no arrival ($figure)"
    }
  }
  say [format "%s: %s to %s, %d bits, arrival %.3f to %.3f ns, spread %.3f ns, delay %.3f ns" \
    $label $launch_clocks $capture_clocks [dict size $bits] $earliest $latest \
    [expr {$latest - $earliest}] $delay]
  list $launch_clocks $capture_clocks $earliest $latest $delay
}

if {$step eq "measure"} {
  set scope $::env(GRAY_SCOPE)
  set corner $::env(GRAY_CORNER)
  set target_script gray-$scope-$corner
  source flow/targets/targets.tcl

  set lane_netlist [need_file $::env(FLAT_LANE_NETLIST) "partition netlist"]
  set lane_spef [need_file $::env(FLAT_LANE_SPEF) "partition parasitics"]
  if {$scope eq "top"} {
    set top_netlist [need_file $::env(FLAT_TOP_NETLIST) "top netlist"]
    set top_spef [need_file $::env(FLAT_TOP_SPEF) "top parasitics"]
    set sdc [need_file constraints/bxa_top.func.sdc constraints]
    set crossings [need_file constraints/bxa_lane.crossings.sdc "partition crossings"]
  } elseif {$scope eq "partition"} {
    set sdc [need_file constraints/bxa_lane.func.sdc constraints]
  } else {
    error "$target_script: no level called $scope"
  }

  # Read cells and SRAMs of the corner
  set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
  set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $corner_libraries $corner] cell_library sram_suffix
  read_lef $views/lef/sg13g2_tech.lef
  read_lef $views/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $views/lef/$master.lef
  }
  read_liberty $views/lib/$cell_library.lib
  foreach master $sram_masters {
    read_liberty $views/lib/${master}_$sram_suffix.lib
  }

  # Link the level and read its parasitics. The top links over the partition's netlist and
  # keeps the hierarchy, so that each copy takes the partition's SPEF under its own name. The
  # linker then gives each copy after the first a module name of its own (bxa_lane_u_lane1).
  read_verilog $lane_netlist
  if {$scope eq "top"} {
    read_verilog $top_netlist
    link_design -hier bxa_top
    foreach lane $lanes {
      if {[get_cells -quiet $lane] eq "" || ![string match bxa_lane* [get_property [get_cells $lane] ref_name]]} {
        error "$target_script: the top has no bxa_lane instance $lane"
      }
    }
    read_spef $top_spef
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
    say "top $top_netlist with $top_spef, partitions $lane_netlist with $lane_spef, $corner corner"
  } else {
    link_design bxa_lane
    read_spef $lane_spef
    say "partition $lane_netlist with $lane_spef, $corner corner"
  }
  check_annotation [expr {[info exists ::env(FLAT_UNANNOTATED)] ? $::env(FLAT_UNANNOTATED) : 0}]

  # Read the functional constraints with the clock tree built
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  say "constraints $sdc"

  # Add each partition's crossing exceptions at the top, which its own constraints cannot see
  if {$scope eq "top"} {
    foreach lane $lanes {
      current_instance $lane
      source $crossings
    }
    current_instance
    say "partition crossings $crossings in [join $lanes {, }]"
  }

  # Measure every bus of the level
  set rows {}
  if {$scope eq "top"} {
    foreach lane $lanes {
      lappend rows [list $lane {*}[measure_bus "$lane write pointer" $lane/]]
    }
  } else {
    lappend rows [list bxa_lane {*}[measure_bus "bxa_lane write pointer" ""]]
  }

  set measured $out_dir/gray.$scope.$corner.tsv
  set channel [open $measured w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  say "wrote $measured"
  finish $out_dir/gray.$scope.$corner.rpt
  exit 0
}

if {$step ne "table"} {
  error "gray_table: GRAY_STEP must be measure or table, not '$step'"
}

set target_script gray-table
source flow/targets/targets.tcl
set table_file $::env(GRAY_TABLE)
set run_name ""
if {[info exists ::env(GRAY_RUN)]} { set run_name $::env(GRAY_RUN) }

# Collect the rows of every level and corner, and stop on a missing or extra bus
set rows {}
foreach scope {partition top} {
  foreach corner $corners {
    set measured [need_file $out_dir/gray.$scope.$corner.tsv "measurement of $scope at $corner"]
    set channel [open $measured r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set found {}
    foreach line $lines {
      set fields [split $line \t]
      if {[llength $fields] != 6} {
        error "$target_script: $measured has a row of [llength $fields] fields: $line"
      }
      lassign $fields bus launch_clock capture_clock earliest latest delay
      lappend found $bus
      lappend rows [list $scope $corner $bus $launch_clock $capture_clock $earliest $latest $delay]
    }
    set expected [dict get $expected_buses $scope]
    if {[lsort $found] ne [lsort $expected]} {
      error "$target_script: $measured holds buses {$found}, expected {$expected}"
    }
  }
}
say "[llength $rows] rows from [llength $corners] corners"

# Judge each bus at each corner
set table_rows {}
foreach row $rows {
  lassign $row scope corner bus launch_clock capture_clock earliest latest delay
  set spread [expr {$latest - $earliest}]
  set spread_key gray_spread.$bus.$corner
  set delay_key gray_delay.$bus.$corner
  judge $spread_key $spread ns "$bus, $launch_clock to $capture_clock"
  judge $delay_key $delay ns "$bus, $launch_clock to $capture_clock"
  set verdict met
  foreach key [list $spread_key $delay_key] {
    if {$key in $target_misses} {
      set verdict missed
    } elseif {$key in $target_listed && $verdict eq "met"} {
      set verdict "missed, listed"
    }
  }
  set level [expr {$scope eq "top" ? "top, flat" : "partition"}]
  lappend table_rows [list "$bus write pointer" $level $corner "``$launch_clock``" "``$capture_clock``" \
    [format %.3f $earliest] [format %.3f $latest] [format %.3f $spread] [format %.3f $delay] $verdict]
}
set spread_limit [lindex [target_limit gray_spread] 1]
set delay_limit [lindex [target_limit gray_delay] 1]

# Name the commit, and say when the checkout differs from it
if {[catch {exec git rev-parse --short HEAD} commit]} {
  error "$target_script: cannot read the commit: $commit"
}
set changed [lsearch -all -inline -not -glob [split [exec git status --porcelain --untracked-files=no] \n] "*$table_file"]
if {[llength $changed]} { append commit " with uncommitted changes" }
if {$run_name ne ""} {
  set layouts "the layouts of run $run_name"
} else {
  set layouts "the layouts in $::env(SIGNOFF_DIR)"
}

# Lay out a simple RST table
proc rst_table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap cell $row width $widths { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set format [join [lmap width $widths { format "%%-%ds" $width }] " "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  join $lines \n
}

# Wrap a paragraph at 92 columns
proc wrap {paragraph} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $paragraph] {
    if {$line ne "" && [string length "$line $word"] > 92} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  join $lines \n
}

set header [list Bus Level Corner Launch Capture "Earliest (ns)" "Latest (ns)" "Spread (ns)" "Delay (ns)" Result]
set text [list \
  "Gray pointer buses" \
  "==================" \
  "" \
  [wrap "This table is generated by ``flow/targets/gray_table.tcl`` (``make gray-table``) at commit\
  $commit, from $layouts and the sign-off command's netlists and extracted parasitics of both\
  levels. It is rewritten on every run, so edit the script rather than this file."] \
  "" \
  [wrap "Each partition's elastic buffer sends its 4-bit Gray write pointer from ``rx_clk`` into a\
  two-flop synchronizer on ``clk_core``. A row gives one bus at one corner, in the functional\
  mode with the 5% derates. The partition rows time ``bxa_lane`` alone from its own pins, and the\
  top rows time each copy in the flat netlist of the routed top from the top's pins. Earliest and\
  latest are the early and late arrivals of the bits at the D pins of the first synchronizer\
  stage, counted from the launch clock's pin on the edge of the level timed, so they include\
  the clock tree. The spread is\
  latest less earliest, at most $spread_limit ns. The delay is the longest path from a launch\
  register's clock pin to its first stage, at most $delay_limit ns, which the constraints bound\
  with ``set_max_delay -ignore_clock_latency``."] \
  "" \
  [rst_table $header $table_rows] \
  "" \
  [wrap "The requirements count eight pointer buses, one each way in every partition, and the design\
  has four. The write side of each buffer writes every ``rx_clk`` cycle and never looks at the\
  read pointer, which therefore stays in the ``clk_core`` domain. A write side that stopped on\
  its view of the read pointer would act on a value two or three cycles old, and for one sample\
  after a skip or a restart on a false mix of old and new bits. Bounded proofs found such a\
  write side dropping words with only five stored (run 013). The read side alone detects an\
  overflow, from the synchronized write pointer, which steps by one. The shortfall is listed\
  among the open items under ``gray_bus_count``."] \
  ]

set channel [open $table_file w]
puts $channel [join $text \n]
close $channel
say "wrote $table_file"
finish $out_dir/gray_table.rpt
