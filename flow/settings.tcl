set design dpd_top
set build_dir $::env(FLOW_BUILD)

# CONFIGURATION
# dpd_top (two lanes, core_clk at 8.0 ns) or its derivative dpd_top_4lane (four lanes, 8.695 ns). The settings
# below are dpd_top's; another configuration changes some of them in flow/CONFIG.tcl, read at the end of this file.
if {![info exists ::env(DPD_CONFIG)] || $::env(DPD_CONFIG) ni {dpd_top dpd_top_4lane}} {
    error "DPD_CONFIG is not set to dpd_top or dpd_top_4lane"
}
set config $::env(DPD_CONFIG)
# The project's own checks write their reports here
set checks_dir [file join $build_dir .. checks]
set constraint_file $::env(SDC)

# THREADS
set_thread_count $::env(THREADS)

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
    lappend lef_files $sram_dir/lef/$macro.lef
}

# CORNERS
# Sign-off judges hold at all three corners, and an SRAM's hold time is longest
# at the typical one, so every repairing stage loads all three together.
set corners {slow typ fast}
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(typ)  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $sram_macros {
    lappend corner_libs(slow) $sram_dir/lib/${macro}_slow_1p08V_125C.lib
    lappend corner_libs(typ)  $sram_dir/lib/${macro}_typ_1p20V_25C.lib
    lappend corner_libs(fast) $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# The platform reserves these for hand instantiation (clock gates) or avoids them.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
set core_utilization 0.52
set utilization_tolerance 0.01
# rows: the core is core_rows high and as wide as the table row with its gap and channel.
# aspect: the core is sized from the netlist at core_utilization, core_aspect wide for one high, rounded to rows
# and sites; the table row's spare width goes to the gap and the channel in proportion to the nets that cross each
# (gap_crossings and channel_crossings).
# outline: the core is core_rows high and core_width wide (an outline frozen earlier), and the table row's spare
# width is shared as under aspect.
set core_sizing rows
set core_rows 286

# Gap and channel of the table row in um for a core width: table_gap and channel_width, or under aspect sizing
# the row's spare width shared in proportion to the crossing nets. table1 starts on a site, and table2 ends at
# the core's east edge, so the channel takes what the gap's rounding leaves.
proc table_row_openings {core_width table_width site_width} {
    if {$::core_sizing eq "rows"} {
        return [list $::table_gap $::channel_width]
    }
    set spare [expr {$core_width - 3 * $table_width}]
    set share [expr {$::gap_crossings / double($::gap_crossings + $::channel_crossings)}]
    set gap [expr {round($spare * $share / $site_width) * $site_width}]
    set table1_offset [expr {ceil(($table_width + $gap) / $site_width - 1e-9) * $site_width}]
    return [list $gap [expr {$core_width - $table1_offset - 2 * $table_width}]]
}
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 10.0
set table_gap 60.0
set channel_width 120.0
set north_gap 20.0
set south_band_density 0.65
set channel_mouth_depth 30.0

# Each macro is found by a pattern on its instance name.
set macro_patterns {
    table0    *table0*
    table1    *table1*
    table2    *table2*
    gram      *gram*
    capture_x *capture_x*
    capture_y *capture_y*
}

# Logic of the south band and the column under the table strip where it sits.
# A cell belongs to the first pattern that matches its name (brackets match ?).
set south_band_logic {
    u_ahb/*             west
    u_access_cdc/*      west
    u_event_cdc/*       west
    u_tx_dpd/u_tap0/*   west
    u_tx_dpd/u_tap2/*   east
    u_adc_front/*       east
    u_tx_front/*        centre
    u_tx_dpd/*          centre
}

# Ports west to east in groups, each a scalar or a whole bus in ascending bit order
set pin_groups {
    ahb  {hclk hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot
          ahb_hwdata ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp ahb_irq}
    scan {scan_en scan_mode scan_in scan_out}
    tx   {sample_valid sample_data dac_valid dac_code}
    core {core_clk core_rst_n}
    adc  {adc_valid adc_data}
}
set site_name CoreSite
set pin_layer Metal2
set pin_size {0.20 1.00}

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5
set supply_layer TopMetal1
# Global routing only. The placer reads these too and would inflate cells.
# Vertical routes cross the table strip only in the channel, the gap and the
# die margins, so Metal2 and Metal4 keep most of their tracks.
set route_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.05 Metal5 0.05}
# Adjustments over a placement guide's region only: layer, adjustment, guide name (its box is the block's property
# guide_NAME, written by flow/place.tcl). dpd_top has none.
set route_region_adjustments {}
proc set_route_adjustments {} {
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set block [ord::get_db_block]
    foreach {layer adjustment guide} $::route_region_adjustments {
        set property [odb::dbStringProperty_find $block guide_$guide]
        if {$property eq "NULL"} {
            utl::error FLW 20 "no box of the guide $guide for a region adjustment"
        }
        set_global_routing_region_adjustment [$property getValue] -layer $layer -adjustment $adjustment
        puts "Global-route adjustment of $layer over the guide $guide ([$property getValue] um): $adjustment"
    }
}

# POWER GRID
set rail_width 0.44
set strap_width 3.00
set strap_pitch 60.00
set strap_offset 15.00
set sram_strap_width 2.00
set sram_strap_pitch 10.00

# PLACEMENT
set place_density 0.60
# Global placement's modes (-timing_driven, -routability_driven) and -skip_io, which turns both off
set place_args {}
set place_skip_io 1
# Share of the router's capacity on each layer that reads as full in placement, or empty for a placement session
# without routing layers (see flow/place.tcl)
set place_route_fill ""
# A global placement that ends above this overflow is stopped before repair
set place_overflow_limit 0.10
# Guides for global placement: name, cell patterns (names without escapes), and a procedure that gives the
# region in um from the frame that placement_guide_frame returns. dpd_top has none.
set placement_guides {}
# Registers held in place for global placement. The repair stage puts each table read-back register beside the
# buffer under its SRAM output pin (flow/repair.tcl, SRAM OUTPUT BUFFERS); placed freely, most of them stood north
# of the table row or in the gap between table0 and table1, and the logic placed round them was left behind. The
# core's response register of the access handshake (u_access_cdc/response_hold) takes the read mux of the
# read-back registers, the clip counts and the status word, and its hclk side feeds the AHB slave's read data;
# placed freely, most of it stood north of the table row, so that the path from the access word through the read
# mux in the south band crossed the row three times (runs/release_1_4.rst). Global placement gets the read-back
# registers where the repair will put them, and the response registers in an array of response_columns columns
# just under them, centred on the mean x of the read-back registers and the ahb_hrdata pins, so that the logic
# round both is placed for where they stand. Both are free again for detailed placement. A configuration that
# defines before_global_placement and after_global_placement itself replaces this.
set response_registers {u_access_cdc/response_hold*}
set response_columns 11

# The buffer under an SRAM output pin (flow/repair.tcl): x and y in um; its read-back register stands two rows
# lower
proc sram_output_buffer_site {iterm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [$iterm getBBox]
    set bottom [[[$iterm getInst] getBBox] yMin]
    return [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {$bottom / double($dbu) - $::macro_halo - 2.0}]]
}

proc row_height_um {} {
    set block [ord::get_db_block]
    return [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
}

proc hold_readback_registers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set held {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            if {[llength $loads] != 1} {
                continue
            }
            set register [[lindex $loads 0] getInst]
            if {![string match $::sram_readback_registers [$register getName]]} {
                continue
            }
            lassign [sram_output_buffer_site $iterm] x y
            $register setLocation [expr {round($x * $dbu)}] [expr {round(($y - 2 * [row_height_um]) * $dbu)}]
            $register setPlacementStatus FIRM
            lappend held $register
        }
    }
    if {[llength $held] == 0} {
        utl::error FLW 19 "no table read-back register was found at an SRAM output"
    }
    puts "Held [llength $held] table read-back registers under their SRAM output pins for global placement"
    return $held
}

proc hold_response_registers {readback} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sum 0.0
    set count 0
    foreach register $readback {
        set sum [expr {$sum + [lindex [$register getLocation] 0] / double($dbu)}]
        incr count
    }
    foreach bterm [$block getBTerms] {
        if {[string match {ahb_hrdata*} [$bterm getName]]} {
            set box [$bterm getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            incr count
        }
    }
    set centre [expr {$sum / $count}]
    set table_y [expr {[[[dict get [find_macros] table0] getBBox] yMin] / double($dbu)}]
    set top [expr {$table_y - $::macro_halo - 2.0 - 4 * [row_height_um]}]
    set registers [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $::response_registers $name] && [[$inst getMaster] isSequential]} {
            dict set registers $name $inst
        }
    }
    if {[dict size $registers] == 0} {
        utl::error FLW 21 "no register matches $::response_registers"
    }
    set width [expr {[[[lindex [dict values $registers] 0] getMaster] getWidth] / double($dbu)}]
    set x0 [expr {$centre - $::response_columns * $width / 2}]
    set index 0
    set held {}
    foreach name [lsort -dictionary [dict keys $registers]] {
        set register [dict get $registers $name]
        set x [expr {$x0 + ($index % $::response_columns) * $width}]
        set y [expr {$top - ($index / $::response_columns) * [row_height_um]}]
        $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $register setPlacementStatus FIRM
        lappend held $register
        incr index
    }
    puts [format "Held %d response registers in %d columns from x = %.1f um under y = %.1f um" [llength $held] \
        $::response_columns $x0 $top]
    return $held
}

proc before_global_placement {boxes} {
    set ::held_registers [hold_readback_registers]
    lappend ::held_registers {*}[hold_response_registers $::held_registers]
}

proc after_global_placement {} {
    foreach register $::held_registers {
        $register setPlacementStatus PLACED
    }
}
# Nets of more pins than this (resets, enables, selects) cast no vote when unnamed cells are given a unit
set guide_net_pins 12

# REPAIR
# Sign-off holds the library's slew limit of 2.5 ns. Repair works to 1.0 ns,
# an eighth of the core period, because a slow edge on a long coupled net
# turns the capacitance that the estimate misses into delay. Every stage that
# repairs sets it.
set max_slew 1.0
set sram_output_buffer sg13g2_buf_4
set sram_readback_registers {u_core_ctrl.read_data*}
# Percentage of the paths with slack that power recovery may downsize
set power_recovery_percent 100
proc set_repair_limits {} {
    set_max_transition $::max_slew [current_design]
}

# A drive-1 cell on a net longer than this gets the drive-2 cell of its
# function before repair, so that repair buffers the net from a driver that
# can take its wire.
set long_net_length 250.0

proc strengthen_long_net_drivers {} {
    global long_net_length clock_gate_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    set swapped 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver ""
        set box ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            lassign [[$iterm getInst] getLocation] x y
            if {$box eq ""} {
                set box [list $x $y $x $y]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found && $box ne ""} {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            }
        }
        if {$driver eq "" || $box eq ""} {
            continue
        }
        lassign $box x0 y0 x1 y1
        if {($x1 - $x0 + $y1 - $y0) / double($dbu) < $long_net_length} {
            continue
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^(sg13g2_.*)_1$} $name -> base] || $name in $clock_gate_cells
            || [string match clkbuf* [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set stronger [$db findMaster ${base}_2]
        if {$stronger ne "NULL"} {
            $inst swapMaster $stronger
            incr swapped
        }
    }
    puts "Gave $swapped drive-1 drivers of nets over $long_net_length um their drive-2 cell"
}

# SCAN
set scan_chain_count 8
set scan_chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 hclk}
set scan_balance_tolerance 0.10
# hclk has too few flops to fill its chain, so chain 7 runs on into
# core_clk flops behind a lockup latch
set scan_lockup_chains {7 core_clk}
set scan_lockup_cell sg13g2_dllrq_1
set scan_tie_high {sg13g2_tiehi L_HI}
set scan_stripe_height 40.0
set scan_enable_port scan_en
set scan_in_port {scan_in[%d]}
set scan_out_port {scan_out[%d]}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_clock_pin CLK
set scan_output_pin Q
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
# First stages of the synchronizers, which must never be the last cell of a chain
set synchronizer_first_stages {*[./]meta*}

# Ports of the named scalars and buses, each bus in ascending bit order
proc ports_in_order {names} {
    set ports {}
    foreach name $names {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list -1 $port]
            } elseif {[string match "${name}\\\[*\\\]" $port]} {
                regexp {\[(\d+)\]$} $port -> bit
                lappend bits [list $bit $port]
            }
        }
        if {[llength $bits] == 0} {
            utl::error FLW 13 "the pin order names $name, which is no port"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

# LIBRARY AND DESIGN LOADING
proc read_libraries {} {
    global corner_libs corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_lefs {} {
    global lef_files
    foreach lef $lef_files {
        read_lef $lef
    }
}

# The platform's setRC.tcl gives Metal2 and Metal3 three to six times the
# kit's resistance, Metal5 half its capacitance and vias a tenth of their
# 20 ohms. These values come from the kit's extraction of the 1.0 detailed
# route: 0.44 ohm/um on Metal2 to Metal5 as in IHP_rcx_patterns.rules, the
# vias of the technology LEF, and capacitance per um of routed wire fitted at
# nominal. Each corner takes sign-off's scale. Metal1 carries no routes and
# keeps the platform's values. The global-route estimate draws a Metal2 stub
# from each pin to its gcell's centre, twice the routed Metal2 on nets under
# 100 um, so Metal2 takes the capacitance fitted to the estimate's own lengths
# in the 1.1 route (0.131 fF/um), and short nets are no longer half again too
# heavy.
set layer_rc {
    Metal2 4.40e-4 1.31e-4
    Metal3 4.40e-4 1.68e-4
    Metal4 4.40e-4 1.96e-4
    Metal5 4.40e-4 1.76e-4
}
set via_resistance 20.0e-3
set signal_wire_rc {4.46e-4 1.73e-4}
set clock_wire_rc {4.43e-4 1.68e-4}

proc set_parasitics {} {
    global layer_rc via_resistance signal_wire_rc clock_wire_rc rc_corner_scale
    foreach {corner factor} $rc_corner_scale {
        set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576e-3 -capacitance 1e-10
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -corner $corner -via $via -resistance $via_resistance
        }
        lassign $signal_wire_rc resistance capacitance
        set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        lassign $clock_wire_rc resistance capacitance
        set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
}

proc make_routing_tracks {} {
    # The platform's tracks miss the cell grid, so every routing layer gets the
    # site pitch across and the Metal1 pitch upward.
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# A constraint file must read without a single warning, so that a constraint
# matching nothing stops the flow rather than silently timing less.
proc read_constraints {} {
    global constraint_file
    set ::scan_controls_free 1
    utl::teeStringBegin
    read_sdc $constraint_file
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $log]
    if {[llength $warnings] > 0} {
        utl::error FLW 1 "[llength $warnings] warnings while reading $constraint_file:\n[join $warnings \n]"
    }
    test_controls_low
}

# TEST CONTROLS
# Setup is repaired and reported as sign-off times the func mode, with scan_en
# and scan_mode low, because their 3.2 ns input delay to every scan enable
# would otherwise lead each stage's worst paths. They are freed only around
# hold repair, so that the shift paths get their hold buffers.
proc test_controls_low {} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

proc test_controls_free {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
}

# Electrical repair sees every net with both free. Held low, scan_en is a
# constant that repair leaves alone, and its 4,400 loads stayed on one net.
proc repair_electrical {args} {
    test_controls_free
    repair_design {*}$args
    test_controls_low
}

# Setup repair can string dozens of rebuffer cells along a side path and then
# fail on that path (40 in a row at the placement stage, -1.85 ns after the
# tree). After each repair every run of four or more is removed, and setup is
# repaired again without buffering. Once the design is routed globally, setup
# repair does no buffering, because a buffer removed inside an incremental
# route corrupts the router's edge usage (GRT-0229).
proc buffer_chains {min_length} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]
            && [llength [$input getITerms]] == 2} {
            continue
        }
        set chain [list $inst]
        set current $inst
        while {1} {
            set loads {}
            foreach iterm [[[$current findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} {
                break
            }
            set current [lindex $loads 0]
            lappend chain $current
        }
        if {[llength $chain] >= $min_length} {
            lappend chained {*}[lmap link $chain {$link getName}]
        }
    }
    return $chained
}

proc repair_setup {args} {
    repair_timing -setup {*}$args
    set chained [buffer_chains 4]
    if {[llength $chained] > 0} {
        puts "Removing [llength $chained] buffers in chains of rebuffer cells"
        remove_buffers {*}$chained
        repair_timing -setup -skip_buffering {*}$args
    }
}

# Delay cells serve hold repair only. Power recovery had turned slew buffers
# on long nets into delay cells, which cost up to 1.3 ns after routing.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc repair_hold {args} {
    test_controls_free
    unset_dont_use $::delay_cells
    repair_timing -hold {*}$args
    set_dont_use $::delay_cells
    test_controls_low
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set log [utl::teeStringEnd]
    if {[regexp {There (is|are) (\d+) unconstrained endpoint} $log -> verb count]} {
        utl::error FLW 2 "$count unconstrained endpoints"
    }
}

proc load_stage {stage} {
    global build_dir dont_use_cells
    read_db $build_dir/$stage.odb
    read_libraries
    read_constraints
    set_parasitics
    set_dont_use [concat $dont_use_cells $::delay_cells]
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

# A buffer at (x, y) in um between a net and some of its loads. The netlist is
# edited in the database, because insert_buffer crashes on this build.
proc buffer_loads {net loads master_name name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $buffer
}

# Macros by role, from their instance names
proc find_macros {} {
    global macro_patterns
    set block [ord::get_db_block]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks $inst
        }
    }
    set macros [dict create]
    foreach {role pattern} $macro_patterns {
        set found {}
        foreach inst $blocks {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            utl::error FLW 4 "macro $role: pattern $pattern matches [llength $found] instances"
        }
        dict set macros $role [lindex $found 0]
    }
    if {[dict size $macros] != [llength $blocks]} {
        utl::error FLW 5 "[llength $blocks] macros in the netlist, [dict size $macros] expected"
    }
    return $macros
}

# CHECKS
# Every macro must be placed and fixed, upright, on the manufacturing grid,
# inside the core and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            utl::error FLW 30 "macro $name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ne "R0"} {
            utl::error FLW 31 "macro $name is in [$inst getOrient], not R0"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            utl::error FLW 32 "macro $name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 33 "macro $name leaves the core"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                utl::error FLW 34 "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Every supply pin of every instance is on a supply net, and the grid
# reaches each of them and the block's pins.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$net isSpecial]} {
                    if {[incr open] <= 10} {
                        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                    }
                }
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 35 "$open supply pins are not connected"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# CLOCK TREE
set sram_clock_mterms {A_CLK B_CLK}
set early_clock_macros *table*
set early_clock_mterms {A_CLK B_CLK}
set clock_max_fanout 8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
# The tree builder takes the largest buffer of its list for the leaves and the
# trunk unless told otherwise, so each level names its buffer.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_tree_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_4
set sram_leaf_buffer sg13g2_buf_8
# shared: an SRAM clock pin joins the nearest register leaf (a table's ports the leaf's parent), whose buffer
# becomes sram_leaf_buffer. own: each SRAM clock pin gets a sram_leaf_buffer of its own beside the macro.
set sram_clock_leaves shared
set trunk_leaf_buffer sg13g2_buf_4
# Gated branches balanced after the tree (flow/cts.tcl): off, or on with a delay of about one stage at slow in
# ns, rounds, and the buffer that delays an early gate's clock
set balance_gated_branches 0
set gate_balance_stage 0.08
set gate_balance_rounds 4
set gate_delay_buffer sg13g2_buf_2
# Setup is repaired with a margin because detailed routing lengthens the
# nets that cross the table row.
set setup_margin 0.15
set hold_margin 0.05

# Insertion delay and skew of each clock at each corner, over the register
# clock pins, with the SRAM clock pins beside them
proc report_clock_tree {report_file} {
    global sram_clock_mterms
    set report [open $report_file a]
    set latencies [::clock_arrival::latencies]
    foreach clock [dict keys $latencies] {
        set by_corner [dict create]
        dict for {pin corners} [dict get $latencies $clock] {
            dict for {corner seconds} $corners {
                dict lappend by_corner $corner $seconds
            }
        }
        dict for {corner values} $by_corner {
            set total 0.0
            foreach value $values {
                set total [expr {$total + $value}]
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $report [format "\n==== Clock %s at %s: %d register clock pins, latency min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
                $clock $corner [llength $values] [expr {$low * 1e9}] [expr {$total / [llength $values] * 1e9}] \
                [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
        }
    }
    puts $report "\n==== SRAM clock pins"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach mterm $sram_clock_mterms {
            set pin [get_pins -quiet [$inst getName]/$mterm]
            if {$pin eq ""} {
                continue
            }
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
                dict for {corner seconds} $corners {
                    puts $report [format "%-32s %-6s %-9s %-5s latency %.3f ns" [$inst getName] $mterm $clock $corner [expr {$seconds * 1e9}]]
                }
            }
        }
    }
    close $report
    foreach corner $::corners {
        report_clock_latency -scenes $corner >> $report_file
        report_clock_skew -setup -scenes $corner >> $report_file
        report_clock_skew -hold -scenes $corner >> $report_file
    }
}

# ROUTING STAGES
set diode_cell sg13g2_antennanp
set antenna_margin 30
set antenna_iterations 5
set route_end_iteration 64
set route_seed 42

# ECO ON THE ROUTED DATABASE
# The kit's extraction rules are nominal; sign-off scales their capacitance by
# 1.12 for the slow corner and by 0.88 for the fast one.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_corner_scale {slow 1.12 typ 1.0 fast 0.88}
set script_dir [file normalize [file join [file dirname [info script]] .. scripts]]
set eco_setup_margin 0.05
set eco_hold_margin 0.03
# The rounds end once setup and hold on the extracted wires are at least this
# far above zero at every corner. The flow's extraction agreed with sign-off's
# to 5 ps on the same layout.
set eco_rounds 3
set eco_accept_setup 0.01
set eco_accept_hold 0.01
# Margins in percent under the slew and capacitance limits at global route
# and in the ECO, for wires that detailed routing lengthens
set route_slew_margin 20
set route_cap_margin 20

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# CONFIGURATION SETTINGS
if {$config ne "dpd_top"} {
    source [file join [file dirname [info script]] $config.tcl]
}
