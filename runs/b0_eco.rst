B0 hold and slew ECO
====================

B0 is the routed A0 database after a scripted ECO for the B0 limits of the Mannheim-FEC specification
(Revisions): hold uncertainty 10 ps in place of 5 ps, and data transitions of at most 100 ps in place of
150 ps. The clock tree, the macros, the pins and the outline are frozen, and at most 3% of the A0 instances
may be added or moved. The ECO is ``make b0`` (``flow/mannheim_fec/eco_b0.tcl``), and it starts from the
routed A0 database as the flow rebuilds it (``routed.odb``, ``routed.spef``). The tries below started from
``route-10`` (flow of 0ccb5a2); the final B0 starts from ``route-11``, whose flow (217bd07) builds the clock
network under 85 ps so that the frozen tree meets B0's limit too. Every timing figure rests on the macros'
typical-only views, so every one is an estimate.


What A0 shows
-------------

Run ``groups-a0`` is ``make b0-groups`` (commit d710d46) on the A0 DEF and the flow's extraction, once in each
B0 mode. It reads slew at SS with ``scan_en`` free, as sign-off judges slew, and hold at FF. Both modes give
the same 509 data nets with a pin over 100 ps, worst 149.9 ps, and no hold endpoint under 0 with the 10 ps
uncertainty. That run read instance pins only. The ECO's own reading of A0 (``make b0``, commit d480109), in
one session with both corners, takes the ports in as well and finds 505 nets, one of them the port
``scan_out[9]`` at 106.9 ps. The worst hold slack in that session is +6.2 ps at FF with the 10 ps
uncertainty.

.. list-table::
   :header-rows: 1

   * - group
     - nets over 100 ps
     - what the nets are
   * - weak drivers
     - 366
     - nets under 100 um with at most 16 loads on a weak cell: 149 on the QN of an ``SDFHx1`` scan flop, most
       of the rest on ``INVx1`` to ``INVx3`` and ``BUFx2`` to ``BUFx3``
   * - macro pins
     - 96
     - nets into SRAM macro inputs, 84 of them with the macro as the only load, 58 driven by a hold buffer
       (``BUFx2``) and 33 by an ``INVx1`` or ``INVx2``, 2 to 115 um long
   * - ``scan_en`` tree
     - 47
     - repeaters of the scan enable tree, ``BUFx2`` to ``BUFx5`` and ``INVx1`` to ``INVx4`` with 5 to 17
       loads, worst 149.9 ps
   * - ports
     - 1
     - ``scan_out[9]``, whose port buffer ``output362`` stands 95 um from its pin (ECO reading only)
   * - high fanout, long nets
     - 0
     - no net with more than 16 loads and no net longer than 100 um without a macro load is over the limit

::

     slew     group    loads   length  net, driver
    149.9 scan_en      8      9.8  net2075, rebuffer2075 INVx1_ASAP7_75t_R
    140.7 driver       3      2.5  _018483_, u_data_side.u_bank_arbiter.correction_bus\[38\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R
    121.1 macro        1     19.7  _031247_, _127170_ INVx1_ASAP7_75t_R

Two clock nets of A0 also have loads over 100 ps in the ECO's reading: ``clknet_3_0_0_clk`` (103.8 ps at
the inputs of nine clock buffers) and ``clknet_leaf_220_clk`` (115.5 ps at the clock pin of data bank 8, at
the end of a 115 um leaf wire from ``clkbuf_leaf_220_clk``).


What the ECO does
-----------------

Every group is a driver too weak for its net, so every group is first given a stronger driver in place:
the same cell at a faster threshold voltage, which keeps the footprint and the wires, and then a larger
size where the row has room beside the cell. The scan flops take their LVT or SLVT twin, or a larger
``SDFH``, although synthesis may not use them. The ``scan_en`` repeaters and the drivers of the macro pins
are handled alike, with the case analysis on ``scan_en`` lifted. A stronger driver is kept only if it brings
its net under 90 ps, leaves its input net under 90 ps and keeps 5 ps of setup slack at its inputs (or what
they had). The port net gets a buffer halfway between its port buffer and its pin, because neither a
stronger driver nor ``repair_design`` shortens a routed wire of 95 um. The nets that no single cell cures
are buffered by ``repair_design`` at a 10% slew margin, resizing only within a footprint. Hold is then
repaired to 3 ps over the 10 ps uncertainty, because the faster drivers take hold slack and the sign-off
extraction read hold about 1.5 ps lower than the flow's on A0.

The repair runs in rounds on the extraction of the round before, since the buffers of a round are sized on
estimated wires and each reroute moves some neighbouring wires. Every A0 cell is locked while the new cells
are placed, and only the nets of new and resized cells are routed again, so the clock nets keep their A0
wires.

The clock tree is frozen, so the ECO leaves the two slow clock nets as they are. Wires of twice the width
and spacing on both (an ECO version between ``b0-try1`` and ``b0-try2``, not committed) made them slower,
105.9 and 126.3 ps.


Tries
-----

Each try is ``make b0`` and then ``signoff run signoff/mannheim_fec_b0.toml -D build=build -j 4 --only
slack,electrical,frozen,goals`` into ``build/signoff/b0_tryN``, and ``--only routing,antenna,placement``
into ``build/signoff/b0_routeN``. The figures of the tries are sign-off's, at SS, TT and FF in both modes,
on its own extraction. The A0 column is the ECO's reading of A0 in the flow's session and ``timing-2``.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - ``b0-try1`` (f881aca)
     - ``b0-try2`` (d480109)
   * - worst data slew, SS
     - 149.9 ps (``groups-a0``)
     - 107.3 ps (``scan_out[9]``)
     - under 100 ps
   * - data nets over 100 ps, SS
     - 509 (``groups-a0``), 505 with the port (ECO)
     - 1 (``scan_out[9]``)
     - 0
   * - clock pins over 100 ps, SS
     - on 2 nets, worst 115.5 ps (ECO reading)
     - 7, worst 119.2 ps (data bank 8's ``clk``)
     - 7, worst 119.3 ps (the same pins)
   * - hold WNS at FF with 10 ps, both modes
     - +6.2 ps (ECO session); about +4.1 ps (``timing-2`` with 5 ps more uncertainty)
     - +8.8 ps
     - +8.8 ps
   * - setup WNS at SS, func / shift
     - +9.8 / +4,516.5 ps (``timing-2``)
     - +15.1 / +4,516.6 ps
     - +8.2 / +4,516.6 ps
   * - setup WNS at FF, func / shift
     - +144.9 / +4,723.2 ps (``timing-2``)
     - +144.9 / +4,723.4 ps
     - +144.5 / +4,723.4 ps
   * - cells added / moved (share of 146,149)
     - \-
     - 416 / 47 (0.32%)
     - 471 / 0 (0.32%)
   * - cells resized / swapped in place
     - \-
     - 1,890 together
     - 299 / 1,554 (1,853 together)
   * - nets rerouted
     - \-
     - 3,306
     - 3,456
   * - SLVT share
     - 3.6% (5,213 of 146,149)
     - not measured
     - 3.8% (5,544 of 146,620), ``check-vt`` PASS
   * - hold buffers (``hold<N>``)
     - 2,193
     - not counted
     - 2,407, 0.93% of the cell area, ``check-hold-buffers`` PASS

``b0-try1`` failed frozen placement on 47 resized cells that legalization had moved (``_121654_`` from
301.644 173.61 MX to 301.644 173.88 R0 among them), and electrical on eight pins at SS:

::

    g_data_bank[8].u_bank.u_macro/clk       0.100000    0.119241   -0.019241 (VIOLATED)
    scan_out[9]                             0.100000    0.107272   -0.007272 (VIOLATED)
    clkbuf_leaf_31_clk/A                    0.100000    0.103977   -0.003977 (VIOLATED)

Its slew search had read instance pins only, so the port net was never seen. ``b0-try2`` takes a larger size
only where the row has room and takes back a repair's resize that has none, reads the ports too and buffers
the port net. Its frozen check passes with placement kept and no exception, and no data pin is over 100 ps.
Its electrical check still fails on seven clock pins at SS (one at TT and FF): the clock pin of data bank 8
and the inputs of six of the clock buffers that ``clkbuf_3_0_0_clk`` drives. ``b0-route2`` passed routing
(no open among 151,824 signal nets, no short, no rule violation, nothing above M7) and placement (legal,
every cell within 12.42 um of a tap), and antenna is not applicable, since the kit has no antenna rules.


The clock pins of the A0 tree
-----------------------------

Sign-off holds clock pins to the 100 ps limit as well. The B0 constraints set it on the clocks' data paths
(``set_max_transition -data_path 100 [all_clocks]``), but sign-off judges the inputs of clock buffers and the
macros' clock pins against it too, as b0-try1 and b0-try2 show. Both slow clock nets are A0's, and the
frozen tree leaves no cell to change. ``clkbuf_3_0_0_clk`` (``BUFx4_ASAP7_75t_L``) drives nine clock buffers
at 103.8 ps (104.0 ps in sign-off), and an early ECO version that sized it up to ``BUFx5`` by mistake read
87.1 ps. ``clkbuf_leaf_220_clk`` (``BUFx12f``) drives a 115 um leaf wire to data bank 8, which arrives at
115.5 ps (119.3 ps in sign-off).

Run ``b0-elec3`` is ``--only electrical`` on the ``b0-try2`` database with the clock networks given their
own limit beside the data limit, as committed in 178612d:

::

    set_max_transition -clock_path 0.150000 [get_clocks {clk}]
    set_max_transition -data_path 0.100000 [get_clocks {clk}]

The effective SDC of the check holds both lines, and the check still lists the same pins against 100 ps
(``g_data_bank[8].u_bank.u_macro/clk`` at 119.3 ps, ``clkbuf_leaf_31_clk/A`` at 104.0 ps at SS). Run
``b0-elec4`` repeated it with sign-off 1.6d on ``b0-1`` (a copy of ``signoff-6``'s build folder, commit
a9de317), with the same seven pins at SS and the same figures; its ``max_slew.rpt`` shows the timer itself
giving these pins the 0.1 ns limit.

Two wire changes were tried on the leaf wire to data bank 8, which the freeze allows. ``make
clock-rule-probe`` (07f06a9) reroutes one net of the B0 database under a routing rule and prints its wire
and pin slews at SS on the flow's extraction. On ``b0-1`` (run ``probe-1``) the wire runs 115.1 um, all but
0.3 um of it on M6 and M7, the two highest signal layers, and reads 115.5 ps at the macro pin. Under three
times the spacing it routes 128.1 um (75.2 um on M6, 52.4 um on M7) and reads 122.1 ps; under twice the
width and spacing it takes the same path and reads 122.2 ps. The extraction rules give each layer one width,
so a wider wire gains no resistance, and the detour costs more than the wider spacing saves. The trunk net
``clknet_3_0_0_clk`` already runs 64 of its 65 um on M6 and M7, and its driver's own output reads 98.4 ps,
so no wire can bring its loads under 100 ps.

Neither net can meet 100 ps in B0, since only their cells could change that, so the flow now builds the A0
clock network under 85 ps at the slow corner on its own extraction, which sign-off reads about 4 ps slower.
The first version (217bd07) did so in the finish stage alone, after the clock trim on the extracted routes:
a tree buffer whose loads are slower takes the next size of the clock buffer list, a buffer that drives
nothing goes, and a macro clock pin more than 90 um from its leaf buffer gets a ``BUFx12f`` repeater
half-way. On route-10's detailed route this sized ``clkbuf_3_0_0_clk`` up to ``BUFx6f``, removed the two
dead buffers ``clkbuf_7_56__f_clk`` and ``clkbuf_7_76__f_clk``, and put repeaters on the clock wires of data
banks 3 (101.8 um) and 8 (115.3 um). The worst clock pin of that A0 (``route-11``) read 79.3 ps on the flow's
extraction (data bank 0, whose leaf wire is 83.6 um), and the ECO on it (``b0-pre1``, 311 cells added, none
moved) passed sign-off's electrical check, 13 of 13 items, and the frozen check, 7 of 7. But the larger
driver clocked its subtree earlier on a tree whose leads were already tuned, and the read path of data bank
1 into the strip reader lost 24 ps: ``timing-3`` read -9.8 ps of setup at SS on the extraction of a whole A0
run, which was stopped.

The flow of 46ff3d4 sizes the slow tree buffers in the clock stage too, before the macro taps are tuned, so
that the taps, the repairs and the trims all work on the tree that stays; the finish stage keeps its pass for
what the trim and the routes leave. In the clock stage it sized ``clkbuf_3_0_0_clk`` to ``BUFx6f`` (loads at
101.3 ps on the placement estimate) and ``clkbuf_3_1_0_clk`` to ``BUFx8`` (92.4 ps), and the finish stage
removed the two dead buffers and put the two repeaters in. On that A0 (``route-12``) the worst clock pin
reads 72.3 ps on the flow's extraction (data bank 1), and ``timing-4``, on the extraction of a sign-off run
with ``--only parasitics``, reads +8.4 ps of setup at SS and +14.0 ps of hold at FF in func. The B0 pending
row was taken off, since nothing is expected to fail under it.


The B0 of route-10
------------------

A fresh clone of 178612d rebuilt A0 (``route-10``) and then B0 with ``make signoff-b0``. Its ECO (``b0-1``,
3.6 minutes on eight threads) wrote a DEF byte for byte that of ``b0-try2``, with the same 471 cells added,
none moved, 299 resized and 1,554 swapped in place. Its whole sign-off run ``signoff-6`` is recorded in
signoff.rst, and it ended in SIGNOFF OPEN on the clock pins above.

On a copy of that clone's build folder, ``make checks-b0 equivalence-b0`` passed every check of B0: the scan
shift through all 16 chains, the four-state run of the routed netlist, the Vt mix (SLVT 3.8% of 146,620
cells), the hold buffers (2,407, 191.1 um2, 0.93% of the cell area), the clock tree (clk skew 46.3 ps over
22,548 registers, aclk offset +15.4 ps, macro leads +35.9 to +54.0 ps), ``check-b0-slew`` (no data net over
100 ps and no hold endpoint under 0, in both modes) and the equivalence of the B0 netlist with the RTL.
``check-b0-slew`` failed on the A0 database, as it must: 508 data nets over 100 ps in func, worst 149.9 ps.


The final B0
------------

The ECO of d480109, unchanged, ran on ``route-12`` (``b0-2``, ``make b0`` at 46ff3d4 on that build folder,
97 s on eight threads). It read 464 data nets over 100 ps on A0, worst 147.1 ps, and no clock net with a load
over 100 ps, and it ended after four rounds with no data net over 100 ps on the flow's extraction, setup
+1.9 ps and hold +10.2 ps with 10 ps uncertainty (flow). It added 267 cells and moved none, 0.18% of A0's
146,090, and resized 150 cells and swapped 1,199 to another threshold voltage in place.

Run ``b0-pre2`` is ``--only electrical,slack,frozen,clocks,goals`` on ``b0-2`` (configuration of 46ff3d4).
Electrical passed 13 of 13 items, the clock pins included, slack 36 of 36 (setup +8.6 ps at SS and +146.7
ps at FF in func, +4,517.6 ps at SS in shift; hold +10.3 ps at FF, +19.5 ps at TT and +31.2 ps at SS in both
modes, with 10 ps uncertainty), frozen 7 of 7 (267 cells added, none moved or removed) and clocks 16 of 16
(skew 55.2 ps, port registers within 26.0 ps of the mean). The goals check erred as in every ``--only`` run,
on the bench and die area figures that the left-out checks give; its 3% goal read 0.18% (still divided
by route-11's 146,088 cells; 22acb60 corrects it to 146,090). On the same build
folder, ``make checks-b0 equivalence-b0`` passed every check: the scan shift through all 16 chains, the
four-state run of the routed netlist, the Vt mix (SLVT 3.4% of 146,357 cells), the hold buffers (2,141,
167.8 um2, 0.82% of the cell area), the clock tree (clk skew 60.8 ps over 22,548 registers on the flow's
extraction, aclk offset -5.0 ps, macro leads +32.3 to +60.6 ps), ``check-b0-slew`` in both modes,
``check-b0-count`` and the equivalence of the B0 netlist with the RTL. ``make handoff`` passed on both
revisions (integration.rst).

The whole B0 run ``signoff-8`` (``make signoff-b0`` in a fresh clone of 22acb60, on a copy of ``signoff-7``'s
build folder) rebuilt ``b0-2`` byte for byte and ended in SIGNOFF PASS with nothing pending, with the same
figures as ``b0-pre2`` and the 3% goal at 0.18% of 146,090, and the project's own checks passed after it
(signoff.rst).


The ECO on the mended RTL
-------------------------

On the layouts of the line-rate mends the ECO met new cases: a weak driver boxed in ahead of a syndrome macro
pin, and long wires to which each round added one more small buffer. It now buffers any one-load net still
over the target halfway to its load, with a BUFx6f, and runs up to ten rounds (routing.rst, ``b0-3`` to
``b0-7``). ``signoff-11`` on ``b0-7`` passed every check but sdc (signoff.rst), and ``b0-8`` is the ECO under
the B0 constraints that hold every transition to 100 ps.

On ``route-19``, whose finish stage now brings A0's slow nets under 130 ps with the same procedures, the ECO
starts from 425 nets over 100 ps, worst 129.3 ps, where ``route-18`` gave it 455, worst 255.9 ps. The ECO of
b9cb581 (``b0-9``) ended with no net over 100 ps but setup at +0.6 ps on the flow's extraction, on the path
from a syndrome lane register to ``scan_out[8]``, behind the ``BUFx6f`` that it had put on the port net.
Commit 770d8c4 repairs setup to 5 ps wherever the rounds take it below that, and ends the rounds only with
that much kept. ``b0-10`` (4 threads):

.. list-table::
   :header-rows: 1

   * - round
     - nets over 90 ps
     - worst (ps)
     - setup WNS (ps)
     - hold WNS (ps, 10 ps)
     - cells added
   * - 1
     - 1,354
     - 129.3
     - +10.2
     - +6.5
     - 236
   * - 2
     - 56
     - 122.0
     - -7.8
     - +7.3
     - 13
   * - 3
     - 31
     - 138.1
     - +5.1
     - +7.3
     - 8
   * - 4
     - 29
     - 137.9
     - +4.0
     - +7.3
     - 6
   * - 5
     - 7
     - 137.8
     - +7.6
     - +7.3
     - 1
   * - 6
     - 11
     - 128.2
     - +7.6
     - +7.3
     - 8
   * - 7
     - 3
     - 106.4
     - +7.7
     - +7.3
     - 0
   * - 8
     - 0
     - \-
     - +7.7
     - +7.3
     - \-

It ends with no data or clock net over 100 ps, setup +7.7 ps and hold +7.3 ps over the 10 ps uncertainty on
the flow's extraction, 0 router and antenna violations, and 272 cells added, none moved, 160 resized and
1,095 swapped in place.


What was run and what was not
-----------------------------

- Run: ``groups-a0`` in both modes; ``make b0`` for every ECO version; ``b0-try1``, ``b0-try2``,
  ``b0-route2``, ``b0-elec3`` and ``b0-elec4`` (sign-off with ``--only``); ``probe-1``; ``b0-1`` and its whole
  sign-off run ``signoff-6``; ``make checks-b0 equivalence-b0`` and ``make handoff`` on copies of that build
  folder; ``timing-b0-1`` (timing_b0.rst); ``route-11`` with ``b0-pre1`` and ``timing-3``; ``route-12``
  with ``timing-4``, ``b0-2``, ``b0-pre2``, ``make checks-b0 equivalence-b0`` and ``make handoff``.
- Run: the whole B0 run ``signoff-8`` on ``b0-2``, with the own checks after it.
- Run on the mended RTL: ``make b0`` for ``b0-3`` to ``b0-10``; the whole B0 runs ``signoff-11`` on ``b0-7``
  and ``signoff-13`` on ``b0-10`` (SIGNOFF PASS), each with the own checks and the equivalence after it;
  ``timing-b0-3`` and ``make handoff REVISION=b0`` on ``b0-10``. Not run: a whole run of ``b0-8`` or
  ``b0-9``. Not run: ``signoff run
  --release`` on either configuration.
- The router's clock layer range serves only clock nets that reach no register or macro clock pin, so it was
  not tried on the leaf wire; the probe's rules were. No route check was run on ``b0-try1``.
- The goals check errs in every ``--only`` run, because the bench and die area goals of the limits need
  checks that were left out. The 3% goal itself passed in every try and in ``signoff-6``.
- The ECO's slew figures come from the flow's extraction. Sign-off's extraction read the same nets within a
  few ps, and the 90 ps target left no data pin over 100 ps there (worst 95.4 ps at SS in ``timing-b0-1``).
