Missouri-DPR
============

Missouri-DPR (``dpr``) is the drift-corrected dwell-point rasterizer of the beam controller.
It plays a repair site as a serpentine list of dwells, at most one dwell per clk_dac cycle, and drives the deflection DAC with x and y moved by a 2x2 correction and a drift offset.
Every few milliseconds it inserts a reference scan over a mark, correlates the detector image with a 32 x 32 template over 9 x 9 lags, fits the subpixel peak and updates a per-axis position-and-rate drift predictor while the site goes on.

The block is hardened flat, as one level with top module ``dpr``, in sky130hd.
It contains eight of the PDK's SRAM macros and 51,214 standard cells as synthesized, against about 37,000 planned (see Size).
It is not split into partitions, because all targets must hold on one routed database and the skew schedule crosses all units.

What you see at the ports and in the registers is specified in Interface.
This page gives how the block is built and why its sizes are what they are.

Operation
---------

The pattern link writes 64-bit dwells into two ping-pong banks, each of two 512x32 macros.
The sequencer reads the bank that has been handed over to it, one dwell ahead, and loads each dwell's count straight from the macro's read data.
The warp multiplies x and y by the correction matrix, adds the drift offset from the predictor and saturates the result into the DAC output registers.

When a reference scan falls due, the sequencer rasters 40 x 40 dwells around the mark through the same warp.
After the tail it holds the beam blanked at the dwell that the scan was inserted before for ``REF_SETTLE`` cycles, as long as the settle before the raster, because the deflection needs the same settling after the jump back from the mark.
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
     - plays dwells, loads counts, inserts scans with their return settle, underrun and pause, ends a site cut by the link reset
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
     - peak search, parabolic subpixel fit, shift into output codes through the warp matrix, flags, failure run
     - surface port 1, pitch and active warp matrix
     - predictor update, results, pause request
   * - ``dpr_regs``
     - clk_reg, clk_dac
     - register port, configuration shadows and apply, template load, status, interrupt
     - ``reg_*`` ports, unit status
     - configuration, template port 0

The top holds the reset synchronizers, the eight SRAM wrappers, the units and the mux that gives surface port 1 to the fit while it is busy.
SRAMs, clock gates and synchronizers sit behind wrappers (``dpr_sram_512x32``, ``dpr_sram_1024x8``, ``dpr_sram_256x32``, ``dpr_clock_gate``, ``dpr_sync``, ``dpr_reset_sync``).

Size
~~~~

The block was planned at about 37,000 standard cells as placed.
Of these, 26,500 were estimated for the units (planned column below), and the rest was left for the wrappers, the synchronizers, the clock tree and the buffers of timing repair and hold fixing.
The sizing parameter is ``LANES`` (12, 16, 18 or 24, each a divisor of 288).
It is set after the first synthesis to the value that comes nearest the planned size, and ``ID`` reports it.
The first synthesis gave 52,786 cells at 16 lanes and 50,468 at 12, so ``LANES`` is 12.

The frozen RTL synthesizes flat in the flow (``LANES`` 12, ``SYNTH_ARGS`` -noabc, ``ABC_AREA`` 1, no adder map) to 51,214 standard cells and 402,901 um2.
That is 38% above the planned 37,000 before the clock tree and any repair buffer are added.

The table gives each unit's own cells.
The synchronizers and clock gates inside the units have rows of their own, with the SRAM wrappers and the top level's own logic (crossing-reset registers, scan bypass and the surface port select), and these four rows are the glue.
You can regenerate the table with ``scripts/unit_size.sh OUTDIR``, which synthesizes the block with the flow's cell library (typical corner) and settings but keeps every module, and counts the cells of each instance.

.. list-table:: Size by unit (generated by ``scripts/unit_size.sh``, 12 lanes)
   :header-rows: 1
   :widths: 30 18 16 14 22

   * - unit
     - planned cells
     - cells
     - flops
     - area (um2)
   * - ``u_sequencer``
     - 3,000
     - 2,064
     - 230
     - 14,993
   * - ``u_warp``
     - 7,000
     - 13,585
     - 418
     - 66,760
   * - ``u_predictor``
     - 1,500
     - 7,665
     - 534
     - 45,751
   * - ``u_refill``
     - 700
     - 454
     - 148
     - 4,996
   * - ``u_capture``
     - 300
     - 346
     - 45
     - 2,470
   * - ``u_correlator``
     - 9,000 (16 lanes)
     - 22,730
     - 4,590
     - 209,052
   * - ``u_fit``
     - 2,500
     - 5,023
     - 568
     - 36,125
   * - ``u_regs``
     - 2,500
     - 4,207
     - 1,041
     - 39,732
   * - synchronizers (26)
     -
     - 85
     - 65
     - 1,702
   * - clock gates (17)
     -
     - 17
     - 0
     - 319
   * - SRAM wrappers (8)
     -
     - 32
     - 0
     - 120
   * - top level
     -
     - 62
     - 6
     - 400
   * - total
     - 37,000 (placed)
     - 56,270
     - 7,645
     - 422,420

The hierarchical total is 5,056 cells (9.9%) and 19,519 um2 (4.8%) above the flow's flat netlist.
Both netlists hold the same 7,645 flops, so the difference lies wholly in the logic between flops.
The flat synthesis optimizes across unit ports and maps the whole block in one pass, while here each module is mapped alone behind fixed ports.
Most of the extra cells are nand2 and nand3 gates (3,908 and 1,452 more).
Each unit's figure is therefore that unit synthesized alone, and the figures sum to about a tenth more than the flat count.

The correlator, the warp and the predictor account for nine tenths of the excess over the estimates.

- The correlator has 22,730 cells at 12 lanes against 9,000 planned at 16.
  Its 4,590 flops alone are half of that estimate, 2,880 of them in the nine window rows and 768 in the window and template operand registers and the next template row, and they take 128,000 of its 209,000 um2.
  The rest is the select of one of the nine 320-bit rows, the 24 products of 8 by 4 bits (two per lane), the adder tree and the fold.
- The warp has 13,585 cells against 7,000.
  Its four 16 x 18 products are reduced in carry-save form, and every full adder is built from NAND, XOR and inverter cells, because the flow maps no adders (``ADDER_MAP_FILE`` is empty) and ABC does not use the library's full-adder cells.
  Each product therefore costs over 3,000 cells.
- The predictor has 7,665 cells against 1,500.
  Each axis has two 48-bit arithmetic shifts by the 6-bit gains, six adders of 24 or 25 bits for the position, the rate and the rounded offset, and a five-way select of the next step, and the unit holds 534 flops.
- The fit has 5,023 cells against 2,500.
  It holds 568 flops, 72 of them in the matrix copy, and has 26-bit compares and differences, a restoring divider and the 72-way select of the coefficient bit.
- The register file has 4,207 cells against 2,500.
  Every configuration register is held twice, as a shadow and as the active copy (240 bits each), and the file also holds the 192 bits of predictor load values and a 160-bit snapshot of the live values, 1,041 flops in all.
- The sequencer and the refill are below their estimates, the capture is 46 cells above its own, and the glue takes 196 cells.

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

Each reset port clears its own domain asynchronously and is released through a two-stage ``dpr_reset_sync`` in that domain.
No reset port clears a flop of another domain directly.
Where a crossing must be cleared from both sides, the other domain's reset port is sampled as data by a two-stage ``dpr_sync`` in the receiving clock, and one register in that clock, cleared by the receiving domain's own reset, takes the synchronized value at every edge.
That register is the crossing side's reset, so a foreign reset asserts and releases on the receiving clock's edge, and recovery and removal from it are timed like any other path in that clock.
In scan mode the crossing resets follow the receiving domain's own reset port.

A foreign reset reaches the crossing side at the third edge of the receiving clock after the port changes, or the fourth when the first stage resolves late.
The handshake synchronizers (``dpr_sync`` with ``STAGES`` 3) have three stages, so a toggle that the reset clears on its own side reaches the last stage at the third edge at the earliest and is acted on at the fourth.
The crossing reset comes one edge first only if the reset port reaches the far side's first synchronizer stage no later than the cleared toggle reaches its own first stage, an order that two timing bounds hold and sign-off checks at every corner.
Each reset port's path to the first stages of the foreign reset synchronizers (``u_dac_reset_reg_sync``, ``u_dac_reset_adc_sync``, ``u_dac_reset_pat_sync``, ``u_adc_reset_dac_sync``, ``u_pat_reset_dac_sync`` and ``u_reg_reset_dac_sync``) has a maximum delay of 1.5 ns, and those stages are placed beside the reset pin and fed through a buffer of their own, ahead of the delay cells that hold repair puts on the ports' paths into their own domains.
Each handshake toggle's path to its receiving first stage has a minimum delay of 2.0 ns.
The toggle changes only after the same port edge has passed the sending domain's reset synchronizer, its reset tree and the register's clear.
The minimum-delay path counts the register's clock-to-output in place of that clear, and the 0.5 ns between the two bounds covers that clock-to-output.
When the reset's first stage resolves late, the toggle, which arrives after the reset port, is captured no earlier than the second edge, so the crossing reset still comes one edge first.
A reset of one domain therefore never looks like a handshake event on the other side.
The level synchronizers for ``RUN``, ``REF_EN``, the pause level and the foreign resets keep two stages.

The values that a handshake hands over must also stay put until the far side has seen the reset.
The player may copy the configuration shadows and ``PRED_*`` for up to six clk_dac cycles (75 ns) after ``rst_reg_n`` falls, so their reset is delayed by a three-stage ``dpr_sync`` in clk_reg and asserts at least 100 ns after the port, while its release follows ``reg_rst_n``.
The held access (``held_*``) and the player's answer (``player_rdata``) have no reset at all, because each is rewritten before it is used.
The capture's sample count is not cleared by a capture reset and holds until the next scan arms the capture, which comes only after clk_dac has read the count or dropped the wait for it.
A done toggle already on its way when the capture is reset therefore still brings that scan's own count.

The minimum length of a reset (Interface, section Resets) follows from two conditions.
Every receiving clock must sample the port low at least once, which takes one period plus the setup and hold window.
The receiving side must also be in reset before the reset's own domain is released, or the own side could start a handshake that the far side sees before its reset, which takes up to four periods of the receiving clock after the port falls.
The own domain is released two of its edges after the port rises, so four periods of the slowest clock involved cover both conditions.
This gives 200 ns for ``rst_dac_n`` and ``rst_reg_n`` (clk_reg), 64 ns for ``rst_pat_n`` (clk_pat, with clk_dac faster) and 80 ns for ``rst_adc_n`` (clk_adc).
What each reset does is given in Interface.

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
   * - ``link_pat_rst_n``
     - ``rst_pat_n``, and ``rst_dac_n`` synchronized
     - clk_pat
     - refill
   * - ``link_dac_rst_n``
     - ``rst_dac_n``, and ``rst_pat_n`` synchronized
     - clk_dac
     - bank hand-over, sequencer bank and read pointers, and the end of a site cut by the link reset
   * - ``cap_adc_rst_n``
     - ``rst_adc_n``, and ``rst_dac_n`` synchronized
     - clk_adc
     - capture
   * - ``cap_dac_rst_n``
     - ``rst_dac_n``, and ``rst_adc_n`` synchronized
     - clk_dac
     - arm, end and done handshake, the sequencer's wait for capture done
   * - ``host_reg_rst_n``
     - ``rst_reg_n``, and ``rst_dac_n`` synchronized
     - clk_reg
     - host side of the register and template handshakes
   * - ``host_dac_rst_n``
     - ``rst_dac_n``, and ``rst_reg_n`` synchronized
     - clk_dac
     - player side of the register and template handshakes

Signals cross between clocks only through ``dpr_sync``, as single-bit toggles or levels.
Every input port, reset ports aside, passes one register before any logic, and no clock-gate enable is taken from a port.
The gates behind the port registers open from registered values: ``pat_tready``, which rises only after the registered ``pat_tvalid``, for the link data, the capture window for the detector sample, and the registered ``reg_req`` for the host access registers, which therefore start the access one clk_reg cycle later.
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

The registers of cycle 0 take their data from either bank of a pair, whose read pins stand about 700 um apart, and the read has only the half cycle after the falling edge.
Their wire length is the same anywhere between the two pins, so the placer may leave them beside one bank: on final-16 the read from the other bank took seven repeaters and missed setup.
After global placement ``flow/read_paths.tcl`` moves each of them, with the gates of its data cone, to the midpoint of its two pins, 40 um clear of the banks.
``dac_blank`` and ``dac_strobe`` are delayed alongside x and y, so they stay aligned with them.

Link limit
~~~~~~~~~~

The link delivers one dwell per clk_pat cycle (16 ns), and the dwell path can take one per clk_dac cycle (12.5 ns).
A bank can be refilled only after the player has released it, which is when it has read the bank's last dwell, so a full bank of 512 dwells takes 512 x 16 ns = 8.19 us to refill while the other bank plays.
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
     - under 300 cycles, the 72-cycle matrix step included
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
It multiplies the error by ``REF_PITCH`` with two 12 x 4 products per axis, and then turns it into output codes through the warp matrix.
The reference raster is warped before the drift offset is added, so one window pixel is A (``REF_PITCH``, 0) output codes, and the predictor must be corrected in those codes.
The matrix step is a shift-add over the 18 coefficient bits with one 22-bit adder and one 22-bit accumulator, x first and then y, two steps per bit (add the x error for a11, then the y error for a12 and shift right by one).
It takes 72 cycles, which adds 0.9 us to the correction time, well inside the margin at 12 lanes, and it needs no wide multiplier.
``REF_PITCH`` and the coefficients are copied once, in the first cycle of the pitch scaling, so an ``APPLY`` during the conversion cannot mix two pitches or two matrices.
Each step's coefficient bit is selected a cycle ahead, so that only the adder lies between registers.
The coefficient's bit 17 has negative weight, so its steps subtract, and the last four bits shifted out give the fraction below the accumulator's whole codes.
The results are exact: the pitch-scaled error is below 2^19 in magnitude and the coefficients at most 2^17, so the accumulator stays below 2^21 and the sum of two products shifted by 14 fits the 24-bit error that the predictor takes.
The predictor's gate is open every cycle while a site plays and, between sites, once every 256 cycles, when it advances by 256 times the rate.
A fit update also opens it, whether a site plays or not, so the update lands within five cycles of the fit's end at any phase.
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

The outline is fixed from the synthesis of the frozen RTL (0.403 mm2 of standard cells, core 1,935.7 x 1,547.7 um).

The macros take two thirds of the core and block met1 to met4, so a signal can pass a macro only around it.
They therefore stand along the edges, with their read ports toward one central region that holds all the clk_dac logic, and no unit has to reach another across a macro.
Port 0 of every macro faces an edge channel, which carries only the write wiring of the refill, the capture and the host port.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 54

   * - macro
     - place
     - orientation
     - reason
   * - ``u_bank0_hi``, ``u_bank1_hi``
     - north row, west and middle
     - MX
     - count and flags: both read ports face down onto the sequencer's count register, because the count load may not be split
   * - ``u_template``
     - north-east corner
     - MX
     - read port down toward the correlator, host port up toward the ``reg_*`` pins
   * - ``u_bank0_lo``, ``u_bank1_lo``
     - south row, west and middle
     - R0
     - x and y: read ports face up, toward the warp
   * - ``u_surface``
     - south-east corner
     - R0
     - read port up toward the fold and the fit
   * - ``u_window_a``, ``u_window_b``
     - halfway up the west and east edges
     - R0, MY
     - read address and data pins toward the centre, write port toward the edge

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - part
     - size (um)
     - contents
   * - edge channels, west, south and east
     - 20
     - port 0 wiring of the macros, ``pat_*``, ``det_*`` and ``dac_*`` port registers
   * - north channel
     - 50
     - port 0 wiring of the count banks and the template, ``reg_*`` port registers
   * - gaps between macros in a row
     - 20 and 30
     - read address wiring of the banks
   * - central region, between the windows and the rows
     - 975 x 632
     - sequencer, warp, predictor, correlator, fit and the player side of the register file
   * - strips above and below the windows
     - 1,935 x about 100 each
     - the refill in the west, the capture's window writes, the DAC output stages in the east

The central region and the strips hold about 0.9 mm2 of placeable area with the channels, so the placed density there is close to the placed utilization.
Global placement works on wire length and does not see that the macros block routing.
In the trial floorplan, with the banks as a 2x2 block and logic between them, it put connected cells on the two sides of a macro, and about 600 nets had to be routed across macros (see the runs record ``floorplan-ring``).
With the macros on the edges such pairs cannot arise, and the overflow of a global route at placement fell from 31,802 to 5,928.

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
   * - by chain
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - 8 ns both ways in shift mode
     - 40 - 8 - 1.2 = 30.8 ns

The figure left to the block covers the port register's clock-to-output or setup time and the wire to the pin.

Each group of pins is placed in a region of its edge that ``flow/pins.tcl`` derives from the macro positions.
The scan pins go with the clock of their chain, and ``scan_en`` and ``scan_mode`` with chains 0 to 4.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - pins
     - region
   * - east
     - ``dac_x[15:0]``, ``clk_dac``, ``rst_dac_n``
     - from 5 um above window B to 5 um below the template
   * - east
     - ``dac_y[15:0]``, ``dac_blank``, ``dac_strobe``, ``scan_en``, ``scan_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - from 5 um above the surface to 5 um below window B
   * - south
     - ``det_sample[7:0]``, ``det_valid``, ``clk_adc``, ``rst_adc_n``, ``scan_in[5]``, ``scan_out[5]``
     - from 2 um to 80 um east of the position banks
   * - west
     - ``pat_*``, ``clk_pat``, ``rst_pat_n``, ``scan_in[6]``, ``scan_out[6]``
     - from 5 um above the south row to 5 um below the north row, except beside window A from 50 um above its bottom to 50 um below its top, where no port register can stand
   * - north
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``, ``scan_in[7]``, ``scan_out[7]``
     - from 40 um west of the template's left edge to 440 um east of it, over the gap before the template and the template

The register pins stand over the template, whose host port faces the north channel.
Pins over the count banks would send their nets across the banks, because the gap before the template is their only way down from the north channel.
Pins are at least 2.5 um apart, so that the port registers pulled beside them spread along the edge.
Pins are on met3 on the east and west edges and on met2 on the north and south edges.
Soft blockages keep logic out of the north and south channels except along each pin region and 60 um beyond either end of it, where the port registers are placed.
In the north channel that opening is only a 12 um band along the edge (``DPR_NORTH_PORT_BAND``): with the whole channel height open, the placer filled it with configuration registers, the reference counter and correlator flops, whose outputs each crossed the north row, and 25 short nets crossing it were routed at 2.5 to 7.3 times their span (``runs/routability.rst``).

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

for the capturing register's own lateness and its hold time, worst at the slow corner, where the offset is largest while the 1 ns of the model stays the same.
Early offsets are limited to 0.5 ns (0.25 ns left) for that reason.
You must time this hold at ss and ff on the routed database.
The run-time Liberty copies carry a minimum arc of 1 ns from the rising clock edge on ``dout0`` and ``dout1``, and ``scripts/clock_report.tcl`` reports the window of every macro read port at both corners.

The tree is built balanced first.
Macro clock pins with early offsets are then hung from a higher level of the tree, and delay cells are inserted on leaf nets for late offsets (``insert_buffer -load_pins``), before timing repair.

``flow/cts.tcl`` detaches every macro clock pin before the tree is built, so that the tree builder does not balance the macros as sinks, and sizes the root clock gates to ``sdlclkp_4``.
After the tree, ``flow/cts_post.tcl`` hangs each macro clock pin on a ``clkbuf_16`` from the ungated tree net whose arrival gives its offset, measuring and refitting up to six times, pads early hangs with ``clkbuf_2`` cells, and only then sources the SDC again and repairs timing.
The offsets are listed in ``flow/schedule.tcl``.
No late group is needed, so no delay cell is inserted on a leaf net.

.. list-table:: Schedule as built (tree step of the final run, slow corner, placement parasitics)
   :header-rows: 1
   :widths: 24 9 11 30 26

   * - group
     - offset
     - built
     - path that needs it
     - setup slack at zero offset, with it
   * - bank macros, ``clk1``
     - -0.4 ns
     - -0.35 to -0.43 ns
     - read data to the count register (count banks) and to the dwell x and y registers (position banks)
     - +0.57, +0.84 ns (count load)
   * - window and template macros, ``clk1``
     - -0.4 ns
     - -0.37 to -0.38 ns
     - read data to the row buffers
     - +1.38 to +1.90, +1.92 to +2.39 ns
   * - surface macro, ``clk1``
     - -0.4 ns
     - -0.42 ns
     - read data to the fold read register
     - +1.26, +1.71 ns
   * - surface macro, ``clk0``
     - 0
     - -0.02 ns
     - fold adder to the write data
     - +4.50, +4.49 ns
   * - bank, window and template macros, ``clk0``
     - 0
     - -0.13 to +0.11 ns
     - the write ports, timed with the refill, capture and host registers
     -

The slacks at zero offset and with it were measured on the trial floorplan, with the same tree scripts, by hanging the macros at zero offset and then at the schedule.
The early bank clocks cost the bank read address 0.3 ns of its slack (0.91 to 0.60 ns).
At the fast corner the offsets shrink to about -0.1 ns, because they are made of tree delay.
``scripts/clock_report.tcl`` measures the built offsets, the insertion delay, the skew and the read-data hold window on the routed database, one corner per run.

Changes since that table, each with its run in ``runs/clock-tree.rst`` and ``runs/final-12.rst``:

- the read offsets of the banks, windows and template are -0.5 ns (commit 18f5818): at -0.4 ns their hangs stood 0.21 to 0.27 ns early on the routed final-8 and final-9, since the padding puts no cell in front of a read port early by less than 0.2 ns, while bank0's read port, on its offset, left the count load 0.043 ns short on final-8. By the sum above the window left is 0.25 ns; a probe measured 0.189 ns or more at the tree step (slow corner, placement parasitics);
- each hang wire gets a ``clkbuf_16`` repeater for every 900 um of its length, on the L from the hang buffer to the pin: alone, a hang buffer drove up to 1.9 mm with 0.9 ns of slew at ss, against the SDC's 0.75 ns;
- a write port early by 0.15 ns or more gets a delay cell (0.2 ns before), since an early write port buys nothing;
- the clock pin's own net is a hang candidate, with the hang buffer beside the pin buffer: once clk_adc's branches were cut small, the mean arrival of its flops came 0.49 ns earlier, and ``u_window_a``'s write port, about 1.4 mm from clk_adc's tree, stood 0.501 ns late from every tree net; from the pin's net it stood 0.115 ns early (probe pH3);
- the branches of clk_adc, clk_pat and clk_reg are cut down to 200 um and 2 registers, gates and free groups alike, so that the builder's leaf nets stay short enough for 150 ps of clock slew at tt; clk_dac keeps 400 um and 40 registers, since one tap level takes at most 70 branches (five taps of 14) and a second level adds idle power.

Tree structure
~~~~~~~~~~~~~~

Each clock enters on the edge of its interface: clk_dac on the east edge between the ``dac_x`` pins, clk_adc on the south edge with the detector pins, clk_pat on the west edge and clk_reg on the north edge.
The SDC drives every input with ``buf_2``, the clock pins included, and a ``clkbuf_16`` at each pin isolates that weak driver from the trunk: the pin's transition is 0.11 to 0.13 ns at ss and the ``buf_2`` adds about 0.02 ns to the pin buffer's delay (final-4 tree step).
The trees are built in two parts.
``flow/clock_tree.tcl`` builds the upper part of every clock before the tree builder runs, and the builder then builds only the local trees below the branch roots (``-clk_nets``).

.. list-table:: Designed part of each clock tree
   :header-rows: 1
   :widths: 22 78

   * - level
     - built as
   * - pin buffer
     - a ``clkbuf_16`` at the clock pin, which drives the trunk to the hub point at the middle of the clock's taps on met3 and met4 (a wide-spacing rule on the trunk was tried and dropped, see below)
   * - trunk buffers
     - a ``clkbuf_16`` every 1.2 mm of trunk, none on this floorplan, where the longest trunk (clk_dac) is 0.96 mm
   * - taps
     - ``clkbuf_16`` at the centre of up to 11 branch roots each, or up to 14 where that keeps the pin buffer at five taps, cut into equal groups along the wider axis, with a level of ``clkbuf_16`` above them wherever more than five taps remain
   * - branch roots
     - the units' root clock gates (``sdlclkp_4``), each cloned by region, a ``clkbuf_8`` for each group of free registers (``clkbuf_16`` for a group of 13 to 32 driven alone), and a ``clkbuf_4`` beside each free register that stands alone
   * - local trees
     - the tree builder's, one under each gate and under each free group of more than 32 registers or wider than its clock's extent; the other free groups and the lone registers are driven by their root buffer alone

A root gate is cloned wherever its registers are more than 300 or spread wider than 400 um.
The registers are cut along their wider axis, at their widest gap where that gap is 60 um or more and leaves 8 registers on each side, and else at their median while each half keeps 40.
A group of fewer than 80 registers is therefore cut only at such a gap, however far it spreads.
A cloned gate shares the enable, test enable and clock of its original, so every register keeps its own gate term, and the sign-off equivalence check passes on the clocked netlist of probe tree-7 with 18 clones of the correlator gate.
The free registers of each clock, mostly synchronizer stages, are grouped in the same way under ``clkbuf_8`` roots.
A free register more than 300 um from every other free register of its clock, such as a foreign reset first stage pulled beside its reset pin, takes a ``clkbuf_4`` of its own instead.
Such a register in a group gave the group a leaf net across the die, and split the others into more groups, each with a local tree of ``clkbuf_16`` that runs in idle.
The small groups go without a local tree for the same reason: the builder put three ``clkbuf_16`` under a group of two registers.

A rule of twice the minimum spacing on met3 and met4 was tried on the trunks and taps against coupling, and taken off before global routing.
On every trunk and tap the router dropped it net by net in the crowded north corner and restarted its overflow iterations after each, on clk_dac's trunk and taps the route overflowed by one track in the gap before the template, and on clk_dac's trunk alone a net was left crossing a bank.
Without the rule the same database routed with no overflow (final-4), so the clock nets keep the default rule and the skew and slew are judged on the routed database.

The builder balances each local tree in itself but not against the others.
``flow/clock_balance.tcl`` therefore measures the mean register arrival of every branch after the builder and delays each early branch with ``clkbuf_2`` cells, until it is within 0.15 ns of the latest branch that has no delay of its own.
A gated branch takes its cells behind the gate, where they stop with the gate in idle, and a free branch in front of its root buffer, where the first cell counts 0.3 ns because the tap's slow edge drives it.
The balancer aims 0.05 ns early and rounds down.
The macro clock pins of the schedule then hang from the trunk, tap and free-branch nets as before, and a hang that lands more than 0.1 ns early is padded with ``clkbuf_2`` cells in the same way, while one more than 0.1 ns late is first moved to an earlier net.

The budget at ss follows from the stage delays of the tree step, with placement parasitics.
A ``clkbuf_16`` that drives a tree level takes 0.75 to 0.9 ns here, because each drives 0.3 to 0.47 pF of wire over the central region, and a lightly loaded one 0.4 ns.

.. list-table:: clk_dac at ss, latest register, tree step of probe tree-10
   :header-rows: 1
   :widths: 40 20 20

   * - stage
     - allowed
     - built
   * - pin buffer and trunk (0.96 mm, five taps)
     - 0.80 ns
     - 0.78 ns
   * - tap (eleven roots)
     - 0.85 ns
     - 0.88 ns
   * - root gate
     - 0.35 ns
     - 0.34 ns
   * - local tree under a clone of 256 registers, three levels
     - 1.10 ns
     - 1.06 ns
   * - spread of the branch means after balancing, and of the registers within a branch
     - 0.40 ns
     - 0.46 ns
   * - total, latest register
     - 3.50 ns
     - 3.53 ns

The eleven root gates of the plan's units became 53 branch roots of clk_dac.
The correlator gate alone clocks 4,289 registers placed over 1.8 x 0.64 mm, and no single local tree covers that in fewer than five levels.
Its registers spread so far because the central region is full: of the 2,880 ``slot_word`` registers, 827 lie in the channels beside window A (x below 485 um), 78 beyond window B, and the window, template and fold read registers stand at their macros' read ports.
A placement region for the correlator was not tried, since the region is full already and cloning the gate reaches those registers with local trees of their own.

The built trees at the tree step of probe tree-10 (slow corner, placement parasitics, ``scripts/clock_report.tcl``) are as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - clock
     - registers
     - insertion
     - mean arrival
     - skew
     - result
   * - clk_dac
     - 6,871
     - 3.53 ns
     - 3.16 ns
     - 0.42 ns
     - fails by 0.03 ns
   * - clk_adc
     - 52
     - 2.00 ns
     - 1.68 ns
     - 0.23 ns
     - passes
   * - clk_pat
     - 157
     - 1.80 ns
     - 1.53 ns
     - 0.15 ns
     - passes
   * - clk_reg
     - 565
     - 3.16 ns
     - 2.76 ns
     - 0.37 ns
     - passes

At ff the same trees give clk_dac 1.39 ns of insertion and 0.17 ns of skew, and every read-data hold window is 0.79 ns or more (0.44 ns at ss).

Trees of clk_dac built on this floorplan, each judged at the tree step, are listed below.
The first five are the builder's own tree on one structure.
The designed tree is the second approach, and the probes below it change its grouping only.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - tree
     - insertion
     - skew
     - source
   * - builder's tree, gates where the placer left them
     - 5.65 ns
     - 1.46 ns
     - final-1, routed
   * - root gates at their registers' centre
     - 4.45 ns
     - 0.86 ns
     - probe grt-1
   * - the same with clusters of up to 30 registers and 100 um, with and without level balancing
     - 4.33 ns
     - 0.94 ns
     - probe grt-1
   * - root gates at their registers' centre, other placements of the same flow
     - 4.34 to 4.84 ns
     - 0.70 to 0.93 ns
     - probes grt-2 to grt-5
   * - root gates at their registers' centre
     - 4.73 ns
     - 0.95 ns
     - final-2
   * - designed tree, hub buffer and two tap levels, clones of up to 700 registers
     - 4.51 ns
     - not measured
     - probe tree-1
   * - no hub buffer, one tap level of six roots
     - 3.97 ns
     - 0.85 ns
     - probe tree-3
   * - clones cut at gaps, free registers at one root
     - 3.65 ns
     - 0.49 ns
     - probe tree-5
   * - clones of up to 300 registers and 400 um, taps of eleven roots, free registers by region
     - 3.57 ns
     - 0.46 ns
     - probe tree-9
   * - padded branches aimed 0.05 ns early
     - 3.53 ns
     - 0.42 ns
     - probe tree-10

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit's datapath sits behind a root clock gate of its own in the RTL (``dpr_clock_gate``), open only while the unit works, and the flow clones a gate by region (Tree structure).
clk_dac has eleven of them (correlator and its control, fit and its control, predictor, sequencer, warp, and the register file's configuration, event, read and snapshot gates), clk_reg three, clk_pat two and clk_adc one.
The sequencer, warp, correlator, fit, capture and refill have such gates, and the predictor has its own, open as given under Fit and predictor.
Register writes are gated by their enables.
No gate enable comes from an input port; each opens from a register, so that the port rule holds and the enable is timed inside the block.
Only synchronizers, reset synchronizers, port valid registers and unit state machines stay on the free clock.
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

``scan_replace`` swaps the flops at the floorplan, and ``flow/scan_chains.tcl`` stitches them after global placement, before detailed placement.
It finds each flop's clock by tracing ``CLK`` back through clock gates and buffers to a clock port, and any other cell on that path stops it.
The clk_dac flops are split into five bands of equal count, bottom to top, and each chain is ordered by a nearest-neighbour walk from its ``scan_in`` pin.
``scan_en`` drives every ``SCE`` pin, and ``scan_out[i]`` is joined to the last flop's ``Q`` net, replacing the tie cell that held it low.
You give late clk_dac groups in ``DPR_LATE_GROUPS`` as instance patterns, latest first; their flops lead their chain, and a pattern that matches no flop stops the script.
The schedule has no late group, so the variable is empty.
A chain never ends on a synchronizer's first stage or on a late flop.
The chain list (``scan_chains.txt`` in the results folder) has one line per flop: chain, position, instance and clock.

.. list-table:: Chains at the first stitched placement
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - length
   * - 0 to 4
     - clk_dac
     - 1,374 or 1,375
   * - 5
     - clk_adc
     - 52
   * - 6
     - clk_pat
     - 157
   * - 7
     - clk_reg
     - 565

A shift therefore takes 1,375 cycles (55 us at 25 MHz).
``scripts/scan_shift.sh NETLIST CHAINS_FILE OUTDIR`` flushes every chain of a netlist in Verilator, with cell models written from the PDK's Liberty, hand models of the clock gates and empty SRAM modules.
The testbench holds ``scan_en`` and ``scan_mode`` at 1 and the resets inactive, runs all four clocks at 40 ns, and shifts a separate pseudo-random sequence into each chain for twice the longest length plus 16 cycles.
Every bit must appear on ``scan_out[i]`` exactly length(i) rising edges after it is taken in, and the script ends with ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.
The flow leaves ``scan_en`` and ``scan_mode`` free of case analysis, so that repair also fixes hold on the shift paths, and the sign-off modes hold them.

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
     - negative and cross coefficients, offsets that round both ways, saturation at both ends, an apply during play, the drift between sites, and a rate of one code a cycle across a fit's landing
   * - template
     - template ownership against the correlator, refused accesses, a scan falling due during a template load, and writes that meet the start of a scan
   * - samples
     - a scan with one sample dropped and one with an extra sample, and scans without samples while ``REF_EN`` stays 1
   * - fits
     - border peaks on each axis with their coarse updates, a low peak, the pause at ``fail_limit`` and the resume, and pauses that meet a due scan while every fit fails
   * - reset_alone
     - each reset alone in mid-traffic, and an access in the first cycle after it ends, with ``COUNTS`` scans ended after each scan whose capture was reset
   * - reset_min
     - resets at their minimum length, alone and together, from a random state
   * - reset_sweep
     - the start of a reset swept over each cycle of a register access that crosses to clk_dac and of a bank hand-over, and ``rst_adc_n`` swept over the 31 cycles from the last tail cycle of a full scan
   * - rules
     - a fit's shift through the pitch and a non-identity matrix, a border fit that ends between sites, the return settle, a template request during the raster, ``rst_pat_n`` during a scan, an underrun and a pause, and an ``APPLY`` of ``REF_PITCH`` swept in cycles across a fit's scaling step

Sign-off is the ``signoff`` command on ``signoff/dpr.toml``.
Project scripts measure the figures that the command does not: insertion delay, skew, scheduled offsets, hold-buffer area, idle power, utilization and the correction time at 12 lanes.
They also run the scan shift simulation through each chain and a short four-state simulation in which no control output is unknown after reset.
