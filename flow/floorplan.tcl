source [file join [file dirname [info script]] settings.tcl]

load_stage scan_replace

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_near {value step} { return [expr {round($value / $step) * $step}] }

# CORE SIZE
# The core width follows the table row. Its height is the 1.1 outline's rows,
# so that the die stays within its goal, and the utilization of the netlist as
# it stands at the start of placement (scan flops in, no repair buffers,
# macros counted) must stay within a point of the plan.
set macros [find_macros]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set table_width [um [[[dict get $macros table0] getMaster] getWidth]]
set table_height [um [[[dict get $macros table0] getMaster] getHeight]]
if {$core_sizing eq "rows"} {
    set core_width [snap_up [expr {3 * $table_width + $table_gap + $channel_width}] $site_width]
    set core_height [expr {$core_rows * $row_height}]
} elseif {$core_sizing eq "aspect"} {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_rows [expr {int(round(sqrt($core_area / $core_aspect) / $row_height))}]
    set core_height [expr {$core_rows * $row_height}]
    set core_width [snap_near [expr {$core_area / $core_height}] $site_width]
    lassign [table_row_openings $core_width $table_width $site_width] table_gap channel_width
    puts [format "Core sized from %.0f um2 at %.0f%%: %d rows, %.2f x %.2f um; gap %.2f um, channel %.2f um" \
        $core_area [expr {100 * $core_utilization}] $core_rows $core_width $core_height $table_gap $channel_width]
} elseif {$core_sizing eq "outline"} {
    set core_height [expr {$core_rows * $row_height}]
    lassign [table_row_openings $core_width $table_width $site_width] table_gap channel_width
    puts [format "Core of the frozen outline: %d rows, %.2f x %.2f um; gap %.2f um, channel %.2f um" \
        $core_rows $core_width $core_height $table_gap $channel_width]
} else {
    utl::error FLW 15 "core_sizing is $core_sizing, not rows, aspect or outline"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
    utl::error FLW 12 [format "starting utilization %.2f%% in %d rows, planned %.0f%% +-%.0f" [expr {100 * $utilization}] \
        $core_rows [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
    -site $site_name
make_routing_tracks
set_layers

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# SOUTH BAND
# Each column of the band lies under its table, and its height keeps the
# densest column at the planned local density.
set column_x0(west) $core_x0
set column_x1(west) [expr {$core_x0 + $table_width + $table_gap / 2}]
set column_x0(centre) $column_x1(west)
set column_x1(centre) [expr {$core_x0 + 2 * $table_width + $table_gap + $channel_width / 2}]
set column_x0(east) $column_x1(centre)
set column_x1(east) $core_x1

foreach column {west centre east} {
    set column_area($column) 0.0
}
foreach {pattern column} $south_band_logic {
    set pattern_area($pattern) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    foreach {pattern column} $south_band_logic {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            set column_area($column) [expr {$column_area($column) + $area}]
            set pattern_area($pattern) [expr {$pattern_area($pattern) + $area}]
            break
        }
    }
}
foreach {pattern column} $south_band_logic {
    if {$pattern_area($pattern) == 0.0} {
        utl::error FLW 10 "south band pattern $pattern matches no cell"
    }
}

set band_height 0.0
foreach column {west centre east} {
    set width [expr {$column_x1($column) - $column_x0($column)}]
    set height [expr {$column_area($column) / $width / $south_band_density}]
    puts [format "South band %-6s %10.0f um2 over %7.1f um needs %6.1f um" $column $column_area($column) $width $height]
    set band_height [expr {max($band_height, $height)}]
}
# Rows between the band's logic and the tables' pins are lost to the halo.
set band_height [snap_up [expr {$band_height + $macro_halo}] $row_height]

# MACROS
set table_y [expr {$core_y0 + $band_height}]
set macro_x(table0) $core_x0
set macro_x(table1) [expr {$core_x0 + [snap_up [expr {$table_width + $table_gap}] $site_width]}]
set macro_x(table2) [expr {$core_x1 - $table_width}]
foreach role {table0 table1 table2} {
    set macro_y($role) $table_y
}

set x $core_x0
foreach role {gram capture_x capture_y} {
    set master [[dict get $macros $role] getMaster]
    set macro_x($role) $x
    set macro_y($role) [expr {$core_y1 - [um [$master getHeight]]}]
    set x [expr {$core_x0 + [snap_up [expr {$x - $core_x0 + [um [$master getWidth]] + $north_gap}] $site_width]}]
}
if {$macro_x(capture_y) + [um [[[dict get $macros capture_y] getMaster] getWidth]] > $core_x1} {
    utl::error FLW 11 "the north strip is wider than the core"
}

set solver_band [expr {min($macro_y(gram), $macro_y(capture_x), $macro_y(capture_y)) - ($table_y + $table_height) - 2 * $macro_halo}]
if {$solver_band < 20 * $row_height} {
    utl::error FLW 12 "solver band is only $solver_band um high"
}

foreach role [dict keys $macros] {
    set inst [dict get $macros $role]
    place_macro -macro_name [$inst getName] -location [list $macro_x($role) $macro_y($role)] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
check_macros

# HALOS AND BLOCKAGES
# A 10 um halo round every macro. Beyond the core edge it has no effect.
set halo [expr {round($macro_halo * $dbu)}]
foreach role [dict keys $macros] {
    odb::dbBox_create [dict get $macros $role] $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Soft blockages over the channel and its two mouths keep global placement
# from filling them, so the routes and the clock trunk can pass.
set channel_x0 [expr {$macro_x(table1) + $table_width + $macro_halo}]
set channel_x1 [expr {$macro_x(table2) - $macro_halo}]
set channel_y0 [expr {$table_y - $channel_mouth_depth}]
set channel_y1 [expr {$table_y + $table_height + $channel_mouth_depth}]
set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
    [expr {round($channel_x1 * $dbu)}] [expr {round($channel_y1 * $dbu)}]]
$blockage setSoft

# PINS
# Pins sit in groups under the logic they serve: the AHB slave under table0,
# scan and the transmit ports under table1, the clock and reset of the core at
# the channel mouth, the ADC under table2.
set pin_window(ahb)  [list [expr {$macro_x(table0) + 20}] [expr {$macro_x(table0) + $table_width - 20}]]
set pin_window(scan) [list [expr {$macro_x(table1) + 20}] [expr {$macro_x(table1) + 200}]]
set pin_window(tx)   [list [expr {$macro_x(table1) + 240}] [expr {$macro_x(table1) + $table_width - 10}]]
set pin_window(core) [list [expr {$channel_x0 - $macro_halo}] [expr {$channel_x1 + $macro_halo}]]
set pin_window(adc)  [list [expr {$macro_x(table2) + 200}] [expr {$macro_x(table2) + $table_width - 200}]]

set placed_ports {}
foreach {group names} $pin_groups {
    set ports [ports_in_order $names]
    lassign $pin_window($group) x0 x1
    set pitch [expr {($x1 - $x0) / [llength $ports]}]
    set x [expr {$x0 + $pitch / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer $pin_layer -location [list [snap_near $x $site_width] 0] \
            -pin_size $pin_size -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    lappend placed_ports {*}$ports
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
        utl::error FLW 14 "port [$bterm getName] is missing from the pin order"
    }
}

# FLOORPLAN FIGURES
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "die                %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "core               %8.2f x %8.2f um  (%.3f mm2, aspect %.2f)" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {$core_width / $core_height}]]
puts $report [format "cell area          %10.0f um2" $cell_area]
puts $report [format "macro area         %10.0f um2" $macro_area]
puts $report [format "utilization        %8.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "rows               %8d" $core_rows]
puts $report [format "table gap          %8.2f um" $table_gap]
puts $report [format "channel            %8.2f um" [expr {$macro_x(table2) - $macro_x(table1) - $table_width}]]
puts $report [format "south band         %8.2f um" $band_height]
puts $report [format "solver band        %8.2f um" $solver_band]
foreach role [dict keys $macros] {
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    puts $report [format "%-10s %-24s %8.2f %8.2f  to %8.2f %8.2f  %s" $role [$inst getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
close $report

save_stage floorplan
