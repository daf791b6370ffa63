strip-1: the strip outline's first run
======================================

The strip outline is laid out from the base's scan-inserted netlist of
route-5 (``build/flow/base/dpu.scan.v``), with its chains as stitched, by
``make final OUTLINE=strip NUM_THREADS=4``. The core is 3,657.92 x 1,672.80 um
(3,657.5 um rounded up to whole sites), the base's height, with the same
macro positions. North, south and west pins keep the base's coordinates; the
east pins keep their order, layer and y positions on the new east edge.

Floorplan to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - detailed placement
     - -0.033
     - -0.154
     - -0.321
     - 48.13 % (``make outline-report``)
   * - after the tree and its repair
     - -0.106
     - -0.311
     - 0.393 (fast 0.096)
     - 49 %
   * - global route, after repair and antenna diodes
     - -0.331
     - -4.332
     - -0.025
     - 49.36 %

The trunk has 34 clock-gate clones. On the placement estimate pix_clk reaches
its 5,787 sinks in 3.347 to 3.680 ns (skew 0.333 ns), and hclk its 700 in
3.311 to 3.601 ns.

Global route first stopped. The router gave up the trunk's double-width rule
on one net to clear congestion and then stopped on another::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: pix_clk_trunk_23_out
    [ERROR GRT-0183] Net pix_clk_trunk_35_out: heap underflow during 3D maze routing.

A second global route in the same session, without the rules, stopped with
GRT-0171 (invalid index). A separate session without the trunk's rule routed
with no overflow (met1 17.8 %, met2 22.1 %, met3 11.9 %, met4 11.9 % of the
derated capacity), so in the strip outline the flow now routes the trunk
without its rule, as every other clock net. The base keeps it. Antenna repair
after global route found 1,677 nets and put in 6,756 diodes.

Outline
-------

The standard cells grew from 0.4924 mm2 (route-4) to 0.542 mm2 at route-5's
global route, most of it antenna diodes, so the committed strip core now
stands at 49.4 % where 48 % is the target. At 48 % the strip core would be
about 3,770 um wide from route-5's area. The width is kept for this run, and
is to be set from the final base area once the base's area settles.

Detailed route and ECO
----------------------

Detailed route ended with 0 markers and 6 antenna nets, after antenna rounds
that found 294, 62 and 33 nets. The ECO stage's route sessions stopped three
times with DRT-1231, each on the RESET_B pin of a register
(``u_lattice.stage3_depth_q[119]``, ``cfg_tap_offset[72]``,
``u_tap_correct.marker_q[59]``)::

    [ERROR DRT-1231] Pin u_tap_correct.marker_q\[59\]/RESET_B does not have access point
    eco: u_tap_correct.marker_q\[59\]/RESET_B has no access point, 6 nets of it taken up

and the fourth session routed with 0 markers. Its antenna rounds found 27 and
15 nets, and the third round was still routing (93 markers and falling) when
this record was written. The trunk carries no rule in this outline, so the
strip's run will show whether the base's trunk opens come from the rule.

Not done in this run
--------------------

The end of the ECO, the GDS, the views, the pin comparison on the real
databases and the sign-off run of the strip.
