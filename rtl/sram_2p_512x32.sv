// Two-port 512x32 SRAM wrapper for the predistorter tables.
module sram_2p_512x32 (
    input  logic        clk,
    input  logic        a_en,
    input  logic [8:0]  a_addr,
    output logic [31:0] a_rdata,
    input  logic        b_en,
    input  logic        b_write,
    input  logic [8:0]  b_addr,
    input  logic [31:0] b_wdata,
    output logic [31:0] b_rdata
);

    // Port A only reads; the delay inputs are tied high as the datasheet requires
    RM_IHPSG13_2P_512x32_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (a_en),
        .A_WEN       (1'b0),
        .A_REN       (a_en),
        .A_ADDR      (a_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_rdata),
        .A_BM        (32'hFFFF_FFFF),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_en),
        .B_WEN       (b_write),
        .B_REN       (~b_write),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_rdata),
        .B_BM        (32'hFFFF_FFFF),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
