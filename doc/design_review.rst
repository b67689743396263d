Design review
=============

The plan of Missouri-DPR was reviewed against the requirements before design work.
Concrete cases were worked through it step by step, and only faults shown with a failing case were kept.
The plan was then fixed, and the specification (Missouri-DPR) contains the fixes.
The table gives each finding, its fix and what covers it.
A test named below is a run of the testbench (``+test=NAME``), and a cover marked planned is not in place yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With bank ``clk1`` 1.0 ns early, read data goes unknown up to 0.2 ns before the mean flop arrival, while the count register may clock 0.3 ns after it (about -0.3 ns of hold). Static timing shows about +6 ns, because the macro Liberty has only the falling-edge arc.
     - serious
     - Early macro offsets limited to 0.5 ns (schedule starts at -0.4 ns), a 1 ns rising-edge hold on read data added to the run-time Liberty copies, and the flags that steer the next read taken from registered state.
     - Hold report of all ``dout0`` and ``dout1`` endpoints at ss and ff on the routed database (``scripts/clock_report.tcl`` on the routed database).
   * - R2
     - After an odd number of bank hand-overs, ``rst_pat_n`` alone clears the request at once. If it reaches clk_dac a cycle before the reset state, the sequencer plays a half-written bank. The same race under ``rst_reg_n`` copies reset-value coefficients into the warp, and a short ``rst_dac_n`` can apply a half-written shadow.
     - serious
     - Both ends of each handshake are reset by either domain's reset, the foreign one through a synchronizer in the receiving clock (R15). Minimum reset lengths taken from the slowest clock that must see the reset.
     - reset_alone, reset_min, reset_sweep, and the crossing check of the sign-off.
   * - R3
     - The host loads a template (1,024 writes at 20 MHz) while a site runs and a scan falls due. The correlator reads rows being rewritten, the surface mixes two templates, and both ports meet on one address.
     - serious
     - Template ownership handshake. Writes are taken only while the host owns the macro, refused otherwise with a status bit, and a correlation waits while the host owns it.
     - template
   * - R4
     - A site of count-1 dwells plays a bank in 6.4 us while the link refills one in 8.2 us. From dwell 1,025 on, the next dwell is missing when the previous one ends, and the beam stays on at the last position.
     - serious
     - The link limit (mean count of at least 1.3 cycles) is stated, and an underrun blanks, holds the position, counts the event and resumes with the next dwell.
     - underrun
   * - R5
     - With ``REF_DWELL`` of 1 the front end can return at most 1,000 samples, so capture never finishes. One lost or extra sample shifts all later ones, which splits the mark by 2 px in serpentine order.
     - serious
     - An end toggle after the last raster dwell and the tail, capture done with a sample count, no correlation unless the count is 1,600, and ``REF_DWELL`` of at least 2.
     - samples
   * - R6
     - A rate error of 1 px/s moves the offset 4 px in 4 s between sites. The next peak lands on the border of the lag range, the fit gives no update, and each later scan fails the same way.
     - serious
     - A border peak moves the position by the whole-pixel lag, and after ``fail_limit`` failed fits in a row the site pauses blanked with ``reg_irq``.
     - fits
   * - R7
     - A 50-cycle blank dwell that starts at phase 10 of a free-running 256-cycle step adds no drift, and one that starts at phase 220 adds 256 times the rate, so the drift runs 10% slow or 40% fast.
     - moderate
     - The predictor advances every cycle while a site plays, steps by 256 only between sites, and a site starts at phase 0.
     - Model self-test (drift predictor), and warp (drift between sites).
   * - R8
     - Read as written, ``(a11 x + a12 y) >> 14 + px`` shifts by 14 + px. With the identity matrix, x = 1000 and px = 2 it gives 250 instead of 1002.
     - moderate
     - The formula is ``((a11 * x + a12 * y) >>> 14) + round(px)`` with signed Q2.14 coefficients and saturation to 0 .. 65,535.
     - Model self-test (warp), and warp.
   * - R9
     - A 1,575 um core leaves about 200 um between the bank block and the south row. Holding the sequencer channel, the lower banks' write wiring, the correlator and the refill there gives 63 to 69% density at placement, while the east column sits near 29%.
     - moderate
     - Only the window row buffer and the refill stay in the band. Lanes, adder tree and fold go to the east column beside the template and surface macros, and regions are sized from the first synthesis below 55% local density. The first placement still overflowed at global routing, because logic between the macro rows had to reach across them, so the macros now stand on the edges around one central region.
     - Density maps and global routes of the placements (runs records place-12 and floorplan-ring).

A second review of the plan, again by reading, found six more cases.
They are numbered on from the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R10
     - The fit measures the shift in window pixels, while the predictor position is in DAC codes. With ``REF_PITCH`` 16 and a mark 64 codes off (lag +4), a border update by the lag alone moves the position by 4 codes, so the next scan peaks on the border again and the site continues about 60 codes off. A general warp matrix also changes the size and direction of a pixel at the DAC.
     - serious
     - The error is multiplied by ``REF_PITCH`` and then by the active warp matrix before the predictor, for fine and border updates alike. Units and sign are stated in Interface (Fit).
     - rules (fine fit at pitch 16 through a non-identity matrix, border fit), model self-test
   * - R11
     - A fit that ends after the site's last dwell presents its update while the predictor's clock is open only once in 256 cycles, so the update is lost and the next site starts with the old drift.
     - serious
     - The predictor's gate opens for a fit update whatever the phase, and the update is held until it is taken. Stated in Interface (Drift predictor).
     - rules (border fit ending after the last dwell, update between sites)
   * - R12
     - After a scan the beam jumps back from the mark, up to 20,000 codes, and the next site dwell starts unblanked at once. A short dwell is exposed while the deflection still moves.
     - serious
     - A return settle of ``REF_SETTLE`` blanked cycles at the held-back dwell's position before the site resumes.
     - rules (return settle of 7 and of 0), model self-test
   * - R13
     - The correlator owned the template only from the start of a surface, so the host could take it after the last reference sample. Loading 1,024 bytes at 20 MHz then delays the correction past 110 us, and a new template would be matched against the old image.
     - serious
     - The scan owns the template from its first cycle until the correlator's last template read, or until it ends without a correlation. A request meanwhile is granted afterwards, and the template accesses in between are refused.
     - rules (template asked for during the raster)
   * - R14
     - ``rst_pat_n`` alone restarts the banks while the sequencer plays bank 0, so refill overtakes the player and the rest of the site plays from new data, unblanked.
     - serious
     - ``rst_pat_n`` ends the playing site after the dwell or scan under way, blanked, with ``STATUS.site_aborted``. A capture reset fails the scan without a hang.
     - rules (``rst_pat_n`` during a raster, in an underrun and in a pause), reset_alone
   * - R15
     - A foreign reset cleared the far side of a handshake asynchronously, inside the setup and hold window of running flops that are not in reset, which can leave the state machine inconsistent. Zero-delay simulation and static timing do not show it.
     - serious
     - A foreign reset is synchronized into each receiving clock and clears the far side on its edge, so recovery and removal are timed. Handshake toggles pass three stages, one more than the foreign reset, so that the clear always comes first.
     - Static timing of the crossing resets (recovery and removal) at sign-off, the crossing check, reset_min and reset_sweep

An estimate that put idle power at 19% of a sustained workload was not shown as a fault, because the workload was not then defined.
The workload is now defined in the plan, and the idle ratio is estimated on the first placed netlist (planned).

Clock tree review
-----------------

The designed clock trees (plan, Clocking, Tree structure) were reviewed by reading the requirements and the Clocking section only, with the figures of probe tree-10.
Six cases were found.
The responses name the run or change that answers each, and an open one stays in the pending list of the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - response
     - covered by
   * - C1
     - The clk_dac budget of 0.80, 0.85, 0.35, 1.10 and 0.40 ns adds up to the 3.5 ns limit with no allowance for routed parasitics, and the tree step already gives 3.53 ns. A branch 0.15 to 0.25 ns early is padded with a first cell of about 0.3 ns and can end up to 0.15 ns after the branch it aims at.
     - serious
     - Open. The limit is missed by 0.03 ns at the tree step of tree-10 and by 0.014 ns at that of final-4. The balancer aims 0.05 ns early and rounds down, which still lets a first cell overshoot. Trimming the last part with a gate or root buffer size, instead of a whole ``clkbuf_2``, is not built. Three probes at the top of the tree (a hub buffer; a hub buffer with taps of six roots; taps of six roots under the pin buffer) gave 4.02, 4.08 and 3.72 ns (runs/clock-tree.rst): each stage there mostly drives wire. The nominal latest arrival is 3.35 ns; the limit is judged on the derated one.
     - ``scripts/clock_report.tcl`` at ss on the routed database of each run, which reports the latest register
   * - C2
     - The reported skew is the spread of mid arrivals, while insertion is the latest late (derated) arrival, so insertion minus mean overstates the spread above the mean. Without minimum and maximum beside it, the 0.42 ns cannot be checked against 0.6 ns from the table.
     - moderate
     - Both figures are defined in the report header: skew is taken over the unscheduled registers' mid arrivals, as the limit is a spread, and insertion over late arrivals, as the limit is a latest time. The report now prints the first and last mid arrival beside the mean and the skew (commit 2b9106a); at final-4's tree step clk_dac reads first 2.982, mean 3.189, last 3.347 ns, and its 3.514 ns insertion is that last arrival with the 5% late derate.
     - ``scripts/clock_report.tcl`` (header line of each run)
   * - C3
     - The hold window formula leaves 0.35 ns for the capture register's lateness, but a capture register may sit in a branch 0.37 ns after the mean. With a bank clock at its tolerance edge (-0.6 ns) the window is -0.02 ns before hold time. The section also names ff as the worst corner while its own windows are 0.44 ns at ss and 0.79 ns at ff.
     - moderate
     - The window is measured per read port at ss and ff on each database, with the real capture register (final-4 tree step: 0.32 ns or more at ss, 0.74 ns at ff). The plan text on the worst corner is corrected to ss. A bound on the capture registers' branches is not built.
     - ``scripts/clock_report.tcl`` at ss and ff, read-data hold windows
   * - C4
     - Cloned gates move wire from below the gates to above them, and padding cells stand in front of the gates, ungated, so idle power rises against one gate per unit. The ungated wire of clk_dac alone is 1.8 to 2.8 pF, 0.47 to 0.73 mW at 80 MHz.
     - moderate
     - The padding of a gated branch now stands behind the gate output, where it stops with the gate (``flow/clock_balance.tcl``, from final-4). With wires estimated from placement, idle over sustained power is 10.9% tt and 12.5% ss on final-4's global-route database against 11.6% and 13.2% with the builder's tree on final-3's, whose 50 ungated latency buffers took 0.78 mW in idle. The routed figure is taken on every routed database (``scripts/power_ratio.tcl``).
     - ``scripts/power_ratio.tcl`` on the routed database
   * - C5
     - The window, template and surface read offsets buy setup that passes at zero offset (+1.26 to +1.90 ns on the trial floorplan), and each one halves their hold window.
     - minor
     - Open. The offsets stay until a routed run gives the setup slack of those reads at zero offset.
     - setup slack of each read path at zero offset and with the schedule, on a routed database
   * - C6
     - The gating text gives each unit one root gate, while clk_dac has eleven gates in the RTL and 53 branch roots after cloning, and a group of fewer than 80 registers without a 60 um gap is never cut, whatever its spread.
     - minor
     - The plan now states the RTL gates per clock and that the flow clones them, and gives the smallest group that is cut.
     - plan, Clocking

Schedule review
---------------

The schedule's changes after the clock tree review (read offsets of -0.5 ns, repeaters on the hang wires, padded write ports, hangs from the clock pin's net, and the smaller branches of clk_adc, clk_pat and clk_reg) were reviewed in the same way, by reading the requirements and the plan's Clocking section only.
Seven cases were found.
The responses give the figures of pD, the first routed database of this flow (``runs/final-14.rst``), where it answers them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - response
     - covered by
   * - H1
     - The flow keeps a read hang up to 0.1 ns late and the tolerance allows 0.2 ns. A count bank at -0.4 ns gives back final-8's -0.043 ns on the count load, and one at -0.3 ns about -0.14 ns, on a path that may not be split.
     - serious
     - Open. On pD, ``u_bank0_lo``'s read port stood 0.142 ns late (-0.358 ns at ss) and its read data to ``u_sequencer.dwell_x[0]`` set the worst setup slack of the block, +0.027 ns. A tighter late bound for the read hangs is not built.
     - Sign-off setup at ss, and the built offsets of ``scripts/clock_report.tcl``
   * - H2
     - At -0.5 ns the window left is 0.25 ns, with no bound on how late a capture register may clock. A register 0.37 ns after the mean with its bank at -0.7 ns leaves -0.12 ns.
     - serious
     - Measured on pD: every window passes at ss and ff. The thinnest is ``u_template``'s ``dout1`` at ss, 0.030 ns, captured by ``u_correlator.template_data[5]`` 1.17 ns after the macro clock; the windows follow at 0.166 and 0.175 ns. No bound on the capture registers' lateness is built.
     - ``scripts/clock_report.tcl`` at ss and ff on every routed database
   * - H3
     - A read port up to 0.2 ns early gets no pad cell, which is the whole tolerance, and routing moved final-8's and final-9's read ports 0.21 to 0.27 ns early.
     - serious
     - On pD every read port stood within 0.17 ns of its offset at ss after routing (the earliest ``u_bank0_hi``, -0.669 ns). The threshold is unchanged, and its cost to the hold window is that of H2.
     - ``scripts/clock_report.tcl`` at ss
   * - H4
     - The requirements name the fast corner as the worst for the hold paths of the early read clocks. The ff window counts on the model's 1 ns, which is a behavioural constant. If read data came as much faster at ff as the tree does, the ff window of a -0.5 ns port would be about 0.21 ns, not 0.79 ns.
     - moderate
     - Open. The SRAM views carry only a typical Liberty, and the run-time copies give the 1 ns arc at every corner. pD's ff windows are 0.618 ns or more on that arc. No characterized minimum read delay at ff is available, and no SPICE run of the macro's read path has been made.
     - The ff windows of ``scripts/clock_report.tcl``, with a characterized read delay in place of the 1 ns arc
   * - H5
     - clk_dac's insertion stood at 3.53 ns at the tree step of tree-10, and no listed change takes delay out of it.
     - serious
     - Confirmed: 3.654 ns at ss on pD (final-9 3.519 ns). Open, in ``signoff/pending`` (``clock_tree``).
     - ``scripts/clock_report.tcl`` at ss
   * - H6
     - The window, template and surface reads have +1.26 to +2.39 ns of setup at zero offset, so their early clocks only shrink the hold window, from 0.75 to 0.25 ns.
     - moderate
     - Open, as C5. On pD these reads have the thinnest hold windows (H2), which supports moving their offsets back toward zero. Their setup slack at zero offset on a routed database has not been measured.
     - Setup of those reads at zero offset and the windows, on a routed database
   * - H7
     - A write port padded at 0.15 ns early can land 0.10 to 0.15 ns late, and a hang more than 0.1 ns late is moved to an earlier net, so the two rules might alternate.
     - minor
     - Not a fault. ``flow/cts_post.tcl`` moves a late hang in the first padding pass only, so the rules cannot alternate, and a padded write port ends at most about 0.1 ns late, within the tolerance. On pD every write port stood within 0.17 ns of its offset but the clk_adc ports of the two windows, 0.30 and 0.35 ns early, which is open in ``signoff/pending`` (``clock_tree``).
     - ``scripts/clock_report.tcl`` at ss
