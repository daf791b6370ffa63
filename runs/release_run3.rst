Third release run: both outlines from an empty build (route-13, strip-10, strip-11)
==================================================================================

``make signoff`` ran from commit a82722f on a new machine, with an empty
build folder (``build/`` linked to an empty cache folder): the base with 8
threads, the strip with 6. The flow is the one of route-12 and strip-9
(``runs/route10.rst``): repair rounds that carry their own antenna diodes,
estimate the nets they change and give detoured nets their old guides back.
Its base is route-13 and its strip strip-10. Strip-11 is strip-10's clock
round run again with the change below (commit 02fbee6), from strip-10's
second repair round.

Stage times
-----------

From the stage logs (``done in``), in seconds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (route-13)
     - Strip (strip-10)
   * - floorplan
     - 20
     - 20
   * - global placement
     - 468
     - 890
   * - placement
     - 100
     - 72
   * - trunk
     - 35
     - 55
   * - tree
     - 188
     - 151
   * - clock route
     - 137
     - 199
   * - global route
     - 160
     - 142
   * - detailed route
     - 4,699
     - 2,154
   * - first repair round (extraction, round)
     - 150, 3,104
     - 136, 1,795
   * - second repair round
     - 145, BASE_ECO2
     - 147, 1,232
   * - third repair round
     - BASE_ECO3
     - not in the strip's chain
   * - clock round
     - BASE_ECO4
     - 139, 1,278
   * - final, GDS, views
     - BASE_FINAL
     - 45, 11, about 230

The strip's layout took 145 minutes from the start and its sign-off with
the own checks 30 more. This machine is faster than the one of
``runs/release_run2.rst``: the same stages took 1,369 s (strip global
placement) and 8,886 s (base detailed route) there.

Repair rounds against sign-off's extraction
-------------------------------------------

The first rounds gave the same guide restore as route-12 and strip-9 (164
nets and 46.4 mm of guides in the base, 208 nets and 92.0 mm in the strip),
so the flow is repeatable on a new machine. Each round's own view after its
route against sign-off's extraction of that route, read by the next round:

.. list-table::
   :header-rows: 1

   * - Round
     - Base, own view
     - Base, sign-off's extraction
     - Strip, own view
     - Strip, sign-off's extraction
   * - detailed route
     - n/a
     - -0.369 ns (TNS -1.79)
     - n/a
     - -0.121 ns (TNS -0.25)
   * - first repair round
     - -0.033 ns
     - -0.376 ns (TNS -1.23)
     - -0.118 ns
     - -0.217 ns (TNS -0.42)
   * - second repair round
     - BASE_ECO2_OWN
     - BASE_ECO2_SO
     - -0.158 ns after its repair
     - -0.203 ns (TNS -0.33)

Strip-7's first round had read -0.118 ns in its own view and -0.922 ns on
sign-off's extraction, so restoring the detoured guides of every net, diodes
aside, closed most of that gap in the strip.

The base's first round read -0.376 ns on sign-off's extraction at
``u_lattice.stage3_pair_sum_q[32]``, a path with +3.07 ns before the round.
Its setup repair had put a chain of 19 ``buf_2`` (``rebuffer16695`` to
``rebuffer16713``, all within 25 um of each other) between ``_29631_`` and
that register while it rebuffered the net for the critical loads, and each
adds about 0.18 ns at ss on sign-off's extraction (3.48 ns in all). The
round's repair runs with ``-skip_buffer_removal`` (``runs/route10.rst``), so
the rounds after it cannot take such a chain out; the second round resized
its way from -0.391 to -0.132 ns in its own view.

Strip-10's sign-off
-------------------

``signoff run`` on strip-10 (``build/signoff_own/strip/signoff.log``):

::

    SIGNOFF FAIL dpu_strip (not signed off): 27 passed; failed: clocks, rebuilt; open: parasitics, slack; not applicable: levels, faults, record

- ``rebuilt`` failed because the committed views were release 1.0's.
- ``clocks`` failed only on the stale port-skew row of ``signoff/pending``:
  nothing failed under it.
- Setup missed by 0.084 ns at one endpoint in func at ss,
  ``cfg_weight_r[1]`` to ``u_vote.u_score.extra_q[16]``, the strip's worst
  path in strip-5 too.
- Parasitics: the ss extraction read ``HRDATA[19]`` as partial, the tool
  item of ``signoff/pending``.
- Everything else passed: hold in every mode at every corner (worst
  +0.012 ns, the ``hresetn`` synchronizer's capture-mode hold at ff),
  ``hresetn`` at the AHB inputs' 9 ns (+0.159 ns to
  ``u_cfg_sync.u_hclk_reset_sync.meta_q/D`` at ss in func), routing, DRC,
  LVS, antenna, IR drop, the gate-level runs and power (85.26 mW).

The own checks all passed: the clock report (pix_clk insertion 3.616 ns and
skew 0.604 ns at ss, 2.038 and 0.328 ns at tt), scan shift through the 8
chains, xcheck, the outline (49.35 % of 6.1190 mm2, aspect 2.1867) and
spef-nets (42,573 nets whole).

Where strip-10's last 0.084 ns came from
----------------------------------------

The clock round read -0.203 ns on the path, made two skew swaps
(``clkbuf_0_u_vote.u_score.u_pipe_gate.u_cell_clone6_out`` from clkbuf_16 to
clkbuf_8, ``clkbuf_0_u_cfg_sync.u_back_gate.u_cell_clone3_out`` from clkbuf_8
to clkbuf_16) and read +0.030 ns after them, with the wires of the nets it
changed taken as they were. Sign-off's extraction of the routed round gave
the clocks of both ends as the round had set them, and a data path
0.136 ns longer, all of it before ``_35058_``: the round had put two
antenna diodes on ``net10766``, the 960 um net from ``place10378``
(buf_16, x 1,183 um) to ``_35058_`` and ``place10377`` (x 2,139 to 2,145 um),
which took the net's wire up. Its incremental global route gave it guides
of 3,029 um against 2,056 um, 1.47 times as long and so under the guide
restore's 1.5, and the routed net carried 0.306 pF against 0.254 pF
(scratch reports of the path on the round's input and output databases).

So the clock round now gives a net that keeps its pins, diodes aside, its
old guides back whenever the new ones are more than 50 um longer
(``flow/eco_clock.tcl``, commit 02fbee6); the repair rounds keep 1.5.

Strip-11
--------

Strip-11 ran the strip's clock round again with that change (1,613 s), then
the final database, the GDS and the views. The round made the same two
swaps and read the same +0.030 ns; the restore now gave 21 nets their old
guides back (16.5 mm of guides) against 11 (13.4 mm) in strip-10. The route
ended with 0 router markers and 0 antenna nets. ``signoff run --only
slack,clocks`` on it (its own ``--out``, 4 workers):

::

    FAIL  slack        72 of 73 items passed, 198 s
            fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row dpu_strip:slack:setup/func/ss_100C_1v60: remove the row
    PASS  clocks       24 of 24 items passed, 338 s
    figures: period_ns=12.25 setup_slack_ns=0.035743 hold_slack_ns=0.012114

So strip-11 meets setup by +0.036 ns in every mode and corner on sign-off's
extraction, and the setup row of ``signoff/pending`` was removed. The whole
sign-off of strip-11 is in the section on the final ``make signoff`` below.

Route-13
--------

ROUTE13

Not run or not checked
----------------------

- The layout pictures were not made again.
