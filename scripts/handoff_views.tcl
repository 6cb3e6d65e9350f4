# Writes the hand-off views of one corner from the final database: the Liberty timing model,
# and at the slow corner also the abstract LEF and the pin table. Each corner runs in a session
# of its own, since with several corners loaded every model gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# LIBERTY OF THIS CORNER
# The SRAM has no view at -40 C; its -55 C view stands in at the fast corner.
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib

# DESIGN AND CONSTRAINTS
# Without input drivers: the chip's own drivers take their place, and a driver here would be
# counted into every arc of the model.
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc constraints/plumbago_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# VIEWS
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
