Buffer chains and the clock round (route-14, strip-12)
======================================================

Route-14 and strip-12 are route-13's and strip-11's second repair rounds
(the stage cache of the third release run, ``runs/release_run3.rst``) taken
through the clock round again, with the chain removal of commit 4f09dc5 and
the routing session of commit 293778e, then the final database, the GDS and
the views. No earlier stage ran again.

The chains
----------

Sign-off's extraction of route-13's second round read -0.235 ns at ss on
``u_lattice.stage2_depth_q[80]`` to ``u_lattice.stage3_pair_sum_q[32]``
(scratch report of the path, ``report_checks -to ...q[32]/D`` on the round's
database and extraction). From ``_29631_/Y`` the path ran through 21 buf_2
in series: ``rebuffer16713`` down to ``rebuffer16695`` (the first repair
round's), ``rebuffer15467`` and ``place10470``, each driving only the next,
each on 0.002 to 0.010 pF, 0.16 to 0.30 ns apiece, 3.87 ns for the 21. Their
cells lie within 51 um (half-perimeter). The shortest path to the same
register does not pass them: hold there is +0.506 ns at ff through
``_29610_`` and ``_29663_``. So the chain delays the setup path and serves
no hold path, no wire and no load but the last.

A scratch scan of both second-round databases for buffers in series, each
driving only the next, found 106 such runs of three or more in the base and
96 in the strip, 94 and 87 of them runs of three; of those the scan listed
first by slack, most were pin buffers and repeaters on the long nets to the
ports and SRAMs (three buffers over 150 to 1,050 um). Of the runs of four or
more within 100 um, two in the base and one in the strip end on a path that
misses setup: the base's 21 above (-0.235 ns) and 8 buffers within 12 um
from ``rebuffer16784`` (-0.025 ns), and in the strip 15 buffers
within 26 um from ``rebuffer13090`` (2.48 ns, -0.008 ns).

The repair rounds run ``repair_timing -skip_buffer_removal``, since buffer
removal stopped the base's first round with GRT-0703 (``runs/route10.rst``),
so a later round cannot take a chain out.

Chain removal in the clock round
--------------------------------

The clock round (``flow/eco_clock.tcl``) now starts the incremental global
route first and, before its skew swaps, finds every chain of at least
``ECO_CHAIN_LENGTH`` (4) buffers, each driving only the next, within
``ECO_CHAIN_SPAN`` (100 um) and missing the setup margin at its end. The
last buffer of each is fed from the chain's input net, and the rest are
deleted with their nets. Reconnecting a pin marks both nets for the
incremental route, which avoids the merge of two nets' routes that GRT-0703
came from.

The round alone on each second-round database and extraction, in scratch
folders (4 and 3 threads, no detailed route):

::

    base:  clock round: 27 chain buffers removed, setup WNS -0.178 ns, TNS -0.462 ns, hold WNS 0.003 ns, pix_clk 3.561 ns latest with 0.364 ns skew at ss (new wires estimated as none)
           clock round: skew round 1, clock_balance_361 from sky130_fd_sc_hd__clkdlybuf4s15_1 to sky130_fd_sc_hd__clkbuf_2, setup WNS 0.035 ns, TNS 0.000 ns, ...
    strip: clock round: 14 chain buffers removed, setup WNS -0.203 ns, TNS -0.320 ns, ...
           (then the same two swaps as strip-11's round, to +0.030 ns)

In the base one swap now reaches the margin, where the round bounded in
insertion delay had stopped at -0.024 ns; the latest pix_clk leaf stays at
3.561 ns. In the strip the chain was not on the worst path, so the round
made strip-11's two swaps again.

The routing session reads sign-off's extraction of the round's input for
its timing report, and that still names the deleted cells and nets: the
first strip-12 run routed clean (0 markers) and then failed the stage's
check for names that match nothing (225 STA-1648 and STA-1650 warnings).
The round now writes the deleted names to ``eco_removed.txt``, and the
routing session (``flow/eco_clock_route.tcl``) counts the reader's warnings
for those names; every other line stands. On a scratch round of the strip,
with the list, 118 and 107 warnings at ss and ff became counts and only the
known STA-1652 lines were left; with an empty list all 225 stayed and the
stage's check would fail.

Route-14 and strip-12
---------------------

``make final views`` for each outline from the second-round databases, the
base with 8 threads and the strip with 6, side by side:

- Strip-12's clock round took 2,371 s: the 14 chain buffers out, strip-11's
  two swaps, 72 antenna diodes, then 0 router markers and 0 antenna nets.
- Route-14's took 6,684 s: the 27 chain buffers out, one swap
  (``clock_balance_361``), 91 antenna diodes; three detailed routes that
  stopped with DRT-1231 on reset pins (``u_lattice.low_term[133]``,
  ``u_phasor_ctrl.amp_q[1]``, ``u_lattice.phi_q[25]``), then a route of
  40 minutes to 0 markers and two antenna rounds (56 and 4 diodes), the
  first of which ran 35 iterations at 8 to 3 markers before it closed.

``make signoff`` at commit 33d6f15 (both views committed, every stage up to
date, so only ``signoff run`` and the own checks ran; the scratch copy of
its output is not kept in the repository):

::

    SIGNOFF OPEN dpu (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN dpu_strip (not signed off): 30 passed; open: parasitics; not applicable: levels, faults, record

Every own check passed, pin-compare included, now that the base has a
final DEF. Route-14 met setup by +0.0348 ns, ``hresetn`` at the AHB inputs'
9 ns by +0.250 ns at ss, and missed hold by 0.0007 ns at ff in shift and
capture on the same path, ``hresetn`` to
``u_cfg_sync.u_hclk_reset_sync.meta_q/D``, where the tester drives
``hresetn`` on pix_clk with no minimum input delay: data at 1.3074 ns
through the synchronizer's delay cell (``hresetn_sync_buffer13868``, a
clkdlybuf4s18_1, 0.126 ns), against 1.3081 ns required behind two
clkdlybuf4s50_1 balance cells on the capture clock. The flow's own view of
that extraction read +0.003 ns there, so no round had repaired it. Strip-12
met setup by +0.0366 ns and hold by +0.0121 ns (the same path); its one
open item is the tool item on ``HRDATA[19]``, which was tried again with
signoff 1.6d and still reads partial at ss.

The hold patch round (route-15)
-------------------------------

The base's final database now comes from a round after the clock round
(``flow/eco_hold.tcl``, ``make eco5``, commit 77f0f6d): on sign-off's
extraction of the clock round's database, each hold path under
``ECO_HOLD_PATCH`` (0.02 ns) in the flow's view gets the next slower delay
cell of the same footprint (clkdlybuf4s15_1, s18_1, s25_1, s50_1, all
3.68 x 2.72 um) in place of one on its data path, while setup stays within
the clock round's margin. No cell moves, so only the swapped cell's nets
are routed again. The first version crashed (signal 11) reading path points
after a slack query had freed them, and the second stopped on the cell's
dont_touch mark (ODB-0368); the round now reads the paths first and lifts
the mark for the swap only.

In route-15 (244 s with its route) the round found one endpoint under
0.02 ns and swapped ``hresetn_sync_buffer13868`` from clkdlybuf4s18_1 to
clkdlybuf4s25_1: hold +0.0023 to +0.0358 ns in its view, setup WNS
+0.0348 ns before and after; the route ended with 0 markers and 0 antenna
nets. ``signoff run --only slack`` on its final database (own ``--out``):
setup +0.0348 ns, hold +0.0334 ns, ``hresetn`` at ss in func +0.133 ns.
The strip ends at its clock round, since it meets that hold.

Sign-off of route-15 and strip-12
---------------------------------

``make signoff`` at commit 80c7d1b (route-15's views and the pending list
committed; every stage up to date, so only ``signoff run`` and the own
checks ran, 26 minutes):

::

    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN dpu_strip (not signed off): 30 passed; open: parasitics; not applicable: levels, faults, record
    own checks passed: strip:power_sources base:power_sources base:clock_report strip:clock_report strip:scan_shift strip:xcheck strip:outline strip:spef_nets base:scan_shift base:xcheck base:outline base:spef_nets strip:pin_compare

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's ``report.json`` and the own checks)
     - route-15
     - strip-12
   * - setup, worst over modes and corners (ns)
     - +0.0348 (``u_cordic.y_q[20]/D``, func, ss)
     - +0.0366
   * - hold, worst (ns)
     - +0.0334 (``hresetn`` to its synchronizer, shift and capture, ff)
     - +0.0121 (the same path)
   * - ``hresetn`` to ``u_cfg_sync.u_hclk_reset_sync.meta_q/D``, func, ss (ns)
     - +0.133 (``signoff run --only slack`` on the same database)
     - +0.159
   * - pix_clk insertion, skew at ss (ns)
     - 3.563, 0.367
     - 3.616, 0.604
   * - pix_clk mean arrival at ss, tt, ff (ns)
     - 3.274, 1.835, 1.200
     - 3.277, 1.834, 1.205
   * - hclk mean arrival at ss, tt, ff (ns)
     - 1.542, 0.851, 0.568
     - 1.583, 0.872, 0.582
   * - port skew (ns), clock slew at tt (ps)
     - 0.229, 121
     - 0.404, 127
   * - power, workload run, tt (mW)
     - 84.71
     - 85.26
   * - static IR drop, worst rail
     - 7.68 mV (0.43 %)
     - 6.09 mV (0.34 %)
   * - standard cells (um2), wire (um)
     - 490,838, 3,020,989
     - 492,889, 3,024,238
   * - utilization, aspect
     - 43.16 %, 2.4988
     - 49.35 %, 2.1867
   * - nets of the ss SPEF whole (``make spef-nets``)
     - 42,496
     - 42,559 (sign-off reads ``HRDATA[19]`` as partial: the tool item)
