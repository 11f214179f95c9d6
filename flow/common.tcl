set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source $flow_dir/$design.cfg.tcl

set_thread_count 8

# kit corners by the names of their Liberty files
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

proc read_views {corner} {
  global kit platform macros blocks
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  foreach {block dir} $blocks {
    read_lef $dir/$block.lef
  }
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::cell_corner($corner).lib
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$::sram_corner($corner).lib
  }
  foreach {block dir} $blocks {
    read_liberty $dir/${block}_$corner.lib
  }
}

# the flow times func_osc with scan_en and test_mode free, so that shift
# paths get buffered and repaired too
proc read_flow_sdc {} {
  global design
  set ::clock_tree_built 0
  read_sdc $::env(SDC_DIR)/$design/func_osc.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $::platform/setRC.tcl
}

proc load_stage {name} {
  read_views slow
  read_db $::build/$name.odb
  read_flow_sdc
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc um {value} { ord::microns_to_dbu $value }
proc snap {value step} { expr {round(ceil($value / $step - 1e-9)) * $step} }
