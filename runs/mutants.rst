Mutants
=======

``signoff run signoff/dpu.toml --only mutants -j 6`` draws 30 mutants over
all modules and 20 more in control logic, from the RTL text (the draw is
fixed by the RTL, seed 0).

.. list-table::
   :header-rows: 1

   * - Bench
     - All (26 needed)
     - Control (14 needed)
   * - ten runs as first integrated
     - 24 of 30 (1 more proved equivalent)
     - 13 of 20
   * - with the checks below
     - 28 of 30
     - 18 of 20
   * - with a grid-moving commit cancelled by ``hresetn``
     - 28 of 30 (1 more proved equivalent)
     - 19 of 20

Checks added, each written from the specification and seen to fail on a
hand-mutated copy of the RTL:

- STATUS reads exactly 0x10 in the first hclk cycle after power-up and after
  ``hresetn``, and never an older snapshot afterwards (mutants 18, 24, 94).
- A COMMIT in the second hclk cycle after ``hresetn`` still gets ERROR (94).
- Every shadow register keeps its value across repeated reads and an
  unrelated write (108).
- Segments with idle cycles between their two pairs still sum whole (103).
- Spots whose amplitude reaches the threshold only in the last CORDIC
  iteration keep their candidates (16).
- A lost even row's writes in flight at a subframe end leave the next
  subframe's sums in the same bank alone (107).
- A commit pending at a frame start holds that frame's f2 rows while the
  output is stalled, so the frame runs wholly with the new configuration (26).
- In the ``hclk_reset`` run the commit between the copies moves the grid
  (origin x 3 to 7). STATUS reads SUSPECT with HYP_VALID 0 halfway through
  the results of the next frame, because the last row of the earlier frame
  was still being scored at the cancel, and HYP_VALID reads 1 after the last
  frame (95).
- ``hresetn`` falling one cycle after the last result of a frame, just after
  the back-end copy, must leave STATUS.SUSPECT set. The reset used to fall
  three cycles later and reached only the last cycle of the window.

Survivors, listed as weaknesses of the bench:

- 28 (``u_spot_window.row_start`` never reset) and 101
  (``u_psum_ctrl.w0_valid_q`` never reset): both are reloaded on every clock
  edge during reset from signals that reset holds, and the reset
  synchronizer gives at least two edges, so we see no input that shows them.
  Not proved.
- 5 (``u_psum_ctrl.queue_count_q[1]`` stuck at 0): the segment queue never
  holds even one entry, whatever the input. The spot window sends a segment
  only on the second pair of a window, and that pair never starts another
  segment, so ``seg_valid`` is never high in two consecutive clocks. A
  segment takes two clocks, so the next one always finds the pipeline free.
  A one-off k-induction proof (SymbiYosys, spot window and partial-sum
  control together, every input free, not kept in the repository) holds
  ``queue_count_q`` at 0, and it fails as soon as an extra free segment input
  is ORed in. A probe in all ten runs saw no back-to-back segments. No test
  can reach it. The queue could be removed from the RTL.
