# CORE PERIOD
# The configuration gives the core period in DPD_CORE_PERIOD: 8.0 ns for dpd_top, 8.695 ns for dpd_top_4lane. The
# crossings keep their functional bound of one core period in this mode too.
if {![info exists ::env(DPD_CORE_PERIOD)]} {
    error "DPD_CORE_PERIOD is not set: the configuration gives the core period"
}
set core_period $::env(DPD_CORE_PERIOD)

# CLOCKS
# Both clock ports carry the 25 MHz shift clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# The tester holds core_rst_n released while it shifts, because a reset would clear the chains
set_case_analysis 1 [get_ports core_rst_n]
# The tester holds hresetn released while it shifts, for the same reason
set_case_analysis 1 [get_ports hresetn]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n hresetn scan_en scan_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {sample_* adc_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK PORTS
# Every port is at 40% of the shift period
set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {sample_valid sample_data* adc_valid adc_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

# Chain 7 ends on core_clk flops, behind its lockup latch
set core_outputs [get_ports {dac_valid dac_code* scan_out*}]
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# HCLK PORTS
set fabric_outside [at_mean_arrival hclk]

set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[7]}]
set_input_delay {*}$fabric_outside -max 16.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs

set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_output_delay {*}$fabric_outside -max 16.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# CROSSINGS
# The trees of the two clocks are not balanced against each other, so the functional crossings keep their bound of
# one core period and have no hold check in this mode too.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks hclk]
# No hold check on the synchronized or handshake-held paths from core_clk to hclk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Chain 7 passes from hclk to core_clk through its lockup latch, which opens on the falling edge of hclk. That hop
# is timed like any path between two phases of one clock, with setup and hold, so the bound from hclk starts at its
# flops and leaves the latch out.
set fabric_flops [all_registers -clock hclk -edge_triggered]
# Crossing from the hclk flops to core_clk, bounded as above
set_max_delay -ignore_clock_latency $core_period -from $fabric_flops -to [get_clocks core_clk]
# No hold check on the synchronized or handshake-held paths from the hclk flops to core_clk
set_false_path -hold -from $fabric_flops -to [get_clocks core_clk]
