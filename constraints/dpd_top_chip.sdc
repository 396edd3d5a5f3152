# CORNER
# The port budgets count from the mean clock arrival at the block's registers, which differs by corner. Set
# dpd_top_corner to slow, typ or fast before this file is read, one corner a session.
if {![info exists ::dpd_top_corner] || $::dpd_top_corner ni {slow typ fast}} {
    error "dpd_top_chip.sdc: set dpd_top_corner to slow, typ or fast before reading it"
}

# REGISTER ARRIVALS
# make views measures the mean clock arrival at the block's registers on the final layout and puts it here, in its
# copy build/views/dpd_top_chip.sdc. This template alone has no arrivals, so it stops rather than time anything.
if {![info exists register_arrival]} {
    error "dpd_top_chip.sdc: read the chip SDC that make views writes, which carries the register arrivals"
}

# CORE PERIOD
# The part's core period: 8.0 ns for dpd_top, 8.695 ns for dpd_top_4lane. make views writes it into its copy with
# the register arrivals; the template takes it from DPD_CORE_PERIOD. The setup uncertainty is 3% of it, and the scan
# ports and test controls are at 40% of it.
if {![info exists core_period]} {
    if {![info exists ::env(DPD_CORE_PERIOD)]} {
        error "dpd_top_chip.sdc: the core period is not set (DPD_CORE_PERIOD)"
    }
    set core_period $::env(DPD_CORE_PERIOD)
}
set core_uncertainty [format %.3f [expr {0.03 * $core_period}]]
set core_port_budget [format %.3f [expr {0.40 * $core_period}]]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

set_propagated_clock [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
# The clock ports get no driving cell, because write_timing_model would count its delay into every arc of the
# block's timing model.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n hresetn scan_en scan_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {sample_* adc_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_load 0.020 [all_outputs]

# CORE_CLK PORTS
# A budget is held from the clock edge at the port, so the mean arrival is added to it. The derates scale the
# arrival to its late value for -max and to its early value for -min.
set core_arrival [dict get $register_arrival $::dpd_top_corner core_clk]
set core_late [expr {1.05 * $core_arrival}]
set core_early [expr {0.95 * $core_arrival}]

set transmit_inputs [get_ports {sample_valid sample_data*}]
set_input_delay -clock core_clk -max [expr {3.9 + $core_late}] $transmit_inputs
set_input_delay -clock core_clk -min $core_early $transmit_inputs

set transmit_outputs [get_ports {dac_valid dac_code*}]
set_output_delay -clock core_clk -max [expr {4.3 - $core_late}] $transmit_outputs
set_output_delay -clock core_clk -min [expr {-$core_early}] $transmit_outputs

set adc_inputs [get_ports {adc_valid adc_data*}]
set_input_delay -clock core_clk -max [expr {4.3 + $core_late}] $adc_inputs
set_input_delay -clock core_clk -min $core_early $adc_inputs

# HCLK PORTS
set fabric_arrival [dict get $register_arrival $::dpd_top_corner hclk]
set fabric_late [expr {1.05 * $fabric_arrival}]
set fabric_early [expr {0.95 * $fabric_arrival}]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay -clock hclk -max [expr {4.0 + $fabric_late}] $ahb_inputs
set_input_delay -clock hclk -min $fabric_early $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_output_delay -clock hclk -max [expr {4.5 - $fabric_late}] $ahb_outputs
set_output_delay -clock hclk -min [expr {-$fabric_early}] $ahb_outputs

# hresetn resets the AHB slave directly, so recovery and removal are timed on hclk
set_input_delay -clock hclk -max [expr {4.0 + $fabric_late}] [get_ports hresetn]
set_input_delay -clock hclk -min $fabric_early [get_ports hresetn]

# SCAN PORTS
# Functional mode holds scan_en low, but the scan ports keep their budgets of 40% of the period. Chains 0 to 6
# run on core_clk and chain 7 starts on hclk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock core_clk -max [expr {$core_port_budget + $core_late}] $core_chains
set_input_delay -clock core_clk -min $core_early $core_chains
set_output_delay -clock core_clk -max [expr {$core_port_budget - $core_late}] [get_ports {scan_out*}]
set_output_delay -clock core_clk -min [expr {-$core_early}] [get_ports {scan_out*}]

set_input_delay -clock hclk -max [expr {4.0 + $fabric_late}] [get_ports {scan_in[7]}]
set_input_delay -clock hclk -min $fabric_early [get_ports {scan_in[7]}]

# scan_en and scan_mode reach registers of both clocks
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay -clock core_clk -max [expr {$core_port_budget + $core_late}] $test_controls
set_input_delay -clock core_clk -min $core_early $test_controls
set_input_delay -clock hclk -max [expr {4.0 + $fabric_late}] -add_delay $test_controls
set_input_delay -clock hclk -min $fabric_early -add_delay $test_controls

# CROSSINGS
# core_clk and hclk are asynchronous. Each crossing passes a synchronizer or holds its data for a whole four-phase
# handshake, so it is bounded to one core period from launch to capture and has no hold check. The chip must not
# put the two clocks in clock groups, which would remove these bounds.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks hclk]
# No hold check on the synchronized or handshake-held paths from core_clk to hclk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# Crossing from hclk to core_clk, bounded as above
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
# No hold check on the synchronized or handshake-held paths from hclk to core_clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core_rst_n is asynchronous and reaches only the reset synchronizer on core_clk, so it is bounded like a crossing
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The synchronizer retimes the release of core_rst_n, so the port has no hold check
set_false_path -hold -from [get_ports core_rst_n]
