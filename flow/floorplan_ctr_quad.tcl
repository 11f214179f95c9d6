set block [ord::get_db_block]
set db [ord::get_db]

# outline from the synthesized area
set site_width 0.48
set row_height 3.78
set cell_area 0.0
set flop_count 0
set macro_area 0.0
set scan_master [$db findMaster sg13g2_sdfrbp_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double([um 1])**2}]
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([um 1])**2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_dfrbp* [$master getName]]} {
    incr flop_count
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set core_height [expr {$core_rows * $row_height}]
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $cell_allowance)}]
set free_area [expr {$placed_area / $utilization_target}]
set core_width [expr {($free_area + $macro_area) / $core_height}]

set hist_inst [lindex [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $hist_master} continue; set inst }]] 0]
set code_inst [lindex [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $code_master} continue; set inst }]] 0]
set hist_width [expr {[[$hist_inst getMaster] getHeight] / double([um 1])}]
set code_width [expr {[[$code_inst getMaster] getHeight] / double([um 1])}]
set least_width [expr {$hist_width + $code_width + 2 * $macro_halo + $min_logic_width}]
set estimated_width [snap $core_width $site_width]
set clamped [expr {$core_width < $least_width}]
if {$clamped} { set core_width $least_width }
set core_width [snap $core_width $site_width]

# the outline is frozen in the settings once the routed area is known
if {[info exists core_sites]} {
  set core_width [expr {$core_sites * $site_width}]
  if {$core_width < $least_width} { error "core of $core_sites sites is narrower than the macro columns and the logic column" }
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set utilization [expr {$placed_area / ($core_width * $core_height - $macro_area)}]

set report [open $build/outline.txt w]
puts $report [format "synthesized cell area          %10.1f um2" $cell_area]
puts $report [format "scan flops %5d, growth        %10.1f um2" $flop_count $scan_growth]
puts $report [format "allowance %4.0f%%                %10.1f um2" [expr {100 * $cell_allowance}] \
  [expr {$placed_area - $cell_area - $scan_growth}]]
puts $report [format "expected placed cell area      %10.1f um2" $placed_area]
puts $report [format "free core area at %2.0f%%          %10.1f um2" [expr {100 * $utilization_target}] $free_area]
puts $report [format "macro footprints               %10.1f um2" $macro_area]
puts $report [format "core height (fixed)            %10.2f um" $core_height]
puts $report [format "core width from the estimate   %10.2f um%s" $estimated_width \
  [expr {$clamped ? " (held at the macro columns plus the least logic column)" : ""}]]
puts $report [format "core width%s             %10.2f um" [expr {[info exists core_sites] ? " (fixed)" : "        "}] $core_width]
puts $report [format "die                            %10.2f x %.2f um" $die_width $die_height]
puts $report [format "utilization of the estimate    %10.1f %%" [expr {100 * $utilization}]]
close $report

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

make_routing_tracks

# histogram macros stacked along the west edge, pins facing east
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double([um 1])}]
set core_ux [expr {[$core xMax] / double([um 1])}]
set core_uy [expr {[$core yMax] / double([um 1])}]
set top $core_uy
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $hist_master} continue; set inst }]] {
  set height [expr {[[$inst getMaster] getWidth] / double([um 1])}]
  set y [snap [expr {$top - $height}] $row_height]
  if {$y + $height > $top} { set y [expr {$y - $row_height}] }
  place_macro -macro_name [$inst getName] -location [list $core_lx $y] -orientation $hist_orientation
  set top [expr {$y - $macro_gap}]
}

# code macros stacked along the east edge, pins facing west
set top $core_uy
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $code_master} continue; set inst }]] {
  set width [expr {[[$inst getMaster] getHeight] / double([um 1])}]
  set height [expr {[[$inst getMaster] getWidth] / double([um 1])}]
  set y [snap [expr {$top - $height}] $row_height]
  if {$y + $height > $top} { set y [expr {$y - $row_height}] }
  place_macro -macro_name [$inst getName] -location [list [expr {$core_ux - $width}] $y] -orientation $code_orientation
  set top [expr {$y - $macro_gap}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# all pins on the south edge, the tdc side towards the west
set pin_names [lmap term [$block getBTerms] { $term getName }]
set tdc_names {}
foreach name $pin_names {
  foreach pattern $tdc_pins { if {[string match $pattern $name]} { lappend tdc_names $name; break } }
}
set split [expr {$die_width / 3.0}]
set_io_pin_constraint -pin_names $tdc_names -region bottom:0-$split
set_io_pin_constraint -pin_names [lmap name $pin_names { if {$name in $tdc_names} continue; set name }] \
  -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10
