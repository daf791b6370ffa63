route-6: the trunk without its rule, and the bus reset in test mode
===================================================================

route-6 is the base outline built again from the floorplan with three
changes, each at the cause of a route-5 miss (``make final NUM_THREADS=8``).
The strip outline was built with the same scripts alongside it
(strip-2, ``runs/strip.rst``).

Where route-5's trunk faults came from
--------------------------------------

Two probes, each a ``signoff run --only`` with its own output folder,
placed the fault before the changes were made:

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - ``--only routing`` on route-5's ``5_route.odb``, the database before
       the ECO, trunk with the double-width rule
     - no opens and no minimum-area shapes (the only failure was the pending
       row that had nothing to match)
   * - ``--only routing,parasitics`` on strip-1's final database, trunk
       without the rule, after an ECO with three DRT-1231 restarts
     - both pass

So the opens come from the ECO's detailed route of nets that carry the rule,
and a trunk without it routes clean through the same ECO.

The same strip database, timed by ``make clock-report`` on sign-off's
extraction, showed why the trunk's delay was hard to hold even without the
opens:

.. list-table::
   :header-rows: 1

   * - pix_clk, strip-1, extracted
     - ss
     - tt
     - ff
   * - insertion (ns)
     - 4.242
     - 2.381
     - 1.538
   * - skew (ns)
     - 1.289
     - 0.703
     - 0.413

The latest sink (``u_vote.u_score.sum_depth_q[12]``) is reached through
``pix_clk_trunk_11``, which drives 594 fF (1,933 um of met3 and 905 um of
met4) and takes 0.89 ns, and ``pix_clk_trunk_12``, which takes 0.75 ns from
an input slope of 0.96 ns. In route-5's database before the ECO, the latest
sink (3.656 ns at ss) is reached through ``pix_clk_trunk_26_out``, 331 fF and
2,296 ohm, with 399 um of met1 and 679 um of met2 although the flow asks for
met3 and met4 on clock nets.

The global router's guides of route-5 pointed at the antenna repair. Of the
60 trunk nets, the nine with more than 300 um of guides below met3 (1,564 um
for ``pix_clk_trunk_26_out``) all carried diodes from the router's antenna
repair, and no trunk net without one had more than 293 um. The change below
gave every trunk input a diode of its own in the trunk stage, to take the
trunk out of the repair. Route-6 shows that this was not the cause (next
section).

The antenna repair after global route found 1,624 nets in route-5 and put in
12,683 diodes over its five iterations (6,115, 2,968, 1,897, 1,087 and 616),
which is where route-5's 13,798 diodes came from. Route-4's logs were not
kept, so its count of 5,627 could not be split the same way.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss (route-5)
     - Cause
     - Change
   * - 35 opens and 89 minimum-area shapes on trunk nets
     - The ECO's detailed route of nets with the double-width rule.
     - The trunk is built without the rule in both outlines. The strip's
       exception in ``flow/global_route.tcl`` goes with it.
   * - trunk wire on met1 and met2
     - The antenna repair's diodes on trunk nets, and the reroute after
       them.
     - The trunk stage puts a diode beside each trunk input (122 in the
       base), so the repair has nothing to mend there.
   * - removal -0.123 ns in shift and capture, hresetn to ``HRDATA[19]``
     - In test mode hresetn is timed from pix_clk's mean arrival, which
       comes about 0.4 ns before hclk's at the AHB registers. The flow's SDC
       timed hresetn from hclk only, so hold repair never saw the miss.
     - ``constraints/flow.sdc`` adds pix_clk's minimum input delay on
       hresetn, as it already did for pix_rst_n.

Trunk spacing was left at 1,100 um. On the placement estimate after the tree
(``make clock-report`` on ``4_cts.odb``), shorter spacing only added stages:

.. list-table::
   :header-rows: 1

   * - Trunk spacing (um)
     - pix_clk insertion at ss (ns)
     - skew at ss (ns)
   * - 1,100 (route-5's tree)
     - 3.508
     - 0.303
   * - 750
     - 3.762
     - 0.297
   * - 550
     - 3.929
     - 0.263

Global and detailed route
-------------------------

Global route ended with no overflow, at -0.269 ns (TNS -2.435 ns) and hold
+0.086 ns after its repair, on the fitted estimate. The antenna repair found
1,585 nets and put in 14,157 diodes (6,293, 3,621, 2,258, 1,334 and 651),
with 15 nets left. Detailed route took 2,606 s and ended with 0 markers and
3 antenna nets after rounds that found 102, 15 and 6.

The trunk diodes did not keep the trunk on met3 and met4. Guides below met3
on the 60 trunk nets add up to 14.8 mm, against 10.2 mm in route-5:

.. list-table::
   :header-rows: 1

   * - Trunk net, route-6
     - Trunk diodes
     - Repair diodes
     - Guides below met3 (um)
   * - ``pix_clk_trunk_25_out``
     - 1
     - 0
     - 1,251
   * - ``pix_clk_trunk_31_out``
     - 2
     - 0
     - 1,058
   * - ``pix_clk_trunk_27_out``
     - 1
     - 0
     - 981
   * - ``pix_clk_trunk_28_out``
     - 1
     - 1
     - 768
   * - ``pix_clk_trunk_root4_out``
     - 1
     - 0
     - 649

``pix_clk_trunk_25_out`` runs from its buffer in the spine (x 590, y 546) on
met3 to x 1,118, and then steps east along the spine's north edge on met1 and
met2 in gcell-sized hops before it climbs to met4 in the channel at x 1,304.
These are detours of the router's overflow passes in the spine, where met3
and met4 are full, and they do not hold the clock layer range. The diodes
play no part.

Sign-off's extraction of the routed database before the ECO (the
``eco_parasitics`` stage) has no partial nets, so the trunk without its rule
routed whole. On that extraction the clock report reads:

.. list-table::
   :header-rows: 1

   * - pix_clk, before the ECO
     - ss
     - tt
     - ff
   * - insertion (ns), route-6
     - 3.963
     - 2.209
     - 1.433
   * - skew (ns), route-6
     - 0.962
     - 0.519
     - 0.307
   * - insertion (ns), route-5, with the rule
     - 3.656
     -
     -

The latest sink, ``u_cfg_sync.snapshot_request_synced`` at 3.963 ns, is
reached through ``pix_clk_trunk_root4_out`` (533 um of met2, 0.21 ns of wire
and a 0.52 ns slope), ``pix_clk_trunk_7`` (0.70 ns), ``pix_clk_trunk_38``
(0.59 ns slope at its loads), a tap, and ``clock_balance_116``, a
clkdlybuf4s25_1 of 0.57 ns that the tree stage added to pad this branch up
to the latest sink of the estimate. The tree is balanced on estimated trunk
wires that run on met3, and the router lays part of the trunk on met2, so
the padding lands on branches that are already late.

Where this leaves the clock
---------------------------

Two attempts at pix_clk insertion and skew have followed route-4's miss
(3.841 ns): route-5 (cloned gates, tighter taps and the double-width rule,
3.656 ns before the ECO, then opens) and route-6 (no rule, 3.963 ns before
the ECO). Each could be judged on extraction only after routing, and in
each the trunk's routed resistance, not its topology, set the latest
arrival. The next attempt has to make the routed trunk match what the tree
is balanced on. Two ways are open:

- balance the tree on the wires as routed, by changing the padding cells;
- route the trunk before the other nets and hold its wires, so that the
  overflow passes cannot move it below met3.

The first is now in the ECO (next section). The second has not been tried.
The global router's own estimate (``estimate_parasitics -global_routing`` on
``5_1_grt.odb``) put the pix_clk sinks within 0.094 ns (one standard
deviation) of sign-off's extraction after detailed route, with a spread of
3.258 to 3.902 ns against the extraction's 3.001 to 3.963 ns.

Clock balance in the ECO
------------------------

Without its delay cells, the latest pix_clk sink on route-6's extraction
before the ECO comes at 3.735 ns and the earliest at 3.061 ns; the delay
cells that the tree stage chose on estimated wires push some leaves to
3.963 ns. The ECO now swaps each delay cell (clkdlybuf4s50, s25, s15,
clkbuf_2, 4 or 8) for the slowest that keeps the registers below it no later
than the latest leaf without padding, on sign-off's SPEF, and gives the root
buffer of a gated tree that is early as a whole a weaker drive (clkbuf_8 or
clkbuf_4; it drives only buffers). In route-6 one gated tree, behind the
clone of ``u_cfg_sync.u_front_gate``, came 0.67 ns ahead of the latest leaf
without a delay cell of its own. Only masters change, so the nets keep their
extracted parasitics while the choice is made.

The routed result moves again once the resized cells are placed and their
nets routed, so the ECO now runs twice: the second round reads sign-off's
extraction of the first round's database. The first round's repair could not
see the wires of the buffers it added; it left ``wire15960``, a clkbuf_1, on
213 fF, which cost -0.584 ns on an hclk to pix_clk bound path.

.. list-table::
   :header-rows: 1

   * - ECO round
     - pix_clk at ss before balancing (ns)
     - after balancing (ns)
     - swaps
     - cells and nets routed again
     - setup before and after repair (ns)
     - route sessions
   * - 1, on ``5_route.odb``
     - 3.001 to 3.963
     - 3.150 to 3.755
     - 530 of 686 delay cells, 43 roots
     - 699 cells, 3,092 nets
     - -1.704 (a flow-only scan_en bound), +0.051
     - 3 (DRT-1231 twice), 2,609 s
   * - 2, on round 1's database
     - 3.131 to 3.910
     - 3.131 to 3.776
     - 129, 21 roots
     - 154 cells, 794 nets
     - -0.584, +0.055
     - 2 (DRT-1231 once), 1,777 s

Both rounds ended with 0 router markers and 0 antenna nets. The second
round's figure before its repair, -0.584 ns, is sign-off's own figure for
the first round's database.


The third round, on sign-off's extraction of the second round's database,
found the latest leaf without padding at 3.750 ns, swapped 41 delay cells,
routed 243 nets again in two sessions (DRT-1231 once) in 1,025 s, and ended
with 0 router markers and 0 antenna nets.

Sign-off
--------

``signoff run signoff/dpu.toml -j 8 --record`` after each round, and
``make clock-report`` on sign-off's parasitics (the own check):

.. list-table::
   :header-rows: 1

   * - Check
     - after round 1
     - after round 2
     - after round 3
   * - setup, func, ss (ns)
     - -0.584, wire15960 (clkbuf_1 on 213 fF)
     - -0.190, 2 endpoints
     - -0.126, 2 endpoints, cfg_weight_r[1] to u_vote.u_score.extra_q[16]
   * - setup, shift and capture, ss (ns)
     - -0.584
     - +0.221
     - met
   * - hold, every mode (ns)
     - +0.083
     - +0.080
     - +0.098
   * - removal, shift and capture
     - met
     - met
     - met
   * - slew pins over 1.5 ns, ss
     - 27
     - 20
     - 16 (none at tt or ff)
   * - capacitance pins over Liberty, ss
     - 2
     - 1
     - 0
   * - clock-pin slew at tt
     - 337 ps, 20 pins
     - 337 ps, 20 pins
     - 337 ps, 20 pins
   * - port registers from the mean, pix_clk
     - within 0.5 ns
     - 0.448 ns
     - within 0.5 ns
   * - pix_clk insertion and skew at ss, own clock report (ns)
     - 3.910, 0.779
     - 3.821, 0.690
     - 3.788, 0.657
   * - routing, DRC, LVS, antenna, parasitics
     - pass
     - pass
     - pass
   * - power (mW), static IR drop
     - 85.0
     - 85.1, 7.677 mV (0.43 %)
     - 85.1, 7.678 mV (0.43 %)

After the third round the own clock report reads, on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - pix_clk insertion (ns)
     - pix_clk skew (ns)
     - pix_clk mean (ns)
     - hclk insertion (ns)
     - hclk mean (ns)
   * - ss_100C_1v60
     - 3.788
     - 0.657
     - 3.456
     - 3.615
     - 3.312
   * - tt_025C_1v80
     - 2.156
     - 0.377
     - 1.928
     - 1.998
     - 1.826
   * - ff_n40C_1v95
     - 1.441
     - 0.250
     - 1.265
     - 1.303
     - 1.194

The remaining misses, each in ``signoff/pending``:

- Setup, -0.126 ns at ss in func on two endpoints. The launch clock of
  ``cfg_weight_r[1]`` runs through the root buffer of the cfg_sync back-gate
  clone, which the clock balance weakened to clkbuf_8, into a chain of seven
  maj3 cells. The balance does not weigh setup slack.
- Slew, 16 pins at ss, on nets that the router's antenna repair gave a row of
  diodes (worst ``ANTENNA_694/DIODE``, 1.942 ns).
- Clock-pin slew at tt, 337 ps at ``u_pix_reset.sync_q``. The tree stage's
  leaf ``clknet_2_2_0_pix_clk_tap_west_south_south_south_south_out`` drives
  14 sinks spread over 560 x 680 um from one clkbuf_16. No ECO round changes
  it; the leaf must be split at the tree stage.

The first sign-off run after the third round read SIGNOFF FAIL only on the
pending capacitance row, which no longer matched anything. With that row
removed, the second run ends ``SIGNOFF OPEN dpu (not signed off): 27 passed;
open: slack, clocks, electrical``, and its figures are in
``runs/signoff.csv``.

The own checks on the final netlist pass: scan shift through all 8 chains
(963, 963, 963, 962, 963, 963, 350 and 350 flops), the four-state check, the
outline (43.18 %, aspect 2.4988) and ``make spef-nets`` on sign-off's ss
SPEF.

After route-6
-------------

The three remaining misses were closed by a clock round after the third
repair round (``runs/clock_round.rst``). The result, route-6c, is signed off
in the release run (``runs/release.rst``): ``SIGNOFF PASS dpu``.
