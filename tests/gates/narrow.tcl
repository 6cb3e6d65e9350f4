# Writes a copy of a gated unit with one clock gate enable narrowed, moved or opened: CHANGE SOURCE
# TARGET.
lassign $argv change source target

# CHANGES
# Each is the exact text of the gated RTL and what takes its place. Every one but counter_open
# drops loads that the ungated unit makes, so its proof must find a difference. counter_open is
# the sign-off mutant that holds counter 9's gate open, which only clocks the counter with its
# own value, so its proof must find none.
set changes {
  slot_head {
    "      .enable      (slot_write\[s\]),"
    "      .enable      (slot_write\[s\] && !head\[0\]),"
  }
  issue_head {
    "    .enable      (issue),"
    "    .enable      (issue && !head\[0\]),"
  }
  compare_bin {
    "      .enable      (lane_valid\[i\]),"
    "      .enable      (lane_valid\[i\] && !lane_bin\[i\]\[0\]),"
  }
  merged_bin {
    "      .enable      (compare_first\[i\]),"
    "      .enable      (compare_first\[i\] && compare_bin\[i\]\[0\]),"
  }
  output_pop {
    "    .enable      (out_free && (pop || data_read)"
    "    .enable      (out_free && (pop)"
  }
  counter_clear {
    "      .enable      (clear_counters || event_count\[i\] != 3'd0"
    "      .enable      (event_count\[i\] != 3'd0"
  }
  counter_open {
    "      .enable      (clear_counters || event_count\[i\] != 3'd0"
    "      .enable      (i == 9 || clear_counters || event_count\[i\] != 3'd0"
  }
  config_address {
    "    .enable      (write_access && address == SHOT_COUNT"
    "    .enable      (write_access && address == WINDOW_START"
  }
}

if {![dict exists $changes $change]} {
  puts stderr "narrow: no change named $change"
  exit 1
}
lassign [dict get $changes $change] original replacement
set original [subst -nocommands -novariables $original]
set replacement [subst -nocommands -novariables $replacement]

set channel [open $source r]
set text [read $channel]
close $channel

set count 0
set at [string first $original $text]
set next $at
while {$next >= 0} {
  incr count
  set next [string first $original $text [expr {$next + 1}]]
}
if {$count != 1} {
  puts stderr "narrow: the text of $change is found $count times in $source"
  exit 1
}
set text [string replace $text $at [expr {$at + [string length $original] - 1}] $replacement]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
