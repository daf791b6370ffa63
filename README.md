# dpu: multi-frequency spot-depth unwrapper

`dpu` turns the phase-tap pixels of a dot-illumination iToF sensor into one
depth per illumination spot. It integrates a 64 x 32 grid of 3 x 3-pixel spot
windows for three modulation frequencies, converts each spot to phase and
amplitude with a CORDIC, unwraps the three phases into three candidate depths
per spot, and votes one depth per spot against its neighbours and the previous
frame. It runs at 81.6 MHz on sky130hd with nine SRAM macros and an AHB-Lite
register slave on a 50 MHz bus clock.

![placed base outline](runs/base_place.png)

The specification is `doc/plan.rst`, the ports, registers and conflict rules
are in `doc/interface.rst`, integration notes in `doc/integration.rst`, and
the design review in `doc/design_review.rst`.

## Targets and results

The design is not signed off. Figures name the run that gave them (records in
`runs/`). Timing before the clock tree is at ss_100C_1v60 with ideal clocks.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| cells at first synthesis | about 35,000 | 34,895 at K = 3 | trial synthesis |
| placed WNS, func, ss, scan flops, 5 % OCV, 0.4 ns uncertainty | -0.61 ns or better | -0.069 ns (TNS -0.244 ns) | place-4 |
| pix_clk period | 12.25 ns | met at placement with ideal clocks only | place-4 |
| bench line cycles | 544 at most | 544 | bench, `+test=workload` |
| testbench runs | all pass | 10 of 10 | bench integration |
| line and branch coverage | 90 % | 3 of 3 items pass | `signoff --only coverage`, CI |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | `signoff --only mutants`, CI |
| utilization, base outline | 42 % at 5:2 | 41.8 % after placement | place-4 |
| pix_clk trunk delay at ss | 2.0 ns at most | 1.946 ns, placement parasitics | cts-1 |
| pix_clk insertion delay | 3.8 ns at most | 3.573 ns at ss, placement parasitics | cts-2 |
| pix_clk skew | 0.7 ns at most | 0.271 ns at ss, placement parasitics | cts-2 |
| setup after the tree, ss | 0 ns | -0.081 ns (u_cordic.x_q[16]) | cts-2 |
| hold after the tree, ff | 0 ns | +0.088 ns | cts-2 |
| static IR drop per rail | 3 % | not run | |
| routing, DRC, LVS | clean | global route 12 overflow at density 0.45 (82 at 0.55); not detail-routed | route-2, route-1 |
| setup after the tree at density 0.45, ss | 0 ns | +0.018 ns | route-2 |

## What is closed and what is open

Closed: the specification, the bit-exact model and its cases, the whole RTL at
full size, the self-checking testbench (ten runs, every review finding that
the bench covers), constraints for the func, shift and capture modes, the flow
through detailed placement with scan replacement and stitching (8 chains), and
a placed clock trunk with leaf trees whose insertion delay and skew meet their
limits on placement parasitics. The early sign-off run on the placed database
ends PARTIAL with no failure.

Open: the last setup path after the tree (-0.081 ns), routing (route-1 did
not converge), GDS, the full sign-off run in every mode, the strip outline and
the hand-off views. Once the full run exists, every open item will stand in
`signoff/pending`.

Known weaknesses:

- Four mutants survive the bench (runs/mutants.rst); none is proved harmless.
- 13 of 22 leaf trees miss the plan's 1.3 ns tap-to-leaf budget, although
  insertion and skew meet their limits.
- Clock figures rest on placement parasitics and on the SRAMs' typical
  Liberty, so they are estimates.

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the sky130A PDK with the sky130 SRAM macros
(`$PDK_ROOT`). Sign-off is the installed `signoff` command, which the project
needs and does not ship; only its SIGNOFF PASS counts as signed off. There is
one level, flat, so the sign-off command's timing is the whole timing.

## Running

    make ci          # the test command: bench and mutants, model tests, case check,
                     # synthesis and global placement, early sign-off, floorplan checks
    make place       # synthesis through detailed placement (NUM_THREADS, default 4)
    make early       # signoff --early on the placed database
    make trunk cts   # placed pix_clk trunk, leaf trees, repair at both corners
    make route final # global and detailed routing, fill, final database, netlist and GDS
    make signoff     # the whole flow from the committed files, then `signoff run` and the own checks
    make power-sources   # regenerate the IR-drop feed points in signoff/dpu.toml from the floorplan
    make clock-report    # own check: pix_clk insertion delay and skew at every corner
    make scan-shift      # own check: shift through all 8 chains of the scan netlist
    make xcheck          # own check: no unknown control output after reset (Icarus)
    make outline-report  # own check: utilization and aspect of the placed outline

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
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout picture |
