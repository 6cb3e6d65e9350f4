# Writes the queue and clock gate RTL of both copies of a change, from the folder SOURCE into
# TARGET/reference and TARGET/changed, and the proof's settings into TARGET/settings:
# CHANGE SOURCE TARGET.
lassign $argv change source target

set files {plumbago_bank_queue.sv plumbago_clock_gate.sv}

# EDITS
# Pairs of an exact text of a file, found once, and what takes its place. The gate gets a
# parameter that inverts the clock at pin CLK of its cell, as the sign-off mutant does, and the
# queue sets it on one gate.
set inverting_gate {
  plumbago_clock_gate.sv {
    "module plumbago_clock_gate (\n"
    "module plumbago_clock_gate #(\n  parameter bit INVERTED_CLOCK = 1'b0\n) (\n"
    "    .CLK  (clk),\n"
    "    .CLK  (INVERTED_CLOCK ? !clk : clk),\n"
  }
}
set slot_6_inverted {
  plumbago_bank_queue.sv {
    "    plumbago_clock_gate u_gate (\n"
    "    plumbago_clock_gate #(.INVERTED_CLOCK(s == 6)) u_gate (\n"
  }
}
set issue_inverted {
  plumbago_bank_queue.sv {
    "  plumbago_clock_gate u_issue_gate (\n"
    "  plumbago_clock_gate #(.INVERTED_CLOCK(1'b1)) u_issue_gate (\n"
  }
}
set room_for_eight {
  plumbago_bank_queue.sv {
    "      room[k] = !filled[7 - k];\n"
    "      room[k] = 1'b1;\n"
  }
}

# CHANGES
# Each gives the queue, the miter's settings, the edits of both copies and those of the changed
# copy only. slot_inverted is the sign-off mutant (12 in the draw of the two-lane four-bank
# derivative), so its proof must find no difference. The others must differ: with scan_en free
# the gate is open in every half cycle, unheld inputs change the slot's data between the edges,
# room_for_eight lets a slot be written while it is the head that issues, and issue_inverted moves
# the issue register itself to the falling edge.
set changes [dict create \
  slot_inverted          [list {queue 2 held 1 scan 0} {} [concat $inverting_gate $slot_6_inverted]] \
  slot_inverted_scan     [list {queue 2 held 1 scan 1} {} [concat $inverting_gate $slot_6_inverted]] \
  slot_inverted_unheld   [list {queue 2 held 0 scan 0} {} [concat $inverting_gate $slot_6_inverted]] \
  slot_inverted_full     [list {queue 2 held 1 scan 0} $room_for_eight \
                           [concat $inverting_gate $slot_6_inverted]] \
  issue_inverted         [list {queue 2 held 1 scan 0} {} [concat $inverting_gate $issue_inverted]]]

if {![dict exists $changes $change]} {
  puts stderr "mutant gate clock: no change named $change"
  exit 1
}
lassign [dict get $changes $change] settings common own

proc edit {text file edits} {
  foreach {original replacement} $edits {
    set original [subst -nocommands -novariables $original]
    set replacement [subst -nocommands -novariables $replacement]
    set count 0
    set at [string first $original $text]
    set next $at
    while {$next >= 0} {
      incr count
      set next [string first $original $text [expr {$next + 1}]]
    }
    if {$count != 1} {
      puts stderr "mutant gate clock: a text of an edit is found $count times in $file"
      exit 1
    }
    set text [string replace $text $at [expr {$at + [string length $original] - 1}] $replacement]
  }
  return $text
}

# COPIES
foreach copy {reference changed} {
  file mkdir [file join $target $copy]
  foreach file $files {
    set channel [open [file join $source $file] r]
    set text [read $channel]
    close $channel

    set edits {}
    foreach group [expr {$copy eq "changed" ? [list $common $own] : [list $common]}] {
      foreach {name pairs} $group {
        if {$name eq $file} {
          lappend edits {*}$pairs
        }
      }
    }
    set text [edit $text [file join $source $file] $edits]

    set channel [open [file join $target $copy $file] w]
    puts -nonewline $channel $text
    close $channel
  }
}

set channel [open [file join $target settings] w]
puts $channel $settings
close $channel
