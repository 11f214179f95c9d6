source [file join [file dirname [info script]] ../flow/common.tcl]
set_thread_count $::env(THREADS)

set mode $::env(MODE)
set corner $::env(CORNER)
set levels [list $design $::env(TOP_DIR) {*}$blocks]

# Liberty of the corner, with the macros of both levels
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
}

# Both levels are linked from Liberty alone, with no LEF, so that each copy
# of a partition stays an instance that read_spef -path can name.
foreach {level dir} $levels {
  read_verilog $dir/final.v
}
link_design $design

# A sign-off run's parasitics of the corner are taken where they are newer
# than the level's layout, and this check's own extraction otherwise.
proc level_spef {level dir} {
  foreach file [lsort [glob -nocomplain $::env(SIGNOFF_DIR)/$level/parasitics/$::corner*.spef]] {
    if {[file mtime $file] > [file mtime $dir/final.def]} { return $file }
  }
  return $::env(SPEF_DIR)/$level.spef
}

set copies {}
read_spef [level_spef $design $::env(TOP_DIR)]
lappend parasitics "$design: [level_spef $design $::env(TOP_DIR)]"
foreach {block dir} $blocks {
  set instances [lmap cell [get_cells -filter "ref_name == $block"] { get_full_name $cell }]
  if {![llength $instances]} { error "$design holds no instance of $block" }
  foreach instance $instances {
    read_spef -path $instance [level_spef $block $dir]
  }
  lappend copies {*}$instances
  lappend parasitics "$block ([join $instances {, }]): [level_spef $block $dir]"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$design/$mode.sdc
set_propagated_clock [all_clocks]
