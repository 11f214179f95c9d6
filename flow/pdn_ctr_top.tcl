# rails and mesh in the band, TopMetal1 straps over the band and TopMetal2
# straps over the whole die, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps meet the TopMetal2 straps
define_pdn_grid -name partition -macro -cells ctr_quad -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# the macros' Metal4 pins run upright: cross them on Metal5
define_pdn_grid -name sram -macro -cells $macros -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $mesh_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
