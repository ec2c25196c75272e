# Target judgement

# The specification's limits, by the key that signoff/pending lists a miss under. A key may
# carry a suffix after a dot (gray_spread.u_lane2), and a row of the key alone covers them all.
set target_limits {
  clock_skew_block      {max 0.8}
  clock_skew_partition  {max 0.5}
  clock_latency_core    {max 5.1}
  clock_latency_rx      {max 2.7}
  utilization_partition {range {61.0 63.0}}
  channel_width         {max 50.0}
  gray_spread           {max 1.0}
  gray_delay            {max 5.0}
  gray_bus_count        {min 8}
  flat_setup            {min 0.0}
  flat_hold             {min 0.0}
}

set target_lines {}
set target_misses {}
set target_listed {}

# Read the keys of the open items
set pending_keys {}
set channel [open signoff/pending r]
foreach line [split [read $channel] \n] {
  if {[regexp {^([^\s:#]+)\s} $line -> key]} { lappend pending_keys $key }
}
close $channel

proc say {text} {
  puts "$::target_script: $text"
  lappend ::target_lines $text
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$::target_script: $what '$path' is missing"
  }
  return $path
}

# Take a tighter limit from TARGET_LIMIT_<key> in the environment, to show a check failing.
# A looser one is refused, so that no run can relax a target.
proc target_limit {base} {
  lassign [dict get $::target_limits $base] kind value
  set name TARGET_LIMIT_$base
  if {[info exists ::env($name)]} {
    set tight $::env($name)
    switch $kind {
      max { set ok [expr {$tight <= $value}] }
      min { set ok [expr {$tight >= $value}] }
      range { set ok [expr {[lindex $tight 0] >= [lindex $value 0] && [lindex $tight 1] <= [lindex $value 1]}] }
    }
    if {!$ok} { error "$::target_script: $name ($tight) is looser than the limit ($value)" }
    set value $tight
    say "note: limit of $base tightened to $value from the environment"
  }
  list $kind $value
}

proc judge {key figure unit {detail ""}} {
  if {![string is double -strict $figure] || abs($figure) > 1e6} {
    error "$::target_script: $key has no figure ($figure)"
  }
  set base [lindex [split $key .] 0]
  lassign [target_limit $base] kind limit
  switch $kind {
    max { set met [expr {$figure <= $limit}]; set against "at most $limit" }
    min { set met [expr {$figure >= $limit}]; set against "at least $limit" }
    range {
      lassign $limit low high
      set met [expr {$figure >= $low && $figure <= $high}]
      set against "within $low to $high"
    }
  }
  if {$met} {
    set verdict PASS
  } elseif {$key in $::pending_keys || $base in $::pending_keys} {
    set verdict "MISS, listed"
    lappend ::target_listed $key
  } else {
    set verdict MISS
    lappend ::target_misses $key
  }
  set text [format "%-36s %9.3f %-3s %-22s %s" $key $figure $unit $against $verdict]
  if {$detail ne ""} { append text "  ($detail)" }
  say $text
}

# Write the report, and fail on a miss that signoff/pending does not list
proc finish {report} {
  set channel [open $report w]
  puts $channel [join $::target_lines \n]
  close $channel
  puts "$::target_script: wrote $report"
  if {[llength $::target_misses]} {
    puts "$::target_script: FAIL, not listed in signoff/pending: [join $::target_misses {, }]"
    exit 1
  }
  if {[llength $::target_listed]} {
    puts "$::target_script: PASS with listed misses: [join $::target_listed {, }]"
  } else {
    puts "$::target_script: PASS"
  }
}

# Count the drivers of loaded nets left without parasitics, which a SPEF of another layout
# leaves. An unused SRAM output has no wire, so a driver without loads is passed over.
proc check_annotation {allowed} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $text -> count listing]} {
    error "$::target_script: could not read the parasitic annotation report"
  }
  set names [lmap line [split [string trim $listing] \n] { string trim $line }]
  if {[llength $names] != $count} {
    error "$::target_script: the annotation report lists [llength $names] of $count drivers"
  }
  set loaded {}
  foreach name $names {
    set pattern [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
    set driver [get_pins -quiet $pattern]
    if {$driver eq ""} { set driver [get_ports -quiet $pattern] }
    if {$driver eq ""} {
      error "$::target_script: unannotated driver $name is not in the netlist"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend loaded $name }
  }
  say "parasitics: [llength $loaded] loaded drivers unannotated ($count in all), $allowed allowed"
  foreach name [lrange $loaded 0 4] { say "  no parasitics: $name" }
  if {[llength $loaded] > $allowed} {
    error "$::target_script: [llength $loaded] loaded drivers have no parasitics"
  }
}

# Collect {pin early late} at the clock pins of a clock's rising-edge registers. Macros and
# clock gates are left out, because they are no sinks of the tree.
proc clock_sinks {clock {pattern *}} {
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set name [get_full_name $pin]
    if {![string match $pattern $name]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
      if {![string is double -strict $time] || abs($time) > 1e6} {
        error "$::target_script: no arrival of $clock at $name"
      }
    }
    lappend sinks [list $name $early $late]
  }
  if {![llength $sinks]} {
    error "$::target_script: no registers of $clock match '$pattern'"
  }
  return $sinks
}

# Report latency and skew of a set of sinks. Skew is the spread of the arrivals midway between
# early and late, as sign-off counts it. Returns the skew and the latest late arrival.
proc describe_clock {label sinks} {
  set middles [lmap sink $sinks { expr {([lindex $sink 1] + [lindex $sink 2]) / 2.0} }]
  set earliest [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 1 }]]
  set latest [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  say [format "%s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (late against early %.3f ns)" \
    $label [llength $sinks] $earliest $latest $mean $skew [expr {$latest - $earliest}]]
  list $skew $latest
}

proc in_scope {cells scope} {
  lmap cell $cells { expr {[string match $scope* [get_full_name $cell]] ? $cell : [continue]} }
}

# Measure the write pointer's Gray bus from each launch register's clock pin to the D pin of
# its first synchronizer stage. The spread runs from the earliest early delay to the latest
# late one. Returns the spread and the latest late delay.
proc gray_bus {label scope} {
  set launch [in_scope [get_cells -hierarchical *u_elastic_buffer.u_write.write_pointer_gray*] $scope]
  set capture [in_scope [get_cells -hierarchical *u_elastic_buffer.u_read.u_write_pointer_sync.stage1*] $scope]
  if {![llength $launch] || [llength $launch] != [llength $capture]} {
    error "$::target_script: $label has [llength $launch] pointer registers and [llength $capture] first stages"
  }
  set bits {}
  foreach path [find_timing_paths -from $launch -to $capture -path_delay max \
      -group_path_count [expr {4 * [llength $capture]}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end_pin [get_property $path endpoint]
    set clock_pin [get_pins [get_full_name [[get_property $path startpoint] instance]]/CLK]
    set early [expr {[get_property $end_pin arrival_min] - [get_property $clock_pin arrival_min_rise]}]
    set late [expr {[get_property $end_pin arrival_max] - [get_property $clock_pin arrival_max_rise]}]
    dict set bits [get_full_name $end_pin] [list $early $late \
      [get_property $end_pin arrival_min] [get_property $end_pin arrival_max]]
  }
  if {[dict size $bits] != [llength $capture]} {
    error "$::target_script: $label has paths to [dict size $bits] of [llength $capture] first stages"
  }
  set earlies [lmap {pin times} $bits { lindex $times 0 }]
  set lates [lmap {pin times} $bits { lindex $times 1 }]
  set delay [tcl::mathfunc::max {*}$lates]
  set spread [expr {$delay - [tcl::mathfunc::min {*}$earlies]}]
  set source_spread [expr {[tcl::mathfunc::max {*}[lmap {pin times} $bits { lindex $times 3 }]]
    - [tcl::mathfunc::min {*}[lmap {pin times} $bits { lindex $times 2 }]]}]
  say [format "%s: %d bits, late delay %.3f to %.3f ns, arrivals from the clock source spread %.3f ns" \
    $label [dict size $bits] [tcl::mathfunc::min {*}$lates] $delay $source_spread]
  list $spread $delay
}
