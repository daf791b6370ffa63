Layer RC against sign-off extraction (route-4)
==============================================

The flow times and repairs on two estimates of the wires. After global route,
``estimate_parasitics -global_routing`` puts per-layer R and C
(``set_layer_rc``) on the global router's own wires. At placement and during
clock tree balancing (``flow/cts.tcl``, ``flow/clock_trunk.tcl``),
``estimate_parasitics -placement`` puts one R and C per micron
(``set_wire_rc -signal`` and ``-clock``) on a Steiner tree. Both came from the
platform's ``setRC.tcl``. Sign-off extracts the routed layout with OpenRCX, the
max calibre rules at ss_100C_1v60 and the min rules at ff_n40C_1v95, with cut
resistances of 9.3 (mcon), 4.5 (via), 3.41 (via2, via3) and 0.38 ohm (via4).
Repair that sees other wires than sign-off cannot close, so we set both
estimates to match sign-off's extraction net by net on route-4.

Why the estimator's lengths
---------------------------

A first fit took the routed length per layer and the vias of every net of
``6_final.odb``. It matched the extraction well on the routed wires (R2 0.98
on C and 1.00 on R, via values within 4 % of sign-off's cuts), but the global
router's wires are not the routed ones. Measured by running the estimator with
unit C on one layer and unit R on one cut, the estimate has 1.48 times the
met1 length (1,553,848 um against 1,049,436 um), 0.95 to 1.06 times on met2
to met4, 1.86 times the mcon count and about half the via and via2 counts.
With the physical values the estimate was 20 % high on C and 29 % high on R
in sum, and its pix_clk WNS was 0.42 ns worse than on the sign-off SPEF (row
"first fit" below). The platform's values were themselves regressed on the
global router's lengths (``correlateRC.py``), which would explain why they
fared better.
We did not trace where the extra met1 and mcon come from.

Fit
---

``scripts/layer_rc_probe.tcl`` runs the estimators with unit values and
writes their lengths per net, and the list of clock nets (every net that
loads a clock pin, 518 on route-4). ``scripts/layer_rc.py`` fits them to the
``*D_NET`` totals and resistor sums of the sign-off SPEF::

    LAYER_RC_ESTIMATE=global_routing LAYER_RC_ODB=build/flow/base/5_1_grt.odb \
      LAYER_RC_PROBE_DIR=build/layer_rc/probe/global_routing \
      openroad -no_init -no_splash -threads 4 -exit scripts/layer_rc_probe.tcl
    LAYER_RC_ESTIMATE=placement LAYER_RC_ODB=build/flow/base/6_final.odb \
      LAYER_RC_PROBE_DIR=build/layer_rc/probe/placement \
      openroad -no_init -no_splash -threads 4 -exit scripts/layer_rc_probe.tcl
    openroad -no_init -no_splash -threads 4 -exit -python scripts/layer_rc.py \
      --spef slow=build/signoff/dpu/parasitics/ss_100C_1v60.spef \
      --spef fast=build/signoff/dpu/parasitics/ff_n40C_1v95.spef \
      --global-routing build/layer_rc/probe/global_routing \
      --placement build/layer_rc/probe/placement \
      --via mcon=9.3 --via via=4.5 --via via2=3.41 --via via3=3.41 --via via4=0.38 \
      --platform $FLOW_HOME/platforms/sky130hd/setRC.tcl \
      --odb build/flow/base/6_final.odb --tcl flow/layer_rc.tcl --source route-4

The probes took 34 s and 55 s and the fit 20 s. All 39,478 nets of the SPEF
were found in both estimates. The probe sessions use the environment of the
flow's stage scripts (``flow/common.tcl``).

For the global-route estimate the cuts are held at sign-off's values and only
the wire R and C of met1 to met4 are fitted, by unweighted non-negative least
squares on the global router's lengths. Weighted by relative error the fit
scaled every layer down to answer the short nets and gave 44 % of the
extracted C, so the long nets set the values. For the placement estimate each
value is the extracted total over the Steiner total, for signal and for clock
nets apart. The table gives C in fF/um and R in ohm/um or ohm per cut. The
file holds pF/um and kohm/um (read back as 2.3724 ohm/um and 0.2006 fF/um for
the slow signal values with ``est::wire_signal_resistance`` and
``est::wire_signal_capacitance``).

.. list-table::
   :header-rows: 1

   * - Layer
     - C slow
     - C fast
     - R slow
     - R fast
     - C platform
     - R platform
   * - met1
     - 0.1661
     - 0.1409
     - 1.387
     - 0.724
     - 0.1724
     - 0.893
   * - met2
     - 0.1365
     - 0.1070
     - 1.228
     - 0.577
     - 0.1362
     - 0.893
   * - met3
     - 0.2237
     - 0.1887
     - 0.457
     - 0.296
     - 0.2150
     - 0.157
   * - met4
     - 0.1603
     - 0.1371
     - 0.079
     - 0.015
     - 0.1481
     - 0.157
   * - mcon
     - 
     - 
     - 9.3
     - 9.3
     - 
     - 9.25
   * - via
     - 
     - 
     - 4.5
     - 4.5
     - 
     - 4.50
   * - via2
     - 
     - 
     - 3.41
     - 3.41
     - 
     - 3.37
   * - via3
     - 
     - 
     - 3.41
     - 3.41
     - 
     - 0.377

.. list-table::
   :header-rows: 1

   * - Nets
     - C slow
     - C fast
     - R slow
     - R fast
     - Platform C
     - Platform R
   * - signal
     - 0.2006
     - 0.1656
     - 2.372
     - 1.761
     - 0.1724 (met1)
     - 0.893 (met1)
   * - clock
     - 0.1848
     - 0.1511
     - 2.825
     - 2.118
     - 0.2150 (met3)
     - 0.157 (met3)

No wire of the estimate uses li1 or met5, so they keep the platform's values.
The wire R values are not physical (met3 0.46 ohm/um against 0.23 physical,
met4 0.08 against 0.23). They stand in for the estimate's wrong via mix,
which at sign-off's cut values adds 1,178 kohm of surplus mcon resistance and
lacks 364 kohm of via resistance over the design.

The table sets the estimates against the sign-off extraction at the slow
corner, as the ratio of estimate to extraction per net. The longest tenth is
the tenth of nets with the most extracted C or R. The fast corner is within a few
percent of these. Written out by ``estimate_parasitics`` with the new file,
the global-route estimate gave the same sums as the fit (1.061 on C and 1.153
on R over all nets).

.. list-table::
   :header-rows: 1

   * - Estimate, nets
     - Sum
     - Median ratio
     - Median error
     - 90th percentile error
     - Longest tenth, median ratio
   * - global route C, signal
     - 1.059
     - 1.366
     - 37 %
     - 206 %
     - 0.943
   * - global route R, signal
     - 1.155
     - 1.363
     - 36 %
     - 95 %
     - 0.995
   * - global route C, clock
     - 1.105
     - 1.143
     - 15 %
     - 42 %
     - 1.012
   * - global route R, clock
     - 1.130
     - 1.158
     - 16 %
     - 29 %
     - 1.087
   * - placement C, signal
     - 1.000
     - 1.063
     - 12 %
     - 38 %
     - 0.969
   * - placement R, signal
     - 1.000
     - 0.479
     - 55 %
     - 76 %
     - 1.055
   * - placement C, clock
     - 1.000
     - 1.010
     - 7 %
     - 22 %
     - 0.933
   * - placement R, clock
     - 1.000
     - 0.873
     - 15 %
     - 33 %
     - 0.956

On short nets no per-layer or per-micron value can follow the extraction. The
surplus met1 and mcon of the global-route estimate weigh most on short nets,
so the median net is 37 % high on C. The placement estimate has no vias, so the
median signal net is half its extracted R. The long nets, which carry the
wire delay, are within 9 % on C and R in both estimates.

A fit on the 518 clock nets alone would give 0.160, 0.114, 0.199 and 0.131
fF/um and 1.10, 1.12, 0.42 and 0.04 ohm/um on met1 to met4 (slow).
``set_layer_rc`` has one value per layer for every net, so the global-route
fit is common to both and the clock nets end up 11 % high on C and 13 % on R
in sum. Note that the clock nets are mostly not on met3 and met4 despite
``set_routing_layers -clock met3-met4``. Their routed wires are 55 % met1 and
34 % met2 (52,678 and 32,498 um of 95,455 um), and their global-route wires
67 % met1. We did not trace why.

Timing after global route
-------------------------

``build/layer_rc/measure.tcl`` reads ``5_1_grt.odb``, runs
``load_constraints`` with ``constraints/flow.sdc``, sources the RC file after
it and runs ``estimate_parasitics -global_routing``, or reads the ss and ff
SPEF into ``6_final.odb``. Every session used 4 threads. The SRAM libraries
are the copy in ``build/layer_rc/kit/`` taken for the first fit (0.5 ns slew
limits on the address and mask pins), not the present kit copies, so that all
rows compare.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS pix_clk (ns)
     - WNS hclk (ns)
     - TNS (ns)
     - Failing endpoints
     - Hold WNS (ns)
     - Slew misses
     - Slew misses without diodes
     - Capacitance misses
   * - estimate, ``setRC.tcl``
     - -0.224
     - +0.196
     - -0.955
     - 12
     - +0.051
     - 444
     - 131
     - 15
   * - estimate, ``flow/layer_rc.tcl``
     - -0.186
     - +0.023
     - -1.288
     - 11
     - +0.070
     - 490
     - 137
     - 16
   * - estimate, first fit (routed lengths)
     - -0.598
     - -0.567
     - -77.59
     - 406
     - +0.042
     - 516
     - 163
     - 24
   * - sign-off SPEF on ``6_final.odb``
     - -0.174
     - -0.329
     - -2.928
     - 7
     - +0.033
     - 261
     - 181
     - 25

The counts are pins from ``report_check_types -max_slew -max_capacitance
-violators``. The diode column leaves out the ``ANTENNA_*/DIODE`` pins. Of the
slew misses, SRAM inputs account for 111, 115, 118 and 125. The sign-off row's
worst path, ``scan_en`` to ``ANTENNA_5327/DIODE``, is held constant in every
sign-off mode, and without it and ``ANTENNA_5556`` the sign-off TNS is -0.799
ns over 5 endpoints.

The new file brings pix_clk WNS to within 12 ps of sign-off (-0.186 against
-0.174 ns) and the hold WNS stays positive. hclk remains optimistic. The
estimate gives +0.023 ns where sign-off gives -0.329 ns on ``HRDATA[3]``. We
did not trace the difference.
The slew misses outside diodes stay below sign-off's (137 against 181).

Clock arrival at placement
--------------------------

``build/layer_rc/arrival.tcl`` reads ``4_cts.odb`` with
``estimate_parasitics -placement``, or ``6_final.odb`` with the sign-off SPEF,
propagates the clocks and takes the late rising arrival (slow corner) at
every register clock pin, without clock gates and SRAMs (5,777 pix_clk and 700
hclk registers). The offset error compares each register's arrival less its
clock's mean with the same on the sign-off SPEF.

.. list-table::
   :header-rows: 1

   * - Clock, parasitics
     - Min (ns)
     - Max (ns)
     - Mean (ns)
     - Spread (ns)
     - HRDATA to mean (ns)
     - Offset error, mean (ns)
     - Offset correlation
   * - pix_clk, placement, ``setRC.tcl``
     - 3.626
     - 3.895
     - 3.763
     - 0.268
     - 
     - 0.119
     - 0.59
   * - pix_clk, placement, ``flow/layer_rc.tcl``
     - 3.820
     - 4.451
     - 4.086
     - 0.631
     - 
     - 0.149
     - 0.19
   * - pix_clk, sign-off SPEF
     - 3.163
     - 3.841
     - 3.513
     - 0.678
     - 
     - 
     - 
   * - hclk, placement, ``setRC.tcl``
     - 2.834
     - 3.105
     - 3.002
     - 0.270
     - -0.071
     - 0.025
     - 0.91
   * - hclk, placement, ``flow/layer_rc.tcl``
     - 2.729
     - 3.272
     - 3.123
     - 0.543
     - -0.330
     - 0.025
     - 0.96
   * - hclk, sign-off SPEF
     - 2.621
     - 3.003
     - 2.881
     - 0.382
     - -0.225
     - 
     - 

The new values widen the placement spread towards the routed trees' (0.63
against 0.68 ns for pix_clk, but 0.54 against 0.38 ns for hclk), and the
hclk offsets follow sign-off more closely (correlation 0.96 against 0.91). The
``HRDATA[*]`` registers are now seen 0.33 ns early, against 0.23 ns in the
routed design and 0.07 ns with the platform's values. For pix_clk the
placement estimate is now 0.57 ns late on the mean and the per-register
offsets follow sign-off worse than before (correlation 0.19 against 0.59).

The cause is that one clock value cannot hold both kinds of clock net:

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Steiner length (um)
     - Extracted R per Steiner um (ohm)
     - Extracted C per Steiner um (fF)
   * - pix_clk trunk (10 nets)
     - 322 to 1,182
     - 0.30 to 1.48
     - 0.13 to 0.22
   * - hclk root net
     - 1,174
     - 0.31
     - 0.17
   * - all other clock nets (507, the hclk root among them)
     - 
     - 2.99
     - 0.185

The leaf nets are short and via-bound, so their R per Steiner micron is ten
times that of the wide trunk, and the per-micron clock R (2.82 ohm/um) is set
by the 507 leaf nets. The pix_clk trunk is then estimated two to nine times
too resistive. The platform's clock R (0.157 ohm/um) suits the trunk and
misses the leaves.

What the flow uses
------------------

``flow/layer_rc.tcl`` takes the fitted layer values for global routing and
the fitted ``set_wire_rc -signal`` values for placement. For clock nets at
placement it keeps the platform's choice of met3 (``set_wire_rc -clock -layer
met3``), which now reads met3's fitted values, 0.457 ohm/um at ss: inside the
trunk's range above and below the leaves'. ``flow/common.tcl`` sources it in
place of the platform's file, and every stage lists it among its inputs.
``scripts/clock_report.tcl`` keeps the platform's file, since it runs one
corner and reads extracted parasitics in sign-off's use.

Not checked
-----------

- The placement estimate of the clock arrivals with the met3 choice was not
  measured against sign-off's on route-4; route-5's sign-off run is the first
  comparison (``runs/route5.rst``).
- The tt corner and the sign-off run's own modes were not part of the
  comparison, and the fit uses one layout.
