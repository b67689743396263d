Floorplan: macros on the edges
==============================

The trial floorplan (place-12) did not route.
Its eight macros block met1 to met4, so a net can only pass them through the channels between them, and the 2x2 bank block with the south row left logic in four separate places: the sequencer channel between the bank rows, the middle band, the east column and the edge channels.
These runs judged floorplans by a global route of the placed database alone, with clock nets left out (they are built by the tree later) and the layer adjustments of the flow (0.2 on met1 and met2, 0.1 on met3, 0.05 on met4).
They ran on the working tree on top of commit 70108da: place0 on that commit's RTL, v3 and b2 on intermediate states of the second review's fixes, and k1 and ring on the finished ones (402,901 um2 synthesized).

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - probe
     - floorplan
     - overflow
     - wire (m)
     - clk_dac WNS placed
   * - place0
     - trial floorplan, adjustments 0.3 on all layers, clock nets routed
     - 51,930
     - 4.36
     - +0.639 (place-12)
   * - place0
     - trial floorplan, flow adjustments, clock nets left out
     - 31,802
     - 4.07
     -
   * - v3
     - count banks north-west, position banks north-east, template between them, at global placement
     - 35,958
     - 4.39
     - -0.160
   * - b2
     - trial floorplan with soft blockages over the narrow channels
     - 39,847
     - 4.82
     -
   * - k1
     - b2 with the channels taken off the utilization base (core 1,972 x 1,578 um), at global placement
     - 58,863
     - 5.36
     - +0.089
   * - ring
     - macros along the edges, read ports toward one central region
     - 5,928
     - 3.37
     - -0.476

Every probe but the ring overflowed in the same places: over the macros themselves, where no layer has a track.
The congestion report showed 604 nets routed across macros, which made 23,325 of the 31,802 overflow of the trial floorplan.
A typical one joined a shadow register of the register file, placed in the sequencer channel, to its reader in the middle band, 450 um away across a bank macro.
Global placement takes wire length as if the macros were not there, so it put such pairs on the two sides of a macro, and the router's detour search did not reach around a 683 um bank.
Soft blockages that kept the channels empty (b2) only pushed the same cells into the denser regions, and a larger core (k1) did not help either.
Routability-driven placement, tried on b2, raised its target density to 0.97 and stopped with a routing congestion of 1.41, as it had on the trial netlist, so that run was stopped.

The ring floorplan removes the cause.
The count banks stand side by side in the north row, mirrored, with their read ports facing down onto the sequencer's count register.
The position banks stand in the south row with their read ports facing up, the template at the north-east corner and the surface at the south-east corner, and windows A and B halfway up the west and east edges with their read address pins toward the centre.
All clk_dac logic then lies in one central region, and port 0 of every macro faces the edge channels, which carry only the write wiring.
The overflow fell from 31,802 to 5,928 and the wire from 4.07 to 3.37 m.
What is left lies over the north row, where the register pins and the template's host port reach the central region through the 54 um gap before the template.
The final floorplan therefore widens the north edge channel from 20 to 40 um and spreads the register pins over the gap and the template.

The count load is longer in the ring (-0.476 ns at placement with ideal clocks), because the two count banks now sit side by side and the register serves 1,400 um of read-data pins.
The skew schedule's -0.4 ns on the bank read clocks covers most of it.

Not measured on these probes: timing after the tree, and detailed routing.
