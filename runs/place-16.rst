place-16: first placement at 16 lanes
=====================================

The first run of the whole RTL through detailed placement, on the working tree of commit d579413, decided that the flow, floorplan and constraints work and that the floorplan does not route.

Synthesis (flat, ``ABC_AREA = 1``, no adder map, ``-noabc``) gave 52,786 cells, 7,457 flops and 403,647 um2 of standard cells.
The core came out at 1,936.1 x 1,547.7 um for 45.4% starting utilization; the placed utilization was 58.5%.

Failures met on the way, and their fixes:

* Detailed placement failed to legalize 118 and then 12 cells (``3_5_place_dp-failed.odb``).
  Routability-driven global placement read the macro rows as overflow and inflated cells by a fifth until it diverged, so ``GPL_ROUTABILITY_DRIVEN`` is 0.
* ``improve_placement`` reported rows off the site grid beside the macros, because a 10 um halo is not a multiple of the site.
  The tap script rounds the halo up to 10.12 x 10.88 um.
* ``scan_replace`` turned the SDC's exceptions on synchronizer flops into an unreadable file (STA-0562).
  The scan hook hands the next stage the synthesis SDC, whose flop names survive the swap.
* ``scan_replace`` chose two-output scan flops, which ``swapMaster`` then refused; 6,054 flops are rebuilt as their single-output twins, which saved about 17,600 um2.
* Port registers landed up to 1,399 um from their pins; the placement hook now pulls them next to their pins, and 0 of 186 are now over 100 um.

Placed timing, slow corner (``make timing``)::

    Timing: slow  max  clk_dac   WNS   0.499 ns  TNS     0.000 ns
    clk_dac worst: u_bank1_hi.u_macro/dout1[8] -> u_sequencer.dwell_count[8]

The worst path is the count load from bank read data: 3.3 ns of access after the falling edge (3.0 ns with the 10% macro derate), about 1.4 ns of mux logic and 0.73 ns of setup.

A global route of the placed database on met1 to met4 left an overflow of 36,238 (met1 12,070, met2 21,367, met3 1,537, met4 1,264; usage 73%, 77%, 49% and 22%).
The SRAM macros block met1 to met3, so every net across a macro row has met4 only, and most of the overflow lies on the zero-capacity tiles over the macros at the mouths of the channels.
The band, the south-east correlator region and the west edge beside the ``pat_*`` pins stand at 60% to 83% local density, above the 55% the floorplan aims at.
The floorplan therefore has to change before routing: wider channels or another macro arrangement, soft blockages at the channel mouths, and global-route layer adjustments that move demand to met3 and met4.

The idle over sustained power estimate on this database (``scripts/power_ratio.tcl``) gave 29.4% at tt and 31.1% at ss against 15%.
496 ungated clk_dac registers and the refill's clock gate, which ``pat_tready`` held open through idle, gave most of the idle power, which led to the gating of the next run.
