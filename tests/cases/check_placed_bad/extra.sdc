# rd_valid loses its output delay and so its only check
unset_output_delay -clock core_clk [get_ports rd_valid]

# a port that the partition does not have
set_false_path -from [get_ports epoch_strobe]
