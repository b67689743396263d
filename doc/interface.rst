Interface
=========

This page gives what is seen at the ports and in the registers of ``dpr``.
It is written so that you can build a testbench from it alone.
All times are counted in cycles of the clock named in each section.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_dac``
     - in
     - 
     - 80 MHz deflection DAC update clock
   * - ``clk_adc``
     - in
     - 
     - 50 MHz detector ADC clock
   * - ``clk_pat``
     - in
     - 
     - 62.5 MHz pattern link clock
   * - ``clk_reg``
     - in
     - 
     - 20 MHz tool controller clock
   * - ``rst_dac_n``, ``rst_adc_n``, ``rst_pat_n``, ``rst_reg_n``
     - in
     - async
     - active-low resets, one for each clock domain
   * - ``dac_x[15:0]``, ``dac_y[15:0]``
     - out
     - clk_dac
     - deflection codes, unsigned
   * - ``dac_blank``
     - out
     - clk_dac
     - 1 turns the beam off; aligned with ``dac_x`` and ``dac_y``
   * - ``dac_strobe``
     - out
     - clk_dac
     - 1 in the first cycle of each dwell
   * - ``det_sample[7:0]``
     - in
     - clk_adc
     - detector sample, unsigned
   * - ``det_valid``
     - in
     - clk_adc
     - 1 for one cycle with each sample
   * - ``pat_tdata[63:0]``, ``pat_tvalid``, ``pat_tlast``
     - in
     - clk_pat
     - AXI4-Stream dwell words
   * - ``pat_tready``
     - out
     - clk_pat
     - AXI4-Stream ready
   * - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - clk_reg
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - clk_reg
     - register acknowledge and read data
   * - ``reg_irq``
     - out
     - clk_reg
     - interrupt, level, active high
   * - ``scan_en``, ``scan_mode``
     - in
     - tester
     - scan shift enable and scan mode; both 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - tester
     - scan chain ends; ``scan_out[i]`` is the end of chain i

Every input passes through one register before any logic, and every output comes from a register.
This holds for clock-gate enables too: no gate enable is taken from an input port.
Outputs take these values while their domain is in reset: ``dac_x`` and ``dac_y`` 0, ``dac_blank`` 1, ``dac_strobe`` 0, ``pat_tready`` 0, ``reg_ack`` 0, ``reg_rdata`` 0, ``reg_irq`` 0.

Dwell stream
------------

A site arrives on the pattern link as 64-bit words, one dwell a word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - x
     - unsigned DAC code
   * - 31:16
     - y
     - unsigned DAC code
   * - 47:32
     - count
     - dwell length in clk_dac cycles, 1 to 65,535; 0 is taken as 1
   * - 48
     - blank
     - beam off for this dwell
   * - 49
     - last
     - last dwell of the site
   * - 50
     - ref_ok
     - a reference scan may be inserted before this dwell
   * - 63:51
     - reserved
     - ignored

A word is transferred on a rising edge of ``clk_pat`` where ``pat_tvalid`` and ``pat_tready`` are both 1.
Every transferred word is played exactly once, in order, unless a reset intervenes.
The dwell that carries ``pat_tlast``, or has its ``last`` bit set, ends the site, and ``pat_tlast`` sets ``last``.
``pat_tready`` rises only after ``pat_tvalid`` has been 1 at a rising edge and a bank is free, so the first word of a burst is transferred at the second edge after ``pat_tvalid`` rises at the earliest.
It may fall at any time, and it falls one cycle after ``pat_tvalid`` is seen at 0, so a gap of one cycle in the link costs one more.
One word that arrives as the last free bank fills is held and written once a bank is free.

Words fill two banks of 512 dwells each, bank 0 first, then alternately.
A bank is handed to the player when it holds 512 dwells or when a dwell that ends the site has been written.
The next site's first dwell goes into the next bank in turn, so that a site always starts at address 0 of a bank.

Play
----

``RUN`` in ``CTRL`` enables play.
While ``RUN`` is 1 and no site plays, a site starts when the next bank in turn has been handed over.
It starts only in a cycle in which the 256-cycle drift phase (see Drift predictor) is 0, so up to 255 cycles can pass first.
Clearing ``RUN`` stops no site that has started; the site plays to its last dwell.

A dwell of count n gives n consecutive clk_dac cycles at the DAC outputs.
In every one of them ``dac_blank`` equals the dwell's blank bit, and ``dac_x`` and ``dac_y`` are the warped position.
``dac_strobe`` is 1 in the first of the n cycles and 0 in the others.
The dwells of a site follow each other with no cycle between them, except where an underrun, a reference scan or a pause is inserted.
Between sites, and from reset until the first site, ``dac_blank`` is 1, ``dac_strobe`` is 0 and ``dac_x`` and ``dac_y`` hold their last value.

The latency from a dwell's start in the player to the DAC outputs is fixed, the same for every dwell, and at most 8 cycles.
The testbench sees no player-side start, so it checks order, lengths and values, not the absolute latency.

Warp
~~~~

For every output cycle the warp computes, per axis::

    x_out = sat(((a11 * x + a12 * y) >>> 14) + px)
    y_out = sat(((a21 * x + a22 * y) >>> 14) + py)

``a11`` to ``a22`` are signed Q2.14 (18 bits, 0x04000 is 1.0).
``x`` and ``y`` are the unsigned codes of the dwell, taken as positive 17-bit signed numbers.
The products and their sum are exact, and ``>>>`` is an arithmetic shift, so it rounds toward minus infinity.
``px`` and ``py`` are the drift offsets, the predictor positions rounded to the nearest code (halves round up).
``sat`` clamps to 0 .. 65,535.

The position at a reference scan dwell is warped the same way.

Link limit
~~~~~~~~~~

The link delivers at most one dwell per clk_pat cycle (16 ns), while the player can use one per clk_dac cycle (12.5 ns).
A bank is free for refill once the player has read its last dwell.
A site therefore plays without gaps only while each bank that is followed by a full one plays for at least 512 link cycles, which is a mean dwell count over its 512 dwells of at least 1.28 cycles (16 / 12.5).
The limit is rounded up to 1.3 cycles in the tool's data preparation.

Underrun
~~~~~~~~

When a dwell ends and the next dwell of the site has not been handed over, the player underruns.
During an underrun ``dac_blank`` is 1, ``dac_strobe`` is 0 and ``dac_x`` and ``dac_y`` hold their last value.
``UNDERRUNS`` counts one for each underrun, and ``STATUS.underrun`` is set.
Play resumes with the next dwell in the first possible cycle after its bank is handed over, with its own blank bit and a strobe.
No dwell is lost or repeated.
A ``rst_pat_n`` during an underrun ends the site instead (see Resets).

Pause
~~~~~

When ``FIT_CTRL.fail_limit`` is not 0 and that many fits in a row have failed (see Fit), the player pauses at the next dwell boundary.
While paused it behaves as in an underrun, but ``UNDERRUNS`` does not count, ``STATUS.paused`` is 1 and ``reg_irq`` is 1 if ``CTRL.IRQ_EN`` is 1.
Writing 1 to ``CLEAR.resume`` clears the failure run and the pause, and play resumes with the next dwell.
The pause lasts until then, also when ``FIT_CTRL.fail_limit`` is raised or set to 0, unless ``rst_pat_n`` ends the site.
A site that starts while the failure run is at fail_limit pauses before its first dwell.
``FIT_RESULT.fail_run`` keeps its value until the next fit, which counts from 0.

Reference scan
--------------

A counter counts clk_dac cycles while a site plays, its scans, underruns and pauses included, and carries over from one site to the next.
It runs and restarts also while ``CTRL.REF_EN`` is 0.
A scan is due when the count reaches or passes ``REF_INTERVAL`` (the count then restarts) and ``CTRL.REF_EN`` is 1, so a lower interval applied during play takes effect at once.
A due scan is inserted at the next dwell boundary whose next dwell has ``ref_ok`` set.
The start of a site and the end of an underrun or a pause count as such boundaries.
It is deferred, and stays due, while the correlator or the fit still works on the previous scan, and while the host owns the template or has asked for it.
A site that ends drops a due scan.

A scan has these phases, all blanked except the raster:

1. Settle: ``REF_SETTLE`` cycles with ``dac_blank`` 1 at the first raster position.
2. Raster: 40 rows of 40 dwells of ``REF_DWELL`` cycles each (values below 2 are taken as 2), unblanked, with ``dac_strobe`` at the start of each.
   Row r (0 to 39) has y = ``REF_Y`` + (r - 20) * ``REF_PITCH``.
   Even rows run from column 0 to 39 and odd rows from 39 to 0, with x = ``REF_X`` + (c - 20) * ``REF_PITCH`` at column c.
   The sum is taken modulo 65,536 before the warp.
3. Tail: ``REF_TAIL`` cycles with ``dac_blank`` 1 at the last raster position, so that the last samples can arrive.
4. Return settle: ``REF_SETTLE`` cycles with ``dac_blank`` 1 at the warped position of the dwell held back, none when ``REF_SETTLE`` is 0.
   The deflection needs the same settling after the jump back from the mark as after the jump to it.

``dac_strobe`` is 0 in the settle, tail and return settle cycles.
``STATUS.scan_active`` is 1 from the first settle cycle to the last return settle cycle.

The dwell held back plays from the output cycle after the scan's last cycle, with its full count, its own blank bit and a strobe.
A scan that is due again is inserted only at a later dwell boundary.
The detector front end must return one ``det_valid`` sample for each raster dwell, in the same order, within the dwell and ``REF_TAIL``.
The block stores samples that arrive from the start of the settle phase to the end of the tail, as below.
Samples in the return settle are ignored.

Capture and correlation
-----------------------

Sample k of a scan (0 to 1,599) is pixel (row k / 40, column c) of the window W, with c = k mod 40 on even rows and 39 - k mod 40 on odd rows.
So W is the image in raster order whatever the scan direction.
Samples after the 1,600th are counted and not stored.
``SAMPLE_COUNT`` gives the number of samples of the last scan, saturated at 2,047.
It changes when the capture answers, so a scan whose capture is reset before it answers leaves it unchanged.
A count other than 1,600 gives no correlation, sets ``STATUS.sample_bad`` and counts as a failed fit.
A lost or extra sample therefore never moves the image.

With 1,600 samples the correlator computes, for lags dy and dx from 0 to 8::

    S[dy][dx] = sum over i, j in 0..31 of T[i][j] * W[i + dy][j + dx]

with the template T of 32 x 32 bytes.
Every sum is exact (at most 26 bits) and unsigned.
``SURFACE_CYCLES`` gives the clk_dac cycles from the correlation's start to its last fold.

Fit
---

The fit takes the largest S; among equal values the first in the order dy, then dx, wins.
Let the peak be at (dyp, dxp) with value C.

* If C is below ``FIT_THRESHOLD``, the fit fails (``low_peak``) and nothing is updated.
* If dyp or dxp is 0 or 8, the fit fails (``border``) with the error e = 256 * (lag - 4) per axis, and the predictor position is moved by the whole lag alone, with the rate unchanged.
* Otherwise, per axis with the neighbours L and R of the peak on that axis (for x: S[dyp][dxp-1] and S[dyp][dxp+1]),
  the subpixel shift is u = trunc(128 * (R - L) / K) with the curvature K = 2C - L - R, in 1/256 pixel, with the division truncated toward zero.
  K is never below 1, because L comes before the peak in the search order and so is smaller than C, and R is at most C.
  A flat surface therefore fits as a border peak at lag (0, 0), so a blank detector image moves the predictor unless ``FIT_THRESHOLD`` stops it.
  The error is e = 256 * (lag - 4) + u, in 1/256 pixel, and the fit succeeds.

The error e of each axis is in window pixels (1/256 pixel).
One window pixel is ``REF_PITCH`` codes before the warp, and the reference raster goes through the warp matrix before the drift offset is added.
For fine and border fits alike the error is therefore turned into output codes in two steps::

    d   = REF_PITCH * e                          (pre-warp codes, 1/256 code)
    c_x = (a11 * d_x + a12 * d_y) >>> 14         (output codes, 1/256 code)
    c_y = (a21 * d_x + a22 * d_y) >>> 14

with the active warp matrix, exact products and an arithmetic shift, so it rounds toward minus infinity.
With the identity matrix c equals d.
The matrix and ``REF_PITCH`` are those active when the conversion starts, 75 clk_dac cycles before the fit's results change.
An ``APPLY`` that lands later is used from the next fit.

A successful fit updates the predictor per axis::

    position += (c << 24) >>> alpha_shift
    rate     += (c << 24) >>> beta_shift

and a border fit moves the position alone::

    position += c << 24

in the predictor's 16.32 format, where ``<<`` and ``>>>`` act on 48-bit signed values.
``FIT_RESULT.fail_run`` counts failed fits in a row, saturating at 15, and a successful fit clears it.
Only one failure flag is set, in the order low_peak, border, sample_bad.
After a low_peak or border fit ``FIT_PEAK`` and ``FIT_LAG`` hold that fit's peak and ``FIT_SUB`` is 0.
After a sample_bad scan ``FIT_PEAK``, ``FIT_LAG`` and ``FIT_SUB`` are 0.

The correction time is counted from the last reference sample to the first DAC output cycle that uses the updated position.
With 16 lanes it is under 80 us, and the requirement is at most 110 us.

The correction latency is fixed apart from the crossings of the capture's hand-off.
While the site plays on without an underrun or a pause, the first output cycle that uses the updated position comes ``SURFACE_CYCLES`` + 208 to ``SURFACE_CYCLES`` + 210 clk_dac cycles after the scan's last tail cycle (its last raster cycle when ``REF_TAIL`` is 0) for a successful fit, and ``SURFACE_CYCLES`` + 178 to ``SURFACE_CYCLES`` + 180 cycles after it for a border fit.
The range of three cycles comes from the scan's end crossing into clk_adc and the capture's answer crossing back.

Drift predictor
---------------

Each axis has a position and a rate, both 48-bit signed numbers with 32 fractional bits (16.32), in DAC codes and codes per cycle.
A free-running 8-bit phase counts clk_dac cycles from reset.
The position advances by the rate in every cycle while a site plays, and in every cycle until the phase next returns to 0 after a site ends.
In all other cycles it advances by 256 times the rate in the cycle where the phase is 255.
Over every 256-cycle period the drift is therefore exactly 256 times the rate.
The drift offset used by the warp is the position rounded to the nearest code: (position + 2^31) >>> 32, with the sum taken without wrap, so that the offset ranges from -32,768 to +32,768.

A fit update is applied whether a site plays or not and whatever the phase.
The position and rate hold the update from the fourth clk_dac cycle after the fit's results change, the fifth if that cycle is a 256-step advance at phase 255, and the drift offset follows one cycle later.
When the update lands in a cycle in which the position advances by the rate, the position takes both in that cycle.

Writing ``APPLY.load_predictor`` sets both positions and rates to the values in ``PRED_*``.

Register port
-------------

The register port is a four-phase handshake on clk_reg.

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req``, and holds all four until ``reg_ack`` is 1.
2. The block performs the access once and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host lowers ``reg_req``. The block then lowers ``reg_ack``.
4. The host may raise ``reg_req`` again once ``reg_ack`` is 0.

An access to a host register takes a few clk_reg cycles.
An access to a player register crosses to clk_dac and back and takes a few more.
Nothing bounds the time to ``reg_ack`` but the clocks, so the host waits for it.
A request that is high while the register domain is in reset is served after the reset, once.
Reads of unused addresses return 0, and writes to them or to read-only registers do nothing.

Registers
---------

Addresses are word addresses on ``reg_addr``.
Host registers sit in the clk_reg domain.
Player registers sit in the clk_dac domain and are reached through a handshake.
The configuration registers are shadows: a write changes nothing in the player until ``APPLY.config`` copies all of them at once.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - ro
     - 
     - [31:16] 0x4450, [15:8] version 1, [7:0] number of lanes
   * - 0x01
     - ``CTRL``
     - rw
     - 0
     - [0] RUN, [1] REF_EN, [2] TEMPLATE_HOST (the host asks for the template), [3] IRQ_EN
   * - 0x02
     - ``APPLY``
     - wo
     - 
     - [0] config: copy the configuration shadows to the player; [1] load_predictor: copy ``PRED_*``. Both in one access if both are 1
   * - 0x03
     - ``STATUS``
     - ro
     - 0
     - [0] site_active, [1] scan_active, [2] corr_busy (correlation or fit), [3] template_host (granted), [4] paused;
       sticky: [8] underrun, [9] sample_bad, [10] fit_failed, [11] template_refused, [12] site_aborted
   * - 0x04
     - ``CLEAR``
     - wo
     - 
     - write 1 to clear: [8] underrun, [9] sample_bad, [10] fit_failed, [11] template_refused, [12] site_aborted; [0] resume
   * - 0x08
     - ``TMPL_ADDR``
     - rw
     - 0
     - [9:0] template address, row * 32 + column
   * - 0x09
     - ``TMPL_DATA``
     - rw
     - 
     - [7:0] template byte at ``TMPL_ADDR``; every access then adds 1 to ``TMPL_ADDR`` (wrapping at 1,024)
   * - 0x10
     - ``WARP_A11``
     - rw
     - 0x04000
     - [17:0] signed Q2.14
   * - 0x11
     - ``WARP_A12``
     - rw
     - 0
     - [17:0]
   * - 0x12
     - ``WARP_A21``
     - rw
     - 0
     - [17:0]
   * - 0x13
     - ``WARP_A22``
     - rw
     - 0x04000
     - [17:0]
   * - 0x14
     - ``REF_X``
     - rw
     - 0x8000
     - [15:0] mark position
   * - 0x15
     - ``REF_Y``
     - rw
     - 0x8000
     - [15:0]
   * - 0x16
     - ``REF_PITCH``
     - rw
     - 1
     - [7:0] codes per pixel of the reference raster
   * - 0x17
     - ``REF_DWELL``
     - rw
     - 2
     - [15:0] cycles per raster dwell, at least 2
   * - 0x18
     - ``REF_SETTLE``
     - rw
     - 16
     - [15:0] cycles
   * - 0x19
     - ``REF_TAIL``
     - rw
     - 16
     - [15:0] cycles
   * - 0x1A
     - ``REF_INTERVAL``
     - rw
     - 0xFFFFFFFF
     - [31:0] cycles of play between scans
   * - 0x1B
     - ``FIT_THRESHOLD``
     - rw
     - 0
     - [31:0] least peak value for a fit
   * - 0x1C
     - ``FIT_CTRL``
     - rw
     - 0
     - [3:0] fail_limit (0: never pause), [13:8] alpha_shift, [21:16] beta_shift
   * - 0x20, 0x21
     - ``PRED_X_LO``, ``PRED_X_HI``
     - rw
     - 0
     - position x: [31:0] bits 31:0, [15:0] bits 47:32
   * - 0x22, 0x23
     - ``PRED_Y_LO``, ``PRED_Y_HI``
     - rw
     - 0
     - position y, as above
   * - 0x24, 0x25
     - ``RATE_X_LO``, ``RATE_X_HI``
     - rw
     - 0
     - rate x, as above
   * - 0x26, 0x27
     - ``RATE_Y_LO``, ``RATE_Y_HI``
     - rw
     - 0
     - rate y, as above
   * - 0x30
     - ``LIVE_X_LO``
     - ro
     - 0
     - reading it takes a snapshot of both live positions and rates; returns position x bits 31:0
   * - 0x31 .. 0x37
     - ``LIVE_X_HI`` .. ``LIVE_RATE_Y_HI``
     - ro
     - 0
     - the snapshot, in the order of 0x21 to 0x27
   * - 0x40
     - ``UNDERRUNS``
     - ro
     - 0
     - [15:0] underruns, saturating
   * - 0x41
     - ``SAMPLE_COUNT``
     - ro
     - 0
     - [10:0] samples of the last scan
   * - 0x42
     - ``FIT_PEAK``
     - ro
     - 0
     - [31:0] C of the last correlation
   * - 0x43
     - ``FIT_LAG``
     - ro
     - 0
     - [3:0] dxp, [11:8] dyp
   * - 0x44
     - ``FIT_SUB``
     - ro
     - 0
     - [15:0] u for x, [31:16] u for y, signed
   * - 0x45
     - ``FIT_RESULT``
     - ro
     - 0
     - [0] ok, [1] border, [2] low_peak, [3] reserved (0), [4] sample_bad, [11:8] fail_run
   * - 0x46
     - ``SURFACE_CYCLES``
     - ro
     - 0
     - [15:0] cycles of the last correlation
   * - 0x47
     - ``COUNTS``
     - ro
     - 0
     - [7:0] sites ended (sites ended by ``rst_pat_n`` included), [15:8] scans ended (each scan whose last cycle reaches the DAC outputs, also when its capture was reset), [23:16] correlations ended, [31:24] fits ended; each wraps

Player registers are 0x03, 0x04 and 0x30 to 0x47, and ``APPLY``, which completes only after the player has copied the values.
The results in 0x41 to 0x45 change when a fit ends (0x41 when the capture answers) and hold until the next.

Template ownership
------------------

The template macro has two owners in turn.
The correlator owns it from the first cycle of a reference scan (its settle phase) until its last template read, or until the scan ends without a correlation (bad sample count, capture reset).
The host asks for it by setting ``CTRL.TEMPLATE_HOST``, and owns it once ``STATUS.template_host`` reads 1.
A request made while the correlator owns the template is granted only afterwards, and the correlation uses the template as it was when the scan started.
While ``CTRL.TEMPLATE_HOST`` is 1 no scan starts.
A ``TMPL_DATA`` access made after ``CTRL.TEMPLATE_HOST`` is set waits until the player has answered the request.
It is acknowledged but refused when ``CTRL.TEMPLATE_HOST`` is 0 or the player has answered that the correlator still holds the template: a write changes nothing, a read returns 0, ``TMPL_ADDR`` still advances, and ``STATUS.template_refused`` is set.
A reset of clk_dac alone does not take the template from the host; the grant is given again once the player leaves reset.
The host gives the template back by clearing ``CTRL.TEMPLATE_HOST``.

Resets
------

Each reset port clears its own domain at once and is released through a two-stage synchronizer in that domain.
The logic on both sides of each crossing is also reset by the other domain's reset, but only through that side's clock.
There the foreign reset port is synchronized, and it asserts and releases two to four edges of that clock after the port changes.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - reset alone
     - effect
     - minimum length
   * - ``rst_dac_n``
     - The site stops at once and the DAC outputs take their reset values.
       Player registers, active configuration, predictor, correlator and fit return to reset values.
       The refill, the capture and the player side of the register port follow on their own clocks within four of their cycles, so the pattern link restarts with bank 0 and the host must write ``APPLY`` again.
       ``pat_tready`` can therefore stay 1 for up to four clk_pat cycles after ``rst_dac_n`` falls, and words transferred then are discarded.
       Host registers keep their values.
     - 200 ns (four clk_reg cycles)
   * - ``rst_pat_n``
     - The refill and both banks' hand-over state are reset, ``pat_tready`` is 0, and dwells already in the banks are discarded.
       A site that plays finishes the dwell under way, or the scan under way through its tail and return settle, and then ends: ``dac_blank`` 1, ``dac_strobe`` 0, ``dac_x`` and ``dac_y`` hold.
       During an underrun or a pause the site ends at once.
       The site counts in ``COUNTS`` (sites ended) and sets ``STATUS.site_aborted``, and a due scan is dropped with it.
       The next site starts from bank 0, address 0, with words sent after the reset ends, at drift phase 0 while ``RUN`` is 1.
       While no site plays the reset ends nothing and sets no flag.
     - 64 ns (four clk_pat cycles)
   * - ``rst_adc_n``
     - The capture is reset and ``det_valid`` is ignored.
       A scan under way gives no correlation and no fit result when the reset comes before the capture's answer, also after the end of the tail.
       A reset after the answer leaves the scan its own correlation and fit.
       The player never waits for the capture, and the next scan is not deferred by it.
     - 80 ns (four clk_adc cycles)
   * - ``rst_reg_n``
     - Host registers, ``CTRL`` included, return to reset values, the host loses the template, and an access under way is dropped without ``reg_ack``.
       The configuration shadows and ``PRED_*`` are cleared at the third clk_reg edge after ``rst_reg_n`` falls, so an ``APPLY`` under way either lands whole or not at all.
       A site that plays goes on to its end, and the active configuration is kept.
     - 200 ns (four clk_reg cycles)

Each minimum is four cycles of the slowest clock among the reset's own domain and the domains it shares a crossing with, with all those clocks running.
The receiving side samples the foreign reset at least once in that time and applies it within four of its cycles, before the reset's own domain is released, so both sides of every crossing are in reset together.
A reset port reaches the far side of each crossing no later than any toggle that the same reset clears on its own side, an order that timing constraints hold and sign-off checks at every corner.
Such a toggle therefore takes four edges of the receiving clock to act there, one more than the synchronized reset, so it never looks like a handshake event.
No port accepts a transfer while the logic behind it is in reset.
An access in the first cycle after a reset ends is served normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - template write and a correlation
     - never both: the ownership hand-over orders them, and a refused write sets ``template_refused``
   * - a due scan and a host template request in one clk_dac cycle
     - the scan wins if it starts in that cycle, and the request is granted after the correlator's last template read, or after the scan ends without a correlation (bad sample count, capture reset); otherwise the request wins and the scan waits
   * - a due scan and a busy correlator, fit or host-owned template
     - the scan waits
   * - a fit update and no site playing, at any drift phase
     - the update is applied as while a site plays (see Drift predictor)
   * - ``APPLY`` of a new matrix or ``REF_PITCH`` while a fit runs
     - the fit's error is converted with the matrix and ``REF_PITCH`` active 75 cycles before its results change
   * - ``APPLY`` while a site plays
     - taken in one cycle; later output cycles use the new values
   * - ``APPLY.load_predictor`` and a fit update
     - the loaded values win over an update whose results changed up to three cycles before the load, and a later update adds to the loaded values
   * - ``CLEAR`` and a new event of the same bit in the same cycle
     - the bit stays set
   * - a dwell end and a due scan
     - the scan goes first if the next dwell has ``ref_ok``
   * - a pause and a due scan at one dwell boundary
     - the pause wins, and the scan stays due
   * - a dwell end, a pause and an underrun
     - the pause wins; ``UNDERRUNS`` does not count
   * - ``rst_pat_n`` and a dwell end, an underrun or a pause
     - the site ends; no dwell loads, no underrun counts and no pause starts
   * - ``rst_pat_n`` and a scan under way or due
     - the scan under way runs through its tail and return settle before the site ends; a due scan is dropped
   * - ``rst_pat_n`` and a site start
     - the order is free, and a site that has started ends before its first dwell, counts in ``COUNTS`` and sets ``STATUS.site_aborted``
   * - reading ``LIVE_*`` and a fit update
     - the order is free; the snapshot shows the whole of one state
