ECO stage on sign-off's parasitics
==================================

The routed database is repaired once more on the parasitics that sign-off
itself extracts, and only what the repair touched is routed again. The stage
sits between detailed route and fill, so ``make final`` and ``make signoff``
run it.

How it runs
-----------

- ``eco_parasitics``: ``signoff run signoff/dpu.toml --only parasitics -D
  layout=5_route`` extracts ``5_route.odb`` as sign-off does (maximum RC at
  ss, minimum at ff, sign-off's via resistances) into
  ``build/flow/base/eco_parasitics``.
- ``flow/eco.tcl`` reads both SPEFs by ``read_spef -corner``, repairs slew and
  capacitance with 10 % margins, setup with 0.05 ns and hold with the flow's
  0.1 ns, and legalises with every unchanged cell locked. The wires of every
  net whose pins changed or moved, and of the nets of cells within 3 um of a
  changed one in the same row, are taken out, and the incremental global
  route gives them new guides (``5_2_eco_grt.odb``).
- ``flow/eco_route.tcl`` runs the detailed route, then up to three antenna
  rounds. When the router stops with DRT-1231, the session takes up the wires
  of the named cell's nets, writes the database and ends with status 3, and
  make starts a new session on it, up to six times.

The new sessions are the fix for the stop that kept the ECO out of the chain
(route-3 and route-4). In the same session, a second detailed route after
DRT-1231 did not converge: a trial on route-4 stood at 4,929 markers from
the 4th to the 47th iteration and was stopped.

Trial on route-4
----------------

The stage's scripts were run on a copy of route-4's ``5_route.odb`` with
sign-off's SPEF of that database (6 threads, ``build/eco_try``). The flow's
own log lines:

::

    [INFO RSZ-0034] Found 144 slew violations.
    [INFO RSZ-0036] Found 21 capacitance violations.
    [INFO RSZ-0038] Inserted 150 buffers in 142 nets.
    [INFO RSZ-0032] Inserted 42 hold buffers.
    eco: 270 cells new, resized or moved, 967 nets to route again
    [ERROR DRT-1231] Pin shadow_tap_offset\[120\]/RESET_B does not have access point
    eco: shadow_tap_offset\[120\]/RESET_B has no access point, 5 nets of it taken up
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 router markers, 0 antenna nets

The second session routed clean. Antenna checks after it found 79, 14 and 5
nets in turn, and the third round left none. The stage took about 34 minutes:
5 for the repair, 4 for the first route session and 25 for the second with
its antenna rounds.

.. list-table::
   :header-rows: 1

   * - Figure, ss, sign-off's SPEF
     - Before the ECO
     - After the repair
   * - worst setup slack, pix_clk and hclk groups
     - -0.329 ns (HRDATA)
     - +0.047 ns
   * - slew and capacitance lines over the limit
     - 286
     - 7

The "before" slack leaves out two antenna diodes on the ``scan_en`` net,
which the flow's SDC bounds at 30 ns and which read -1.764 ns. Sign-off holds
``scan_en`` constant in every mode and does not time that net. The trial's
sign-off run was not made, so its slack is the stage's own figure only.

In route-5
----------

On route-5's routed database the stage ran in the chain to the GDS
(``make final NUM_THREADS=8``). Its first attempt stopped in legalisation:

::

    [WARNING DPL-0011] Padding check failed (2).
    [ERROR DPL-0033] detailed placement checks failed.

Two tie cells had been locked, and new cells were legalised beside them
inside their 1-site padding, which keeps conb_1 clear of npc.2. Tie cells
are now left free with the new ones. The second attempt:

::

    [INFO RSZ-0034] Found 37 slew violations.
    [INFO RSZ-0036] Found 4 capacitance violations.
    [INFO RSZ-0039] Resized 33 instances.
    [INFO RSZ-0038] Inserted 6 buffers in 23 nets.
    [INFO RSZ-0094] Found 14 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 63 hold buffers.
    eco: 116 cells new, resized or moved, 570 nets to route again
    eco: 0 router markers, 1 antenna nets

No DRT-1231 stop came this time, so one route session did it all. The three
antenna rounds found 32, 10 and 3 nets, and one net (``net13306``) is left.
The stage took 2,494 s.

.. list-table::
   :header-rows: 1

   * - Figure, ss, sign-off's SPEF of ``5_route.odb``
     - Before the ECO
     - After the repair
     - After the route
   * - worst setup slack
     - -0.258 ns (``u_cordic.y_q[20]``)
     - +0.055 ns
     - -0.202 ns (``u_cordic.x_q[16]``)
   * - setup TNS
     - -0.758 ns
     - 0
     - -0.306 ns
   * - worst hold slack
     - 0.048 ns
     - 0.100 ns
     - 0.100 ns
   * - slew and capacitance lines over the limit
     - 242
     - 25
     - not reported

The "after the route" column reads the same SPEF again: the nets that the
ECO routed anew keep their old figures, and new nets have none. Of the 25
lines left after the repair, 18 are one net from a shadow register to
``cfg_vote_t[7]/D`` with 17 antenna diodes on it (1.89 ns), which the repair
could not buffer.
