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
