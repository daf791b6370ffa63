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
  (``u_psum_ctrl.w0_valid_q`` never reset) still count as survivors, but we
  proved both equivalent at the outputs in func mode (see below). No test can
  kill them.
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

Reset mutants 28 and 101
------------------------

In its mutated netlist the sign-off ORs the register's asynchronous reset with
the mutant select, so the mutant register loads its D input on every pix_clk
edge, in reset or not. Both D inputs (``start_s1_q`` and ``w0_next``) are held
at 0 by the reset, and the reset synchronizer keeps the pix_clk reset asserted
for two edges after ``pix_rst_n`` rises. Between an assertion and the next
edge the mutant register keeps its old value, but everything that reads it is
in reset too.

The proof in ``tests/formal/`` places the spot window and the partial-sum
control, connected as in the top, beside a copy that contains the mutated
module. ``mutant_28.patch`` and ``mutant_101.patch`` move the register into a
process without reset, which gives the same flop as the sign-off's mutant
(same D, no reset). The copies share the reset synchronizer RTL with
``test_mode`` at 0 and every input, ``psum_read_data`` included. ``pix_clk``
and ``pix_rst_n`` are free, with ``pix_rst_n`` asserted at power-up.
SymbiYosys models both as asynchronous signals (``multiclock on``), so a reset
pulse between two edges is included, and so is a second reset at any time.
Both copies power up alike except in the two registers.

The claim is that the 108 output bits of the partial-sum control are equal in
every step. The spot window drives nothing else. Its ``row_start`` port alone
is not equivalent, because the mutant drives the old value until the first
edge in reset. We also assert that every other register is equal, and that the
two registers are equal while the synchronized reset is released. This makes
the claim provable by k-induction. Covers show that the mutant register does
differ at power-up and that the copies leave reset and report lost rows.

``tests/formal/run.sh --out build/formal`` runs seven tasks one after the
other in 37 s (smtbmc with yices, one thread each):

.. list-table::
   :header-rows: 1

   * - Task
     - Model
     - Expected
     - Result
     - Time
   * - ``m28``, ``m101``
     - func mode, k-induction depth 6
     - pass
     - pass
     - 14 s, 13 s
   * - ``m28_reach``, ``m101_reach``
     - func mode, covers
     - reached
     - lost rows reported at step 10
     - 2 s, 3 s
   * - ``m28_bypass``, ``m101_bypass``
     - test mode, k-induction depth 6
     - fail
     - fail at step 1, ``reloaded_registers_equal``
     - 1 s, 1 s
   * - ``m101_bypass_reach``
     - test mode, covers
     - reached
     - ``psum_write_enable`` differs at step 4
     - 3 s

The bad case (``tests/cases/formal_reset_bypass/``) is the same miter in test
mode, where ``pix_rst_n`` reaches the flops without the synchronizer and can
rise with no clock edge. Both proofs fail there. For 101 the outputs differ
two edges after the release. For 28 we found no output difference in test mode
within 14 steps (that cover run was stopped after 28 minutes). As we read the
RTL, the extra row that the mutant opens gets no segment and no row end before
the next row start or subframe end makes the copies agree again.

A variant in which ``w0_valid_q`` keeps its value through reset instead of
being reloaded (the reset branch dropped only) fails the func-mode proof at
step 4, where the synchronized reset is released. That one-off run is not
kept.

The proof does not cover test mode. The sign-off's own proof works on the
whole block from a start of zeros with ``test_mode`` free, and it decided
neither mutant, so the counts above are unchanged. The bench and the RTL were
not changed.
