`timescale 1ns/1ps

// Cycle figures of the interface measured at the ports of dpd_top: update durations, the first pair's place
// against the start command, and table window wait states.
module interface_tb;

    // CLOCKS AND RESETS
    real core_period = 8.0;
    real hclk_phase  = 1.3;

    logic core_clk = 1'b0;
    logic hclk = 1'b0;
    logic core_rst_n = 1'b0;
    logic hresetn = 1'b0;

    initial begin
        void'($value$plusargs("core_period=%f", core_period));
        void'($value$plusargs("hclk_phase=%f", hclk_phase));
        fork
            forever #(core_period / 2.0) core_clk = !core_clk;
            begin
                #(hclk_phase);
                forever #5.0 hclk = !hclk;
            end
        join
    end

    // Core edges so far; cycle k lies between core edges k and k + 1
    longint cycle = 0;
    longint cycle_at_hclk = 0;

    always @(posedge core_clk) cycle = cycle + 1;
    always @(posedge hclk) cycle_at_hclk = cycle;

    // DUT
    logic        sample_valid = 1'b1;
    logic [15:0] sample_data = '0;
    logic        dac_valid;
    logic [11:0] dac_code;
    logic        adc_valid = 1'b1;
    logic [11:0] adc_data = '0;
    logic        ahb_hsel = 1'b0;
    logic [13:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = '0;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        ahb_irq;
    logic [7:0]  scan_out;

    dpd_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .sample_valid  (sample_valid),
        .sample_data   (sample_data),
        .dac_valid     (dac_valid),
        .dac_code      (dac_code),
        .adc_valid     (adc_valid),
        .adc_data      (adc_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd3),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // SAMPLES AND PHOTODIODE LOOP
    // A soft LED curve with a five-cycle loop, or, with tag set, adc_data carrying the cycle number.
    bit          tag = 1'b0;
    logic [11:0] dac_history [16];

    always @(posedge core_clk) begin
        real drive;
        int  light;
        dac_history[cycle % 16] = dac_code;
        #0.5;
        sample_data <= 16'($urandom_range(0, 16'h5000)) - 16'h2000;
        if (tag) begin
            adc_data <= cycle[11:0];
        end else begin
            drive = dac_history[(cycle + 11) % 16] / 4096.0;
            light = int'(4096.0 * drive / ((1.0 + (drive / 0.95) ** 4) ** 0.25));
            adc_data <= light > 4095 ? 12'd4095 : 12'(light);
        end
    end

    // AHB-LITE MASTER
    // One transfer at a time. The data phase ends at the hclk edge that samples ahb_hreadyout high.
    localparam logic [13:0] A_CONFIG     = 14'h004;
    localparam logic [13:0] A_COMMAND    = 14'h024;
    localparam logic [13:0] A_STATUS     = 14'h028;
    localparam logic [13:0] A_IRQ_STATUS = 14'h034;
    localparam logic [13:0] A_IRQ_ENABLE = 14'h038;

    logic [31:0] read_data;
    int          waits;
    longint      done_cycle;
    bit          error;

    task automatic transfer(input bit write, input logic [13:0] address, input logic [31:0] data);
        @(posedge hclk);
        #0.1;
        ahb_hsel   = 1'b1;
        ahb_haddr  = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        @(posedge hclk);
        #0.1;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = data;
        waits      = 0;
        forever begin
            @(negedge hclk);
            if (ahb_hreadyout)
                break;
            waits++;
        end
        read_data = ahb_hrdata;
        error     = ahb_hresp;
        @(posedge hclk);
        done_cycle = cycle;
    endtask

    task automatic write_register(input logic [13:0] address, input logic [31:0] data);
        transfer(1'b1, address, data);
    endtask

    task automatic wait_idle();
        forever begin
            transfer(1'b0, A_STATUS, '0);
            if (!read_data[0])
                break;
            repeat (200) @(posedge hclk);
        end
    endtask

    // irq_cycle counts core edges up to the hclk edge that first samples ahb_irq high
    longint irq_cycle;

    task automatic wait_irq();
        forever begin
            @(negedge hclk);
            if (ahb_irq)
                break;
        end
        @(posedge hclk);
        irq_cycle = cycle;
    endtask

    task automatic random_offset();
        repeat ($urandom_range(0, 7)) @(posedge core_clk);
        repeat ($urandom_range(0, 3)) @(posedge hclk);
    endtask

    // PROBES
    // Sampled in mid-cycle. The capture sees a pair three cycles after it stood at the pins.
    longint done_seen = -1;
    longint pair_seen = -1;
    int     pair_tag;
    longint pins_pair = -1;
    bit     watch_pair = 1'b0;
    bit     watch_pins = 1'b0;

    always @(negedge core_clk) begin
        if (dut.u_engine.done)
            done_seen = cycle;
        if (watch_pair && pair_seen < 0 && dut.u_engine.u_capture.pair && dut.u_engine.u_capture.count == '0) begin
            pair_seen = cycle;
            pair_tag  = int'(dut.u_engine.u_capture.y_data);
        end
        if (watch_pins && pins_pair < 0 && dac_valid && adc_valid)
            pins_pair = cycle;
    end

    // MEASUREMENTS
    string test;
    int    repeats = 3;
    int    seed = 1;
    bit    auto_swap;

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "update";
        void'($value$plusargs("repeats=%d", repeats));
        void'($value$plusargs("seed=%d", seed));
        auto_swap = $test$plusargs("auto_swap");
        void'($urandom(seed));

        #100;
        core_rst_n = 1'b1;
        @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        repeat (20) @(posedge hclk);
        write_register(A_IRQ_ENABLE, 32'h3);
        write_register(A_CONFIG, auto_swap ? 32'h3 : 32'h1);
        write_register(A_COMMAND, 32'h01);

        // update with a capture, samples flowing before the start command
        if (test == "update") begin
            for (int run = 0; run < repeats; run++) begin
                longint start_cycle;
                random_offset();
                write_register(A_IRQ_STATUS, 32'h3);
                write_register(A_COMMAND, 32'h80);
                start_cycle = done_cycle;
                wait_irq();
                $display("MEASURE update %0d", irq_cycle - start_cycle);
                wait_idle();
            end

        // update with a capture, samples starting after the start command
        end else if (test == "late") begin
            for (int run = 0; run < repeats; run++) begin
                sample_valid = 1'b0;
                repeat (40) @(posedge core_clk);
                random_offset();
                pins_pair = -1;
                watch_pins = 1'b0;
                write_register(A_IRQ_STATUS, 32'h3);
                write_register(A_COMMAND, 32'h80);
                repeat ($urandom_range(0, 5)) @(posedge core_clk);
                watch_pins = 1'b1;
                #0.7;
                sample_valid = 1'b1;
                wait_irq();
                $display("MEASURE late %0d engine %0d interrupt %0d", irq_cycle - pins_pair, done_seen - pins_pair,
                         irq_cycle - done_seen);
                wait_idle();
            end

        // update from a held capture
        end else if (test == "held") begin
            write_register(A_COMMAND, 32'h40);
            wait_idle();
            write_register(A_CONFIG, auto_swap ? 32'h7 : 32'h5);
            write_register(A_COMMAND, 32'h01);
            for (int run = 0; run < repeats; run++) begin
                longint start_cycle;
                random_offset();
                write_register(A_IRQ_STATUS, 32'h3);
                write_register(A_COMMAND, 32'h80);
                start_cycle = done_cycle;
                wait_irq();
                $display("MEASURE held %0d", irq_cycle - start_cycle);
                wait_idle();
            end

        // first pair against the start command, with adc_data carrying the cycle number
        end else if (test == "first_pair") begin
            tag = 1'b1;
            for (int run = 0; run < repeats; run++) begin
                repeat ($urandom_range(30, 60)) @(posedge core_clk);
                repeat ($urandom_range(0, 3)) @(posedge hclk);
                pair_seen  = -1;
                watch_pair = 1'b1;
                write_register(A_COMMAND, 32'h80);
                while (pair_seen < 0)
                    @(posedge core_clk);
                watch_pair = 1'b0;
                $display("MEASURE first_pair %0d front_end %0d", (done_cycle & 4095) - pair_tag,
                         (pair_seen & 4095) - pair_tag);
                write_register(A_COMMAND, 32'h04);
                wait_idle();
            end

        // table window wait states, idle page
        end else if (test == "window") begin
            for (int run = 0; run < repeats; run++) begin
                int write_waits;
                repeat ($urandom_range(0, 7)) @(posedge core_clk);
                transfer(1'b1, 14'h2400 + 14'(4 * run), 32'h1234_0000 + run);
                write_waits = waits;
                repeat ($urandom_range(0, 3)) @(posedge core_clk);
                transfer(1'b0, 14'h2400 + 14'(4 * run), '0);
                if (error || read_data != 32'h1234_0000 + run)
                    $display("ERROR window word %0d read %08h", run, read_data);
                $display("MEASURE window_write %0d window_read %0d", write_waits, waits);
            end
        end
        $finish;
    end

endmodule
