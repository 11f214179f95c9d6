set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source $flow_dir/$design.cfg.tcl

set_thread_count 8
set flow_modes func_osc

# kit corners by the names of their Liberty files
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# Liberty of each corner, kept by corner for the timing scenes
proc read_views {corners} {
  global kit platform macros blocks
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  foreach {block dir} $blocks {
    read_lef $dir/$block.lef
  }
  foreach corner $corners {
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::cell_corner($corner).lib]
    foreach macro $macros {
      lappend files $kit/sg13g2_sram/lib/${macro}_$::sram_corner($corner).lib
    }
    foreach {block dir} $blocks {
      lappend files $dir/${block}_$corner.lib
    }
    foreach file $files { read_liberty $file }
    set ::corner_libs($corner) $files
  }
}

# Before the tree the flow times func_osc alone, with scan_en and test_mode
# free so that shift paths get buffered too. From the tree on, scan_shift is
# a mode of its own and every SDC is read as written: a free test_mode would
# lead the test ports' input delays through the test clock muxes into the
# trees. Behind the tree the SDC is read again, which moves the port budgets
# to the mean clock arrival.
proc read_mode_sdc {mode tree_built} {
  global design
  set ::clock_tree_built $tree_built
  if {[llength [scene_names]] > 1} {
    read_sdc -mode $mode $::env(SDC_DIR)/$design/$mode.sdc
    set_mode $mode
  } else {
    read_sdc $::env(SDC_DIR)/$design/$mode.sdc
  }
  if {$mode eq "func_osc" && "scan_shift" ni $::flow_modes} { unset_case_analysis [get_ports {scan_en test_mode}] }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    set_macro_hold_uncertainty
    if {$mode eq "scan_shift"} {
      set_shift_sync_hold_uncertainty
      set_shift_pin_window
      set_scan_port_hold_uncertainty
    }
  }
}

# The plan closes a partition against 0.35 ns of skew either way between its
# core_clk and tdc_clk pins in shift, which both carry scan_clk, but its
# constraints bring both pins in together. The flow puts the window on the
# tdc_clk pin as a source latency from -w to +w, which the timer takes back
# on paths that stay behind that pin, so that hold repair covers the paths
# between the two trees.
proc set_shift_pin_window {} {
  if {![info exists ::shift_pin_window]} return
  set pin [get_ports -quiet tdc_clk]
  if {![llength $pin]} { error "set_shift_pin_window: no tdc_clk pin" }
  set_clock_latency -source -early -clock scan_clk [expr {-$::shift_pin_window}] $pin
  set_clock_latency -source -late -clock scan_clk $::shift_pin_window $pin
}

# In shift the top brings scan_clk to the partition's core_clk and tdc_clk
# pins through two trees, up to 0.3 ns apart either way (flat timing), and the
# pointer synchronizers between the two domains lose that much hold. Their
# first stages get a hold uncertainty of their own in the flow.
proc set_shift_sync_hold_uncertainty {} {
  if {![info exists ::shift_sync_hold_uncertainty]} return
  set pins {}
  foreach cell [all_registers -cells] {
    if {[string match "*_sync*stage?0?*" [get_full_name $cell]]} {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    }
  }
  if {[llength $pins]} { set_clock_uncertainty -hold $::shift_sync_hold_uncertainty $pins }
}

# The scan inputs' budgets count from the mean scan_clk arrival, which the
# top's own timer takes over its registers alone. Flat timing also counts
# the partitions' registers, whose earlier arrival put that mean 0.26 ns
# ahead of a top chain's first register and cost it 5 ps of hold. The top's
# chain starts get a hold uncertainty of their own in the flow.
proc set_scan_port_hold_uncertainty {} {
  if {![info exists ::scan_port_hold_uncertainty]} return
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          foreach term [$inst getITerms] {
            if {[$term getIoType] eq "OUTPUT"} { lappend nets [$term getNet] }
          }
        } elseif {[string match sg13g2_sdf* $master]} {
          set name [string map {[ \\[ ] \\]} [$inst getName]]
          lappend pins {*}[get_pins -quiet -of_objects [get_cells -quiet $name] -filter "is_register_clock"]
        }
      }
    }
  }
  if {![llength $pins]} { error "set_scan_port_hold_uncertainty: no register behind the scan inputs" }
  set_clock_uncertainty -hold $::scan_port_hold_uncertainty $pins
}

# Routing takes hold slack off the SRAMs' inputs, and the sign-off read
# 0.026 ns at one with the flow's margin. Their clock pins get a hold
# uncertainty of their own in the flow, above the SDC's, which keeps about
# 0.1 ns there behind routing.
proc set_macro_hold_uncertainty {} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory"] -filter "is_register_clock"]
  if {[llength $pins]} { set_clock_uncertainty -hold $::macro_hold_uncertainty $pins }
}

proc read_flow_sdc {{tree_built 0}} {
  foreach mode $::flow_modes { read_mode_sdc $mode $tree_built }
}

proc scene_names {} { lmap scene [sta::scenes] { $scene name } }

# corner and scene pairs of a mode, for reports
proc mode_scenes {mode corners} {
  if {[llength [scene_names]] == 1} { return [list [lindex $corners 0] [lindex [scene_names] 0]] }
  concat {*}[lmap corner $corners { list $corner ${mode}_$corner }]
}

# a scene for each mode and corner, MODE_CORNER, where there are several
proc define_scenes {modes corners} {
  if {[llength $modes] * [llength $corners] == 1} return
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
    }
  }
}

# a stage is timed in the modes and corners that the flow repairs
proc load_stage {name {corners slow} {modes func_osc} {tree_built 0}} {
  set ::flow_modes $modes
  read_views $corners
  read_db $::build/$name.odb
  read_wire_values
  define_scenes $modes $corners
  read_flow_sdc $tree_built
}

# Steps that a router may do its own way. These are the plain OpenROAD
# forms; the file in LAYOUT_HOOKS, if any, replaces them.
proc read_extraction_rules {} {}
proc build_clock_trees {cluster_size max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size
}
proc extract_wires {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}
proc repair_extracted {hold_margin drc_report} {
  puts "no repair on extracted wires in this router"
}
proc check_routes {drc_report} {
  drt::check_drc -output_file $drc_report
}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

proc read_wire_values {} {
  source $::platform/setRC.tcl
  read_extraction_rules
}

# wires by what the stage has: cells, global routes or drawn metal
proc stage_parasitics {stage} {
  switch -glob $stage {
    4_* - 5_cts { estimate_parasitics -placement }
    5_grt { estimate_parasitics -global_routing }
    default { extract_wires }
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# The platform's tracks miss the cells' grid (sites 0.48 wide, rows of nine
# 0.42 tracks), which slows the router down: lay the signal layers on it.
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc um {value} { ord::microns_to_dbu $value }
proc snap {value step} { expr {round(ceil($value / $step - 1e-9)) * $step} }

# names of the ports that match any of the patterns
proc ports_like {block patterns} {
  set names {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    foreach pattern $patterns { if {[string match $pattern $name]} { lappend names $name; break } }
  }
  return $names
}

# the level's global-routing layer adjustments, which placement may read too
proc adjust_routing_layers {} {
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
