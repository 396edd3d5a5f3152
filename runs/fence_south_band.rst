South-band guide for the port logic
===================================

Trial on the netlist of commit e5e5ea3 (LANES = 2), in a build folder of its own with four threads. The global
route of the main flow overflowed (2,503 to 2,656 gcells, all on the vertical layers Metal2 and Metal4) in the
table strip, where the macros leave no vertical capacity outside the 10 um gap and the 50 um channel:

.. code-block:: text

   Metal2          312691         92737           29.66%             0 /  1 / 1022
   Metal4          433652         24445            5.64%             0 /  1 / 1481
   Total          1685172        356830           21.17%             0 /  2 / 2503

284 nets have pins both under and over the table strip. The trial tested whether holding the units that work at
the pins (ahb_slave, both crossings, core_ctrl, tx_front, adc_front, tx_dpd, the reset synchronizer; 10,860
cells) in the south band during global placement cuts that number. The band was a region up to the tables'
lower halo, applied to global placement only. With the region kept through repair, detailed placement failed
(DPL-0036) on repair buffers, exclusive or inclusive.

.. list-table::
   :header-rows: 1

   * - run
     - WNS after repair (ns)
     - nets across the strip
     - overflow at global route
     - wirelength (um)
   * - free placement (main flow)
     - -0.00
     - 284
     - 2,503
     - 3,399,948
   * - port logic guided south
     - 0.00
     - 621
     - 34,737
     - 4,477,586

The guide made things worse. core_ctrl and the request side of the access crossing talk to the engine more than
to the pins (193 and 112 nets across the strip), so holding them south moves the cut to a wider place. The
crossing count of the free placement is set by the table write port, the capture inputs and the engine's
command and status wires, which must cross the strip wherever core_ctrl sits. The next step is to route those
through the channel on purpose (a channel-side placement of core_ctrl's engine interface, or a guide that keeps
only the pin-side units south), not a fence of whole units.
