Third release run: both outlines from an empty build (route-13, strip-10, strip-11)
===================================================================================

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
     - 145, 3,363
     - 147, 1,232
   * - third repair round
     - 141, stopped in its repair (RSZ-0074)
     - not in the strip's chain
   * - clock round
     - 134, not ended
     - 139, 1,278
   * - final, GDS, views
     - not reached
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
     - -0.172 ns (TNS -0.41)
     - -0.235 ns (TNS -0.76)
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

The base's first repair round took 3,104 s and its second 3,363 s, each
with DRT-1231 restarts (one and two). Its third round stopped in
repair_timing:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_35058_/X' and net '_10775_' at grid (2045850, 631350): found route to 1 pins, expected 2

That is the tool failure that had kept the strip at two repair rounds since
strip-2, so the base's clock round now follows its second round too
(``ECO_REPAIR_LAST_base``, commit 2c4a1fd), and ``make final views
OUTLINE=base`` went on from there. The clock round read -0.235 ns and made
three swaps:

::

    clock round: skew round 1, clock_balance_648 from sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkdlybuf4s15_1, setup WNS -0.178 ns, TNS -0.560 ns, hold WNS 0.003 ns, pix_clk 3.732 ns latest with 0.536 ns skew at ss
    clock round: skew round 2, clock_balance_361 from sky130_fd_sc_hd__clkdlybuf4s15_1 to sky130_fd_sc_hd__clkbuf_2, setup WNS -0.038 ns, TNS -0.038 ns, hold WNS 0.003 ns, pix_clk 3.732 ns latest with 0.536 ns skew at ss
    clock round: skew round 3, clkbuf_0_u_lattice.u_data_gate.u_cell_clone2_out from sky130_fd_sc_hd__clkbuf_16 to sky130_fd_sc_hd__clkbuf_8, setup WNS 0.035 ns, TNS 0.000 ns, hold WNS 0.003 ns, pix_clk 3.842 ns latest with 0.645 ns skew at ss

The round bounds the skew (0.65 ns) and hold, not the insertion delay, so
its third swap took the latest pix_clk leaf to 3.842 ns in its own view,
over the specification's 3.8 ns at ss.

Its detailed route then fell from 936 to 80 markers in ten iterations and
stayed at 53 to 55 for several more, each 6 to 13 minutes long with one
worker busy (cpu time equal to elapsed time), as in route-8's first
detailed route. It was stopped there once the clock round had changed
(below), since the stage has to run again with the new round; so route-13
has no final database and no verdict. On sign-off's extraction of its second
round, ``hresetn`` to ``u_cfg_sync.u_hclk_reset_sync.meta_q/D`` met its
12 ns bound by +0.25 ns at ss (the flow's report, not a sign-off run).

The clock round bounded in insertion delay
------------------------------------------

The clock round now rejects a swap that takes the latest pix_clk leaf, in
its own view at ss, past the specification's 3.8 ns
(``CLOCK_INSERTION_LIMIT``) or past where it stood, whichever is later
(``flow/eco_clock.tcl``, commit ff3bd71; an input of the clock round stage
only). The round alone, run on route-13's second-round database and
extraction in a scratch folder (4 threads, no route):

::

    clock round: skew round 3, clock_balance_522 from sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkbuf_8, setup WNS -0.024 ns, TNS -0.024 ns, hold WNS 0.003 ns, pix_clk 3.732 ns latest with 0.536 ns skew at ss
    clock round: skew round 4, 6 clock cells tried, none helps

So with the limit kept the base's round ends at -0.024 ns in its own view,
on ``u_lattice.stage3_pair_sum_q[32]``: the path through the 19-buffer chain
of the first repair round. Strip-10's and strip-11's rounds stayed at
3.616 ns, under the bound. The strip's clock round was run again with it at
commit 8bcbdd9 (1,886 s): the same two swaps, 0 router markers, and a
database byte-identical to strip-11's, since the final, GDS and view stages
that read it all stayed up to date and the views equal the committed ones
(``cmp``). Route-13's clock round, which was
running when the change was made, had started with the unbounded version.

Strip-11's sign-off
-------------------

``OUTLINES=strip make signoff`` at commit 3c312b3 (strip-11's views and the
pending list committed), with the stage cache of this run: every stage was
up to date, so only ``signoff run`` and the own checks ran.

::

    SIGNOFF OPEN dpu_strip (not signed off): 30 passed; open: parasitics; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's ``report.json``)
     - Strip-11
   * - setup, worst over modes and corners
     - +0.036 ns (func, ss)
   * - hold, worst over modes and corners
     - +0.012 ns (capture and shift at ff, ``u_cfg_sync.u_hclk_reset_sync.meta_q``)
   * - hold in func at ss, tt, ff
     - +0.372, +0.154, +0.070 ns
   * - ``hresetn`` at 9 ns to its synchronizer, func at ss
     - +0.159 ns
   * - pix_clk mean arrival at ss, clock skew, port skew
     - 3.277 ns, 0.575 ns, 0.404 ns
   * - power, workload run at tt
     - 85.26 mW
   * - static IR drop, worst rail
     - 6.09 mV (0.34 %)
   * - utilization, wire length, vias
     - 49.35 %, 3,024,370 um, 394,078
   * - DRC, router markers
     - 0, 0

The open item is the tool row of ``signoff/pending``: the ss extraction reads
``HRDATA[19]`` as partial, and ``make spef-nets`` finds every net of it
whole.

The own checks: the clock report (pix_clk insertion 3.616 ns and skew
0.604 ns at ss, 2.038 and 0.328 ns at tt, 1.364 and 0.214 ns at ff), scan
shift through the 8 chains, xcheck (1,124 checks, no unknown output),
outline (49.35 %, aspect 2.1867) and spef-nets (42,573 nets whole) passed.
The pin comparison failed because it could not run: it reads the base's
final DEF, which route-13 never wrote, so ``make signoff`` ended with
status 1. Run by hand against a DEF of route-13's second repair round
(``make pin-compare PIN_BASE_DEF=build/flow/base/5_3_eco_pins.def``; the
flow fixes the pins at the floorplan and no later stage moves them), it
passed: 103 north, 91 south, 18 west and 36 east pins, 2 supply.

Not run or not checked
----------------------

- Route-13 has no final database, no views and no verdict.
- The base picture was not made again; ``strip_route.png`` is strip-11's.
- The strip sign-off ran from the stage cache, not from an empty build:
  strip-11's clock round, final database and views were made after the
  change of commit 02fbee6, its earlier stages in this run.
- The DRT-1231 restarts and the base's single-worker route tails were not
  traced.
