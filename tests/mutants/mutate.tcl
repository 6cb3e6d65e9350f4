# Writes a copy of the RTL with one sign-off mutant put back in as text: CHANGE SOURCE TARGET.
lassign $argv change source target

# CHANGES
# Each is the exact text of the RTL and what takes its place. At two lanes, offered_as is
# sign-off mutant 30 (queue 4) and slot_write is mutant 104 (queue 7). At four lanes,
# slot_running is mutant 111 (queue 6), where the running slot_write is zero inside the tail
# test. It is zero there anyway, because the tail is one-hot and so only one k matches a slot.
# The controls change what is seen: room lets a full queue take a second update, increment
# issues zero, which shows only through the bank's gated pipeline at the memory's write data,
# and at four lanes slot_write writes a slot that nothing took.
set changes {
  offered_as {
    "      position_taken\[k\] = room\[k\] && offered_total\[k\];\n    end\n"
    "      position_taken\[k\] = room\[k\] && offered_total\[k\];\n    end\n    offered_as\[1\]\[1\] = 1'b1;\n"
  }
  slot_write {
    "          slot_write\[s\] = slot_write\[s\] || position_taken\[k\];"
    "          slot_write\[s\] = (s == 1 && k == 1) ? 1'b1 : (slot_write\[s\] || position_taken\[k\]);"
  }
  slot_running {
    "          slot_write\[s\] = slot_write\[s\] || position_taken\[k\];"
    "          slot_write\[s\] = 1'b0 || position_taken\[k\];"
  }
  room {
    "      room\[k\] = !filled\[7 - k\];"
    "      room\[k\] = 1'b1;"
  }
  increment {
    "    issue_increment <= entry_increment\[head\];"
    "    issue_increment <= '0;"
  }
}

if {![dict exists $changes $change]} {
  puts stderr "mutate: no change named $change"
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
  puts stderr "mutate: the text of $change is found $count times in $source"
  exit 1
}
set text [string replace $text $at [expr {$at + [string length $original] - 1}] $replacement]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
