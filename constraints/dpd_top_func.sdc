# CORE PERIOD
# The configuration gives the core period in DPD_CORE_PERIOD: 8.0 ns for dpd_top (125 MHz), 8.695 ns for the
# derivative dpd_top_4lane (115 MHz). The setup uncertainty is 3% of it, and the scan ports and test controls
# are at 40% of it.
if {![info exists ::env(DPD_CORE_PERIOD)]} {
    error "DPD_CORE_PERIOD is not set: the configuration gives the core period"
}
set core_period $::env(DPD_CORE_PERIOD)
set core_uncertainty [format %.3f [expr {0.03 * $core_period}]]
set core_port_budget [format %.3f [expr {0.40 * $core_period}]]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The flow sets ::scan_controls_free to time shift paths beside the functional ones, so that they get hold repair
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # The reset synchronizers are in use in functional mode
    set_case_analysis 0 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n hresetn scan_en scan_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {sample_* adc_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK PORTS
set core_outside [at_mean_arrival core_clk]

set transmit_inputs [get_ports {sample_valid sample_data*}]
set_input_delay {*}$core_outside -max 3.9 $transmit_inputs
set_input_delay {*}$core_outside -min 0.0 $transmit_inputs

set transmit_outputs [get_ports {dac_valid dac_code*}]
set_output_delay {*}$core_outside -max 4.3 $transmit_outputs
set_output_delay {*}$core_outside -min 0.0 $transmit_outputs

set adc_inputs [get_ports {adc_valid adc_data*}]
set_input_delay {*}$core_outside -max 4.3 $adc_inputs
set_input_delay {*}$core_outside -min 0.0 $adc_inputs

# HCLK PORTS
set fabric_outside [at_mean_arrival hclk]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_outside -max 4.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_output_delay {*}$fabric_outside -max 4.5 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# hresetn resets the AHB slave directly, so recovery and removal are timed on hclk
set_input_delay {*}$fabric_outside -max 4.0 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports hresetn]

# SCAN PORTS
# Chains 0 to 6 run on core_clk. Chain 7 starts on hclk and ends on core_clk behind its lockup latch. Each port
# is at 40% of its clock's period.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $core_port_budget $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set core_chain_ends [get_ports {scan_out*}]
set_output_delay {*}$core_outside -max $core_port_budget $core_chain_ends
set_output_delay {*}$core_outside -min 0.0 $core_chain_ends

set_input_delay {*}$fabric_outside -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]

# scan_en and scan_mode reach registers of both clocks
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $core_port_budget $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$fabric_outside -max 4.0 -add_delay $test_controls
set_input_delay {*}$fabric_outside -min 0.0 -add_delay $test_controls

# CROSSINGS
# core_clk and hclk are asynchronous. Each crossing passes a synchronizer or holds its data for a whole four-phase
# handshake, so it is bounded to one core period from launch to capture and has no hold check.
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

# REGISTER FILE
# Paths from the register-file flops are reported in their own group, which changes no timing
set regfile_flops [get_cells u_engine*u_regfile*entry*]
if {![llength $regfile_flops]} {
    error "no register-file flop matches u_engine*u_regfile*entry*"
}
group_path -name regfile -from $regfile_flops
# Paths into the register-file flops join the same group
group_path -name regfile -to $regfile_flops
# So does the read, from the registered read addresses through the 32-way selection to the lanes' operand registers
set read_address_flops [get_cells u_engine*u_regfile*addr*_q*]
if {![llength $read_address_flops]} {
    error "no read-address register matches u_engine*u_regfile*addr*_q*"
}
group_path -name regfile -from $read_address_flops
