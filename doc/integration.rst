dpd_top integration
===================

dpd_top is handed to the chip as one hard block. Its 161 signal pins sit on the south edge on Metal2, its
supply pins are vertical TopMetal1 straps over the full height, and it draws nothing on TopMetal2. The block is
routed flat with its six SRAMs inside, so the chip sees a single macro.

Every measured figure in these notes is taken from the release run of release 1.1 and stands in the tables of
the last section. That run's verdict is in the release 1.1 run record. Release 1.1 changes nothing at the ports
and keeps the pin positions of 1.0. Its outline is 3.78 um lower, because the smaller netlist at 52% starting
utilization gives a lower core, and the clock insertion, IR drop and power below are its own.

Views
-----

``make views`` writes the views into build/views from the final database of the flow and the committed files.
It never starts the flow, so ``make finish`` must have run first.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - dpd_top.gds
     - the routed and filled layout, with the standard cells and the three SRAM masters merged in
   * - LEF
     - dpd_top.lef
     - outline, signal pins with their antenna gate and diffusion areas, VDD and VSS on TopMetal1, obstructions
   * - Liberty
     - dpd_top_slow.lib, dpd_top_typ.lib, dpd_top_fast.lib
     - timing models of the functional mode, one for each corner
   * - netlist
     - dpd_top.v, dpd_top_pg.v
     - the final netlist without and with supply pins, fill cells left out
   * - SPEF
     - dpd_top_slow.spef, dpd_top_typ.spef, dpd_top_fast.spef
     - the flow's extraction at each corner
   * - SDC
     - dpd_top_chip.sdc
     - clocks, port budgets and crossings of the functional mode, for the chip
   * - pin order
     - dpd_top_pins.txt
     - name, layer and centre of every signal pin, west to east

The GDS holds the kit's own layouts of the three SRAM masters (RM_IHPSG13_2P_512x32_c2_bm_bist,
RM_IHPSG13_1P_512x32_c2_bm_bist and RM_IHPSG13_1P_64x64_c2_bm_bist) under their kit cell names, merged from the
kit's GDS files, and likewise the standard cells. Sixteen BITKIT cells of the SRAMs are empty in the kit's GDS and
stay empty here. The chip merges dpd_top.gds as it is. Where the chip uses the same masters or cells, their names
collide with identical content, and the merge must keep one copy rather than rename either.

The SPEF views are the flow's own extraction with the kit's OpenRCX rules. The typical file is that extraction
as written, and the slow and fast files scale its capacitance by 1.12 and 0.88, as sign-off does for its corners.

The LEF is written from the database by our own script rather than by write_abstract_lef. Metal1 to Metal5 are
obstructed over the whole outline, with a notch of one spacing around each pin on its own layer. TopMetal1 is
obstructed between the straps, and TopMetal2 carries nothing. Each input gives the gate area that it reaches
inside the block (ANTENNAGATEAREA) and each output the diffusion area of its driver (ANTENNADIFFAREA), so the
chip's antenna check and repair see them. The block's own wire from the pin to its first cell is not given as a
partial metal area.

Two checks of the views run with the project's own checks. ``make check-views-lef`` compares the LEF with the
final database and the pin table below. ``make check-views-timing`` compares the slow and fast models with flat
timing of the block (see Timing models).

Pins
----

Every signal pin is a 0.2 x 1.0 um Metal2 rectangle on the south edge, because the chip routes the sample, DAC,
ADC and AHB-Lite buses to the analog front end and the fabric in one channel. The floorplan script places them in
this order by query. The RTL is frozen, so the order is final. A bus runs from bit 0 at its west end, and the x of
its first and last pins is given.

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
   * - ahb_haddr[0] to ahb_haddr[13]
     - 53.280 to 138.720
   * - ahb_htrans[0] to ahb_htrans[1]
     - 145.440 to 152.160
   * - ahb_hwrite
     - 158.400
   * - ahb_hsize[0] to ahb_hsize[2]
     - 165.120 to 178.080
   * - ahb_hburst[0] to ahb_hburst[2]
     - 184.800 to 198.240
   * - ahb_hprot[0] to ahb_hprot[3]
     - 204.480 to 224.160
   * - ahb_hwdata[0] to ahb_hwdata[31]
     - 230.880 to 435.360
   * - ahb_hready
     - 441.600
   * - ahb_hreadyout
     - 448.320
   * - ahb_hrdata[0] to ahb_hrdata[31]
     - 455.040 to 659.040
   * - ahb_hresp
     - 665.760
   * - ahb_irq
     - 672.480
   * - scan_en
     - 780.960
   * - scan_mode
     - 791.040
   * - scan_in[0] to scan_in[7]
     - 801.120 to 871.200
   * - scan_out[0] to scan_out[7]
     - 880.800 to 950.880
   * - sample_valid
     - 1003.200
   * - sample_data[0] to sample_data[15]
     - 1017.600 to 1235.520
   * - dac_valid
     - 1249.920
   * - dac_code[0] to dac_code[11]
     - 1264.320 to 1424.160
   * - core_clk
     - 1471.680
   * - core_rst_n
     - 1531.200
   * - adc_valid
     - 1772.160
   * - adc_data[0] to adc_data[11]
     - 1794.240 to 2035.680

core_clk and core_rst_n sit at the mouth of the channel between table1 and table2, where the clock trunk runs
north.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
     - relation
   * - core_clk
     - 115 MHz (8.695 ns)
     - 25 MHz shift clock
     - asynchronous to hclk
   * - hclk
     - 100 MHz (10.0 ns)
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

The 100 ns minimum covers two periods of each clock for the reset synchronizers, the return of a four-phase
handshake to idle and the clear of the transmit pipeline. Either reset may be applied alone or both together, and
dpd_top interface, section Resets, gives what each one clears. In test, scan_mode bypasses the reset
synchronizers, so the tester drives both resets directly.

The block bounds every path between core_clk and hclk to one core period with set_max_delay
-ignore_clock_latency 8.695 ns, and core_rst_n likewise. The chip may treat the two clocks as asynchronous, but
must not put them in clock groups around the block, because a group removes those bounds.

The chip's clock tree drives each clock pin and balances the registers that face the block against the block's
mean register arrival, which the clock insertion table under Figures of the release run gives for each corner.
The arrivals count from an ideal edge at the clock pin. An sg13g2_buf_8 driving the pin directly adds about the
delay given in the same table.

Port budgets
------------

The chip meets the outside share below. Budgets count from the mean clock arrival at the block's registers, and
the minimum delays are 0 ns. The block assumes every input driven by sg13g2_buf_4 and every output loaded by
20 fF. The share left inside the block is derived in dpd_top specification, section Timing budgets.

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

Every ahb_* output, ahb_irq included, leaves the block from a flop with only a port buffer after it, so no path
runs from an input of the block straight to an output. In return a register read takes one wait state
(ahb_hreadyout low for one cycle), and the fabric must accept it. Register writes take none. dpd_top interface,
section AHB-Lite slave, gives the wait states of the other accesses.

The chip SDC, dpd_top_chip.sdc among the views, states these budgets for the functional mode and sources nothing,
so the chip reads it as it is. It cannot use the sign-off command's measurement, so it holds the mean register
arrival of each clock at each corner as a figure and adds it to each budget, scaled by the 5% derates to its late
value for -max and its early value for -min. The reader sets the Tcl variable dpd_top_corner to slow, typ or fast
before reading the file, one corner a session. The clock ports get no driving cell in this file, so the chip's own
clock buffer is counted once.

We never type the arrivals in. ``make views`` writes the chip SDC from the template constraints/dpd_top_chip.sdc,
which holds everything else, in two steps.

- scripts/views/clock_arrival.tcl reads the final netlist, one corner's SPEF and the template in an OpenSTA
  session of its own, with every arrival at zero because a budget moves no clock edge, and writes the clock
  report dpd_top_CORNER_clocks.txt. The report gives the least, mean and greatest arrival at the registers and
  at the SRAM clock pins, and the capacitance of each clock pin.
- scripts/views/chip_sdc.py puts the mean register arrivals of the three reports, to 1 ps, in place of the
  template's REGISTER ARRIVALS section, and heads the file with a note that it is generated and from what.

The SRAM clock pins stay out of the mean, as sign-off keeps macros out of its own. The template stops with an
error when it is read by itself. Clocks, budgets and exceptions are changed in the template, and a new layout
needs nothing but ``make views``.

The arrivals are measured apart from the timing models, because a model must be written before anything is timed
in its session. Each model session then reads the chip SDC with the final netlist and SPEF of its corner.
``make views`` fails on any object that the template or the chip SDC does not match, on an unconstrained
endpoint, or where the layout's mean arrival differs from the file's figure by more than 1 ps.

Scan
----

There are eight scan chains of 553 or 554 flops. Chains 0 to 6 run on core_clk. Chain 7 starts with the 370 hclk
flops and runs on through a lockup latch (scan_lockup_7, an sg13g2_dllrq_1) into 184 core_clk flops, so the chip
drives both clock ports from the tester's shift clock. The latch is open while hclk is low and tolerates almost
half a shift period of skew between the two ports either way. scan_out[7] is launched on core_clk. A full shift
takes 554 cycles.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - use
   * - scan_en
     - input
     - high while the chains shift, low in functional mode
   * - scan_mode
     - input
     - high throughout test, bypasses both reset synchronizers
   * - scan_in[0] to scan_in[7]
     - input
     - chain inputs, chain 7 on hclk
   * - scan_out[0] to scan_out[7]
     - output
     - chain outputs, all launched on core_clk

Power
-----

VDD and VSS are the block's vertical TopMetal1 straps, 3 um wide, which lie between y = 11.12 and 1,092.64 um.
There are 37 VDD straps every 60 um from x = 55.08 um and 38 VSS straps every 60 um from x = 25.08 um (strap
centres). Metal1 to TopMetal1 over the block belong to the block, and TopMetal2 over it belongs to the chip.

The chip joins the straps from its own TopMetal2 straps at the crossings. The block's static IR drop was
measured at the typical corner with the workload's power, with the supplies taken as ideal at the feed points
that the block's sign-off configuration lists. These are the crossings of every strap with three chip TopMetal2
rows at y = 200, 550 and 900 um, and each row holds a VDD and a VSS strap side by side. The chip must cross each
strap at least at those heights, with a via array at each crossing, or the block's drop is no longer the one
measured.

The limit of 3% per rail (36 mV at 1.20 V) covers the drop from the pads to the cells, so the chip's grid and the
block share it. The block keeps 0.5% (6 mV), about seven times the drop measured in the release run, and the chip's
grid from the pads to the feed points gets the other 2.5% (30 mV).

The chip's TopMetal2 lines over the block must keep 5 um apart where one of them is wider than 5 um and the two
run side by side for over 50 um. This is the kit's TM2.bR (5.0 um, for lines over 5.0 um wide and a parallel run
over 50.0 um), a recommended rule that the kit's deck checks only with its recommended rules switched on. The
plain TopMetal2 rules (TM2.a and TM2.b, 2.0 um width and space) apply as well. A VDD and a VSS strap that share a
row are the usual case for TM2.bR.

Timing models
-------------

Each Liberty model is written by write_timing_model in an OpenSTA session with only its own corner loaded,
because with several corners loaded the fast model picks up the slow clock-to-output. The session reads the final
netlist, that corner's SPEF and the chip SDC. A model holds:

- setup and hold at every input against its clock (recovery and removal of hresetn appear as setup and hold), one
  value per edge, taken at the slew of an sg13g2_buf_4 driver
- clock-to-output of every output as a table over its load, from 1 to 300 fF
- the insertion delay at each clock pin (min_clock_tree_path and max_clock_tree_path) and the pin capacitances

The models cover the functional mode only. scan_en and scan_mode have no arcs and must be held low, and the shift
mode is timed on the netlist with the SPEF and the block's own shift constraints. The chip reads the model of a
corner as that corner's library of dpd_top and applies its own 5% derates to the instance as to any other cell.

The models leave out the following, and the chip must allow for it:

- OCV inside the block. write_timing_model ignores set_timing_derate. With the chip's derates on the instance,
  the outputs match the flat block to within 1 ps, but the inputs read more setup and hold slack than the flat
  block has, by up to the figures in the table below. The chip keeps that margin on paths into the block or
  times them flat.
- The shortest clock-to-output. A model has one arc for each output, from the longest path, so hold at the chip
  on paths out of the block must be judged with the shortest flat clock-to-output in the table below.
- The bounds of the crossings and of core_rst_n, which are set_max_delay -ignore_clock_latency inside the block.
  The model's arcs for core_rst_n and for hresetn into the core hold the insertion delay, so they read more
  slack than those bounds (table below). The block meets the bounds itself, and the chip's reset paths are
  asynchronous.
- Paths from register to register inside the block, power and noise. The model's area is the cell area, not the
  outline, which the LEF gives.

``make check-views-timing`` times the block flat, with its netlist and SPEF, and the model alone in a wrapper with
the same ports, both under the chip SDC at the slow and fast corners. It compares the worst slack of every port
for each launching and capturing clock. Without the derates, which the model cannot carry, they must agree to
within 10 ps. The model interpolates between load points and takes its input checks at one slew, which costs a
few ps. The typical model put in place of the slow one was off by 2.4 ns, and a model written after a timing
update in its session by 0.1 ns, so both fail. The check then prints the OCV gap and the shortest
clock-to-output that the table below records.

Figures of the release run
--------------------------

.. list-table:: Block
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 2,256.96 x 1,103.76 um (core 2,236.8 x 1,081.08 um from 10.08, 11.34 um)
   * - static IR drop at typical, VDD
     - 0.073% (0.87 mV)
   * - static IR drop at typical, VSS
     - 0.068% (0.81 mV)
   * - power on the workload at typical
     - 48.3 mW, 18.1 mW of it in the SRAMs and 8.5 mW in the clock network (1.0: 65.4 mW)
   * - worst setup and hold inside the block (sign-off, all 36 slack checks met)
     - setup +0.061 ns at slow (table writer to table0 port B), hold +0.034 ns at fast and +0.105 ns at typical
   * - area in the Liberty models (cell area)
     - 1.33 mm2

DRC and LVS of the release run passed, with the SRAMs as the kit's black boxes and without the density rules.

.. list-table:: Clock insertion from an ideal edge at the clock pin (ns)
   :header-rows: 1

   * - clock and sinks
     - slow
     - typ
     - fast
   * - core_clk, 4,067 registers, min / mean / max
     - 2.028 / 2.433 / 3.016
     - 1.266 / 1.517 / 1.918
     - 0.829 / 1.006 / 1.315
   * - core_clk, skew over the registers (max less min)
     - 0.988
     - 0.652
     - 0.487
   * - core_clk, 9 SRAM clock pins, min to max
     - 2.199 to 2.773
     - 1.366 to 1.742
     - 0.899 to 1.183
   * - hclk, 371 registers, min / mean / max
     - 0.896 / 1.009 / 1.267
     - 0.586 / 0.664 / 0.853
     - 0.406 / 0.463 / 0.607
   * - hclk, skew over the registers (max less min)
     - 0.370
     - 0.266
     - 0.202
   * - added by an sg13g2_buf_8 driving the pin (sign-off's mean arrival less the one above), core_clk / hclk
     - 0.162 / 0.147
     - 0.084 / 0.073
     - 0.044 / 0.041
   * - pin capacitance, core_clk / hclk (pF)
     - 0.198 / 0.232
     - 0.179 / 0.208
     - 0.161 / 0.185

.. list-table:: Timing models against flat timing
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - largest difference without OCV (240 port checks)
     - 5.8 ps
     - 2.3 ps
   * - more setup slack at the inputs with the chip's derates
     - 0.241 ns
     - 0.092 ns
   * - more hold slack at the inputs with the chip's derates
     - 0.242 ns
     - 0.093 ns
   * - more setup slack at the outputs with the chip's derates
     - 0
     - 0
   * - shortest flat clock-to-output (ahb_hrdata[1] at slow, ahb_hresp at fast)
     - 2.131 ns
     - 0.893 ns
   * - more slack on the core_rst_n bound in the model
     - 2.547 ns
     - 1.059 ns
   * - more slack on the bound from hresetn into the core in the model
     - 2.505 ns
     - 1.047 ns

Figures that rest on the kit's SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs enter the block as the kit's LEF abstracts and Liberty views, so some figures are estimates:

- The IR drop counts each SRAM as a current drawn at its supply pins, with the power of the kit's Liberty view,
  and leaves out the SRAM's own grid.
- The SRAMs' share of the power comes from the kit's Liberty power tables at typical.
- The SRAM clock pin arrivals and the read paths inside the block rest on the kit's Liberty timing at each
  corner.
- DRC and LVS of the block treat the three SRAMs as black boxes, so the chip's own DRC and LVS on the merged GDS
  are the first to see inside them.

The port timing, the models' arcs and the pin and power geometry do not depend on the SRAM models, because every
port has a register or buffer of standard cells at the pin.
