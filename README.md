# dpu: multi-frequency spot-depth unwrapper

`dpu` turns the phase-tap pixels of a dot-illumination iToF sensor into one
depth per illumination spot. It integrates a 64 x 32 grid of 3 x 3-pixel spot
windows for three modulation frequencies, converts each spot to phase and
amplitude with a CORDIC, unwraps the three phases into three candidate depths
per spot, and votes one depth per spot against its neighbours and the previous
frame. It runs at 81.6 MHz on sky130hd with nine SRAM macros and an AHB-Lite
register slave on a 50 MHz bus clock.

![routed base outline, signal wires](runs/base_route.png)

The specification is `doc/plan.rst`, the ports, registers and conflict rules
are in `doc/interface.rst`, integration notes in `doc/integration.rst`, and
the design review in `doc/design_review.rst`.

## Targets and results

The design is not signed off. The whole sign-off run of route-5, the base
outline rebuilt with a fix at the cause of each of route-4's misses, ends
SIGNOFF FAIL: the ECO stage, new in the chain to the GDS, left 35 pix_clk
trunk nets open, and the routing, DRC, LVS and parasitics checks fail on them
(`runs/route5.rst`). The table below gives that run. Every miss stands in
`signoff/pending` with its figure. Figures name the run that gave them
(records in `runs/`). From route-3 on, timing is sign-off's, on parasitics
extracted from the routed layout, in every mode at ss, tt and ff.

Route-6 builds the trunk without its double-width rule, since the opens came
from the ECO's detailed route of nets with that rule, times hresetn's
test-mode removal in the flow, balances the pix_clk leaves in the ECO on
sign-off's extraction, and runs the ECO in three rounds, each on sign-off's
extraction of the round before (`runs/route6.rst`). The whole sign-off run
after its second round ends SIGNOFF OPEN: 27 checks pass, among them
routing, DRC, LVS, antenna, parasitics, hold and removal in every mode, and
three stand open in `signoff/pending`: setup (-0.190 ns at ss in func, two
endpoints), clock-pin slew at tt (337 ps at the pix_rst_n synchronizer, 20
pins) and electrical (20 slew pins and one capacitance pin at ss). The own
clock report reads 3.821 ns of pix_clk insertion at ss (limit 3.8) and
0.690 ns of skew. The third round and the strip outline's sign-off run were
still running when this was written; the table below is still route-5's.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| cells at synthesis | about 35,000 | 34,895 at K = 3 | route-5 (sign-off `size`) |
| setup, every mode, ss and ff | 0 ns | -0.455 ns at ss in func, u_lattice, captured through an open trunk net; the AHB read path has 0.868 ns (-0.256 ns in route-4) | route-5 |
| hold, every mode | 0 ns | -0.249 ns at ss, 5 endpoints; -0.200 ns at ff, 54 (scan paths) | route-5 |
| removal, shift and capture | 0 ns | -0.123 ns at ss, hresetn to HRDATA | route-5 |
| pix_clk insertion delay | 3.8 ns at most | 3.497 ns at ss, 1.948 at tt, 1.288 at ff | route-5, `make clock-report` |
| pix_clk skew | 0.7 ns at most | 1.248 ns at ss (earliest sinks behind the open trunk nets) | route-5, `make clock-report` |
| clock-pin slew at tt | 150 ps | 325 ps, 20 pins | route-5 |
| port registers from the mean clock arrival | 0.5 ns | 0.702 ns, pix_clk input registers | route-5 |
| global route overflow | 0 | 0 | route-5 |
| router markers, DRC, LVS | clean | 0 router markers; DRC fails on 89 minimum-area shapes and LVS on 35 opens, all on trunk nets | route-5 |
| antenna | clean | 1 net | route-5 |
| slew and capacitance | Liberty and SDC limits | 9 slew and 2 capacitance misses at ss; no SRAM output over its limit | route-5 |
| power, workload run, tt | none set | 83.5 mW (SRAMs at their Liberty and stated figures) | route-5 |
| static IR drop per rail, met5 straps fed at their ends | 3 % | 7.616 mV (0.42 %) | route-5 |
| utilization, base outline | 42 % at 5:2 | 43.09 %, aspect 2.4988 | route-5, `make outline-report` |
| die area (goal) | 7,200,000 um2 at most | 7,117,593 um2 | route-5 |
| bench line cycles | 544 at most | 544 | route-5 (sign-off `goals`) |
| testbench runs, gate-level runs | all pass | 14 of 14; 20 of 20 on the synthesised and final netlists | route-5 |
| line and branch coverage | 90 % | 3 of 3 items pass | route-5, CI |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20; 28 and 101 proved harmless in func mode | route-5, `tests/formal/run.sh` |
| scan shift through all 8 chains, final netlist | pass | pass | route-5, `make scan-shift` |
| no unknown control output after reset, final netlist | pass | pass | route-5, `make xcheck` |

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
modes, and the base outline taken to the GDS and its views. The flow places
the pixel pins over the logic that takes them, a buffer beside every used
SRAM pin, the AHB slave beside its pins, and a clone of each wide clock gate
beside its registers; its wire RC is fitted to sign-off's extraction
(`runs/layer_rc.rst`); and an ECO stage repairs the routed database on
sign-off's own parasitics and routes again (`runs/eco.rst`). `make signoff`
builds both outlines from the committed files and runs `signoff run` and the
own checks on each. In this form it has not been run from a clean checkout:
route-5's figures come from `make final` and `signoff run` in a working build.

In route-5's sign-off run the AHB read path has 0.868 ns to spare at ss
where route-4 missed by 0.256 ns, no SRAM pin breaks its limits, the gated
trees no longer break the clock-pin slew limit, and pix_clk insertion is
3.497 ns at ss (3.841 in route-4). The run ends SIGNOFF FAIL because the
ECO's antenna rounds left 35 pix_clk trunk nets open at the diodes they
added. The open trunk segments carry no parasitics, and skew (1.248 ns),
setup (-0.455 ns), hold (-0.249 ns on scan paths), port skew and clock slew
are read through them. Each stands in `signoff/pending` with its figure, and
the record gives the cause. The base is not signed off.

Not done: the sign-off runs of route-6 and of the strip outline, the clock
and IR figures of the integration notes (which now cover both revisions),
and release 1.0.

Known weaknesses:

- Mutants 5, 28 and 101 survive sign-off's mutant check. 5 is shown
  unreachable by a probe and a one-off proof, and 28 and 101 are proved
  harmless in func mode by `tests/formal/run.sh`. In test mode mutant 101
  changes the outputs, and no test covers that.
- The trunk misses the plan's 2.0 ns budget at 50 of its 62 sinks, and 10 of
  64 leaf trees miss the 1.3 ns leaf budget, on the placement estimate.
  Insertion delay and skew are judged as a whole by the clock report.
- Route-5 holds 13,798 antenna diodes against 5,627 in route-4, 12,683 of
  them from the antenna repair after global route, and route-6's repair put
  in 14,157. The standard cells grew to 0.549 mm2 (route-6 after detailed
  route), so the strip core of 3,657.9 um, 7/8 of the base's width, stands at
  about 49.4 %, inside the outline check's 48 +- 2 %; 48 % exactly would need
  about 3,707 um from route-6's area.
- The SRAMs have a typical view only, so their timing at ss and ff is the
  typical one with a 10 % derate, and their power is what the Liberty states.
- The hresetn budget (6 ns) is 3 ns tighter than the other AHB inputs, and
  the integration notes state it as a requirement on the reset controller.

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the sky130A PDK with the sky130 SRAM macros
(`$PDK_ROOT`). Sign-off is the installed `signoff` command, which the project
needs and does not ship; only its SIGNOFF PASS counts as signed off. There is
one level, flat, so the sign-off command's timing is the whole timing.

## Running

    make ci          # the test command: bench and mutants, model tests, case check, reset-mutant
                     # proofs, synthesis and global placement, early sign-off, floorplan and pin checks
    make signoff     # both outlines from the committed files, then `signoff run` and the own checks
                     # (OUTLINES="base" for one)
    make place       # synthesis through detailed placement (NUM_THREADS, default 4; OUTLINE=base or strip)
    make early       # signoff --early on the placed database
    make trunk cts   # placed pix_clk trunk with cloned clock gates, leaf trees, repair at both corners
    make route       # global and detailed routing with antenna repair
    make eco         # repair on sign-off's own extraction of the routed database, incremental route
    make final       # all of the above, then fill, final database, netlist and GDS
    make views       # abstract LEF, Liberty at ss, tt and ff, SPEF, netlists and mode SDCs for a top
    make power-sources   # regenerate the IR-drop feed points of the outline's sign-off configuration
    make clock-report    # own check: pix_clk insertion delay and skew at every corner
                         # (CLOCK_ODB, CLOCK_SPEF_DIR for the final database)
    make scan-shift      # own check: shift through all 8 chains of the scan netlist
    make xcheck          # own check: no unknown control output after reset (Icarus)
    make outline-report  # own check: utilization and aspect, and the outline the area gives
    make pin-compare     # own check: the strip's pins against the base's (pin-compare-bad: its bad cases)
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
| `tests/cases/` | generated cases (`model/make_cases.py`), and the bad cases of the floorplan check, the pin comparison and the reset-mutant proof |
| `tests/formal/` | proof that mutants 28 and 101 leave the outputs unchanged in func mode (`tests/formal/run.sh`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `capture.sdc`) and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings and the pin order |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations of both outlines, the locked limits and the pending list of open items |
| `views/` | generated abstract LEF and Liberty models of each outline (`make views`), which sign-off holds to the rebuilt ones |
| `runs/` | run table, run records and the layout picture |
