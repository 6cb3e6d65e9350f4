set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
set stdcell_dir $::env(VIEW_STDCELL_LIB_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master $::env(VIEW_SRAM)

# LIBERTY OF THIS CORNER
# The SRAM has no view at -40 C; its -55 C view stands in at the fast corner.
set sram_corner [string map {m40C m55C} $corner]
read_liberty $stdcell_dir/sg13g2_stdcell_$corner.lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib

# DESIGN AND CONSTRAINTS
# The hand-off constraints of the functional mode, without input drivers: the chip's own
# drivers take their place, and a driver here would be counted into every arc of the model.
read_db $::env(VIEW_DB)
set plumbago_corner $corner
set views_without_drivers 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# VIEWS
# Each corner runs in a session of its own, since with several corners loaded every model
# gets the slow clock-to-output.
write_timing_model -library_name plumbago_$corner -cell_name plumbago $out_dir/plumbago_$corner.lib
puts "handoff: timing model at $corner"

if {$corner ne "slow_1p08V_125C"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $out_dir/plumbago.lef
puts "handoff: abstract LEF"

# PIN TABLE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set table [open $out_dir/plumbago_pins.tsv w]
puts $table "pin\tdirection\tside\tlayer\tx_um\ty_um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
      } else {
        set side east
      }
      puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        $side [[$box getTechLayer] getName] $x $y]
    }
  }
}
close $table
puts "handoff: pin table"

# SUPPLY STRAPS
# The die and the TopMetal1 shapes of the supply nets, which the abstract's supply pins
# must equal.
set table [open $::env(VIEW_STRAPS) w]
puts $table [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        puts $table [join [list strap [$net getName] TopMetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }
}
close $table
puts "handoff: supply straps"
