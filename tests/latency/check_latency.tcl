# Pin-to-bank latency judgement

set limit 18
set least_drift 1.0
lassign $argv log option
if {$log eq "" || ![file readable $log]} {
  puts "latency: no log to check ($log)"
  exit 1
}
set handle [open $log]
set lines [split [read $handle] "\n"]
close $handle

set failures 0
set printed 0
set measured {}
set drifts {}
set passed 0
foreach line $lines {
  if {$line eq "BENCH PASS"} { set passed 1 }

  # Figures that the bench prints from the buffer depth
  if {[regexp {^bench: lane (\d+) (.+): STATE .*pin-to-bank latency (\d+) or (\d+) cycles$} $line -> lane when low high]} {
    incr printed
    set verdict ok
    if {$low > $limit || $high > $limit} {
      set verdict "over $limit"
      incr failures
    }
    puts "latency: bench prints lane $lane $when: $low or $high cycles, $verdict"
    dict set bench_figure $lane,$when "$low or $high"
  }

  # Figures that the monitor measures from the pins to the SRAM write
  if {[regexp {^latency: lane (\d+) (before drift|during drift|after drift): (\d+) hits with an empty queue, ([0-9.]+) to ([0-9.]+) cycles} $line -> lane phase hits low high]} {
    dict set measured $lane,$phase $high
    set verdict ok
    if {$high > $limit} {
      set verdict "over $limit"
      incr failures
    }
    puts "latency: measured lane $lane $phase: $hits hits, $low to $high cycles, $verdict"
  }

  # Drift of each rx clock against clk_core, from the monitor
  if {[regexp {^latency: lane (\d+): rx_clk .* so it moved (-?[0-9.]+) periods$} $line -> lane moved]} {
    dict set drifts $lane $moved
    set verdict ok
    if {abs($moved) < $least_drift} {
      set verdict "less than $least_drift"
      incr failures
    }
    puts "latency: lane $lane drifted $moved periods against clk_core, $verdict"
  }
}

if {!$passed} {
  puts "latency: the bench run did not pass"
  incr failures
}
if {$printed == 0} {
  puts "latency: the bench printed no pin-to-bank latency"
  incr failures
}
# Require the monitor's figures for every lane at both ends of the drift, when it ran
if {$option eq "--monitor"} {
  foreach lane {0 1 2 3} {
    foreach phase {"before drift" "after drift"} {
      if {![dict exists $measured $lane,$phase]} {
        puts "latency: no measured figure for lane $lane $phase"
        incr failures
      }
    }
    if {![dict exists $drifts $lane]} {
      puts "latency: no drift figure for lane $lane"
      incr failures
    }
  }
}

if {$failures} {
  puts "latency: FAIL, $failures problems"
  exit 1
}
puts "latency: PASS, every figure at most $limit cycles"
