Closure: registered commands, three corners, ECO rounds
=======================================================

The closure run (closure.rst) failed only on slack: setup -0.171 ns at the slow corner on 15 endpoints, the
output ahb_hrdata[3] at -0.017 ns, and hold -0.065 ns on u_engine.u_capture_y.macro/A_DIN[11]. We took the
misses by class, each at its cause, and put every fix into one run. That run is ``make finish THREADS=8`` from an
empty build folder with the RTL and flow of commit 00dc9f4 (the development run below). Sign-off's checks were then
run on its layout with ``signoff run --only`` in two groups. The release run (release_1_0.rst) repeats it from a
clean clone.

Causes and fixes
----------------

- Setup, register access (review finding U1). The 80 worst setup endpoints of the closure run, read by start
  and end, showed one pattern: the access word south of the table row, decoded to abort, flush, the capture's stop
  and a load enable north of it, all in one cycle. The same decode reached the sequencer's point counter through
  start and trigger (+0.21 ns). The core now registers start, trigger and abort before they go to the engine.
  Each command takes effect one cycle later, and the interface says so.
- Setup, register-file read. The read from the registered read address through the 32-way selection to a lane's
  operand register was next (-0.137 ns on u_engine.u_regfile.addr0_q[5] to lane 1). It was outside the regfile
  path group (U5). The group and its report now take it, and the ECO rounds below repair it with the rest.
- Output ahb_hrdata. The read data left through the selection after the address-phase register, so the 4.5 ns
  output budget also carried the decode. Every ahb_* output now leaves from a flop, and a register read has one
  wait state.
- Hold at the capture SRAM. Sign-off judges hold at the slow, typical and fast corners, and the SRAM's hold time
  is longest at the typical one, but the flow loaded only slow and fast. Every repairing stage now loads all three
  corners with each SRAM's Liberty at that corner.
- The last repair thrown away (U2). The reroute stage is gone. After detailed routing, the stage extracts the
  layout in a separate process (so the router's patches stay in the session), repairs on the extracted parasitics
  scaled to each corner, routes the changed nets incrementally and extracts again. It repeats until setup and
  hold are at least 0.01 ns at every corner and no pin breaks the flow's own 1 ns slew limit, or three rounds have
  run. The database that sign-off reads is the one the last round judged.
- STATUS busy at the end of an auto-swap update (U3) was fixed in the RTL with its directed run, and the update
  goal is stated at two lanes (U4). Neither changes timing.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 45
     - 4,430 flops after scan replacement
   * - repair (ideal clocks)
     - 168
     - setup -0.03 ns; 4,990 buffers in 1,062 nets
   * - clock tree and repair
     - 120
     - setup -0.00 ns, hold +0.05 ns over three corners; 25 trunk registers given leaf buffers
   * - global route and repair
     - 233
     - overflow 0; setup +0.12 ns, hold +0.03 ns; 110 hold buffers
   * - detailed route and ECO rounds
     - 2,443
     - 0 router markers; rounds below
   * - fill and extraction
     - 99
     - setup +0.05 ns, hold +0.04 ns over three corners

.. list-table:: ECO rounds (the flow's extraction, scaled 1.12, 1.0 and 0.88)
   :header-rows: 1

   * - round
     - nets routed again
     - setup slow (ns)
     - hold slow / typ / fast (ns)
     - pins over 1 ns slew or cap limit
   * - 0, detailed route
     -
     - -0.537
     - +0.049 / -0.035 / -0.069
     - 279
   * - 1
     - 714
     - -0.038
     - +0.168 / +0.071 / +0.002
     - 9
   * - 2
     - 84
     - -0.048
     - +0.170 / +0.090 / +0.037
     - 6
   * - 3
     - 0
     - +0.050
     - +0.170 / +0.090 / +0.036
     - 6

Round 0 shows again how far detailed routing moves slew and setup from the global route's estimate. Round 1
resized 196 cells and added 81 buffers for slew, 17 hold buffers and two setup resizes. The six pins left over the
flow's 1 ns limit are in u_access_cdc and stay under the kit's Liberty limits, which sign-off applies. Round 3
resized four cells and reported no net with changed pins, so it routed nothing, but its extraction read setup
+0.050 ns against -0.048 ns after round 2. We have not found which change made that difference. Sign-off's own
extraction of the final layout reads +0.080 ns, so the margin stands on the database that sign-off reads.

Sign-off on the development layout
----------------------------------

``signoff run --only slack,electrical,clocks,routing -j 12`` and then every other check except DRC and LVS
(``--only gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,antenna,power,ir,corners,parasitics,
sdc,constrained,exceptions -j 6``), on a copy of the configuration whose [files] point at the run's build
folder::

   PASS  electrical   19 of 19 items passed, 65 s
   PASS  slack        36 of 36 items passed, 65 s
   PASS  clocks       16 of 16 items passed, 117 s
   PASS  routing      6 of 6 items passed, 118 s
   figures: wire_length_um=2.5232e+06 period_ns=8.695 setup_slack_ns=0.079761 hold_slack_ns=0.03608

   pass setup/func/slow_1p08V_125C 0.079761 ns (at least 0), u_engine.u_regfile.addr1_q[0]$_DFF_P_/Q to
        u_engine.u_lane[0].u_mac.operand_x[16]$_DFF_P_/D
   pass hold/func/typ_1p20V_25C 0.09001 ns (at least 0), u_engine.u_capture.y_word[20]$_DFFE_PP_/Q to
        u_engine.u_capture_y.macro/A_DIN[20]
   pass hold/func/fast_1p32V_m40C 0.036087 ns (at least 0), u_tx_dpd/u_tap0/table_index[5]$_DFF_PN0_/Q to
        u_core_ctrl.read_data[1][28]$_DFF_P_/SCD

The other seventeen checks passed as well (gatesim 24 of 24, rtl 7 of 7 with 15 of 14,900 points on random
cycles, ir, power 65.4 mW, die area 2,499,700 um2). DRC and LVS were left to the release run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - closure run
     - development run
   * - setup, slow corner
     - -0.171 ns, 15 endpoints
     - +0.080 ns
   * - output setup, ahb_hrdata
     - -0.017 ns
     - met (worst output +2.99 ns on dac_code[0])
   * - hold, worst corner
     - -0.065 ns, typical, capture SRAM A_DIN[11]
     - +0.036 ns, fast
   * - flow's figure against sign-off's, setup
     - +0.06 ns predicted before the second route, -0.171 ns signed
     - +0.050 ns last round, +0.080 ns signed
   * - regfile group
     - +1.55 ns, entry flops only
     - read arc included; worst path is the read arc above
   * - update cycles (bench)
     - 60,023, counted from the write
     - 59,971, counted from the first pair
   * - cells as placed
     - 48,078
     - 48,334
