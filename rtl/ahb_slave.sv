// AHB-Lite slave with the register bank and the fabric side of the core crossings.
module ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,

    // AHB-LITE
    input  logic        hsel,
    input  logic [13:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,
    output logic        irq,

    // CORE ACCESS CROSSING
    input  logic        core_ready,        // core out of reset, as seen on hclk
    input  logic        access_ready,
    output logic        access_start,
    output logic        access_write,
    output logic [11:0] access_word,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic        access_abort,
    input  logic        access_error,
    input  logic [31:0] access_rdata,

    // CONFIGURATION REGISTERS
    output logic [2:0]  config_bits,
    output logic [15:0] gain,
    output logic [15:0] bias,
    output logic [15:0] clip_lo,
    output logic [15:0] clip_hi,
    output logic [11:0] adc_offset,
    output logic [15:0] adc_gain,
    output logic [15:0] diag_load,

    // CORE EVENT CROSSING
    input  logic        event_request,
    input  logic [1:0]  event_bits,
    output logic        event_respond
);

    localparam logic [31:0] ID_VALUE = 32'h4450_4401;

    localparam logic [3:0] WORD_ID          = 4'd0;
    localparam logic [3:0] WORD_CONFIG      = 4'd1;
    localparam logic [3:0] WORD_GAIN        = 4'd2;
    localparam logic [3:0] WORD_BIAS        = 4'd3;
    localparam logic [3:0] WORD_CLIP_LO     = 4'd4;
    localparam logic [3:0] WORD_CLIP_HI     = 4'd5;
    localparam logic [3:0] WORD_ADC_OFFSET  = 4'd6;
    localparam logic [3:0] WORD_ADC_GAIN    = 4'd7;
    localparam logic [3:0] WORD_DIAG_LOAD   = 4'd8;
    localparam logic [3:0] WORD_COMMAND     = 4'd9;
    localparam logic [3:0] WORD_HIGH_COUNT  = 4'd12;
    localparam logic [3:0] WORD_IRQ_STATUS  = 4'd13;
    localparam logic [3:0] WORD_IRQ_ENABLE  = 4'd14;

    typedef enum logic [2:0] {
        DATA_IDLE,
        DATA_ERROR,
        DATA_COMMAND,
        DATA_START,
        DATA_WAIT,
        DATA_READ
    } state_t;

    state_t      state;
    logic        data_write;
    logic [11:0] data_word;
    logic        register_write;
    logic [1:0]  irq_status;
    logic [1:0]  irq_enable;

    // ADDRESS PHASE DECODE
    logic       transfer;
    logic       in_registers;
    logic [3:0] word;
    logic       is_table;
    logic       is_core;
    logic       listed;
    logic       refused;
    logic       command_write;
    logic       core_access;

    assign transfer      = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
    assign in_registers  = haddr[13:6] == 8'd0;
    assign word          = haddr[5:2];
    assign is_table      = haddr[13] && haddr[12:11] != 2'b11;
    assign is_core       = is_table || (in_registers && word >= WORD_COMMAND && word <= WORD_HIGH_COUNT);
    assign listed        = hsize == 3'b010 && haddr[1:0] == 2'b00 && (is_table || (in_registers && word != 4'd15));
    assign refused       = !listed || (is_core && !core_ready);
    assign command_write = in_registers && word == WORD_COMMAND && hwrite;

    // STATUS and the counters are read through the core; a write to them is ignored
    assign core_access   = is_table || (is_core && !hwrite && word != WORD_COMMAND);

    // DATA PHASE
    // Every ahb_* output comes from a flop. An ERROR is two cycles, the first with ahb_hreadyout low.
    logic start_phase;

    assign start_phase  = state == DATA_START || (state == DATA_COMMAND && hwdata[7:0] != 8'd0);
    assign access_start = start_phase && core_ready && access_ready;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state          <= DATA_IDLE;
            hreadyout      <= 1'b1;
            hresp          <= 1'b0;
            data_write     <= 1'b0;
            data_word      <= '0;
            register_write <= 1'b0;
        end else begin
            register_write <= 1'b0;
            unique case (state)
                DATA_IDLE: begin
                    hreadyout <= 1'b1;
                    hresp     <= 1'b0;
                    if (transfer) begin
                        data_write <= hwrite;
                        data_word  <= haddr[13:2];
                        if (refused) begin
                            state     <= DATA_ERROR;
                            hreadyout <= 1'b0;
                            hresp     <= 1'b1;
                        end else if (command_write) begin
                            state     <= DATA_COMMAND;
                            hreadyout <= 1'b0;
                        end else if (core_access) begin
                            state     <= DATA_START;
                            hreadyout <= 1'b0;
                        end else if (hwrite) begin
                            register_write <= 1'b1;
                        end else begin
                            state     <= DATA_READ;
                            hreadyout <= 1'b0;
                        end
                    end
                end
                DATA_ERROR: begin
                    state     <= DATA_IDLE;
                    hreadyout <= 1'b1;
                end
                DATA_READ: begin
                    state     <= DATA_IDLE;
                    hreadyout <= 1'b1;
                end
                DATA_COMMAND, DATA_START: begin
                    if (state == DATA_COMMAND && hwdata[7:0] == 8'd0) begin
                        state     <= DATA_IDLE;
                        hreadyout <= 1'b1;
                    end else if (!core_ready) begin
                        state <= DATA_ERROR;
                        hresp <= 1'b1;
                    end else if (access_start) begin
                        state <= DATA_WAIT;
                    end else begin
                        state <= DATA_START;
                    end
                end
                DATA_WAIT: begin
                    if (access_abort || (access_done && access_error)) begin
                        state <= DATA_ERROR;
                        hresp <= 1'b1;
                    end else if (access_done) begin
                        state     <= DATA_IDLE;
                        hreadyout <= 1'b1;
                    end
                end
            endcase
        end
    end

    assign access_write = data_write;
    assign access_word  = data_word;
    assign access_wdata = hwdata;

    // REGISTER BANK
    logic [1:0] irq_set;

    assign irq_set       = event_bits & {2{event_request}};
    assign event_respond = event_request;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            config_bits <= 3'b001;
            gain        <= 16'h4000;
            bias        <= 16'h0000;
            clip_lo     <= 16'h8000;
            clip_hi     <= 16'h7FFF;
            adc_offset  <= 12'h000;
            adc_gain    <= 16'h4000;
            diag_load   <= 16'h0040;
            irq_enable  <= 2'b00;
        end else if (register_write) begin
            case (data_word[3:0])
                WORD_CONFIG:     config_bits <= hwdata[2:0];
                WORD_GAIN:       gain        <= hwdata[15:0];
                WORD_BIAS:       bias        <= hwdata[15:0];
                WORD_CLIP_LO:    clip_lo     <= hwdata[15:0];
                WORD_CLIP_HI:    clip_hi     <= hwdata[15:0];
                WORD_ADC_OFFSET: adc_offset  <= hwdata[11:0];
                WORD_ADC_GAIN:   adc_gain    <= hwdata[15:0];
                WORD_DIAG_LOAD:  diag_load   <= hwdata[15:0];
                WORD_IRQ_ENABLE: irq_enable  <= hwdata[1:0];
                default: ;
            endcase
        end
    end

    // An event arriving in the cycle of a clearing write stays set
    logic [1:0] irq_clear;

    assign irq_clear = (register_write && data_word[3:0] == WORD_IRQ_STATUS) ? hwdata[1:0] : 2'b00;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq_status <= 2'b00;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq <= 1'b0;
        end else begin
            irq <= (irq_status & irq_enable) != 2'b00;
        end
    end

    // READ DATA
    logic [31:0] register_data;

    always_comb begin
        case (data_word[3:0])
            WORD_ID:         register_data = ID_VALUE;
            WORD_CONFIG:     register_data = {29'd0, config_bits};
            WORD_GAIN:       register_data = {16'd0, gain};
            WORD_BIAS:       register_data = {16'd0, bias};
            WORD_CLIP_LO:    register_data = {16'd0, clip_lo};
            WORD_CLIP_HI:    register_data = {16'd0, clip_hi};
            WORD_ADC_OFFSET: register_data = {20'd0, adc_offset};
            WORD_ADC_GAIN:   register_data = {16'd0, adc_gain};
            WORD_DIAG_LOAD:  register_data = {16'd0, diag_load};
            WORD_IRQ_STATUS: register_data = {30'd0, irq_status};
            WORD_IRQ_ENABLE: register_data = {30'd0, irq_enable};
            default:         register_data = 32'd0;
        endcase
    end

    // ahb_hrdata leaves from this register with only the port buffer after it. A local register read takes one wait
    // state (DATA_READ) to load it, and a read through the core loads it when the core answers.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hrdata <= '0;
        end else if (state == DATA_READ) begin
            hrdata <= register_data;
        end else if (state == DATA_WAIT && access_done && !data_write) begin
            hrdata <= access_rdata;
        end
    end

endmodule
