# RTL list of a design file

package require json

set channel [open [lindex $argv 0] r]
set design [json::json2dict [read $channel]]
close $channel
puts [join [dict get $design files] " "]
