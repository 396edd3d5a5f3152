sta::set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set out_dir $::env(OUT)

# DESIGN
# The flat block with its extracted parasitics, or its max and min timing models alone in a wrapper with the same
# ports.
foreach library $::env(LIBERTY) {
    read_liberty $library
}
if {$mode eq "flat"} {
    read_verilog $views_dir/dpd_top.v
    link_design dpd_top
    read_spef $views_dir/dpd_top_$corner.spef
} else {
    read_liberty -max $views_dir/dpd_top_${corner}_max.lib
    read_liberty -min $views_dir/dpd_top_${corner}_min.lib
    read_verilog $out_dir/dpd_top_wrapper.v
    link_design dpd_top_wrapper
}

# CONSTRAINTS
set dpd_top_corner $corner
sta::redirect_string_begin
read_sdc $::env(CHIP_SDC)
set log [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^Warning.*$} $log]
if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings while reading $::env(CHIP_SDC):\n[join $warnings \n]"
}

# The model's arcs carry the block's OCV, so its instance is kept out of the SDC's derates, as at the chip
if {$mode eq "model"} {
    set_timing_derate -early -cell_delay 1.0 [get_cells block]
    set_timing_derate -late -cell_delay 1.0 [get_cells block]
}

# WRAPPER
if {$mode eq "flat"} {
    set widths [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            set width [expr {[dict exists $widths $bus] ? max([lindex [dict get $widths $bus] 1], $bit + 1) : $bit + 1}]
            dict set widths $bus [list $direction $width]
        } else {
            dict set widths $name [list $direction 0]
        }
    }
    set wrapper [open $out_dir/dpd_top_wrapper.v w]
    puts $wrapper "module dpd_top_wrapper ([join [dict keys $widths] {, }]);"
    dict for {name shape} $widths {
        lassign $shape direction width
        puts $wrapper [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
    }
    set connections [lmap name [dict keys $widths] {format {.%s(%s)} $name $name}]
    puts $wrapper "  dpd_top block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
}

# PORT TIMING
# The worst slack of each edge at each port for every pair of launching and capturing clocks, under the SDC's
# derates. An unclocked input is launched by "-".
proc clock_name {clock} {
    return [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
}

set file [open $out_dir/${mode}_${corner}.txt w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "from" : "to"}]
    foreach side {max min} {
        foreach edge {rise fall} {
            set worst [dict create]
            foreach path [find_timing_paths -${edge}_$option $port -path_delay $side -group_path_count 1 \
                              -endpoint_path_count 1] {
                set key "[clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]"
                set slack [get_property $path slack]
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $arrival]
                }
            }
            dict for {key values} $worst {
                puts $file [format "%-16s %-6s %s %s %s %.4f %.4f" $name $direction $side $edge $key {*}$values]
            }
        }
    }
}
close $file
puts "port timing written for $mode at $corner"
