# Stand-alone hand-off constraints

set level $::env(REFERENCE_LEVEL)
set mode $::env(REFERENCE_MODE)
set corner $::env(REFERENCE_CORNER)
set source_sdc $::env(REFERENCE_SDC)
set target_sdc $::env(REFERENCE_OUT)
file mkdir [file dirname $target_sdc]
puts "reference: $level, $mode mode, $corner corner, from $source_sdc"

# Pick the corner's cells and memories
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
switch $corner {
  slow { set cell_lib sg13g2_stdcell_slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
  typ  { set cell_lib sg13g2_stdcell_typ_1p20V_25C; set sram_suffix typ_1p20V_25C }
  fast { set cell_lib sg13g2_stdcell_fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
  default { error "reference: unknown corner $corner" }
}

# Read the routed layout as sign-off times it, the partitions by their functional views
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $views/lef/$master.lef
}
read_liberty $views/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $views/lib/${master}_$sram_suffix.lib
}
if {$level eq "bxa_top"} {
  read_lef $::env(REFERENCE_LANE_LEF)
  read_liberty $::env(REFERENCE_LANE_LIB)
}
read_def $::env(REFERENCE_DEF)
read_spef $::env(REFERENCE_SPEF)

# Record what each budget call returns, at the point of the call
set calls {}
proc record_call {command code result operation} {
  global calls
  set clock [lindex $command 1]
  set words {}
  set figures {}
  foreach {option value} $result {
    if {$option eq "-reference_pin"} {
      set rise_late [get_property $value arrival_max_rise]
      set rise_early [get_property $value arrival_min_rise]
      set figures [list [expr {($rise_late + $rise_early) / 2}] [mean_clock_arrival $clock]]
      set value [get_full_name $value]
    }
    lappend words $option $value
  }
  if {[dict exists $calls $clock] && [lindex [dict get $calls $clock] 0] ne $words} {
    error "reference: at_mean_arrival $clock gave [lindex [dict get $calls $clock] 0] and later $words"
  }
  dict set calls $clock [list $words $figures]
}
proc watch_helper {args} {
  if {[info commands ::at_mean_arrival] ne "" && [trace info execution ::at_mean_arrival] eq ""} {
    trace add execution ::at_mean_arrival leave record_call
  }
}
trace add execution source leave watch_helper

# Read the project's constraints after the tree, as sign-off does
set ::clock_tree_built 1
uplevel #0 [list source $source_sdc]
if {![dict size $calls]} {
  error "reference: $source_sdc asked for no mean clock arrival"
}

# Resolve each call to its clock and reference pin
set channel [open $source_sdc r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set helper_lines 0
set output {}
foreach line $lines {
  set trimmed [string trim $line]
  if {[regexp {^source\s+\S*/sdc\.tcl$} $trimmed]} {
    incr helper_lines
    lappend output "# Each clock counts from the register clock pin nearest its mean arrival in the routed"
    lappend output "# layout at the $corner corner. The figures are the pin's own arrival and the mean."
    lappend output "set_propagated_clock \[all_clocks\]"
    dict for {clock call} $calls {
      lassign $call words figures
      if {[dict exists $words -reference_pin]} {
        set pin [dict get $words -reference_pin]
        set note [format "%s at %.3f ns, mean %.3f ns" $clock {*}$figures]
        lappend output "# $note"
        lappend output "set reference($clock) \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        puts "reference: $note, from $pin"
      } else {
        lappend output "# $clock reaches no register of this level, so it counts from its pin"
        lappend output "set reference($clock) \[list -clock $clock\]"
        puts "reference: $clock from its pin"
      }
    }
    continue
  }
  if {[regexp {^source\s+constraints/(\S+\.crossings\.sdc)$} $trimmed -> crossings]} {
    lappend output "source \[file join \[file dirname \[info script\]\] $crossings\]"
    continue
  }
  if {[string match "source *" $trimmed]} {
    error "reference: $source_sdc sources a file that the hand-off does not carry: $trimmed"
  }
  lappend output [regsub -all {\[at_mean_arrival\s+([^\]\s]+)\]} $line {$reference(\1)}]
}
if {$helper_lines != 1} {
  error "reference: $source_sdc sources the clock arrival helper $helper_lines times, expected once"
}

# Name the corner in the title
if {[string match "# *" [lindex $output 0]]} {
  lset output 0 "[lindex $output 0], $corner corner"
}

# Fail on any word of the helper that is left
set text [join $output \n]
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff sdc.tcl} {
  if {[string first $word $text] >= 0} {
    error "reference: the hand-off constraints still hold '$word'"
  }
}
set channel [open $target_sdc w]
puts $channel $text
close $channel
puts "reference: wrote $target_sdc with [dict size $calls] clock references"
