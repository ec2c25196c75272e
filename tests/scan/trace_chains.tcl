# Scan chain tracer

# Cells that a chain passes through: the input pin, then each output and whether it inverts
set cell_path {
  {^sg13g2_sdf} {SCD {Q 0 Q_N 1}}
  {^sg13g2_(buf|dlygate)} {A {X 0}}
  {^sg13g2_inv_} {A {Y 1}}
}

# Read one netlist into modules of ports, bus widths, instances and assignments
proc read_netlist {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all -line {//.*$} $text { } text

  set token_pattern {\\\S+(?:\s*\[[0-9:]+\])?|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9:]+\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[[0-9:]+\]|[.(){},;=]}
  set tokens [regexp -all -inline $token_pattern $text]
  set count [llength $tokens]
  set modules {}
  set position 0
  while {$position < $count} {
    set word [lindex $tokens $position]
    switch -- $word {
      module {
        set module [lindex $tokens [incr position]]
        set widths {}
        set outputs {}
        set inputs {}
        set instances {}
        set assigns {}
        while {[lindex $tokens $position] ne ";"} { incr position }
        incr position
      }
      input - output - inout - wire {
        set range ""
        incr position
        if {[string index [lindex $tokens $position] 0] eq "\["} {
          set range [lindex $tokens $position]
          incr position
        }
        while {[set name [lindex $tokens $position]] ne ";"} {
          if {$name ne ","} {
            set name [string trimright $name]
            if {$range ne ""} { dict set widths $name $range }
            if {$word eq "output"} { lappend outputs $name }
            if {$word eq "input"} { lappend inputs $name }
          }
          incr position
        }
        incr position
      }
      assign {
        set left [lindex $tokens [incr position]]
        incr position 2
        set right {}
        while {[set item [lindex $tokens $position]] ne ";"} {
          lappend right $item
          incr position
        }
        lappend assigns [list $left $right]
        incr position
      }
      endmodule {
        dict set modules $module [dict create widths $widths outputs $outputs inputs $inputs \
          instances $instances assigns $assigns]
        incr position
      }
      default {
        set master $word
        set name [string trimright [lindex $tokens [incr position]]]
        incr position 2
        set pins {}
        while {[lindex $tokens $position] ne ")"} {
          if {[lindex $tokens $position] eq ","} { incr position; continue }
          if {[lindex $tokens $position] ne "."} {
            error "trace_chains: unparsed text near '[lrange $tokens $position $position+4]' in $name"
          }
          set pin [lindex $tokens [incr position]]
          incr position 2
          set items {}
          set depth 1
          while {$depth > 0} {
            set item [lindex $tokens $position]
            if {$item eq "("} { incr depth }
            if {$item eq ")"} { incr depth -1 }
            if {$depth > 0 && $item ni {"{" "}" ","}} { lappend items $item }
            incr position
          }
          dict set pins $pin $items
        }
        incr position
        if {[lindex $tokens $position] ne ";"} {
          error "trace_chains: unparsed text after instance $name"
        }
        incr position
        lappend instances [list $master $name $pins]
      }
    }
  }
  return $modules
}

# Expand a connection item into bit names, most significant first
proc bits_of {item widths} {
  set item [string trim $item]
  if {[regexp {^(\d*)'[bB]([01xXzZ_]+)$} $item -> size value]} {
    set value [string map {_ ""} $value]
    return [lmap bit [split $value ""] { string cat "const" $bit }]
  }
  if {[regexp {^(.*?)\s*\[(\d+):(\d+)\]$} $item -> base high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set index $high} {$index != $low + $step} {incr index $step} { lappend bits "$base\[$index\]" }
    return $bits
  }
  if {[regexp {^(.*?)\s*\[(\d+)\]$} $item -> base index]} {
    if {[dict exists $widths $base]} { return [list "$base\[$index\]"] }
    return [list $item]
  }
  if {[dict exists $widths $item]} {
    return [bits_of "$item[dict get $widths $item]" {}]
  }
  return [list $item]
}

# Bits of a port, least significant first
proc port_bits {module_data port} {
  lreverse [bits_of $port [dict get $module_data widths]]
}

# Index the loads that a chain can pass through
proc index_module {module_data partitions} {
  global cell_path
  set widths [dict get $module_data widths]
  set loads {}
  foreach instance [dict get $module_data instances] {
    lassign $instance master name pins
    if {[dict exists $partitions $master]} {
      set inputs [lreverse [concat {*}[lmap item [dict get $pins scan_in] { bits_of $item $widths }]]]
      set outputs [lreverse [concat {*}[lmap item [dict get $pins scan_out] { bits_of $item $widths }]]]
      foreach chain [dict get $partitions $master] {
        lassign $chain index length invert
        dict lappend loads [lindex $inputs $index] \
          [list partition $name $master $index [lindex $outputs $index] $length $invert]
      }
      continue
    }
    foreach {pattern path} $cell_path {
      if {![regexp $pattern $master]} continue
      lassign $path input outputs
      if {![dict exists $pins $input]} break
      set net [lindex [bits_of [lindex [dict get $pins $input] 0] $widths] 0]
      set driven {}
      foreach {pin invert} $outputs {
        if {[dict exists $pins $pin] && [llength [dict get $pins $pin]]} {
          lappend driven [lindex [bits_of [lindex [dict get $pins $pin] 0] $widths] 0] $invert
        }
      }
      set kind [expr {[string match *sdf* $master] ? "flop" : "buffer"}]
      dict lappend loads $net [list $kind $name $master $driven]
      break
    }
  }
  foreach assign [dict get $module_data assigns] {
    lassign $assign left right
    set targets [bits_of $left $widths]
    set sources [concat {*}[lmap item $right { bits_of $item $widths }]]
    foreach target $targets source $sources {
      dict lappend loads $source [list buffer "assign $target" assign [list $target 0]]
    }
  }
  return $loads
}

# Find where a chain goes from one net: the next flop, partition or scan output
proc next_stops {starts loads scan_outputs} {
  set stops {}
  set frontier $starts
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry current parity
      if {[dict exists $seen $current]} continue
      dict set seen $current 1
      if {[dict exists $scan_outputs $current]} {
        lappend stops [list port [dict get $scan_outputs $current] $parity]
      }
      if {![dict exists $loads $current]} continue
      foreach load [dict get $loads $current] {
        switch -- [lindex $load 0] {
          flop { lappend stops [list flop $load $parity] }
          partition { lappend stops [list partition $load $parity] }
          buffer {
            foreach {target invert} [lindex $load 3] {
              lappend next [list $target [expr {$parity ^ $invert}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $stops
}

# Follow every chain of one module from scan_in to scan_out
proc trace_module {name module_data partitions} {
  set loads [index_module $module_data $partitions]
  set inputs [port_bits $module_data scan_in]
  set scan_outputs {}
  set index 0
  foreach bit [port_bits $module_data scan_out] {
    dict set scan_outputs $bit $index
    incr index
  }

  set chains {}
  set failures 0
  set index 0
  foreach start $inputs {
    set length 0
    set parity 0
    set starts [list [list $start 0]]
    set crossed {}
    set visited {}
    set status ""
    while {$status eq ""} {
      set stops [next_stops $starts $loads $scan_outputs]
      set from [lindex $starts 0 0]
      if {[llength $stops] != 1} {
        set status [expr {[llength $stops] ? "branches after $from" : "broken after $from"}]
        break
      }
      lassign [lindex $stops 0] kind stop step_parity
      set parity [expr {$parity ^ $step_parity}]
      switch -- $kind {
        port {
          set status [expr {$stop == $index ? "ok" : "ends at scan_out\[$stop\]"}]
          if {$status eq "ok" && $length == 0} { set status "holds no flop" }
        }
        flop {
          lassign $stop - flop master driven
          if {[dict exists $visited $flop]} { set status "loops at $flop"; break }
          dict set visited $flop 1
          incr length
          set starts {}
          foreach {net invert} $driven { lappend starts [list $net $invert] }
        }
        partition {
          lassign $stop - instance master chain net inner_length invert
          incr length $inner_length
          set parity [expr {$parity ^ $invert}]
          set starts [list [list $net 0]]
          lappend crossed "$instance chain $chain"
        }
      }
    }
    if {$status ne "ok"} { incr failures }
    puts [format "trace_chains: %s chain %2d: %4d flops%s%s %s" $name $index $length \
      [expr {$parity ? ", inverting" : ""}] \
      [expr {[llength $crossed] ? " through [join $crossed {, }]" : ""}] $status]
    lappend chains [list $index $length $parity $status]
    incr index
  }
  return [list $chains $failures]
}

lassign $argv plusargs_file netlist
set partition_netlists [lrange $argv 2 end]
if {$netlist eq ""} {
  puts "trace_chains: usage: trace_chains.tcl PLUSARGS_FILE NETLIST \[PARTITION_NETLIST ...\]"
  exit 2
}

# Trace each partition, then the level, which is the last module of its netlist. A
# partition's chain counts as one step at each of its instances.
set partitions {}
set failures 0
foreach path $partition_netlists {
  puts "trace_chains: reading $path"
  set modules [read_netlist $path]
  set name [lindex [dict keys $modules] end]
  lassign [trace_module $name [dict get $modules $name] {}] chains count
  incr failures $count
  dict set partitions $name [lmap chain $chains { lrange $chain 0 2 }]
}
puts "trace_chains: reading $netlist"
set modules [read_netlist $netlist]
set name [lindex [dict keys $modules] end]
lassign [trace_module $name [dict get $modules $name] $partitions] chains count
incr failures $count

# Write the lengths for the testbench
set handle [open $plusargs_file w]
puts $handle "+chains=[llength $chains]"
foreach chain $chains {
  lassign $chain index length invert
  puts $handle "+length_$index=$length"
  puts $handle "+invert_$index=$invert"
}
close $handle

if {$failures} {
  puts "trace_chains: $failures chains could not be traced"
  exit 1
}
puts "trace_chains: [llength $chains] chains of $name traced, lengths in $plusargs_file"
