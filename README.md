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

The design is not signed off: the whole sign-off run of route-4 ends with
the misses listed in `signoff/pending`. Figures name the run that gave them
(records in `runs/`). From route-3 on, timing is sign-off's, on parasitics
extracted from the routed layout, in every mode at ss, tt and ff.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| cells at synthesis | about 35,000 | 34,886 at K = 3 | route-4 (sign-off `size`) |
| setup, func, ss | 0 ns | -0.256 ns, 5 endpoints (HADDR[5] to HRDATA[3]) | route-4 |
| setup in shift and capture, hold and removal in every mode | 0 ns | met | route-4 |
| pix_clk period | 12.25 ns | missed by 0.256 ns on an AHB input path at ss | route-4 |
| pix_clk insertion delay | 3.8 ns at most | 3.841 ns at ss, 2.174 at tt, 1.440 at ff | route-4, `make clock-report` |
| pix_clk skew | 0.7 ns at most | 0.678 ns at ss | route-4, `make clock-report` |
| clock-pin slew at tt | 150 ps | 328 ps, 59 pins of `u_vote.u_score` | route-4 |
| global route overflow | 0 | 0 | route-3, route-4 |
| router markers, DRC, LVS | clean | 0 markers; DRC and LVS pass | route-3, route-4 |
| antenna | clean | 1 net | route-4 |
| slew and capacitance | Liberty and SDC limits | 178 slew and 25 capacitance misses at ss, 7 SRAM outputs at tt | route-4 |
| power, workload run, tt | none set | 81.4 mW (SRAMs at their Liberty and stated figures) | route-4 |
| static IR drop per rail, met5 straps fed at their ends | 3 % | 7.58 mV on VDD (0.42 %), 7.29 mV on VSS | route-4 |
| utilization, base outline | 42 % at 5:2 | 42.32 %, aspect 2.4988 | route-4, `make outline-report` |
| bench line cycles | 544 at most | 544 | route-4 (sign-off `goals`) |
| testbench runs, gate-level runs | all pass | 10 of 10; 20 of 20 on the synthesised and final netlists | route-4 |
| line and branch coverage | 90 % | 3 of 3 items pass | `signoff --only coverage`, CI |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff --only mutants`, CI |
| scan shift through all 8 chains, final netlist | pass | pass | route-4, `make scan-shift` |
| no unknown control output after reset, final netlist | pass | pass | route-4, `make xcheck` |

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
modes, and the base outline taken to the GDS: scan replacement and stitching
(8 chains), a placed pix_clk trunk with leaf trees, hclk's tree, repair at
both corners after the tree and after global route, global route without
overflow, detailed route without markers, fill, the final database, netlist
and GDS. `make signoff` builds all of it from the committed files and runs
`signoff run signoff/dpu.toml` with the own checks; from a clean checkout it
took 105.6 minutes and ended SIGNOFF OPEN (`runs/route_base.rst`). In route-4's run the
lock, function, logic, crossings, placement, macros, grid, routing, power,
IR drop, DRC, LVS and most timing checks pass: 25 checks pass (26 with the
record in the clean run), 4 are open and 5 do not apply.

Open, each with its figure in `signoff/pending`: setup on AHB input paths,
slew and capacitance misses that the flow's estimated parasitics do not see,
clock-pin slew in the gated trees of `u_vote.u_score`, one antenna net, and
pix_clk insertion delay 41 ps over its limit at ss. The ECO stage that is
meant to fix the first two on extracted parasitics (`make eco`) does not
route yet (DRT-1231); a variant that reroutes every net after the repair
reached 0 markers in a trial (`runs/route_base.rst`). The strip outline and the
hand-off views are not started.

Known weaknesses:

- Three mutants survive the bench (`runs/mutants.rst`); mutant 5 is shown
  unreachable by a probe and a one-off proof, 28 and 101 are not proved
  harmless.
- In cts-2, 13 of 22 leaf trees missed the plan's 1.3 ns tap-to-leaf budget
  (not measured since), and in route-4 the placed trunk missed its 2.0 ns
  budget at 4 taps; insertion delay and skew are judged as a whole by the
  clock report.
- The SRAMs have a typical view only, so their timing at ss and ff is the
  typical one with a 10 % derate, and their power is what the Liberty states.
- The 20 um column of port buffers at the east edge of the base lies in the
  strip that the strip outline cedes.

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the sky130A PDK with the sky130 SRAM macros
(`$PDK_ROOT`). Sign-off is the installed `signoff` command, which the project
needs and does not ship; only its SIGNOFF PASS counts as signed off. There is
one level, flat, so the sign-off command's timing is the whole timing.

## Running

    make ci          # the test command: bench and mutants, model tests, case check,
                     # synthesis and global placement, early sign-off, floorplan checks
    make signoff     # the whole flow from the committed files, then `signoff run` and the own checks
    make place       # synthesis through detailed placement (NUM_THREADS, default 4)
    make early       # signoff --early on the placed database
    make trunk cts   # placed pix_clk trunk, leaf trees, repair at both corners
    make route final # global and detailed routing, fill, final database, netlist and GDS
    make eco         # timing repair on the routed database (does not route yet)
    make power-sources   # regenerate the IR-drop feed points in signoff/dpu.toml from the floorplan
    make clock-report    # own check: pix_clk insertion delay and skew at every corner
                         # (CLOCK_ODB, CLOCK_SPEF_DIR for the final database)
    make scan-shift      # own check: shift through all 8 chains of the scan netlist
    make xcheck          # own check: no unknown control output after reset (Icarus)
    make outline-report  # own check: utilization and aspect, and the outline the area gives
    make picture         # layout picture (PICTURE_MODE=placement or routing)

Build results go to `build/`.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `dpu` |
| `tb/` | self-checking testbench and SRAM simulation models |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated cases (`model/make_cases.py`) and the floorplan check's bad case |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `capture.sdc`) and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings and the pin order |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, the locked limits and the pending list of open items |
| `runs/` | run table, run records and the layout picture |
