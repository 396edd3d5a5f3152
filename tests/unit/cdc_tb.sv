`timescale 1ns/1ps

// Unit bench of cdc_handshake: handshakes in both directions, and a source reset asserted with skew in
// mid-handshake. The skew is modelled by clearing request_flag and releasing (the flops that the reset reaches
// first) 0.1 ns before a source clock edge and asserting the reset at the other flops 0.1 ns after it.
// Two tests assert the destination reset around the destination's answer, with the acknowledge flag reached first
// and the peer synchronizer's input up to peer_skew later (answer_reset and reset_after_answer, below).
module cdc_tb;

    localparam real SOURCE_PERIOD      = 10.0;
    localparam real DESTINATION_PERIOD = 8.0;

    logic source_clk = 1'b0;
    logic destination_clk = 1'b0;
    logic source_rst_n = 1'b0;
    logic destination_rst_n = 1'b0;

    // source_pause, when set, lengthens one low phase of the source clock once, so that the tests below step the
    // source clock's phase against the destination's.
    real source_pause = 0.0;
    real source_shift = 0.0;

    initial begin
        real low_phase;
        forever begin
            low_phase    = SOURCE_PERIOD / 2.0 + source_pause;
            source_shift = source_shift + source_pause;
            source_pause = 0.0;
            #(low_phase);
            source_clk   = 1'b1;
            #(SOURCE_PERIOD / 2.0);
            source_clk   = 1'b0;
        end
    end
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

    // The destination answers every request with the request's bitwise inverse, after respond_delay cycles,
    // while auto_answer is set.
    int respond_delay = 2;
    bit auto_answer = 1'b1;

    always @(posedge destination_clk) begin
        if (destination_request && auto_answer) begin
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

    // DESTINATION RESET AROUND THE ANSWER
    // The handshake's outcome is watched from source_start to the end: done with its response, or abort.
    bit         outcome_done;
    bit         outcome_abort;
    bit         outcome_taken;       // the source took the response: it saw the acknowledge
    logic [7:0] outcome_response;
    bit         outcome_watch = 1'b0;

    always @(posedge source_clk) begin
        if (outcome_watch && source_done && !outcome_done && !outcome_abort) begin
            outcome_done     <= 1'b1;
            outcome_response <= source_response;
        end
        if (outcome_watch && source_abort && !outcome_done)
            outcome_abort <= 1'b1;
        if (outcome_watch && dut.response_take)
            outcome_taken <= 1'b1;
    end

    // The destination's reset may reach the peer synchronizer's input up to one crossing budget after the
    // acknowledge flag (set_max_delay of 8.695 ns); +peer_skew=NS replaces the list with one value.
    real peer_skews [$] = '{0.0, 0.5, 2.0, 8.695};
    // How long after the answering edge the reset clears the acknowledge flag in answer_reset
    real flag_delays [3] = '{0.05, 0.5, 2.0};

    // Starts a request with the destination's automatic answer off, and returns at the posedge where the
    // destination sees it. Each call first moves the source clock 0.1 ns later against the destination's; the
    // relative phase of the two clocks repeats every 2 ns of shift (the periods' greatest common divisor), so 100
    // calls step it five times over at 0.1 ns.
    task automatic start_unanswered(input logic [7:0] value);
        auto_answer   = 1'b0;
        source_pause  = 0.1;
        reset_both();
        outcome_done  = 1'b0;
        outcome_abort = 1'b0;
        outcome_taken = 1'b0;
        outcome_watch = 1'b1;
        start(value);
        wait (destination_request);
        @(posedge destination_clk);
    endtask

    // Holds the destination reset, releases it, and waits for the source to end the handshake.
    task automatic end_after_reset(input string what);
        int limit;
        repeat (6) @(negedge source_clk);
        destination_rst_n = 1'b1;
        limit = 0;
        while (!outcome_done && !outcome_abort && limit < 100) begin
            @(negedge source_clk);
            limit++;
        end
        if (!outcome_done && !outcome_abort)
            fail($sformatf("%s: the handshake neither completed nor aborted", what));
        outcome_watch = 1'b0;
        auto_answer   = 1'b1;
    endtask

    // The destination answers value at the next destination edge; returns at that edge.
    task automatic answer(input logic [7:0] value);
        @(negedge destination_clk);
        destination_response = value;
        destination_respond  = 1'b1;
        @(posedge destination_clk);
    endtask

    // The destination reset reaches the acknowledge flag and serving now, and the peer synchronizer's input and
    // the other flops skew later.
    task automatic flag_first_reset(input real skew);
        force dut.acknowledge_flag = 1'b0;
        force dut.serving          = 1'b0;
        #(skew);
        destination_rst_n = 1'b0;
        #0.1;
        release dut.acknowledge_flag;
        release dut.serving;
    endtask

    // An answer in the very destination cycle in which the reset arrives: the reset has reached some of the
    // destination's flops before the edge, so the answer may be corrupt (modelled as 0xEE). The acknowledge flag
    // takes it at the edge and the reset clears the flag flag_delay after it, a pulse that the source may
    // sample; the reset reaches the peer synchronizer's input skew later. The source must not complete the
    // handshake with that answer: it must abort.
    task automatic answer_reset(input real flag_delay, input real skew);
        string what;
        start_unanswered(8'h5A);
        what = $sformatf("source shifted %.1f ns, flag cleared %.2f ns after the edge, peer %.3f ns later",
                         source_shift, flag_delay, skew);
        answer(8'hEE);
        #(flag_delay);
        destination_respond = 1'b0;
        flag_first_reset(skew);
        end_after_reset(what);
        if (outcome_done)
            fail($sformatf("%s: completed with %02h, the answer of the reset's cycle", what, outcome_response));
    endtask

    // A destination that answered (0xA5 for 0x5A) delay after its answering edge is reset, the reset reaching
    // the acknowledge flag first: that opens the response load's request term while the request is still seen
    // (serving is already clear after an answer).
    // The held response must not change, and a completed handshake must carry the answer.
    task automatic reset_after_answer(input real delay, input real skew);
        string what;
        start_unanswered(8'h5A);
        what = $sformatf("source shifted %.1f ns, reset %.1f ns after the answer, peer %.3f ns later",
                         source_shift, delay, skew);
        answer(8'hA5);
        fork
            begin
                @(negedge destination_clk);
                destination_respond  = 1'b0;
                destination_response = 8'hEE;
            end
        join_none
        #(delay);
        flag_first_reset(skew);
        if (dut.response_hold != 8'hA5)
            fail($sformatf("%s: held response %02h", what, dut.response_hold));
        end_after_reset(what);
        if (outcome_done && outcome_response != 8'hA5)
            fail($sformatf("%s: completed with %02h", what, outcome_response));
    endtask

    int answer_runs;
    int answer_aborts;
    int answer_taken;

    initial begin
        real skew_value;
        if ($value$plusargs("peer_skew=%f", skew_value))
            peer_skews = '{skew_value};
    end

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

        if (test == "all" || test == "answer_reset") begin
            answer_runs   = 0;
            answer_aborts = 0;
            answer_taken  = 0;
            for (int k = 0; k < peer_skews.size(); k++) begin
                foreach (flag_delays[m]) begin
                    for (int step = 0; step < 100; step++) begin
                        answer_reset(flag_delays[m], peer_skews[k]);
                        answer_runs++;
                        answer_aborts += outcome_abort;
                        answer_taken  += outcome_taken;
                    end
                end
            end
            $display("answer_reset: %0d runs, the acknowledge taken in %0d, %0d aborted", answer_runs, answer_taken,
                     answer_aborts);
            repeat (10) @(negedge source_clk);
            handshake(8'h69);        // the next handshake after the resets
        end

        if (test == "all" || test == "reset_after_answer") begin
            answer_runs   = 0;
            answer_aborts = 0;
            answer_taken  = 0;
            for (int k = 0; k < peer_skews.size(); k++) begin
                for (int step = 0; step < 100; step++) begin
                    reset_after_answer(0.3 + 0.3 * step, peer_skews[k]);
                    answer_runs++;
                    answer_aborts += outcome_abort;
                    answer_taken  += outcome_taken;
                end
            end
            $display("reset_after_answer: %0d runs, the acknowledge taken in %0d, %0d aborted", answer_runs,
                     answer_taken, answer_aborts);
            repeat (10) @(negedge source_clk);
            handshake(8'h96);
        end

        repeat (10) @(negedge source_clk);
        if (failures == 0)
            $display("BENCH PASS %s", test);
        else
            $display("BENCH FAIL %s (%0d errors)", test, failures);
        $finish;
    end

    initial begin
        #10000000;
        $display("BENCH FAIL %s: watchdog", test);
        $finish;
    end

endmodule
