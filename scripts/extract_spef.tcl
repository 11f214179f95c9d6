source [file join [file dirname [info script]] ../flow/common.tcl]
set_thread_count $::env(THREADS)

read_views {}
read_def $::env(DEF)

# The platform's rules hold one process corner, so the same file serves the
# slow and the fast corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
