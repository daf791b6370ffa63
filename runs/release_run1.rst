First release run of the held clock routes (route-7, strip-4)
============================================================

``make signoff`` ran from a clean clone of commit 3ae2e6f with an empty build
folder, on a machine whose stage cache was empty too. The base ran with 8
threads and the strip with 6, side by side once the base's global placement
had written the scan netlist. This is the first run of the flow with the
clock nets routed first and held (``runs/clock_route.rst``) to go past the
detailed route. The next commit changed only the documents; the one after
it changes where antenna diodes are placed (below).

The run was stopped before any sign-off step. The strip's part ended in the
antenna rounds of its first repair round, 4 h 55 min after the start, when a
command meant to end trial processes matched its router too. The base's
part was then stopped in the fourth route of its detailed route stage,
since it could not end within the session and the antenna repair had been
replaced (below). No sign-off verdict came from this run.

Stage times
-----------

From the stage logs (``done in``), in seconds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (route-7)
     - Strip (strip-4)
   * - synthesis
     - 28
     - (base's netlist)
   * - floorplan
     - 19
     - 17
   * - global placement
     - 481
     - 752
   * - placement
     - 84
     - 62
   * - trunk
     - 35
     - 49
   * - tree
     - 168
     - 134
   * - clock route
     - 130
     - 140
   * - global route
     - 124
     - 121
   * - detailed route
     - not ended (stopped in its fourth route after 4 h 40 min)
     - 10,170
   * - first repair round, extraction
     - not reached
     - 140
   * - first repair round
     - not reached
     - not ended (stopped in the antenna rounds of its route)

So the layout reaches the detailed route in 25 minutes, and the detailed
route takes the rest.

Where the detailed route's time goes
------------------------------------

The first detailed route of each outline ends clean. A trial of the same
stage from the strip's global route database, with 6 threads and the
release run beside it, took 2,319 s to 0 markers, and then found 142 nets
over the antenna ratios, the same figure as the release run. Then come up to
three antenna rounds, each a ``repair_antennas`` and a detailed route:

::

    [INFO ANT-0002] Found 142 net violations.
    [INFO GRT-0015] Inserted 746 diodes.
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 23415.

Each round routes most of the design again, so it costs about as much as the
first route, and its last iterations run one worker for a long time. One
"guides tiles" iteration of the strip's second route took 38 minutes with
cpu time equal to elapsed time, over 84 to 99 markers on met1 and met2:

::

    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0267] cpu time = 00:38:40, elapsed time = 00:38:37

The strip's rounds found 142, 44, 13 and 10 nets (746, 336 and 119 diodes),
and the stage ended with 10 antenna nets and 0 markers. The base's found 169,
42 and 26 nets (847, 356 and 174 diodes), its second route took 59 minutes
and its third 43 iterations, and its fourth was running when the run was
stopped. The repair rounds' own routing stage
runs the same antenna rounds.

Two trials did not help:

- The antenna round in a session of its own, started from the database that
  the first route wrote, gave the same route again (23,438 markers in its
  first iteration after 749 diodes). So the second session is not the cause.
- A ratio margin of 70 % instead of 30 % in the global route stage's antenna
  repair inserted 12,665 diodes in its first iteration instead of 6,417, and
  stopped with ``ODB-0373`` on a kept SRAM pin net. It was not kept.

The wall time of ``make signoff`` is therefore set by the antenna rounds of
the detailed routes, more than by the number of repair rounds.

Diodes placed like a repair round's cells
-----------------------------------------

The repair rounds route only the nets of the cells they add or move, and
their routes take minutes. ``flow/antennas.tcl`` now does the same for
antenna diodes: it reads the antenna report, puts diode_2 cells beside each
violating gate pin, legalizes only those, takes up only their nets and
routes them in the incremental global route. It gives a pin as many diodes
as its worst ratio asks for under the kit's rule (above the first step, 400
more per um2 of diode area on a metal's side area). Trials on the strip's
first route (this run's ``5_1_grt.odb`` routed again, 6 threads, with the
release run beside them):

.. list-table::
   :header-rows: 1

   * - Round
     - Antenna nets before
     - Diodes
     - Nets routed again
     - Route
     - Markers after
   * - 1, own session
     - 142
     - 178 (one a pin)
     - 142
     - 270 s (after a DRT-1231 session)
     - 0
   * - 2, own session
     - 31
     - 32 (one a pin)
     - 32
     - 234 s
     - 0
   * - 3, same session as a route
     - 15
     - 15 (one a pin)
     - 15
     - 205 s
     - 0
   * - 4, same session, counted diodes
     - 10
     - 60
     - 10
     - 241 s
     - 0

Four rounds left 4 nets, against 10 after the stock stage's three rounds of
about an hour each. Routes in a session of their own stopped once with
DRT-1231 on ``cfg_tap_offset[3]/RESET_B``, which the repair rounds' routing
stage already handles by taking up that cell's nets and starting again.

So the routing stage now checks antennas without repairing them, and the
repair rounds' routing (``flow/eco_route.tcl``) places the diodes, up to six
rounds of them, in every repair round and the clock round. That version has
not run in a whole flow yet.

One trial of the new ``flow/eco_route.tcl`` ran on the strip's first repair
round input of this run (``5_2_eco_grt.odb``, with its extraction). Its route
of the round's 2,447 nets stopped once with DRT-1231 on
``shadow_wrap_table[54]/RESET_B``, as in the release run, and the second
session took about half an hour to 0 markers, its tail in "guides tiles"
iterations. The first antenna round then found 31 nets and placed 103
diodes, and its route still stood at 337 markers in its 11th iteration after
7 minutes when this record was written. So the repair rounds' own routes
and the counted diodes in a dense round still cost tens of minutes, and the
next empty-build run will show the whole.

Clock figures
-------------

pix_clk at ss, late arrival of the rising edge from the pin:

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Strip
   * - tree stage, placement estimate
     - latest tap or gate leaf 3.694 ns
     - latest leaf 3.671 ns
   * - global route, after repair
     - 3.201 to 3.661 ns, latest unpadded 3.599 ns
     - 3.207 to 3.664 ns, latest unpadded 3.664 ns
   * - sign-off's extraction of the detailed route, before balancing
     - not reached
     - 3.047 to 3.612 ns, latest unpadded 3.529 ns
   * - after the first round's balance
     - not reached
     - 3.047 to 3.629 ns (473 swaps among 520 delay cells and 46 roots)

On the strip, the latest unpadded leaf on sign-off's extraction is 3.529 ns.
Strip-2 had 4.045 ns at the same step, when its trunk nets were laid up to
2.3 times their box. The held routes keep the trunk on its estimate, and the
extraction comes 0.135 ns under the global route's figure.

Setup on sign-off's extraction of the strip's detailed route was -0.165 ns
on 32 endpoints (``u_vote.u_score.extra_q[16]``), and the first round's
repair took it to +0.006 ns in its own view, with 79 hold buffers. At global
route the ``hresetn`` path to its synchronizer met the 12 ns bound by
+0.20 ns (base) and +0.01 ns (strip).

Tree trials
-----------

The strip's latest leaves at the tree stage are the clones of the scorer's
pipeline gate, three trunk stages east of the pin (2.363 ns at the gate,
then 0.438 ns in the gate, 0.463 ns in the root buffer that drives 16 leaf
buffers and 0.402 ns in a leaf). Two tree-stage trials from the strip's
trunk database changed nothing: the tree builder given clkbuf_8 beside
clkbuf_16, and a cluster diameter of 100 um instead of 60 um. Both built the
same tree, latest leaf 3.671 ns.

Not run
-------

No sign-off step ran: the base's repair rounds, its clock round, both
outlines' final stages, GDS and views, ``signoff run``, the own checks and
the pin comparison. The repair rounds' timing and clock figures after the
first round, and the RSZ-0074 question on a third strip round, are
therefore still open.
