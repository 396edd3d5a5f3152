source [file join [file dirname [info script]] settings.tcl]

load_stage pdn

# GLOBAL PLACEMENT
global_placement -density $place_density -skip_io

save_stage place
