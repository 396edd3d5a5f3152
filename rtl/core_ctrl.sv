// Core control: configuration shadows, commands, table pages, status and the table port B.
module core_ctrl (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,       // scan_en, to the clock gate

    // FABRIC REQUESTS
    input  logic               request_valid,
    input  logic               request_active,
    input  logic               request_write,
    input  logic [11:0]        request_word,      // byte address bits 13:2
    input  logic [31:0]        request_wdata,
    input  logic [2:0]         bank_config,
    input  logic [15:0]        bank_gain,
    input  logic [15:0]        bank_bias,
    input  logic [15:0]        bank_clip_lo,
    input  logic [15:0]        bank_clip_hi,
    input  logic [11:0]        bank_adc_offset,
    input  logic [15:0]        bank_adc_gain,
    input  logic [15:0]        bank_diag_load,
    output logic               response_valid,
    output logic               response_error,
    output logic [31:0]        response_data,

    // FABRIC EVENTS
    input  logic               event_ready,
    output logic               event_start,
    output logic [1:0]         event_bits,        // bit 0 update done, bit 1 update error

    // SHADOWS
    output logic               bypass,
    output logic               use_held,
    output logic [15:0]        gain,
    output logic [15:0]        bias,
    output logic [15:0]        clip_lo,
    output logic [15:0]        clip_hi,
    output logic [11:0]        adc_offset,
    output logic [15:0]        adc_gain,
    output logic [15:0]        diag_load,

    // TRANSMIT PATH
    output logic               clear_counts,
    output logic               active_page,
    output logic [1:0]         page_valid,
    input  logic               stage5_page,
    input  logic               stage5_bypass,
    input  logic [31:0]        low_count,
    input  logic [31:0]        high_count,

    // ENGINE
    output logic               cmd_start,
    output logic               cmd_trigger,
    output logic               cmd_abort,
    output logic               write_page,
    input  logic               engine_busy,
    input  logic [2:0]         engine_phase,
    input  logic [1:0]         engine_error,
    input  logic               engine_held,
    input  logic               restart_event,
    input  logic [6:0]         engine_delay,
    input  logic [5:0]         engine_exponent,
    input  logic               tab_begin,
    input  logic               done,
    input  logic               tw_valid,
    input  logic [1:0]         tw_tap,
    input  logic [8:0]         tw_addr,
    input  logic [31:0]        tw_data,

    // TABLE PORT B
    output logic [2:0]         table_enable,
    output logic               table_write,
    output logic [8:0]         table_address,
    output logic [31:0]        table_wdata,
    input  logic [2:0][31:0]   table_rdata
);

    localparam logic [3:0] WORD_COMMAND    = 4'd9;
    localparam logic [3:0] WORD_STATUS     = 4'd10;
    localparam logic [3:0] WORD_LOW_COUNT  = 4'd11;

    typedef enum logic [2:0] {
        IDLE,
        EXECUTE,
        READ_WAIT,
        READ_DONE,
        COMMAND_B,
        COMMAND_C,
        COMMAND_END
    } state_t;

    state_t      state;
    logic        access_write;
    logic [11:0] access_word;
    logic [31:0] access_wdata;
    logic        auto_swap;
    logic [3:1]  apply_stage;
    logic        swap_armed;
    logic        swap_settle;
    logic        rewriting;
    logic        error_seen;
    logic [1:0]  event_pending;
    logic        sticky_restart;
    logic        start_refused;
    logic        trigger_refused;
    logic        swap_refused;
    logic [31:0] read_data [3];

    // REQUEST REGISTER
    // Loaded from the held fabric request with the synchronized request as enable.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_word  <= '0;
            access_wdata <= '0;
        end else if (request_valid) begin
            access_write <= request_write;
            access_word  <= request_word;
            access_wdata <= request_wdata;
        end
    end

    // DECODE
    logic       is_table;
    logic       is_command;
    logic [1:0] access_tap;
    logic       status_busy;
    logic       window_refused;
    logic       step_a;
    logic       step_b;
    logic       step_c;
    logic       status_read;

    assign is_table       = access_word[11];
    assign is_command     = !is_table && access_word[3:0] == WORD_COMMAND;
    assign access_tap     = access_word[10:9];
    // A start or trigger on its way to the engine counts as busy, and so does the cycle of done when the swap is
    // automatic, because swap_armed is set only after it
    assign status_busy    = engine_busy || cmd_start || cmd_trigger || swap_armed || swap_settle
                         || (done && auto_swap);
    assign window_refused = status_busy || (access_write && access_word[8] == active_page);
    assign step_a         = state == EXECUTE && is_command;
    assign step_b         = state == COMMAND_B && !(access_wdata[2] && engine_busy);
    assign step_c         = state == COMMAND_C;
    assign status_read    = state == EXECUTE && !is_table && !is_command && access_word[3:0] == WORD_STATUS;

    // SEQUENCE
    // Commands run in three steps, so each sees the effect of the ones before it. Apply, clear and abort go
    // first, then set_valid, swap and trigger once an abort has ended the update, and start last.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            unique case (state)
                IDLE: begin
                    if (request_valid) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (is_command) begin
                        state <= COMMAND_B;
                    end else if (is_table && !access_write && !window_refused) begin
                        state <= READ_WAIT;
                    end else begin
                        state <= IDLE;
                    end
                end
                READ_WAIT: begin
                    state <= READ_DONE;
                end
                READ_DONE: begin
                    state <= IDLE;
                end
                COMMAND_B: begin
                    if (step_b) begin
                        state <= COMMAND_C;
                    end
                end
                COMMAND_C: begin
                    state <= COMMAND_END;
                end
                COMMAND_END: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // COMMAND EFFECTS
    logic       apply_now;
    logic [1:0] set_valid;
    logic [1:0] valid_after_set;
    logic       swap_request;
    logic       swap_ok;
    logic       trigger_request;
    logic       start_request;

    logic       abort_request;

    assign apply_now     = step_a && access_wdata[0];
    assign clear_counts  = step_a && access_wdata[1];
    assign abort_request = step_a && access_wdata[2] && engine_busy;

    // A page under rewrite keeps its valid flag clear
    assign set_valid[0] = step_b && access_wdata[3] && !(rewriting && write_page == 1'b0);
    assign set_valid[1] = step_b && access_wdata[4] && !(rewriting && write_page == 1'b1);

    assign valid_after_set = page_valid | set_valid;
    assign swap_request    = step_b && access_wdata[5];
    assign swap_ok         = swap_request && !status_busy && valid_after_set[~active_page];
    assign trigger_request = step_b && access_wdata[6];
    assign start_request   = step_c && access_wdata[7];

    // ENGINE COMMANDS
    // Start, trigger and abort are registered here, south of the table row, so that the decode of the access word
    // and the engine's flush and load enables north of it fall in different cycles. Each takes effect one cycle
    // after its step. COMMAND_B waits for the engine to leave busy after an abort, so the order of the steps holds.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_abort   <= 1'b0;
            cmd_trigger <= 1'b0;
            cmd_start   <= 1'b0;
        end else begin
            cmd_abort   <= abort_request;
            cmd_trigger <= trigger_request && !status_busy;
            cmd_start   <= start_request && !status_busy;
        end
    end

    // CONFIGURATION SHADOWS
    // Each group loads when the sample that first sees the new gain reaches the stage that uses it,
    // so every sample runs on either the whole old or the whole new configuration.
    // The whole bank is taken in one cycle, while the synchronized request still qualifies it. The later
    // groups load from a core-side copy, so a fabric reset between the steps cannot split a configuration.
    logic [2:0]  shadow_load;
    logic [15:0] pending_bias;
    logic [15:0] pending_clip_lo;
    logic [15:0] pending_clip_hi;
    logic        pending_bypass;

    assign shadow_load[0] = apply_now && request_active;
    assign shadow_load[1] = apply_stage[2];
    assign shadow_load[2] = apply_stage[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_stage <= '0;
        end else begin
            apply_stage <= {apply_stage[2:1], shadow_load[0]};
        end
    end

    always_ff @(posedge clk) begin
        if (shadow_load[0]) begin
            pending_bias    <= bank_bias;
            pending_clip_lo <= bank_clip_lo;
            pending_clip_hi <= bank_clip_hi;
            pending_bypass  <= bank_config[0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            auto_swap  <= 1'b0;
            use_held   <= 1'b0;
            gain       <= 16'h4000;
            adc_offset <= '0;
            adc_gain   <= 16'h4000;
            diag_load  <= 16'h0040;
        end else if (shadow_load[0]) begin
            auto_swap  <= bank_config[1];
            use_held   <= bank_config[2];
            gain       <= bank_gain;
            adc_offset <= bank_adc_offset;
            adc_gain   <= bank_adc_gain;
            diag_load  <= bank_diag_load;
        end
    end

    // Bias and clip levels are used at stage 4, two cycles after the gain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bias    <= '0;
            clip_lo <= 16'h8000;
            clip_hi <= 16'h7FFF;
        end else if (shadow_load[1]) begin
            bias    <= pending_bias;
            clip_lo <= pending_clip_lo;
            clip_hi <= pending_clip_hi;
        end
    end

    // Bypass is decided at stage 5, three cycles after the gain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass <= 1'b1;
        end else if (shadow_load[2]) begin
            bypass <= pending_bypass;
        end
    end

    // PAGES
    // The automatic swap waits until the engine is idle, so write_page never moves while the engine is busy.
    logic auto_flip;

    assign write_page = !active_page;
    assign auto_flip  = swap_armed && !engine_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_page <= 1'b0;
            page_valid  <= '0;
            swap_armed  <= 1'b0;
            swap_settle <= 1'b0;
            rewriting   <= 1'b0;
        end else begin
            if (swap_ok || auto_flip) begin
                active_page <= !active_page;
            end
            for (int page = 0; page < 2; page++) begin
                if (tab_begin && write_page == page[0]) begin
                    page_valid[page] <= 1'b0;
                end else if (set_valid[page] || (done && write_page == page[0])) begin
                    page_valid[page] <= 1'b1;
                end
            end
            swap_armed  <= (done && auto_swap) || (swap_armed && engine_busy);
            swap_settle <= auto_flip;
            rewriting   <= tab_begin || (rewriting && engine_busy);
        end
    end

    // STICKY FLAGS
    // A flag set in the cycle of a STATUS read stays set for the next read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_restart  <= 1'b0;
            start_refused   <= 1'b0;
            trigger_refused <= 1'b0;
            swap_refused    <= 1'b0;
        end else begin
            sticky_restart  <= restart_event || (sticky_restart && !status_read);
            start_refused   <= (start_request && status_busy) || (start_refused && !status_read);
            trigger_refused <= (trigger_request && status_busy) || (trigger_refused && !status_read);
            swap_refused    <= (swap_request && !swap_ok) || (swap_refused && !status_read);
        end
    end

    // EVENTS
    // Done is reported once the new page is in effect, error on each new nonzero result.
    logic [1:0] new_events;

    assign new_events[0] = (done && !auto_swap) || swap_settle;
    assign new_events[1] = engine_error != 2'd0 && !error_seen;
    assign event_start   = event_ready && event_pending != 2'd0;
    assign event_bits    = event_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_seen    <= 1'b0;
            event_pending <= '0;
        end else begin
            error_seen <= engine_error != 2'd0;
            if (event_start) begin
                event_pending <= new_events;
            end else begin
                event_pending <= event_pending | new_events;
            end
        end
    end

    // TABLE PORT B
    // The window is refused while busy, so it never meets the engine's table writer.
    logic window_enable;

    assign window_enable = state == EXECUTE && is_table && !window_refused;

    always_comb begin
        for (int tap = 0; tap < 3; tap++) begin
            table_enable[tap] = (tw_valid && tw_tap == tap[1:0]) || (window_enable && access_tap == tap[1:0]);
        end
    end

    assign table_write   = tw_valid || access_write;
    assign table_address = tw_valid ? tw_addr : access_word[8:0];
    assign table_wdata   = tw_valid ? tw_data : access_wdata;

    // Port B data goes straight into a register whose clock runs only in the cycle after a window read,
    // so the register has no logic in front and does not load during a reset.
    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (state == READ_WAIT),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        for (int tap = 0; tap < 3; tap++) begin
            read_data[tap] <= table_rdata[tap];
        end
    end

    // RESPONSE
    logic [31:0] status_word;
    logic [31:0] register_data;

    assign status_word = {
        4'd0,
        engine_exponent,
        engine_delay,
        swap_refused,
        trigger_refused,
        start_refused,
        stage5_bypass,
        sticky_restart,
        engine_held,
        page_valid,
        stage5_page,
        engine_error,
        engine_phase,
        status_busy
    };

    always_comb begin
        if (access_word[3:0] == WORD_STATUS) begin
            register_data = status_word;
        end else if (access_word[3:0] == WORD_LOW_COUNT) begin
            register_data = low_count;
        end else begin
            register_data = high_count;
        end
    end

    assign response_valid = (state == EXECUTE && !is_command && !(is_table && !access_write && !window_refused))
                         || state == READ_DONE
                         || state == COMMAND_END;
    assign response_error = state == EXECUTE && is_table && window_refused;
    assign response_data  = state == READ_DONE ? read_data[access_tap] : register_data;

endmodule
