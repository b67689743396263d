place-12: placement at 12 lanes with unit gating
================================================

This run, on commit 84c0c29, is the trial netlist's result: the whole RTL at 12 lanes, with every unit's control registers and port data behind clock gates, through detailed placement.

``LANES`` was set from the first synthesis: 52,786 cells at 16 lanes and 50,468 at 12, against the planned 37,000, so 12 comes nearest.
This run synthesized 50,330 cells (396,000 um2 of standard cells, 7,472 scan flops after replacement).
The core is 1,930.6 x 1,545.0 um, 45.2% starting utilization over the core less macros and halos, 58.2% placed (``scripts/check_floorplan.tcl``: PASS).

Placed timing (``make timing STAGE=3_place``)::

    Timing: slow  max  clk_adc   WNS   8.002 ns  TNS     0.000 ns      0 failing endpoints
    Timing: slow  max  clk_dac   WNS   0.639 ns  TNS     0.000 ns      0 failing endpoints
    Timing: slow  max  clk_pat   WNS   7.481 ns  TNS     0.000 ns      0 failing endpoints
    Timing: slow  max  clk_reg   WNS   8.845 ns  TNS     0.000 ns      0 failing endpoints
    Timing: fast  min  clk_adc   WNS   0.091 ns  TNS     0.000 ns      0 failing endpoints
    Timing: fast  min  clk_dac   WNS   0.154 ns  TNS     0.000 ns      0 failing endpoints
    Timing: fast  min  clk_pat   WNS   0.090 ns  TNS     0.000 ns      0 failing endpoints
    Timing: fast  min  clk_reg   WNS   0.115 ns  TNS     0.000 ns      0 failing endpoints

Every clock meets its period at placement, with clk_dac 0.639 ns (5.1% of 12.5 ns) to spare on the count load from bank read data.
The read-data hold window of the macro reads (review finding R1), timed through the 1.0 ns rising-edge arc of the flow's macro views, has +0.89 ns with ideal clocks; it has to be measured again once the tree and the skew schedule exist.

Idle over sustained standard-cell power (``scripts/power_ratio.tcl``, activity of the bench's workload site and of an 8,192-cycle idle stretch)::

                                            sustained       idle
      standard cells, tt (mW)                  19.266      1.108
      standard cells, ss (mW)                  15.536      1.186
    POWER RATIO PASS: idle over sustained standard-cell power 5.8% typical, 7.6% slow, limit 15% (estimate)

Before the gating (place-16) the ratio was 29.4% at tt.
The figure is an estimate: the clock tree is not built, wires come from placement, and the SRAM views are typical only.

Bench at this commit: all ten runs pass, with ``FIGURE surface_cycles 6961``, ``FIGURE lanes 12`` and ``FIGURE correction_ns 88844`` from the workload (surface cycles times lanes 83,532 against the 95,999 goal, correction 88.8 us against 110 us).

Not run on this database: a global route (the probe of place-16 overflowed and the floorplan is unchanged), the clock tree, routing, DRC and LVS.
The placed density map (``place_density.png``) still shows 340 of 453 bins of 50 um above 55%, with the west edge beside the ``pat_*`` pins at 82%.
