Release 1.0: sign-off of both outlines from a clean checkout
============================================================

``make signoff`` ran from a clean checkout of commit aeded0d, once with
``OUTLINES=base`` and once with ``OUTLINES=strip``, side by side, with
``build/`` linked to the stage cache of the working build and the locked
limits beside the checkout. Every stage of both outlines was up to date: its
stamp, a digest of its input files, its settings and its command, matched,
so no layout stage ran again, and the runs judged the databases that the
commits before had built:

- **route-6c**, the base: route-6's layout after its three repair rounds and
  the clock round (``runs/route6.rst``, ``runs/clock_round.rst``);
- **strip-2c**, the strip: strip-2's layout after its two repair rounds and
  the clock round (``runs/strip.rst``, ``runs/clock_round.rst``).

An empty build folder builds both outlines again from the committed files;
that was not run for this release. Two earlier trial runs of ``make signoff``
in this form were stopped within a minute, after their first stages had
started again: the script took make's exported thread count (4) for both
outlines, and then make's exported netlist of the base for the strip. Both
are mended in the commits before aeded0d, and the stopped stages' databases
and stamps were restored (the strip's from its saved copy; the base's
floorplan, run again with its own thread count, came out byte-identical to
the file in place).

Verdicts
--------

::

    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN dpu_strip (not signed off): 28 passed; open: parasitics, slack, clocks; not applicable: levels, faults, record

The base is signed off. The strip's open checks are each under a row of
``signoff/pending`` (below). Routing, DRC (236 KLayout rules), LVS (504,522
and 502,418 instances compared, 0 opens and 0 shorts), antenna and the
frozen netlist check pass on both.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Own check
     - base
     - strip
   * - power sources match the floorplan
     - pass
     - pass
   * - clock report at ss, tt and ff (``make clock-report``)
     - pass: pix_clk 3.779 ns, skew 0.649 ns at ss
     - open (``own:strip:clock_report``): 4.128 ns, skew 1.112 ns at ss;
       skew 0.651 ns at tt, 0.431 ns at ff
   * - scan shift through all 8 chains, final netlist
     - pass (see below)
     - pass
   * - no unknown control output after reset (``make xcheck``)
     - pass
     - pass
   * - outline and utilization
     - pass, 43.19 %, aspect 2.4988
     - pass, 49.50 % (48 +- 2)
   * - every net of sign-off's ss SPEF whole (``make spef-nets``)
     - pass, 41,991 nets
     - pass, 42,768 nets
   * - pins against the base (``make pin-compare``)
     - n/a
     - pass

The base run's scan-shift step could not run: the two runs built the
Verilator model in the same folder (``build/scan/shift``) at the same time,
and the base's compile lost its dependency files. The step's make target,
``make scan-shift NETLIST=build/flow/base/6_final.v``, run alone afterwards
from the same checkout, passes (963, 963, 963, 962, 963, 963, 350 and 350
flops), and so does the strip's, run alone again. ``make signoff`` runs the
outlines one after the other, where the folder is not shared.

The base was then signed off once more on its own, ``OUTLINES=base make
signoff`` from a clean checkout of commit 104e3bd (the commit that records
the runs above; the flow is that of aeded0d). Every stage was up to date
again. It ended ``SIGNOFF PASS dpu: 30 passed; not applicable: frozen,
levels, faults, record`` with the same figures to the last digit, and its
own checks all passed, scan shift included::

    own checks passed: base:power_sources base:clock_report base:scan_shift base:xcheck base:outline base:spef_nets
    own checks open (signoff/pending): none
    own checks failed: none

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv``)
     - base, route-6c
     - strip, strip-2c
   * - setup slack, worst over modes and corners (ns)
     - +0.028
     - -0.099 (6 endpoints, func, ss)
   * - hold slack (ns)
     - +0.049
     - +0.062
   * - pix_clk port registers from the mean, ss (ns)
     - 0.445 (limit 0.5)
     - 0.830, 1 of 187 over
   * - clock-pin slew at tt, worst (ps)
     - 140
     - 133
   * - pix_clk mean arrival at ss, tt, ff (ns)
     - 3.450, 1.925, 1.263
     - 3.704, 2.074, 1.357
   * - hclk mean arrival at ss, tt, ff (ns)
     - 3.295, 1.819, 1.191
     - 3.331, 1.828, 1.196
   * - standard-cell area (um2)
     - 492,605
     - 502,240
   * - die area (um2)
     - 7,117,590
     - 6,232,860
   * - wire length (um)
     - 3,124,490
     - 3,148,230
   * - power, workload run, tt (mW)
     - 85.12
     - 85.86
   * - static IR drop, worst rail
     - 7.68 mV (0.43 %), VDD
     - 6.13 mV (0.34 %), VDD

Open items of the strip
-----------------------

Each stands in ``signoff/pending`` with its figure and cause.

- **Setup**, -0.099 ns on 6 endpoints at ss in func (``u_cordic.y_q[11]`` to ``u_cordic.x_q[16]``). The clock round's skew swaps took it from -0.191 ns
  until no swap on the worst paths' clocks helped. No repair round can
  follow the clock round in the strip: each one after the second stops in
  ``repair_timing`` with RSZ-0074 on net ``_21041_`` (the global route of
  the net reaches one of its pins), in strip-2's third round and in a repair
  round after the clock round.
- **pix_clk insertion, skew and port skew.** The gated trees of
  ``u_vote.u_score`` in the spine sit behind trunk nets that the router laid
  up to 2.3 times the box of their pins, and set the latest leaf at
  4.045 ns before padding; the balance lifts the mean towards it and leaves
  port registers near the clock pin early. Three attempts: the base's trunk
  and tree settings (strip-1, strip-2); gated trees without their root
  buffer (tree stage, latest leaf 4.180 ns, not kept); and the detoured
  trunk nets taken up and routed again, which the router laid on the same
  paths (``runs/clock_round.rst``).
- **Parasitics**, the tool item on ``HRDATA[21]`` at ss, tried again with
  signoff 1.6d; ``make spef-nets`` stands in and passes.
