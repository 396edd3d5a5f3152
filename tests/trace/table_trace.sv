// Trace of the tap delay line and the table accesses, bound into the design.
module table_trace_taps (
    input logic               clk,
    input logic               valid_5,
    input logic               bypass_5,
    input logic signed [15:0] sample_5,
    input logic signed [15:0] history_1,
    input logic signed [15:0] history_2,
    input logic [2:0][8:0]    table_address
);

    // Stage 5 holds the sample, its two predecessors and the three words it reads
    logic signed [15:0] history_3;

    always @(posedge clk) begin
        if (valid_5) begin
            history_3 <= history_2;
        end
    end

    always @(posedge clk) begin
        if (valid_5) begin
            $display("TRACE %0.1f ns: sample %0d, history %0d %0d, words %0d %0d %0d, bypass %0d", $realtime,
                     sample_5, history_2, history_3, table_address[0], table_address[1], table_address[2], bypass_5);
        end
    end

endmodule

module table_trace_writes (
    input logic       clk,
    input logic       b_en,
    input logic       b_write,
    input logic [8:0] b_addr
);

    always @(posedge clk) begin
        if (b_en && b_write) begin
            $display("TRACE %0.1f ns: %m writes word %0d", $realtime, b_addr);
        end
    end

endmodule

module table_trace_control (
    input logic       clk,
    input logic [2:0] shadow_load,
    input logic       active_page,
    input logic [1:0] page_valid
);

    always @(posedge clk) begin
        if (shadow_load[0]) begin
            $display("TRACE %0.1f ns: configuration applied", $realtime);
        end
    end

    always @(active_page or page_valid) begin
        $display("TRACE %0.1f ns: page %0d, valid %02b", $realtime, active_page, page_valid);
    end

endmodule

bind tx_dpd table_trace_taps u_table_trace_taps (
    .clk           (clk),
    .valid_5       (valid[5]),
    .bypass_5      (bypass[5]),
    .sample_5      (direct[5]),
    .history_1     (history_1),
    .history_2     (history_2),
    .table_address (table_address)
);

bind sram_2p_512x32 table_trace_writes u_table_trace_writes (
    .clk     (clk),
    .b_en    (b_en),
    .b_write (b_write),
    .b_addr  (b_addr)
);

bind core_ctrl table_trace_control u_table_trace_control (
    .clk         (clk),
    .shadow_load (shadow_load),
    .active_page (active_page),
    .page_valid  (page_valid)
);
