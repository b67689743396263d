Integration
===========

Missouri-DPR (``dpr``) comes to you as one hard block for the beam controller's top level.
It is flat, in sky130hd, with its eight SRAM macros inside the outline, and every port is registered next to its pin.
The die is 1,955.68 x 1,567.68 um with the origin at its lower left corner.
Its function is given in Missouri-DPR and what you see at its ports in Interface.
The block is accepted when its views load in your top level without boundary violations.

The measured figures on this page come from release-3, the release run of release 1.0 (``runs/release-3.rst``), unless a figure names another run.
That run misses several of the block's targets, and each miss is listed in ``signoff/pending``.

Views
-----

``make handoff`` writes the views from the routed database into ``build/handoff/`` and then runs the load test below on them.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - view
     - files
     - contents and corner
   * - GDS
     - ``dpr.gds``
     - the flow's merged layout of the routed database, with the SRAM layouts and the metal fill
   * - LEF
     - ``dpr.lef``
     - abstract of class BLOCK: signal pins, ``VDD`` and ``VSS`` on met5, obstructions, and the gate and diffusion antenna areas behind every signal pin
   * - Liberty
     - ``dpr_func_ss.lib``, ``dpr_func_tt.lib``, ``dpr_func_ff.lib``, and ``dpr_shift_*.lib`` alike
     - timing abstract of one mode at one corner, with the cell library of that corner (ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V -40 C) and the parasitics of ``dpr.spef``
   * - netlist
     - ``dpr.v``, ``dpr_pwr.v``
     - the routed netlist without supply pins (cells that have no signal pin left out), and with supply pins and every cell, for LVS
   * - SPEF
     - ``dpr.spef``
     - parasitics extracted by OpenRCX from the routed database, for every corner
   * - SDC
     - ``dpr_func_ss.sdc`` to ``dpr_shift_ff.sdc``
     - the constraints of one mode, stand-alone, with every port delay counted from the clock port at that corner's clock arrival

GDS, LEF, netlists and SPEF hold for every corner, while the Liberty and SDC files come one per mode and corner.
You load the block as follows.

- For place and route, read ``dpr.lef`` after the sky130hd technology and cell LEF, and place the instance in orientation R0, which the pin table below assumes.
- For timing at the top, read the Liberty file of your corner and mode, in which the block is a cell named ``dpr``.
- For flat timing, read ``dpr.v`` with the sky130hd and SRAM Liberty files, and ``dpr.spef`` with ``read_spef -path`` and the instance name.
- At stream-out, replace the abstract by ``dpr.gds`` (top cell ``dpr``), and for LVS take ``dpr_pwr.v`` as the block's netlist.

The parasitics in ``dpr.spef`` come from the one extraction model of the sky130hd platform's OpenRCX rules (``rcx_patterns.rules`` in OpenROAD-flow-scripts).
The rules file does not state which process corner that model stands for, and the same wire parasitics are used at ss, tt and ff.
The corners therefore differ in their cell libraries only.
``scripts/handoff_spef.tcl`` stops if the rules file holds more than one model, because it could not tell which corner each model is.
The Liberty port arcs are set from the block's own worst slack under the budgets below, with the derates of the constraints, and each pin carries the 0.75 ns slew limit and, on outputs, the load that its driver can still take.

The SRAM macros have a typical Liberty view only, which the flow and the hand-off use at every corner with a 10% derate.
No port path passes through a macro, so the port arcs do not rest on it.
Macro read and write timing inside the block, the read-data hold windows, macro power and the IR drop do, and those figures are estimates.

``make top-load`` (``scripts/top_load.tcl``) reads ``dpr.lef`` into a test top with a register at the far end of every port.
It checks each pin's edge and layer against ``tests/cases/top_load_ports.txt``, the supply pins and the obstructions, and then times every port against its budget at ss and ff in both modes.
``make top-load-bad`` moves one pin to the wrong edge and must see the test fail.

Pins
----

``flow/pins.tcl`` places the pins in regions that it derives from the macro positions, at least 2.5 um apart.
Pins on the east and west edges are 0.8 x 0.3 um on met3, and those on the north and south edges 0.14 x 0.485 um on met2.
The spans below are those of the current floorplan, and ``dpr.lef`` gives every pin exactly.

.. list-table::
   :header-rows: 1
   :widths: 8 50 8 34

   * - edge
     - ports
     - layer
     - place
   * - east
     - ``dac_x[15:0]``, ``clk_dac``, ``rst_dac_n``
     - met3
     - gap between window B and the template, y 995.5 to 1,053.1 um
   * - east
     - ``dac_y[15:0]``, ``dac_blank``, ``dac_strobe``, ``scan_en``, ``scan_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - met3
     - gap between the surface and window B, y 432.4 to 539.0 um
   * - south
     - ``det_sample[7:0]``, ``det_valid``, ``clk_adc``, ``rst_adc_n``, ``scan_in[5]``, ``scan_out[5]``
     - met2
     - gap between the position banks and the surface, x 1,417.9 to 1,495.9 um
   * - west
     - ``pat_tdata[63:0]``, ``pat_tvalid``, ``pat_tlast``, ``pat_tready``, ``clk_pat``, ``rst_pat_n``, ``scan_in[6]``, ``scan_out[6]``
     - met3
     - between the bank rows, y 451.5 to 1,083.0 um, except 594.0 to 940.5 um beside window A (from commit ff277a7)
   * - north
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``, ``clk_reg``, ``rst_reg_n``, ``scan_in[7]``, ``scan_out[7]``
     - met2
     - over the gap before the template and over the template, x 1,429.7 to 1,909.7 um

Each input goes to one register within 100 um of its pin and each output comes from one, so every pin carries a single short net.

Clocks
------

You supply four clocks, asynchronous to each other.
Each clock pin is timed as driven by a ``buf_2``, like every input, which gives a transition of 0.11 to 0.13 ns at the pin at ss (20% to 80%, as in the sky130hd Liberty; final-4 tree step).
Your clock tree must deliver a transition of 0.13 ns or less at each clock pin at ss, for example from a ``clkbuf_8`` within 100 um of the pin, and the insertion delays below count from the pin.
The block buffers each clock at its pin with a ``clkbuf_16``, so the pin presents one buffer input (0.0074 pF at tt by the Liberty) and a short wire, 0.02 pF or less (release-3).
In the flow since commit 4d8b9e6 a scheduled macro may hang from the clock pin's own net, with its hang buffer beside the pin buffer: on the placement of probe pH3 that was ``u_window_a``'s write port on ``clk_adc``, which adds a second ``clkbuf_16`` input there; no routed database of that flow has been measured yet.

.. list-table:: Clock arrival in ns, run release-3, from ``scripts/block_report.sh``
   :header-rows: 1
   :widths: 12 12 10 14 14 14 12 12

   * - clock
     - functional
     - shift
     - insertion at ss
     - mean arrival at ss
     - mean arrival at ff
     - skew at ss
     - insertion at ff
   * - ``clk_dac``
     - 80 MHz
     - 25 MHz
     - 3.91
     - 3.45
     - 1.41
     - 0.50
     - 1.62
   * - ``clk_adc``
     - 50 MHz
     - 25 MHz
     - 2.16
     - 1.73
     - 0.72
     - 0.57
     - 0.95
   * - ``clk_pat``
     - 62.5 MHz
     - 25 MHz
     - 1.73
     - 1.49
     - 0.57
     - 0.19
     - 0.70
   * - ``clk_reg``
     - 20 MHz
     - 25 MHz
     - 2.41
     - 2.18
     - 0.86
     - 0.34
     - 0.96

Insertion is the latest arrival at any register or macro clock pin, and the mean and the skew are taken over the registers that the skew schedule leaves alone.
The limits are 3.5 ns of insertion and 0.6 ns of skew at ss; clk_dac misses the insertion limit in release-3.
``make report`` measures the table again on the routed database of the current run, once ``signoff run`` has judged that database.

The skew schedule moves only macro clock pins: the read ports of the banks, windows and template 0.5 ns early and the surface's 0.4 ns early (``flow/schedule.tcl``; release-3 had 0.4 ns for all of them).
Every register is unscheduled, the port registers included, so nothing of the schedule appears at the ports.
Each port budget counts from the mean arrival of its clock at the block's registers, which the port registers share within the tree's skew.
The header of each hand-off SDC file gives that arrival as the early and late arrival at the register nearest the mean, and its port delays already include it.
You must therefore clock the far end of each interface at that arrival, or take the difference out of your side's budget.

.. list-table:: Port budgets on your side
   :header-rows: 1
   :widths: 44 16 20 20

   * - ports
     - clock
     - input delay
     - output delay
   * - ``dac_*``
     - ``clk_dac``
     -
     - 5.6 ns
   * - ``det_*``
     - ``clk_adc``
     - 10 ns
     -
   * - ``pat_*``
     - ``clk_pat``
     - 6.4 ns
     - 6.4 ns
   * - ``reg_*``
     - ``clk_reg``
     - 17.5 ns
     - 17.5 ns
   * - ``scan_in[n]``, ``scan_out[n]`` in functional mode
     - chain n's clock
     - 20% of the period
     - 20% of the period
   * - every port in shift mode
     - its clock
     - 8 ns
     - 8 ns

Minimum delays are 0 ns, inputs are driven by ``sky130_fd_sc_hd__buf_2``, and outputs are loaded with 10 fF.

Resets
------

The four resets are active low.
Each may be asserted at any time, clears its own domain at once, and is released through a two-stage synchronizer inside the block.
All four clocks must run while a reset is asserted, and each reset must stay low for at least the length below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum length
     - set by
   * - ``rst_dac_n``
     - 200 ns
     - four clk_reg cycles, the slowest clock that shares a crossing with clk_dac
   * - ``rst_adc_n``
     - 80 ns
     - four clk_adc cycles
   * - ``rst_pat_n``
     - 64 ns
     - four clk_pat cycles
   * - ``rst_reg_n``
     - 200 ns
     - four clk_reg cycles

What each reset does alone is given in Interface, section Resets.
In functional mode the block bounds the path from each reset pin to its synchronizers at 12.5 ns, and your side of the reset is not timed.

Scan
----

Mux-D scan flops replace every flop, and eight chains are stitched after global placement.
No chain mixes clocks, so the chains need no lockup latches.

.. list-table:: Chains, run release-3
   :header-rows: 1
   :widths: 14 14 18 54

   * - chain
     - clock
     - flops
     - contents
   * - 0 to 4
     - ``clk_dac``
     - 1,374 (chain 4 1,375)
     - the clk_dac flops in five bands of equal count, from the bottom of the block to the top
   * - 5
     - ``clk_adc``
     - 52
     - capture
   * - 6
     - ``clk_pat``
     - 157
     - refill
   * - 7
     - ``clk_reg``
     - 565
     - host registers

The chain order is in ``scan_chains.txt`` in the run's results folder (``build/flow/results/sky130hd/dpr/base/`` by default), as ``flow/scan_chains.tcl`` writes it.
It has one line per flop with the chain, the position, the instance name of the netlist and the clock.
Position 0 takes ``scan_in[n]``, and the flop at the last position drives ``scan_out[n]``, so a bit appears on ``scan_out[n]`` as many rising edges after it is taken in as the chain has flops.
The file is not among the hand-off views, so you must take it from the same run as the netlist.

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0.
In shift mode both are 1 and all four clocks run at 25 MHz, so the longest chain loads in 55 us.
``scan_mode`` forces every clock gate open and bypasses the reset synchronizers, so you must hold the four resets at 1 while shifting.
Paths between the four clocks are asynchronous crossings and are not timed for test, and you must mask them in pattern generation.
``scripts/scan_shift.sh`` flushes every chain of a netlist with its chain list.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on met5.
Inside the block, met1 rails follow the cell rows, vertical met4 straps 1.6 um wide stand every 54.28 um, and horizontal met5 straps 1.6 um wide run every 27.2 um for each net, VDD and VSS 13.6 um apart.
Every met5 strap runs the full width of the die and is a supply pin at both of its ends, on the east and west edges (56 VDD and 57 VSS straps in release-3).
Over the macros only met5 passes, joined to each macro's met4 ring.

You must join every strap at both ends to your grid.
Continue each strap on met5 beyond the edge at the same height and width, and connect it there to your met4 and met5.
Your grid cannot cross the block, because the abstract obstructs met4 over the whole outline and met5 between the straps.

The static drop limit is 3% per rail from your supply to any cell, and the two levels' drops add.
The block takes 1.5% (27 mV at 1.8 V) from its strap ends to any cell or macro, and leaves the other 1.5% to your grid up to the strap ends.
In release-3 the block drops 0.18% (3.28 mV) on VDD and 0.18% (3.22 mV) on VSS, with the supply held ideal at every strap end and 5 mW for each active macro, so the figures are estimates.

Keep-outs and fill
------------------

The abstract obstructs met1 to met4 over the whole outline and met5 everywhere but the straps, so you cannot route across the block.
Leave room outside each pin region for your nets to reach the pins on their own layer.
The load test places the far end of every port within 100 um of its pin, with 150 um between the block and the test die's edge.

``dpr.gds`` holds the block's own metal fill on met1 to met5, on the fill datatype (28) of each layer.
Exclude the outline from your own fill, and take the block as filled when you check density.
``flow/handoff.tcl`` counts the fill shapes in the GDS against the database and refuses a GDS that lacks them.

Not checked
-----------

- No view set has yet been written from a routed database that meets its targets. release-3's views load and time at a top level (``make handoff``: the load test passes in both modes at ss and ff), but its database has open routing, DRC, LVS, antenna, slack and electrical items (``signoff/pending``).
- The chain of ``clk_reg`` (chain 7) in release-3 ends on the second stage of a synchronizer, which the crossing check refuses; ``scan_out[7]`` still shifts correctly (``scripts/scan_shift.sh`` passes). The flow now ends no chain on a synchronizer stage, and the crossing check passes on final-8 and final-9 (``runs/final-9.rst``).
- On final-8's and final-9's views the load test misses hold at ``scan_out[0]`` at ff by 0.019 and 0.020 ns, since that chain's last flop drove the port with no buffer; the flow now puts a buffer between every chain end and its port (commit a450e25), which no routed run has yet carried.
- The tt views are written but not loaded by the load test, which times ss and ff.
- Wire parasitics are not extracted per corner, because the extraction rules hold one model that names no corner.
- Macro timing, macro power and the IR drop rest on typical SRAM views and 5 mW per macro.
- Dynamic IR drop, and your grid's part of the static drop, are not analysed.
- Only shifting is simulated on the netlist. Capture and pattern generation are not run.
- The pin table holds for orientation R0 only, and no other orientation has been loaded.
- Antenna rules across the boundary rest on the antenna areas in ``dpr.lef`` and are not checked at a top level.
