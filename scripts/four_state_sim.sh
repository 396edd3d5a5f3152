#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "${1:-$root/rtl}")
work=${FOUR_STATE_WORK:-$root/build/checks/four_state}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "FOUR STATE FAIL: $*"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"
ls "$rtl"/*.sv > /dev/null 2>&1 || fail "no RTL in $rtl"
for model in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    [[ -r $sram/$model.v ]] || fail "cannot read $sram/$model.v"
done
mkdir -p "$work"
rm -f "$work"/*.log "$work/four_state.vvp"

# BENCH
cat > "$work/four_state_tb.sv" <<'EOF'
`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  always #4.0 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5.0 hclk = ~hclk;
  end

  // Every input is driven from time zero
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        sample_valid = 1'b0;
  logic [15:0] sample_data = 16'd0;
  logic        adc_valid = 1'b0;
  logic [11:0] adc_data = 12'd0;
  logic        ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = 14'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        dac_valid;
  logic [11:0] dac_code;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // OUTPUT CHECK
  // Every output is sampled on both edges of both clocks from the release of the resets on.
  int errors = 0;
  bit checking = 1'b0;

  task automatic check_outputs(string edge_name);
    if (!checking) return;
    // A reduction XOR is X when any bit is X or Z
    if ((^{dac_valid, ahb_hreadyout, ahb_hresp, ahb_irq, scan_out, dac_code, ahb_hrdata}) === 1'bx) begin
      errors++;
      if (errors <= 10)
        $display("%t %s: dac_valid %b dac_code %h ahb_hreadyout %b ahb_hresp %b ahb_irq %b scan_out %b ahb_hrdata %h",
                 $realtime, edge_name, dac_valid, dac_code, ahb_hreadyout, ahb_hresp, ahb_irq, scan_out, ahb_hrdata);
    end
  endtask

  int dac_samples = 0;
  always @(posedge core_clk) if (checking && dac_valid === 1'b1) dac_samples++;

  always @(core_clk) check_outputs("core_clk");
  always @(hclk) check_outputs("hclk");

  // AHB-LITE READ
  task automatic ahb_read(input logic [13:0] address, output logic [31:0] data, output logic error);
    int waits = 0;
    @(posedge hclk);
    #1 ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #1 ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    data = ahb_hrdata;
    error = ahb_hresp !== 1'b0;
    if (waits >= 200) begin
      errors++;
      $display("read of 0x%03h: no response after 200 cycles", address);
    end
  endtask

  task automatic read_check(input logic [13:0] address, input string name, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    logic error;
    ahb_read(address, data, error);
    if (error || (^data) === 1'bx || (data & mask) !== (expected & mask)) begin
      errors++;
      $display("%-13s 0x%03h: %h%s, expected %h under mask %h", name, address, data, error ? " ERROR" : "",
               expected, mask);
    end else begin
      $display("%-13s 0x%03h: %h", name, address, data);
    end
  endtask

  // RESETS, TRAFFIC AND READS
  // Both resets are held for their minimum length of 100 ns. hresetn is asserted and released just after a
  // rising edge of hclk, as the fabric does.
  initial begin
    @(posedge hclk);
    #0.5;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #100.0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;

    repeat (20) @(posedge hclk);
    read_check(14'h000, "ID", 32'h4450_4401, 32'hFFFF_FFFF);
    read_check(14'h004, "CONFIG", 32'h0000_0001, 32'hFFFF_FFFF);
    read_check(14'h008, "GAIN", 32'h0000_4000, 32'hFFFF_FFFF);
    read_check(14'h00C, "BIAS", 32'h0000_0000, 32'hFFFF_FFFF);
    read_check(14'h010, "CLIP_LO", 32'h0000_8000, 32'hFFFF_FFFF);
    read_check(14'h014, "CLIP_HI", 32'h0000_7FFF, 32'hFFFF_FFFF);
    read_check(14'h018, "ADC_OFFSET", 32'h0000_0000, 32'hFFFF_FFFF);
    read_check(14'h01C, "ADC_GAIN", 32'h0000_4000, 32'hFFFF_FFFF);
    read_check(14'h020, "DIAG_LOAD", 32'h0000_0040, 32'hFFFF_FFFF);
    read_check(14'h034, "IRQ_STATUS", 32'h0000_0000, 32'hFFFF_FFFF);
    read_check(14'h038, "IRQ_ENABLE", 32'h0000_0000, 32'hFFFF_FFFF);
    // STATUS after reset: idle, no error, page 0 active, no page valid, nothing held, bypass in effect
    read_check(14'h028, "STATUS", 32'h0000_0800, 32'h0000_7FFF);
    read_check(14'h02C, "CLIP_LO_COUNT", 32'h0000_0000, 32'hFFFF_FFFF);
    read_check(14'h030, "CLIP_HI_COUNT", 32'h0000_0000, 32'hFFFF_FFFF);
  end

  // Samples and ADC codes run through both paths once the core is out of reset
  initial begin
    #300.0;
    repeat (64) begin
      @(posedge core_clk);
      #1 sample_valid = 1'b1;
      sample_data = sample_data + 16'h0731;
      adc_valid = 1'b1;
      adc_data = adc_data + 12'h123;
    end
    @(posedge core_clk);
    #1 sample_valid = 1'b0;
    adc_valid = 1'b0;
  end

  initial begin
    #2000.0;
    if (dac_samples != 64) begin
      errors++;
      $display("%0d of 64 samples reached the DAC port", dac_samples);
    end
    if (errors > 0) begin
      $fatal(1, "FOUR STATE FAIL: %0d errors", errors);
    end
    $display("FOUR STATE PASS: outputs known after reset, registers at their reset values, 64 samples out");
    $finish;
  end

endmodule
EOF

# BUILD AND RUN
# Icarus warns that it makes some always_comb blocks sensitive to whole vectors; that only costs speed.
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb "$work/four_state_tb.sv" "$rtl"/*.sv \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/tests/models/sg13g2_slgcp_1.sv" \
    > "$work/build.log" 2>&1 || fail "iverilog could not build the bench (see $work/build.log)"
set +e
timeout 300 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
set -e
grep -v "^VCD\|\$finish called" "$work/run.log" || true
[[ $status -eq 0 ]] && grep -q "FOUR STATE PASS" "$work/run.log" || fail "see $work/run.log"
