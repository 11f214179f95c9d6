set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
source [file join [file dirname [file normalize [info script]]] $::env(DESIGN).cfg.tcl]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach {block dir} $blocks {
  read_lef $dir/$block.lef
}
read_def $build/$::env(DEF)
# the supply straps would hide the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$::env(IMAGE)
