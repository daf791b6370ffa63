The clock round: skew of the worst paths, spread leaves and detours
===================================================================

After route-6's third ECO round and strip-2's second, three classes of miss
were left that the repair rounds (``flow/eco.tcl``) do not reach: setup on
paths whose launch clock the clock balance had slowed, the clock-pin slew of
one spread leaf, and slew on nets that the router laid several times longer
than their pins ask. The strip's clock misses insertion and skew besides.
This record traces each to its cause on sign-off's own extraction, gives
one tree-stage trial for the strip that was not kept, and the ECO round
that was added for the rest (``flow/eco_clock.tcl``, ``make eco4``).

Figures below come from OpenSTA sessions on the final databases with
sign-off's SPEF at ss and the mission-mode SDC, unless a run is named.
Routed wire lengths are read from the database's wires, and compared with
the half perimeter of the net's pins ("box").

Where the misses came from
--------------------------

**Setup, base.** The worst path (-0.126 ns, ``cfg_weight_r[1]`` to
``u_vote.u_score.extra_q[16]``) is launched through the root buffer of the
cfg_sync back-gate clone's tree, which the repair rounds' clock balance had
turned from clkbuf_16 into clkbuf_8, because that tree came early as a
whole. Swapping each weakened root back to clkbuf_16 alone, one at a time,
on route-6's extraction:

.. list-table::
   :header-rows: 1

   * - Root set back to clkbuf_16
     - setup WNS (ns)
     - setup TNS (ns)
   * - none (route-6 as signed off)
     - -0.126
     - -0.170
   * - ``clkbuf_0_u_cfg_sync.u_back_gate.u_cell_clone2_out`` (was clkbuf_8)
     - -0.044
     - -0.044
   * - ``clkbuf_0_u_cordic.iterate_clk`` (was clkbuf_4)
     - -0.126
     - -0.130
   * - ``clkbuf_0_u_vote.u_score.u_pipe_gate.u_cell_clone6_out`` (was clkbuf_8)
     - -0.314
     - -0.848
   * - any of the other 19
     - -0.126
     - -0.170 to -0.474

So the balance's choice costs setup on one tree and saves it on another: a
swap has to be judged on the paths it moves.

**Clock-pin slew, both outlines.** The 20 pins over 150 ps at tt in route-6
sit on two leaves of the tap ``pix_clk_tap_west_south_south_south_south``:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - pins
     - routed (um)
     - slew at tt / ss (ps)
   * - ``clknet_2_2_0_pix_clk_tap_west_south_south_south_south_out``
     - 14 (10 registers, 4 diodes)
     - 4,165
     - 337 / 540
   * - ``clknet_2_1_0_pix_clk_tap_west_south_south_south_south_out``
     - 12 (10 registers, 2 diodes)
     - 2,548
     - 328 / 528
   * - ``clknet_2_3_0_...`` (next worst, not over)
     - 
     - 452
     - 140 / 225

Each of the two holds one register of the pixel-reset synchronizer
(``u_pix_reset.sync_q`` at x 39, y 181 um and ``u_pix_reset.meta_q`` at
x 27, y 189 um, beside the reset pin), while the other registers of the leaf
lie at x 535 to 591, y 705 to 866 um. The tree builder's sink clusters put
the pair with the nearest cluster, 0.7 mm away. The leaf buffer drives both
ends, and every pin of the leaf sees the slow edge. Strip-2 has the same two
registers on two leaves of its tap ``pix_clk_tap_west_south_south_south``
(318 ps at tt).

**Slew at ss, base.** The 16 pins over 1.5 ns are on two nets:

.. list-table::
   :header-rows: 1

   * - Net
     - driver, load
     - box (um)
     - routed (um)
     - diodes
     - worst slew at ss (ns)
   * - ``net12432``
     - ``place12432`` (buf_6), ``cfg_amp_threshold[3]/D``
     - 459
     - 2,153
     - 14
     - 1.942
   * - ``net1617``
     - ``load_slew1617`` (buf_16), 3 buffers
     - 1,550
     - 3,007
     - 7
     - 1.690

The diodes do not make the slew (a diode_2 adds under a femtofarad); the
wire does. Both nets were routed again by earlier ECO rounds, and the
incremental route went far around.

**Strip clock.** On strip-2's extraction the latest pix_clk register without
a delay cell ahead of it comes at 4.045 ns, so the balance pads every other
leaf up to about that. The latest trees without padding are all gated:

.. list-table::
   :header-rows: 1

   * - Clock gate or tap
     - start (ns)
     - latest register (ns)
     - tree (ns)
   * - ``u_vote.u_score.u_pipe_gate.u_cell_clone2``
     - 2.350
     - 4.045
     - 1.695 (its root weakened to clkbuf_4 by the balance)
   * - ``u_vote.u_score.u_pipe_gate.u_cell_clone6``
     - 2.784
     - 4.045
     - 1.261
   * - ``u_vote.u_score.u_pipe_gate.u_cell_clone4``
     - 2.473
     - 3.970
     - 1.497
   * - ``u_lattice.u_data_gate.u_cell_clone6``
     - 2.366
     - 3.968
     - 1.602
   * - ``pix_clk_tap_north_east_east_east`` (latest tap)
     - 2.347
     - 3.611
     - 1.264

A gated tree takes three stages after the trunk (the gate, 0.45 to 0.49 ns
at ss; the tree builder's root buffer, 0.44 ns; a leaf buffer, 0.38 ns),
where a tap takes two (the tap buffer, 0.68 ns; a leaf, 0.38 ns). On the
tree stage's placement estimate the two kinds come out alike (1.11 and
1.06 ns on average in strip-2), so the tree stage cannot see it; after
routing, the gated trees of ``u_vote.u_score`` in the spine are 0.2 to
0.6 ns slower than the taps. Clone 6 also starts late, 2.784 ns, because
``pix_clk_trunk_11_out``, which feeds ``pix_clk_trunk_12`` ahead of it, is
routed 2,541 um for a 1,112 um box and reaches its load with a 0.81 ns
slope. Five more strip trunk nets are routed 1.9 to 2.3 times their box; in
the base the worst is 1.8 times.

Tree stage trial for the strip (not kept)
-----------------------------------------

Since the tree stage already takes out the root buffer after each tap, the
same was tried for the pix_clk clock gates in the strip: each gate driving
its leaf buffers itself. The trunk stage's output was unchanged (the trunk
and tree stages were first shown to write byte-identical databases when run
again). The tree stage's report, on the placement estimate:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - gated trees within 1.3 ns, mean (ns)
     - gated trees over 1.3 ns
     - latest leaf before padding (ns)
     - pix_clk after padding (ns)
   * - strip-2 (roots kept)
     - 40, 1.114
     - 6
     - 3.725
     - 3.443 to 3.808
   * - trial (roots taken out)
     - 18, 0.925
     - 28, up to 2.018
     - 4.180
     - 3.864 to 4.196

A gate of 60 to 150 registers drives 8 to 16 leaf buffers, which its
sdlclkp_4 cannot do quickly, so those trees became the slowest. The trial
was stopped before global route and the change taken out. Gates of fewer
registers did gain about 0.2 ns each.

The clock round
---------------

``flow/eco_clock.tcl`` is an ECO round of its own, run on sign-off's
extraction of the last repair round's database (``make eco4``), after which
``flow/eco_route.tcl`` routes as in the repair rounds. It runs no clock
balance and no setup or hold repair, so that the skew it chooses stays. Its
three parts, in order:

1. **Skew of the worst setup paths.** For the ten worst paths under the
   margin at ss, every delay cell (``clock_balance_*``) and gated-tree root
   (``clkbuf_0_*``) on the launch clock alone is tried faster, and every one
   on the capture clock alone slower, among the masters that the balance
   uses. A swap stays if it improves setup WNS (or TNS at equal WNS) while
   hold at both corners stays at ``ECO_HOLD_FLOOR`` (0.05 ns) or above (or
   no worse than it was) and the pix_clk register skew at ss within
   ``ECO_SKEW_LIMIT`` (0.65 ns, or what it was). The best swap of each pass
   is kept, up to ten passes, until setup has ``ECO_SETUP_MARGIN`` (0.03 ns).
   Only masters change, so the nets keep their extracted parasitics while
   swaps are judged.
2. **Leaf split.** A leaf with a clock pin over ``ECO_LEAF_SLEW`` (0.22 ns
   at ss, from 150 ps at tt and the 1.6 ratio of ss to tt slew on route-6's
   leaves) is cut at the widest gap along its longer side until each part
   spans at most ``ECO_LEAF_SPAN`` (200 um). The part with most pins stays
   on the leaf buffer. Each other part gets a copy of that buffer beside
   it, fed from the same net; a part farther than the span gets a second
   copy at its own centre, driven by the first, and since that is one
   stage more than the leaf, the first copy then takes its clock ahead of
   the delay cell that the balance put before the leaf buffer, where there
   is one.
3. **Slew.** A diode of a net with a pin over its slew limit at ss that
   stands farther than ``ECO_DIODE_REACH`` (500 um) from every other pin of
   the net is moved beside the nearest one, since it hangs at the end of a
   stub of its own. Then, for each such net, the driver is swapped, on sign-off's parasitics, for the weakest stronger cell of its
   kind that brings every pin of the net within ``ECO_SLEW_LIMIT`` (1.4 ns),
   or else for the one that brings the worst pin down most.

New and swapped cells are placed with every other cell locked, and the nets
of every changed cell are routed again.

Seven versions were run before this one stood; each changed one thing that
the run before showed wrong. Versions 2, 5 and 6 did not reach sign-off;
the comments in ``flow/eco_clock.tcl`` count only those that did, so its
"first and second versions" are versions 1 and 3 here.

.. list-table::
   :header-rows: 1

   * - Version
     - What it did
     - What the run showed
   * - 1
     - skew swaps until setup was 0; every leaf copy beside the leaf
       buffer; nets over 1.8 times their box taken up and routed again
     - base, whole sign-off run: setup +0.0002 ns, hold +0.050 ns;
       clock-pin slew 218.6 ps at tt on 2 pins (the synchronizer, now on a
       copy of its own but still at the end of 0.9 mm of wire); slew 16
       pins, 1.867 ns. The router laid the taken-up nets on the same paths
       (``net12432`` 2,153 um, ``pix_clk_trunk_11_out`` 2,542 um, before
       and after)
   * - 2
     - ``repair_design`` on sign-off's parasitics in place of the detours;
       a far part's copy at the part's centre
     - stopped in routing: ``repair_design`` found both slew nets of the
       base and changed nothing, since it buffers on the pins' Steiner tree
   * - 3
     - driver swaps for slew; setup margin 0.03 ns; a far part's copy at
       the part's centre
     - base, sign-off stopped after its timing checks: slew down to 1 pin
       (1.797 ns), but setup -0.614 ns (``u_lattice.step_q[2]``) and hold
       -0.223 ns (``u_lattice.frame_q[7]/SCD``): the tap's net took the
       0.9 mm wire to the far copy, and its other leaves came late. The
       round's own view had no wire on the changed nets, so it could not
       see this
   * - 4
     - as 3, with the far part's copy fed by a copy beside the leaf buffer
     - base, sign-off stopped after its clock checks: setup, hold and
       clock-pin slew met; slew 1 pin, ``ANTENNA_7765/DIODE`` 1.795 ns on
       ``net1617``, whose driver is a buf_16 already. The diode stands
       660 um west of the driver at the end of a stub of its own, while
       every load lies east. Strip, sign-off without DRC: setup -0.098 ns,
       slew, capacitance and clock-pin slew met
   * - 5
     - as 4, and a diode of a slew net farther than 100 um from every
       other pin of its net taken out
     - base: three diodes of ``net1617`` went (780, 317 and 188 um away);
       after routing the net broke the antenna rule, and the router's
       antenna repair stopped with signal 11
   * - 6
     - as 5 at 500 um (``ANTENNA_7765`` alone)
     - base: the same antenna break and the same stop. A diode guards the
       gates of its whole net wherever it stands
   * - 7
     - as 4, and such a diode moved beside the nearest other pin of its net
       (``ECO_DIODE_REACH``, 500 um)
     - base, whole sign-off run: setup, hold, slew and clock-pin slew met,
       every other check as before, only the three pending rows left to
       remove. But the own clock report read 3.897 ns of pix_clk insertion
       and 0.766 ns of skew at ss: the synchronizer, one stage deeper than
       its leaf, came 0.11 ns after every other register (3.497 ns at the
       first copy's output, 3.897 ns at the register). The strip's read
       4.506 ns and 1.491 ns
   * - 8
     - as 7, with a far part's first copy fed ahead of the delay cell that
       the balance put before the leaf buffer, where there is one
     - this is the version in the flow; its sign-off is in
       ``runs/release.rst``

