// MAC lane with operand select, a two-stage 18x18 multiplier, a 48-bit accumulator and a narrowing stage.
module mac_lane (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             flush,

    // ISSUE
    input  logic             issue_valid,
    input  logic             issue_first,
    input  logic             issue_last,
    input  logic             issue_sub,
    input  logic [1:0]       issue_x_sel,
    input  logic [1:0]       issue_y_sel,
    input  logic [1:0]       issue_init_sel,
    input  logic [8:0]       issue_imm,       // immediate is issue_imm * 512
    input  logic [4:0]       issue_shift,
    input  logic [2:0]       issue_dest,
    input  logic [5:0]       issue_dest_addr,
    input  logic [7:0]       term_select,     // basis terms of the accumulate pass, {b, a}
    input  logic             align_mode,

    // OPERANDS
    input  logic [17:0]      read_data0,
    input  logic [17:0]      read_data1,
    input  logic [17:0]      gram_value,
    input  logic [17:0]      reciprocal,
    input  logic [9:0][16:0] terms,
    input  logic [12:0]      align_x,
    input  logic [12:0]      align_y,

    // RESULT
    output logic             result_valid,
    output logic [2:0]       result_dest,
    output logic [5:0]       result_addr,
    output logic [47:0]      result,
    output logic             register_write   // result goes to the register file
);

    localparam logic [1:0] X_REGISTER    = 2'd0;
    localparam logic [1:0] X_IMMEDIATE   = 2'd1;
    localparam logic [1:0] Y_GRAM        = 2'd0;
    localparam logic [1:0] Y_IMMEDIATE   = 2'd1;
    localparam logic [1:0] Y_RECIPROCAL  = 2'd2;
    localparam logic [1:0] INIT_NONE     = 2'd0;
    localparam logic [1:0] INIT_SHIFT12  = 2'd1;
    localparam logic [2:0] DEST_REGISTER = 3'd1;
    localparam logic [2:0] DEST_STREAM   = 3'd5;

    // ISSUE STAGE
    logic        issue_q_valid;
    logic        issue_q_first;
    logic        issue_q_last;
    logic        issue_q_sub;
    logic [1:0]  issue_q_x_sel;
    logic [1:0]  issue_q_y_sel;
    logic [1:0]  issue_q_init_sel;
    logic [8:0]  issue_q_imm;
    logic [4:0]  issue_q_shift;
    logic [2:0]  issue_q_dest;
    logic [5:0]  issue_q_dest_addr;
    logic [3:0]  term_a;
    logic [3:0]  term_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            issue_q_valid <= 1'b0;
        else
            issue_q_valid <= issue_valid && !flush;
    end

    always_ff @(posedge clk) begin
        issue_q_first     <= issue_first;
        issue_q_last      <= issue_last;
        issue_q_sub       <= issue_sub;
        issue_q_x_sel     <= issue_x_sel;
        issue_q_y_sel     <= issue_y_sel;
        issue_q_init_sel  <= issue_init_sel;
        issue_q_imm       <= issue_imm;
        issue_q_shift     <= issue_shift;
        issue_q_dest      <= issue_dest;
        issue_q_dest_addr <= issue_dest_addr;
    end

    // The term select of a pass is taken with its first product and held to its last.
    always_ff @(posedge clk) begin
        if (issue_valid && issue_first && issue_dest == DEST_STREAM) begin
            term_a <= term_select[3:0];
            term_b <= term_select[7:4];
        end
    end

    // OPERAND SELECT
    logic [17:0] immediate;
    logic [17:0] stream_x;
    logic [17:0] stream_y;
    logic [17:0] x_operand;
    logic [17:0] y_operand;

    assign immediate = {issue_q_imm, 9'd0};
    assign stream_x  = align_mode ? 18'($signed(align_x)) : {1'b0, terms[term_a]};
    assign stream_y  = align_mode ? 18'($signed(align_y)) : {1'b0, terms[term_b]};

    always_comb begin
        case (issue_q_x_sel)
            X_REGISTER:  x_operand = read_data1;
            X_IMMEDIATE: x_operand = immediate;
            default:     x_operand = stream_x;
        endcase
        case (issue_q_y_sel)
            Y_GRAM:       y_operand = gram_value;
            Y_IMMEDIATE:  y_operand = immediate;
            Y_RECIPROCAL: y_operand = reciprocal;
            default:      y_operand = stream_y;
        endcase
    end

    logic        operand_valid;
    logic        operand_first;
    logic        operand_last;
    logic        operand_sub;
    logic [1:0]  operand_init_sel;
    logic [4:0]  operand_shift;
    logic [2:0]  operand_dest;
    logic [5:0]  operand_dest_addr;
    logic [17:0] operand_x;
    logic [17:0] operand_y;
    logic [17:0] operand_init;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            operand_valid <= 1'b0;
        else
            operand_valid <= issue_q_valid && !flush;
    end

    always_ff @(posedge clk) begin
        operand_first     <= issue_q_first;
        operand_last      <= issue_q_last;
        operand_sub       <= issue_q_sub;
        operand_init_sel  <= issue_q_init_sel;
        operand_shift     <= issue_q_shift;
        operand_dest      <= issue_q_dest;
        operand_dest_addr <= issue_q_dest_addr;
        operand_x         <= x_operand;
        operand_y         <= y_operand;
        operand_init      <= read_data0;
    end

    // MULTIPLIER, PARTIAL PRODUCTS
    logic        partial_valid;
    logic        partial_first;
    logic        partial_last;
    logic        partial_sub;
    logic [1:0]  partial_init_sel;
    logic [4:0]  partial_shift;
    logic [2:0]  partial_dest;
    logic [5:0]  partial_dest_addr;
    logic [17:0] partial_init;
    logic [27:0] partial_low;    // x * y[8:0]
    logic [26:0] partial_high;   // x * y[17:9]

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            partial_valid <= 1'b0;
        else
            partial_valid <= operand_valid && !flush;
    end

    always_ff @(posedge clk) begin
        partial_first     <= operand_first;
        partial_last      <= operand_last;
        partial_sub       <= operand_sub;
        partial_init_sel  <= operand_init_sel;
        partial_shift     <= operand_shift;
        partial_dest      <= operand_dest;
        partial_dest_addr <= operand_dest_addr;
        partial_init      <= operand_init;
        partial_low       <= 28'($signed(operand_x) * $signed({1'b0, operand_y[8:0]}));
        partial_high      <= 27'($signed(operand_x) * $signed(operand_y[17:9]));
    end

    // MULTIPLIER, PRODUCT AND START VALUE
    logic [35:0] product;
    logic [34:0] init_value;
    logic [34:0] round_value;

    assign product = 36'($signed(partial_low)) + {partial_high, 9'd0};

    always_comb begin
        case (partial_init_sel)
            INIT_NONE:    init_value = '0;
            INIT_SHIFT12: init_value = {{5{partial_init[17]}}, partial_init, 12'd0};
            default:      init_value = {partial_init[17], partial_init, 16'd0};
        endcase
        round_value = '0;
        if (partial_shift != 5'd0)
            round_value[6'(partial_shift) - 6'd1] = 1'b1;
    end

    logic        product_valid;
    logic        product_first;
    logic        product_last;
    logic [4:0]  product_shift;
    logic [2:0]  product_dest;
    logic [5:0]  product_dest_addr;
    logic [35:0] product_term;
    logic        product_carry;
    logic [34:0] product_base;     // start value, sign-extended from bit 34

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= partial_valid && !flush;
    end

    // A subtraction adds the inverted product and a carry. The rounding bit always lies below the
    // shifted initial value, so an OR adds them.
    always_ff @(posedge clk) begin
        product_first     <= partial_first;
        product_last      <= partial_last;
        product_shift     <= partial_shift;
        product_dest      <= partial_dest;
        product_dest_addr <= partial_dest_addr;
        product_term      <= partial_sub ? ~product : product;
        product_carry     <= partial_sub;
        product_base      <= init_value | round_value;
    end

    // ACCUMULATOR
    logic [47:0] accumulator;
    logic [47:0] addend;
    logic        sum_valid;
    logic [4:0]  sum_shift;
    logic [2:0]  sum_dest;
    logic [5:0]  sum_dest_addr;

    assign addend = product_first ? 48'($signed(product_base)) : accumulator;

    // The sum is split at bit 24. The upper half is formed for both carries and chosen by the carry out of the
    // lower half, so no carry runs through all 48 bits. Each operand of the upper sum with a carry in gets a
    // low 1, which keeps it one adder of its own.
    logic [47:0] term;
    logic [24:0] sum_low;
    logic [23:0] sum_high;
    logic [24:0] sum_high_carry;

    assign term           = 48'($signed(product_term));
    assign sum_low        = {1'b0, addend[23:0]} + {1'b0, term[23:0]} + 25'(product_carry);
    assign sum_high       = addend[47:24] + term[47:24];
    assign sum_high_carry = {addend[47:24], 1'b1} + {term[47:24], 1'b1};

    always_ff @(posedge clk) begin
        if (product_valid)
            accumulator <= {sum_low[24] ? sum_high_carry[24:1] : sum_high, sum_low[23:0]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= product_valid && product_last && !flush;
    end

    always_ff @(posedge clk) begin
        sum_shift     <= product_shift;
        sum_dest      <= product_dest;
        sum_dest_addr <= product_dest_addr;
    end

    // NARROWING STAGE
    logic [47:0] shifted;
    logic [17:0] narrowed;

    assign shifted = $signed(accumulator) >>> sum_shift;

    always_comb begin
        if (!shifted[47] && shifted[46:17] != '0)
            narrowed = 18'h1FFFF;
        else if (shifted[47] && shifted[46:17] != '1)
            narrowed = 18'h20000;
        else
            narrowed = shifted[17:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid   <= 1'b0;
            register_write <= 1'b0;
        end else begin
            result_valid   <= sum_valid && !flush;
            register_write <= sum_valid && sum_dest == DEST_REGISTER && !flush;
        end
    end

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            result      <= sum_dest == DEST_STREAM ? accumulator : 48'($signed(narrowed));
            result_dest <= sum_dest;
            result_addr <= sum_dest_addr;
        end
    end

endmodule
