dpd_top integration
===================

dpd_top is handed to the chip as one hard block. Its 161 signal pins sit on the south edge on Metal2, its
supply pins are vertical TopMetal1 straps over the full height, and it draws nothing on TopMetal2. The block is
routed flat with its six SRAMs inside, so the chip sees a single macro.

These notes describe dpd_top as released in release 1.3, the 125 MHz two-lane part, whose layout is that of
release 1.2 (commit c9092c3, runs, release 1.2). Every measured figure below is taken from the 1.2 release run and
stands in the tables of the last section; the 1.3 release run (runs, release 1.3) gave the same sign-off figures
and passed the views' checks again. Release 1.1 (commit 3bed069) stays available as the 115 MHz part, and its
integration notes are in that commit.
The 125 MHz design runs core_clk at 8.0 ns against 8.695 ns and changes nothing else at the ports. The outline
(2,256.96 x 1,103.76 um), the pins, their order and their positions are those of 1.1, and the clock insertion, IR
drop, power and timing models below are 1.2's own. Each corner now has a max and a min Liberty model
that carry the block's OCV and the earliest clock-to-output (see Timing models), where 1.0 and 1.1 had one
model without either.

Two parts
---------

The same design is built in two configurations (specification, Configurations). dpd_top, two lanes at 125 MHz, is
the part that these notes describe in full. dpd_top_4lane, four lanes at 115 MHz, is the second part of release
1.3, signed off at commit 90d1373 (runs, release 1.3); its figures below come from that run, its south-edge pin
positions stand in the table under Pins, and ``make CONFIG=dpd_top_4lane views`` writes its views into
build/views_4lane, with the same files and checks as dpd_top's. On that layout its LEF check passes and its
timing check fails at hresetn's recovery and removal (up to 64.6 ps from flat timing against 10 ps), so those
timing models are not a hand-off. The derivative's layout of the mended RTL (commit 6225886, runs, release 1.4)
has a port buffer at hresetn, and its views pass both checks (largest difference 7.4 ps); these notes do not yet
give that layout's figures, which stand in the README and in runs, release 1.4.

.. list-table::
   :header-rows: 1

   * - item
     - dpd_top (releases 1.2 and 1.3)
     - dpd_top_4lane (release 1.3, run at 90d1373)
   * - core_clk
     - 8.0 ns (125 MHz)
     - 8.695 ns (115 MHz)
   * - update
     - 59,971 cycles
     - 31,383 cycles
   * - die
     - 2,256.96 x 1,103.76 um (2,491,142 um2)
     - 2,377.92 x 1,202.04 um (2,858,355 um2)
   * - ports and their order on the south edge
     - 161 signal pins on Metal2
     - the same ports in the same order, each group under the logic that it serves in the wider outline
   * - supply pins
     - TopMetal1 straps, VDD every 60 um from x = 55.08 um, VSS from x = 25.08 um
     - the same pitch and offsets, 39 VDD and 40 VSS straps
   * - power on the workload, typical corner
     - 52.0 mW (clock network 8.60 mW)
     - 44.1 mW (clock network 7.51 mW)
   * - core_clk insertion and spread at slow
     - spread 0.446 ns over the registers
     - 2.705 / 2.873 / 3.561 ns over 5,160 registers (min / mean / max), spread 0.856 ns (0.521 ns at the
       tree stage); port registers within 0.224 ns of core_clk's mean and 0.472 ns of hclk's
   * - setup and hold
     - +0.088 ns setup, +0.033 ns hold (fast)
     - +0.129 ns setup, +0.032 ns hold (sign-off)
   * - static IR drop at typical, VDD / VSS (sign-off ir)
     - 0.077% / 0.068%
     - 0.057% / 0.055%
   * - cells as placed
     - 46,308
     - 64,583
   * - chip SDC
     - build/views/dpd_top_chip.sdc, core period 8.0 ns
     - build/views_4lane/dpd_top_chip.sdc from the same template, core period 8.695 ns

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
     - dpd_top_slow_max.lib, dpd_top_slow_min.lib, and the same pair for typ and fast
     - max and min timing models of the functional mode for each corner, with the block's OCV in every arc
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
final database and the pin table below. ``make check-views-timing`` compares the slow and fast model pairs with
flat timing of the block (see Timing models).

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

dpd_top_4lane has the same ports in the same order on the south edge of its wider outline. Up to ahb_irq the pins
stand where dpd_top's do; from scan_en on, each group stands under the logic that it serves:

.. list-table:: South-edge pin order of dpd_top_4lane, west to east (Metal2, pin centres at y = 0.5 um)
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
     - 842.400
   * - scan_mode
     - 852.480
   * - scan_in[0] to scan_in[7]
     - 862.560 to 932.640
   * - scan_out[0] to scan_out[7]
     - 942.240 to 1012.320
   * - sample_valid
     - 1064.640
   * - sample_data[0] to sample_data[15]
     - 1079.040 to 1296.960
   * - dac_valid
     - 1311.360
   * - dac_code[0] to dac_code[11]
     - 1325.760 to 1485.600
   * - core_clk
     - 1548.000
   * - core_rst_n
     - 1637.280
   * - adc_valid
     - 1893.120
   * - adc_data[0] to adc_data[11]
     - 1915.200 to 2156.640

Both tables are written by scripts/views/pin_table.py from the pin list of scripts/pin_order.tcl on the part's
database, and ``make check-views-lef`` (with CONFIG=dpd_top_4lane for the second) reads each back against the
part's final database and LEF.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
     - relation
   * - core_clk
     - 125 MHz (8.0 ns)
     - 25 MHz shift clock
     - asynchronous to hclk
   * - hclk
     - 100 MHz (10.0 ns)
     - 25 MHz shift clock
     - asynchronous to core_clk
   * - core_rst_n
     - active low, at least 100 ns and 4 hclk periods
     - held high
     - asserted and released at any time, independent of hresetn
   * - hresetn
     - active low, at least 100 ns and 8 core_clk periods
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

At the nominal clocks the 100 ns is the longer term of each minimum. Below a nominal frequency the period count
can be longer, because core_rst_n must last until the hclk side has seen it and dropped an open request, and
hresetn until the core has finished a request that it accepted. Either reset may be applied alone or both
together, and dpd_top interface, section Resets, gives what each one clears and derives both minimums. In test,
scan_mode bypasses the reset synchronizers, so the tester drives both resets directly.

The block bounds every path between core_clk and hclk to one core period with set_max_delay
-ignore_clock_latency 8.0 ns, and core_rst_n likewise. The chip may treat the two clocks as asynchronous, but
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

There are eight scan chains of 568 or 569 flops. Chains 0 to 6 run on core_clk. Chain 7 starts
with the 370 hclk flops and runs on through a lockup latch (scan_lockup_7, an sg13g2_dllrq_1) into
198 core_clk flops, so the chip drives both clock ports from the tester's shift clock.
The latch is open while hclk is low and tolerates almost half a shift period of skew between the two ports either
way. scan_out[7] is launched on core_clk. A full shift takes 569 cycles.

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
block share it. The block keeps 0.5% (6 mV), and the chip's grid from the pads to the feed points gets the other
2.5% (30 mV). The drop measured in the release run is given in the table below.

The chip's TopMetal2 lines over the block must keep 5 um apart where one of them is wider than 5 um and the two
run side by side for over 50 um. This is the kit's TM2.bR (5.0 um, for lines over 5.0 um wide and a parallel run
over 50.0 um), a recommended rule that the kit's deck checks only with its recommended rules switched on. The
plain TopMetal2 rules (TM2.a and TM2.b, 2.0 um width and space) apply as well. A VDD and a VSS strap that share a
row are the usual case for TM2.bR.

Timing models
-------------

Each corner has a pair of Liberty models, dpd_top_CORNER_max.lib and dpd_top_CORNER_min.lib, which the chip reads
as the max and the min library of dpd_top (read_liberty -max and -min in OpenSTA, the late and early library sets
in other timers). Both carry the block's OCV in every arc, which is the 5% derating of the chip SDC (0.95 early
and 1.05 late on cell and net delays). The setup and hold values at the inputs include the derated data path and
clock insertion, and the clock tree paths give the least insertion early and the greatest late. The max library's
clock-to-output is the latest arrival at each output, and the min library's is the earliest, which the chip uses
for hold on its paths out of the block. The chip must not derate the dpd_top instance again (set_timing_derate
-early and -late -cell_delay 1.0 on it), while its own wires to the pins are derated as usual.

write_timing_model ignores every derate and writes one clock-to-output arc, from the longest path. Each model is
therefore written in an OpenSTA session that also times the block flat, with the chip SDC's derates and without
them, and scripts/views/model_ocv.py derates every arc of the written model by what flat timing shows. The two
clock-to-output arcs need two files, because OpenSTA keeps only the first of two arcs between the same pins. The
session has only its own corner loaded, because with several corners loaded the fast model picks up the slow
clock-to-output. It reads the final netlist, that corner's SPEF and the chip SDC, and writes the model before
anything else is timed. A model holds:

- setup and hold at every input against its clock (recovery and removal of hresetn appear as setup and hold), one
  value per edge, taken at the slew of an sg13g2_buf_4 driver
- clock-to-output of every output as a table over its load, from 1 to 300 fF, the latest in the max library and
  the earliest in the min library
- the insertion delay at each clock pin (min_clock_tree_path and max_clock_tree_path) and the pin capacitances

The models cover the functional mode only. scan_en and scan_mode have no arcs and must be held low, and the shift
mode is timed on the netlist with the SPEF and the block's own shift constraints.

The models leave out the following, and the chip must allow for it:

- The bounds of the crossings and of core_rst_n, which are set_max_delay -ignore_clock_latency inside the block.
  The model's arcs for core_rst_n and for hresetn into the core hold the insertion delay, so they read more
  slack than those bounds (table below). The block meets the bounds itself, and the chip's reset paths are
  asynchronous.
- Paths from register to register inside the block, power and noise. The model's area is the cell area, not the
  outline, which the LEF gives.

``make check-views-timing`` times the block flat, with its netlist and SPEF under the chip SDC and its derates,
and the model pair alone in a wrapper with the same ports, with the instance not derated, as at the chip. It
compares setup, hold and the late and early clock-to-output at every port and edge with flat timing at the slow
and fast corners, and fails on any difference beyond 10 ps. The model interpolates between load points and takes
its input checks at one slew, which costs a few ps. On the 1.1 layout at 8.0 ns, models without the derates were
off by up to 0.25 ns at slow and the max library read in place of the min one by 0.49 ns of output hold, so both
fail, as does a typical model put in place of the slow one (2.4 ns) or a model written after a timing update in
its session (0.1 ns). The crossings and core_rst_n are not compared, and the check prints how much more slack the
model reads on their bounds.

Figures of the release run
--------------------------

.. list-table:: Block
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 2,256.96 x 1,103.76 um (core 2,236.8 x 1,081.08 um from 10.08, 11.34 um)
   * - static IR drop at typical, VDD
     - 0.077% (0.93 mV)
   * - static IR drop at typical, VSS
     - 0.068% (0.81 mV)
   * - power on the workload at typical, at 8.0 ns
     - 52.0 mW, 19.6 mW of it in the SRAMs and
       8.60 mW in the clock network (1.1: 48.3 mW at 8.695 ns)
   * - worst setup and hold inside the block (sign-off)
     - setup +0.088 ns at slow (u_engine.u_seq.u_table_writer.point_q[0] to tw_data[17], the table writer's
       point arithmetic), hold +0.033 ns at fast and +0.076 ns at typical
   * - area in the Liberty models (cell area)
     - 672,097 um2

DRC and LVS passed in the release 1.2 run, with the SRAMs as the kit's black boxes and without the density
rules.

.. list-table:: Clock insertion from an ideal edge at the clock pin (ns)
   :header-rows: 1

   * - clock and sinks
     - slow
     - typ
     - fast
   * - core_clk, 4,175 registers, min / mean / max
     - 2.135 / 2.273 / 2.581
     - 1.357 / 1.456 / 1.672
     - 0.922 / 0.988 / 1.157
   * - core_clk, skew over the registers (max less min)
     - 0.446 ns
     - 0.315 ns
     - 0.235 ns
   * - core_clk, 9 SRAM clock pins, min to max
     - 2.123 to 2.225
     - 1.356 to 1.422
     - 0.920 to 0.960
   * - hclk, 371 registers, min / mean / max
     - 1.048 / 1.139 / 1.454
     - 0.708 / 0.769 / 1.002
     - 0.514 / 0.557 / 0.744
   * - hclk, skew over the registers (max less min)
     - 0.407
     - 0.294
     - 0.230
   * - added by an sg13g2_buf_8 driving the pin (sign-off's mean arrival less the one above), core_clk / hclk
     - not derived
     - not derived
     - not derived
   * - pin capacitance, core_clk / hclk (pF)
     - 0.131 / 0.254
     - 0.119 / 0.228
     - 0.106 / 0.202

.. list-table:: Timing models against flat timing
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - largest difference over setup, hold and late and early clock-to-output (590 at each corner port
       checks)
     - 8.9 ps
     - 3.7 ps
   * - latest clock-to-output, flat
     - 3.951 ns (scan_out[0])
     - 1.552 ns (scan_out[5])
   * - earliest clock-to-output, flat
     - 1.875 ns (ahb_hreadyout)
     - 0.835 ns (ahb_hrdata[24])
   * - more slack on the core_rst_n bound in the model
     - +1.891 ns
     - +0.787 ns
   * - more slack on the bound from hresetn into the core in the model
     - +1.904 ns
     - +0.791 ns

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
