# Output ports removed from a netlist copy

lassign $argv source target top
set ports [lrange $argv 3 end]

# Read the netlist
set channel [open $source r]
set text [read $channel]
close $channel

# Find the top module's header and body
if {![regexp -indices "(?:^|\n)module\\s+\\\\?$top\\s*\\(" $text header]} {
  error "remove_ports: no module $top in $source"
}
set header_end [string first ";" $text [lindex $header 1]]
set body_end [string first "\nendmodule" $text $header_end]
if {$body_end < 0} {
  error "remove_ports: module $top in $source has no end"
}
set head [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] $body_end]
set tail [string range $text [expr {$body_end + 1}] end]

# Turn each port into an inner wire of the same width
foreach port $ports {
  set before [string length $head]
  regsub "(\[(,\])\\s*$port\\s*," $head {\1} head
  if {[string length $head] == $before} {
    regsub ",\\s*$port\\s*\\)" $head ")" head
  }
  if {[string length $head] == $before} {
    error "remove_ports: $port is not in the port list of $top"
  }
  set count [regsub -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $body "\\1wire\\2$port;" body]
  if {$count != 1} {
    error "remove_ports: $port has $count output declarations in $top"
  }
  puts "remove_ports: $port of $top is now a wire"
}

# Write the copy
set channel [open $target w]
puts -nonewline $channel "$head$body$tail"
close $channel
puts "remove_ports: wrote $target"
