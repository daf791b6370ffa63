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

ECO trials on the routed database (exp_eco)
-------------------------------------------

``flow/eco.tcl`` was run on a copy of route-3's ``5_route.odb`` with 6
threads. What each attempt showed:

- With extraction in the same session, the detailed router rejected the
  extracted wires (``DRT-1010 Unsupported non-orthogonal wire``), so the
  extraction now runs in a session of its own (``flow/extract.tcl``) and the
  ECO reads its SPEF.
- The platform's nominal rules read setup -0.055 ns where sign-off read
  -0.211 ns, and 59 slew misses where sign-off read 493, so the repair keeps
  a 0.2 ns setup margin and 30 % slew and 20 % capacitance margins. It then
  found 381 slew and 41 capacitance misses, inserted 97 buffers, resized 269
  cells, closed setup (+0.237 ns with the margin) and inserted 102 hold
  buffers, which also repaired the reset removal in the test modes.
- The incremental global route of the touched nets passed. The detailed
  route then stopped in its first iteration with ``DRT-1231 Pin
  u_lattice.stage3_depth_q[6]/RESET_B does not have access point``, a kept
  cell. Rerouting the nets of the new cells' row neighbours as well (2,113
  nets) moved the stop to ``u_psum_ctrl.stored_q[40]/RESET_B``. The Tcl error
  carries only the message number, so a retry that reroutes the named pin's
  nets cannot be written from the error alone.

The ECO is therefore not in the chain to the GDS yet (``make eco`` runs it).

route-4: the fixes, to the GDS and a whole sign-off run
--------------------------------------------------------

The flow of commit c2cb568 (ABC at 9.5 ns, east port column, removal timing
of ``pix_rst_n``, three antenna rounds) from synthesis, with 8 threads
(``make final NUM_THREADS=8``; the ECO stage was not in the chain). Stage
times: global placement 622 s, place 47 s, trunk 13 s, tree 132 s, global
route 382 s, detailed route 2,385 s, final 48 s, GDS 13 s.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ns)
     - TNS (ns)
   * - after the tree (placement parasitics)
     - -0.074
     - -0.213
   * - global route, before repair
     - -0.811
     - -120.3
   * - global route, after repair and antenna diodes
     - -0.224
     - -0.955

Global route again ended with no overflow (9.90 % of the resources in use).
Detailed route, in four passes with three antenna rounds::

    pass 1   33536 19169 17613 3279 381 77 26 11 11 0
    pass 2   10223  3164  2687  432  60 23 14  4  4 0
    pass 3    2432   458   379   69   0
    pass 4     833   100   107    0

It ended with 0 markers and 1 net over the antenna ratio.

The sign-off run (``signoff run signoff/dpu.toml -j 8 --record``):

.. list-table::
   :header-rows: 1

   * - Check
     - route-3
     - route-4
   * - crossings
     - 700 unlisted (hresetn in capture)
     - pass
   * - parasitics, power, IR drop
     - could not run (depth_data port nets)
     - pass; IR drop 7.58 mV on VDD, 7.29 mV on VSS, fed at the strap ends
   * - slack
     - setup -0.211 ns; removal -0.633 ns in shift and capture
     - setup -0.256 ns at ss in func (5 endpoints, TNS -0.654 ns); removal met
   * - electrical
     - 493 slew misses at ss
     - 178 slew and 25 capacitance misses at ss; 7 SRAM outputs over 27.56 fF at tt
   * - clocks
     - 151 ps clock-pin slew at tt, 5 pins
     - 328 ps at tt, 59 pins
   * - antenna
     - 1 net
     - 1 net (``net1402``, ratio 17,896 of 17,753)

Every other check passed in both runs, DRC in 1,377 s and LVS in 733 s in
route-4, and power came to 81.4 mW. The record of this run's figures is
``runs/signoff.csv``. The worst setup path is an AHB read,
where the port wire after the input buffer (144 fF) and a clkbuf_1 with a
0.97 ns slew start a chain of weak cells::

    Startpoint: HADDR[5] (input port clocked by hclk)
    Endpoint: HRDATA[3] (rising edge-triggered flip-flop clocked by hclk)
    Path Group: hclk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock hclk (rise edge)
                                  0.0000    0.0000   clock source latency
         4  214.3550    0.5636    0.4537    0.4537 ^ hclk (in)
         2   43.3168    0.1040    0.4885    0.9422 ^ clkbuf_0_hclk/X (sky130_fd_sc_hd__clkbuf_16)
         1   21.2181    0.0689    0.2522    1.1944 ^ clkbuf_1_1__f_hclk/X (sky130_fd_sc_hd__clkbuf_16)
         1   10.2465    0.0922    0.3277    1.5221 ^ u_ahb_regs.u_shadow_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclk
         4  125.0692    0.2113    0.3696    1.8917 ^ clkbuf_0_u_ahb_regs.shadow_clk/X (sky130_fd_sc_hd__clkbuf_16)
         9   99.5087    0.1753    0.4008    2.2925 ^ clkbuf_2_0__f_u_ahb_regs.shadow_clk/X (sky130_fd_sc_hd__clkbu
         1    8.7344    0.0917    0.2693    2.5618 ^ clock_balance_405/X (sky130_fd_sc_hd__clkbuf_2)
        18   77.2384    0.1443    0.3154    2.8772 ^ clkbuf_leaf_0_u_ahb_regs.shadow_clk/X (sky130_fd_sc_hd__clkbu
                        0.1444    0.0037    2.8808 ^ shadow_range[9]/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                  9.0000   11.8808 ^ input external delay
         1    3.6259    0.0513    0.0301   11.9109 ^ HADDR[5] (in)
         3  144.1947    0.6262    0.5481   12.4590 ^ input12020/X (sky130_fd_sc_hd__buf_4)
        10   52.4558    0.9702    1.1589   13.6179 ^ _51218_/X (sky130_fd_sc_hd__clkbuf_1)
         4   11.6111    0.2484    0.4665   14.0844 v _52287_/Y (sky130_fd_sc_hd__nor2b_1)
         4   33.8000    0.5804    0.5538   14.6382 ^ _52310_/Y (sky130_fd_sc_hd__nand3_1)
         3   25.0805    0.2803    0.4714   15.1097 v _52819_/Y (sky130_fd_sc_hd__nor2_1)
         3   54.3076    0.2472    0.5333   15.6429 v place10484/X (sky130_fd_sc_hd__buf_2)
         1   45.1965    0.9762    0.9487   16.5916 ^ _52856_/Y (sky130_fd_sc_hd__a32oi_2)
         1   42.8281    1.3209    1.4568   18.0484 v _52859_/Y (sky130_fd_sc_hd__nand4_1)
         1   18.8608    1.0251    1.3496   19.3980 ^ _52860_/Y (sky130_fd_sc_hd__a2111oi_2)
         1    9.9434    0.5602    0.8896   20.2876 ^ _52861_/Y (sky130_fd_sc_hd__nor4bb_2)
         1    3.2667    0.1667    0.2500   20.5377 v _52862_/Y (sky130_fd_sc_hd__a21oi_4)
        28  169.9271    0.3732    0.5824   21.1200 v place9136/X (sky130_fd_sc_hd__buf_4)
         1    6.6362    0.0998    0.4792   21.5993 v _52863_/X (sky130_fd_sc_hd__a21o_1)
                        0.0998    0.0004   21.5996 v HRDATA[3]/D (sky130_fd_sc_hd__sdfrtp_1)
                                           21.5996   data arrival time

                                 20.0000   20.0000   clock hclk (rise edge)
                                  0.0000   20.0000   clock source latency
         4  214.3550    0.5636    0.3846   20.3846 ^ hclk (in)
         1   33.5673    0.0912    0.4273   20.8119 ^ delaybuf_0_/X (sky130_fd_sc_hd__clkbuf_16)
         1   35.5278    0.0882    0.2419   21.0538 ^ delaybuf_1_/X (sky130_fd_sc_hd__clkbuf_16)
         1   31.7926    0.0829    0.2360   21.2898 ^ delaybuf_2_/X (sky130_fd_sc_hd__clkbuf_16)
         1    9.2558    0.0538    0.2031   21.4929 ^ clkbuf_regs_0_/X (sky130_fd_sc_hd__clkbuf_16)
        11  162.5191    0.2643    0.3545   21.8474 ^ clkbuf_0_hclk_regs/X (sky130_fd_sc_hd__clkbuf_16)
         1    8.3929    0.0900    0.2820   22.1293 ^ clock_balance_388/X (sky130_fd_sc_hd__clkbuf_2)
         6   57.8829    0.1181    0.2600   22.3894 ^ clkbuf_3_0_0_hclk_regs/X (sky130_fd_sc_hd__clkbuf_16)
                        0.1211    0.0138   22.4031 ^ HRDATA[3]/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                 -0.4000   22.0031   clock uncertainty
                                  0.0000   22.0031   clock reconvergence pessimism
                                 -0.6595   21.3436   library setup time
                                           21.3436   data required time
    -------------------------------------------------------------------------------------
                                           21.3436   data required time
                                          -21.5996   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.2560   slack (VIOLATED)

The clock-pin slew comes from the gated tree of ``u_vote.u_score.stage_a_clk``,
where a level-2 clkbuf_16 drives 13 registers spread over the spine (328 ps
at tt). The clock report on sign-off's parasitics gives pix_clk an insertion
delay of 3.841 ns and a skew of 0.678 ns at ss (limit 3.8 and 0.7 ns), 2.174
and 0.399 ns at tt and 1.440 and 0.262 ns at ff; hclk 3.003 ns and 0.382 ns
at ss. Scan shift and the four-state check pass on the final netlist. The
outline report gives 42.32 % and an aspect of 2.4988.

Every remaining miss is listed in ``signoff/pending``. The next steps are an
ECO that routes, so that slew, capacitance and the AHB paths are repaired on
extracted parasitics, and clustering of the gated trees of ``u_vote.u_score``.

``make signoff`` from a clean checkout
--------------------------------------

A clone of commit 337c368, with an empty ``build/``, ran ``make signoff
NUM_THREADS=8`` in 105.6 minutes (synthesis 23 s, global placement 505 s,
detailed route 3,115 s beside other runs, the sign-off run about 45 minutes
with DRC in 1,852 s). Global route gave the same slack as route-4 (-0.224 ns,
TNS -0.955 ns), and the sign-off run ended::

    SIGNOFF OPEN dpu (not signed off): 26 passed; open: antenna, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults

``record`` passed (16 of 16 figures within 2 % of ``runs/signoff.csv``). Of
the own checks, power sources, scan shift, the four-state check and the
outline report passed, and the clock report gave route-4's figures (pix_clk
insertion 3.841 ns at ss). The script counted that listed miss as failed and
exited with status 2, because make reports a failed recipe as 2 whatever the
check's own status. ``scripts/signoff.sh`` now tells a check that could not
run from one that found a miss by its log; on this run's clock-report log it
gives "open", and on a log with "could not run" it gives "failed".

ECO with a full reroute (exp_eco)
---------------------------------

Since the incremental detailed route stops with DRT-1231, a copy of the ECO
destroys every signal wire after the repair and legalisation, and runs
pin access, a full global route and a detailed route. On route-3's routed
database (6 threads) the first detailed pass went from 33,771 markers to 0 in
12 iterations; antenna rounds were still running when this record was
written, and the result has not been timed by sign-off. An incremental
global route over all nets instead was stopped after 25 minutes without
ending.
