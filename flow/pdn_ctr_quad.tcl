# rails, a Metal4/Metal5 mesh, and TopMetal1 straps over the whole
# partition that are its supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# the macros' Metal4 pins lie across the straps once the macros are turned
define_pdn_grid -name sram -macro -cells $macros -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
