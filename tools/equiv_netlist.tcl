# Copies a netlist for the equivalence job without the scan outputs, which the chains drive in
# the layout and the RTL ties low.
lassign $argv source target
set removed {scan_out}

set channel [open $source r]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
foreach port $removed {
  set count [regsub -all "\\m$port\\M\\s*,\\s*" $header "" header]
  if {!$count} {
    incr count [regsub "\\s*,\\s*\\m$port\\M(\\s*\\))" $header {\1} header]
  }
  if {$count != 1} {
    error "equiv_netlist: port $port found $count times in the header of $source"
  }
}
set body [string range $text [expr {$header_end + 1}] end]
foreach port $removed {
  if {[regsub "(^|\n)(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "\\1\\2wire\\3 $port;" body] != 1} {
    error "equiv_netlist: no output declaration of $port in $source"
  }
}

set channel [open $target w]
puts -nonewline $channel "$header$body"
close $channel
