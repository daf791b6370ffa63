route-5: closure of the base outline
====================================

route-5 is the base outline built again with a fix at the cause of each class
of miss that route-4's sign-off run left open (``make final NUM_THREADS=8``
from commit 3b6e9f8's scripts). Figures at ss in func, with the flow's SDC,
unless a line says otherwise.

What changed and why
--------------------

.. list-table::
   :header-rows: 1

   * - Class (route-4)
     - Cause
     - Fix in route-5
   * - setup -0.256 ns, HADDR[5] to HRDATA[3]
     - The hclk registers followed the active configuration 0.8 mm north of
       the AHB pins, and the read path ran from an input buffer into a 144 fF
       port wire. The HRDATA registers were clocked 0.48 ns before the mean,
       because the placement estimate saw a different hclk tree.
     - The hclk registers and their fan-in (2,599 cells, 0.036 mm2) are moved
       into a 570 x 430 um box beside the AHB pins after global placement;
       the flow's wire RC is fitted to sign-off's extraction
       (``runs/layer_rc.rst``); the ECO repairs on sign-off's own SPEF
       (``runs/eco.rst``).
   * - slew and capacitance, 178 and 25 misses at ss
     - The flow repaired on estimates that read 59 slew misses where
       sign-off read 493 (route-3).
     - Fitted layer RC, and the ECO on sign-off's SPEF.
   * - SRAM outputs over 27.56 fF, inputs extrapolated past 0.04 ns
     - Each output pin drove a wire across the spine; the inputs were held
       to 1.5 ns.
     - 660 buffers, one beside each used macro signal pin, on a net kept from
       later repair; every macro input held to the macros' 0.5 ns.
   * - clock-pin slew 328 ps at tt, 59 pins
     - One clock gate for a group spread along the spine.
     - 32 clones of the gates with more than 150 registers or 400 um of
       spread, each beside its part, each a trunk sink.
   * - pix_clk insertion 3.841 ns at ss
     - The latest leaves were the big gated trees (2.2 ns from the gate in
       route-4's tree report), and every other leaf was padded to them.
     - The clones, and taps of at most 250 registers within 700 um (500 and
       1,200 before).
   * - antenna, 1 net, a pixel input
     - The pixel pins spread over 3.4 mm of the north edge.
     - Pixel pins over x 200 to 1,220 at a 10 um pitch (DR-19).

Placement and tree
------------------

The stages' own reports, on the fitted estimate:

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Std-cell area (mm2)
   * - global placement, after the AHB move
     - -1.702
     - -37.03
     - -0.462
     - 0.4542
   * - detailed placement, 660 SRAM pin buffers in
     - -0.145
     - -0.509
     - -0.344
     - 0.4760
   * - after the tree and its repair
     - -0.309
     - -0.818
     - 0.280 (fast 0.095)
     - 0.5087
   * - global route, before repair
     - -0.553
     - -60.09
     - 0.021
     - 0.5087
   * - global route, after repair and antenna diodes
     - -0.417
     - -2.558
     - 0.065
     - 0.5421

The placed trunk has 62 sinks: 19 taps, 11 gates and 32 clones. On the
fitted estimate, which sets clock wires to met3's fitted values, it reaches
them in 1.48 to 2.27 ns, and 50 of them come after the plan's 2.0 ns. Of 64
tap and gate trees, 10 take longer than the 1.3 ns leaf budget, the longest
(1.98 ns) below the hclk shadow gate. After balancing, pix_clk reaches its
5,787 sinks in 3.340 to 3.740 ns (skew 0.401 ns) on the placement estimate,
and hclk its 700 in 3.237 to 3.519 ns.

The AHB read paths have 1.20 ns to spare at global route (HADDR to
``HRDATA[1]``), where route-4 missed by 0.256 ns at sign-off.

Routing
-------

Global route ended with no overflow. Antenna repair after it found 1,624 nets
and put in 6,115 diodes. Detailed route took 3,682 s with three antenna
rounds and ended with 0 markers; the antenna nets after each pass were 301,
71, 29 and 6. The final database holds 13,798 diodes against 5,627 in
route-4. We did not trace which nets need them; the 570 shadow-to-active
nets from the AHB box are among the longest new ones.

A change to ``flow/global_route.tcl`` that acts only in the strip outline
made the stage run again; its database differed from the first run's in the
bytes, so detailed route ran again too. The figures above are the second
run's.

ECO
---

The ECO stage ran on sign-off's extraction of ``5_route.odb`` (its first
attempt stopped in legalisation, see ``runs/eco.rst``). It changed 116 cells,
routed 570 nets again in one session, and left 0 router markers and one
antenna net. On sign-off's SPEF, worst setup went from -0.258 ns to +0.055
ns after the repair, and the slew and capacitance lines from 242 to 25.

Sign-off
--------

``signoff run signoff/dpu.toml -j 12 --record`` on the final database, with
the views rebuilt first. The routing check found what the router did not::

    fail opens: 35 of 41897 signal nets open: pix_clk_trunk_root4_out
      (pix_clk_trunk_root4/X on li1 at 32.820 23.850 um does not reach ANTENNA_719/DIODE),
      pix_clk_trunk_7_out (ANTENNA_6441/DIODE on li1 at 1414.500 550.800 um does not
      reach ANTENNA_720/DIODE), ...
    fail rules/Min_Area/met3: 42 ... pix_clk_trunk_13_out at 1311.230 551.140 um, ...
    fail rules/Min_Area/met4: 47 ... pix_clk_trunk_17_out at 224.940 1159.060 um, ...

and parasitics failed on 35 nets with no or partial parasitics. Sign-off's
extraction of the same layout before the ECO (the ``eco_parasitics`` stage)
had none. The ECO's antenna rounds take the trunk's double-width rule off
while ``repair_antennas`` runs, which put diodes on the trunk nets; the
detailed route that follows, with the rule back, left those diodes
unconnected and the trunk's new stubs under minimum area. Route-4's detailed
route stage used the same rounds without this fault. None of the 60 trunk
nets had lost its wires in ``5_2_eco_grt.odb``, the database that the ECO's
repair session hands to routing, so the trunk was rewired in the route
session itself, by the detailed route or by the antenna rounds. The next
run either leaves the trunk nets out of the antenna rounds or routes the
trunk without its rule in both outlines, as the strip already does. Until
then the open trunk segments carry no parasitics, and the clock figures that
depend on them read wrong: the capture clock of the worst setup path runs
through ``pix_clk_trunk_root4_out``, whose load reads 10 fF.

.. list-table::
   :header-rows: 1

   * - Check, route-5
     - Result
     - route-4
   * - setup, func, ss
     - -0.455 ns, u_lattice, through an open trunk net
     - -0.256 ns, HADDR[5] to HRDATA[3]
   * - AHB read path, ss
     - +0.868 ns
     - -0.256 ns
   * - hold
     - -0.249 ns at ss (5 endpoints), -0.200 ns at ff (54)
     - met
   * - removal, shift and capture, ss
     - -0.123 ns, hresetn to HRDATA[19]
     - met
   * - slew at ss
     - 9 pins, worst 3.014 ns
     - 178 pins
   * - capacitance at ss and tt
     - 2 outputs; no SRAM output over 27.56 fF
     - 25 outputs and 7 SRAM outputs
   * - clock-pin slew at tt
     - 325 ps, 20 pins, none in the gated trees
     - 328 ps, 59 pins in the gated trees
   * - port registers from the mean, pix_clk
     - 0.702 ns
     - within 0.5 ns
   * - pix_clk insertion at ss, own clock report
     - 3.497 ns
     - 3.841 ns
   * - pix_clk skew at ss, own clock report
     - 1.248 ns (earliest sink 2.249 ns)
     - 0.678 ns
   * - antenna
     - 1 net (net13306, ratio 3436.93 of 2773.88)
     - 1 net
   * - routing
     - 35 opens, 89 minimum-area violations on trunk nets
     - pass
   * - DRC
     - 42 m3.6 and 47 m4.4a minimum-area shapes (the same)
     - pass
   * - LVS
     - 35 opens (the same nets)
     - pass
   * - parasitics
     - 35 nets partial
     - pass

The own checks on the final netlist pass: scan shift through all 8 chains,
the four-state check, and the outline (43.09 %, aspect 2.4988, die 7,117,593
um2). The clock report fails on pix_clk skew at ss, as above.

The verdict is ``SIGNOFF FAIL dpu (not signed off): 22 passed; failed:
routing, drc, lvs, parasitics, slack, clocks, electrical; open: antenna``.
Power came to 83.5 mW and the static drop to 7.616 mV (0.42 %), and the
die-area goal passed. ``runs/signoff.csv`` holds this run's figures.
