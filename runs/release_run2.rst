Second release run: crossings held in the test modes (route-8, strip-5)
======================================================================

``make signoff`` ran from a clean clone of commit 28f80f1 with an empty build
folder, on a new machine. The base ran with 8 threads and the strip with 6.
Against release 1.0 the layout takes ``hresetn`` at the AHB inputs' 9 ns, and
the flow repairs hold on the paths between the clocks, which shift and capture
now time in full. The later commits of the same session change only the
documents and the floorplan check, which no stage reads.

The strip went through its repair rounds, the clock round, the GDS and the
views in 379 minutes, and its ``signoff run`` was stopped before its DRC
step ended, so it has no verdict. The base was stopped in the antenna rounds
of its first repair round. ``signoff/pending`` is unchanged.

Stage times
-----------

From the stage logs (``done in``), in seconds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (route-8)
     - Strip (strip-5)
   * - synthesis
     - 31
     - (base's netlist)
   * - floorplan
     - 23
     - 26
   * - global placement
     - 675
     - 1,369
   * - placement
     - 132
     - 118
   * - trunk
     - 56
     - 125
   * - tree
     - 257
     - 265
   * - clock route
     - 207
     - 343
   * - global route
     - 256
     - 305
   * - detailed route
     - 8,886
     - 3,481
   * - first repair round, extraction
     - 227
     - 278
   * - first repair round
     - stopped in its first antenna round
     - stopped in its first antenna round

The base's detailed route spent an hour on one cluster: iterations 13 to 17
stayed at 57 to 60 markers and took 4 to 20 minutes each on few workers, and
a tail of 1 to 3 markers followed for another 35 iterations:

::

    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0267] cpu time = ..., elapsed time = 00:19:33
    [INFO DRT-0199]   Number of violations = 57.
    [INFO DRT-0267] cpu time = ..., elapsed time = 00:11:19

The strip's took 53 minutes to 0 markers. Both ended with 0 router markers
and left antenna nets for the repair rounds (181 base, 174 strip).

Hold between the clocks
-----------------------

With the hold exceptions kept to func, the tree stage's hold repair found the
crossings from hclk short, since the pix_clk tree is the longer one:

::

    [INFO RSZ-0046] Found 807 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.728 | -181.676 | cfg_amp_threshold[4]/D
        final |       0 |     496 |            0 |    +0.3% |  -0.000 |  -0.000 | u_cfg_sync.u_hclk_reset_sync.meta_q/D

That is the base, with 496 hold buffers; the strip found 790 endpoints
(-0.623 ns) in the same way. On the base's global route database, timed with
the mode constraints in OpenSTA on the placement estimate (a scratch script,
not sign-off), the crossings met hold in shift and capture:

.. list-table::
   :header-rows: 1

   * - Path, base global route
     - ss
     - ff
   * - hclk to pix_clk, capture and shift, worst (``cfg_amp_threshold[7]``)
     - +0.58 ns
     - +0.10 ns
   * - ``hresetn`` to its synchronizer, capture hold
     - +0.32 ns
     - +0.01 ns
   * - ``hresetn`` to its synchronizer, func, 12 ns bound with 9 ns outside
     - +0.20 ns
     - +2.04 ns
   * - ``u_cfg_sync.grid_changed_q``, func, 12 ns bound
     - +0.01 ns
     - met

The last row is a crossing whose padded path now lies close to its bound.

Timing before the repair rounds
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Strip
   * - setup at global route, after repair
     - -0.294 ns (8 endpoints)
     - -0.232 ns (3 endpoints)
   * - hold at global route, after repair
     - +0.024 ns
     - +0.059 ns
   * - antenna nets after global route
     - 9
     - 15
   * - pix_clk at ss, global route
     - 3.201 to 3.661 ns, latest unpadded 3.600 ns
     - 3.210 to 3.666 ns, latest unpadded 3.666 ns
   * - pix_clk at ss on sign-off's extraction of the detailed route
     - 3.155 to 3.629 ns, latest unpadded 3.502 ns
     - 3.013 to 3.559 ns, latest unpadded 3.545 ns
   * - after the first round's balance
     - 3.189 to 3.544 ns (437 swaps)
     - 3.013 to 3.568 ns (500 swaps)
   * - setup in the first round's view, before and after repair
     - -0.348 ns (24 endpoints), then +0.054 ns
     - -0.184 ns (25 endpoints), then -0.004 ns (2 endpoints)
   * - hold buffers of the first round
     - 54
     - 68

Where the repair rounds' time goes
----------------------------------

Each first round's own route of its changed nets ended clean after a
DRT-1231 restart (base 21 minutes, strip 24 minutes). The antenna rounds of
``flow/antennas.tcl`` then cost far more than in the trials on a first route,
where a round took about 4 minutes. The strip's rounds, from its stage log:

.. list-table::
   :header-rows: 1

   * - Round
     - Antenna nets
     - Diodes
     - Route of the round
   * - 1
     - 178
     - 403
     - 25 min
   * - 2
     - 40
     - 152
     - 41 min
   * - 3
     - 24
     - 69
     - 19 min (4,194 markers in its first iteration, mostly met1 to met3 shorts)
   * - 4
     - 11
     - 27
     - 21 min
   * - 5
     - 6
     - 17
     - running when the run was stopped

The base's first antenna round placed 364 diodes on 183 nets, and its route
was still at 93 markers after about 90 minutes.

So the rounds converge, but the diodes' routes are not cheap on a repaired
database: the router works over far more than the nets taken up. The cause
was not traced in this run. At these rates one repair round takes two hours
or more, and the whole ``make signoff`` from an empty build does not fit in
one session.

Strip sign-off, stopped before the end
--------------------------------------

The strip's ``signoff run`` (``build/signoff_own/strip/signoff.log``) had
judged every group but DRC when it was stopped:

- Hold passed in every mode at ss and ff, shift and capture included, and
  so did recovery, removal, the crossings, routing, antenna, LVS, IR drop and
  the gate-level runs.
- Setup missed by 0.045 ns at one endpoint in func at ss
  (``cfg_weight_r[1]`` to ``u_vote.u_score.extra_q[16]``), against release
  1.0's -0.099 ns at 6 endpoints.
- The port-skew row of ``signoff/pending`` no longer fails, so the clocks
  group failed on the stale row itself.
- The ss extraction read one port net as partial again, now ``HRDATA[19]``
  (the tool item of ``signoff/pending``).
- ``rebuilt`` failed, since the committed views are release 1.0's.

Not run or not checked
----------------------

- No verdict: the strip's sign-off was stopped in DRC, and the base's never
  started. Figures outside the strip's sign-off section are not sign-off's.
- The own checks did not run, and the new views were not committed.
