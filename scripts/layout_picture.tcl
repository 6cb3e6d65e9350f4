set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]
read_lef $sram_dir/lef/$sram_master.lef
read_def $::env(PICTURE_DEF)

set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "cells"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

# VIEWS
# cells: macros, cells and pins without wires; grid: the supply grid alone; routed: every wire;
# summary: every wire without instance names, for a small picture; density: the placement
# density map; congestion: the global router's congestion map, routed here with the layout
# flow's layers and adjustments
set options {}
foreach control {Instances/StdCells/* Instances/Macro Misc/Instances/Pins} {
  lappend options [list $control true]
}
switch $view {
  cells {
    foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
      lappend options [list $control false]
    }
  }
  grid {
    foreach control {Instances/StdCells/* Nets/Signal Nets/Clock} {
      lappend options [list $control false]
    }
  }
  routed {
    foreach control {Nets/Power Nets/Ground} {
      lappend options [list $control false]
    }
  }
  summary {
    foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
      lappend options [list $control false]
    }
  }
  density {
    lappend options [list "Heat Maps/Placement Density" true]
  }
  congestion {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -allow_congestion
    foreach control {Instances/StdCells/* Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
      lappend options [list $control false]
    }
    lappend options [list "Heat Maps/Routing Congestion" true]
  }
  default {
    error "picture: unknown view $view"
  }
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width $width {*}$arguments $::env(PICTURE_PNG)
