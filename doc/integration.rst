dpd_top integration
===================

dpd_top is handed to the chip as one hard block with a core of about 2,116.5 x 1,060 um. All its signal pins are
on the south edge, its supply pins are TopMetal1 straps, and it draws nothing on TopMetal2. The outline figures
are those of the first cut in dpd_top specification, section Floorplan, and the signed-off run replaces them.

Views
-----

The Makefile builds every view from the signed-off run.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed and filled layout, with the standard cells and the six SRAM macros
   * - LEF
     - outline, signal pins on the south edge, VDD and VSS pins on TopMetal1, obstructions on Metal1 to TopMetal1
   * - Liberty
     - timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast corners
   * - netlist
     - the final Verilog netlist, with the scan chains and the clock tree
   * - SPEF
     - parasitics at each corner (slow with max RC, fast with min RC, typical)
   * - SDC
     - one file for each mode, func and shift

Each Liberty model is written in a session with only its own corner loaded. With several corners loaded, the fast
model picks up the slow clock-to-output and hides hold misses at the chip. The models include the block's clock
insertion delay, and the chip balances its registers that face the block against it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
     - relation
   * - core_clk
     - 115 MHz
     - 25 MHz shift clock
     - asynchronous to hclk
   * - hclk
     - 100 MHz
     - 25 MHz shift clock
     - asynchronous to core_clk
   * - core_rst_n
     - active low, at least 100 ns
     - held high
     - asserted and released at any time, independent of hresetn
   * - hresetn
     - active low, at least 100 ns
     - held high
     - asserted at any time, released in step with hclk, independent of core_rst_n
   * - scan_mode
     - low
     - high
     - high throughout test
   * - scan_en
     - low
     - high
     - high while the chains shift

The block times every path between core_clk and hclk with its own bounds (set_max_delay -ignore_clock_latency
8.695 ns). The chip's constraints may treat the two clocks as asynchronous, but must not put them in clock groups
around the block, since a group removes those bounds. Either reset may be applied alone or both together, and
dpd_top interface, section Resets, gives what each one clears. In test, scan_mode bypasses the block's reset
synchronizers, so the tester drives both resets directly.

There are eight scan chains of 549 or 550 flops. Chain 7 starts with the 337 hclk flops and runs on through a
lockup latch into core_clk flops, so the chip routes both clock ports from the tester's shift clock. The latch
tolerates almost half a shift period of skew between the two ports either way. scan_out[7] is launched on core_clk.

Pins
----

Every signal pin is on the south edge, because the chip routes the sample, DAC, ADC and AHB-Lite buses to the
analog front end and the fabric in one channel. From west to east the groups are:

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - hclk
     - 1
   * - hresetn
     - 1
   * - ahb_*
     - 96 (61 in, 35 out)
   * - scan_*
     - 18
   * - sample_*
     - 17
   * - dac_*
     - 13
   * - core_clk, core_rst_n
     - 2, at the mouth of the channel between table1 and table2 (x about 1,461 to 1,581 um)
   * - adc_*
     - 13

The floorplan script places the pins in this order by query, so it does not change with the netlist. The order
and the coordinates below were read from the placed database of the widened-row run with scripts/pin_order.tcl,
which prints every pin. The RTL is frozen, so this order is final.

.. list-table:: South-edge pin order, west to east (Metal2, pin centres at y = 0.5 um)
   :header-rows: 1

   * - pins
     - x of the first and last pin (um)
   * - hclk
     - 33.600
   * - hresetn
     - 39.840
   * - ahb_hsel
     - 46.560
   * - ahb_haddr[0] to ahb_haddr[13], bit 0 westmost
     - 53.280 to 138.720
   * - ahb_htrans[0] to ahb_htrans[1], bit 0 westmost
     - 145.440 to 152.160
   * - ahb_hwrite
     - 158.400
   * - ahb_hsize[0] to ahb_hsize[2], bit 0 westmost
     - 165.120 to 178.080
   * - ahb_hburst[0] to ahb_hburst[2], bit 0 westmost
     - 184.800 to 198.240
   * - ahb_hprot[0] to ahb_hprot[3], bit 0 westmost
     - 204.480 to 224.160
   * - ahb_hwdata[0] to ahb_hwdata[31], bit 0 westmost
     - 230.880 to 435.360
   * - ahb_hready
     - 441.600
   * - ahb_hreadyout
     - 448.320
   * - ahb_hrdata[0] to ahb_hrdata[31], bit 0 westmost
     - 455.040 to 659.040
   * - ahb_hresp
     - 665.760
   * - ahb_irq
     - 672.480
   * - scan_en
     - 780.960
   * - scan_mode
     - 791.040
   * - scan_in[0] to scan_in[7], bit 0 westmost
     - 801.120 to 871.200
   * - scan_out[0] to scan_out[7], bit 0 westmost
     - 880.800 to 950.880
   * - sample_valid
     - 1003.200
   * - sample_data[0] to sample_data[15], bit 0 westmost
     - 1017.600 to 1235.520
   * - dac_valid
     - 1249.920
   * - dac_code[0] to dac_code[11], bit 0 westmost
     - 1264.320 to 1424.160
   * - core_clk
     - 1471.680
   * - core_rst_n
     - 1531.200
   * - adc_valid
     - 1772.160
   * - adc_data[0] to adc_data[11], bit 0 westmost
     - 1794.240 to 2035.680

Power
-----

VDD and VSS are the block's vertical TopMetal1 straps, which run over its full height. The chip joins them from its
own TopMetal2 straps at the crossings. Metal1 to TopMetal1 over the block belong to the block, and TopMetal2 over
it belongs to the chip. The chip's TopMetal2 lines over the block must keep 5 um apart where one is wider than 5 um
and they run side by side for over 50 um (TM2.bR).

The static IR drop limit of 3% per rail applies to the block's own drop, measured at the typical corner from the
TopMetal2 crossings that the block's sign-off configuration lists as power sources. The chip's grid adds its own
drop from the pads to those crossings, so the chip must cross each TopMetal1 strap at least as often as those
sources assume. The configuration takes three chip TopMetal2 rows, at y = 200, 550 and 900 um over the block, each
crossing every strap: 37 VDD straps every 60 um from x = 55.08 um and 38 VSS straps from x = 25.08 um.

.. list-table::
   :header-rows: 1

   * - rail drop at 1.20 V
     - share
     - mV
   * - limit of the block
     - 3%
     - 36
   * - block's design target
     - 2%
     - 24
   * - left to the chip's grid, for 3% in all
     - 1%
     - 12
   * - measured at sign-off
     - not yet measured
     -

Port budgets
------------

The chip meets the outside share below. Budgets count from the mean clock arrival at the block's registers, and
the minimum delays are 0 ns. Every input is modelled as driven by sg13g2_buf_4 (the clocks by sg13g2_buf_8) and
every output as loaded by 20 fF. The share left inside the block is derived in dpd_top specification, section
Timing budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, func
     - outside, shift
   * - sample_valid, sample_data
     - core_clk
     - 3.9 ns input
     - 16 ns input
   * - dac_valid, dac_code
     - core_clk
     - 4.3 ns output
     - 16 ns output
   * - adc_valid, adc_data
     - core_clk
     - 4.3 ns input
     - 16 ns input
   * - ahb_* inputs
     - hclk
     - 4.0 ns input
     - 16 ns input
   * - ahb_* outputs
     - hclk
     - 4.5 ns output
     - 16 ns output
   * - hresetn
     - hclk
     - 4.0 ns input (recovery and removal)
     - held
   * - scan_in, scan_out
     - core_clk (chains 0 to 6), hclk (chain 7)
     - 40% of the period
     - 16 ns input and output
   * - scan_en, scan_mode
     - 
     - held low
     - held high
   * - core_rst_n
     - asynchronous
     - bounded inside the block
     - held
