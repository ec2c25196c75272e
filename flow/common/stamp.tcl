# Stage stamp by content

# Hash every input by name and content, and rewrite the stamp only when that changes, so that
# make redoes a stage for an edit and never for a touched date.
set stamp [lindex $argv 0]
set inputs [lsort -unique [lrange $argv 1 end]]
foreach path $inputs {
  if {![file isfile $path]} {
    puts stderr "stamp: input $path is missing"
    exit 1
  }
}
set digest [lindex [exec sha256sum {*}$inputs | sha256sum] 0]

set old ""
if {[file exists $stamp]} {
  set channel [open $stamp r]
  set old [string trim [read $channel]]
  close $channel
}
if {$old eq $digest} {
  puts "stamp: [file rootname [file tail $stamp]] is up to date"
} else {
  file mkdir [file dirname $stamp]
  set channel [open $stamp w]
  puts $channel $digest
  close $channel
  puts "stamp: [file rootname [file tail $stamp]] inputs changed"
}
