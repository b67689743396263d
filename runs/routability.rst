Routability of the ring floorplan
=================================

Run final-1 reached GDS with an unfinished route.
Its global route after the tree overflowed by 11,766 (met1 3,560, met2 6,044, met3 847, met4 1,315), detailed routing stopped after four passes with 29,574 violations, and every routed miss of that run followed from it.
This record gives the analysis of that route, the changes it led to and the global routes that judged them.
Every probe below is a global route of the clocked database with the flow's settings and 30 overflow iterations, on the frozen RTL (commit dc8db38, 402,901 um2 synthesized).

Where the overflow lay
----------------------

The overflow of final-1 lay over the north row, spread across its whole width, and over the east column.
Binned by 100 um from the congestion report, the vertical overflow over the count banks was 60 to 165 in every bin from x = 0 to 1,400 um, and the nets in those bins were the correlator's clock leaves (``clknet_5_14__leaf_u_correlator.gated_clk`` and others), window shift registers, the refill's write data (``fill0_wdata``) and buffered nets.
The per-layer maps of ``scripts/congestion_map.tcl`` (``congestion_final1.png``, met1 and met2 above, met3 and met4 below) show the same: the banks read as full and the central region below 60% on met2, with the east side the densest.

Two causes were found.

1. The SRAM views obstruct met1 and met2 in full, but met3 and met4 only along their own wires (61 and 143 rectangles in the 2-kbyte macro).
   The global router therefore saw some capacity over every macro and threaded nets through it, which detailed routing could not bear out.
2. The placer had put logic into the channels that are meant for through-routing.
   ``scripts/channel_report.tcl`` on final-1's clocked database::

       channel_report:   1415.9-1469.7        53.8    116     47   1087      10839
       channel_report: north channel, 40.4 um high: met1 93, met3 59 tracks, 2368 cells, 31881 um2

   The gap before the template held 1,087 cells at 45% density, and the north channel 2,368 cells, correlator flops among them, whose clock and data nets then crossed the banks to reach the central region.

Supply and demand of the north row
----------------------------------

The north row is 1,821.5 um of macros in a core 1,935.7 um wide, so 114 um of gaps carry every net between the north edge, the north row's upper pins and the central region.
The register port's pins lie over the gap before the template, and the count banks' write ports and side address pins face the channels (the banks are mirrored so that their read data faces the central region).

.. list-table:: North row on the clocked database of final-2 (``scripts/channel_report.tcl``)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - gap
     - width
     - met2 tracks
     - met4 tracks
     - cells
     - cell area
   * - west edge channel
     - 19.8 um
     - 43
     - 18
     - 27
     - 389 um2
   * - between the count banks
     - 19.8 um
     - 42
     - 18
     - 19
     - 378 um2
   * - before the template
     - 53.8 um
     - 116
     - 50
     - 104
     - 1,817 um2
   * - east edge channel
     - 20.3 um
     - 44
     - 22
     - 0
     - 0 um2

Of 353 vertical tracks, 119 to 192 nets need one, depending on the placement: the register port and its port registers, the template's host port, the banks' read addresses, the refill's write data and the clocks.
That demand fits only if the gaps hold no logic, so soft blockages now keep the placer out of them, and out of the north and south channels except within 60 um of the register and detector pins, where the port registers stand.
Tie cells and buffers at the macro pins may still be legalized there; hard blockages made detailed placement fail on 67 such cells.

Growth of the standard-cell area
--------------------------------

The outline is sized for 45% of the core less the macros and their halos from the synthesized area, and the channels lose what the flow adds.
``scripts/cell_growth.tcl`` on final-1:

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - class
     - um2
     - share of the synthesized area
   * - synthesized cells
     - 402,901
     - 100%
   * - removed by repair
     - -6,700
     - -1.7%
   * - scan flops and resizing of kept cells
     - +59,258
     - +14.7%
   * - buffers of timing-driven placement
     - +32,799
     - +8.1%
   * - buffers of repair_design and repair_timing
     - +11,084
     - +2.8%
   * - clock tree
     - +23,943
     - +5.9%
   * - taps
     - +14,600
     - +3.6%
   * - hold buffers
     - +4,449
     - +1.1%
   * - port buffers and tie cells
     - +1,984
     - +0.5%
   * - standard cells after the tree
     - 544,320
     - 135.1%

The scan swap alone is 48,106 um2 of the resizing row (measured after the floorplan), the largest single class.
At 135% of the synthesized area the 45% start becomes about 61% of the core less macros and halos.
final-2 grew alike, to 544,051 um2 after the tree (135.0%), and its soft blockages and wider north channel raise the placer's own utilization from 59.0% to 67.3%.

Changes
-------

- met3 and met4 are obstructed over each SRAM, 2 um inside its edges so that the pins stay reachable (``flow/route.tcl``).
- Soft blockages over the channels (``flow/macros.tcl``).
- met4 straps at a pitch of 54.28 um instead of 27.14 um (``flow/pdn.tcl``). Static drop was 0.18% of the 3% allowed, and each strap's via stacks take met2 and met3 tracks along its length.
- Window B centred between the template and the surface, which are 30 um taller and 19 um shorter than the banks, so that the channels above and below it are 98 um each instead of 73 and 122 um.
- The register pins over the gap before the template and over the template (1,430 to 1,910 um), and the north channel 50 um high instead of 40 um.
- A soft blockage over the corner where the gap before the template opens into the channel above window B.
- Global-route adjustments of 0.2, 0.15, 0 and 0 on met1 to met4, in place of 0.2, 0.2, 0.1 and 0.05. met3 and met4 carry no cell pins, and the straps and macro obstructions are blockages of their own, so the adjustment only hid real tracks there.
- The clock gates at their registers' centre (see the plan's Clocking section).

Global routes
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - probe
     - change
     - overflow (met1, met2, met3, met4)
   * - final-1
     - ring floorplan, as routed
     - 11,766 (3,560, 6,044, 847, 1,315)
   * - grt-1
     - obstructions over the macros, soft blockages, met4 pitch, gates at their centre
     - 1,616 (570, 720, 219, 107)
   * - grt-1, adjustment 0.1 on met2
     - same placement and tree
     - 1,118 (345, 312, 346, 115)
   * - grt-1, adjustment 0 on met3 and met4
     - same placement and tree
     - 316 (44, 53, 148, 71)
   * - grt-2
     - grt-1 with a 10 um east channel, giving 10 um to the gap before the template
     - 5,211 (1,904, 2,444, 500, 363)
   * - grt-3
     - grt-1 with window B centred between the template and the surface, adjustments 0.2, 0.2, 0, 0
     - 1,571 (397, 490, 382, 302)
   * - grt-4
     - grt-1 with the corner blockage above window B, adjustments 0.2, 0.15, 0, 0, 60 iterations
     - 234 (51, 82, 68, 33)
   * - grt-5
     - grt-4 with a 50 um north channel and the register pins spread over 560 um, over the count banks too
     - 2,693 (218, 2,389, 69, 17)
   * - final-2
     - grt-4 with a 50 um north channel and the register pins over the gap and the template
     - 0 after 35 iterations
   * - final-3
     - final-2 with the met4 straps at an offset of 27.14 um (final-2's left VDD rails floating)
     - 0 after 28 iterations
   * - final-2, adjustments 0.5 and 0.3 on met1 and met2
     - same placement and tree, to move wire from met1 to met3 and met4
     - 2,505 (755, 1,236, 380, 134)

grt-1 cleared the north row.
Its remaining overflow lay in the east column, where the gap before the template opens into the channel above window B and the register port's nets meet the DAC outputs and the template's read data.
grt-2 took 10 um from the east edge channel for the gap before the template, and its overflow rose threefold, over the whole east column: that channel carries window B's write port (22 nets) as well as the template's and the surface's read addresses, more than its 33 tracks.
Centring window B (grt-3) made the channel below it 24 um narrower, where the DAC's y outputs and the surface's read data pass, and was reverted with the east channel.
The corner blockage (grt-4) cleared the east column and left 234 at the mouth of the gap before the template, under the register pins.
Spreading those pins over the count banks (grt-5) sent 20 of their nets straight across the banks, since the gap is the only way down, while moving them over the template (final-2) kept every register-port net east of the banks and routed without overflow.

Detours across the north row
----------------------------

final-5's global route (flow of commit 96f2cab, final-4's placement and tree) has no overflow, yet the nets that cross the north row take long detours to do so.
``guide length`` below is the sum over a net's route guides of each guide's long side, read from ``5_1_grt.odb``; for two- and three-pin nets it is close to the routed length.

- Of the 5,006 nets with a pin box of 100 um or more, the guides are 1.77 times the half perimeter in all (2,379 mm against 1,341 mm), and 741 nets are at three times or more.
- 25 two- and three-pin nets of over 200 um are routed at 2.5 to 7.3 times their span, and every one runs between the north channel (y 1,517 to 1,550 um) and the top of the central region (y 1,006 to 1,075 um): ``net10434``, 784 um across, has 5,738 um of guides.
- These nets carry the worst slew misses of the global route: the 3.64 ns slew at ``place10434/A`` (limit 0.75 ns) and the 1.2 to 2.9 ns slews at the ends of the long-wire buffers (``wire13704``, ``wire13834`` and others, ``buf_16`` driving 3 to 5 mm). The design repair buffers a net along a Steiner tree of its pins rather than along its route, so it does not see the detour (reasoned from the figures, not traced in the tool).
- 231 nets have a cell pin in the north channel and one below the north row. The north channel holds, besides the port registers (``u_regs.wdata_q``, ``addr_q``, ``reg_rdata``: 72 flops) and 43 input buffers, the configuration registers ``u_regs.cfg_ref_interval`` (23), ``shadow_ref_interval`` (5), ``player_rdata`` (16) and ``tmpl_addr`` (10), the sequencer's 32-bit ``ref_tick`` counter, about 50 correlator ``slot_word`` flops, 586 logic cells, 425 placement buffers and 49 hold buffers: the channel is open for 560 um along the register pins, and the placer filled it.

A configuration register below the row needs the row crossed once per write-data bit, shared by every register, where one in the channel needs it crossed once per output bit.
So a soft blockage now covers the open part of the north channel except a 12 um band along the edge for the port registers (``DPR_NORTH_PORT_BAND``, commit a5cead2).
The detour figures come from ``5_1_grt.odb`` of final-5 with short OpenROAD queries that are not part of the repository.

A probe (grt-band, 4 threads) ran the flow with the band from the floorplan to the global route and compared with final-5 (final-4's placement and tree):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - final-5
     - grt-band
   * - nets with a cell pin in the north channel and one below the north row, at the tree step
     - 235
     - 144
   * - correlator and sequencer cells in the north channel, at the tree step
     - 79 and 33 (global route)
     - 0 and 0
   * - overflow iterations to no overflow
     - 34
     - 17
   * - global-route wirelength
     - 3.42 m
     - 3.17 m
   * - slew and capacitance misses after the stage's repairs
     - 85 and 8
     - 9 and 3
   * - setup and hold after the stage's repairs
     - -0.038 and +0.150 ns
     - -0.025 and +0.150 ns
   * - standard-cell area after global routing
     - 546,744 um2
     - 543,023 um2

At the tree step of grt-band, one scheduled macro clock missed its offset by 0.205 ns against 0.2 ns (``u_bank0_lo`` port 1, offset -0.605 ns for -0.4 ns).
The band went into the release run, release-1, whose global route came out the same as grt-band's; its detailed route is in ``release-1.rst``.

Layer adjustments against the detailed route (grt-adjust)
----------------------------------------------------------

release-1's global route left met1 at 46% of its derated capacity and met4 at 15%, and its detailed route began with 50,013 violations, 28,020 of them met1 shorts, and took over five hours without finishing (``release-1.rst``).
The router fills the lowest layer first, so the met1 adjustment decides how much wire stays among the cell pins.
Five global routes of release-1's clocked database (``4_cts.odb`` of commit a5cead2, 4 threads each, the stage's repairs included) compared adjustments on met1 to met4:

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - adjustments, met1 to met4
     - overflow
     - demand, met1 / met2 / met3 / met4 (usage)
     - after the stage's repairs
   * - 0.2, 0.15, 0, 0 (release-1)
     - 0 after 17 iterations
     - 112,654 / 112,390 / 77,469 / 23,489 (46.2 / 43.4 / 34.1 / 14.7%)
     - setup -0.025 ns, 9 slew misses
   * - 0.6, 0.45, 0.2, 0.15
     - still overflowing at iteration 34, stopped
     - not reached
     - not reached
   * - 0.45, 0.35, 0.1, 0.1
     - 972 after 60 iterations
     - 59.7 / 62.3 / 52.7 / 32.3%
     - not reached
   * - 0.35, 0.25, 0.05, 0.05
     - 34 after 60 iterations (met2 9, met3 20, met4 5)
     - 53.8 / 52.6 / 46.9 / 23.2%
     - not reached
   * - 0.45, 0.2, 0, 0
     - still iterating at iteration 48, stopped
     - not reached
     - not reached
   * - 0.3, 0.2, 0, 0
     - 0 after 17 iterations
     - 104,934 / 115,149 / 85,295 / 24,625 (49.8 / 45.4 / 37.5 / 15.4%)
     - setup -0.07 ns, 11 slew misses, 482 antenna nets
   * - 0.35, 0.15, 0, 0
     - 0 after 23 iterations
     - 100,097 / 118,006 / 90,320 / 24,995 (51.2 / 45.6 / 39.8 / 15.6%)
     - setup +0.02 ns, 41 slew misses, 476 antenna nets

Any derating of met3 and met4 overflows, since the channels between the macros carry only those layers.
0.35, 0.15, 0 and 0 moved 11% of met1's demand up (mostly to met3) and routed without overflow there, so the release run release-2 (commit 34672d2) took it.
But release-2 ran the current flow, whose placement differs from release-1's by the west-pin change of commit ff277a7, and on that placement the same setting left 32 overflow after 60 iterations (met1 1, met2 10, met3 20, met4 1), and the stage stopped.
Two more global routes of release-2's clocked database (4 threads) then compared the settings on the current flow:

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - adjustments, met1 to met4
     - overflow
     - demand, met1 / met2 / met3 / met4 (usage)
     - after the stage's repairs
   * - 0.35, 0.15, 0, 0 (release-2)
     - 32 after 60 iterations
     - 98,154 / 120,016 / 93,576 / 25,125 (50.2 / 46.3 / 41.2 / 15.7%)
     - not reached
   * - 0.3, 0.2, 0, 0
     - 0 after 38 iterations
     - 105,755 / 115,639 / 86,453 / 24,256 (50.2 / 45.6 / 38.1 / 15.2%)
     - the incremental route after the design repair had not ended after 14 minutes, nor after 25 minutes on a second try; both were stopped
   * - 0.2, 0.15, 0, 0
     - 0 after 17 iterations
     - 112,947 / 112,440 / 78,587 / 23,524 (46.3 / 43.4 / 34.6 / 14.7%)
     - setup +0.02 ns, 45 slew misses

So the flow keeps 0.2, 0.15, 0 and 0 (commit af0ca9c), and release-3 routed with them; its global route came out with the same demand per layer as the last row.
Moving wire off met1 needs more free track than these passages have: a setting that routes at the first pass leaves the design repair's incremental route without room.
