Antenna repair on the global route: probes
==========================================

release-3 repaired its antenna faults after detailed routing: 1,230 diodes, with every other cell locked, forced a second detailed route that ended at 1,108 violations from 9 (``release-3.rst``).
The probes below repaired them on the global route instead, each a rerun of the global-route stage on final-8's clocked database (commit d079a7b, branch ``closure``; 4 or 3 threads), with the repair in ``flow/route_post.tcl`` after the flow's own design and timing repairs.
Figures are the global route's: antenna faults by ``check_antennas``, slack on global-route parasitics at the slow corner.

The faults before any repair, from ``grt_antennas_before.log`` of the probes: 454 nets and 543 pins, 568 layer checks over the limit (met3 390, met2 86, met1 53, met4 39), all on the side-area ratio of 400.
The median ratio over the limit is 840, and 63 of the 568 checks lie under 450, so most of them are far over, not marginal as on release-3's detailed route.
The gates most often hit are repair buffers (``buf_4`` 110 pins, ``buf_2`` 71), scan flops (88) and clock-gate enables (``sdlclkp_4`` 47): ends of long met3 nets.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - probe
     - repair after the flow's global-route repairs
     - antenna nets after
     - setup (ns)
     - hold (ns)
     - slew and capacitance pins over
   * - final-8
     - none (the flow as run)
     - 454
     - +0.01
     - not read
     - 22 slew (after the flow's repair)
   * - jumpers
     - ``repair_antennas -jumper_only -iterations 3``: 127 jumpers on 111 nets, then 2 more, then none
     - 353
     - +0.01
     - +0.15
     - not read
   * - slew margin
     - the flow's design repair with ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 (760 slew faults at the margin, 641 cells resized, 300 buffers), then the jumpers
     - 343
     - -0.10
     - +0.15
     - not read
   * - diodes
     - the jumpers, then ``repair_antennas -diode_only -iterations 1``: 1,040 diodes in 28 s, legalized with no failure
     - 83
     - -0.01
     - +0.12
     - 70 slew, 8 capacitance (several diodes on one net)

The jumpers cost nothing in timing but reach only a fifth of the faults, since most need met4 where the route has none to spare or have the fault on met4 itself.
The slew margin cost 0.11 ns of setup after the last incremental route, so it was not taken.
One round of diodes without a margin took the faults to 83 nets at no cost in setup worth the name, unlike the earlier tries on final-4's route, whose size stopped them: with a 30% margin 2,742 diodes left the reroute in its maze stage after 28 minutes, and with ``-allow_congestion`` two rounds took setup to -2.42 ns.
The flow now repairs the antenna faults so, in ``flow/route_post.tcl`` (commit 583b11c), first run in final-9.
The diodes load their nets, but no design repair follows them there: on global-route parasitics ``repair_design`` stopped with ``EST-0104`` (inconsistent parasitics state), and after a repair on placement parasitics (8 slew faults, 6 buffers) the detailed placement crashed in the global router's callback (signal 11 in ``GlobalRouter::addDirtyNet``).

A third try at repairing after the diodes (probe on final-10's clocked database, commit 57e3281 plus the probe's lines, 4 threads): the global route's incremental mode opened and closed with no change, a new estimate on global-route parasitics (setup -0.207 ns), then ``repair_timing -setup``, which found 1 endpoint and stopped with ``EST-0104`` like ``repair_design`` before it.
So nothing in the stage can repair what the diodes cost. On final-10 that was 0.24 ns: setup stood at +0.031 ns after the flow's timing repair and at -0.207 ns after the diodes, on the ``rst_dac_n`` path to ``u_bank1_lo.u_macro/csb1`` under its 12.5 ns maximum delay.
