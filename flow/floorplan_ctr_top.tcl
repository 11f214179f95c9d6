set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.48
set row_height 3.78

proc by_name {insts} { lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts }
proc insts_of {block pattern} {
  by_name [lmap inst [$block getInsts] { if {![string match $pattern [[$inst getMaster] getName]]} continue; set inst }]
}

# die from the partition outline: one row of partitions over the band
set partitions [insts_of $block ctr_quad]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double([um 1])}]
set partition_height [expr {[$partition_master getHeight] / double([um 1])}]
set count [llength $partitions]
set band_height [expr {$band_rows * $row_height}]
# channels are whole sites, so that every partition's pins stay on the tracks
set channel [expr {floor($partition_channel / $site_width + 1e-9) * $site_width}]
set core_width [snap [expr {$count * $partition_width + ($count - 1) * $channel}] $site_width]
set core_height [snap [expr {$band_height + $partition_height}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

set report [open $build/outline.txt w]
puts $report [format "partition                      %10.2f x %.2f um, %d copies" $partition_width $partition_height $count]
puts $report [format "channels                       %10.2f um" $channel]
puts $report [format "band                           %10.2f um" $band_height]
puts $report [format "core                           %10.2f x %.2f um" $core_width $core_height]
puts $report [format "die                            %10.2f x %.2f um" $die_width $die_height]
close $report

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_routing_tracks

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double([um 1])}]
set core_ly [expr {[$core yMin] / double([um 1])}]
set core_ux [expr {[$core xMax] / double([um 1])}]
set core_uy [expr {[$core yMax] / double([um 1])}]
set band_top [expr {$core_ly + $band_height}]

# partitions in a row along the north edge, all R0
set x $core_lx
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $partition_height}]] -orientation R0 -exact
  set left($inst) $x
  set x [expr {$x + $partition_width + $channel}]
}

# The partitions' views leave gaps in their Metal5 obstructions, which the
# router would use for long top wires across the partitions: keep the top's
# wires in the band and the channels, clear of all but the pin edge.
foreach inst $partitions {
  set bottom [expr {$core_uy - $partition_height + $partition_pin_clearance}]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] [um $left($inst)] [um $bottom] \
      [um [expr {$left($inst) + $partition_width}]] [um $core_uy]
  }
}

# keep-out at the south-east corner: no cells and no signal wires. Its
# blockages reach out to the global router's bin lines: a bin cut by the
# keep-out's edge kept two tracks, which the nets along the edge overflowed.
set keepout [list [expr {floor(($die_width - $keepout_size) / $routing_bin + 1e-9) * $routing_bin}] 0 \
  $die_width [snap $keepout_size $routing_bin]]
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    {*}[lmap value $keepout { um $value }]
}

# Macros at the bottom of the band from the west end, pins facing north,
# under the top's own logic, so that the band east of them keeps its full
# height for the partitions' traffic.
set macro_top $core_ly
set x [snap [expr {$core_lx + $macro_halo}] $site_width]
foreach inst [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} \
    [concat {*}[lmap macro $macros { insts_of $block $macro }]]] {
  set width [expr {[[$inst getMaster] getWidth] / double([um 1])}]
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $macro_orientation -exact
  set x [expr {floor(($x + $width + $macro_gap) / $site_width + 1e-9) * $site_width}]
  set macro_top [expr {max($macro_top, $core_ly + [[$inst getMaster] getHeight] / double([um 1]))}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# no logic in the partition row, channels included
create_blockage -region [list $core_lx [expr {$band_top + $row_height}] $core_ux $core_uy]

# Soft blockage along the partitions' pin edge. The top's cells that drive
# or take partition pins gathered under that edge, and the band's broadcast
# and scan nets run east and west through the same strip, so the global
# route's last overflowing gcell edges (Metal3, horizontal) lay there.
# Global placement keeps its cells out of the strip; legalisation and the
# repairs may still use it, so that the diodes beside the partition pins
# and the pins' buffers stand close to them. (A partial blockage at 60%
# served global routing too, but legalisation took it as a hard one and
# pushed those diodes 70 um from their pins; the sign-off then read two
# antenna breaks and four slew misses on nets into the partitions.)
if {[info exists pin_edge_strip]} {
  create_blockage -region [list $core_lx [expr {$band_top - $pin_edge_strip}] $core_ux [expr {$band_top + $row_height}]] -soft
}

# pins by edge
set channel_left [expr {$left([$block findInst [lindex $clock_channel 0]]) + $partition_width}]
set channel_right $left([$block findInst [lindex $clock_channel 1]])
set_io_pin_constraint -pin_names [ports_like $block $west_pins] -region left:[expr {$macro_top + $macro_halo}]-$band_top
set_io_pin_constraint -pin_names [ports_like $block $north_pins] -region top:$channel_left-$channel_right
set_io_pin_constraint -pin_names [ports_like $block $east_pins] \
  -region right:[expr {$keepout_size + 10}]-$band_top
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks
