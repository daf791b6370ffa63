Design review
=============

The architecture plan was reviewed before design work by reviewers who took no
part in it and had only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. A second reading of
the plan against the requirements added DR-13 to DR-18. A later reading of the
pixel pin plan against the requirements and the floorplan added DR-19, and a
proof on the frozen RTL added DR-20. The clock plan of the routed and held
trunk, the flow's own hclk tree and the placed ``hresetn`` synchronizer was
read against the requirements and the plan alone, which added DR-21 to DR-26. Each row gives the failing case, its
severity, the fix now in the specification, and the bench run
(``+test=NAME``), flow step or proof that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Events crossing as toggles: a reset of one domain flips a toggle and
       the other side sees an event that never happened, and two events
       12.25 ns apart cancel inside one hclk period.
     - serious
     - Counters cross as snapshots. An interrupt bit rises when a counter
       differs from the previous snapshot, and the first snapshot after
       either reset only sets the baseline.
     - ``pix_reset``, ``hclk_reset`` (no interrupt after a reset alone),
       ``markers`` (errors on consecutive lines counted exactly)
   * - DR-2
     - ``hresetn`` during a pending commit clears the shadow set while the
       pix_clk side copies it, and a stale acknowledge then completes the
       next COMMIT at once.
     - serious
     - The pix_clk side synchronizes an hclk-in-reset flag and marks a copy
       near it as suspect. The hclk side leaves reset waiting for the
       acknowledge to read low and answers COMMIT and configuration writes
       with ERROR until then.
     - ``hclk_reset``
   * - DR-3
     - With no frame blanking the last rows of frame N are voted after frame
       N+1 has started, so a single copy at the ingest's frame start gives
       them N+1's ranges and weights.
     - serious
     - Two-part copy: front-end fields at the frame start, back-end fields
       once the earlier frames' results have left.
     - ``commit_boundary``
   * - DR-4
     - A grid past the frame edge, a short line or a short subframe leaves
       rows that never complete, so fewer than 2,048 results leave and
       unwritten partial sums are read.
     - serious
     - Grid clamped at the copy. Rows not complete at the end of a subframe
       are closed as lost. A valid bit per partial-sum word makes a word that
       was never written read as zero.
     - ``grid_extremes``, ``markers``
   * - DR-5
     - A wrap-count table shorter than K leaves identical filler candidates
       that match their neighbours exactly and win.
     - serious
     - Empty slots (0xFFFF) never win and are left out of neighbour minima.
     - ``table_short``
   * - DR-6
     - A weak spot or a lost row cannot be marked in a full record, so stale ring
       entries are scored and depth 0 is written into the hypotheses.
     - serious
     - The lattice writes a wholly empty record for a weak or lost spot. It
       leaves with depth 0 and confidence 0, counts as outside for its
       neighbours and writes an empty hypothesis.
     - ``backpressure``, ``table_short``
   * - DR-7
     - At K = 5 the ring holds 4 rows, so the stated stall tolerance of 4 row
       periods does not hold.
     - serious
     - Tolerance stated for the chosen K. At K = 3 the ring holds 8 rows and
       absorbs 6 periods at the narrowest grid.
     - ``backpressure``
   * - DR-8
     - A stock clock tree from the southwest corner to the east end of the
       north band reaches 3.9 to 4.1 ns against 3.8 ns.
     - serious
     - Every pix_clk sink within about 4.1 mm of the root, none in the strip.
       A placed trunk of at most 2.0 ns and leaves of at most 1.3 ns.
     - floorplan trunk timing, insertion-delay script after the tree
   * - DR-9
     - A tree within 0.7 ns of skew can still leave the port registers more
       than 0.5 ns from the mean arrival.
     - serious
     - Port registers share one tap depth, aimed at 0.35 ns from the mean.
     - sign-off clocks check
   * - DR-10
     - With every met5 strap a supply pin the static drop cannot reach 3 %.
     - serious
     - The drop analysis feeds each met5 strap only at its two ends.
     - sign-off ir check with edge feed points
   * - DR-11
     - An AHB-Lite ERROR needs a cycle with HREADYOUT low, so "no wait
       states" cannot hold for every response.
     - minor
     - OKAY has no wait states. ERROR takes the two-cycle response.
     - ``ahb``
   * - DR-12
     - Macro gaps of 20 um leave row pieces with no tap, and depth pins at
       mid-edge face a macro.
     - minor
     - Gaps of 40 to 60 um, soft-blocked; narrow rows blocked; depth pins
       centred on the spine.
     - floorplan check in CI, sign-off tap rule
   * - DR-13
     - A commit's front-end part is taken at frame N+1's start while the
       back-end part waits for a "last result" that can mean either frame N
       or N+1, so one frame is unwrapped with new gains and old ranges.
     - serious
     - The front-end copy arms the back-end copy for that frame, which is
       taken once every earlier frame's results have left. The lattice holds
       that frame's f2 rows until then.
     - ``commit_boundary``
   * - DR-14
     - ``hresetn`` between the two copies leaves new front-end and old
       back-end fields, and the suspect mark only looked 4 cycles past a
       copy.
     - serious
     - The flag cancels a pending back-end copy and marks suspect from the
       front-end copy until 4 cycles after the back-end copy.
     - ``hclk_reset``
   * - DR-15
     - Hypotheses stay valid across a commit that changes the depth unit or
       the grid, and the false depth persists.
     - serious
     - Such a commit clears the hypothesis-valid flag at its back-end copy.
       The flag is set again after one complete frame.
     - ``hyp_clear``
   * - DR-16
     - A skipped subframe leaves f0 phases in the list as if f1 were
       measured, and a frame start during f1 gives a frame with no results.
     - serious
     - Skipped subframes are passed whole as lost rows, in order. After
       reset or enable, pixels are dropped until a frame start.
     - ``markers``
   * - DR-17
     - An AHB access in the first cycle after ``hresetn`` meets a slave still
       held in reset by its synchronizer and is lost.
     - serious
     - ``hresetn`` is released synchronously to hclk, as AHB-Lite requires,
       and resets the slave directly. Its release is timed as recovery and
       removal.
     - ``hclk_reset``
   * - DR-18
     - With the threshold at 0, a row lost in f0 or f1 reaches the lattice
       with amplitude 0 and an invalid phase and gives false depths.
     - serious
     - Amplitude 0 gives an empty record whatever the threshold.
     - ``table_short``
   * - DR-19
     - None found for the 103 pixel pins grouped at x 200 to 1,220. On the
       0.46 um met2 tracks the pins land 9.66 to 10.12 um apart, so 20 free
       tracks lie between pin shapes of 0.28 um. The span ends 2.4 mm short
       of the strip and is on the other edge from the clock pins. A global
       placement with these pins puts the input registers at x 287 to 969,
       and the longest pin-to-register run is 0.31 mm (1.91 mm in route-4),
       well inside the 6.9 ns window. Its global route has no overflow, and
       the 23 nets from the pins over the partial-sum macro take about a
       tenth of the horizontal tracks in the 103 um above it. The
       requirements give the pixel ports the north side and no span.
     - none
     - none
     - floorplan check in CI (pin span, order, strip keep-out), next route
   * - DR-20
     - The two-entry segment queue of the partial-sum control never holds an
       entry, whatever the inputs. The spot window sends a segment only on
       the second pair of a window, and that pair never starts another, so
       two segments are at least two clocks apart, and a segment takes two
       clocks. The queue's two 40-bit entries and its count, which stays 0,
       are logic that no input reaches, and a mutant that holds the count's
       upper bit at 0 cannot be caught.
     - minor
     - None in the frozen RTL. A later revision can drop the queue.
     - proof task ``queue`` in ``tests/formal/`` (spot window and
       partial-sum control, every input free)
   * - DR-21
     - The trunk budget of 2.0 ns from the pin to a tap cannot hold for the
       spine's east taps. A clkbuf_16 stage that drives 1,100 um of met3 and
       the next stage takes about 0.6 ns at ss, not the 0.5 ns/mm that the
       budget assumed, and a tap 3.4 to 4.0 mm from the pin needs the root
       and three repeaters: 2.2 to 2.4 ns, which leaves about 0.2 ns of the
       3.8 ns insertion limit for the leaf's overrun and the routed wires.
     - serious
     - None yet. The built trunks take up to 2.294 ns (base) and 2.385 ns
       (strip) at the tree stage, and the trunk report flags every tap over
       2.0 ns. The leaves of the latest taps take 1.2 to 1.3 ns, so the
       insertion limit still holds at the tree stage. Stages of 1,500 um
       instead of 1,100 um were tried and made both outlines' latest leaf
       0.1 ns later, since the paths bend round the macros.
     - trunk report of the tree stage (over-budget flag), clock report at
       sign-off (insertion delay at every corner)
   * - DR-22
     - The pin's net carries nine root buffers, which loads the clkbuf_8
       that the constraints put on the clock ports with about 0.13 pF and
       costs 0.26 ns at ss. No budget held that stage.
     - serious
     - The trunk planner counts the pin's stage at 0.022 ns for each root
       buffer, against 0.04 ns whatever it drove before, and weighs a new
       root against a longer first stage. Insertion counts from the pin,
       with the constraints' driving cell, and the pin's stage is part of
       the trunk budget.
     - clock report at sign-off (insertion from the pin)
   * - DR-23
     - ``hresetn`` to the first stage of its pix_clk synchronizer has 3 ns
       at ss under the 12 ns crossing bound, less the mean hclk arrival
       (1.76 to 1.96 ns from the plan's hclk tree), the path and a setup
       of 0.61 ns on sdfrtp_1. The same path is timed for hold at ff in
       capture mode from pix_clk's mean, and when the first stage is padded
       late of that mean, no delay cell meets both checks once the mean
       hclk arrival passes about 1.6 ns.
     - serious
     - Both stages are placed beside the pin, and the first takes the reset through its own clkdlybuf4s18_1 on the port
       net, which repair leaves alone. A flag from an hclk flop, as the
       review proposed, changes the frozen RTL and was not taken.
     - setup under the crossing bound and capture hold at ff at sign-off,
       global route report (``u_cfg_sync.u_hclk_reset_sync.meta_q/D``)
   * - DR-24
     - About nine in ten hclk registers are gated. The ungated port
       registers (read data, ready, response, ``irq``, address phase) had no
       structure in the plan, and hung on the pin's buffers they would sit
       about 0.6 ns ahead of the mean arrival, against 0.5 ns.
     - serious
     - hclk's leaves are balanced on its latest leaf like pix_clk's, so the
       ungated leaves are padded to the gated ones.
     - port-register skew of hclk at sign-off
   * - DR-25
     - The clock gate section placed each gate below a tap. A tap, a gate, a
       root and the leaves take about 2.0 ns at ss, against the 1.3 ns leaf
       budget.
     - minor
     - The text now gives the built form: each pix_clk gate and clone is a
       trunk endpoint with no tap ahead of it.
     - tree report of the tree stage (tap or gate to leaf)
   * - DR-26
     - The depth pins were said to be centred on the spine at y 544.2. The
       36 pins from y 456.7 to 623.3 are centred at y 540.0.
     - minor
     - The text gives the span and its centre. The pins stay where they
       are, since the strip outline keeps their order and spacing.
     - floorplan check in CI (pin span)
