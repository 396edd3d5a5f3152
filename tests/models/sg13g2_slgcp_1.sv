// Behavioural model of the kit's clock gate with test enable, for simulation only.
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable;

    // The enable is taken while the clock is low, so the gated clock cannot glitch
    always_latch begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
