# List the nets that an extracted network shows in pieces (r21 trials)
# Runs the reroute stage's own split_nets procedure, read from that stage's
# script, on the SPEF named by SPEF.
set channel [open flow/ofe_top/reroute.tcl]
set text [read $channel]
close $channel
set start [string first "proc split_nets \{spef\}" $text]
set end [string first "\n\}\n" $text $start]
if {$start < 0 || $end < 0} {
  error "split_nets: the reroute stage has no split_nets procedure"
}
eval [string range $text $start [expr {$end + 2}]]
set split [split_nets $::env(SPEF)]
puts "split: [llength $split] nets in pieces: [lrange $split 0 20]"
