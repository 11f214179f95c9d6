source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan

# no rows under or beside the macros; the kit has no tap cells
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/pdn_$design.tcl

pdngen

save_stage 3_pdn
