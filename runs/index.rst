Runs
====

Every run that decided something, newest last. Timing is at ss_100C_1v60 in
func with the flow's SDC (5 % OCV, 0.4 ns setup uncertainty, 10 % on the SRAMs)
and ideal clocks, from the placement report, until the tree is built; from
then on clocks are propagated. Standard-cell area counts taps, scan, tree,
repair and antenna cells, as the specification's utilization does. For
route-3 on, the figures come from the sign-off run on extracted parasitics
(worst over modes and corners).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Utilization
   * - place-1
     - K 4, delay-first ABC, 53,585 cells
     - detailed placement
     - -1.195
     - -1035.6
     - -0.142
     - n/a
     - n/a
     - not recorded
     - 42 %
   * - place-2
     - K 4, ABC default script, carry chains, 35,895 cells
     - detailed placement
     - -2.455
     - -1029.9
     - n/a
     - n/a
     - n/a
     - not recorded
     - 42 %
   * - place-3
     - K 4, ABC default script, prefix adders, 38,220 cells
     - detailed placement
     - -0.183
     - -2.14
     - 0.059
     - n/a
     - n/a
     - not recorded
     - 42 %
   * - place-4
     - K 3, ABC default script, prefix adders, 34,895 cells
     - detailed placement
     - -0.069
     - -0.244
     - 0.068
     - n/a
     - n/a
     - 454,589
     - 41.8 %
   * - cts-1
     - place-4 with trunk and leaf trees
     - clock tree, setup and hold repair
     - -1.022
     - -1.027
     - +0.183 (ss), +0.089 (ff)
     - n/a
     - n/a
     - not recorded
     - 41.8 %
   * - cts-2
     - as cts-1, hresetn budget 6 ns
     - clock tree, setup and hold repair
     - -0.081
     - -0.081
     - +0.186 (ss), +0.088 (ff)
     - n/a
     - n/a
     - not recorded
     - 42 %
   * - route-1
     - cts-1
     - detailed route, stopped
     - -1.146 (global route)
     - -188
     - +0.068
     - 82 (global route)
     - 21,924 markers, stopped
     - not recorded
     - 42 %
   * - route-2
     - density 0.45, tree and repair
     - global route, failed on overflow
     - +0.018 (after the tree)
     - 0
     - +0.176 (ss), +0.089 (ff)
     - 12 (global route)
     - not run
     - not recorded
     - 42 %

   * - route-3
     - K 3, ABC at the period, rows cut to whole gcells around the macros
     - GDS and a whole sign-off run
     - -0.211 (sign-off)
     - -1.059
     - -0.633 (removal, shift)
     - 0 (global route)
     - 0 router markers, DRC and LVS pass, 1 antenna net
     - 496,500 (cells 436,680, taps 59,800)
     - 42.38 %
   * - route-4
     - K 3, ABC at 9.5 ns, east port column, removal timed in the flow
     - GDS and a whole sign-off run
     - -0.256 (sign-off)
     - -0.654
     - met
     - 0 (global route)
     - 0 router markers, LVS pass, 1 antenna net
     - 492,400 (cells 432,200, taps 60,200)
     - 42.32 %
   * - route-5
     - route-4's, with pixel pins over their logic, SRAM pin buffers, the AHB slave at its pins, cloned clock gates, fitted wire RC and the ECO in the chain
     - GDS and a whole sign-off run
     - -0.455 (sign-off, through an open trunk net)
     - -2.8 (17 endpoints)
     - -0.249
     - 0 (global route)
     - 0 router markers; DRC fails on 89 minimum-area shapes and LVS on 35 opens, all on trunk nets; 1 antenna net
     - 546,000 (cells 485,800, taps 60,200)
     - 43.09 %
   * - route-6
     - route-5's, with the trunk without the double-width rule and a diode at each trunk input, hresetn's test-mode removal timed in the flow, and three ECO rounds with a clock balance
     - GDS and a whole sign-off run after each ECO round
     - -0.126 (sign-off, after the third round)
     - -0.170 (2 endpoints)
     - met
     - 0 (global route)
     - 0 router markers; routing, DRC, LVS and antenna pass
     - 552,600 (cells 492,400, taps 60,200)
     - 43.18 %
   * - strip-1
     - route-5's scan netlist, strip core 3,657.9 um
     - ECO stage
     - -0.331 (global route, flow estimate)
     - -4.332
     - -0.025
     - 0 (global route, trunk without its rule)
     - 0 router markers, 6 antenna nets before the ECO
     - 553,400 at global route
     - 49.36 % at global route
   * - strip-2
     - route-6's scan netlist and scripts, strip core 3,657.9 um, two ECO rounds
     - GDS and a whole sign-off run
     - -0.191 (sign-off)
     - -0.932 (11 endpoints)
     - met
     - 0 (global route)
     - 0 router markers; routing, DRC, LVS and antenna pass
     - 561,800 (cells 502,000, taps 59,800)
     - 49.50 %
   * - strip-3 (trial)
     - strip-2's trunk, pix_clk clock gates without the tree builder's root buffer
     - tree stage, stopped: latest leaf 4.180 ns on the estimate against 3.725 ns in strip-2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - n/a
   * - route-6c
     - route-6 after its third repair round, and the clock round
     - GDS and the release run of ``make signoff``
     - +0.028 (sign-off)
     - 0
     - +0.049
     - 0 (global route)
     - 0 router markers; routing, DRC, LVS and antenna pass; SIGNOFF PASS
     - 552,800 (cells 492,600, taps 60,200)
     - 43.19 %
   * - strip-2c
     - strip-2 after its second repair round, and the clock round
     - GDS and the release run of ``make signoff``
     - -0.099 (sign-off)
     - -0.193 (6 endpoints)
     - +0.062
     - 0 (global route)
     - 0 router markers; routing, DRC, LVS and antenna pass
     - 562,000 (cells 502,200, taps 59,800)
     - 49.50 %
   * - route-7
     - the scan netlist of 1.0, clock nets routed first and held
     - detailed route, in its antenna rounds, when the run was stopped
     - -0.454 (global route estimate)
     - -3.037
     - +0.034
     - 0 (global route)
     - 0 markers after the first route, 169 antenna nets
     - not recorded
     - not recorded
   * - strip-4
     - same netlist, strip outline, clock nets routed first and held
     - first repair round, in its antenna rounds, when the run was stopped
     - -0.165 (first round's view of sign-off's extraction)
     - -54.4 (32 endpoints)
     - -0.066
     - 0 (global route)
     - 0 router markers, 10 antenna nets after the detailed route
     - not recorded
     - not recorded
   * - route-8
     - same netlist, crossing hold repaired for shift and capture
     - first repair round, in its first antenna round, when the run was stopped
     - -0.348 (first round's view of sign-off's extraction), +0.054 after its repair
     - -54.1 (24 endpoints)
     - +0.024 (global route)
     - 0 (global route)
     - 0 markers after the first route, 181 antenna nets
     - not recorded
     - 41.78 % at global placement
   * - strip-5
     - same netlist, strip outline, crossing hold repaired for shift and capture
     - first repair round, in its first antenna round, when the run was stopped
     - -0.184 (first round's view of sign-off's extraction), -0.004 after its repair
     - -54.3 (25 endpoints)
     - +0.059 (global route)
     - 0 (global route)
     - 0 markers after the first route, 174 antenna nets
     - not recorded
     - 47.78 % at global placement
   * - route-9
     - same netlist; route-8's detailed route, repair rounds carrying their own antenna diodes
     - second repair round, stopped
     - -1.830 (second round's view of sign-off's extraction of the first round)
     - -31.8
     - +0.033
     - n/a
     - 0 router markers, 54 antenna nets after the first round
     - not recorded
     - not recorded
   * - strip-6
     - same netlist, strip outline; strip-5's detailed route, as route-9
     - second repair round, stopped
     - -1.372 (as route-9)
     - -27.3
     - -0.060
     - n/a
     - 0 router markers, 64 antenna nets after the first round
     - not recorded
     - not recorded
   * - route-10
     - as route-9, with estimates for changed nets and detoured guides restored
     - first repair round's route, stopped
     - -0.169 (first round's view after its repair, with estimates)
     - -0.5 (7 endpoints)
     - not recorded
     - n/a
     - not recorded
     - not recorded
     - not recorded
   * - strip-7
     - as strip-6, with the changes of route-10
     - second repair round, stopped
     - -0.922 (second round's view of sign-off's extraction of the first round)
     - -11.7
     - -0.116
     - n/a
     - 0 router markers, 58 antenna nets after the first round
     - not recorded
     - not recorded
   * - route-11
     - as route-10, guides restored on every net with unchanged pins
     - first repair round's route, stopped
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - not recorded
     - not recorded
     - not recorded
   * - strip-8
     - as strip-7, with the change of route-11
     - first repair round's route, stopped
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - not recorded
     - not recorded
     - not recorded
   * - route-12
     - as route-11, diodes left out of the pin comparison
     - first repair round's route, stopped (6 nets with detoured guides left)
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - not recorded
     - not recorded
     - not recorded
   * - strip-9
     - as strip-8, with the change of route-12
     - first repair round's route, stopped (7 nets with detoured guides left)
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - not recorded
     - not recorded
     - not recorded
   * - route-13
     - third release run (``make signoff`` from an empty build, commit a82722f), base; clock round after the second repair round (commit 2c4a1fd)
     - clock round's detailed route, stopped at 53 markers when the round was changed; third repair round stopped with RSZ-0074
     - -0.235 (sign-off's extraction of the second round), +0.035 in the clock round's view
     - -0.757 (second round, sign-off's extraction)
     - +0.003 (same)
     - 0 (global route)
     - not reached
     - not recorded
     - not recorded
   * - strip-10
     - third release run, strip
     - GDS, views and ``signoff run`` (SIGNOFF FAIL: stale pending row, old views; setup open)
     - -0.084 (sign-off)
     - -0.084 (1 endpoint)
     - +0.012
     - 0 (global route)
     - 0 router markers; routing, DRC, LVS and antenna pass
     - 552,800 (cells 493,000, taps 59,800)
     - 49.35 %
   * - strip-11
     - strip-10 with the clock round run again, old guides kept beyond +50 um (commit 02fbee6)
     - GDS, views and ``OUTLINES=strip make signoff`` at 3c312b3: SIGNOFF OPEN (tool item only)
     - +0.036 (sign-off)
     - 0
     - +0.012
     - 0 (global route)
     - 0 router markers; routing, DRC, LVS and antenna pass
     - 552,800 (cells 493,000, taps 59,800)
     - 49.35 %
   * - route-14
     - route-13's second repair round; clock round with the chain removal (commits 4f09dc5, 293778e)
     - GDS, views and ``make signoff`` at 33d6f15: SIGNOFF OPEN (hold)
     - +0.035 (sign-off)
     - 0
     - -0.0007 (hresetn synchronizer, shift and capture, ff)
     - 0 (global route)
     - 0 router markers; routing, DRC, LVS and antenna pass
     - 551,000 (cells 490,800, taps 60,200)
     - 43.16 %
   * - strip-12
     - strip-11's second repair round; clock round with the chain removal (commits 4f09dc5, 293778e)
     - GDS, views and ``make signoff`` at 80c7d1b: SIGNOFF OPEN (tool item only)
     - +0.037 (sign-off)
     - 0
     - +0.012
     - 0 (global route)
     - 0 router markers; routing, DRC, LVS and antenna pass
     - 552,700 (cells 492,900, taps 59,800)
     - 49.35 %
   * - route-15
     - route-14 with the hold patch round (commit 77f0f6d): one delay cell swapped
     - GDS, views and ``make signoff`` at 80c7d1b: SIGNOFF PASS
     - +0.035 (sign-off)
     - 0
     - +0.033
     - 0 (global route)
     - 0 router markers; routing, DRC, LVS and antenna pass
     - 551,000 (cells 490,800, taps 60,200)
     - 43.16 %

Records:

- ``trial_synthesis.rst``: the first synthesis, the mapping and K.
- ``placement.rst``: placements place-1 to place-4.
- ``bench_integration.rst``: the first runs of the testbench on the RTL.
- ``mutants.rst``: mutant rounds and survivors.
- ``clock_tree.rst``: the trunk, the leaf trees and the clock report (cts-1, cts-2).
- ``route_attempt.rst``: the first routing attempt, which did not converge (route-1), and route-2.
- ``route_base.rst``: the first complete layouts and sign-off runs (route-3, route-4), the fixes between them and the ECO trials.
- ``layer_rc.rst``: the flow's wire RC fitted to sign-off's extraction of route-4.
- ``eco.rst``: the ECO stage on sign-off's parasitics, its trial on route-4 and its run in route-5.
- ``route5.rst``: route-5, the closure run of the base outline, class by class.
- ``route6.rst``: route-6, the trunk without its rule, where the trunk's wire goes, the ECO's clock balance in three rounds, and the sign-off runs.
- ``strip.rst``: the strip outline's runs, strip-1 and strip-2, with its sign-off.
- ``clock_round.rst``: where the last misses of route-6 and strip-2 came from, the tree-stage trial for the strip (strip-3), and the clock round in its versions.
- ``release.rst``: the release run of ``make signoff`` for both outlines (route-6c, strip-2c).
- ``clock_route.rst``: the clock nets routed first and held, the trunk plan of nine roots, stale guides and RSZ-0074, and the hresetn synchronizer.
- ``release_run1.rst``: the first run of ``make signoff`` from an empty build with the held clock routes (route-7, strip-4), and where its time goes.
- ``release_run2.rst``: the run with the crossings' hold repaired for the test modes and ``hresetn`` at 9 ns (route-8, strip-5), stopped in the first repair rounds, and the cost of their antenna rounds.
- ``route10.rst``: the repair rounds run again from route-8's and strip-5's detailed routes with their own antenna diodes (route-9, strip-6), what broke sign-off's timing after their first rounds, and the mended rounds (route-10 to route-12, strip-7 to strip-9).
- ``release_run3.rst``: the third run of ``make signoff`` from an empty build (route-13, strip-10), the clock round's reroute that cost strip-10 its setup, and strip-11's sign-off.
- ``chain_round.rst``: the buffer chains of the repair rounds and their removal in the clock round (route-14, strip-12), the hold patch round (route-15), and the sign-off of route-15 and strip-12.

The placement density of route-6 is ``base_place.png`` and the routed signal
wires of route-15 are ``base_route.png``; strip-2's placement is
``strip_place.png``, and strip-12's wires are ``strip_route.png``.
