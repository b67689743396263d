Missouri-DPR
============

Missouri-DPR (``dpr``) is the drift-corrected dwell-point rasterizer of the beam controller.
It plays a repair site as a serpentine list of dwells, at most one dwell per clk_dac cycle, and drives the deflection DAC with x and y moved by a 2x2 correction and a drift offset.
Every few milliseconds it inserts a reference scan over a mark, correlates the detector image with a 32 x 32 template over 9 x 9 lags, fits the subpixel peak and updates a per-axis position-and-rate drift predictor while the site goes on.

The block is hardened flat, as one level with top module ``dpr``, in sky130hd.
It contains eight of the PDK's SRAM macros and about 37,000 standard cells as placed.
It is not split into partitions, because all targets must hold on one routed database and the skew schedule crosses all units.

What you see at the ports and in the registers is specified in Interface.
This page gives how the block is built and why its sizes are what they are.

Operation
---------

The pattern link writes 64-bit dwells into two ping-pong banks, each of two 512x32 macros.
The sequencer reads the bank that has been handed over to it, one dwell ahead, and loads each dwell's count straight from the macro's read data.
The warp multiplies x and y by the correction matrix, adds the drift offset from the predictor and saturates the result into the DAC output registers.

When a reference scan falls due, the sequencer rasters 40 x 40 dwells around the mark through the same warp.
The capture unit, in the detector's clock, stores one sample per dwell into two 1024x8 window macros, even rows in window A and odd rows in window B.
When the sample count is 1,600, the correlator reads the window and the template once each, computes the 81 sums of the surface and folds them into the 256x32 surface macro.
The fit finds the peak and its subpixel position and updates the predictor, which moves the drift offset used by later dwells.
Dwells of the site keep playing while the correlator and the fit work.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 15 9 30 22 24

   * - unit
     - clock
     - work
     - takes from
     - gives to
   * - ``dpr_refill``
     - clk_pat
     - AXI4-Stream slave, fills the free bank, hands banks over
     - ``pat_*`` ports, bank release
     - bank port 0, bank ready
   * - ``dpr_sequencer``
     - clk_dac
     - plays dwells, loads counts, inserts scans, underrun and pause
     - bank port 1, capture done and count, fit pause request
     - x, y, blank and strobe to the warp, capture arm and end, correlator start
   * - ``dpr_warp``
     - clk_dac
     - 2x2 correction, drift offset, saturation, DAC output registers
     - sequencer, predictor offsets, coefficients
     - ``dac_*`` ports
   * - ``dpr_predictor``
     - clk_dac
     - position and rate per axis in 16.32, advanced each cycle of a site, alpha-beta update
     - fit update, predictor load
     - drift offsets, live values
   * - ``dpr_capture``
     - clk_adc
     - stores the 1,600 samples of a scan in raster order and counts them
     - ``det_*`` ports, arm and end
     - window port 0, done and count
   * - ``dpr_correlator``
     - clk_dac
     - ``LANES`` multiply-accumulate lanes, window and template row buffers, surface fold
     - window and template port 1
     - surface ports 0 and 1
   * - ``dpr_fit``
     - clk_dac
     - peak search, parabolic subpixel fit, flags, failure run
     - surface port 1
     - predictor update, results, pause request
   * - ``dpr_regs``
     - clk_reg, clk_dac
     - register port, configuration shadows and apply, template load, status, interrupt
     - ``reg_*`` ports, unit status
     - configuration, template port 0

The top holds the reset synchronizers, the eight SRAM wrappers, the units and the mux that gives surface port 1 to the fit while it is busy.
SRAMs, clock gates and synchronizers sit behind wrappers (``dpr_sram_512x32``, ``dpr_sram_1024x8``, ``dpr_sram_256x32``, ``dpr_clock_gate``, ``dpr_sync``, ``dpr_reset_sync``).

.. list-table:: Planned size by unit (estimates, replaced by the first synthesis)
   :header-rows: 1
   :widths: 40 20

   * - unit
     - cells
   * - ``dpr_sequencer``
     - 3,000
   * - ``dpr_warp``
     - 7,000
   * - ``dpr_predictor``
     - 1,500
   * - ``dpr_correlator`` (16 lanes)
     - 9,000
   * - ``dpr_fit``
     - 2,500
   * - ``dpr_capture``
     - 300
   * - ``dpr_refill``
     - 700
   * - ``dpr_regs``
     - 2,500

The rest of the 37,000 placed cells are wrappers, synchronizers, the clock tree and the buffers of timing repair and hold fixing.
The sizing parameter is ``LANES`` (12, 16, 18 or 24, each a divisor of 288).
It is set after the first synthesis to the value that comes nearest the planned size, and ``ID`` reports it.

The first synthesis gave 52,786 cells at 16 lanes and 50,468 at 12, against the planned 37,000, so ``LANES`` is 12.
The estimates above were low for the correlator, whose nine window rows alone are 2,880 flops, and for the warp and the predictor, whose multipliers and 48-bit adders are built as carry-save trees for the slow corner.
By area in a hierarchical synthesis at 16 lanes the correlator takes 224,000 um2, the warp 68,000, the predictor 42,000, the register file 40,000, the fit 30,000, the sequencer 15,000, the refill 6,000 and the capture 2,700.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 14 52

   * - clock
     - frequency
     - period
     - setup uncertainty
     - domain
   * - clk_dac
     - 80 MHz
     - 12.5 ns
     - 0.375 ns
     - sequencer, warp, predictor, correlator, fit, read ports of all macros, both ports of the surface macro
   * - clk_adc
     - 50 MHz
     - 20 ns
     - 0.6 ns
     - capture, write ports of the window macros
   * - clk_pat
     - 62.5 MHz
     - 16 ns
     - 0.48 ns
     - refill, write ports of the bank macros
   * - clk_reg
     - 20 MHz
     - 50 ns
     - 1.5 ns
     - host registers, port 0 of the template macro

The four clocks are asynchronous to each other.
Setup uncertainty is 3% of each period, and hold uncertainty is 50 ps for all clocks.

Each reset port is ANDed with any other reset it shares a crossing with, and released through a two-stage ``dpr_reset_sync`` in each domain it reaches.
Assertion is asynchronous.
Both ends of each handshake, with the synchronizers and the values they guard, therefore see the reset of either domain, and a reset of one domain can never look like a handshake event on the other side.
What each reset does and its minimum length are given in Interface (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - internal reset
     - made from
     - clock
     - clears
   * - ``dac_rst_n``
     - ``rst_dac_n``
     - clk_dac
     - player, warp, predictor, correlator, fit, active configuration
   * - ``adc_rst_n``
     - ``rst_adc_n``
     - clk_adc
     - ``det_*`` port registers
   * - ``pat_rst_n``
     - ``rst_pat_n``
     - clk_pat
     - ``pat_*`` port registers
   * - ``reg_rst_n``
     - ``rst_reg_n``
     - clk_reg
     - host registers
   * - ``link_pat_rst_n``, ``link_dac_rst_n``
     - ``rst_pat_n`` and ``rst_dac_n``
     - clk_pat, clk_dac
     - refill, bank hand-over, sequencer bank and read pointers
   * - ``cap_adc_rst_n``, ``cap_dac_rst_n``
     - ``rst_adc_n`` and ``rst_dac_n``
     - clk_adc, clk_dac
     - capture, the sequencer's wait for capture done
   * - ``host_reg_rst_n``, ``host_dac_rst_n``
     - ``rst_reg_n`` and ``rst_dac_n``
     - clk_reg, clk_dac
     - both sides of the register and template handshakes

Signals cross between clocks only through ``dpr_sync``, as single-bit toggles or levels.
A multi-bit value crosses only while it is held stable, and the far side reads it only after it has seen the toggle that qualifies it.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 12 18 18

   * - mode
     - clocks
     - ``scan_en``
     - ``scan_mode``
     - clock gates
     - reset synchronizers
   * - func
     - the four clocks at the periods above
     - 0
     - 0
     - by enable
     - in use
   * - shift
     - all four at 25 MHz (40 ns) from the tester
     - 1
     - 1
     - forced open
     - bypassed

In shift mode the setup uncertainty is 1.2 ns and all ports have a budget of 8 ns each way.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 28 21 21

   * - instance
     - macro
     - port 0 (read and write)
     - port 1 (read)
   * - ``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo``, ``u_bank1_hi``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - clk_pat, refill writes
     - clk_dac, sequencer
   * - ``u_window_a``, ``u_window_b``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - clk_adc, capture writes
     - clk_dac, correlator
   * - ``u_template``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - clk_reg, host writes and readback
     - clk_dac, correlator
   * - ``u_surface``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - clk_dac, fold writes
     - clk_dac, fold and fit reads

``lo`` holds bits 31:0 of a dwell (x and y), ``hi`` bits 63:32 (count and flags).
Window row r, column c is at address (r >> 1) * 40 + c of window A (r even) or B (r odd).
Template row i, column j is at i * 32 + j, and surface sum S[dy][dx] at dy * 16 + dx.

Every macro samples address, enable and write data at a rising edge of its port clock.
Read data appears after the following falling edge and stays valid until about 1 ns after the next rising edge, where it must be registered.
A write on port 0 takes effect at the falling edge after the sampling edge.
Only half a cycle is left for logic after the read data, so each read port feeds a register directly.
Two paths are the exceptions, and neither may be split: the sequencer loads the count register from the bank read data (through a 2:1 bank mux at most), and the fold registers the surface read data, adds its partial sum and writes the 32-bit result on port 0 in the next cycle.

The macros' Liberty views are typical only and give an access of 0.4 to 0.5 ns after the falling edge, while the PDK's behavioural model gives 3 ns.
You must close every read path against an access of 3 ns after the falling edge, and treat figures that rest on the macros' Liberty as estimates.
The flow's run-time copies of the macro Liberty (``flow/sram_views.tcl``) carry this access.
At clk_dac this leaves, after the read data arrives::

    6.25 ns (half cycle) - 3.0 ns (access) - 0.375 ns (uncertainty) = 2.875 ns

less the capturing flop's setup time, or about 2.5 ns for wire and logic at zero clock offset.
The skew schedule below adds 0.4 ns to this.

A read and a write never meet on one address of one macro in the same cycle.
The banks, windows and template are written from one clock and read from another, and each has an ownership handshake, so a reader never reads what is being written.
The surface is read and written only in clk_dac, and the fold returns to an address only after at least 108 cycles (see Correlator).

Dwell path
----------

The sequencer issues reads so that a dwell's data arrives exactly in the cycle in which the previous dwell ends.
A two-entry issue scheme decides the read addresses, and the flags that steer the next read (``last``, ``ref_ok``), from registered state only, so that no path runs from a macro's read data to a macro address.
No stage of the dwell path can stall, so its latency is the same for all dwells.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - 0
     - count register loads from the bank read data, and x, y and the flags are registered
   * - 1
     - products a11 x, a12 y, a21 x and a22 y, first stage
   * - 2
     - products, second stage
   * - 3
     - sums of the products, shifted right by 14
   * - 4
     - rounded drift offset added
   * - 5
     - saturation to 0 .. 65,535
   * - 6
     - DAC output registers (``dac_x``, ``dac_y``, ``dac_blank``, ``dac_strobe``)

The planned latency is therefore 6 cycles, within the limit of 8 that Interface gives.
``dac_blank`` and ``dac_strobe`` are delayed alongside x and y, so they stay aligned with them.

Link limit
~~~~~~~~~~

The link delivers one dwell per clk_pat cycle (16 ns), and the dwell path can take one per clk_dac cycle (12.5 ns).
A bank can be refilled only after the player has released it, which is when the other bank starts to play, so a full bank of 512 dwells takes 512 x 16 ns = 8.19 us to refill while the other bank plays.
The other bank must play at least that long, which gives a mean count of at least::

    16 ns / 12.5 ns = 1.28 cycles per dwell.

The limit is stated as 1.3 cycles.
At 1.3 cycles a bank plays for 8.32 us, and the 128 ns (about 10 clk_dac cycles) over the refill time cover the release and ready crossings, about three clk_pat cycles and three clk_dac cycles.
Below the limit the player underruns as described in Interface (section Underrun).
At a count of 1 a bank plays in 6.4 us against 8.19 us of refill, so every later bank starts after an underrun of about 1.8 us.

Correlator
----------

For each template row i (0 to 31) and lag row dy (0 to 8), the lanes form the 9 x 32 = 288 products T[i][j] * W[i + dy][j + dx] for dx = 0 to 8, ``LANES`` per cycle.
A segmented adder tree gives the nine partial sums of that step, one per dx, and the fold adds each into S[dy][dx], one fold per cycle at most.

The window is held as a rolling buffer of nine rows in registers, and the template as a double-buffered row, so each window and template byte is read once per surface (1,600 and 1,024 reads).
Before the first step, rows 0 to 7 are loaded, four from each window macro in parallel at one byte per cycle, in 4 x 40 = 160 cycles, while template row 0 is read.
Row 8 is loaded during template row 0, before dy = 8 needs it after at least 8 x 12 = 96 cycles.
During template row i, row i + 9 is loaded (40 cycles) into the place of row i once its dy = 0 step is done, and template row i + 1 (32 cycles) into the second row buffer.
Both fit in the 9 x 288 / ``LANES`` cycles of a template row, which is at least 108.

A surface therefore takes::

    cycles = 160 + 32 x 9 x 288 / LANES

plus the few cycles of pipeline from the last read to the last fold.
A step has at least 12 cycles for its nine folds, and one address comes back only at the next template row, at least 108 cycles later, far beyond the three cycles of the read-modify-write.

.. list-table:: Surface time by lane count
   :header-rows: 1
   :widths: 10 14 16 16 14 14 16

   * - LANES
     - cycles per step
     - cycles per template row
     - computing cycles
     - surface cycles
     - time at 80 MHz
     - limit (96,000 / LANES)
   * - 12
     - 24
     - 216
     - 6,912
     - 7,072
     - 88.4 us
     - 8,000
   * - 16
     - 18
     - 162
     - 5,184
     - 5,344
     - 66.8 us
     - 6,000
   * - 18
     - 16
     - 144
     - 4,608
     - 4,768
     - 59.6 us
     - 5,333
   * - 24
     - 12
     - 108
     - 3,456
     - 3,616
     - 45.2 us
     - 4,000

The limit is the 6,000 cycles of a 16-lane surface, held as surface cycles times lanes below 96,000.
Every lane count leaves more than 380 cycles of that limit for the pipeline.

Correction time
~~~~~~~~~~~~~~~

A correction must reach the DAC within 110 us of the last reference sample, at 12 lanes too.
The budget allows 64 cycles for the correlator's pipeline and 1 us for the tail and the crossings.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - step
     - 16 lanes
     - 12 lanes
     - basis
   * - tail and capture crossings
     - 1.0 us
     - 1.0 us
     - ``REF_TAIL`` (0.2 us at its reset value of 16), end toggle into clk_adc, done toggle back, count check, about 0.16 us of crossings
   * - surface
     - 67.6 us
     - 89.2 us
     - surface cycles above plus 64 cycles
   * - fit
     - 3.75 us
     - 3.75 us
     - under 300 cycles
   * - predictor update and dwell path
     - 0.13 us
     - 0.13 us
     - 10 cycles (update, offset register, 8 cycles of dwell path)
   * - total
     - 72.5 us
     - 94.1 us
     -
   * - margin to 110 us
     - 37.5 us
     - 15.9 us
     -

The tail allowance holds for ``REF_TAIL`` up to 64 cycles.
A longer tail adds to the correction time cycle for cycle.

Fit and predictor
~~~~~~~~~~~~~~~~~

The fit reads the 81 sums through surface port 1, keeps the largest, reads its neighbours and divides once per axis, in under 300 cycles.
It gives the predictor an error per axis in 1/256 DAC code, already multiplied by ``REF_PITCH``.
The predictor's gate is open every cycle while a site plays and, between sites, once every 256 cycles, when it advances by 256 times the rate.
A site starts on a cycle in which the 256-cycle phase is 0, so the drift is exact across blank stretches and idle periods.

Floorplan
---------

The outline is a rectangle 1.25 times as wide as it is high.
Standard-cell utilization is the standard-cell area over the core less the macros and their 10 um halos, 45% at the start.
The core area is therefore::

    A_core = sum over the macros of (w + 20 um) x (h + 20 um) + A_cells / 0.45

where A_cells is the standard-cell area of the synthesized netlist, with width sqrt(1.25 x A_core) and height width / 1.25.
The core is rounded to whole sites (0.46 um) and rows (2.72 um), and the die adds 10 um on each side.

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - macro
     - count
     - size (um)
     - area each (um2)
     - with halo, each (um2)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 4
     - 683.1 x 416.54
     - 284,538
     - 306,931
   * - sky130_sram_1kbyte_1rw1r_8x1024_8
     - 3
     - 455.3 x 446.46
     - 203,273
     - 221,708
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - 479.78 x 397.5
     - 190,713
     - 208,658
   * - total
     - 8
     -
     - 1,938,686
     - 2,101,509

.. list-table:: Outline
   :header-rows: 1
   :widths: 28 20 20 32

   * - basis
     - standard-cell area
     - core area
     - core (um)
   * - planning estimate
     - 0.45 mm2
     - 3.10 mm2
     - 1,970 x 1,575
   * - first synthesis, 16 lanes
     - 0.404 mm2
     - 2.99 mm2
     - 1,936 x 1,548
   * - synthesis at 12 lanes (built)
     - 0.396 mm2
     - 2.98 mm2
     - 1,931 x 1,545

The outline is fixed from the first synthesis and does not change after it.
The figures below are worked at the planning estimate and are reworked from the first synthesis.

The height of the west part is set almost entirely by the macros, as the stack below shows from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part
     - height (um)
   * - south channel (capture, ``det_*`` pins)
     - 40
   * - window A, window B, template
     - 446.46
   * - halo
     - 10
   * - middle band
     - 120
   * - halo
     - 10
   * - lower banks (R0, read ports north)
     - 416.54
   * - sequencer channel, halos included
     - 75
   * - upper banks (MX, read ports south)
     - 416.54
   * - top channel (port 0 of the upper banks)
     - 40
   * - total
     - 1,575

Across, the bank block takes a 40 um west channel, two banks and a 40 um gap between them (1,446 um), and the south row takes 40 um, three 455.3 um macros and two 20 um gaps (1,446 um).
This leaves an east column 514 um wide beside the 10 um halo.
The sequencer, about 37,000 um2 of cells at 12.2 um2 a cell, fills its 1,406 x 55 um channel to 47%.
The middle band, 1,406 x 120 um, holds the nine-row window buffer (2,880 scan flops, about 76,000 um2) and the refill, about 50% in all.
That is close to the 55% limit on local density, so nothing else goes into the band.

As built at the measured outline the row of three 455 um macros and the surface did not fit across the south edge, so the template macro sits in the east column beside the lower banks, mirrored so that its read port faces the correlator below and its host port faces the register file above.
The placed density is higher than planned: 339 of 453 bins of 50 um lie above 55%, with the band, the west edge beside the ``pat_*`` pins and the south-east correlator region between 60% and 78%.
The macros block met1 to met3, so the nets that cross the macro rows have met4 alone, and a global route of the placed design overflows.
The floorplan is therefore open: see the runs record of the placement.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - region
     - place (um from the core origin, at the estimate)
     - contents and reason
   * - north-west
     - x 40 to 1,446, y 627 to 1,535
     - the four bank macros as a 2x2 block, upper row mirrored (MX) so that all read ports face the sequencer channel between the rows, port 0 toward the outer channels
   * - sequencer channel
     - between the bank rows
     - the sequencer, with the count register at the read-data pins because the count load may not be split
   * - middle band
     - y 496 to 617
     - the window row buffer and the read-data registers of the windows and the template just above their read ports, and the refill at the west end beside the ``pat_*`` pins
   * - south
     - y 40 to 486
     - window A, window B and template in a row, read ports north, write ports south
   * - south channel
     - y 0 to 40
     - ``det_*`` pins and the capture unit, under the window write ports
   * - south-east
     - x 1,480 to 1,960, y 40 to 438
     - the surface macro, read port north toward the fold
   * - east, lower
     - y 448 to 880
     - correlator lanes, adder tree and fold, between the template's corner and the surface's read port
   * - east, middle
     - y 880 to 1,390
     - fit, predictor and warp, with the DAC output registers at the ``dac_*`` pins
   * - north-east
     - y 1,390 to 1,575
     - the register file beside the ``reg_*`` pins

The east column holds about 0.20 mm2 of unit cells at the estimates, 34% of its area.
Regions are sized from the first synthesis by unit area, each below 55% local density at placement.
If the middle band goes above that, the refill moves into the west channel beside the lower banks, and then part of the window buffer moves east.
Only the read-data registers of each window are bound to its read port by the half-cycle path.
A unit is never left to spill away from its memories.

Pins
~~~~

Every port has one register between it and any logic, placed within 100 um of its pin.
Budgets count from the mean clock arrival at the registers, minimum delays are 0 ns, inputs are driven by ``sky130_fd_sc_hd__buf_2`` and outputs are loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 20 22

   * - edge
     - ports
     - pins
     - outside budget
     - left to the block
   * - east
     - ``dac_x[15:0]``, ``dac_y[15:0]``, ``dac_blank``, ``dac_strobe``, ``clk_dac``, ``rst_dac_n``
     - 36
     - output 5.6 ns
     - 12.5 - 5.6 - 0.375 = 6.5 ns
   * - south
     - ``det_sample[7:0]``, ``det_valid``, ``clk_adc``, ``rst_adc_n``
     - 11
     - input 10 ns
     - 20 - 10 - 0.6 = 9.4 ns
   * - west
     - ``pat_tdata[63:0]``, ``pat_tvalid``, ``pat_tlast``, ``pat_tready``, ``clk_pat``, ``rst_pat_n``
     - 69
     - 6.4 ns both ways
     - 16 - 6.4 - 0.48 = 9.1 ns
   * - north
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``, ``clk_reg``, ``rst_reg_n``
     - 78
     - 17.5 ns both ways
     - 50 - 17.5 - 1.5 = 31.0 ns
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - 8 ns both ways in shift mode
     - 40 - 8 - 1.2 = 30.8 ns

The figure left to the block covers the port register's clock-to-output or setup time and the wire to the pin.
The ``dac_*`` pins sit on the east edge beside the warp, the ``pat_*`` pins on the west edge between the south row and the lower banks, the ``det_*`` pins on the south edge under windows A and B, the ``reg_*`` pins on the north edge over the east column, and the scan pins on the north edge over the bank block.
Pins are on met3 on the east and west edges and on met2 on the north and south edges.

Power grid
~~~~~~~~~~

The grid has met1 rails along the cell rows, vertical met4 straps and horizontal met5 straps.
Over the macros only met5 runs, joined to each macro's met4 power ring.
The block's ``VDD`` and ``VSS`` pins are on met5 at both ends of each met5 strap, on the east and west edges, and the IR analysis feeds the block there, as the chip's grid will.
Signals use met1 to met4.

The static drop limit is 3% per rail in all, and the chip's grid and the block share it because their drops add.
The block's share is 1.5% (27 mV at 1.8 V), from its met5 pins to any cell or macro, and the other 1.5% is the chip's, up to those pins.
The analysis takes 5 mW for each active macro and the sustained workload's standard-cell power.

With met5 straps of 1.6 um every 27.2 um, each net has 57 straps of 35 ohm (0.0285 ohm per square over 1,970 um).
Fed from both ends and loaded evenly, a strap drops I R / 8 at its middle, which over all straps is 0.077 ohm times the block's current.
Every 10 mA of block current thus costs 0.8 mV (0.04%) on met5, so most of the share is left for met4, the vias, the rails and the macro rings.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - target (ss, 1.60 V, 100 C, 5% OCV, hold also at ff, 1.95 V, -40 C)
     - limit
   * - insertion delay, root clock gates included
     - at most 3.5 ns
   * - skew among unscheduled flops of one clock
     - at most 0.6 ns
   * - scheduled arrivals against their offsets
     - within 0.2 ns
   * - hold buffers
     - under 8% of standard-cell area

Skew schedule
~~~~~~~~~~~~~

The schedule gives each group an offset from the mean arrival of the unscheduled flops of its clock.
It starts as below and is fixed from the first placed timing.
All registers, and the macro clock pins not listed, are unscheduled (offset 0), the port registers included, because the port budgets count from the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 26 10 44 20

   * - group
     - offset
     - path that needs it
     - hold window left
   * - bank macros, ``clk1``
     - -0.4 ns
     - bank read data to the count register, half a cycle, may not be split
     - 0.35 ns
   * - window and template macros, ``clk1``
     - -0.4 ns
     - read data to the read-data registers, half a cycle
     - 0.35 ns
   * - surface macro, ``clk1``
     - -0.4 ns
     - read data to the fold read register, half a cycle
     - 0.35 ns
   * - surface macro, ``clk0``
     - 0
     - fold adder to the write data, which may not be split (offset set only if that path needs it)
     -

An early macro clock takes its time from the address and write-data paths, which have a full cycle.
It also opens a hold path that static timing does not see.
The PDK's model drives read data unknown 1 ns after every rising edge of the macro clock, while the Liberty has only the falling-edge arc.
The register that captures the data must therefore clock within 1 ns of the macro clock, less its hold time.
At an offset of 0.4 ns, with 0.2 ns of schedule tolerance and 50 ps of hold uncertainty, the window left is::

    1.0 - 0.4 - 0.2 - 0.05 = 0.35 ns

for the capturing register's own lateness and its hold time, worst at the fast corner.
Early offsets are limited to 0.5 ns (0.25 ns left) for that reason.
You must time this hold at ss and ff on the routed database.
The run-time Liberty copies carry a minimum arc of 1 ns from the rising clock edge on ``dout0`` and ``dout1``, and ``scripts/check_r1_hold.tcl`` reports the hold of every read-data endpoint at both corners.

The tree is built balanced first.
Macro clock pins with early offsets are then hung from a higher level of the tree, and delay cells are inserted on leaf nets for late offsets (``insert_buffer -load_pins``), before timing repair.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit's datapath sits behind one root clock gate (``dpr_clock_gate``), open only while the unit works.
The sequencer, warp, correlator, fit, capture and refill have such gates, and the predictor has its own, open as given under Fit and predictor.
Register writes are gated by their enables.
Only synchronizers, reset synchronizers and unit state machines stay on the free clock.
The delay of the root gates is part of the insertion delay.

Idle power must be at most 15% of the sustained standard-cell power.
Idle means between sites, with the beam blanked, no refill, no correlation and all clocks running.
The sustained workload is a site at a mean count of 2 cycles with the link refilling, one reference scan, its correlation and its fit.
The ratio is first estimated on the placed netlist before the tree exists, so that a gating problem shows early, and is measured on the routed database.

Scan
----

Mux-D scan flops replace all flops, and eight chains are stitched by placement.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - flops
   * - 0 to 4
     - clk_dac
     - sequencer, warp, predictor, correlator, fit, player side of the registers, balanced in length
   * - 5
     - clk_adc
     - capture
   * - 6
     - clk_pat
     - refill
   * - 7
     - clk_reg
     - host registers

No chain mixes clocks, so no lockup latch is needed.
Within clk_dac, chains run from late to early groups so that no shift hold path crosses an offset the wrong way.
No chain ends on the first stage of a synchronizer.
The longest chain sets the shift time and comes from the first synthesis.

Verification and sign-off
-------------------------

The reference model (``model/dpr_model.py``, with its self-test ``model/test_model.py``) follows Interface, and ``model/gen_cases.py`` writes the test inputs into ``tests/cases/``.
The self-checking testbench ``tb/dpr_tb.sv`` checks the block against Interface and the model, not against the RTL, and each run is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - checks
   * - workload
     - a site at a mean count of 2 with the link refilling, a reference scan, its correlation and fit, printing ``FIGURE surface_cycles``, ``FIGURE lanes`` and ``FIGURE correction_ns`` and giving the activity for power
   * - underrun
     - a site of count-1 dwells across several banks
   * - warp
     - negative and cross coefficients, offsets that round both ways, saturation at both ends, an apply during play, and the drift between sites
   * - template
     - template ownership against the correlator, refused accesses, a scan falling due during a template load, and writes that meet the start of a scan
   * - samples
     - a scan with one sample dropped and one with an extra sample
   * - fits
     - border peaks on each axis with their coarse updates, a low peak, the pause at ``fail_limit`` and the resume
   * - reset_alone
     - each reset alone in mid-traffic, and an access in the first cycle after it ends
   * - reset_min
     - resets at their minimum length, alone and together, from a random state
   * - reset_sweep
     - the start of a reset swept over each cycle of a register access that crosses to clk_dac and of a bank hand-over

Sign-off is the ``signoff`` command on ``signoff/dpr.toml``.
Project scripts measure the figures that the command does not: insertion delay, skew, scheduled offsets, hold-buffer area, idle power, utilization and the correction time at 12 lanes.
They also run the scan shift simulation through each chain and a short four-state simulation in which no control output is unknown after reset.
