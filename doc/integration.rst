Spot-depth unwrapper: integration notes
=======================================

The ``dpu`` block is one flat hard block of about 35,000 cells and nine SRAM
macros. It sits between the column readout on its north side and the CSI-2
transmitter on its east side. It runs the pixel pipeline on ``pix_clk``
(81.6 MHz) and an AHB-Lite register slave on ``hclk`` (50 MHz), and it is
timed in three modes, func, shift and capture.

One scan-inserted netlist is laid out twice. The base outline is the full
block. The strip outline is the same netlist in a narrower core, which cedes
a full-height strip on the east side to a neighbour. Both revisions ship, and
the top takes either one with its own views. The logic is given in the
specification, and the ports and registers in the interface.

Status
------

The sign-off state of each revision is given in the README, sections Targets
and results and Releases. Measured figures name the run they come from:
route-15 for the base and strip-12 for the strip, both signed off by one
``make signoff`` with ``hresetn`` at the AHB inputs' 9 ns and hold on the
crossings in shift and capture. The base is signed off; the strip ends with
one tool item open.

Outlines
--------

Positions are in um. Core positions count from the core's lower left corner.
The die adds a 10 um margin on each side, rounded up to the site and row grid,
which gives 10.12 um in x and 10.88 um in y.

.. list-table::
   :header-rows: 1

   * - Revision
     - Core
     - Die
     - Die area (um2)
   * - base
     - 4,180.02 x 1,672.80
     - 4,200.26 x 1,694.56
     - 7,117,593
   * - strip
     - 3,657.92 x 1,672.80
     - 3,678.16 x 1,694.56
     - 6,232,863

The cores are the nominal 4,180 and 3,657.5 x 1,672 um rounded up to whole
sites of 0.46 um and rows of 2.72 um (9,087 and 7,952 sites, 615 rows). The
strip keeps the height and 7/8 of the nominal width, so its die is 522.10 um
narrower.

The nine macros stand at the same core positions in both revisions (section
SRAM macros). The eight 32 x 512 macros form two rows of four across the
middle, from x 599.84 to 3,497.84, and the partial-sum macro sits in the north
band at x 1,000.04. The last macro ends about 160 um west of the strip.

The base keeps the strip free, so that it holds no logic where the strip
outline ends:

- Core x 3,657.46 to 4,159.78, full height, holds no cells and no taps, and
  its rows are cut. Signal wires and the power grid still cross it.
- The last 20 um of the core (x 4,159.78 to 4,180.02) holds only the buffers
  of the east ports, beside their pins.

In the strip the rows run to the east core edge. In both revisions the
abstract obstructs every layer up to met5 over the whole die, so the top
routes nothing over the block and meets it only at its pins and supply
straps.

Pins
----

The committed pin order file ``flow/pins/dpu.pins`` is the team's pin order,
and it ships with the block. It gives each group's side, layer, end positions
and ports in order. The floorplan script spreads a group's ports evenly
between the ends and moves each pin to the nearest track of its layer, so a
pitch that is not a whole number of tracks alternates between the two
nearest track multiples. A port missing from the file, or a name in it that
is no port, stops the floorplan.

The table gives the placed centres, first and last pin, in core coordinates.
Pins are twice the layer's minimum width (0.28 um on met2, 0.6 um on met3)
and reach 2 um into the die from its edge.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Ports, in order
     - Pins
     - First, last (um)
     - Pitch (um)
   * - north
     - met2
     - ``pixel_valid``, ``pixel_ready``, ``pixel_frame_start``,
       ``pixel_subframe[1:0]``, ``pixel_line_start``, ``pixel_line_end``,
       ``pixel_data[0]`` to ``[95]``, west to east
     - 103
     - x 199.87, 1,220.15
     - 10 (9.66 or 10.12)
   * - east
     - met3
     - ``depth_valid``, ``depth_ready``, ``depth_frame_start``,
       ``depth_row_end``, ``depth_data[0]`` to ``[31]``, south to north
     - 36
     - y 456.62, 623.22
     - 4.76
   * - south
     - met2
     - ``pix_clk``, ``pix_rst_n``
     - 2
     - x 14.95, 35.19
     - 20.24
   * - south
     - met2
     - ``hclk``, ``hresetn``, ``HSEL``, ``HTRANS[1:0]``, ``HWRITE``,
       ``HSIZE[2:0]``, ``HREADY``, ``HADDR[0]`` to ``[11]``, ``HWDATA[0]`` to
       ``[31]``, ``HRDATA[0]`` to ``[31]``, ``HREADYOUT``, ``HRESP``,
       ``irq``, west to east
     - 89
     - x 100.05, 600.07
     - 5.68 (5.52 or 5.98)
   * - west
     - met3
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``, south to north
     - 18
     - y 149.94, 659.94
     - 30 (29.92 or 30.60)

The north, south and west pins have the same coordinates in both revisions.
In the strip the east pins keep their order, layer, size, 4.76 um spacing and
y positions, and only their x moves with the east edge. Their centres sit
1 um inside the die edge, at die x 4,199.26 in the base and 3,677.16 in the
strip, 522.10 um further west. ``make pin-compare`` checks this on the two
final DEFs.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift, capture
     - Source
   * - ``pix_clk``
     - 12.25 ns (81.6 MHz)
     - 50 ns
     - clock generator at the southwest corner
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to pix_clk
     - 50 ns
     - AHB-Lite bus clock

The constraints assume a ``sky130_fd_sc_hd__clkbuf_8`` driving each clock
port. The pix_clk tree must reach every sink, macros included, within 3.8 ns
with at most 0.7 ns of skew at every corner, to match the readout's launch
tree. hclk has no insertion target. On both clocks the port registers must
sit within 0.5 ns of the clock's mean arrival at the block's registers, and
every port budget counts from that mean, so the top balances its own clock
against the figures below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - base, route-15 (ns)
     - strip, strip-12 (ns)
   * - pix_clk
     - ss_100C_1v60
     - 3.274
     - 3.277
   * - pix_clk
     - tt_025C_1v80
     - 1.835
     - 1.834
   * - pix_clk
     - ff_n40C_1v95
     - 1.200
     - 1.205
   * - hclk
     - ss_100C_1v60
     - 1.542
     - 1.583
   * - hclk
     - tt_025C_1v80
     - 0.851
     - 0.872
   * - hclk
     - ff_n40C_1v95
     - 0.568
     - 0.582

The figures come from ``make clock-report`` (``scripts/clock_report.tcl``) on
the final database and sign-off's extracted parasitics, as ``make signoff``
runs it::

    make clock-report OUTLINE=base CLOCK_ODB=build/flow/base/6_final.odb \
      CLOCK_SPEF_DIR=build/signoff/dpu/parasitics

For the strip, ``OUTLINE=strip`` and the folders ``build/flow/strip`` and
``build/signoff/dpu_strip`` are used instead. Each corner runs in a session of
its own, because the SRAMs' one typical view would otherwise stand for every
corner at once. For each clock the report takes the rising-edge arrival of
every register midway between its early and late value, leaves the macro
clock pins out, and prints the average as ``mean``. That is the figure in the
table. The same line gives the port register farthest from the mean, with its
offset.

Each reset acts on its own domain:

- ``pix_rst_n`` is asserted asynchronously, and the block synchronizes its
  release with two flops. While it is asserted the block holds
  ``pixel_ready`` and ``depth_valid`` low and loses the frame in progress. The
  register slave keeps working. The block gives no sign of a pix_clk reset,
  so the system tells software of it.
- ``hresetn`` follows the AHB-Lite rule. It is asserted asynchronously and
  must be released synchronously to hclk by the system's reset controller,
  because the block has no synchronizer on it. During the reset the slave
  returns to its reset state and CTRL.ENABLE to 0. The pixel side finishes
  the frame in progress and then waits for software.

After a ``pix_rst_n`` software must commit the configuration again, because
the active set returns to its reset values. After an ``hresetn`` it waits for
STATUS.RESET_WAIT to read 0, writes the configuration, commits it and sets
CTRL.ENABLE. The interface, section Resets, gives what each reset does at the
ports and registers.

Only a frame start ends a frame, so after the last frame of a run a commit
completes at the sensor's next frame start, and STATUS.IDLE reads 0 until
then. Software restarts the sensor before it waits for COMMIT_BUSY.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. The mode constraints set every delay with
the sign-off command's ``at_mean_arrival``, which names as reference the
register whose arrival is nearest that mean at every corner. Every minimum
delay is 0 ns. Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns in all
modes. The block assumes a ``sky130_fd_sc_hd__buf_2`` driving each input and
a load of 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func (ns)
     - shift (ns)
     - capture (ns)
   * - pixel inputs: ``pixel_valid``, ``pixel_data``, ``pixel_line_start``,
       ``pixel_line_end``, ``pixel_frame_start``, ``pixel_subframe``
     - pix_clk
     - in 4.9
     - in 20
     - in 20
   * - ``pixel_ready``
     - pix_clk
     - out 4.9
     - out 20
     - out 20
   * - depth outputs: ``depth_valid``, ``depth_data``,
       ``depth_frame_start``, ``depth_row_end``
     - pix_clk
     - out 5.5
     - out 20
     - out 20
   * - ``depth_ready``
     - pix_clk
     - in 5.5
     - in 20
     - in 20
   * - AHB inputs: ``HSEL``, ``HADDR``, ``HTRANS``, ``HWRITE``, ``HSIZE``,
       ``HWDATA``, ``HREADY``
     - hclk
     - in 9.0
     - in 20
     - in 20
   * - AHB outputs: ``HRDATA``, ``HREADYOUT``, ``HRESP``, ``irq``
     - hclk
     - out 10.0
     - out 20
     - out 20
   * - ``hresetn``
     - hclk in func, pix_clk in test
     - in 9.0
     - in 20
     - in 20
   * - ``pix_rst_n``
     - pix_clk
     - none, 12 ns bound from the pin to the reset synchronizer, no hold
       check
     - in 20
     - in 20
   * - ``test_mode``, ``scan_en``
     - both
     - in 4.9 on pix_clk and 8.0 on hclk, both held at 0
     - in 20 on both, held at 1 and 1
     - in 20 on both, held at 1 and 0
   * - ``scan_in[0]`` to ``[5]``, ``scan_out[0]`` to ``[5]``
     - pix_clk
     - in 4.9, out 4.9
     - in 20, out 20
     - in 20, out 20
   * - ``scan_in[6]``, ``[7]``, ``scan_out[6]``, ``[7]``
     - hclk
     - in 8.0, out 8.0
     - in 20, out 20
     - in 20, out 20

In shift and capture every port has 40 % of the 50 ns period. The test
controls and scan ports have 40 % of their clock's period in func too.

``hresetn`` has the AHB inputs' budget of 9 ns, like any other AHB-Lite
input. Its release is timed as recovery and removal at the hclk registers.
The same signal also enters pix_clk through a two-flop synchronizer whose
first stage is bounded to 12 ns from the hclk edge, and that bound counts
from the input delay, so the path from the pin to the synchronizer has
3 ns. The flow places that synchronizer beside the pin. In shift and capture
the tester drives ``hresetn`` on pix_clk's budget.

Both revisions' views were signed off with ``hresetn`` at 9 ns: the path to
the synchronizer has +0.133 ns left at ss in the base (route-15) and
+0.159 ns in the strip (strip-12), and its hold in shift and capture at ff
+0.033 and +0.012 ns. Release 1.0's base views (route-6c) were signed off
at 6 ns only.

The pixel link never stalls. ``pixel_ready`` is high whenever the pix_clk
side is out of reset, so the readout must not rely on backpressure. The depth
link holds ``depth_valid`` and its data until ``depth_ready`` takes them. At
the narrowest grid with full lines the block absorbs a stall of 6 spot-row
periods (19,584 clocks) without losing a row.

Power
-----

The block has one supply pair, VDD and VSS (1.8 V nominal, timed at 1.60 V
slow and 1.95 V fast). The floorplan script builds the grid over the whole
die, with the same pitches and offsets in both revisions.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch per net
     - First strap (core)
   * - met1
     - rails along the rows
     - 0.48 um
     - 2.72 um
     - follows the rows
   * - met4
     - vertical straps to the die edge
     - 1.6 um
     - 27.14 um
     - VSS at x 13.57, VDD 13.57 um east of it
   * - met5
     - horizontal straps to the die edge, the block's supply pins
     - 1.6 um
     - 27.2 um
     - VSS at y 13.6, VDD 13.6 um above it

met1 connects to met4, and met4 to met5, wherever they cross. The macros have
a grid of their own inside a 2 um halo, which joins the met4 sides of each
macro's supply ring to the met5 straps over it.

The top joins the grid in two places:

- On met5. Each strap runs the whole die width and is a pin over its whole
  length, with pin shapes at both ends on the west and east die edges. There
  are 62 VSS straps (die y 24.48 to 1,683.68) and 61 VDD straps (die y 38.08
  to 1,670.08). The top either carries its own met5 straps on over the block
  on the same tracks or meets the strap ends at the west and east edges.
- On met4. Each met4 strap ends in a 1.6 x 0.3 um pin at the north and south
  die edges, at the same x in both revisions, where the top's met4 can meet
  it end to end.

For sign-off's static IR-drop analysis the top feeds each met5 strap only at
its two ends, 0.8 um inside the west and east die edges, and nowhere else.
``scripts/power_sources.py`` writes these feed points from the floorplan into
each revision's sign-off configuration (``make power-sources OUTLINE=base`` or
``OUTLINE=strip``), and ``make signoff`` checks that they still match the
floorplan. Each revision has 246 feed points (124 on VSS, 122 on VDD).

The limit is 3 % per rail, with each SRAM counted at 4 mW and the standard
cells at the activity of the workload run in func. The block takes the whole
3 % at its edge-fed straps. Any drop in the top's grid up to the block edge
adds to it, and the chip budget must allow for it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Feed points, die x
     - Static drop, worst rail
   * - base (route-15)
     - 0.80 and 4,199.46
     - 7.68 mV (0.43 %)
   * - strip (strip-12)
     - 0.80 and 3,677.36
     - 6.09 mV (0.34 %)

Timing models
-------------

The Liberty models come from ``make views`` on the final database. A top
that reads them instead of the block's netlist must allow for the following.

- The models are built in func only. ``test_mode`` and ``scan_en`` are held
  at 0 there, so they have no arcs. Shift and capture exist only as mode
  constraints, for an analysis with the block's netlist and SPEF.
- They are written without ``set_driving_cell``, because
  ``write_timing_model`` would otherwise add the clock port's driver to every
  arc. The top's own drivers and wires apply at the pins.
- Each corner's model comes from a session of its own on that corner's
  extraction, because with several corners loaded ``write_timing_model`` gave
  every model the slow corner's clock-to-output.
- The SRAMs have a typical view only (1.8 V, 25 C), which stands in at ss and
  ff with a 10 % derate. Every arc that passes through a macro is an estimate
  at ss and ff.
- The clocks are propagated through the routed tree, and each clock pin
  carries the block's minimum and maximum insertion delay.
- ``pix_rst_n`` has a setup arc to pix_clk and no hold arc. ``hresetn`` has
  arcs to both clocks.
- ``HTRANS[0]`` and ``HWDATA[31:28]`` are read by nothing, and
  ``HRDATA[28]``, ``[29]`` and ``[31]`` are constant, so none of them has an
  arc.
- The models carry no power figures. VDD and VSS are supply pins on the
  corner's voltage.

The mode constraints are written with all three corners loaded, so that each
budget's reference register is the one nearest the mean at every corner.
They name that register's clock pin, inside the block, and they keep the
block's driver and load assumptions.

Hand-off views
--------------

``make views OUTLINE=base`` or ``OUTLINE=strip`` writes a revision's views
from its final database into ``build/flow/<outline>/views``. ``make final``
writes the GDS, with the cells' and the macros' layout merged in, as
``build/flow/<outline>/6_final.gds``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Kept
   * - abstract
     - ``dpu.lef``
     - committed
   * - timing models
     - ``dpu_ss_100C_1v60.lib``, ``dpu_tt_025C_1v80.lib``,
       ``dpu_ff_n40C_1v95.lib``
     - committed
   * - parasitics, by sign-off's extraction rules for each corner
     - ``ss_100C_1v60.spef``, ``tt_025C_1v80.spef``, ``ff_n40C_1v95.spef``
     - built only
   * - netlists, without taps and fill
     - ``dpu.v``, and ``dpu.pwr.v`` with the supply pins
     - built only
   * - mode constraints
     - ``dpu_func.sdc``, ``dpu_shift.sdc``, ``dpu_capture.sdc``
     - built only
   * - layout
     - ``6_final.gds``
     - built only
   * - pin order
     - ``flow/pins/dpu.pins``
     - committed

The committed LEF and Liberty of the base are under ``views/base``, built
from route-5. Those of the strip will be committed under ``views/strip`` the
same way. Each revision's sign-off configuration checks that the committed
files equal the rebuilt ones.

Base and strip
--------------

- The strip is laid out from the base's scan-inserted netlist, and sign-off
  holds its logic and ports to that netlist. Sizing, buffering, the clock
  tree and the routing are the strip's own.
- The strip's core is 3,657.92 um wide instead of 4,180.02 um, and its die
  522.10 um narrower. Height, margins and rows are the same.
- The macros stand at the same positions. The north, south and west pins are
  the same, and the east pins move with the east edge.
- The grid has the same pitches and strap positions. The met5 straps end at
  the strip's east edge, where its east feed points are.
- The base keeps the ceded area free of cells, but its wires and grid cross
  it. In the strip outline that area belongs to the neighbour.
- Timing models, parasitics, insertion delay and IR drop are each revision's
  own, so the top uses the views of the revision it places.

The strip's width is the committed 3,657.5 um of the flow settings. At
strip-1's global route the strip core stood at 49.36 % against its 48 %
target, and its width is to be set again from the final base area. A new
width would move the east edge, the east pins and the east feed points.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - 12.25 ns and 20 ns
   * - shift
     - 1
     - 1
     - 50 ns both
   * - capture
     - 1
     - 0
     - 50 ns both

There are 8 chains, ``scan_in[n]`` to ``scan_out[n]``, and no chain mixes
clocks. The flow stitches them by location after global placement. The strip
is laid out from the base's scan netlist, so it has the same chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length, route-5 (flops)
   * - 0 to 5
     - pix_clk
     - 963 each, 962 in chain 3
   * - 6, 7
     - hclk
     - 350 each

The lengths are those that ``make scan-shift`` traced on route-5's final
netlist (6,477 scan flops), and the pix_clk chains set the shift time.

- In both test modes ``test_mode`` bypasses the pix_clk reset synchronizer,
  so the tester drives the pix_clk flops' resets from ``pix_rst_n``.
- ``hresetn`` has no synchronizer and comes from its pin in every mode.
- The clock gates are open in shift through ``scan_en`` and follow their
  enables in capture.

SRAM macros
-----------

All macros come from the kit's sky130_sram_macros. Their only Liberty view is
typical (1.8 V, 25 C), which the block uses at every corner with a 10 %
derate, so the timing figures that rest on them are estimates. Each macro
sits behind a wrapper that ties off its unused port. The partial-sum macro
uses both ports, and the 32 x 512 macros port 0 only.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Core position (lower left)
   * - ``u_psum_ram.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8, 479.78 x 397.50 um
     - R0
     - 1,000.04, 1,172.32
   * - ``u_phasor_ram0.u_macro`` to ``u_phasor_ram3.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8, 683.10 x 416.54 um
     - R0
     - x 599.84, 1,338.14, 2,076.44, 2,814.74, y 650.08
   * - ``u_cand_ram0.u_macro``, ``u_cand_ram1.u_macro``,
       ``u_hyp_ram0.u_macro``, ``u_hyp_ram1.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8, 683.10 x 416.54 um
     - MX
     - x 599.84, 1,338.14, 2,076.44, 2,814.74, y 21.76

R0 and MX are N and FS in the DEF. Every port-0 edge faces the spine between
the two rows. The positions are the same in both revisions.
