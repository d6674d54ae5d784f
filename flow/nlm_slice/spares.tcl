source [file join [file dirname [info script]] .. lib spares.tcl]

spare_cells

# only the spares and their neighbours move
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
utl::info FLW 922 "Placement violations after the spare cells [check_placement -verbose]."
global_connect
