First routed database
=====================

Run ``route-1`` took the placed design of ``place-1`` (the netlist before the port register) through clock
tree, post-tree repair, global route, detailed route, post-route repair at both corners, fill and the GDS
merge, with the flow of commit 4be7fd6. The netlist was held fixed. It is the first database on which the
clock structure and the sign-off timing could be judged; it is not the A0 database, since the RTL has moved on
since (commit f3d00f2 registers the deinterleaver link at the port).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, SS (ps)
     - hold WNS, FF (ps)
     - overflow, DRC
     - cells
     - hold buffers
   * - placed
     - -30.0 / -306 (ideal clock)
     - \-
     - \-
     - 142,538
     - 0
   * - clock tree
     - -81.1 / -13,870
     - -33.2
     - \-
     - 143,817
     - 0
   * - post-tree repair
     - -72.3 / -10,430
     - +10.2
     - \-
     - 144,679
     - 794
   * - global route
     - -37.2 / -2,277
     - -7.8
     - 1 gcell edge, 1 track
     - 144,701
     - 794
   * - detailed route
     - -21.9 / -377
     - +2.9
     - 0 violations
     - 144,701
     - 794
   * - post-route repair, fill
     - -19.1 / -317
     - +15.0
     - 0 violations, 0 antenna
     - 146,079
     - 2,172

Sign-off's own timing (``signoff run --only slack,electrical,clocks``, stopped before the fast corner and the
shift mode finished) read, for func:

::

    SS   setup WNS -25.4 ps, TNS -593 ps over 66 endpoints   hold +36.7 ps
    TT   setup +65.8 ps                                     hold +20.7 ps

Of the 66 failing endpoints, 65 start at ``in_valid`` and one at ``in_data[90]``: the 35% of the period that the
deinterleaver budget leaves inside the block, less about 40 ps of on-chip variation on some 380 ps of clock
latency. This is the path that the port register of commit f3d00f2 removes, which took placement from -30.0 ps
to +50.1 ps (``place-2``).

The first clock tree took the macros off the tree and hung each on a nearby tap, which left their leads
between -50 and +56 ps, and a lifted buffer's long wire delayed every register below it (100 ps of skew). The
tree builder now takes the macro clock pins as sinks, lifts each macro's leaf buffer up the tree while the
pin is late and pads it where it is early, keeps a lifted buffer beside the buffer it joins, and retunes the
leads at global route, whose estimate matched the routed leads within about 15 ps where the placement
estimate did not. Registers that capture from input ports and still miss setup are clocked up to 25 ps after
the mean, inside the 30 ps that the port budgets allow, which moved the routed WNS from -30.2 to -19.1 ps.

The project's checks on the routed layout, with the SPEF of the flow's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree
     - passed: clk mean arrival 382.0 ps, aclk 399.0 ps (offset +16.9 ps), macro leads +26.3 to +64.5 ps
   * - hold buffers
     - passed: 2,172 buffers, 172.9 um2, 0.84% of cell area
   * - B0 exposure
     - passed at 1.45% of instances (443 nets above 100 ps); its hold count is wrong, since the script reads
       the constraints as before the clock tree
   * - Vt mix
     - passed: SLVT 3.6%, LVT 8.3%, RVT 88.1%

The routed netlist was proved equal to the RTL it came from. Not done: the fast corner and the shift mode of
sign-off's timing, and the whole sign-off run.


Routed with the port register
-----------------------------

Run ``route-2`` took the placed design that CI builds at commit 4be7fd6 (the RTL of f3d00f2, with the
deinterleaver link registered at the port) through the same stages with the same flow: clock tree 192 s,
post-tree repair 103 s, global route 51 s, detailed route 327 s, post-route repair and fill 71 s, then the GDS
merge. These figures are the flow's own, from its extraction, and rest on the macros' typical-only views,
so they are estimates. Sign-off's timing was not run on this database.

::

    routed setup (SS)   worst slack +23.43 ps, TNS 0
    routed hold         worst slack +12.64 ps
    global route        overflow 3 tracks on 3 gcell edges, 0 edges short of tracks
    detailed route      0 violations; antenna 0 nets, 0 pins

.. list-table::
   :header-rows: 1

   * - check
     - route-2
   * - hold buffers
     - passed: 2,154 buffers, 174.3 um2 of 20,374.6 um2, 0.86%
   * - Vt mix (routed netlist)
     - passed: RVT 88.1%, LVT 7.9%, SLVT 4.0% of 144,705 cells
   * - clock tree (routed DEF with its SPEF)
     - failed twice: the aclk offset is +33.0 ps against the 30 ps band (clk mean insertion 353.8 ps, skew
       73.8 ps over 22,572 registers; aclk 386.8 ps over 48), and data bank 0 leads its drivers by 12.2 ps
       against the 25 to 75 ps window; the other 23 macros are inside it

The two clock misses are listed in ``signoff/pending``. Without the SPEF the same check estimates the wires
from placement and reports 14 macros outside the window, which is why it must be given the extracted
parasitics of a routed layout.


Clock trim on the extracted wires
---------------------------------

The clock-tree misses of ``route-2`` came from the wire estimates that the tree is built on. Before routing
they price the long clk trunks about 35 ps slower than they extract and the short aclk tree about 5 ps
slower, so an aclk balanced at placement arrives late once routed. Data bank 0, at the south-west end of its
branch, was left on the level-4 net with a 40 um wire to its leaf buffer, because the placement estimate
judged the lift onto the level-3 net slower than that wire.

The last stage now trims the tree on the extracted wires before the post-route repair, in up to three
rounds, each rerouted and extracted before the next one is judged. A late aclk loses delay buffers at its
port, a late macro pin loses a delay buffer or has its leaf buffer lifted one level beside its old driver, and
an early pin gains a delay buffer. A lift that leaves the pin further from its aim is taken back in the next
round. Run ``route-3`` repeated ``route-2`` with this stage (flow of commit f99fc8f):

::

    clock trim round 1
    g_data_bank\[0\].u_bank.u_macro/clk: lead +12.1 ps, leaf buffer lifted onto clknet_3_0_0_clk
    clock means: offset of aclk against clk +32.6 ps
    removed aclk_delay35904, offset foreseen at +3.4 ps
    clock trim round 2
    clock means: offset of aclk against clk +7.2 ps

.. list-table::
   :header-rows: 1

   * - figure (clock-tree check on the routed DEF and its SPEF)
     - route-2
     - route-3
   * - aclk offset against clk
     - +33.0 ps (miss)
     - +7.4 ps
   * - data bank 0 lead
     - +12.2 ps (miss)
     - +36.4 ps
   * - macro leads, all 24
     - +12.2 to +54.0 ps
     - +35.4 to +59.9 ps
   * - clk insertion mean, skew
     - 353.8 ps, 73.8 ps
     - 354.1 ps, 73.3 ps
   * - flow setup WNS (SS), hold WNS
     - +23.4 ps, +12.6 ps
     - +22.6 ps, +13.7 ps

On ``route-3`` the project's checks gave a PASS for the clock tree, the Vt mix (SLVT 4.0% of 144,790 cells),
the hold buffers (2,240 buffers, 0.89% of cell area), the B0 exposure (no endpoint under 5 ps of hold, worst
14.0 ps with the constraints read as after the tree; 164 of 148,961 data nets above 100 ps; 0.11% of
instances) and the four-state simulations of the RTL and of the routed netlist. The scan shift check failed
on the routed netlist at first, because its trace stopped where timing repair had put a strong clock
inverter (CKINVDCx20) on a scan path, and where one buffer drives both an output port and the next scan
input. With the trace mended (commits a13a563 and d3c9e56) all 16 chains shift with 0 bits wrong.


Grid vias within the M7 width rule
----------------------------------

The whole sign-off run ``signoff-1`` on ``route-2`` found 172 markers of the deck's rule M7.W.2 (a
horizontal M7 shape at most 640 nm wide) on the stacked vias between the M6 straps and the M9 mesh. Their
four-column V6 arrays of 288 nm cuts left 1,392 nm M7 pads. The connection now takes two columns at most,
628 nm wide (commit 7752294). Run ``route-4`` is the A0 database: the frozen RTL of f3d00f2 with this grid,
through every stage from synthesis.

::

    global route        overflow 3 tracks on 3 gcell edges, 0 edges short of tracks
    clock trim round 1  offset of aclk against clk +21.4 ps; removed aclk_delay35796
    clock trim round 2  offset of aclk against clk -4.1 ps
    routed setup (SS)   worst slack +14.70 ps, TNS 0 (flow's extraction)
    routed hold         worst slack +12.71 ps
    detailed route      0 violations

.. list-table::
   :header-rows: 1

   * - stage of route-4
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - time (s)
   * - placement
     - +41.5 / 0
     - \-
     - 66
   * - clock tree, then repair
     - -13.1 / -344, then +9.8 / 0
     - -40.9, then +10.2
     - 114 and 77
   * - global route
     - +2.8 / 0
     - -2.7
     - 44
   * - detailed route
     - +14.4 / 0
     - -2.8
     - 91
   * - clock trim, post-route repair, fill
     - +14.7 / 0
     - +12.7
     - 87

These are the flow's own figures from its extraction and rest on the macros' typical-only views, so they are
estimates. The different grid moved the placement, and with it the whole tree: clk's mean insertion is
391.6 ps and aclk's 387.4 ps (offset -4.2 ps), and no macro lead needed a trim.


Port buffers, tried once
------------------------

The whole run on ``route-4`` found 21 ports that meet logic with no buffer between, since the flow buffers no
port. Run ``route-5`` took the flow of ``route-4`` with every port buffered before global placement (177 input
and 184 output buffers, and one on ``scan_en`` by hand) and with slew repaired again on the extracted wires.
Placement came out at +8.9 ps against +41.5 ps, the loss lying on the reset paths from ``rst_n``, and the
routed database at +11.2 ps of setup and +14.7 ps of hold by the flow's extraction, with 3 tracks of global
route overflow on 3 gcell edges. Its sign-off timing was started and stopped unfinished, so the change is
not in the flow.

The slew repair after routing found 1 violation where sign-off finds 220 pins. The pins lie on the buffer
tree of ``scan_en``, which the flow's functional constraints hold at 0, so the flow's timer gives that net
no slew at all and never repairs it. The flow must time ``scan_en`` as a free input, as sign-off's modes
then hold it by case analysis.


Scan enable and port buffers in the flow (route-6)
--------------------------------------------------

Run ``route-6`` is the flow of commit 3909bb0, built by ``make gds route TOOL_THREADS=8`` from the netlist of
the frozen RTL. Port buffering before global placement and each slew repair (after placement, after the
clock tree and on the extracted wires after the clock trim) now run with the case analysis on ``scan_en``
lifted and put back after, so the scan-enable tree gets slew repair and a port buffer while timing repair
still sees ``scan_en`` as the signed-off constraints do. The earlier attempt lifted the case analysis for the
whole stage: the placement's setup repair then chased the ``scan_en`` paths (-9.5 ps, 4,589 buffers) and it
was dropped before routing.

``buffer_ports`` put 178 BUFx4 buffers on the inputs, ``scan_en`` among them, and 184 on the outputs.
Placement came out at +38.5 ps of setup. The routed database gives, by the flow's extraction (estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-6
   * - setup WNS at SS / TNS (ps)
     - +14.7 / 0
     - +18.9 / 0
   * - hold WNS (ps)
     - +12.7
     - +14.9
   * - router violations after the last repair
     - 0
     - 0
   * - global route overflow
     - 3 tracks on 3 edges
     - 4 tracks on 4 edges
   * - pins over 150 ps at SS with ``scan_en`` free
     - 232, worst 288.6 ps
     - 0, worst 147.6 ps
   * - clk mean insertion, skew (ps)
     - 391.6, 72.4
     - 353.2, 77.8
   * - aclk offset against clk (ps)
     - -4.2
     - -1.7
   * - macro leads on their drivers (ps)
     - +37.9 to +63.1
     - +35.4 to +57.2

The slew row comes from a short timer session on the routed database and its extraction, with the
functional constraints read and the case analysis on ``scan_en`` then lifted; it is a probe and not part of
the flow or the checks. On ``route-4`` it finds the same pins as sign-off did (sign-off counts 220 pins and
a worst of 286 ps). The clock rows are the project's clock-tree check on ``route-6``.

The whole sign-off run on ``route-6`` (``signoff-3``, in signoff.rst) found one port still unbuffered,
``in_valid``: setup repair after placement had removed its buffer, as it removes buffers that it finds slow,
and the deinterleaver link leaves only 35% of the period inside the block. Commit 90076e0 marks the 362 port
buffers do-not-touch once they are inserted. Run ``route-7`` is that flow at 8 threads: every port meets one
buffer, and the flow's extraction gives setup +0.7 ps, now on the path from ``in_valid`` through its buffer
(route-6: +18.9 ps elsewhere), hold +12.9 ps, 0 router violations and 5 tracks of overflow on 5 gcell edges;
the slew probe finds no pin over 150 ps (worst 147.8 ps). Standard-cell area is 20,461 um2.

Run ``signoff-4`` judged ``route-7`` with ``signoff run --only electrical,slack`` (configuration of 90076e0,
four cores, its own output folder), so it is no sign-off. Its port_buffers and slew items all pass: no port
meets logic directly, and the worst slew is 149.2 ps at SS, on the clock pin of data bank 0. Its two
failing items are the pending rows for slew and port buffers, which nothing fails under any more; both rows
are removed. Slack (estimates, typical-only macro views):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +12.9 ps
     - +26.5 ps
     - +101.6 ps
     - +15.4 ps
     - +148.6 ps
     - +8.0 ps
   * - shift
     - +4,520 ps
     - +26.5 ps
     - +4,668 ps
     - +15.4 ps
     - +4,737 ps
     - +8.0 ps

Against ``route-6`` the port buffer costs the ``in_valid`` path setup (+31.6 ps to +12.9 ps at SS) and the
different placement costs hold at FF (+12.7 ps to +8.0 ps). ``route-7`` has not been through a whole
sign-off run, so its IR drop, layout and audit checks are not judged.



Power grid for the static drop: route-8 to route-10
---------------------------------------------------

``signoff-3`` read 6.43% of static drop on VDD and 5.43% on VSS, at the supply nodes of the syndrome macros
(``doc/ir_signoff3_vdd.png`` and ``doc/ir_signoff3_vss.png``). The current budget in the plan's power grid
section puts most of it in the path from the M9 straps, none of which lay over a syndrome macro, through
few stacked vias of four cuts and along 0.288 um M6. The candidates were compared before routing, each
grid rebuilt on route-7's placement and solved by the router's own analyzer with signoff-3's instance
powers. That solver reads higher than sign-off's (8.2% for the first grid against sign-off's 6.43%), so only
its ratios count.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst node
   * - first grid (route-1 to route-7)
     - 8.23%
     - not solved
     - syndrome macro 4
   * - M9 over the syndrome macros, their own M5 and M6
     - 2.95%
     - 2.68%
     - data macro 5 (VDD), 7 (VSS)
   * - the same, with the core's M6 at 0.544 um and the data macros' own M5
     - 2.19%
     - 2.13%
     - data macros 5 and 6 (VDD), 7 and 8 (VSS)
   * - the same, with M6 narrow (0.288 um)
     - 2.97%
     - not solved
     - data macro 6
   * - committed grid (c9e0164)
     - 2.20%
     - 2.14%
     - data macros 5 to 7 (VDD), 6 to 9 (VSS)

Own M6 straps over the data macros, in place of the core's, cut two of them off from VSS where no M9 VSS
strap crossed them, and were dropped. With the committed grid every syndrome macro reads under 1.1% in the
same solver, and the data macros lead at about 15 mV.

``route-8`` let M8 and M9 cross the pin channels. The floorplan check failed it (88 supply shapes in the
pin channels, which the plan keeps free), and ``route-9`` kept them out again at no cost in the solver.
Both overflowed at the pin edge of syndrome macro 3, where the denser M6 over the macro left one or two
horizontal tracks per gcell for the pin escapes::

    violation type: Horizontal congestion
        comment: capacity:1 usage:2 congestion:1
        bbox = (115.1400, 162.4500) - (115.7100, 163.0200) on Layer -

``route-10`` stops the M6 straps 1 um short of every macro's pin edge, and that overflow is gone but for
one edge inside macro 3. Its other six edges lie 3 to 17 um above the data macro row (x 110, 164 and
202 um), in gcells that hold a core M5 strap and the stacked vias of every followpin crossing, where the
buses along the macro row turn; ``route-7`` overflowed at two of the same places. Each is one track over the
reserved capacity with free tracks left, and the router finished with no violation. The flow's extraction
gives setup +0.2 ps (route-7: +0.7 ps), after its last setup repair had taken ten endpoints of the ingest
and bank arbiter from -10.4 ps to +0.1 ps by resizing 18 cells, and hold +13.7 ps. Standard-cell area rose by 243 um2 to 20,704 um2, mostly in hold buffers (1,221 inserted at the
end of the flow). Sign-off's verdict on this database is in signoff.rst (``signoff-5``).

Two tries on the overflow of ``route-10``, each at 8 threads on a copy of its build folder, changed nothing.
With ``-congestion_iterations 100`` the global router stopped after 26 rounds at the same seven edges, as
with its default, and gave its reason::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

With ``-routability_driven`` added to global placement, the placed database came out identical to that of
``route-10`` and its log shows no routability round, so the later stages did not run again. Neither change was
kept. The overflow stays open in the README's known weaknesses.


Layouts of the mended RTL: route-13 to route-17
-----------------------------------------------

The RTL changes of the line-rate record (line_rate.rst) were laid out one by one, each with ``make gds``
at 8 threads in a fresh clone and a build folder of its own. The figures are the flow's own, on its
extraction, and rest on the macros' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 10 10 26

   * - run
     - source
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - overflow
     - worst path
   * - route-13
     - syndrome and correction mends (af27243)
     - +11.5
     - +16.5
     - 4 tracks
     - \-
   * - route-14
     - all four mends (df5a178)
     - -10.0
     - +13.3
     - 6 tracks
     - ``in_valid`` to the ``in_ready`` register
   * - route-15
     - both outcomes of ``in_ready`` registered (0e76c8a)
     - -13.6
     - +15.0
     - 8 tracks
     - port valid register to ``in_ready``
   * - route-16
     - link registers held at their pins (55cf3a3)
     - +0.6
     - +15.6
     - 4 tracks
     - \-
   * - route-17
     - macro leaf lifts held to the clock slew target (66715f5)
     - +0.3
     - +11.5
     - 8 tracks
     - \-

The fold of flips into strip reads added about 6,100 cells, and the placement that followed moved the
ingest's control logic inward. In ``route-14`` the ``in_valid`` pin sat at y 184 um and the logic that sets
the ``in_ready`` register 85 um east of it, so ``in_valid`` crossed a chain of three buffers before four gate
levels, and the register, already clocked 22.7 ps late by the port register lag, missed by 10 ps::

   613.0 1011.5 v input external delay
    28.1 1065.4 v rebuffer44984/Y (BUFx12f_ASAP7_75t_SL)
    23.8 1089.2 v rebuffer2371/Y (BUFx6f_ASAP7_75t_SL)
    49.9 1139.1 v input131/Y (BUFx4_ASAP7_75t_R)
    ...
         -10.3   slack (VIOLATED)

Commit 0e76c8a registers both outcomes of ``in_ready`` and lets the port register's valid bit select
between them, so that ``in_valid`` meets only that register. In ``route-15`` the placer then put the port
valid register itself 191 um from its pin, and the output path to ``in_ready`` missed by 13.6 ps. Commit
55cf3a3 holds the 132 registers within two cells of an ``in_*`` port (the 128 data bits, ``in_sob``, the
valid bit and the two ``in_ready`` registers) in a strip 15 um deep along the west edge, and ``route-16``
met setup.

The B0 ECO on ``route-16`` (``b0-3``) left 4 data nets over 100 ps (worst 157.6 ps, a weak inverter boxed in
ahead of a syndrome macro pin) and setup at -5.4 ps, and the A0 tree already held one clock net whose loads
read 130.5 ps: seven leaf buffers of macro clock pins had been lifted onto one trunk net whose driver was of
the largest size, which the frozen tree of B0 cannot mend. Commit 66715f5 takes back a lift that leaves the
upper net's loads over the 85 ps slew target, and lets the ECO buffer any one-load net halfway to its load
and go on while setup misses. On ``route-17`` no clock pin is over 100 ps. Its ECO ``b0-4`` (six rounds)
left one net at 164.7 ps, where the halfway buffer had legalized 14 um short of the middle of its net;
``b0-5`` (eight rounds, 99f31f1) took it to 91.2 ps and ended with no net over 100 ps, setup +0.2 ps and
hold +7.4 ps with 10 ps of uncertainty, with 339 cells added and none moved.

Global routing of ``route-17`` ends 8 tracks over the reserved capacity on 8 gcell edges. The congestion
report places three 7 to 11 um above the data macro row at x 153 and 202 um and four in the syndrome macro
band at x 121, 194 and 245 um. Detailed routing ends with no violation.

The whole A0 run ``signoff-9`` on ``route-17`` read setup -2.6 ps at SS on 25 paths from ``rst_n`` to the
release's packing registers (signoff.rst), where the flow's extraction had read them met. Commit 2ae7eda
repairs setup to a 10 ps margin after routing, and ``route-18`` reads +10.1 ps of setup and +11.5 ps of hold
on the flow's extraction, 8 overflow tracks on 8 gcell edges and no router violation. Its ECO ``b0-6`` (the
ECO of 99f31f1) left one net at 102.0 ps and setup at -0.2 ps, on a path through seven buffers that the
rounds had added one by one to the same wire. ``b0-7`` (9420a00) cuts such nets with a BUFx6f and allows ten
rounds. It ends with no net over 100 ps, setup +3.8 ps and hold +6.4 ps over the 10 ps uncertainty on the
flow's extraction, and 352 cells added and none moved. Rebuilt in a second clone at 4 threads, its DEF is
byte for byte the same.

The whole A0 run ``signoff-10`` on ``route-18`` then failed electrical alone: 10 data pins over 150 ps at SS,
worst 255.8 ps at the input of an OA332 driven by an INVx1 over a net that detailed routing detours past
syndrome macro 5. The flow's repair judges slew on the routing guides, where these nets read fast. Two rounds
that repair such nets on the extraction at the end of the finish stage were tried on ``route-18`` and not
kept:

.. list-table::
   :header-rows: 1

   * - try
     - change after the post-route repair
     - setup, SS (ps)
     - hold, FF (ps)
     - pins over 150 ps (flow's extraction)
   * - ``route-18``
     - none
     - +10.1
     - +11.5
     - 12, worst 255.9 ps
   * - ``route-18a``
     - two rounds: every one-load net over 120 ps buffered halfway to its load
     - +10.4
     - +11.5
     - 6, worst 200.7 ps
   * - ``route-18b``
     - three rounds: as 18a, and the driver of a net with more loads sized up
     - -1.6
     - +1.7
     - 3, worst 155.4 ps

A second slew repair right after the setup repair (ad30ac7, reverted in 8ea97f4) found nothing and left the
DEF byte for byte the same. The B0 ECO, whose rounds judge slew on the extraction and strengthen drivers in
place, brings every one of these nets under 100 ps.


Slew rounds on the extraction
-----------------------------

Commit b9cb581 gives the finish stage the B0 ECO's slew rounds, with the procedures of both in
``flow/mannheim_fec/slew_repair.tcl``. After the post-route repair, each round judges the extraction of the
round before: the driver of each net over the 120 ps target takes a stronger cell in place where one brings
the net under the target, keeps its input nets under it and leaves the setup slack at its inputs at 10 ps or
at what it was, and a one-load net that no stronger driver mends gets a BUFx6f halfway to its load. Hold is
then repaired to 10 ps and setup to 10 ps where it fell below. The rounds end once no net is over 130 ps,
setup keeps 5 ps and hold is met. Run ``route-19`` reran only the finish stage on the detailed route of
``route-18`` (8 threads, 7 minutes to the GDS):

.. list-table::
   :header-rows: 1

   * - round
     - nets over 120 ps (flow's extraction)
     - worst (ps)
     - drivers strengthened
     - long nets buffered
     - hold buffers
   * - 1
     - 85
     - 255.9
     - 68
     - 14
     - 57
   * - 2
     - 25
     - 221.4
     - 22
     - 2
     - 31
   * - 3
     - 16
     - 133.6
     - 15
     - 0
     - 1
   * - 4
     - 4
     - 139.8
     - 3
     - 0
     - 2
   * - 5
     - 2
     - 129.3
     - \-
     - \-
     - \-

Setup stayed at +10.1 to +10.2 ps and hold at +11.5 ps in every round, so no setup repair ran. The hold
repair added its buffers although the extraction read no endpoint under its 10 ps margin, since it judges
the nets that a round changed on its own estimates. On the final extraction ``route-19`` reads setup +10.2 ps at SS,
TNS 0 and hold +11.5 ps, with 0 router violations and 0 antenna violations, and the B0 ECO reads 425 nets of
A0 over 100 ps, worst 129.3 ps, and no clock net over 100 ps.

A fresh clone of 1d162ec, which has the same flow, built the A0 layout from an empty build folder with
``make gds TOOL_THREADS=8`` in about 10 minutes, synthesis included, and every stage's DEF, ``routed.v``
included, came out byte for byte the same as that of ``route-19``.
