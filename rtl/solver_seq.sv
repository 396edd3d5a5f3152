// Update sequencer: phases, lane issue, gram port and table writer.
module solver_seq #(
    parameter int LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_enable,

    // COMMANDS AND STATUS
    input  logic                    cmd_start,
    input  logic                    cmd_trigger,
    input  logic                    cmd_abort,
    input  logic                    use_held,
    input  logic                    write_page,
    output logic                    busy,
    output logic [2:0]              phase,
    output logic [1:0]              error,
    output logic [6:0]              delay,
    output logic                    tab_begin,
    output logic                    done,
    output logic                    flush,

    // PHASE FLAGS, which open the clock gates of the units
    output logic                    capture_on,
    output logic                    normalize_solve_on,
    output logic                    solve_on,

    // CAPTURE
    output logic                    capture_start,
    input  logic                    capture_done,
    input  logic                    held,

    // CAPTURE BUFFER READS
    output logic                    stream_read,
    output logic [8:0]              x_read_addr,
    output logic [8:0]              y_read_addr,
    output logic                    stream_step,
    output logic                    x_half,
    output logic                    y_half,
    output logic                    align_mode,

    // LANE ISSUE
    output logic [LANES-1:0]        issue_valid,
    output logic [LANES-1:0]        issue_first,
    output logic [LANES-1:0]        issue_last,
    output logic [LANES-1:0]        issue_sub,
    output logic [LANES-1:0][1:0]   issue_x_sel,
    output logic [LANES-1:0][1:0]   issue_y_sel,
    output logic [LANES-1:0][1:0]   issue_init_sel,
    output logic [LANES-1:0][8:0]   issue_imm,
    output logic [LANES-1:0][4:0]   issue_shift,
    output logic [LANES-1:0][2:0]   issue_dest,
    output logic [LANES-1:0][5:0]   issue_dest_addr,
    output logic [LANES-1:0][4:0]   read_addr0,
    output logic [LANES-1:0][4:0]   read_addr1,
    output logic [LANES-1:0][7:0]   term_select,

    // LANE RESULTS
    input  logic                    stream_result,   // lane 0 holds the sums of a pass
    input  logic [LANES-1:0][47:0]  lane_result,
    input  logic                    shared_valid,    // one narrowed result for gram, divider or table
    input  logic [2:0]              shared_dest,
    input  logic [5:0]              shared_addr,
    input  logic [17:0]             shared_value,

    // GRAM PORT
    output logic                    gram_en,
    output logic                    gram_write,
    output logic [5:0]              gram_addr,
    output logic [63:0]             gram_wdata,

    // NORMALIZER
    output logic                    sum_clear,
    output logic                    sum_valid,
    output logic [47:0]             sum_value,
    output logic                    normalize_start,
    input  logic                    normalize_request,
    input  logic                    normalize_write,
    input  logic [5:0]              normalize_addr,
    input  logic [17:0]             normalize_data,
    input  logic                    normalize_done,

    // DIVIDER
    input  logic                    divide_done,
    input  logic                    divide_bad,
    input  logic [17:0]             reciprocal,
    input  logic [4:0]              beta,

    // TABLE WRITE
    output logic                    tw_valid,
    output logic [1:0]              tw_tap,
    output logic [8:0]              tw_addr,
    output logic [31:0]             tw_data
);

    // ENCODINGS
    localparam logic [2:0] PHASE_IDLE       = 3'd0;
    localparam logic [2:0] PHASE_CAPTURE    = 3'd1;
    localparam logic [2:0] PHASE_ALIGN      = 3'd2;
    localparam logic [2:0] PHASE_ACCUMULATE = 3'd3;
    localparam logic [2:0] PHASE_NORMALIZE  = 3'd4;
    localparam logic [2:0] PHASE_SOLVE      = 3'd5;
    localparam logic [2:0] PHASE_TABULATE   = 3'd6;

    localparam logic [1:0] ERROR_PIVOT = 2'd1;
    localparam logic [1:0] ERROR_ABORT = 2'd2;

    localparam logic [1:0] X_REGISTER   = 2'd0;
    localparam logic [1:0] X_IMMEDIATE  = 2'd1;
    localparam logic [1:0] X_STREAM     = 2'd2;
    localparam logic [1:0] Y_GRAM       = 2'd0;
    localparam logic [1:0] Y_IMMEDIATE  = 2'd1;
    localparam logic [1:0] Y_RECIPROCAL = 2'd2;
    localparam logic [1:0] Y_STREAM     = 2'd3;
    localparam logic [1:0] INIT_NONE    = 2'd0;
    localparam logic [1:0] INIT_SHIFT12 = 2'd1;
    localparam logic [1:0] INIT_SHIFT16 = 2'd2;

    localparam logic [2:0] DEST_REGISTER = 3'd1;
    localparam logic [2:0] DEST_GRAM     = 3'd2;
    localparam logic [2:0] DEST_DIVIDER  = 3'd3;
    localparam logic [2:0] DEST_TABLE    = 3'd4;
    localparam logic [2:0] DEST_STREAM   = 3'd5;

    // REGISTER FILE MAP
    // Factorization keeps W[m][k] (m > k) in word (m * (m - 1) / 2 + k) mod 32. The four words past 31
    // (W[8][4..7], written from column 4 on) fold onto W[1][0], W[2][0], W[2][1] and W[3][0], which
    // are dead after column 3. The later phases reuse the file as below.
    localparam int SLOT_Z      = 0;    // z[0..8]
    localparam int SLOT_W      = 9;    // w[0..8]
    localparam int SLOT_A      = 18;   // a[0..8]
    localparam int SLOT_FIRST  = 27;   // Horner h after the first step, two words
    localparam int SLOT_SECOND = 29;   // Horner h after the second step, two words

    // GRAM MAP
    // Entry (i, j) holds G[i][j], then L[i][j] once column j is scaled. Entries 45 to 53 hold g,
    // and 54 to 62 the reciprocals.
    localparam int GRAM_CROSS      = 45;
    localparam int GRAM_RECIPROCAL = 54;

    // SIZES
    localparam int WINDOW        = 959;
    localparam int ALIGN_PASSES  = (64 + LANES - 1) / LANES;
    localparam int SUM_PASSES    = (54 + LANES - 1) / LANES;
    localparam int POINTS        = 771;
    localparam int SETTLE_CYCLES = 9;

    // Horner schedule: point p starts every POINT_STEP cycles on lane p mod LANES, and its second and
    // third steps follow after SECOND_OFFSET and THIRD_OFFSET cycles. The offsets are at least six
    // cycles apart (register file write to read) and fall in distinct residues modulo
    // LANES * POINT_STEP, so a lane never gets two steps in one cycle.
    localparam int POINT_STEP = LANES >= 3 ? 1 : 2;

    function automatic int second_offset();
        int period = LANES * POINT_STEP;
        int offset = 6;
        while (offset % period == 0)
            offset++;
        return offset;
    endfunction

    function automatic int third_offset();
        int period = LANES * POINT_STEP;
        int second = second_offset();
        int offset = second + 6;
        while (offset % period == 0 || offset % period == second % period)
            offset++;
        return offset;
    endfunction

    localparam int SECOND_OFFSET = second_offset();
    localparam int THIRD_OFFSET  = third_offset();

    typedef struct packed {
        logic       valid;
        logic       broadcast;
        logic [2:0] lane;
        logic       first;
        logic       last;
        logic       sub;
        logic [1:0] x_sel;
        logic [1:0] y_sel;
        logic [1:0] init_sel;
        logic [8:0] imm;
        logic [4:0] shift;
        logic [2:0] dest;
        logic [5:0] dest_addr;
        logic [4:0] read0;
        logic [4:0] read1;
    } micro_op_t;

    // Term pair of an accumulate entry as {b, a}, with 9 for xv.
    function automatic logic [7:0] entry_terms(input logic [6:0] entry);
        int count;
        entry_terms = 8'h00;
        count = 0;
        for (int i = 0; i < 9; i++) begin
            for (int j = 0; j <= i; j++) begin
                if (entry == 7'(count))
                    entry_terms = {4'(j), 4'(i)};
                count++;
            end
        end
        for (int i = 0; i < 9; i++)
            if (entry == 7'(GRAM_CROSS + i))
                entry_terms = {4'd9, 4'(i)};
    endfunction

    // PHASE CONTROL
    logic [2:0]  phase_q;
    logic [2:0]  phase_next;
    logic        update_q;
    logic        start_update;
    logic        start_capture;
    logic        abort;
    logic        pivot_error;
    logic        align_finished;
    logic        sums_finished;
    logic        solve_finished;
    logic        table_finished;
    logic [6:0]  best_lag;

    assign start_update  = cmd_start && phase_q == PHASE_IDLE;
    assign start_capture = cmd_trigger && phase_q == PHASE_IDLE;
    assign abort         = cmd_abort && phase_q != PHASE_IDLE;
    assign pivot_error   = divide_bad && phase_q == PHASE_SOLVE;
    assign flush         = abort || pivot_error;
    assign phase         = phase_q;
    assign busy          = phase_q != PHASE_IDLE;
    assign align_mode    = phase_q == PHASE_ALIGN;

    always_comb begin
        phase_next = phase_q;
        if (flush) begin
            phase_next = PHASE_IDLE;
        end else begin
            case (phase_q)
                PHASE_IDLE: begin
                    if (start_update && use_held && held)
                        phase_next = PHASE_ALIGN;
                    else if (start_update || start_capture)
                        phase_next = PHASE_CAPTURE;
                end
                PHASE_CAPTURE: begin
                    if (capture_done)
                        phase_next = update_q ? PHASE_ALIGN : PHASE_IDLE;
                end
                PHASE_ALIGN: begin
                    if (align_finished)
                        phase_next = PHASE_ACCUMULATE;
                end
                PHASE_ACCUMULATE: begin
                    if (sums_finished)
                        phase_next = PHASE_NORMALIZE;
                end
                PHASE_NORMALIZE: begin
                    if (normalize_done)
                        phase_next = PHASE_SOLVE;
                end
                PHASE_SOLVE: begin
                    if (solve_finished)
                        phase_next = PHASE_TABULATE;
                end
                default: begin
                    if (table_finished)
                        phase_next = PHASE_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q         <= PHASE_IDLE;
            update_q        <= 1'b0;
            error           <= 2'd0;
            delay           <= 7'd0;
            capture_start   <= 1'b0;
            normalize_start <= 1'b0;
            tab_begin       <= 1'b0;
            done            <= 1'b0;
        end else begin
            phase_q         <= phase_next;
            capture_start   <= phase_q == PHASE_IDLE && phase_next == PHASE_CAPTURE;
            normalize_start <= phase_q == PHASE_ACCUMULATE && phase_next == PHASE_NORMALIZE;
            tab_begin       <= phase_q == PHASE_SOLVE && phase_next == PHASE_TABULATE;
            done            <= phase_q == PHASE_TABULATE && phase_next == PHASE_IDLE && !flush;
            if (abort) begin
                error <= ERROR_ABORT;
            end else if (pivot_error) begin
                error <= ERROR_PIVOT;
            end else if (phase_q == PHASE_IDLE && phase_next != PHASE_IDLE) begin
                error    <= 2'd0;
                update_q <= start_update;
            end
            if (phase_q == PHASE_ALIGN && phase_next == PHASE_ACCUMULATE)
                delay <= best_lag;
        end
    end

    // PHASE FLAGS
    // Each flag is taken from the next phase, so it is already high in the first cycle of its phases and
    // its gate passes the edge that ends that cycle.
    logic solve_tabulate_on;
    logic tabulate_on;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_on         <= 1'b0;
            normalize_solve_on <= 1'b0;
            solve_on           <= 1'b0;
            solve_tabulate_on  <= 1'b0;
            tabulate_on        <= 1'b0;
        end else begin
            capture_on         <= phase_next == PHASE_CAPTURE;
            normalize_solve_on <= phase_next == PHASE_NORMALIZE || phase_next == PHASE_SOLVE;
            solve_on           <= phase_next == PHASE_SOLVE;
            solve_tabulate_on  <= phase_next == PHASE_SOLVE || phase_next == PHASE_TABULATE;
            tabulate_on        <= phase_next == PHASE_TABULATE;
        end
    end

    // STREAM PASSES
    // A pass reads y from y_base on and x from 0 on, pre_steps samples later, and the lanes take one
    // product a cycle from step pre_steps to the last. Passes follow each other without a gap.
    logic        stream_begin;
    logic        streaming;
    logic [4:0]  pass;
    logic [9:0]  step;
    logic [9:0]  y_base;
    logic [9:0]  y_index;
    logic [9:0]  x_index;
    logic [9:0]  pre_steps;
    logic [9:0]  last_step;
    logic [4:0]  last_pass;
    logic [6:0]  entry_base;

    assign stream_begin = (phase_q == PHASE_IDLE && start_update && use_held && held) ||
                          (phase_q == PHASE_CAPTURE && update_q && capture_done) ||
                          (phase_q == PHASE_ALIGN && align_finished);
    assign pre_steps    = phase_q == PHASE_ACCUMULATE ? 10'd2 : 10'(LANES - 1);
    assign last_step    = 10'(WINDOW - 1) + pre_steps;
    assign last_pass    = phase_q == PHASE_ACCUMULATE ? 5'(SUM_PASSES - 1) : 5'(ALIGN_PASSES - 1);
    assign x_index      = step - pre_steps;
    assign y_index      = y_base + step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            streaming  <= 1'b0;
            pass       <= '0;
            step       <= '0;
            y_base     <= '0;
            entry_base <= '0;
        end else if (flush) begin
            streaming <= 1'b0;
        end else if (stream_begin) begin
            streaming  <= 1'b1;
            pass       <= '0;
            step       <= '0;
            entry_base <= '0;
            y_base     <= phase_q == PHASE_ALIGN ? 10'(best_lag) - 10'd2 : 10'd2;
        end else if (streaming) begin
            if (step != last_step) begin
                step <= step + 10'd1;
            end else if (pass == last_pass) begin
                streaming <= 1'b0;
            end else begin
                step       <= '0;
                pass       <= pass + 5'd1;
                entry_base <= entry_base + 7'(LANES);
                if (phase_q == PHASE_ALIGN)
                    y_base <= y_base + 10'(LANES);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_read <= 1'b0;
            stream_step <= 1'b0;
        end else begin
            stream_read <= streaming && !flush;
            stream_step <= streaming && !flush;
        end
    end

    always_ff @(posedge clk) begin
        x_read_addr <= x_index[9:1];
        y_read_addr <= y_index[9:1];
        x_half      <= x_index[0];
        y_half      <= y_index[0];
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++)
            term_select[lane] = entry_terms(entry_base + 7'(lane));
    end

    // The products of a step reach the lanes after the basis pipeline (accumulate) or the align
    // window (align), so the step's control waits in a short delay line.
    logic [4:0] product_valid;
    logic [4:0] product_first;
    logic [4:0] product_last;
    logic       stream_valid;
    logic       stream_first;
    logic       stream_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            product_valid <= '0;
        else if (flush)
            product_valid <= '0;
        else
            product_valid <= {product_valid[3:0], streaming && step >= pre_steps};
    end

    always_ff @(posedge clk) begin
        product_first <= {product_first[3:0], step == pre_steps};
        product_last  <= {product_last[3:0], step == last_step};
    end

    assign stream_valid = phase_q == PHASE_ALIGN ? product_valid[1] : product_valid[4];
    assign stream_first = phase_q == PHASE_ALIGN ? product_first[1] : product_first[4];
    assign stream_last  = phase_q == PHASE_ALIGN ? product_last[1]  : product_last[4];

    // PASS RESULTS
    // The sums of a pass stay in the lanes' result registers for a whole pass, so they are taken
    // one lane a cycle into a register, then compared in align or written to gram in accumulate.
    logic        draining;
    logic [2:0]  drain_lane;
    logic [6:0]  drain_count;
    logic        taken;
    logic [6:0]  taken_count;
    logic [47:0] taken_value;
    logic [47:0] best;
    logic [6:0]  taken_lag;
    logic        sum_write;

    assign taken_lag      = taken_count + 7'd2;
    assign sum_write      = taken && phase_q == PHASE_ACCUMULATE && taken_count < 7'd54;
    assign align_finished = phase_q == PHASE_ALIGN && !streaming && !draining && !taken &&
                            drain_count == 7'(ALIGN_PASSES * LANES);
    assign sums_finished  = phase_q == PHASE_ACCUMULATE && !streaming && !draining && !taken &&
                            drain_count == 7'(SUM_PASSES * LANES);
    assign sum_clear      = stream_begin && phase_q == PHASE_ALIGN;
    assign sum_valid      = sum_write;
    assign sum_value      = taken_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            draining    <= 1'b0;
            drain_lane  <= '0;
            drain_count <= '0;
            taken       <= 1'b0;
        end else if (flush || stream_begin) begin
            draining    <= 1'b0;
            drain_lane  <= '0;
            drain_count <= '0;
            taken       <= 1'b0;
        end else begin
            taken <= draining;
            if (stream_result) begin
                draining   <= 1'b1;
                drain_lane <= '0;
            end else if (draining) begin
                drain_count <= drain_count + 7'd1;
                drain_lane  <= drain_lane + 3'd1;
                if (drain_lane == 3'(LANES - 1))
                    draining <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        taken_value <= lane_result[drain_lane];
        taken_count <= drain_count;
    end

    always_ff @(posedge clk) begin
        if (stream_begin) begin
            best     <= {1'b1, 47'd0};
            best_lag <= 7'd2;
        end else if (taken && phase_q == PHASE_ALIGN && taken_lag <= 7'd65 &&
                     $signed(taken_value) > $signed(best)) begin
            best     <= taken_value;
            best_lag <= taken_lag;
        end
    end

    // SOLVE
    // The solve controller is restarted in the last cycle of normalize, so its gate opens with normalize.
    logic solve_clk;

    clock_gate u_solve_gate (
        .clk         (clk),
        .enable      (normalize_solve_on),
        .test_enable (test_enable),
        .gated_clk   (solve_clk)
    );

    typedef enum logic [2:0] {
        SOLVE_COLUMN,     // W of one column, pivot first
        SOLVE_PIVOT,      // wait for the reciprocal
        SOLVE_SCALE,      // L of the column into gram
        SOLVE_SETTLE,     // let the gram writes land
        SOLVE_FORWARD,    // z
        SOLVE_DIAGONAL,   // w
        SOLVE_BACK,       // a
        SOLVE_FINISH      // let the last a land
    } solve_state_t;

    solve_state_t solve_state;
    logic [3:0]   column;
    logic [3:0]   row;
    logic [3:0]   term;
    logic [5:0]   column_base;    // column * (column + 1) / 2
    logic [5:0]   row_base;       // row * (row + 1) / 2
    logic [4:0]   pivot_row_base; // column * (column - 1) / 2, W of the pivot row
    logic [5:0]   back_pointer;   // gram entry (term, row) in back substitution
    logic [2:0]   solve_lane;
    logic [3:0]   settle_count;
    logic         reciprocal_ready;
    logic [8:0][4:0] beta_store;
    logic         solve_begin;
    logic         pivot_accept;

    micro_op_t    solve_op;
    logic         solve_read;
    logic [5:0]   solve_read_addr;
    logic         blocked;

    // Register file scoreboard: a word written by an op is read no earlier than six decisions later.
    logic [4:0]      pending_valid;
    logic [4:0][4:0] pending_addr;
    logic            pending0;
    logic            pending1;
    logic            solve_issue;

    always_comb begin
        pending0 = 1'b0;
        pending1 = 1'b0;
        for (int index = 0; index < 5; index++) begin
            if (pending_valid[index] && pending_addr[index] == solve_op.read0)
                pending0 = 1'b1;
            if (pending_valid[index] && pending_addr[index] == solve_op.read1)
                pending1 = 1'b1;
        end
    end

    assign solve_begin  = phase_q == PHASE_NORMALIZE && normalize_done;
    assign pivot_accept = phase_q == PHASE_SOLVE && solve_state == SOLVE_PIVOT && reciprocal_ready;

    always_comb begin
        solve_op        = '0;
        solve_read      = 1'b0;
        solve_read_addr = '0;
        solve_op.lane   = solve_lane;
        solve_op.shift  = 5'd12;
        solve_op.dest   = DEST_REGISTER;
        case (solve_state)
            SOLVE_COLUMN: begin
                // W[row][column]: the L[row][k] * W[column][k] products, then G[row][column] << 12
                solve_op.valid     = 1'b1;
                solve_op.first     = term == 4'd0;
                solve_op.last      = term == column;
                solve_op.sub       = term != column;
                solve_op.x_sel     = term != column ? X_REGISTER : X_IMMEDIATE;
                solve_op.imm       = 9'd8;
                solve_op.y_sel     = Y_GRAM;
                solve_op.read1     = pivot_row_base + 5'(term);
                solve_op.dest      = row == column ? DEST_DIVIDER : DEST_REGISTER;
                solve_op.dest_addr = 6'(5'(row_base - 6'(row) + 6'(column)));
                solve_read         = 1'b1;
                solve_read_addr    = row_base + 6'(term);
            end
            SOLVE_SCALE: begin
                // L[row][column] = W[row][column] * r
                solve_op.valid     = 1'b1;
                solve_op.first     = 1'b1;
                solve_op.last      = 1'b1;
                solve_op.x_sel     = X_REGISTER;
                solve_op.y_sel     = Y_RECIPROCAL;
                solve_op.read1     = 5'(row_base - 6'(row) + 6'(column));
                solve_op.shift     = beta + 5'd3;
                solve_op.dest      = DEST_GRAM;
                solve_op.dest_addr = row_base + 6'(column);
            end
            SOLVE_FORWARD: begin
                // z[row]: g[row] << 12, then the L[row][k] * z[k] products
                solve_op.valid     = 1'b1;
                solve_op.first     = term == 4'd0;
                solve_op.last      = term == row;
                solve_op.sub       = term != 4'd0;
                solve_op.x_sel     = term != 4'd0 ? X_REGISTER : X_IMMEDIATE;
                solve_op.imm       = 9'd8;
                solve_op.y_sel     = Y_GRAM;
                solve_op.read1     = 5'(SLOT_Z) + 5'(term) - 5'd1;
                solve_op.dest_addr = 6'(SLOT_Z) + 6'(row);
                solve_read         = 1'b1;
                solve_read_addr    = term != 4'd0 ? row_base + 6'(term) - 6'd1 : 6'(GRAM_CROSS) + 6'(row);
            end
            SOLVE_DIAGONAL: begin
                // w[row] = z[row] * r[row]
                solve_op.valid     = 1'b1;
                solve_op.first     = 1'b1;
                solve_op.last      = 1'b1;
                solve_op.x_sel     = X_REGISTER;
                solve_op.y_sel     = Y_GRAM;
                solve_op.read1     = 5'(SLOT_Z) + 5'(row);
                solve_op.shift     = beta_store[row] + 5'd3;
                solve_op.dest_addr = 6'(SLOT_W) + 6'(row);
                solve_read         = 1'b1;
                solve_read_addr    = 6'(GRAM_RECIPROCAL) + 6'(row);
            end
            SOLVE_BACK: begin
                // a[row]: w[row] << 12 from the start value, then L[term][row] * a[term] for term = 8 down
                solve_op.valid     = 1'b1;
                solve_op.first     = term == 4'd8;
                solve_op.last      = row == 4'd8 || term == row + 4'd1;
                solve_op.sub       = row != 4'd8;
                solve_op.x_sel     = row != 4'd8 ? X_REGISTER : X_IMMEDIATE;
                solve_op.imm       = 9'd0;
                solve_op.y_sel     = row != 4'd8 ? Y_GRAM : Y_IMMEDIATE;
                solve_op.init_sel  = term == 4'd8 ? INIT_SHIFT12 : INIT_NONE;
                solve_op.read0     = 5'(SLOT_W) + 5'(row);
                solve_op.read1     = 5'(SLOT_A) + 5'(term);
                solve_op.dest_addr = 6'(SLOT_A) + 6'(row);
                solve_read         = row != 4'd8;
                solve_read_addr    = back_pointer;
            end
            default: begin
            end
        endcase
    end

    // An op waits while a register file word that it reads is still on its way.
    logic reads0;
    logic reads1;

    assign reads0      = solve_state == SOLVE_BACK && term == 4'd8;
    assign reads1      = solve_op.x_sel == X_REGISTER;
    assign blocked     = (reads0 && pending0) || (reads1 && pending1);
    assign solve_issue = phase_q == PHASE_SOLVE && solve_op.valid && !blocked && !flush;

    always_ff @(posedge solve_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= '0;
        end else begin
            pending_valid <= {pending_valid[3:0],
                              solve_issue && solve_op.last && solve_op.dest == DEST_REGISTER};
        end
    end

    always_ff @(posedge solve_clk) begin
        pending_addr <= {pending_addr[3:0], solve_op.dest_addr[4:0]};
    end

    assign solve_finished = phase_q == PHASE_SOLVE && solve_state == SOLVE_FINISH && pending_valid == '0;

    always_ff @(posedge solve_clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_state      <= SOLVE_COLUMN;
            column           <= '0;
            row              <= '0;
            term             <= '0;
            column_base      <= '0;
            row_base         <= '0;
            pivot_row_base   <= '0;
            back_pointer     <= '0;
            solve_lane       <= '0;
            settle_count     <= '0;
            reciprocal_ready <= 1'b0;
        end else if (solve_begin) begin
            solve_state      <= SOLVE_COLUMN;
            column           <= '0;
            row              <= '0;
            term             <= '0;
            column_base      <= '0;
            row_base         <= '0;
            pivot_row_base   <= '0;
            solve_lane       <= '0;
            reciprocal_ready <= 1'b0;
        end else if (phase_q == PHASE_SOLVE) begin
            if (divide_done)
                reciprocal_ready <= 1'b1;
            case (solve_state)
                SOLVE_COLUMN: begin
                    if (!blocked) begin
                        if (term != column) begin
                            term <= term + 4'd1;
                        end else begin
                            term       <= '0;
                            solve_lane <= solve_lane == 3'(LANES - 1) ? 3'd0 : solve_lane + 3'd1;
                            if (row == 4'd8) begin
                                solve_state <= SOLVE_PIVOT;
                            end else begin
                                row      <= row + 4'd1;
                                row_base <= row_base + 6'(row) + 6'd1;
                            end
                        end
                    end
                end
                SOLVE_PIVOT: begin
                    if (reciprocal_ready) begin
                        row      <= column + 4'd1;
                        row_base <= column_base + 6'(column) + 6'd1;
                        if (column == 4'd8) begin
                            solve_state  <= SOLVE_SETTLE;
                            settle_count <= 4'(SETTLE_CYCLES);
                        end else begin
                            solve_state <= SOLVE_SCALE;
                        end
                    end
                end
                SOLVE_SCALE: begin
                    if (!blocked) begin
                        solve_lane <= solve_lane == 3'(LANES - 1) ? 3'd0 : solve_lane + 3'd1;
                        if (row == 4'd8) begin
                            solve_state  <= SOLVE_SETTLE;
                            settle_count <= 4'(SETTLE_CYCLES);
                        end else begin
                            row      <= row + 4'd1;
                            row_base <= row_base + 6'(row) + 6'd1;
                        end
                    end
                end
                SOLVE_SETTLE: begin
                    settle_count <= settle_count - 4'd1;
                    if (settle_count == 4'd0) begin
                        reciprocal_ready <= 1'b0;
                        term             <= '0;
                        if (column == 4'd8) begin
                            solve_state <= SOLVE_FORWARD;
                            row         <= '0;
                            row_base    <= '0;
                        end else begin
                            solve_state    <= SOLVE_COLUMN;
                            column         <= column + 4'd1;
                            column_base    <= column_base + 6'(column) + 6'd1;
                            pivot_row_base <= pivot_row_base + 5'(column);
                            row            <= column + 4'd1;
                            row_base       <= column_base + 6'(column) + 6'd1;
                        end
                    end
                end
                SOLVE_FORWARD: begin
                    if (!blocked) begin
                        if (term != row) begin
                            term <= term + 4'd1;
                        end else begin
                            term       <= '0;
                            solve_lane <= solve_lane == 3'(LANES - 1) ? 3'd0 : solve_lane + 3'd1;
                            if (row == 4'd8) begin
                                solve_state <= SOLVE_DIAGONAL;
                                row         <= '0;
                            end else begin
                                row      <= row + 4'd1;
                                row_base <= row_base + 6'(row) + 6'd1;
                            end
                        end
                    end
                end
                SOLVE_DIAGONAL: begin
                    if (!blocked) begin
                        solve_lane <= solve_lane == 3'(LANES - 1) ? 3'd0 : solve_lane + 3'd1;
                        if (row == 4'd8) begin
                            solve_state <= SOLVE_BACK;
                            term        <= 4'd8;
                        end else begin
                            row <= row + 4'd1;
                        end
                    end
                end
                SOLVE_BACK: begin
                    if (!blocked) begin
                        if (row != 4'd8 && term != row + 4'd1) begin
                            term         <= term - 4'd1;
                            back_pointer <= back_pointer - 6'(term);
                        end else begin
                            solve_lane   <= solve_lane == 3'(LANES - 1) ? 3'd0 : solve_lane + 3'd1;
                            term         <= 4'd8;
                            back_pointer <= 6'd36 + 6'(row) - 6'd1;
                            if (row == 4'd0)
                                solve_state <= SOLVE_FINISH;
                            else
                                row <= row - 4'd1;
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge solve_clk) begin
        if (pivot_accept)
            beta_store[column] <= beta;
    end

    // TABULATE
    // Three generators walk the 771 points: the first issues step one of each point, the others
    // follow at the two offsets with steps two and three. They are cleared in the last cycle of solve,
    // so their gate opens with solve.
    logic horner_clk;

    clock_gate u_horner_gate (
        .clk         (clk),
        .enable      (solve_tabulate_on),
        .test_enable (test_enable),
        .gated_clk   (horner_clk)
    );

    logic [10:0]      table_cycle;
    logic [2:0]       point_issue;
    logic [2:0][9:0]  point_count;
    logic [2:0][1:0]  point_tap;
    logic [2:0][8:0]  point_index;
    logic [2:0][2:0]  point_lane;
    logic [2:0]       point_parity;
    micro_op_t        point_op;
    logic             table_active;

    assign table_active = phase_q == PHASE_TABULATE && !flush;

    always_comb begin
        for (int step_index = 0; step_index < 3; step_index++) begin
            int offset;
            logic [10:0] since;
            offset = step_index == 0 ? 0 : step_index == 1 ? SECOND_OFFSET : THIRD_OFFSET;
            since  = table_cycle - 11'(offset);
            point_issue[step_index] = table_active && table_cycle >= 11'(offset) &&
                                      point_count[step_index] != 10'(POINTS) &&
                                      (POINT_STEP == 1 || !since[0]);
        end
    end

    always_ff @(posedge horner_clk) begin
        if (solve_finished) begin
            table_cycle  <= '0;
            point_count  <= '0;
            point_tap    <= '0;
            point_index  <= '0;
            point_lane   <= '0;
            point_parity <= '0;
        end else begin
            table_cycle <= table_cycle + 11'd1;
            for (int step_index = 0; step_index < 3; step_index++) begin
                if (point_issue[step_index]) begin
                    point_count[step_index]  <= point_count[step_index] + 10'd1;
                    point_parity[step_index] <= !point_parity[step_index];
                    point_lane[step_index]   <= point_lane[step_index] == 3'(LANES - 1) ?
                                                3'd0 : point_lane[step_index] + 3'd1;
                    if (point_index[step_index] == 9'd256) begin
                        point_index[step_index] <= '0;
                        point_tap[step_index]   <= point_tap[step_index] + 2'd1;
                    end else begin
                        point_index[step_index] <= point_index[step_index] + 9'd1;
                    end
                end
            end
        end
    end

    // h = (a2 << 16) + a3 * v, h = (a1 << 16) + h * v, P = h * v, with v = (index - 128) * 512
    function automatic micro_op_t horner_op(input int step_index, input logic valid, input logic [2:0] lane,
                                            input logic [1:0] tap, input logic [8:0] index,
                                            input logic parity);
        micro_op_t  op;
        logic [4:0] coefficient;
        coefficient = 5'(SLOT_A) + 5'(tap) * 5'd3;
        op          = '0;
        op.valid    = valid;
        op.lane     = lane;
        op.first    = 1'b1;
        op.last     = 1'b1;
        op.x_sel    = X_REGISTER;
        op.y_sel    = Y_IMMEDIATE;
        op.imm      = index - 9'd128;
        op.init_sel = INIT_SHIFT16;
        op.shift    = 5'd16;
        op.dest     = DEST_REGISTER;
        case (step_index)
            0: begin
                op.read0     = coefficient + 5'd1;
                op.read1     = coefficient + 5'd2;
                op.dest_addr = 6'(SLOT_FIRST) + 6'(parity);
            end
            1: begin
                op.read0     = coefficient;
                op.read1     = 5'(SLOT_FIRST) + 5'(parity);
                op.dest_addr = 6'(SLOT_SECOND) + 6'(parity);
            end
            default: begin
                op.read1    = 5'(SLOT_SECOND) + 5'(parity);
                op.init_sel = INIT_NONE;
                op.shift    = 5'd13;
                op.dest     = DEST_TABLE;
            end
        endcase
        return op;
    endfunction

    assign point_op = horner_op(0, point_issue[0], point_lane[0], point_tap[0], point_index[0],
                                point_parity[0]);

    table_writer u_table_writer (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .clock_enable (tabulate_on),
        .flush        (flush),
        .start        (tab_begin),
        .write_page   (write_page),
        .point_valid  (shared_valid && shared_dest == DEST_TABLE),
        .point_value  (shared_value),
        .tw_valid     (tw_valid),
        .tw_tap       (tw_tap),
        .tw_addr      (tw_addr),
        .tw_data      (tw_data),
        .finished     (table_finished)
    );

    // ISSUE BUSES
    // Bus 0 carries the stream products and the solve ops. These wait an extra cycle, the time of a
    // gram read, so that a gram operand and the register file words of one op meet at the operand
    // registers. Tabulate reads no gram, so its three Horner steps go straight to the issue stage.
    micro_op_t       op_next;
    micro_op_t       bus_decided;
    logic            decided_valid;
    micro_op_t       bus_zero;
    logic [2:1][2:0] step_lane;
    logic [2:1][8:0] step_index;
    logic [2:1]      step_parity;
    logic [1:0]      second_tap;
    micro_op_t [2:0] bus_issue;
    logic [2:0]      issue_ready;

    always_comb begin
        op_next = '0;
        if (phase_q == PHASE_SOLVE) begin
            op_next       = solve_op;
            op_next.valid = solve_issue;
        end else begin
            op_next.valid     = stream_valid && !flush;
            op_next.broadcast = 1'b1;
            op_next.first     = stream_first;
            op_next.last      = stream_last;
            op_next.x_sel     = X_STREAM;
            op_next.y_sel     = Y_STREAM;
            op_next.dest      = DEST_STREAM;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decided_valid <= 1'b0;
            issue_ready   <= '0;
        end else begin
            decided_valid  <= op_next.valid && (phase_q == PHASE_ALIGN || phase_q == PHASE_ACCUMULATE ||
                                                  phase_q == PHASE_SOLVE);
            issue_ready[0] <= (decided_valid || point_issue[0]) && !flush;
            issue_ready[1] <= point_issue[1];
            issue_ready[2] <= point_issue[2];
        end
    end

    // Buses 1 and 2 register only the fields that change from point to point and decode the rest of
    // the op after the register, so that synthesis finds no constant or duplicate flops to remove there.
    always_ff @(posedge clk) begin
        bus_decided <= op_next;
        bus_zero    <= phase_q == PHASE_TABULATE ? point_op : bus_decided;
    end

    always_ff @(posedge horner_clk) begin
        step_lane   <= point_lane[2:1];
        step_index  <= point_index[2:1];
        step_parity <= point_parity[2:1];
        second_tap  <= point_tap[1];
    end

    always_comb begin
        bus_issue[0] = bus_zero;
        for (int bus = 1; bus < 3; bus++)
            bus_issue[bus] = horner_op(bus, issue_ready[bus], step_lane[bus], second_tap, step_index[bus],
                                       step_parity[bus]);
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            micro_op_t chosen;
            micro_op_t candidate;
            chosen = '0;
            for (int bus = 2; bus >= 0; bus--) begin
                candidate = bus_issue[bus];
                if (issue_ready[bus] && (candidate.broadcast || candidate.lane == 3'(lane))) begin
                    chosen       = candidate;
                    chosen.valid = 1'b1;
                end
            end
            issue_valid[lane]     = chosen.valid;
            issue_first[lane]     = chosen.first;
            issue_last[lane]      = chosen.last;
            issue_sub[lane]       = chosen.sub;
            issue_x_sel[lane]     = chosen.x_sel;
            issue_y_sel[lane]     = chosen.y_sel;
            issue_init_sel[lane]  = chosen.init_sel;
            issue_imm[lane]       = chosen.imm;
            issue_shift[lane]     = chosen.shift;
            issue_dest[lane]      = chosen.dest;
            issue_dest_addr[lane] = chosen.dest_addr;
            read_addr0[lane]      = chosen.read0;
            read_addr1[lane]      = chosen.read1;
        end
    end

    // GRAM PORT
    // One register set drives the single port: accumulate writes, the normalizer's reads and writes,
    // and in solve the op reads, the reciprocal writes and the L writes from the lanes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gram_en    <= 1'b0;
            gram_write <= 1'b0;
        end else begin
            gram_en    <= sum_write || (phase_q == PHASE_NORMALIZE && normalize_request) ||
                          (shared_valid && shared_dest == DEST_GRAM) || pivot_accept ||
                          (solve_issue && solve_read);
            gram_write <= sum_write || (phase_q == PHASE_NORMALIZE && normalize_write) ||
                          (shared_valid && shared_dest == DEST_GRAM) || pivot_accept;
        end
    end

    always_ff @(posedge clk) begin
        if (sum_write) begin
            gram_addr  <= 6'(taken_count);
            gram_wdata <= {16'd0, taken_value};
        end else if (phase_q == PHASE_NORMALIZE) begin
            gram_addr  <= normalize_addr;
            gram_wdata <= {46'd0, normalize_data};
        end else if (shared_valid && shared_dest == DEST_GRAM) begin
            gram_addr  <= shared_addr;
            gram_wdata <= {46'd0, shared_value};
        end else if (pivot_accept) begin
            gram_addr  <= 6'(GRAM_RECIPROCAL) + 6'(column);
            gram_wdata <= {46'd0, reciprocal};
        end else begin
            gram_addr  <= solve_read_addr;
            gram_wdata <= {46'd0, reciprocal};
        end
    end

    // One access a cycle: the schedule keeps the solve reads clear of the L and reciprocal writes.
    always_ff @(posedge clk) begin
        if (phase_q == PHASE_SOLVE)
            assert (!((shared_valid && shared_dest == DEST_GRAM) && (pivot_accept || (solve_issue && solve_read))))
                else $error("gram write and read in one cycle");
    end

endmodule
