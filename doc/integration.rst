Spot-depth unwrapper: integration notes
=======================================

The ``dpu`` block is one flat hard block between the column readout on its
north side and the CSI-2 transmitter on its east side. It runs the pixel
pipeline on ``pix_clk`` (81.6 MHz) and an AHB-Lite register slave on
``hclk`` (50 MHz), and contains nine SRAM macros. One scan-inserted netlist is
laid out twice, as the base outline and as the strip outline, which cedes a
full-height strip on the east side to a neighbour. Both outlines ship, so the
top can take either.

The logic is given in the specification, and the ports and registers in the
interface. Nothing is signed off yet, and the last section lists what is not
built.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Supply
     - Notes
   * - ``pix_clk``
     - 81.6 MHz (12.25 ns), 20 MHz in test
     - from the clock generator at the southwest corner, driver of
       clkbuf_8 strength
   * - ``hclk``
     - 50 MHz (20 ns), 20 MHz in test
     - asynchronous to ``pix_clk``
   * - ``pix_rst_n``
     - active low, asynchronous
     - both edges may be asynchronous, the block synchronizes the release
       with two flops
   * - ``hresetn``
     - active low, asserted asynchronously, released synchronously to hclk
     - the block has no synchronizer on it, so the system's reset controller
       must release it on hclk. The release is timed against a 6 ns
       input budget, less than the bus inputs', because the same input also
       enters pix_clk under the 12 ns crossing bound

The ``pix_clk`` tree inside the block is planned for an insertion delay of at
most 3.8 ns and a skew of at most 0.7 ns, to match the readout's launch tree.
The tree is not built yet, so neither figure is measured.

Each reset acts on its domain alone:

- During ``pix_rst_n`` the block holds ``pixel_ready`` and ``depth_valid``
  low. The frame in progress is lost. The register slave keeps working.
- During ``hresetn`` the slave is in reset and CTRL.ENABLE returns to 0. The
  pixel side finishes the frame in progress and then waits for software.

Software must commit the configuration again after a ``pix_rst_n``, because
the active set returns to its reset values. After ``hresetn`` it waits for
STATUS.RESET_WAIT to read 0, writes the configuration, commits it and sets
CTRL.ENABLE.

The interface, section Conflicts and ordering, gives what each reset does at
the ports and registers.

Ports and budgets
-----------------

Budgets are the delay outside the block, counted from the mean clock arrival
at the block's registers. The block assumes a ``sky130_fd_sc_hd__buf_2``
driving each input and a load of 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, func
     - Outside, shift and capture
   * - ``pixel_valid``, ``pixel_data``, markers, ``pixel_subframe``
     - pix_clk
     - 4.9 ns in
     - 20 ns
   * - ``pixel_ready``
     - pix_clk
     - 4.9 ns out
     - 20 ns
   * - ``depth_valid``, ``depth_data``, ``depth_frame_start``,
       ``depth_row_end``
     - pix_clk
     - 5.5 ns out
     - 20 ns
   * - ``depth_ready``
     - pix_clk
     - 5.5 ns in
     - 20 ns
   * - AHB inputs
     - hclk
     - 9 ns in
     - 20 ns
   * - ``hresetn``
     - hclk
     - 6 ns in
     - 20 ns
   * - ``HRDATA``, ``HREADYOUT``, ``HRESP``, ``irq``
     - hclk
     - 10 ns out
     - 20 ns
   * - ``pix_rst_n``
     - pix_clk
     - asynchronous
     - 20 ns in
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - chains 0 to 5 on pix_clk, 6 and 7 on hclk
     - 40 % of the period
     - 20 ns

``hresetn`` must be released by the reset controller within 6 ns of the
hclk edge at the block's pin, 3 ns earlier than the other AHB inputs. The
release is timed as recovery at the hclk registers, and the same signal also
enters pix_clk through a two-flop synchronizer whose first stage is bounded
to 12 ns from the hclk edge. That bound counts from the input delay, so with
9 ns outside only 3 ns would be left for the wire across the block, where
6 ns leaves 6 ns.

The pixel link never stalls. ``pixel_ready`` is high whenever the pix_clk
side is out of reset, so the readout must not rely on backpressure. The depth
link holds ``depth_valid`` and its data until ``depth_ready`` takes them. At
the narrowest grid the block absorbs a stall of 5 spot-row periods without
losing a row.

Outlines and pins
-----------------

Positions are in um. Core positions count from the core's lower left corner,
and the die adds 10.12 um in x and 10.88 um in y on each side.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core
     - Die
     - Utilization
   * - base
     - 4,180.02 x 1,672.80
     - 4,200.26 x 1,694.56
     - 42 %
   * - strip
     - 3,657.92 x 1,672.80
     - 3,678.16 x 1,694.56
     - 48 %

The strip outline is the base with its east 522 um cut off. The base keeps
that strip free of cells and taps, so the two outlines place the same
netlist around the same macro positions.

The pin order is a committed file, ``flow/pins/dpu.pins``, that the
floorplan script reads and that ships with the block. It gives each side's
layer, its first and last position on the core and its ports in order.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Core positions
     - Ports
   * - north
     - met2
     - x 200 to 1,220
     - pixel input, 103 pins
   * - east
     - met3
     - y 456.7 to 623.3
     - depth output, 36 pins
   * - south
     - met2
     - x 15 and 35
     - ``pix_clk``, ``pix_rst_n``
   * - south
     - met2
     - x 100 to 600
     - ``hclk``, ``hresetn``, AHB-Lite, ``irq``, 89 pins
   * - west
     - met3
     - y 150 to 660
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

- North, south and west pins have the same coordinates in both outlines.
- East pins keep their order, y positions and spacing, and move with the
  east edge.
- Signals use met1 to met4 inside the block and met5 carries its power grid,
  so the top routes no signal over the block.

Power
-----

The block has one supply pair, VDD and VSS (1.8 V nominal, timed at 1.60 V
slow and 1.95 V fast). Its grid is meant to be shared with the top.

- met5 carries horizontal straps of 1.6 um at a pitch of 27.2 um per net,
  VSS and VDD alternating 13.6 um apart, across the whole die. They are the
  block's supply pins, with pin shapes at both ends on the west and east die
  edges.
- met4 carries vertical straps of 1.6 um at 27.14 um per net under them, and
  met1 the row rails.
- The top connects to the met5 straps at the block edges, or continues its
  met5 straps on the same tracks.

The block's static IR drop target is 3 % per rail, with each SRAM counted at
4 mW and the top feeding only the two ends of each met5 strap. The block
takes the whole 3 % in that analysis, so the drop in the top's grid up to the
block edge adds to it and must be allowed for in the chip budget. The
analysis has not been run yet.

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

- There are 8 chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 5 are
  on pix_clk and chains 6 and 7 on hclk, and no chain mixes clocks.
- The flow reports the chain lengths when it stitches them. They are not
  recorded here yet. The pix_clk chains are the longer ones.
- In test mode ``pix_rst_n`` reaches the pix_clk flops past the reset
  synchronizer. The tester holds both resets high while shifting.
- The clock gates open while ``scan_en`` is high.

SRAM macros
-----------

All macros come from the kit's sky130_sram_macros. Their only Liberty view is
typical (1.8 V, 25 C), which the block uses at both corners with a 10 %
derate, so the timing figures that rest on them are estimates. Port 1 of
the 32 x 512 macros is tied off.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Core position (lower left)
   * - ``u_psum_ram.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - R0
     - 1,000.04, 1,172.32
   * - ``u_phasor_ram0.u_macro`` to ``u_phasor_ram3.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - R0
     - x 599.84, 1,338.14, 2,076.44, 2,814.74, y 650.08
   * - ``u_cand_ram0.u_macro``, ``u_cand_ram1.u_macro``,
       ``u_hyp_ram0.u_macro``, ``u_hyp_ram1.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - MX
     - x 599.84, 1,338.14, 2,076.44, 2,814.74, y 21.76

The macros have the same positions in both outlines.

Hand-off
--------

Each outline is to be handed off with the views below, which make will build
from the routed block.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - State
   * - GDS
     - layout of the block
     - not built
   * - LEF
     - abstract with pins, obstructions and the met5 supply pins
     - not built
   * - Liberty
     - timing model at the slow and fast corners
     - not built
   * - netlist
     - scan-inserted Verilog netlist after routing
     - not built
   * - SPEF
     - extracted parasitics
     - not built
   * - SDC
     - constraints for func, shift and capture
     - mode constraints written, hand-off file not built
   * - pin order
     - ``flow/pins/dpu.pins``
     - written

What is not built yet
---------------------

- The flow runs synthesis, floorplan, global placement with scan stitching,
  and detailed placement. The clock tree, routing, the final stage and the
  hand-off views do not exist yet.
- The strip outline has no sign-off configuration yet.
- Insertion delay, skew, IR drop, scan chain lengths and the measured
  standard-cell area are not yet measured, and neither outline is signed off.
