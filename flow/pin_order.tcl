# PIN ORDER
# The block's two pin rows as groups of ports, in the specification's order. The released block
# places the front-end row on its south edge from west to east and the control row on its north
# edge from west to east; the square derivative turns both a quarter turn clockwise, so that the
# front-end row runs from north to south on its west edge and the control row from north to
# south on its east edge.

# The capture strip's order: adc_shot_start, then sub-ADC lanes 0 4 1 5 2 6 3 7, each lane's
# high-gain bits then its low-gain bits, most significant first; then the spectrum link.
proc front_end_pin_groups {} {
  set samples {adc_shot_start}
  foreach lane {0 4 1 5 2 6 3 7} {
    foreach channel {adc_hg_sample adc_lg_sample} {
      for {set bit [expr {12 * $lane + 11}]} {$bit >= 12 * $lane} {incr bit -1} {
        lappend samples "$channel\[$bit\]"
      }
    }
  }
  set link {}
  for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend link "spec_data\[$bit\]"
  }
  lappend link spec_valid spec_last spec_ready
  return [list $samples $link]
}

# Scan pairs at both ends, the clocks and resets in the middle, then APB.
proc scan_pairs {chains} {
  set pins {}
  foreach chain $chains {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}
proc control_pin_groups {} {
  set control {core_rst_n core_clk scan_en scan_mode apb_pclk apb_presetn}
  set apb {apb_psel apb_penable apb_pwrite apb_pready apb_pslverr}
  for {set bit 11} {$bit >= 0} {incr bit -1} {
    lappend apb "apb_paddr\[$bit\]"
  }
  for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend apb "apb_pwdata\[$bit\]" "apb_prdata\[$bit\]"
  }
  return [list [scan_pairs {0 1 2 3}] $control $apb [scan_pairs {8 4 5 6 7}]]
}
