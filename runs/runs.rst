Runs
====

Each run that decided something, in order. Timing is func at the slow corner (SS, 0.63 V, 100 C, 5% OCV,
30 ps setup uncertainty) and hold at the fast corner. Area is standard cells with taps, without the
22,003.5 um2 of macros, except at synthesis where the tool reports both together. A dash means the stage
does not give the figure.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - 11b0031, ``DECODERS`` 4
     - synthesis
     - +1 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 39,596 with macros
     - first_synthesis.rst
   * - synth-2
     - 11b0031
     - synthesis
     - +6 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 37,772 with macros
     - first_synthesis.rst
   * - place-0
     - working RTL after 11b0031, 117,120 cells
     - placement, trial global route
     - -2.9
     - -17
     - \-
     - 2 edges, 2 tracks
     - \-
     - 20,181
     - placement.rst
   * - place-1
     - the same netlist, flow of 5a5a0dc
     - placement
     - -30.0
     - -305.9
     - \-
     - \-
     - \-
     - 20,305
     - placement.rst
   * - place-2
     - f3d00f2
     - placement
     - +50.1
     - 0
     - \-
     - \-
     - \-
     - 20,042 movable
     - placement.rst
   * - route-1
     - place-1's placed design, flow of 4be7fd6
     - routed, filled, GDS; partial sign-off timing
     - -25.4 (sign-off), -19.1 (flow)
     - -593 (sign-off)
     - +15.0 (flow, FF)
     - 1 edge, 1 track
     - 0
     - 146,079 cells
     - routing.rst
   * - route-2
     - place-2's netlist (f3d00f2), flow of 4be7fd6
     - routed, filled, GDS
     - +23.4 (flow)
     - 0 (flow)
     - +12.6 (flow)
     - 3 edges, 3 tracks
     - 0
     - 20,375 (144,705 cells)
     - routing.rst
   * - signoff-1
     - route-2's database, configuration of 76edc8d
     - whole sign-off run, stopped after two hours
     - +38.5 (sign-off)
     - 0
     - +7.0 (sign-off, FF)
     - \-
     - 172 (M7.W.2)
     - \-
     - signoff.rst
   * - route-3
     - f3d00f2, flow of f99fc8f (clock trim after routing)
     - routed, filled, GDS
     - +22.6 (flow)
     - 0 (flow)
     - +13.7 (flow)
     - 3 edges, 3 tracks
     - 0
     - 20,381 (144,790 cells)
     - routing.rst
   * - route-4 (A0)
     - f3d00f2, flow of 7752294 (grid vias)
     - routed, filled, GDS
     - +14.7 (flow)
     - 0 (flow)
     - +12.7 (flow)
     - 3 edges, 3 tracks
     - 0 (router)
     - 20,296 (144,622 cells)
     - routing.rst
   * - signoff-2
     - route-4's database, configuration of 3691760
     - whole sign-off run (``make signoff``)
     - +35.0 (sign-off)
     - 0
     - +12.5 (sign-off, FF)
     - \-
     - 0
     - \-
     - signoff.rst
   * - route-5
     - route-4's flow with port buffers and slew repair after routing (not committed)
     - routed, filled, GDS; sign-off timing stopped unfinished
     - +11.2 (flow)
     - 0 (flow)
     - +14.7 (flow)
     - 3 edges, 3 tracks
     - 0 (router)
     - \-
     - routing.rst
   * - route-6
     - flow of 3909bb0 (port buffers, slew repair with ``scan_en`` free), 8 threads
     - routed, filled, GDS (A0 database)
     - +18.9 (flow)
     - 0 (flow)
     - +14.9 (flow)
     - 4 edges, 4 tracks
     - 0 (router)
     - 20,496
     - routing.rst
   * - signoff-3
     - route-6's database, configuration of 3909bb0
     - whole sign-off run to its verdict (``make signoff``), SIGNOFF FAIL
     - +31.6 (sign-off)
     - 0
     - +12.7 (sign-off, FF)
     - \-
     - 0
     - 20,327
     - signoff.rst
   * - route-7
     - flow of 90076e0 (port buffers kept from repair), 8 threads
     - routed, filled, GDS
     - +0.7 (flow)
     - 0 (flow)
     - +12.9 (flow)
     - 5 edges, 5 tracks
     - 0 (router)
     - 20,461
     - routing.rst
   * - signoff-4
     - route-7's database, configuration of 90076e0
     - ``--only electrical,slack`` (no sign-off)
     - +12.9 (sign-off)
     - 0
     - +8.0 (sign-off, FF)
     - \-
     - \-
     - \-
     - routing.rst
   * - route-8
     - grid with M9 over the syndrome macros and M8/M9 across the pin channels (not committed), 8 threads
     - routed, filled
     - +11.0 (flow)
     - 0 (flow)
     - +13.4 (flow)
     - 9 edges, 9 tracks
     - 0 (router)
     - 20,488
     - routing.rst
   * - route-9
     - as route-8 with the pin channels free of straps on every layer (not committed), 8 threads
     - routed, filled
     - +0.8 (flow)
     - 0 (flow)
     - +12.8 (flow)
     - 6 edges, 6 tracks
     - 0 (router)
     - 20,489
     - routing.rst
   * - route-10
     - flow of c9e0164 (M6 kept 1 um off the macros' pin edges), 8 threads
     - routed, filled, GDS
     - +0.2 (flow)
     - 0 (flow)
     - +13.7 (flow)
     - 7 edges, 7 tracks
     - 0 (router)
     - 20,704
     - routing.rst
   * - timing-1
     - route-10's database rebuilt at dae6716, the flow's extraction
     - timing excerpt (``make timing-excerpt``, addb868), no sign-off
     - +2.9 (excerpt)
     - 0 (excerpt)
     - +10.6 (excerpt, FF)
     - \-
     - \-
     - \-
     - timing_a0.rst
   * - timing-2
     - the same database, the sign-off run's extraction
     - timing excerpt (addb868), no sign-off
     - +9.8 (excerpt)
     - 0 (excerpt)
     - +9.1 (excerpt, FF)
     - \-
     - \-
     - \-
     - timing_a0.rst
   * - signoff-5
     - route-10's database rebuilt in a fresh clone of 0ccb5a2
     - whole sign-off run to its verdict (``make signoff``), SIGNOFF PASS
     - +9.8 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 7 edges, 7 tracks (flow)
     - 0
     - 20,535
     - signoff.rst
   * - groups-a0
     - A0 database rebuilt at 0ccb5a2, the flow's extraction, B0 constraints
     - ``make b0-groups`` in both modes (d710d46), no sign-off
     - \-
     - \-
     - 0 endpoints under 0 (FF, 10 ps)
     - \-
     - \-
     - \-
     - b0_eco.rst
   * - b0-try1
     - B0 ECO of f881aca on that database
     - ``--only slack,electrical,frozen,goals`` (no sign-off)
     - +15.1 (sign-off)
     - 0
     - +8.8 (sign-off, FF, 10 ps)
     - \-
     - \-
     - 416 cells added, 47 moved
     - b0_eco.rst
   * - b0-try2
     - B0 ECO of d480109 on that database
     - ``--only slack,electrical,frozen,goals`` (no sign-off)
     - +8.2 (sign-off)
     - 0
     - +8.8 (sign-off, FF, 10 ps)
     - \-
     - \-
     - 20,738 (471 cells added, 0 moved)
     - b0_eco.rst
   * - b0-route2
     - b0-try2's database
     - ``--only routing,antenna,placement`` (no sign-off)
     - \-
     - \-
     - \-
     - \-
     - 0 (sign-off: no open, short or rule violation)
     - \-
     - b0_eco.rst
   * - b0-elec3
     - b0-try2's database, clock networks given 150 ps beside the 100 ps data limit (178612d)
     - ``--only electrical`` (no sign-off)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - b0_eco.rst
   * - b0-1
     - ``make b0`` (ECO of d480109) on route-10, both rebuilt in a fresh clone of 178612d; DEF byte for byte
       that of b0-try2
     - B0 routed, filled, GDS
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20,568 (471 cells added, 0 moved)
     - b0_eco.rst
   * - signoff-6
     - b0-1, configuration of 178612d
     - whole B0 sign-off run to its verdict (``make signoff-b0``), SIGNOFF OPEN
     - +8.2 (sign-off)
     - 0
     - +8.8 (sign-off, FF, 10 ps)
     - \-
     - 0
     - 20,568
     - signoff.rst
   * - timing-b0-1
     - b0-1 on signoff-6's extraction
     - timing excerpt (``make timing-excerpt REVISION=b0``, 7e7fb7e), no sign-off
     - +8.2 (excerpt)
     - 0 (excerpt)
     - +8.8 (excerpt, FF, 10 ps)
     - \-
     - \-
     - \-
     - timing_b0.rst
   * - b0-elec4
     - b0-1, sign-off 1.6d, configuration of a9de317
     - ``--only electrical`` (no sign-off)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - b0_eco.rst
   * - probe-1
     - b0-1, ``make clock-rule-probe`` of 07f06a9 on the leaf wire to data bank 8
     - one net rerouted under three spacings, and under two widths and spacings (no sign-off)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - b0_eco.rst
   * - route-11
     - flow of 217bd07 (clock network under 85 ps), rebuilt from synthesis in a fresh clone of 9dc1040, 8
       threads; DEF byte for byte that of the finish stage of 217bd07 alone on route-10's detailed route
     - routed, filled, GDS
     - -0.1 (flow)
     - -0.1 (flow)
     - +14.3 (flow)
     - 7 edges, 7 tracks
     - 0 (router)
     - 20,699
     - b0_eco.rst
   * - timing-3
     - route-11 on the extraction of a whole A0 run that was stopped after 33 minutes
     - timing excerpt (``make timing-excerpt``, 07f06a9), no sign-off
     - -9.8 (excerpt)
     - \-
     - +13.8 (excerpt, FF)
     - \-
     - \-
     - \-
     - b0_eco.rst
   * - b0-pre1
     - ``make b0`` (ECO of 41783b7) on route-11
     - ``--only electrical,frozen,goals`` (no sign-off)
     - +0.3 (flow)
     - 0 (flow)
     - +9.3 (flow, FF, 10 ps)
     - \-
     - \-
     - 311 cells added, 0 moved
     - b0_eco.rst
   * - route-12
     - flow of 46ff3d4 (slow tree buffers sized up in the clock stage as well), 8 threads
     - routed, filled, GDS
     - -0.9 (flow)
     - -1.9 (flow)
     - +15.3 (flow)
     - 7 edges, 7 tracks
     - 0 (router)
     - 20,725
     - b0_eco.rst
   * - timing-4
     - route-12 on the extraction of ``--only parasitics``
     - timing excerpt of func (46ff3d4), no sign-off
     - +8.4 (excerpt)
     - \-
     - +14.0 (excerpt, FF)
     - \-
     - \-
     - \-
     - b0_eco.rst
   * - b0-2
     - ``make b0`` (ECO of d480109) on route-12, 46ff3d4
     - B0 routed, filled, GDS
     - +1.9 (flow)
     - 0 (flow)
     - +10.2 (flow, FF, 10 ps)
     - \-
     - 0 (router)
     - 267 cells added, 0 moved
     - b0_eco.rst
   * - b0-pre2
     - b0-2, configuration of 46ff3d4
     - ``--only electrical,slack,frozen,clocks,goals`` (no sign-off)
     - +8.6 (sign-off)
     - 0
     - +10.3 (sign-off, FF, 10 ps)
     - \-
     - \-
     - \-
     - b0_eco.rst
   * - signoff-7
     - route-12 rebuilt in a fresh clone of 46ff3d4
     - whole sign-off run to its verdict (``make signoff-a0``), SIGNOFF PASS
     - +8.4 (sign-off)
     - 0
     - +14.0 (sign-off, FF)
     - 7 edges, 7 tracks (flow)
     - 0
     - 20,556
     - signoff.rst
   * - timing-5
     - route-12 on signoff-7's extraction
     - timing excerpt (``make timing-excerpt``, 22acb60), no sign-off
     - +8.4 (excerpt)
     - 0 (excerpt)
     - +14.0 (excerpt, FF)
     - \-
     - \-
     - \-
     - timing_a0.rst
   * - timing-b0-2
     - b0-2 on b0-pre2's extraction
     - timing excerpt (``make timing-excerpt REVISION=b0``, 22acb60), no sign-off
     - +8.6 (excerpt)
     - 0 (excerpt)
     - +10.3 (excerpt, FF, 10 ps)
     - \-
     - \-
     - \-
     - timing_b0.rst
   * - signoff-8
     - b0-2 on route-12, fresh clone of 22acb60 on a copy of signoff-7's build folder
     - whole B0 sign-off run to its verdict (``make signoff-b0``), SIGNOFF PASS
     - +8.6 (sign-off)
     - 0
     - +10.3 (sign-off, FF, 10 ps)
     - \-
     - 0
     - 20,571
     - signoff.rst
   * - release-a0
     - route-12, fresh clone of e2bfacf on a copy of signoff-8's build folder
     - whole release run (``signoff run --release``), SIGNOFF PASS, figures equal to signoff-7's record
     - +8.4 (sign-off)
     - 0
     - +14.0 (sign-off, FF)
     - \-
     - 0
     - 20,556
     - signoff.rst
   * - release-b0
     - b0-2, fresh clone of e2bfacf on a copy of signoff-8's build folder
     - whole B0 release run (``signoff run --release``), SIGNOFF PASS, figures equal to signoff-8's record
     - +8.6 (sign-off)
     - 0
     - +10.3 (sign-off, FF, 10 ps)
     - \-
     - 0
     - 20,571
     - signoff.rst
   * - route-13
     - af27243 (syndrome and correction mends), 8 threads
     - routed, filled, GDS
     - +11.5 (flow)
     - 0 (flow)
     - +16.5 (flow)
     - 4 edges, 4 tracks
     - 0 (router)
     - \-
     - routing.rst
   * - route-14
     - df5a178 (all four line-rate mends), 8 threads
     - routed, filled, GDS
     - -10.0 (flow)
     - -10 (flow)
     - +13.3 (flow)
     - 6 edges, 6 tracks
     - 0 (router)
     - \-
     - routing.rst
   * - route-15
     - 0e76c8a (both outcomes of in_ready registered), 8 threads
     - routed, filled, GDS
     - -13.6 (flow)
     - -59 (flow)
     - +15.0 (flow)
     - 8 edges, 8 tracks
     - 0 (router)
     - \-
     - routing.rst
   * - route-16
     - 55cf3a3 (link registers held at their pins), 8 threads
     - routed, filled, GDS
     - +0.6 (flow)
     - 0 (flow)
     - +15.6 (flow)
     - 4 edges, 4 tracks
     - 0 (router)
     - 21,928
     - routing.rst
   * - b0-3
     - ECO of route-16, flow of 55cf3a3
     - routed, filled, GDS; 4 nets over 100 ps, one clock net at 130.5 ps
     - -5.4 (flow)
     - \-
     - +10.6 (flow, FF, 10 ps)
     - \-
     - 0 (router)
     - \-
     - routing.rst
   * - route-17
     - 66715f5 (lifts held to the clock slew target), 8 threads
     - routed, filled, GDS (A0 database)
     - +0.3 (flow)
     - 0 (flow)
     - +11.5 (flow)
     - 8 edges, 8 tracks
     - 0 (router)
     - 21,839
     - routing.rst
   * - b0-4
     - ECO of route-17, flow of 66715f5 (six rounds)
     - routed, filled, GDS; 1 net over 100 ps (164.7 ps)
     - +0.2 (flow)
     - 0 (flow)
     - +7.4 (flow, FF, 10 ps)
     - \-
     - 0 (router)
     - 21,873
     - routing.rst
   * - b0-5
     - ECO of route-17, flow of 99f31f1 (eight rounds)
     - routed, filled, GDS (B0 database); no net over 100 ps
     - +0.2 (flow)
     - 0 (flow)
     - +7.4 (flow, FF, 10 ps)
     - \-
     - 0 (router)
     - 21,873
     - routing.rst
   * - signoff-9
     - route-17, fresh clone of 66715f5
     - whole A0 run, stopped after the slack check failed
     - -2.6 (sign-off)
     - -28.8 (sign-off)
     - \-
     - \-
     - 0
     - \-
     - signoff.rst
   * - route-18
     - 2ae7eda (setup repaired to 10 ps after routing), 8 threads
     - routed, filled, GDS (A0 database)
     - +10.1 (flow)
     - 0 (flow)
     - +11.5 (flow)
     - 8 edges, 8 tracks
     - 0 (router)
     - \-
     - routing.rst
   * - b0-6
     - ECO of route-18, flow of 99f31f1
     - routed, filled, GDS; 1 net at 102.0 ps
     - -0.2 (flow)
     - \-
     - +6.4 (flow, FF, 10 ps)
     - \-
     - 0 (router)
     - 21,873
     - routing.rst
   * - b0-7
     - ECO of route-18, flow of 9420a00
     - routed, filled, GDS (B0 database); no net over 100 ps
     - +3.8 (flow)
     - 0 (flow)
     - +6.4 (flow, FF, 10 ps)
     - \-
     - 0 (router)
     - 21,882
     - routing.rst
   * - route-18a
     - route-18 with a slew round on the extraction (not committed)
     - routed
     - +10.4 (flow)
     - 0 (flow)
     - +11.5 (flow)
     - \-
     - \-
     - \-
     - routing.rst
   * - route-18b
     - route-18a with drivers of many-load nets sized up (not committed)
     - routed
     - -1.6 (flow)
     - -3.2 (flow)
     - +1.7 (flow)
     - \-
     - \-
     - \-
     - routing.rst
   * - signoff-10
     - route-18, fresh clone of 2ae7eda
     - whole A0 run to its verdict, SIGNOFF FAIL (electrical: 10 pins over 150 ps at SS)
     - +7.2 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - \-
     - 0
     - 21,670
     - signoff.rst
   * - signoff-11
     - b0-7, fresh clone of 8ea97f4
     - whole B0 run to its verdict, SIGNOFF FAIL (sdc: 150 ps on clock paths)
     - +5.6 (sign-off)
     - 0
     - +4.6 (sign-off, FF, 10 ps)
     - \-
     - 0
     - 21,713
     - signoff.rst
   * - b0-8
     - ECO of route-18, constraints of a4fcb01
     - routed, filled, GDS (B0 database); no net over 100 ps
     - +3.7 (flow)
     - 0 (flow)
     - +6.4 (flow, FF, 10 ps)
     - \-
     - 0 (router)
     - \-
     - signoff.rst
   * - route-19
     - detailed route of route-18, finish stage of b9cb581 (slew rounds on the extraction), 8 threads
     - routed, filled, GDS (A0 database); worst slew 129.3 ps at SS (flow)
     - +10.2 (flow)
     - 0 (flow)
     - +11.5 (flow)
     - 8 edges, 8 tracks
     - 0 (router)
     - 21,849
     - routing.rst
   * - b0-9
     - ECO of route-19, flow of b9cb581, 4 threads
     - routed, filled, GDS; no net over 100 ps, path to ``scan_out[8]`` at +0.6 ps
     - +0.6 (flow)
     - 0 (flow)
     - +7.3 (flow, FF, 10 ps)
     - \-
     - 0 (router)
     - 21,880
     - b0_eco.rst
   * - b0-10
     - ECO of route-19, flow of 770d8c4 (setup repaired to 5 ps), 4 threads
     - routed, filled, GDS (B0 database); no net over 100 ps
     - +7.7 (flow)
     - 0 (flow)
     - +7.3 (flow, FF, 10 ps)
     - \-
     - 0 (router)
     - 21,881
     - b0_eco.rst
   * - route-19 rebuilt
     - fresh clone of 1d162ec, empty build folder, 8 threads
     - synthesis to GDS in about 10 minutes; every stage's DEF byte for byte that of route-19
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - routing.rst
   * - signoff-12
     - route-19, clean clone of b9cb581
     - whole A0 run to its verdict, SIGNOFF FAIL (electrical: only the pending row, nothing under it)
     - +7.3 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - \-
     - 0
     - 21,680
     - signoff.rst
   * - timing-6
     - route-19 on signoff-12's extraction
     - timing excerpt (``make timing-excerpt``, b9cb581), no sign-off
     - +7.3 (excerpt)
     - 0 (excerpt)
     - +10.2 (excerpt, FF)
     - \-
     - \-
     - \-
     - timing_a0.rst
   * - signoff-13
     - b0-10, clean clone of 9afd2db
     - whole B0 run to its verdict, SIGNOFF PASS
     - +5.8 (sign-off)
     - 0
     - +5.9 (sign-off, FF, 10 ps)
     - \-
     - 0
     - 21,712
     - signoff.rst
   * - signoff-14
     - route-19, clean clone of 9afd2db, built from empty
     - whole A0 run to its verdict, SIGNOFF PASS
     - +7.3 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - \-
     - 0
     - 21,680
     - signoff.rst
   * - timing-b0-3
     - b0-10 on signoff-13's extraction
     - timing excerpt (``make timing-excerpt REVISION=b0``, 9afd2db), no sign-off
     - +5.8 (excerpt)
     - 0 (excerpt)
     - +5.9 (excerpt, FF, 10 ps)
     - \-
     - \-
     - \-
     - timing_b0.rst

The RTL was frozen at commit f3d00f2 with the outline fixed at 368.4 x 245.6 um, 48.2% of the core after
placement. Runs from ``route-2`` to ``release-b0`` take that RTL. The line-rate mends (line_rate.rst) changed
the RTL from af27243 to 0e76c8a, in the same outline, and runs from ``route-13`` on take it.
