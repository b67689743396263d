final-19: the east pin band kept free of logic
==============================================

final-19 lays out the RTL of commit 6767be1 with the flow of commit 429a618: final-18's global-route stage (``runs/final-18.rst``) and a soft blockage over the east end of the channel between the surface and window B, 100 um wide along the scan and DAC-y pins (``flow/macros.tcl``, ``DPR_EAST_PIN_BAND`` in ``flow/floorplan.mk``).
Its synthesis result is final-17's (the same RTL and synthesis inputs); its stages from the floorplan to the global route ran at 8 threads with ``DPR_EAST_PIN_BAND=100`` on the command line, the value that commit 429a618 then made the default, and the detailed route and the stages after it at 14 threads, on the machine's cores 0 to 14 and 0 to 13.

The pocket and the band
-----------------------

The blockage is soft, like the flow's other channel blockages: the global placer puts no logic there, and the port registers (which the placement pulls to their pins), the port buffers and the repair buffers are still legalized there.
Two widths were run side by side from the floorplan to the global route:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - final-18 (no band)
     - 19a (60 um)
     - 19b, final-19 (100 um)
   * - pocket x 1,880 to 1,940 um, y 435 to 505 um, after global placement
     - 418 cells, 66.5%
     - 36 cells, 13.2%
     - 25 cells, 12.0%
   * - 40 um bins over 70% of cells after global placement
     - 171
     - 169
     - 179
   * - register clock pins over 150 ps at tt, tree step (placement parasitics)
     - 0 (worst 126 ps)
     - 26 (worst 207.8 ps, two clk_dac leaf nets)
     - 0 (worst 139 ps)
   * - idle over sustained power, tree step (placement parasitics, final-16's activity)
     - 13.1% tt, 14.7% ss
     - 13.4% tt, 14.9% ss
     - 13.1% tt, 14.6% ss
   * - global route
     - see ``final-18.rst``
     - the area step's ``remove_buffers`` stopped OpenROAD (signal 11 in ``GlobalRouter::removeNet``)
     - no overflow; setup -0.461 ns after the second route, +0.122 ns after the timing repair and -0.061 ns after the antenna repair (129 nets given 137 jumpers, 1,020 diodes, 72 nets left); hold +0.146 ns
   * - logic cells on the global route
     - 530,759 um2, 60.0%
     - none
     - 530,434 um2, 60.0% (PASS); the pocket 12.5%

final-19 takes 19b.
The setup lost in the antenna repair (0.18 ns) is on the flow's global-route parasitics; no repair follows the diodes in the stage (``runs/antenna.rst``).

Detailed route
--------------

The detailed route started at 08:35 UTC at 14 threads.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - violations after each pass
   * - final-19
     - 53,464, 38,298, 37,382, 13,975, 5,572, 2,645, 1,979, 1,534, 1,212, 967 (pass 9, 09:50 UTC)
   * - final-18
     - 54,862, 41,679, 38,776, 15,691, 8,461, 5,994, 4,302 (stopped)
   * - final-16
     - 50,308, 37,250, 35,401, 11,647, 4,204, 2,648, 1,655, 1,205, 1,039, 886, ... 1 (pass 49)

The router's report after pass 5 holds 2,645 violations: 1,611 in the central region (x 1,000 to 1,400 um, y 700 to 1,000 um), none in the pocket at the east pins (final-18: 2,541), 88 at the dwell registers' midpoint and 946 elsewhere.

Open
----

- The detailed route had not ended when this record was written; final-19 has no routed database yet, and nothing of it is signed off.
- The tree-step and global-route figures above are on placement and global-route parasitics, and the power figures use the activity files of final-16's workload run.
