// Capture of 1,024 successive (x, y) pairs into the two sample buffers.
module capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        clock_enable,  // capture
    input  logic        start,
    input  logic        stop,

    // SAMPLES
    input  logic        x_valid,
    input  logic [11:0] x_code,
    input  logic        y_valid,
    input  logic [11:0] y_data,

    // BUFFER WRITE
    output logic        write,
    output logic [8:0]  write_addr,
    output logic [31:0] x_word,
    output logic [31:0] y_word,

    // STATUS
    output logic        done,
    output logic        held,
    output logic        restart_event
);

    // CAPTURE CLOCK
    logic capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    // X DELAY
    // Three stages match the ADC front end. The clock is stopped outside the capture phase, so the
    // valid bits are cleared at a start to drop the codes left from the previous capture.
    logic [2:0]       delay_valid;
    logic [2:0][11:0] delay_code;

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            delay_valid <= '0;
        else if (start)
            delay_valid <= '0;
        else
            delay_valid <= {delay_valid[1:0], x_valid};
    end

    always_ff @(posedge capture_clk) begin
        delay_code <= {delay_code[1:0], x_code};
    end

    // PAIR COUNT
    logic        running;
    logic [9:0]  count;
    logic        pair;
    logic [11:0] x_even;
    logic [11:0] y_even;

    assign pair = running && !stop && delay_valid[2] && y_valid;

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            running       <= 1'b0;
            count         <= '0;
            done          <= 1'b0;
            held          <= 1'b0;
            restart_event <= 1'b0;
        end else begin
            done          <= 1'b0;
            restart_event <= 1'b0;
            if (start) begin
                running <= 1'b1;
                count   <= '0;
                held    <= 1'b0;
            end else if (stop) begin
                running <= 1'b0;
            end else if (pair) begin
                count <= count + 10'd1;
                if (count == 10'd1023) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                    held    <= 1'b1;
                end
            end else if (running && count != '0) begin
                count         <= '0;
                restart_event <= 1'b1;
            end
        end
    end

    // BUFFER WRITE
    // Even samples wait in a register, and each odd sample writes the pair of words.
    always_ff @(posedge capture_clk) begin
        if (pair && !count[0]) begin
            x_even <= delay_code[2];
            y_even <= y_data;
        end
        if (pair && count[0]) begin
            write_addr <= count[9:1];
            x_word     <= {4'd0, delay_code[2], 4'd0, x_even};
            y_word     <= {4'd0, y_data, 4'd0, y_even};
        end
    end

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            write <= 1'b0;
        else
            write <= pair && count[0];
    end

endmodule
