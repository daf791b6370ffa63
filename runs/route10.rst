Repair rounds with their own diodes (route-9 to route-12, strip-6 to strip-9)
=============================================================================

These runs start from the detailed routes of route-8 and strip-5
(``runs/release_run2.rst``), kept in the stage cache, and run the repair
rounds again with the flow changed three times in one session. The base ran
with 8 threads and the strip with 6, side by side, by ``make final views``
for each outline.

- **route-9, strip-6** (commit 6f72b63): the antenna diodes go in with each
  repair round's own edits and share its route; only the clock round routes
  again for diodes alone. Stopped in the second repair round (base) and in
  the second round's extraction (strip), since the first rounds' routes came
  out far slower than their own views said (below).
- **route-10, strip-7** (commits 257f4a6 and 4765ee8): as route-9, with the
  placement estimate for the nets that the repair changes, old guides back
  for detoured nets, diodes without their row neighbours' nets, and no buffer
  removal in the setup repair.
- **route-11, strip-8** (commit 374769a): as route-10, with old guides back
  for every detoured net with unchanged pins, not only for the nets the
  round took up. Stopped in the first round's route (below).
- **route-12, strip-9** (commit eb9dbaa): as route-11, with antenna diodes
  left out of the pin comparison. Stopped in the first round's detailed
  route at the end of the session (below).

Why the diodes moved into the repair rounds
-------------------------------------------

In route-8 and strip-5 each antenna round after a repair round's route cost
19 to 41 minutes, and the base's first round was not done after 90. A
trial on route-8's detailed route (a scratch script: ``check_antennas``,
then ``add_antenna_diodes`` of ``flow/antennas.tcl``) compared every net's
guides before and after the round's incremental global route: 181 antenna
nets, 360 diodes, and exactly 181 nets with new guides. So the router is not
handed more nets than the round takes up; its cost is its own. In the strip's
logs each such route begins with pin access of the whole block (3 to 4
minutes) and then runs 10 to 14 iterations from 11,000 to 18,000 markers,
whatever it routes. A round's diodes therefore now share the route of the
round's edits, and only the last round loops.

The antenna nets fell round by round without any route of their own
(route-9): 181 before the base's first round, 54 after its route (30 of them
named before, 285 diodes on 64 pins in the second round), 16 after the
second round's route. The strip went from 174 to 64 after its first round.
The first round took 2,330 s (base) and 4,448 s (strip), each with one
restart on a pin without an access point (DRT-1231).

What the first rounds of route-9 and strip-6 broke
--------------------------------------------------

Sign-off's extraction of the first round's routed database, read by the
second round:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9
     - strip-6
   * - setup at ss on sign-off's extraction, before the first round
     - -0.369 ns
     - -0.121 ns
   * - after the first round's clock balance, before its repair
     - -0.348 ns
     - -0.184 ns
   * - after the first round's repair, in its own view
     - +0.054 ns
     - -0.004 ns
   * - after the first round's route, in its own view
     - -0.120 ns
     - -0.048 ns
   * - sign-off's extraction of the first round's route
     - -1.830 ns (TNS -31.8 ns)
     - -1.372 ns (TNS -27.3 ns)

Two causes, traced on the saved databases:

- The repair ran on sign-off's SPEF alone, so it took each net that it
  changed as having no wire (EST-0027, wire load models). In route-9 it
  cloned the buffer behind ``cfg_weight_r[1]`` twice, at x 1,874 and 1,957 um,
  1.3 mm from the register at x 625 um, and that net then carried 0.575 pF
  (2.36 ns of slope at ss) on an sdfrtp_4; repair_design left a clkbuf_1
  (``wire16679``) 750 um from its loads, on 232 fF with a 4.23 ns slope.
  The second round's repair, which saw those wires, took the base only from
  -1.783 to -1.345 ns.
- The round's incremental global route gave 594 of the strip's 3,641
  taken-up nets new guides, and 237 of them guides more than 1.5 times as
  long (134.6 mm more in all): SRAM read data nets and a pix_clk trunk net
  (``pix_clk_trunk_23_out``, 1.2 to 4.6 mm of guides). The read data net
  ``u_phasor_ram0.macro_read_data[19]`` went from 736 um of wire to 3,128 um,
  and its buf_4 from no slew violation to 3.03 ns. The base had 526 and 198
  such nets. The other 3,047 taken-up nets kept their guides.

A third cause made it worse: the round took up the nets of every cell within
3 um of each new diode in its row, as it does for new logic cells, which put
3,237 nets into the strip's route instead of about 2,600.

The changes of route-10 and strip-7
-----------------------------------

- ``flow/eco.tcl`` runs ``estimate_parasitics -placement`` and reads the
  extraction over it, after the clock balance and before the repair. A trial
  on strip-5's route gave the same WNS with and without the estimate under
  the extraction, and no EST-0027; its repair (with ``-skip_gate_cloning`` in
  both) then ended at -0.081 ns where the blind one had ended at
  +0.017 ns. With the estimate in place during
  the balance's swaps, the repair stopped with EST-0104 (inconsistent
  parasitics state), hence the order.
- ``flow/guide_restore.tcl`` keeps each net's guides and pins from before the
  round's edits, and a net with the same pins whose new guides are more than
  1.5 times as long (plus 50 um) gets the old ones back (``flow/eco.tcl`` and
  ``flow/eco_clock.tcl``). A trial restored one net's 16 guides after they
  had been replaced by one large box.
- A diode's row neighbours keep their wires.
- The setup repair runs with ``-skip_buffer_removal``: with the estimate,
  route-10's first try removed buffers and stopped with GRT-0703 (no segment
  at the pin position) when the global router merged the two nets' routes.
  strip-7's first round ran before this flag and removed no buffer.

First rounds of route-10 and strip-7
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - strip-7
   * - setup at ss after the round's clock balance, before its repair
     - -0.348 ns (24 endpoints)
     - -0.184 ns (25 endpoints)
   * - after the round's repair, in its own view with estimates
     - -0.169 ns (7 endpoints)
     - -0.145 ns (4 endpoints)
   * - buffers inserted, gates cloned by the setup repair
     - 36, 1
     - 4, 0
   * - hold buffers
     - 49
     - 67
   * - antenna diodes
     - 360
     - 363
   * - cells new, resized or moved; nets routed again
     - 930; 2,658
     - 966; 2,594
   * - detoured nets given their old guides back
     - 121 (16.3 mm of guides)
     - 128 (15.3 mm of guides)

Stage stamps
------------

``flow/guides.tcl`` is an input of the global and detailed route stages.
Its first version of the guide restore put the new procedures there, so both
stages started again in both outlines. They were stopped, the procedures
moved to ``flow/guide_restore.tcl`` and ``flow/guides.tcl`` restored to its
committed text. The global route stage then ran again in each outline, with
the restored file, and wrote a database byte-identical to the one of the run
with the changed file (``cmp``), so the stage is deterministic. The detailed
route stages' stamps, deleted when they had started, were written again by
the stage's own digest command over route-8's and strip-5's detailed routes,
which their runs had left in place. Those routes were not made again in this
session.

strip-7's first round on sign-off's extraction
----------------------------------------------

strip-7's first round ended in 5,103 s (one DRT-1231 restart) with 0 router
markers, 58 antenna nets and -0.118 ns at one endpoint in its own view.
Sign-off's extraction of its route, read by the second round, gave
-0.922 ns (TNS -11.7 ns) and hold -0.116 ns: better than strip-6's
-1.372 ns, still far from the round's view. route-10 was stopped in its
first round's route to start route-11, so it has no such figure.

The worst path (``cfg_weight_r[2]`` to ``u_vote.u_score.extra_q[16]``) runs
through ``net10763``, a buf_12 on 0.433 pF, and the slew list starts with
``u_phasor_ram0.macro_read_data[22]`` at 2.81 ns. Neither net was taken up
by the round, and both kept their pins, yet both came out of its
incremental global route without wires and with guides of 3.1 and 3.9 mm
(sum of the guides' sides) in place of 1.1 and 1.0 mm, on which the
detailed router laid them. So the global router reroutes nets through
congested gcells by itself and takes up their wires, as the strip-6
comparison already showed (3,641 nets without wires after the route,
against 3,237 taken up). In strip-7 the guide restore had looked only at
the nets the round took up; route-11 compares every net.

route-11 and strip-8
--------------------

The wider restore gave 144 nets (base, 35.3 mm of guides) and 156 nets
(strip, 47.3 mm) their old guides back, against 121 and 128 in route-10 and
strip-7. Compared with strip-5's detailed route, strip-8's database after
the incremental global route still held 59 nets with guides over 1.5 times
as long (48.5 mm more in all, against 134.6 mm in strip-6). A scratch
comparison of their pins found 52 whose only new pins were the round's
antenna diodes, among them ``net10763`` (1.1 to 3.1 mm) and
``pix_clk_trunk_32_out`` (1.2 to 3.5 mm), and 7 with pin swaps or new hold
buffers. So both runs were stopped in their first round's route, and
route-12 and strip-9 leave diodes out of the comparison: a diode stands
beside the gate it guards.

route-12 and strip-9, first rounds' global route
------------------------------------------------

With diodes left out of the pin comparison the first rounds gave 164 nets
(base, 46.4 mm of guides) and 208 nets (strip, 92.0 mm) their old guides
back. The same comparison with the detailed routes of route-8 and strip-5
(a scratch dump of every net's guides) then found 6 nets (base, 0.6 mm more
in all) and 7 nets (strip, 3.8 mm, ``net10766`` the longest at 1.1 to
2.7 mm) with guides over 1.5 times as long, against 198 and 237 in route-9
and strip-6. Both runs were stopped in their first round's detailed route
at the end of the session, so sign-off's extraction of their routes has not
been read.
