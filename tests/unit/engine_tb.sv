`timescale 1ns/1ps

module engine_tb;

    parameter int LANES = 4;

    localparam real PERIOD_NS    = 8.0;
    localparam int  STREAM_DEPTH = 4096;
    localparam int  WATCHDOG     = 200000;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(PERIOD_NS / 2.0) clk = !clk;

    // DUT
    logic        x_valid = 1'b0;
    logic [11:0] x_code = '0;
    logic        y_valid = 1'b0;
    logic [11:0] y_data = '0;
    logic        cmd_start = 1'b0;
    logic        cmd_trigger = 1'b0;
    logic        cmd_abort = 1'b0;
    logic        use_held = 1'b0;
    logic [15:0] diag_load = '0;
    logic        write_page = 1'b0;
    logic        busy;
    logic [2:0]  phase;
    logic [1:0]  error;
    logic        held;
    logic        restart_event;
    logic [6:0]  delay;
    logic [5:0]  exponent;
    logic        tab_begin;
    logic        done;
    logic        tw_valid;
    logic [1:0]  tw_tap;
    logic [8:0]  tw_addr;
    logic [31:0] tw_data;

    adapt_engine #(
        .LANES (LANES)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (1'b0),
        .x_valid       (x_valid),
        .x_code        (x_code),
        .y_valid       (y_valid),
        .y_data        (y_data),
        .cmd_start     (cmd_start),
        .cmd_trigger   (cmd_trigger),
        .cmd_abort     (cmd_abort),
        .use_held      (use_held),
        .diag_load     (diag_load),
        .write_page    (write_page),
        .busy          (busy),
        .phase         (phase),
        .error         (error),
        .held          (held),
        .restart_event (restart_event),
        .delay         (delay),
        .exponent      (exponent),
        .tab_begin     (tab_begin),
        .done          (done),
        .tw_valid      (tw_valid),
        .tw_tap        (tw_tap),
        .tw_addr       (tw_addr),
        .tw_data       (tw_data)
    );

    // VECTORS
    // stream.hex: one slot a line, {x_valid, y_valid, x, y}; expect.hex: the 768 table words;
    // meta.hex: slots, diagonal load, delay, exponent, error, second diagonal load
    logic [25:0] stream [STREAM_DEPTH];
    logic [31:0] expected [768];
    logic [31:0] meta [8];
    string       vectors;
    string       test;
    int          failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("ERROR %s: %s at %0t", test, message, $time);
    endtask

    // STREAM PLAYER
    // Slot n drives x in cycle start + n and y three cycles later, as the DAC and ADC front end do.
    int  cycle = 0;
    int  stream_start = -1;

    always @(posedge clk) cycle <= cycle + 1;

    always @(negedge clk) begin
        int x_slot;
        int y_slot;
        x_slot = cycle - stream_start;
        y_slot = x_slot - 3;
        x_valid <= 1'b0;
        y_valid <= 1'b0;
        if (stream_start >= 0 && x_slot >= 0 && x_slot < int'(meta[0])) begin
            x_valid <= stream[x_slot][25];
            x_code  <= stream[x_slot][23:12];
        end
        if (stream_start >= 0 && y_slot >= 0 && y_slot < int'(meta[0])) begin
            y_valid <= stream[y_slot][24];
            y_data  <= stream[y_slot][11:0];
        end
    end

    // MONITOR
    // Values are read at the rising edge, before the edge's updates, so a pulse counts once.
    int  writes = 0;
    int  restarts = 0;
    int  dones = 0;
    int  tab_begins = 0;
    int  command_cycle = 0;
    int  update_cycles = 0;
    bit  busy_before = 1'b0;
    bit  check_tables = 1'b0;
    int  phase_cycle = 0;
    logic [2:0] phase_before = '0;

    always @(posedge clk) begin
        if (phase != phase_before) begin
            if (phase_before != 3'd0)
                $display("phase %0d: %0d cycles", phase_before, cycle - phase_cycle);
            phase_cycle  = cycle;
            phase_before = phase;
        end
        if (cmd_start && !busy)
            command_cycle = cycle;
        if (busy_before && !busy)
            update_cycles = cycle - command_cycle;
        busy_before = busy;
        if (restart_event)
            restarts++;
        if (done)
            dones++;
        if (tab_begin)
            tab_begins++;
        if (tw_valid) begin
            if (check_tables) begin
                if (writes >= 768)
                    fail("more than 768 table writes");
                else if (tw_tap != 2'(writes / 256) || tw_addr != {write_page, 8'(writes % 256)})
                    fail($sformatf("write %0d went to tap %0d address %0h", writes, tw_tap, tw_addr));
                else if (tw_data != expected[writes])
                    fail($sformatf("tap %0d index %0d: %08h, model %08h",
                                   writes / 256, writes % 256, tw_data, expected[writes]));
            end
            writes++;
        end
    end

    // COMMANDS
    typedef enum {START, TRIGGER, ABORT} command_t;

    task automatic pulse(input command_t command);
        @(negedge clk);
        cmd_start   = command == START;
        cmd_trigger = command == TRIGGER;
        cmd_abort   = command == ABORT;
        @(negedge clk);
        cmd_start   = 1'b0;
        cmd_trigger = 1'b0;
        cmd_abort   = 1'b0;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_phase(input logic [2:0] target);
        int limit;
        limit = 0;
        while (phase != target) begin
            @(negedge clk);
            limit++;
            if (limit > WATCHDOG) begin
                fail($sformatf("phase %0d never reached", target));
                return;
            end
        end
    endtask

    task automatic wait_idle();
        int limit;
        limit = 0;
        while (busy) begin
            @(negedge clk);
            limit++;
            if (limit > WATCHDOG) begin
                fail("busy never cleared");
                return;
            end
        end
    endtask

    // Start the player once the capture is armed.
    task automatic play_stream();
        wait_phase(3'd1);
        stream_start = cycle + 2;
    endtask

    task automatic run_update(input bit from_held, input bit page);
        use_held     = from_held;
        write_page   = page;
        writes       = 0;
        dones        = 0;
        tab_begins   = 0;
        stream_start = -1;
        fork
            pulse(START);
            if (!from_held)
                play_stream();
        join
        wait_idle();
        wait_cycles(2);
    endtask

    task automatic check_success();
        if (error != 2'd0)
            fail($sformatf("error %0d after the update", error));
        if (writes != 768)
            fail($sformatf("%0d table writes", writes));
        if (dones != 1 || tab_begins != 1)
            fail($sformatf("%0d done and %0d tab_begin pulses", dones, tab_begins));
        if (delay != 7'(meta[2]))
            fail($sformatf("delay %0d, model %0d", delay, meta[2]));
        if (exponent != 6'(meta[3]))
            fail($sformatf("exponent %0d, model %0d", exponent, meta[3]));
        if (!held)
            fail("capture not held after the update");
        $display("update cycles %0d (LANES %0d)", update_cycles, LANES);
    endtask

    task automatic check_abort(input string where);
        if (error != 2'd2)
            fail($sformatf("error %0d after an abort in %s", error, where));
        if (busy || phase != 3'd0)
            fail($sformatf("still busy after an abort in %s", where));
        if (dones != 0)
            fail($sformatf("done after an abort in %s", where));
    endtask

    // TESTS
    task automatic test_update();
        diag_load    = 16'(meta[1]);
        check_tables = 1'b1;
        run_update(1'b0, 1'b1);
        check_success();
    endtask

    task automatic test_restart();
        diag_load    = 16'(meta[1]);
        check_tables = 1'b1;
        restarts     = 0;
        run_update(1'b0, 1'b0);
        check_success();
        if (restarts != 1)
            fail($sformatf("%0d capture restarts, stream has one gap", restarts));
    endtask

    task automatic test_abort();
        diag_load    = 16'(meta[1]);
        check_tables = 1'b0;

        // in capture
        use_held = 1'b0;
        writes   = 0;
        dones    = 0;
        fork
            pulse(START);
            play_stream();
        join
        wait_cycles(400);
        pulse(ABORT);
        wait_cycles(2);
        check_abort("capture");
        if (held)
            fail("capture held after an abort in capture");

        // a trigger captures alone
        stream_start = -1;
        fork
            pulse(TRIGGER);
            play_stream();
        join
        wait_idle();
        wait_cycles(2);
        if (!held || error != 2'd0 || dones != 0 || writes != 0)
            fail("trigger capture did not end held and quiet");

        // in accumulate, then in solve, then in tabulate after some writes
        use_held = 1'b1;
        pulse(START);
        wait_phase(3'd3);
        wait_cycles(3000);
        pulse(ABORT);
        wait_cycles(2);
        check_abort("accumulate");

        pulse(START);
        wait_phase(3'd5);
        wait_cycles(250);
        pulse(ABORT);
        wait_cycles(2);
        check_abort("solve");

        pulse(START);
        wait_phase(3'd6);
        wait_cycles(300);
        pulse(ABORT);
        wait_cycles(2);
        check_abort("tabulate");
        begin
            int writes_then;
            writes_then = writes;
            wait_cycles(50);
            if (writes != writes_then)
                fail("table writes after an abort");
        end
        if (!held)
            fail("held capture lost by an abort");

        // a clean update from the held capture
        check_tables = 1'b1;
        run_update(1'b1, 1'b0);
        check_success();
    endtask

    task automatic test_pivot();
        diag_load    = 16'(meta[1]);
        check_tables = 1'b0;
        run_update(1'b0, 1'b1);
        if (error != 2'd1)
            fail($sformatf("error %0d, the model finds a pivot error", error));
        if (writes != 0 || tab_begins != 0 || dones != 0)
            fail("tabulate ran after a pivot error");

        // the same capture with a diagonal load
        diag_load    = 16'(meta[5]);
        check_tables = 1'b1;
        run_update(1'b1, 1'b1);
        check_success();
    endtask

    // The update adds the diagonal load in effect when its normalize starts: meta[1] is applied in
    // accumulate, after the update started with meta[5], and meta[5] again in mid-normalize.
    task automatic test_load_change();
        diag_load    = 16'(meta[5]);
        check_tables = 1'b1;
        use_held     = 1'b0;
        write_page   = 1'b1;
        writes       = 0;
        dones        = 0;
        tab_begins   = 0;
        stream_start = -1;
        fork
            pulse(START);
            play_stream();
        join
        wait_phase(3'd3);
        wait_cycles(100);
        diag_load = 16'(meta[1]);
        wait_phase(3'd4);
        wait_cycles(60);
        diag_load = 16'(meta[5]);
        wait_idle();
        wait_cycles(2);
        check_success();
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "build/unit_engine/cases/random_d2";
        if (!$value$plusargs("test=%s", test))
            test = "update";
        $readmemh({vectors, "/stream.hex"}, stream);
        $readmemh({vectors, "/expect.hex"}, expected);
        $readmemh({vectors, "/meta.hex"}, meta);

        wait_cycles(5);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(5);

        if (test == "update")
            test_update();
        else if (test == "restart")
            test_restart();
        else if (test == "abort")
            test_abort();
        else if (test == "pivot")
            test_pivot();
        else if (test == "load_change")
            test_load_change();
        else
            fail("unknown test");

        wait_cycles(10);
        if (failures == 0)
            $display("BENCH PASS %s", test);
        else
            $display("BENCH FAIL %s (%0d errors)", test, failures);
        $finish;
    end

    initial begin
        #(PERIOD_NS * 1000000);
        $display("BENCH FAIL %s: watchdog", test);
        $finish;
    end

endmodule
