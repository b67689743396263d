Integration
===========

Missouri-DPR (``dpr``) is delivered as one hardened macro for the beam controller's top level.
It is flat, in sky130hd, and contains eight SRAM macros of the PDK, all inside its outline.
Its function is given in Missouri-DPR, and what you see at its ports in Interface.
The block is accepted when its views load in your top level without boundary violations.

Views
-----

``make handoff`` builds the views from the routed database into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - file
     - contents
   * - GDS
     - ``dpr.gds``
     - the layout, macros and standard cells included
   * - LEF
     - ``dpr.lef``
     - the abstract, with pins and obstructions on met1 to met5
   * - Liberty
     - ``dpr_slow.lib`` (ss, 1.60 V, 100 C), ``dpr_fast.lib`` (ff, 1.95 V, -40 C)
     - the timing abstract, one file per corner
   * - netlist
     - ``dpr.v``
     - the final netlist with the scan chains stitched
   * - SPEF
     - ``dpr.spef``
     - parasitics of the routed database, extracted by the flow
   * - SDC
     - ``dpr_func.sdc``, ``dpr_shift.sdc`` and the files they source
     - the block's constraints in functional and shift mode

Each Liberty file is written in a session with its own corner alone, so that no corner takes another's figures.
The SRAM macros have a typical Liberty view only, which the block's flow uses at both corners.
Figures that rest on those views (macro read timing and macro power) are estimates.
The block uses all layers up to met5 over its whole area, so you cannot route across it.

Outline and pins
----------------

The outline is a rectangle, 1.25 times as wide as it is high.
The core is 1,935.7 x 1,547.7 um and the die 1,955.7 x 1,567.7 um, and ``dpr.lef`` gives it exactly.

.. list-table::
   :header-rows: 1
   :widths: 10 52 10 28

   * - edge
     - ports
     - pins
     - faces
   * - east
     - ``dac_x[15:0]``, ``dac_y[15:0]``, ``dac_blank``, ``dac_strobe``, ``clk_dac``, ``rst_dac_n``
     - 36
     - the DAC serializer, which abuts
   * - south
     - ``det_sample[7:0]``, ``det_valid``, ``clk_adc``, ``rst_adc_n``
     - 11
     - the detector front end
   * - west
     - ``pat_tdata[63:0]``, ``pat_tvalid``, ``pat_tlast``, ``pat_tready``, ``clk_pat``, ``rst_pat_n``
     - 69
     - the pattern link
   * - north
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``, ``clk_reg``, ``rst_reg_n``
     - 78
     - the tool controller
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - the chip's test access

Signal pins are on met3 on the east and west edges and on met2 on the north and south edges.
Each input goes to one register within 100 um of its pin, and each output comes from such a register, so each pin carries a single short net.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on met5, at both ends of each horizontal met5 strap, on the east and west edges.
You must connect each of them to your grid there, because the block's static drop is analysed with the supply held at those pins.

The static drop limit is 3% per rail from your supply to any cell, and the drops of your grid and the block's add.
The block takes 1.5% (27 mV at 1.8 V), from its met5 pins to any cell or macro, and the other 1.5% is left to your grid up to those pins.
The block's figure is analysed with 5 mW for each active SRAM macro and the standard-cell power of the sustained workload.

Clocks and resets
-----------------

You supply four clocks, asynchronous to each other, and no phase relation between them is assumed.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - clock
     - functional
     - shift
     - source
   * - ``clk_dac``
     - 80 MHz
     - 25 MHz
     - the deflection DAC's update clock, shared with the serializer
   * - ``clk_adc``
     - 50 MHz
     - 25 MHz
     - the detector ADC clock
   * - ``clk_pat``
     - 62.5 MHz
     - 25 MHz
     - the pattern link clock
   * - ``clk_reg``
     - 20 MHz
     - 25 MHz
     - the tool controller's clock

The insertion delay from each clock pin to the block's registers is at most 3.5 ns, and the Liberty files give the measured figure.
Port budgets count from the mean arrival of the clock at the block's registers, not at its pin.
The far end of each interface (the serializer, for example) must therefore be clocked at that arrival, or you must take the difference out of its budget.

The four resets are active low and may be asserted and released at any time, since each is synchronized inside the block.
All four clocks must run while a reset is asserted.
Their minimum lengths and what each does alone are given in Interface (section Resets).

Modes
-----

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0.
In shift mode both are 1, and all four clocks run at 25 MHz from the tester.
``scan_mode`` forces all clock gates in the block open and bypasses the reset synchronizers, so a reset port then acts directly on its flops.
You must hold the four resets at 1 while shifting, because with the synchronizers bypassed a reset at 0 holds its flops and stops the shift.
In shift mode the reset ports are timed as inputs of their own clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - scan port
     - clock
     - chain
   * - ``scan_in[0]`` to ``scan_in[4]``, ``scan_out[0]`` to ``scan_out[4]``
     - ``clk_dac``
     - chains 0 to 4, player, warp, predictor, correlator and fit
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``clk_adc``
     - chain 5, capture
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_pat``
     - chain 6, refill
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_reg``
     - chain 7, host registers

No chain mixes clocks, so the chains need no lockup latches.
Paths between the four clocks are asynchronous crossings and are not timed for test, so you must mask them in pattern generation.
The chain lengths are those of the final netlist.

Port budgets
------------

The block assumes the budgets below of your side of each port.
Minimum delays are 0 ns, inputs are driven by ``sky130_fd_sc_hd__buf_2``, and outputs are loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 42 14 22 22

   * - ports
     - clock
     - input delay
     - output delay
   * - ``dac_x``, ``dac_y``, ``dac_blank``, ``dac_strobe``
     - ``clk_dac``
     -
     - 5.6 ns
   * - ``det_sample``, ``det_valid``
     - ``clk_adc``
     - 10 ns
     -
   * - ``pat_tdata``, ``pat_tvalid``, ``pat_tlast``, ``pat_tready``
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
   * - all ports in shift mode
     - its clock
     - 8 ns
     - 8 ns
   * - ``rst_*`` in functional mode
     - none
     - asynchronous
     -

In functional mode the block bounds each reset port's path to its synchronizers at 12.5 ns.
