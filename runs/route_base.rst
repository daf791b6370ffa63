First complete layout of the base outline
==========================================

route-3: to the GDS and a whole sign-off run
--------------------------------------------

Flow as committed after route-2, with the rows cut around each macro out to
whole gcells, timing repair after global route and 8 threads
(``make route NUM_THREADS=8``, then ``make final``).

Global route ended with no overflow (12 in route-2)::

    met1   1202363   145463   12.10 %   0 / 0 / 0
    met2    840617    98622   11.73 %   0 / 0 / 0
    met3    825201    69888    8.47 %   0 / 0 / 0
    met4    517160    23786    4.60 %   0 / 0 / 0

Setup at ss on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - after the tree (placement parasitics)
     - -0.202
     - -0.289
     - ``u_lattice.stage3_pair_sum_q[32]``
   * - global route, before repair
     - -1.057
     - -136.9
     - ``u_tap_correct.low_q[1][16]``
   * - after repair_design and repair_timing
     - -0.375
     - -62.4 (start-point TNS)
     - ``u_cordic.x_q[16]``
   * - after antenna diodes
     - -0.429
     - -4.23
     - ``u_cordic.x_q[16]``

The worst path runs from ``u_cordic.step_q[0]`` through the barrel shifter
(mux4, mux2, 1.8 ns) and a 21-bit add/subtract (about 7 ns of a311o, or3 and
or4 cells) into ``x_q[16]``: 10.7 ns of logic, 0.86 ns clock-to-output and
0.70 ns setup of the scan flop. ABC had mapped it against the whole
12.25 ns period. Antenna repair at global route found 1,026 violations and
left 7 nets.

Detailed route took 2,287 s in three passes, the second and third after
antenna repair::

    pass 1   34817 19197 17938 3281 329 108 63 48 48 0
    pass 2    9721  3157  2703  374  57   8  1  1 0
    pass 3    1152   253   201   14   0

It ended with 0 markers and 1 net over the antenna ratio. The first pass's
markers were 13,816 met1 shorts and 3,429 met1 spacing errors, which the
router cleared by itself. Fill, the final database and the GDS took 70 s
(344,746 routing vias in both the DEF and the GDS).

The own checks on the final database and netlist:

- scan shift: PASS, 8 chains of 963, 963, 963, 962, 963, 963, 350, 350 flops;
- four-state check: PASS;
- outline: 42.38 % (limit 42 +- 2), aspect 2.4988 (limit 2.5 +- 0.05), PASS;
- clock report on sign-off's extracted parasitics: pix_clk insertion
  3.917 ns at ss (limit 3.8 ns, FAIL), skew 0.615 ns; 2.212 and 0.365 ns
  at tt.

The whole sign-off run (``signoff run signoff/dpu.toml -j 8``) ended FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - crossings
     - 700 unlisted in capture: hresetn to the hclk flops
     - hresetn is a plain tester input in the test modes, with no entry for them
   * - antenna
     - net1171 (scan enable to ``u_tap_correct.gain_q[0][32]/SCE``), ratio 424.93 of 400
     - two antenna rounds were not enough
   * - parasitics, power, ir
     - 32 nets without parasitics; power and IR drop could not run
     - the 32 ``depth_data`` port nets cross the strip, and their internal SPEF nodes under a bus-bit name (``depth_data[5]:10``) are not found by the timer (STA-1652)
   * - electrical
     - 493 pins over 1.5 ns slew at ss (SRAM address and data inputs, worst 2.296 ns); 30 outputs over capacitance at ss; 7 SRAM outputs over 27.56 fF at tt
     - repair ran on estimated parasitics only
   * - slack
     - setup func ss -0.211 ns (13 endpoints, ``u_vote.u_score.distance_q[251]``); removal in shift and capture -0.633 ns at ss (``pix_rst_n`` to ``u_pix_reset.sync_q``)
     - the flow SDC took the hold check off ``pix_rst_n``, so the flow never saw the test-mode removal check
   * - clocks
     - clock-pin slew 151.16 ps at tt (limit 150), 5 pins
     - leaf trees of 25 registers in ``u_vote.u_score``
   * - drc
     - see below
     -

Everything else passed: lock, design, size, structure, equiv, coverage,
placement, grid, corners, routing, bench, macros, exceptions, constrained,
sdc, gatesim (20 of 20), rtl, mutants and lvs (989 s).

Fixes taken into route-4
------------------------

- ABC maps against 9.5 ns (``ABC_DELAY_PS``). A trial (exp_abc, same flow)
  gave -0.040 ns after the tree and -0.233 ns (TNS -0.98) at global route,
  against -0.202 and -0.429 ns; the cell count stayed at 34,886.
- The east ports' buffers stand in a 20 um column of rows at the east core
  edge, beside their pins, so that no port net crosses the strip.
- The flow SDC times the removal of ``pix_rst_n`` at the mean clock arrival,
  as the test modes do, so hold repair sees it.
- A scripted ECO stage (``flow/eco.tcl``) extracts the routed wires and runs
  repair_design, repair_timing for setup and hold, legalisation of the new
  and resized cells only, and an incremental route of the touched nets.
- Antenna repair runs up to three rounds, with the trunk's routing rules
  taken off while the incremental router runs: in exp_abc it stopped with
  GRT-0183 (heap underflow) during the second round.
- A crossing entry for hresetn in the test modes.

A trial of leaf trees of 16 registers in 50 um (exp_cts) changed neither the
worst clock-pin slew (262 ps at ss on placement parasitics) nor the
insertion delay, so the leaves stay at 25 registers in 60 um.
