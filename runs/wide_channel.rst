Wider gap and channel in the table row
======================================

Trial on the netlist of commit e5e5ea3 (LANES = 2), in a build folder of its own with four threads, through
global route. The first routed run overflowed at global route (2,656 gcells on Metal2 and Metal4) and left 1,470
detailed-route markers, 1,271 of them shorts, almost all on Metal4 over the table SRAMs. The only vertical tracks
through the table row are in the 10 um gap and the 50 um channel, and 284 nets cross the row. This trial widened
the gap to 40 um and the channel to 100 um, which widens the core by 80 um.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - aspect
     - WNS after repair (ns)
     - nets across the row
     - overflow at global route
     - WNS at global route (ns)
   * - gap 10 um, channel 50 um (main flow)
     - 2116.8 x 1141.6
     - 1.85
     - -0.00
     - 284
     - 2,656
     - -0.90
   * - gap 40 um, channel 100 um
     - 2196.5 x 1100.0
     - 2.00
     - +0.02
     - 219
     - 1,311
     - -1.13

.. code-block:: text

   Metal2          312426         90737           29.04%             0 /  2 / 597
   Metal4          433208         23863            5.51%             0 /  2 / 697
   Total          1685033        347812           20.64%             2 /  4 / 1311

The overflow halved but did not go away. Each overflowing net runs straight over a table for all 31 gcells of its
height (tw_data, port_b_wdata, core_ctrl outputs and two clock-tree nets), where the macros leave no vertical
capacity, although the wider channel has room. The global router does not detour them far enough, so the cause
is the placement of their ends: core_ctrl's port B multiplexer and the table writer sit north of the row while
the tables' port B pins face south. The next step is to place the port B write path at the channel mouth on the
south side, or to give those nets routing guides through the channel, and to judge it again at global route.
The wider row also brings the aspect to 2.0:1, the plan's figure, and costs 3.7% of core width.
