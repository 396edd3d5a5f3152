`timescale 1ns/1ps

// Unit bench of cdc_handshake: handshakes in both directions, and a source reset asserted with skew in
// mid-handshake. The skew is modelled by clearing request_flag and releasing (the flops that the reset reaches
// first) 0.1 ns before a source clock edge and asserting the reset at the other flops 0.1 ns after it.
module cdc_tb;

    localparam real SOURCE_PERIOD      = 10.0;
    localparam real DESTINATION_PERIOD = 8.0;

    logic source_clk = 1'b0;
    logic destination_clk = 1'b0;
    logic source_rst_n = 1'b0;
    logic destination_rst_n = 1'b0;

    always #(SOURCE_PERIOD / 2.0) source_clk = !source_clk;
    always #(DESTINATION_PERIOD / 2.0) destination_clk = !destination_clk;

    logic       source_start = 1'b0;
    logic [7:0] source_request = '0;
    logic       source_ready;
    logic       source_peer_ready;
    logic       source_done;
    logic       source_abort;
    logic [7:0] source_response;
    logic       destination_request;
    logic       destination_active;
    logic [7:0] destination_data;
    logic       destination_respond = 1'b0;
    logic [7:0] destination_response = '0;

    cdc_handshake #(
        .REQUEST_WIDTH  (8),
        .RESPONSE_WIDTH (8)
    ) dut (
        .source_clk           (source_clk),
        .source_rst_n         (source_rst_n),
        .source_start         (source_start),
        .source_request       (source_request),
        .source_ready         (source_ready),
        .source_peer_ready    (source_peer_ready),
        .source_done          (source_done),
        .source_abort         (source_abort),
        .source_response      (source_response),
        .destination_clk      (destination_clk),
        .destination_rst_n    (destination_rst_n),
        .destination_request  (destination_request),
        .destination_active   (destination_active),
        .destination_data     (destination_data),
        .destination_respond  (destination_respond),
        .destination_response (destination_response)
    );

    int    failures = 0;
    string test;

    task automatic fail(input string message);
        failures++;
        $display("ERROR %s: %s at %0t", test, message, $time);
    endtask

    // The destination answers every request with the request's bitwise inverse, after respond_delay cycles.
    int respond_delay = 2;

    always @(posedge destination_clk) begin
        if (destination_request) begin
            fork
                begin
                    repeat (respond_delay) @(negedge destination_clk);
                    destination_response = ~destination_data;
                    destination_respond  = 1'b1;
                    @(negedge destination_clk);
                    destination_respond  = 1'b0;
                end
            join_none
        end
    end

    // The held request must not change while the destination sees the request.
    logic [7:0] data_at_request;
    bit         watching = 1'b0;

    always @(posedge destination_clk) begin
        if (destination_request) begin
            data_at_request <= destination_data;
            watching        <= 1'b1;
        end else if (!destination_active) begin
            watching <= 1'b0;
        end
        if (watching && destination_active && destination_data != data_at_request)
            fail($sformatf("destination_data %02h changed from %02h in mid-handshake", destination_data, data_at_request));
    end

    task automatic wait_ready();
        int limit;
        limit = 0;
        while (!source_ready) begin
            @(negedge source_clk);
            limit++;
            if (limit > 100) begin
                fail("source_ready never rose");
                return;
            end
        end
    endtask

    task automatic start(input logic [7:0] value);
        wait_ready();
        source_request = value;
        source_start   = 1'b1;
        @(negedge source_clk);
        source_start   = 1'b0;
        source_request = 8'h00;      // the source may move its data once the request has risen
    endtask

    task automatic handshake(input logic [7:0] value);
        int limit;
        start(value);
        limit = 0;
        while (!source_done) begin
            @(negedge source_clk);
            limit++;
            if (limit > 100) begin
                fail("no source_done");
                return;
            end
        end
        if (source_response != ~value)
            fail($sformatf("response %02h for request %02h", source_response, value));
    endtask

    task automatic reset_both();
        source_rst_n      = 1'b0;
        destination_rst_n = 1'b0;
        repeat (3) @(negedge source_clk);
        source_rst_n      = 1'b1;
        destination_rst_n = 1'b1;
        repeat (2) @(negedge source_clk);
    endtask

    // Source reset in mid-handshake, reaching request_flag and releasing before the edge and the rest after it.
    task automatic skewed_reset(input logic [7:0] value);
        respond_delay = 40;          // the destination is still working when the reset comes
        start(value);
        repeat (4) @(negedge destination_clk);
        if (!destination_active)
            fail("request not seen before the reset");
        @(posedge source_clk);
        #(SOURCE_PERIOD - 0.1);
        force dut.request_flag = 1'b0;
        force dut.releasing    = 1'b0;
        source_request = 8'h00;      // the bank at its reset values
        #0.2;
        source_rst_n = 1'b0;
        #0.1;
        release dut.request_flag;
        release dut.releasing;
        repeat (4) @(negedge source_clk);
        if (destination_data != value)
            fail($sformatf("held request %02h after the skewed reset, %02h before it", destination_data, value));
        source_rst_n = 1'b1;
        respond_delay = 2;
        wait (!destination_active);
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "all";
        reset_both();

        if (test == "all" || test == "handshake") begin
            handshake(8'h5A);
            handshake(8'hC3);
            handshake(8'h01);
        end

        if (test == "all" || test == "skewed_reset") begin
            skewed_reset(8'hA5);
            repeat (10) @(negedge source_clk);
            handshake(8'h3C);        // the hold follows the request again after the reset
        end

        repeat (10) @(negedge source_clk);
        if (failures == 0)
            $display("BENCH PASS %s", test);
        else
            $display("BENCH FAIL %s (%0d errors)", test, failures);
        $finish;
    end

    initial begin
        #100000;
        $display("BENCH FAIL %s: watchdog", test);
        $finish;
    end

endmodule
