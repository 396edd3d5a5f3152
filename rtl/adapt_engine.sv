// Adaptation engine: capture, align, accumulate, normalize, solve and tabulate on MAC lanes.
module adapt_engine #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // CAPTURE INPUTS
    input  logic        x_valid,
    input  logic [11:0] x_code,
    input  logic        y_valid,
    input  logic [11:0] y_data,

    // COMMANDS AND CONFIGURATION
    input  logic        cmd_start,
    input  logic        cmd_trigger,
    input  logic        cmd_abort,
    input  logic        use_held,
    input  logic [15:0] diag_load,
    input  logic        write_page,

    // STATUS
    output logic        busy,
    output logic [2:0]  phase,
    output logic [1:0]  error,
    output logic        held,
    output logic        restart_event,
    output logic [6:0]  delay,
    output logic [5:0]  exponent,
    output logic        tab_begin,
    output logic        done,

    // TABLE WRITE
    output logic        tw_valid,
    output logic [1:0]  tw_tap,
    output logic [8:0]  tw_addr,
    output logic [31:0] tw_data
);

    localparam logic [2:0] DEST_REGISTER = 3'd1;
    localparam logic [2:0] DEST_DIVIDER  = 3'd3;
    localparam logic [2:0] DEST_STREAM   = 3'd5;

    // CLOCK GATE
    // The command pulses open the gate directly, so the edge that takes a command is not lost.
    logic engine_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (cmd_start || cmd_trigger || busy || done),
        .test_enable (test_enable),
        .gated_clk   (engine_clk)
    );

    // PHASE FLAGS
    logic        capture_on;
    logic        normalize_solve_on;
    logic        solve_on;

    // CAPTURE
    logic        flush;
    logic        capture_start;
    logic        capture_done;
    logic        capture_write;
    logic [8:0]  capture_addr;
    logic [31:0] capture_x_word;
    logic [31:0] capture_y_word;

    capture u_capture (
        .clk           (engine_clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .clock_enable  (capture_on),
        .start         (capture_start),
        .stop          (flush),
        .x_valid       (x_valid),
        .x_code        (x_code),
        .y_valid       (y_valid),
        .y_data        (y_data),
        .write         (capture_write),
        .write_addr    (capture_addr),
        .x_word        (capture_x_word),
        .y_word        (capture_y_word),
        .done          (capture_done),
        .held          (held),
        .restart_event (restart_event)
    );

    // SAMPLE BUFFERS
    logic        stream_read;
    logic [8:0]  x_read_addr;
    logic [8:0]  y_read_addr;
    logic [31:0] x_read_word;
    logic [31:0] y_read_word;

    sram_1p_512x32 u_capture_x (
        .clk   (engine_clk),
        .en    (capture_write || stream_read),
        .write (capture_write),
        .addr  (capture_write ? capture_addr : x_read_addr),
        .wdata (capture_x_word),
        .rdata (x_read_word)
    );

    sram_1p_512x32 u_capture_y (
        .clk   (engine_clk),
        .en    (capture_write || stream_read),
        .write (capture_write),
        .addr  (capture_write ? capture_addr : y_read_addr),
        .wdata (capture_y_word),
        .rdata (y_read_word)
    );

    // BASIS
    logic                   stream_step;
    logic                   x_half;
    logic                   y_half;
    logic                   align_mode;
    logic [12:0]            align_x;
    logic [LANES-1:0][12:0] align_y;
    logic [9:0][16:0]       terms;

    basis_gen #(
        .LANES (LANES)
    ) u_basis (
        .clk        (engine_clk),
        .rst_n      (rst_n),
        .step_valid (stream_step),
        .x_half     (x_half),
        .y_half     (y_half),
        .x_word     (x_read_word),
        .y_word     (y_read_word),
        .align_x    (align_x),
        .align_y    (align_y),
        .terms      (terms)
    );

    // GRAM
    logic        gram_en;
    logic        gram_write;
    logic [5:0]  gram_addr;
    logic [63:0] gram_wdata;
    logic [63:0] gram_rdata;
    logic [47:0] gram_q;

    sram_1p_64x64 u_gram (
        .clk   (engine_clk),
        .en    (gram_en),
        .write (gram_write),
        .addr  (gram_addr),
        .wdata (gram_wdata),
        .rdata (gram_rdata)
    );

    always_ff @(posedge engine_clk) begin
        gram_q <= gram_rdata[47:0];
    end

    // LANES
    logic [LANES-1:0]        issue_valid;
    logic [LANES-1:0]        issue_first;
    logic [LANES-1:0]        issue_last;
    logic [LANES-1:0]        issue_sub;
    logic [LANES-1:0][1:0]   issue_x_sel;
    logic [LANES-1:0][1:0]   issue_y_sel;
    logic [LANES-1:0][1:0]   issue_init_sel;
    logic [LANES-1:0][8:0]   issue_imm;
    logic [LANES-1:0][4:0]   issue_shift;
    logic [LANES-1:0][2:0]   issue_dest;
    logic [LANES-1:0][5:0]   issue_dest_addr;
    logic [LANES-1:0][7:0]   term_select;
    logic [LANES-1:0][4:0]   read_addr0;
    logic [LANES-1:0][4:0]   read_addr1;
    logic [LANES-1:0][17:0]  read_data0;
    logic [LANES-1:0][17:0]  read_data1;
    logic [LANES-1:0]        result_valid;
    logic [LANES-1:0][2:0]   result_dest;
    logic [LANES-1:0][5:0]   result_addr;
    logic [LANES-1:0][47:0]  result;
    logic [LANES-1:0]        register_write;
    logic [LANES-1:0][4:0]   write_addr;
    logic [LANES-1:0][17:0]  write_data;
    logic [17:0]             reciprocal;

    for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
        mac_lane u_mac (
            .clk             (engine_clk),
            .rst_n           (rst_n),
            .flush           (flush),
            .issue_valid     (issue_valid[lane]),
            .issue_first     (issue_first[lane]),
            .issue_last      (issue_last[lane]),
            .issue_sub       (issue_sub[lane]),
            .issue_x_sel     (issue_x_sel[lane]),
            .issue_y_sel     (issue_y_sel[lane]),
            .issue_init_sel  (issue_init_sel[lane]),
            .issue_imm       (issue_imm[lane]),
            .issue_shift     (issue_shift[lane]),
            .issue_dest      (issue_dest[lane]),
            .issue_dest_addr (issue_dest_addr[lane]),
            .term_select     (term_select[lane]),
            .align_mode      (align_mode),
            .read_data0      (read_data0[lane]),
            .read_data1      (read_data1[lane]),
            .gram_value      (gram_q[17:0]),
            .reciprocal      (reciprocal),
            .terms           (terms),
            .align_x         (align_x),
            .align_y         (align_y[lane]),
            .result_valid    (result_valid[lane]),
            .result_dest     (result_dest[lane]),
            .result_addr     (result_addr[lane]),
            .result          (result[lane]),
            .register_write  (register_write[lane])
        );

        assign write_addr[lane] = result_addr[lane][4:0];
        assign write_data[lane] = result[lane][17:0];
    end

    lane_regfile #(
        .LANES (LANES)
    ) u_regfile (
        .clk          (engine_clk),
        .test_enable  (test_enable),
        .read_addr0   (read_addr0),
        .read_addr1   (read_addr1),
        .read_data0   (read_data0),
        .read_data1   (read_data1),
        .write_enable (register_write),
        .write_addr   (write_addr),
        .write_data   (write_data)
    );

    // SHARED RESULT
    // At most one lane a cycle finishes an op for gram, the divider or the table writer.
    logic        shared_valid;
    logic [2:0]  shared_dest;
    logic [5:0]  shared_addr;
    logic [17:0] shared_value;

    always_comb begin
        shared_valid = 1'b0;
        shared_dest  = '0;
        shared_addr  = '0;
        shared_value = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (result_valid[lane] && result_dest[lane] != DEST_REGISTER && result_dest[lane] != DEST_STREAM) begin
                shared_valid = 1'b1;
                shared_dest  = shared_dest | result_dest[lane];
                shared_addr  = shared_addr | result_addr[lane];
                shared_value = shared_value | write_data[lane];
            end
        end
    end

    // DIVIDER
    logic       divide_done;
    logic       divide_bad;
    logic [4:0] beta;

    serial_divider u_divider (
        .clk          (engine_clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .clock_enable (solve_on),
        .flush        (flush),
        .start        (shared_valid && shared_dest == DEST_DIVIDER),
        .pivot        (shared_value),
        .done         (divide_done),
        .bad          (divide_bad),
        .reciprocal   (reciprocal),
        .beta         (beta)
    );

    // NORMALIZER
    logic        sum_clear;
    logic        sum_valid;
    logic [47:0] sum_value;
    logic        normalize_start;
    logic        normalize_request;
    logic        normalize_write;
    logic [5:0]  normalize_addr;
    logic [17:0] normalize_data;
    logic        normalize_done;

    normalizer u_normalizer (
        .clk           (engine_clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .pass_enable   (normalize_solve_on),
        .flush         (flush),
        .clear         (sum_clear),
        .sum_valid     (sum_valid),
        .sum_value     (sum_value),
        .start         (normalize_start),
        .diag_load     (diag_load),
        .read_data     (gram_q),
        .request       (normalize_request),
        .request_write (normalize_write),
        .request_addr  (normalize_addr),
        .request_data  (normalize_data),
        .done          (normalize_done),
        .exponent      (exponent)
    );

    // SEQUENCER
    solver_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk                (engine_clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .cmd_start          (cmd_start),
        .cmd_trigger        (cmd_trigger),
        .cmd_abort          (cmd_abort),
        .use_held           (use_held),
        .write_page         (write_page),
        .busy               (busy),
        .phase              (phase),
        .error              (error),
        .delay              (delay),
        .tab_begin          (tab_begin),
        .done               (done),
        .flush              (flush),
        .capture_on         (capture_on),
        .normalize_solve_on (normalize_solve_on),
        .solve_on           (solve_on),
        .capture_start      (capture_start),
        .capture_done       (capture_done),
        .held               (held),
        .stream_read        (stream_read),
        .x_read_addr        (x_read_addr),
        .y_read_addr        (y_read_addr),
        .stream_step        (stream_step),
        .x_half             (x_half),
        .y_half             (y_half),
        .align_mode         (align_mode),
        .issue_valid        (issue_valid),
        .issue_first        (issue_first),
        .issue_last         (issue_last),
        .issue_sub          (issue_sub),
        .issue_x_sel        (issue_x_sel),
        .issue_y_sel        (issue_y_sel),
        .issue_init_sel     (issue_init_sel),
        .issue_imm          (issue_imm),
        .issue_shift        (issue_shift),
        .issue_dest         (issue_dest),
        .issue_dest_addr    (issue_dest_addr),
        .read_addr0         (read_addr0),
        .read_addr1         (read_addr1),
        .term_select        (term_select),
        .stream_result      (result_valid[0] && result_dest[0] == DEST_STREAM),
        .lane_result        (result),
        .shared_valid       (shared_valid),
        .shared_dest        (shared_dest),
        .shared_addr        (shared_addr),
        .shared_value       (shared_value),
        .gram_en            (gram_en),
        .gram_write         (gram_write),
        .gram_addr          (gram_addr),
        .gram_wdata         (gram_wdata),
        .sum_clear          (sum_clear),
        .sum_valid          (sum_valid),
        .sum_value          (sum_value),
        .normalize_start    (normalize_start),
        .normalize_request  (normalize_request),
        .normalize_write    (normalize_write),
        .normalize_addr     (normalize_addr),
        .normalize_data     (normalize_data),
        .normalize_done     (normalize_done),
        .divide_done        (divide_done),
        .divide_bad         (divide_bad),
        .reciprocal         (reciprocal),
        .beta               (beta),
        .tw_valid           (tw_valid),
        .tw_tap             (tw_tap),
        .tw_addr            (tw_addr),
        .tw_data            (tw_data)
    );

endmodule
