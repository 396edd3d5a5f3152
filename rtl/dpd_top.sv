// Li-Fi LED transmit linearizer with table predistortion, adaptation engine and AHB-Lite control.
// The lane count of the adaptation engine is set by the configuration: two for dpd_top, four for the derivative
// dpd_top_4lane, whose design description defines DPD_LANES.
`ifndef DPD_LANES
`define DPD_LANES 2
`endif

module dpd_top #(
    parameter int LANES = `DPD_LANES
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        sample_valid,
    input  logic [15:0] sample_data,
    output logic        dac_valid,
    output logic [11:0] dac_code,
    input  logic        adc_valid,
    input  logic [11:0] adc_data,
    input  logic        ahb_hsel,
    input  logic [13:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        ahb_irq,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int REQUEST_WIDTH = 156;

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // CORE RESET
    logic core_reset_n;

    reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_reset_n)
    );

    // TRANSMIT PATH
    logic        bypass;
    logic        use_held;
    logic [15:0] gain;
    logic [15:0] bias;
    logic [15:0] clip_lo;
    logic [15:0] clip_hi;
    logic [11:0] adc_offset;
    logic [15:0] adc_gain;
    logic [15:0] diag_load;
    logic        clear_counts;
    logic        clipped_valid;
    logic [15:0] clipped;
    logic [31:0] low_count;
    logic [31:0] high_count;
    logic        active_page;
    logic [1:0]  page_valid;
    logic        stage5_page;
    logic        stage5_bypass;

    logic [2:0][8:0]  port_a_address;
    logic [2:0][31:0] port_a_data;

    tx_front u_tx_front (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .sample_valid  (sample_valid),
        .sample_data   (sample_data),
        .gain          (gain),
        .bias          (bias),
        .clip_lo       (clip_lo),
        .clip_hi       (clip_hi),
        .clear_counts  (clear_counts),
        .clipped_valid (clipped_valid),
        .clipped       (clipped),
        .low_count     (low_count),
        .high_count    (high_count)
    );

    tx_dpd u_tx_dpd (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .clipped_valid (clipped_valid),
        .clipped       (clipped),
        .bypass_config (bypass),
        .active_page   (active_page),
        .page_valid    (page_valid),
        .table_address (port_a_address),
        .table_data    (port_a_data),
        .stage5_page   (stage5_page),
        .stage5_bypass (stage5_bypass),
        .dac_valid     (dac_valid),
        .dac_code      (dac_code)
    );

    // ADC FRONT END
    logic        y_valid;
    logic [11:0] y_data;

    adc_front u_adc_front (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .adc_valid (adc_valid),
        .adc_data  (adc_data),
        .offset    (adc_offset),
        .gain      (adc_gain),
        .y_valid   (y_valid),
        .y_data    (y_data)
    );

    // ADAPTATION ENGINE
    logic        cmd_start;
    logic        cmd_trigger;
    logic        cmd_abort;
    logic        write_page;
    logic        engine_busy;
    logic [2:0]  engine_phase;
    logic [1:0]  engine_error;
    logic        engine_held;
    logic        restart_event;
    logic [6:0]  engine_delay;
    logic [5:0]  engine_exponent;
    logic        tab_begin;
    logic        done;
    logic        tw_valid;
    logic [1:0]  tw_tap;
    logic [8:0]  tw_addr;
    logic [31:0] tw_data;

    adapt_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .test_enable   (scan_en),
        .x_valid       (dac_valid),
        .x_code        (dac_code),
        .y_valid       (y_valid),
        .y_data        (y_data),
        .cmd_start     (cmd_start),
        .cmd_trigger   (cmd_trigger),
        .cmd_abort     (cmd_abort),
        .use_held      (use_held),
        .diag_load     (diag_load),
        .write_page    (write_page),
        .busy          (engine_busy),
        .phase         (engine_phase),
        .error         (engine_error),
        .held          (engine_held),
        .restart_event (restart_event),
        .delay         (engine_delay),
        .exponent      (engine_exponent),
        .tab_begin     (tab_begin),
        .done          (done),
        .tw_valid      (tw_valid),
        .tw_tap        (tw_tap),
        .tw_addr       (tw_addr),
        .tw_data       (tw_data)
    );

    // TABLES
    logic [2:0]       port_b_enable;
    logic             port_b_write;
    logic [8:0]       port_b_address;
    logic [31:0]      port_b_wdata;
    logic [2:0][31:0] port_b_rdata;

    sram_2p_512x32 u_table0 (
        .clk     (core_clk),
        .a_en    (1'b1),
        .a_addr  (port_a_address[0]),
        .a_rdata (port_a_data[0]),
        .b_en    (port_b_enable[0]),
        .b_write (port_b_write),
        .b_addr  (port_b_address),
        .b_wdata (port_b_wdata),
        .b_rdata (port_b_rdata[0])
    );

    sram_2p_512x32 u_table1 (
        .clk     (core_clk),
        .a_en    (1'b1),
        .a_addr  (port_a_address[1]),
        .a_rdata (port_a_data[1]),
        .b_en    (port_b_enable[1]),
        .b_write (port_b_write),
        .b_addr  (port_b_address),
        .b_wdata (port_b_wdata),
        .b_rdata (port_b_rdata[1])
    );

    sram_2p_512x32 u_table2 (
        .clk     (core_clk),
        .a_en    (1'b1),
        .a_addr  (port_a_address[2]),
        .a_rdata (port_a_data[2]),
        .b_en    (port_b_enable[2]),
        .b_write (port_b_write),
        .b_addr  (port_b_address),
        .b_wdata (port_b_wdata),
        .b_rdata (port_b_rdata[2])
    );

    // FABRIC SIDE
    logic        core_ready;
    logic        access_ready;
    logic        access_start;
    logic        access_write;
    logic [11:0] access_word;
    logic [31:0] access_wdata;
    logic        access_done;
    logic        access_abort;
    logic        access_error;
    logic [31:0] access_rdata;
    logic [2:0]  config_bits;
    logic [15:0] register_gain;
    logic [15:0] register_bias;
    logic [15:0] register_clip_lo;
    logic [15:0] register_clip_hi;
    logic [11:0] register_adc_offset;
    logic [15:0] register_adc_gain;
    logic [15:0] register_diag_load;
    logic        event_request;
    logic [1:0]  event_data;
    logic        event_respond;

    ahb_slave u_ahb (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (ahb_hsel),
        .haddr         (ahb_haddr),
        .htrans        (ahb_htrans),
        .hwrite        (ahb_hwrite),
        .hsize         (ahb_hsize),
        .hwdata        (ahb_hwdata),
        .hready        (ahb_hready),
        .hreadyout     (ahb_hreadyout),
        .hrdata        (ahb_hrdata),
        .hresp         (ahb_hresp),
        .irq           (ahb_irq),
        .core_ready    (core_ready),
        .access_ready  (access_ready),
        .access_start  (access_start),
        .access_write  (access_write),
        .access_word   (access_word),
        .access_wdata  (access_wdata),
        .access_done   (access_done),
        .access_abort  (access_abort),
        .access_error  (access_error),
        .access_rdata  (access_rdata),
        .config_bits   (config_bits),
        .gain          (register_gain),
        .bias          (register_bias),
        .clip_lo       (register_clip_lo),
        .clip_hi       (register_clip_hi),
        .adc_offset    (register_adc_offset),
        .adc_gain      (register_adc_gain),
        .diag_load     (register_diag_load),
        .event_request (event_request),
        .event_bits    (event_data),
        .event_respond (event_respond)
    );

    // CROSSINGS
    // Every access to a core resource is one handshake, and the configuration bank is held along with it.
    logic [REQUEST_WIDTH-1:0] fabric_request;
    logic [REQUEST_WIDTH-1:0] core_request;
    logic                     request_valid;
    logic                     request_active;
    logic                     response_valid;
    logic                     response_error;
    logic [31:0]              response_data;

    assign fabric_request = {
        access_write,
        access_word,
        access_wdata,
        config_bits,
        register_gain,
        register_bias,
        register_clip_lo,
        register_clip_hi,
        register_adc_offset,
        register_adc_gain,
        register_diag_load
    };

    cdc_handshake #(
        .REQUEST_WIDTH  (REQUEST_WIDTH),
        .RESPONSE_WIDTH (33)
    ) u_access_cdc (
        .source_clk           (hclk),
        .source_rst_n         (hresetn),
        .source_start         (access_start),
        .source_request       (fabric_request),
        .source_ready         (access_ready),
        .source_peer_ready    (core_ready),
        .source_done          (access_done),
        .source_abort         (access_abort),
        .source_response      ({access_error, access_rdata}),
        .destination_clk      (core_clk),
        .destination_rst_n    (core_reset_n),
        .destination_request  (request_valid),
        .destination_active   (request_active),
        .destination_data     (core_request),
        .destination_respond  (response_valid),
        .destination_response ({response_error, response_data})
    );

    logic       event_ready;
    logic       event_start;
    logic [1:0] event_bits;

    cdc_handshake #(
        .REQUEST_WIDTH  (2),
        .RESPONSE_WIDTH (1)
    ) u_event_cdc (
        .source_clk           (core_clk),
        .source_rst_n         (core_reset_n),
        .source_start         (event_start),
        .source_request       (event_bits),
        .source_ready         (event_ready),
        .source_peer_ready    (),
        .source_done          (),
        .source_abort         (),
        .source_response      (),
        .destination_clk      (hclk),
        .destination_rst_n    (hresetn),
        .destination_request  (event_request),
        .destination_active   (),
        .destination_data     (event_data),
        .destination_respond  (event_respond),
        .destination_response (1'b0)
    );

    // CORE CONTROL
    core_ctrl u_core_ctrl (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .test_enable     (scan_en),
        .request_valid   (request_valid),
        .request_active  (request_active),
        .request_write   (core_request[155]),
        .request_word    (core_request[154:143]),
        .request_wdata   (core_request[142:111]),
        .bank_config     (core_request[110:108]),
        .bank_gain       (core_request[107:92]),
        .bank_bias       (core_request[91:76]),
        .bank_clip_lo    (core_request[75:60]),
        .bank_clip_hi    (core_request[59:44]),
        .bank_adc_offset (core_request[43:32]),
        .bank_adc_gain   (core_request[31:16]),
        .bank_diag_load  (core_request[15:0]),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_data   (response_data),
        .event_ready     (event_ready),
        .event_start     (event_start),
        .event_bits      (event_bits),
        .bypass          (bypass),
        .use_held        (use_held),
        .gain            (gain),
        .bias            (bias),
        .clip_lo         (clip_lo),
        .clip_hi         (clip_hi),
        .adc_offset      (adc_offset),
        .adc_gain        (adc_gain),
        .diag_load       (diag_load),
        .clear_counts    (clear_counts),
        .active_page     (active_page),
        .page_valid      (page_valid),
        .stage5_page     (stage5_page),
        .stage5_bypass   (stage5_bypass),
        .low_count       (low_count),
        .high_count      (high_count),
        .cmd_start       (cmd_start),
        .cmd_trigger     (cmd_trigger),
        .cmd_abort       (cmd_abort),
        .write_page      (write_page),
        .engine_busy     (engine_busy),
        .engine_phase    (engine_phase),
        .engine_error    (engine_error),
        .engine_held     (engine_held),
        .restart_event   (restart_event),
        .engine_delay    (engine_delay),
        .engine_exponent (engine_exponent),
        .tab_begin       (tab_begin),
        .done            (done),
        .tw_valid        (tw_valid),
        .tw_tap          (tw_tap),
        .tw_addr         (tw_addr),
        .tw_data         (tw_data),
        .table_enable    (port_b_enable),
        .table_write     (port_b_write),
        .table_address   (port_b_address),
        .table_wdata     (port_b_wdata),
        .table_rdata     (port_b_rdata)
    );

endmodule
