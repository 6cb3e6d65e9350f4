# Writes the RTL file that a change names, from the folder SOURCE into TARGET, with one register's
# reset changed: CHANGE SOURCE TARGET.
lassign $argv change source target

# CHANGES
# Each names the RTL file that it changes, then pairs of an exact text of that file, found once,
# and what takes its place. A register that is never reset moves to a block of its own without
# reset, so that it loads its next value on every edge, in reset too, as the sign-off mutant that
# loses a reset does. cycle_end_unreset is that mutant (107 in the control draw of the two-lane
# bases, 109 at four lanes), so its proof must find no difference. The other two must differ:
# acq_end_unreset loses the reset of the register that reads cycle_end, and cycle_end_set resets
# cycle_end to 1.
set changes {
  cycle_end_unreset {
    plumbago_acquire.sv
    "      cycle_end <= 1'b0;\n"
    ""
    "      cycle_end <= finish;\n    end\n  end\n"
    "    end\n  end\n\n  always_ff @(posedge clk) begin\n    cycle_end <= finish;\n  end\n"
  }
  acq_end_unreset {
    plumbago_binning.sv
    "      acq_end <= 1'b0;\n"
    ""
    "      acq_end <= cycle_end;\n"
    ""
    "\nendmodule"
    "\n  always_ff @(posedge clk) begin\n    acq_end <= cycle_end;\n  end\n\nendmodule"
  }
  cycle_end_set {
    plumbago_acquire.sv
    "      cycle_end <= 1'b0;\n"
    "      cycle_end <= 1'b1;\n"
  }
}

if {![dict exists $changes $change]} {
  puts stderr "mutant reset: no change named $change"
  exit 1
}
set edits [lassign [dict get $changes $change] file]
set source [file join $source $file]
set target [file join $target $file]

set channel [open $source r]
set text [read $channel]
close $channel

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
    puts stderr "mutant reset: a text of $change is found $count times in $source"
    exit 1
  }
  set text [string replace $text $at [expr {$at + [string length $original] - 1}] $replacement]
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
