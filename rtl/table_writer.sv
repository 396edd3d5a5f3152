// Table writer: turns the breakpoint values of each tap into value and slope words on port B.
module table_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        clock_enable,  // tabulate
    input  logic        flush,
    input  logic        start,
    input  logic        write_page,

    // BREAKPOINTS, in order of tap and index
    input  logic        point_valid,
    input  logic [17:0] point_value,

    // PORT B
    output logic        tw_valid,
    output logic [1:0]  tw_tap,
    output logic [8:0]  tw_addr,
    output logic [31:0] tw_data,
    output logic        finished
);

    function automatic logic [15:0] saturate16(input logic [18:0] value);
        if (!value[18] && value[17:15] != 3'b000)
            return 16'h7FFF;
        else if (value[18] && value[17:15] != 3'b111)
            return 16'h8000;
        else
            return value[15:0];
    endfunction

    // WRITER CLOCK
    logic writer_clk;

    clock_gate u_writer_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (writer_clk)
    );

    // INPUT REGISTER
    logic        point_q_valid;
    logic [17:0] point_q;

    always_ff @(posedge writer_clk or negedge rst_n) begin
        if (!rst_n)
            point_q_valid <= 1'b0;
        else
            point_q_valid <= point_valid && !flush;
    end

    always_ff @(posedge writer_clk) begin
        point_q <= point_value;
    end

    // POSITION
    logic [1:0]  tap;
    logic [8:0]  index;
    logic [17:0] previous;
    logic [18:0] step;

    assign step = 19'($signed(point_q)) - 19'($signed(previous));

    always_ff @(posedge writer_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap   <= '0;
            index <= '0;
        end else if (start) begin
            tap   <= '0;
            index <= '0;
        end else if (point_q_valid) begin
            if (index == 9'd256) begin
                index <= '0;
                tap   <= tap + 2'd1;
            end else begin
                index <= index + 9'd1;
            end
        end
    end

    // WRITE
    always_ff @(posedge writer_clk or negedge rst_n) begin
        if (!rst_n) begin
            tw_valid <= 1'b0;
            finished <= 1'b0;
            tw_tap   <= '0;
            tw_addr  <= '0;
            tw_data  <= '0;
        end else begin
            tw_valid <= point_q_valid && index != '0 && !flush;
            finished <= point_q_valid && index == 9'd256 && tap == 2'd2 && !flush;
            if (point_q_valid) begin
                tw_tap  <= tap;
                tw_addr <= {write_page, 8'(index - 9'd1)};
                tw_data <= {saturate16(step), saturate16(19'($signed(previous)))};
            end
        end
    end

    always_ff @(posedge writer_clk) begin
        if (point_q_valid)
            previous <= point_q;
    end

endmodule
