# dpu: multi-frequency spot-depth unwrapper

`dpu` turns the phase-tap pixels of a dot-illumination iToF sensor into one
depth per illumination spot. It integrates a 64 x 32 grid of 3 x 3-pixel spot
windows for three modulation frequencies, converts each spot to phase and
amplitude with a CORDIC, unwraps the three phases into three candidate depths
per spot, and votes one depth per spot against its neighbours and the previous
frame. It runs at 81.6 MHz on sky130hd with nine SRAM macros and an AHB-Lite
register slave on a 50 MHz bus clock.

![routed base outline (route-15), signal wires](runs/base_route.png)

The specification is `doc/plan.rst`, the ports, registers and conflict rules
are in `doc/interface.rst`, integration notes in `doc/integration.rst`, and
the design review in `doc/design_review.rst`.

## Releases

| Release | Commit | Holds | Verdicts |
| --- | --- | --- | --- |
| 1.0 | a7706a8 | RTL frozen at 010fe90, the flow of route-6c and strip-2c, both revisions' views, the sign-off configurations and the release record (`runs/release.rst`) | `SIGNOFF PASS dpu` with `hresetn` at 6 ns of input delay, not the AHB inputs' 9 ns, and no hold check on the crossings in shift and capture (run from clean checkouts of aeded0d and 104e3bd); `SIGNOFF OPEN dpu_strip` (setup, pix_clk tree, one tool item) |
| not released | 80c7d1b | the current flow and RTL (still frozen at 010fe90), route-15's views in `views/base` and strip-12's in `views/strip` | `SIGNOFF PASS dpu` for route-15 with `hresetn` at the AHB inputs' 9 ns and hold on the crossings in shift and capture; `SIGNOFF OPEN dpu_strip` for strip-12 with the tool item only (one `make signoff` at 80c7d1b, `runs/chain_round.rst`) |

Since 1.0 the flow routes the clock nets first and holds their routes,
builds hclk's tree itself, places the hresetn synchronizer at its pin for
the AHB inputs' 9 ns, and keeps route guides whole for the repair rounds
(`runs/clock_route.rst`). The crossings' hold exceptions stand in func only,
so shift and capture time the paths between the clocks in full, and the flow
pads them for hold. The repair rounds carry their own antenna diodes,
estimate the nets they change and give detoured nets their old guides back
(`runs/route10.rst`). Both outlines follow their second repair round with
the clock round, which first takes out short chains of buffers in series on
failing paths, keeps the latest pix_clk leaf within 3.8 ns, and keeps the
old guides of every net it reroutes unless the new ones are at most 50 um
longer; the base then has a hold patch round that swaps a delay cell on any
hold path left under 0.02 ns (`runs/chain_round.rst`). The clock plan as
built is in the specification's clock tree section, and its review added
DR-21 to DR-26. Release 1.1 is not made.

One `make signoff` at commit 80c7d1b signed off both revisions of the
current flow: `SIGNOFF PASS dpu: 30 passed` for the base (route-15) and
`SIGNOFF OPEN dpu_strip: 30 passed; open: parasitics` for the strip
(strip-12), whose one open item is the tool item on the ss extraction of one
port net. Their layouts came from the stage cache of the third release run
(`runs/release_run3.rst`): the second repair rounds of that run, then the
clock round, the base's hold patch round, the final databases and the views
at commits 293778e and 77f0f6d. No run of `make signoff` from an empty
build has been made with this flow.

## Targets and results

Timing is sign-off's, on parasitics extracted from the routed layout, in
every mode at ss, tt and ff. Both columns come from one `make signoff` at
commit 80c7d1b (figures in `runs/signoff.csv` and `runs/chain_round.rst`),
with `hresetn` at the AHB inputs' 9 ns and hold on the crossings in shift
and capture. Release 1.0's base, route-6c, was signed off with `hresetn` at
6 ns and without those hold checks (`runs/release.rst`); it is replaced by
route-15.

- **Base outline, route-15**: `SIGNOFF PASS dpu: 30 passed; not applicable: frozen, levels, faults, record`. The own checks passed: the clock report (pix_clk insertion 3.563 ns and skew 0.367 ns at ss), scan shift through the 8 chains, xcheck, outline (43.16 %, aspect 2.4988) and spef-nets.
- **Strip outline, strip-12**: `SIGNOFF OPEN dpu_strip (not signed off): 30 passed; open: parasitics; not applicable: levels, faults, record`. The own checks passed: the clock report (pix_clk insertion 3.616 ns and skew 0.604 ns at ss), scan shift, xcheck, outline (49.35 %), spef-nets and pin-compare against route-15.

| Target | Limit | Base, route-15 (80c7d1b) | Strip, strip-12 (80c7d1b) |
| --- | --- | --- | --- |
| cells at synthesis | about 35,000 | 34,886 | 34,886 (same netlist) |
| `hresetn` input delay in sign-off | 9 ns (AHB inputs) | 9 ns, +0.133 ns to its synchronizer at ss | 9 ns, +0.159 ns |
| hold between the clocks in shift and capture | checked | checked, met (+0.0334 ns at ff, the hresetn synchronizer) | checked, met (+0.0121 ns, the same path) |
| setup, every mode, ss and ff | 0 ns | +0.0348 ns | +0.0366 ns |
| hold, every mode | 0 ns | +0.0334 ns | +0.0121 ns (capture and shift at ff) |
| recovery and removal, every mode | 0 ns | met | met |
| pix_clk insertion delay at ss | 3.8 ns at most | 3.563 ns (2.001 at tt, 1.317 at ff) | 3.616 ns (2.038 at tt, 1.364 at ff) |
| pix_clk skew at ss | 0.7 ns at most | 0.367 ns | 0.604 ns |
| clock-pin slew at tt | 150 ps | 121 ps | 127 ps |
| port registers from the mean clock arrival | 0.5 ns | 0.229 ns | 0.404 ns |
| global route overflow | 0 | 0 | 0 |
| router markers, routing, DRC, LVS | clean | clean | clean |
| antenna | clean | clean | clean |
| parasitics complete | every net | pass | HRDATA[19] read as partial at ss only (open, tool item); `make spef-nets` finds every net whole |
| slew and capacitance | Liberty and SDC limits | met | met |
| power, workload run, tt | none set | 84.71 mW | 85.26 mW |
| static IR drop per rail, met5 straps fed at their ends | 3 % | 7.68 mV (0.43 %) | 6.09 mV (0.34 %) |
| utilization | base 42 % at 5:2, strip 48 % | 43.16 %, aspect 2.4988 | 49.35 % (limit 48 +- 2) |
| die area (goal) | base 7,200,000 um2, strip 6,232,863 um2 at most | 7,117,593 um2 | 6,232,863 um2 |
| same logic and ports as the base scan netlist | `[frozen]` | n/a | pass |
| pins against the base | north, south and west fixed, east in order | n/a | pass (against route-15) |
| bench line cycles | 544 at most | 544 | 544 |
| testbench runs, gate-level runs | all pass | bench 15 of 15 items, gate-level 22 of 22 items | bench 15 of 15 items, gate-level 22 of 22 items |
| line and branch coverage | 90 % | 98.8 % and 97.8 % | 98.8 % and 97.8 % |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 (survivors 5, 28, 101) | 28 of 30, 19 of 20 (same survivors) |
| scan shift through all 8 chains, final netlist | pass | pass | pass |
| no unknown control output after reset, final netlist | pass | pass | pass |

Both layouts' stages came from the third release run's empty build up to
the second repair rounds; the clock rounds, the base's hold patch round,
the final databases and the views were made again with the changes of
commits 4f09dc5, 293778e and 77f0f6d (`runs/chain_round.rst`).

## Release 1.0

Release 1.0 is commit a7706a8. It holds:

- the RTL (frozen at 010fe90), the bit-exact model, the testbench and the
  constraints of the func, shift and capture modes;
- the flow that builds both outlines from the committed files (`make final
  OUTLINE=base` and `OUTLINE=strip`), with the repair rounds and the clock
  round on sign-off's parasitics;
- the hand-off views of both revisions (`views/base`, `views/strip`: abstract
  LEF and Liberty at ss, tt and ff, generated by `make views`), and the
  integration notes (`doc/integration.rst`);
- the sign-off configurations, the pending list and the release run's record.

The base revision is signed off only with `hresetn` at 6 ns and without
hold on the crossings in shift and capture. The strip revision is not: its setup
(-0.099 ns), its pix_clk insertion, skew and port skew, and the tool item on
HRDATA[21] stay open, each after three attempts (`runs/release.rst`), and a
top that takes the strip must allow for its clock figures.

## RTL freeze

The RTL is frozen at commit 010fe90, the last commit that changed `rtl/`.
From here on an RTL change needs a reason from a report, a review finding or
a failing test.

Measured on route-4's final database, the standard cells take 0.4924 mm2
(0.4322 mm2 of logic, scan, tree, repair and antenna cells, and 0.0602 mm2
of taps), and the nine macros 2.4670 mm2. At 42 % and 5:2 that gives a base
core of 4,197.1 x 1,678.9 um; the committed base core of 4,180.02 x
1,672.80 um holds them at 42.32 %, so it stays. The strip outline keeps the
height and 7/8 of the width: 3,672.5 x 1,678.9 um at 48.00 % from the same
area, or 48.37 % in the committed strip core of 3,657.5 x 1,672.80 um.

## What is closed and what is open

Closed: the specification, the bit-exact model and its cases, the whole RTL,
the self-checking testbench, constraints for the func, shift and capture
modes, both outlines taken to the GDS with their hand-off views, the
sign-off of the base outline (route-15) under the specification's
constraints, and of the strip outline (strip-12) all but one tool item. The flow places the pixel pins over the logic that takes
them, a buffer beside every used SRAM pin, the AHB slave beside its pins, and
a clone of each wide clock gate beside its registers; its wire RC is fitted
to sign-off's extraction (`runs/layer_rc.rst`); the ECO repairs the routed
database in rounds on sign-off's own parasitics, balances the pix_clk leaves
on them and routes again (`runs/eco.rst`, `runs/route10.rst`); and a last
clock round sets the skew of the worst setup paths, splits spread clock
leaves and mends slew nets (`runs/clock_round.rst`), after taking out short
buffer chains on failing paths; a hold patch round follows in the base
(`runs/chain_round.rst`). The integration notes
cover both revisions.

Open, each with its figure, cause and attempts in `signoff/pending` where it
has a row:

- The strip: the ss extraction reads one port net as partial, a tool item,
  with `make spef-nets` in its place.

Known weaknesses:

- Mutants 5, 28 and 101 survive sign-off's mutant check (28 of 30 and 19 of
  20 with the `test_mode_reset` run added). `tests/formal/run.sh` proves
  that the segment queue never holds an entry whatever the inputs, so 5 is
  unreachable (DR-20), and that 28 and 101 leave the outputs unchanged in
  func mode. In test mode the register of 101 keeps its value through a
  reset pulse that no clock edge sees and makes one extra partial-sum write.
  The `test_mode_reset` run makes that pulse and still passes with 101 in,
  because that word is never read, but no proof covers 28 or 101 in test
  mode.
- Route-15 meets setup by 0.035 ns and hold by 0.033 ns, and strip-12
  meets setup by 0.037 ns and hold by 0.012 ns (the hresetn synchronizer's
  capture-mode hold at ff in both), so little is left for a change to the
  layout.
- The flow's view and sign-off's differ by a few picoseconds on the same
  extraction: route-14 read +0.003 ns of hold in the flow and -0.0007 ns in
  sign-off on the hresetn synchronizer, hence the base's hold patch round at
  0.02 ns. The strip has no such round; its +0.012 ns is sign-off's.
- The clock round takes out a chain of four or more buffers in series
  within 100 um only where its end misses setup, and keeps its last buffer.
  Other chains stay (a scan of both second rounds found 9 runs of four and
  3 longer in the base, 6 and 3 in the strip). The repair rounds still make
  them, since they run without buffer removal (GRT-0703).
- The clock round judges its own edits with the wires of the nets it
  changes taken as they were, so their effect shows only in sign-off. In
  strip-10 its reroute of one net for two antenna diodes cost 0.137 ns and
  the round's +0.030 ns became -0.084 ns; it now keeps a rerouted net's old
  guides unless the new ones are at most 50 um longer (strip-11: +0.036 ns).
- The incremental router lays some rerouted nets several times longer than
  their pins ask (2.2 mm for a 459 um net in route-6), and taking such nets
  up and routing them again gave the same paths.
- The trunk misses the plan's 2.0 ns budget at 52 of its 65 sinks in the
  base and 72 of 74 in the strip (up to 2.294 and 2.385 ns), and 9 and 4
  leaf trees miss the 1.3 ns leaf budget, on the placement estimate of
  `runs/release_run1.rst` (DR-21). Insertion delay and skew are judged as a
  whole by the clock report.
- Route-6 holds 14,157 antenna diodes from the router's repair. The standard
  cells take 0.5526 mm2 in route-6, so the strip core of 3,657.9 um, 7/8 of
  the base's width, stands at 49.50 %, inside the outline check's 48 +- 2 %;
  48 % exactly would need about 3,709 um.
- The global router's overflow passes laid trunk nets on met1 and met2 in
  the spine (up to 2.35 times their box). The flow now routes the clock nets
  that drive no register alone first and holds their routes (1.01 of their
  box at global route). On extraction this has been seen on the strip's
  detailed route only (latest unpadded leaf 3.529 ns), not after the repair
  rounds or at sign-off.
- The strip's latest pix_clk leaf is 3.666 ns on the global route estimate
  (strip-5), above the 3.5 ns set for starting detailed routing.
- The base's detailed route took 8,886 s in route-8 and 4,699 s in route-13
  on a faster machine, much of it on one cluster of about 60 markers that
  few workers served (`runs/release_run2.rst`). The cause was not traced.
- Every detailed route on a routed block costs 20 to 40 minutes whatever it
  routes: pin access of the whole block, then 10 to 14 iterations from
  11,000 to 18,000 markers (strip-5's antenna rounds took 19 to 41 minutes
  each, and the base's first was not done after 90). So the repair rounds
  carry the diodes for their input's antenna faults with their own edits,
  and only the clock round routes again for diodes alone
  (`flow/antennas.tcl`). In route-9 the antenna nets fell from 181 to 54 to
  16 over two rounds that way (`runs/route10.rst`).
- A repair round's own view is not sign-off's. The nets it reroutes are read
  with placement estimates. With detoured guides restored, the strip's first
  round read -0.118 ns in its view and -0.217 ns on sign-off's extraction
  (strip-7, before the restore of every net: -0.922 ns), but the base's
  read -0.033 and -0.376 ns: its setup repair had put a chain of 19 buf_2
  on a critical net, each about 0.18 ns on sign-off's extraction, and
  `-skip_buffer_removal` keeps later rounds from taking it out
  (`runs/release_run3.rst`); the clock round now does (`runs/chain_round.rst`).
- A third repair round stops in repair_timing with RSZ-0074 (the global
  route of a net reaches one of its two pins) in both outlines, so both go
  from their second round to the clock round.
- A repair round's detailed route can stop with DRT-1231 on a reset pin
  (`u_lattice.low_term[133]/RESET_B` in the base,
  `u_psum_ctrl.stored_q[68]/RESET_B` in the strip; twice in route-13's second
  round; three times in route-14's clock round, on other reset pins) and
  starts again, about 12 minutes lost each time. The cause was not traced.
- The hresetn synchronizer meets its 12 ns bound by +0.133 ns in route-15
  and +0.159 ns in strip-12, and its capture-mode hold at ff by +0.033 and
  +0.012 ns, each revision's worst hold.
- `make signoff` runs both outlines side by side. Its third run from an
  empty build laid out and signed off the strip in 175 minutes; the base,
  with its 4,699 s detailed route and 52 to 56 minute repair rounds, did not
  end in the same session (`runs/release_run3.rst`), and its clock round
  took 6,684 s in route-14. So the base of the current flow would take about
  seven hours from an empty build, an estimate from those stage times; no
  such run has been made.
- The SRAMs have a typical view only, so their timing at ss and ff is the
  typical one with a 10 % derate, and their power is what the Liberty states.
- The base is built with 8 threads and the strip with 6. `make signoff` keeps
  those counts, since a stage's stamp covers its command; another count
  (`SIGNOFF_THREADS`) builds the outlines again.

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the sky130A PDK with the sky130 SRAM macros
(`$PDK_ROOT`). Sign-off is the installed `signoff` command, which the project
needs and does not ship; only its SIGNOFF PASS counts as signed off. There is
one level, flat, so the sign-off command's timing is the whole timing.

## Running

    make ci          # the test command: bench and mutants, model tests, case check, reset-mutant and
                     # segment-queue proofs, synthesis and global placement, early sign-off, floorplan and pin checks
    make signoff     # both outlines from the committed files, then `signoff run` and the own checks
                     # (OUTLINES=base in the environment for one; 8 threads for the base, 6 for the strip)
    make place       # synthesis through detailed placement (NUM_THREADS, default 4; OUTLINE=base or strip)
    make early       # signoff --early on the placed database
    make trunk cts   # placed pix_clk trunk with cloned clock gates, leaf trees, repair at both corners
    make route       # clock nets routed alone and held, global route with repair, detailed route
    make check-floorplan # own check: floorplan, pins, scan chains and the outline's utilization and aspect
                         # (CHECK_ODB; check-floorplan-bad and check-floorplan-outline-bad: its bad cases)
    make guide-check     # own check: every pin of a routed net inside its guides (guide-check-bad: its bad case)
    make eco         # repair on sign-off's own extraction of the routed database, with antenna diodes
                     # (flow/antennas.tcl), incremental route
                     # (eco2: a second round on the extraction of the first; eco3, a third, is in
                     # neither outline's chain, since it stops with RSZ-0074)
    make eco4        # the clock round: buffer chains on failing paths, skew of the worst setup paths,
                     # spread leaves, slew nets
    make eco5        # the base's hold patch round: a slower delay cell on hold paths under 0.02 ns
    make final       # all of the above, then fill, final database, netlist and GDS
    make views       # abstract LEF, Liberty at ss, tt and ff, SPEF, netlists and mode SDCs for a top
    make power-sources   # regenerate the IR-drop feed points of the outline's sign-off configuration
    make clock-report    # own check: pix_clk insertion delay and skew at every corner
                         # (CLOCK_ODB, CLOCK_SPEF_DIR for the final database)
    make scan-shift      # own check: shift through all 8 chains of the scan netlist
    make xcheck          # own check: no unknown control output after reset (Icarus)
    make outline-report  # own check: utilization and aspect, and the outline the area gives
    make pin-compare     # own check: the strip's pins against the base's (pin-compare-bad: its bad cases)
    make spef-nets       # own check: every net of sign-off's ss SPEF joined through its resistors
                         # (spef-nets-bad: its bad case)
    make picture         # layout picture (PICTURE_MODE=placement or routing)

`views/` holds the abstract LEF and Liberty models that `make views` writes;
they are generated files. `flow/layer_rc.tcl` is generated by `scripts/layer_rc.py` from a routed
database and its sign-off SPEF (`runs/layer_rc.rst` gives the command). Build
results go to `build/`.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `dpu` |
| `tb/` | self-checking testbench and SRAM simulation models |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated cases (`model/make_cases.py`), and the bad cases of the floorplan check, the pin comparison and the reset-mutant and segment-queue proofs |
| `tests/formal/` | proofs that mutants 28 and 101 leave the outputs unchanged in func mode and that the segment queue stays empty (`tests/formal/run.sh`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `capture.sdc`) and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings and the pin order |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations of both outlines, the locked limits and the pending list of open items |
| `views/` | generated abstract LEF and Liberty models of each outline (`make views`), which sign-off holds to the rebuilt ones |
| `runs/` | run table, run records and the layout picture |
