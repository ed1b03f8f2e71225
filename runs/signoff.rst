Whole sign-off runs
===================

A whole run of ``signoff run signoff/mannheim_fec.toml`` judges the routed database, its GDS and the
synthesized netlist named under ``[files]``, together with the RTL and the testbench.

First whole run on route-2
--------------------------

Run ``signoff-1`` took the database of ``route-2`` (the RTL of f3d00f2, flow of 4be7fd6) with the
configuration of 76edc8d and six cores. It was stopped after two hours, once every check that could change
the A0 database had reported, to free the machine for the A0 run. Power, IR drop and the timing audits
(clocks, electrical, sdc, constrained, exceptions) had not finished, and macros, routing, goals, faults and
record had not started.

::

    FAIL  structure    5 of 7 items passed, 162 s
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output":
                 s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
            fail unread_input: 37 unread inputs not listed under [[allow]] what = "unread_input": ...
    PASS  coverage     3 of 3 items passed, 365 s
            pass lines: 99.814 % (at least 90), 1611 of 1614 covered
            pass branches: 99.253 % (at least 90), 664 of 669 covered
    FAIL  gatesim      0 of 24 items passed, 1191 s
            fail synth/test=workload: fails from seed3, ones: BENCH FAIL at cycle 1: out_valid high in T(0)
                 before B[0] may leave
    PASS  mutants      2 of 2 items passed, 2890 s
    FAIL  drc          3 of 4 items passed, 4520 s
            fail rule/M7.W.2: 172 of 'Max. horizontal width of M7 : 640nm' at (284.96, 229.47) ...
    PASS  slack        36 of 36 items passed, 5319 s

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - structure
     - the AXI responses are always OKAY, and the byte offset, the unused write data bits and three write
       strobes are never read, all as the interface specifies
     - listed under ``[[allow]]`` with the interface's reasons (commit 4b7a8e9)
   * - gatesim
     - every run failed from random starts at cycle 1, because the testbench judged ``out_valid`` before the
       first reset edge
     - the check waits for the first reset edge (commit 9d0c9cc); all 12 runs then passed on the synthesized
       netlist from all ones and from seeds 2 and 3
   * - drc
     - the M7 pads of the four-column via stacks from M6 to M9 were 1,392 nm wide
     - two columns at most, 628 nm (commit 7752294)

Every other check that finished passed: lock, size (115,220 cells, buffers and ties aside, of at most
150,000), design, bench, coverage, equiv, rtl (the routed netlist against the RTL), lvs, mutants (27 of 30
and 18 of 20), parasitics, corners, grid, crossings and placement. The slack of the sign-off timing on this
database, with the macros' typical-only views (estimates):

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
     - +38.5 ps
     - +32.2 ps
     - +125.0 ps
     - +20.6 ps
     - +164.6 ps
     - +7.0 ps
   * - shift
     - +4,527 ps
     - +32.2 ps
     - +4,666 ps
     - +20.6 ps
     - +4,735 ps
     - +7.0 ps


Whole run on the A0 database
----------------------------

Run ``signoff-2`` is ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit 3691760, whose
``make gds route`` had built ``route-4`` from synthesis on (flow of 7752294, RTL of f3d00f2), with four cores.

::

    PASS  size         2 of 2 items passed, 96 s
    PASS  structure    7 of 7 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  gatesim      24 of 24 items passed, 1949 s
    PASS  mutants      2 of 2 items passed, 5280 s
    FAIL  electrical   8 of 13 items passed, 5901 s
            fail slew/func/SS: 220 pins over; worst rebuffer128/A 0.286 ns (at most 0.15)
            fail slew/func/TT: 74 pins over; worst rebuffer128/A 0.1893 ns (at most 0.15)
            fail slew/shift/SS: 220 pins over; worst rebuffer128/A 0.286 ns (at most 0.15)
            fail slew/shift/TT: 74 pins over; worst rebuffer128/A 0.1893 ns (at most 0.15)
            fail port_buffers: 21 ports meet logic with no buffer or pad between: aresetn, in_valid,
                 s_axi_araddr[10], s_axi_araddr[2], s_axi_araddr[4] and 16 more
    PASS  slack        36 of 36 items passed, 5923 s
    PASS  drc          3 of 3 items passed, 6233 s
    PASS  grid         7 of 7 items passed, 9214 s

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
     - +35.0 ps
     - +42.5 ps
     - +115.4 ps
     - +21.6 ps
     - +155.6 ps
     - +12.5 ps
   * - shift
     - +4,479 ps
     - +42.5 ps
     - +4,640 ps
     - +21.6 ps
     - +4,731 ps
     - +12.5 ps

The gate simulations now pass from all ones and three random starts on both netlists, the deck finds no
marker in the judged rules (the M7 width rule included), and the mutant check catches 28 of 30 and 20 of 20.

The slew misses lie on the buffer tree of ``scan_en`` (``rebuffer128`` sits seven inverters below the
port). The flow reads the functional constraints, which hold ``scan_en`` at 0 by case analysis, so its timer
puts no transition on that tree and its slew repair passes it over; sign-off judges slew whatever the case
analysis. The 21 unbuffered ports come from a flow that buffers no port. Both are listed in
``signoff/pending``, with the fixes that they call for.

The run was stopped after 3 h 25 min, during the timing audit of func at SS. IR drop, clocks, sdc,
constrained, exceptions, macros, routing, levels, goals, faults and
record had not reported, so the run gave no verdict and wrote no ``runs/signoff.csv``. Of those, the early
run on the placed DEF of ``route-4`` passed sdc (23 of 23 items), constrained (19 of 19) and exceptions (3 of
3), and the router's own check found 0 violations on the routed database. The power check passed; the
instance table of its workload run adds up to 157 mW of cell power (133 mW internal, 21 mW switching, 3 mW
leakage) at TT, before the macros' own figures, and rests on their typical-only views, so it is an estimate.

The project's own checks ran on the same database at the same commit just before ``make signoff`` reached
them, with ``make check-floorplan checks`` and the routed netlist, and all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result on route-4
   * - floorplan and scan targets
     - 18 of 18 passed; utilization 48.1% (cells 20,210 um2, macros 22,004 um2, core 87,845 um2)
   * - scan shift, all 16 chains
     - 0 bits wrong; 15 clk chains of 1,503 or 1,504 flip-flops and the aclk chain of 48
   * - four-state simulation, RTL and routed netlist
     - no control output unknown after reset
   * - Vt mix
     - SLVT 3.6% of 144,622 cells
   * - hold buffers
     - 2,149 buffers, 169.9 um2 of 20,296.0 um2, 0.84%
   * - B0 exposure
     - no endpoint under 5 ps of hold (worst 12.9 ps), 210 of 148,601 data nets above 100 ps, 0.15% of
       instances
   * - clock tree
     - clk mean insertion 391.6 ps, skew 72.4 ps over 22,572 registers; aclk 387.4 ps, offset -4.2 ps; macro
       leads +37.9 to +63.1 ps


Whole run to its end on route-6
-------------------------------

Run ``signoff-3`` is ``make signoff TOOL_THREADS=8 SIGNOFF_OPTIONS="--record -j 12"`` in a fresh clone of
commit 3909bb0, whose ``make gds route`` built ``route-6`` from the netlist of the frozen RTL (its routed DEF
is byte for byte that of ``route-6``). The sign-off command ran to its verdict in 3 h 34 min and wrote
``runs/signoff.csv``, which is committed as the command wrote it.

::

    PASS  size         2 of 2 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 667 s
    PASS  gatesim      24 of 24 items passed, 864 s
    PASS  drc          3 of 3 items passed, 2607 s
    PASS  power        4 of 4 items passed, 6661 s
    FAIL  electrical   12 of 14 items passed, 7478 s
            fail pending/slew/*: nothing fails under the pending row mannheim_fec:electrical:slew/*: remove the row
            fail port_buffers: 1 ports meet logic with no buffer or pad between: in_valid [open: ...]
    PASS  slack        36 of 36 items passed, 7504 s
    PASS  sdc          23 of 23 items passed, 11403 s
    PASS  macros       11 of 11 items passed, 11722 s
    FAIL  ir           0 of 2 items passed, 11723 s
            fail drop/VDD: 6.4334 % (at most 3), 45 mV at g_syndrome_bank[4].u_bank.u_macro (176.008, 165.6)
            fail drop/VSS: 5.4343 % (at most 3), 38 mV at g_syndrome_bank[9].u_bank.u_macro (337.952, 165.6)
    PASS  routing      5 of 5 items passed, 12836 s
    OPEN  goals        1 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row mannheim_fec:record: remove the row
    SIGNOFF FAIL mannheim_fec (not signed off): 25 passed; failed: ir, electrical, record; open: goals;
      not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is SIGNOFF FAIL. By class:

.. list-table::
   :header-rows: 1

   * - class
     - finding
     - state
   * - electrical
     - the slew misses of ``signoff-2`` are gone (worst 144.9 ps at SS, none over 150 ps), which leaves the
       pending row stale; ``in_valid`` still meets logic directly, because setup repair removed its buffer
     - the slew row is removed; the port buffers are kept from repair by commit 90076e0, and ``route-7``
       passes electrical in ``signoff-4`` (routing.rst), so the port row is removed too
   * - ir
     - static drop 6.43% on VDD and 5.43% on VSS against 3%, at the syndrome macros' supply nodes and the
       cells between the syndrome pairs; the average drop is 0.7%
     - open, listed in ``signoff/pending``; the grid must feed the syndrome row more strongly
   * - record
     - the row that asked for this record was still pending once the record was written
     - the row is removed
   * - goals (open)
     - the latency of 10.08 block periods in the stalls run
     - the limit misstates the requirement; listed in ``signoff/pending`` since f3d00f2

The drop maps below were drawn from the run's voltage files by ``make ir-picture`` (IR_DIR naming the
run's ``ir`` folder, IR_PICTURE_STEM=doc/ir_signoff3). Each 2 um square shows the worst node in it on a
scale of 0 to 50 mV. Squares over 3% (21 mV) are ringed, with the ring grown by two squares so that a
macro, which has a single supply node, stays visible, and the worst node is crossed.

.. image:: ../doc/ir_signoff3_vdd.png
   :width: 600

.. image:: ../doc/ir_signoff3_vss.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - rail
     - worst node
     - mean drop
     - nodes over 3%
   * - VDD
     - 45.03 mV (6.43%), ``g_syndrome_bank[4].u_bank.u_macro``
     - 4.48 mV (0.64%)
     - 1,084 of 1,248,961
   * - VSS
     - 38.04 mV (5.43%), ``g_syndrome_bank[9].u_bank.u_macro``
     - 4.58 mV (0.65%)
     - 10 of 1,248,961

On VDD all ten syndrome macros are over the limit, and so are the cells between the pairs S2/S3 and S4/S5
(the syndrome memory's own cells and repair buffers). On VSS only the ten syndrome macros are over. The
mean counts the cell and macro terminals in the files, so it is lower than the average of the IR log (4.86
mV on VDD, 4.90 mV on VSS), which includes every node of the grid.

Every other check passed: lock, size (115,220 cells, buffers and ties aside), design, bench (16 of 16),
structure, coverage (99.8% of lines, 99.3% of branches), placement, equiv, mutants (28 of 30 and 20 of 20),
gatesim (24 of 24), crossings, lvs, rtl, drc (0 markers in the judged rules on 185 of 925 windows), grid,
power, parasitics, slack (36 of 36), corners, clocks (16 of 16), sdc (23 of 23), constrained (19 of 19),
exceptions (3 of 3), macros (11 of 11) and routing (0 opens, 0 shorts and 0 rule violations on 150,281
signal nets). Antenna, levels, faults, frozen and rebuilt were not applicable.

The slack of the sign-off timing, with the macros' typical-only views (estimates):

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
     - +31.6 ps
     - +45.5 ps
     - +126.5 ps
     - +24.1 ps
     - +162.8 ps
     - +12.7 ps
   * - shift
     - +4,548 ps
     - +45.5 ps
     - +4,678 ps
     - +24.1 ps
     - +4,738 ps
     - +12.7 ps

Power on the workload run at TT is 210 mW, of which the report gives 153.4 mW to the macros by their
Liberty, 12.3 mW to the clock tree, 29.6 mW to registers and 14.7 mW to logic. It rests on the macros'
typical-only views, so it is an estimate, as is the IR drop.

After the sign-off command, ``make signoff`` ran the project's own checks on the same database with the
routed netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result on route-6
   * - floorplan and scan targets
     - all passed; utilization 48.0% (cells 20,132 um2, macros 22,004 um2, core 87,845 um2)
   * - scan shift, all 16 chains
     - PASS, 0 bits wrong; 15 clk chains of 1,503 or 1,504 flip-flops and the aclk chain of 48
   * - four-state simulation, RTL and routed netlist
     - PASS, no control output unknown after reset
   * - Vt mix
     - PASS, SLVT 3.9% of 145,077 cells
   * - hold buffers
     - PASS, 2,146 buffers, 172.8 um2 of 20,326.9 um2, 0.85%
   * - B0 exposure
     - PASS, no endpoint under 5 ps of hold (worst 15.0 ps), 261 of 149,252 data nets above 100 ps, 0.18% of
       instances
   * - clock tree
     - PASS, clk mean insertion 353.2 ps, skew 77.8 ps over 22,572 registers; aclk 351.5 ps, offset -1.7 ps;
       macro leads +35.4 to +57.2 ps



Whole run to SIGNOFF PASS on route-10
-------------------------------------

Run ``signoff-5`` is ``make signoff TOOL_THREADS=8 SIGNOFF_OPTIONS="--record -j 12"`` in a fresh clone of
commit 0ccb5a2. Its ``make gds route`` rebuilt ``route-10`` from synthesis in 12 minutes (the RTL of f3d00f2,
the flow of c9e0164), and the flow's logs give the figures of the ``route-10`` record: setup +0.24 ps and
hold +13.66 ps on the flow's extraction, 7 tracks of overflow on 7 gcell edges and no router violation. The
sign-off command ran to its verdict in 2 h 17 min and wrote ``runs/signoff.csv``, which is committed as the
command wrote it. Three earlier starts of the same run on the same database gave no verdict: the first
stopped when its machine was replaced, the second was killed by the kernel for lack of memory while other
layout runs shared the machine, and the third was stopped with its session during the IR check.

::

    PASS  bench        16 of 16 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  mutants      2 of 2 items passed, 564 s
    PASS  rtl          7 of 7 items passed, 1217 s
    PASS  drc          3 of 3 items passed, 1830 s
    PASS  power        4 of 4 items passed, 4358 s
    PASS  electrical   13 of 13 items passed, 4807 s
    PASS  slack        36 of 36 items passed, 4821 s
    PASS  clocks       16 of 16 items passed, 7326 s
    PASS  ir           2 of 2 items passed, 7735 s
    PASS  routing      5 of 5 items passed, 8226 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mannheim_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS, with nothing in ``signoff/pending``. Each class that failed in ``signoff-3`` was
fixed at its cause:

.. list-table::
   :header-rows: 1

   * - class in signoff-3
     - cause
     - fix
     - result in signoff-5
   * - ir
     - the syndrome macros took their M4 supply pins from one or two thin M5 straps each, under a mesh
       kept out of the pin channels beside them
     - the grid of c9e0164, from the current budget in the Mannheim-FEC specification (Power grid): M9
       straps over the macros, denser M5 and M6 and wider M6 stacks (routing.rst, route-8 to route-10)
     - 1.54% on VDD and 1.53% on VSS, at the data macros
   * - electrical
     - setup repair had removed the buffer of ``in_valid``, and a stale slew row stood in pending
     - port buffers kept from repair (90076e0), the stale row removed
     - 13 of 13 items, worst data slew 148.2 ps at SS, every port buffered
   * - record, goals
     - stale pending rows, and a latency goal that counted the stalled-client run
     - the rows removed, and the locked goal on the ready latency (9ca85c0, df9c8b3 and a8d4c50)
     - record not applicable (written), goals 3 of 3 (ready latency 6.9 block periods)

Every check passed: lock, size (115,220 cells, buffers and ties aside, of at most 150,000), design, bench
(16 of 16), structure, coverage (99.8% of lines, 99.3% of branches), equiv, mutants (28 of 30 and 20 of 20),
gatesim (24 of 24), grid, placement, lvs (0 opens of 151,355 nets), rtl (73 of 71,346 compare points rest on
random cycles), drc (0 markers in the judged rules on 185 of 925 windows), crossings, macros (11 of 11),
power, electrical, parasitics, slack (36 of 36), corners, clocks (16 of 16), sdc (23 of 23), constrained (19
of 19), exceptions (3 of 3), ir, routing (0 opens, 0 shorts and 0 rule violations on 151,353 signal nets) and
goals. Antenna (the kit has no antenna rules), levels, faults, frozen and rebuilt were not applicable.

The drop maps below were drawn from the run's voltage files by ``make ir-picture`` (IR_PICTURE_STEM=
doc/ir_signoff5), on the same 0 to 50 mV scale as the maps of ``signoff-3``. No node is over 3%, and the
worst nodes are now the supply pins of the data macros along the south edge, which lie furthest from the
M9 straps over the syndrome row.

.. image:: ../doc/ir_signoff5_vdd.png
   :width: 600

.. image:: ../doc/ir_signoff5_vss.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - rail
     - worst node
     - mean drop
     - nodes over 3%
   * - VDD
     - 10.79 mV (1.54%), ``g_data_bank[4].u_bank.u_macro``
     - 1.67 mV (0.24%)
     - 0 of 1,244,572
   * - VSS
     - 10.71 mV (1.53%), ``g_data_bank[6].u_bank.u_macro``
     - 1.70 mV (0.24%)
     - 0 of 1,244,572

The slack of the sign-off timing, with the macros' typical-only views (estimates):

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
     - +9.8 ps
     - +27.4 ps
     - +103.1 ps
     - +15.0 ps
     - +144.9 ps
     - +9.1 ps
   * - shift
     - +4,516.5 ps
     - +27.4 ps
     - +4,662.0 ps
     - +15.0 ps
     - +4,723.2 ps
     - +9.1 ps

The setup margin of +9.8 ps at SS is smaller than the +31.6 ps of ``signoff-3``. The worst paths and their
causes are in ``timing_a0.rst``. Power on the workload run at TT is 210.8 mW, of which the report gives 153.5
mW to the macros by their Liberty, 12.9 mW to the clock tree, 29.6 mW to registers and 14.8 mW to logic. It
rests on the macros' typical-only views, so it is an estimate, as is the IR drop.

After the sign-off command, ``make signoff`` ran the floorplan check and the project's own checks on the
same database with the routed netlist, and all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result on route-10 (signoff-5)
   * - floorplan and scan targets
     - all passed; utilization 48.2% (cells 20,331 um2, macros 22,004 um2, core 87,845 um2)
   * - scan shift, all 16 chains
     - PASS, 0 bits wrong; 15 clk chains of 1,503 or 1,504 flip-flops and the aclk chain of 48
   * - four-state simulation, RTL and routed netlist
     - PASS, no control output unknown after reset (608 cycles each)
   * - Vt mix
     - PASS, SLVT 3.6% of 146,149 cells (RVT 88.8%, LVT 7.7%)
   * - hold buffers
     - PASS, 2,193 buffers, 173.9 um2 of 20,535.1 um2, 0.85%
   * - B0 exposure
     - PASS, no endpoint under 5 ps of hold (worst 11.3 ps), 509 of 150,229 data nets above 100 ps, 0.35%
       of instances
   * - clock tree
     - PASS, clk mean insertion 373.4 ps, skew 46.4 ps over 22,548 registers; aclk 388.5 ps, offset +15.1 ps;
       macro leads +35.8 to +53.8 ps


Whole B0 run on b0-1
--------------------

Run ``signoff-6`` is ``make signoff-b0 TOOL_THREADS=8 B0_SIGNOFF_OPTIONS="--record -j 14"`` in a fresh clone of
commit 178612d, on a copy of the A0 flow's build folder of ``signoff-5`` (the same flow files, so the same
``route-10``). Its ``make b0`` wrote the B0 database ``b0-1`` (b0_eco.rst), and ``signoff run
signoff/mannheim_fec_b0.toml`` ran to its verdict in 2 h 10 min. It added the B0 rows of ``runs/signoff.csv``,
which is committed as the command wrote it.

::

    PASS  bench        16 of 16 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 428 s
    PASS  frozen       7 of 7 items passed, 817 s
    PASS  rtl          7 of 7 items passed, 1209 s
    PASS  drc          3 of 3 items passed, 1717 s
    OPEN  electrical   7 of 13 items passed, 4098 s
            fail slew/func/SS: 7 pins over; worst g_data_bank[8].u_bank.u_macro/clk 0.1193 ns (at most 0.1),
                 clkbuf_leaf_31_clk/A 0.104 ns (at most 0.1) [open: tool: ...]
            fail slew/func/TT: 1 pins over; worst g_data_bank[8].u_bank.u_macro/clk 0.112 ns (at most 0.1)
            fail slew/func/FF: 1 pins over; worst g_data_bank[8].u_bank.u_macro/clk 0.1081 ns (at most 0.1)
    PASS  slack        36 of 36 items passed, 4111 s
    PASS  power        4 of 4 items passed, 4557 s
    PASS  clocks       16 of 16 items passed, 6485 s
    PASS  ir           2 of 2 items passed, 7103 s
    PASS  routing      5 of 5 items passed, 7816 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN mannheim_fec_b0 (not signed off): 28 passed; open: electrical; not applicable: antenna,
      rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN, so B0 is not signed off. The only open check is electrical, on its six slew
items (func and shift at SS, TT and FF), which fail on clock pins of the frozen tree alone: the clock pin of
data bank 8 at every corner, and at SS also the inputs of six clock buffers on ``clknet_3_0_0_clk``. No data
pin is over 100 ps. The constraints give the clock paths 150 ps and the data paths 100 ps, and the check still
holds the clock pins to 100 ps (``b0-elec3`` in b0_eco.rst), so the items stand in ``signoff/pending`` as a
fault of the command, and ``make check-b0-slew`` stands in for the data pins. The capacitance items and the
port buffers pass.

Every other check passed: lock, size, design, bench (16 of 16), structure, coverage, equiv, mutants, gatesim
(24 of 24), frozen (7 of 7: ports, pins, pin order, outline, clock tree, logic and placement unchanged, 471
cells added, 1,853 resized, none moved or removed), crossings, placement, lvs, rtl, drc (0 markers in the
judged rules), grid, power (210.9 mW at TT), parasitics, slack (36 of 36), corners, clocks (16 of 16), sdc (23
of 23), constrained (19 of 19), exceptions (3 of 3), macros (11 of 11), ir, routing (0 opens of 151,824
signal nets, 0 shorts, 0 rule violations) and goals (4 of 4, the 3% bound at 0.32%). Antenna, levels,
faults, rebuilt and record were not applicable.

.. list-table::
   :header-rows: 1

   * - rail
     - worst node
     - mean drop
     - nodes over 3%
   * - VDD
     - 10.79 mV (1.54%), ``g_data_bank[4].u_bank.u_macro``
     - 1.68 mV (0.24%)
     - 0
   * - VSS
     - 10.71 mV (1.53%), ``g_data_bank[6].u_bank.u_macro``
     - 1.70 mV (0.24%)
     - 0

The slack of the sign-off timing of B0, with 10 ps hold uncertainty and the macros' typical-only views
(estimates):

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
     - +8.2 ps
     - +28.8 ps
     - +102.7 ps
     - +19.4 ps
     - +144.5 ps
     - +8.8 ps
   * - shift
     - +4,516.6 ps
     - +28.8 ps
     - +4,662.3 ps
     - +19.4 ps
     - +4,723.4 ps
     - +8.8 ps

``make signoff-b0`` then runs the project's own checks on B0. That run was stopped with the session before
they had reported, so they were run instead on a copy of the same build folder with ``make checks-b0
equivalence-b0``, and all passed (b0_eco.rst, The final B0).


Whole run to SIGNOFF PASS on route-12
-------------------------------------

Run ``signoff-7`` is ``make signoff-a0 TOOL_THREADS=8 SIGNOFF_OPTIONS="--record -j 12"`` in a fresh clone of
commit 46ff3d4. Its make rebuilt ``route-12`` from synthesis in 7 minutes (the RTL of f3d00f2 through the
flow of 46ff3d4, which builds the clock network under 85 ps; b0_eco.rst, The clock pins of the A0 tree), to
a DEF byte for byte that of the scratch build that ``timing-4`` read. The flow's logs give setup -0.90 ps and
hold +15.27 ps on the flow's extraction, 7 tracks of overflow on 7 gcell edges and no router violation. The
sign-off command ran to its verdict in 1 h 29 min and wrote ``runs/signoff.csv``, whose A0 rows are
committed as the command wrote them. An earlier whole run on ``route-11`` (the flow of 217bd07, clone of
9dc1040) was stopped after 33 minutes, once ``timing-3`` had read -9.8 ps of setup at SS on its extraction.

::

    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 427 s
    PASS  rtl          7 of 7 items passed, 649 s
    PASS  drc          3 of 3 items passed, 1045 s
    PASS  power        4 of 4 items passed, 2257 s
    PASS  electrical   13 of 13 items passed, 2983 s
    PASS  slack        36 of 36 items passed, 2991 s
    PASS  ir           2 of 2 items passed, 4201 s
    PASS  clocks       16 of 16 items passed, 4976 s
    PASS  routing      5 of 5 items passed, 5339 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mannheim_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS, with nothing in ``signoff/pending``. Every check passed: lock, size (115,220
cells, buffers and ties aside, of at most 150,000), design, bench (16 of 16), structure, coverage (99.8% of
lines, 99.3% of branches), equiv, mutants (28 of 30 and 20 of 20), gatesim (24 of 24), grid, placement, lvs
(0 shorts, every port labelled), rtl (73 of 71,346 compare points rest on random cycles), drc (0 markers in the
judged rules on 185 of 925 windows), crossings, macros (11 of 11), power (210.8 mW at TT on the workload),
electrical (worst data slew 141.9 ps at SS, limit 150 ps), parasitics, slack (36 of 36), corners, clocks (16
of 16; port registers within 25.4 ps of the mean at SS, clock-pin slew 26.3 ps at TT), sdc (23 of 23),
constrained (19 of 19), exceptions (3 of 3), ir, routing (0 opens, 0 shorts and 0 rule violations on 151,294
signal nets, nothing above M7) and goals. Antenna (the kit has no antenna rules), levels, faults, frozen and
rebuilt were not applicable, and record wrote its 16 figures.

Static IR drop is 1.95% on VDD (13.7 mV at ``clkbuf_leaf_487_clk``, a clock buffer at the north edge of
syndrome macro S4) and 1.53% on VSS (10.7 mV at data bank 6), against 1.54% and 1.53% in ``signoff-5``, whose
worst VDD node was data bank 4. The mean drop is 1.68 mV on VDD and 1.70 mV on VSS (0.24%), and no node of
1,243,512 is over 3%. The maps were drawn by ``make ir-picture`` (IR_PICTURE_STEM=doc/ir_signoff7):

.. image:: ../doc/ir_signoff7_vdd.png
   :width: 600

.. image:: ../doc/ir_signoff7_vss.png
   :width: 600

The slack of the sign-off timing, with the macros' typical-only views (estimates):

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
     - +8.4 ps
     - +35.4 ps
     - +104.3 ps
     - +24.6 ps
     - +146.5 ps
     - +14.0 ps
   * - shift
     - +4,516.4 ps
     - +35.4 ps
     - +4,652.6 ps
     - +24.6 ps
     - +4,726.0 ps
     - +14.0 ps

The worst paths are in ``timing_a0.rst`` (``timing-5``, on this run's extraction). Against ``signoff-5``,
setup at SS falls from +9.8 to +8.4 ps and hold at FF rises from +9.1 to +14.0 ps.

After the sign-off command, ``make signoff-a0`` ran the floorplan check and the project's own checks on the
same database with the routed netlist, and all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result on route-12 (signoff-7)
   * - floorplan and scan targets
     - all passed; utilization 48.2% (cells 20,331 um2, macros 22,004 um2, core 87,845 um2)
   * - scan shift, all 16 chains
     - PASS, 0 bits wrong
   * - four-state simulation, RTL and routed netlist
     - PASS, no control output unknown after reset
   * - Vt mix
     - PASS, SLVT 3.3% of 146,090 cells (RVT 89.4%, LVT 7.3%)
   * - hold buffers
     - PASS, 2,068 buffers, 161.9 um2 of 20,555.6 um2, 0.79%
   * - B0 exposure
     - PASS, no endpoint under 5 ps of hold (worst 15.4 ps), 459 of 150,112 data nets above 100 ps, 0.31%
       of instances
   * - clock tree
     - PASS, clk mean insertion 368.9 ps, skew 60.7 ps over 22,548 registers; aclk 363.9 ps, offset -5.0 ps;
       macro leads +32.2 to +60.5 ps (the flow's extraction)


Whole B0 run to SIGNOFF PASS on b0-2
------------------------------------

Run ``signoff-8`` is ``make signoff-b0 TOOL_THREADS=8 B0_SIGNOFF_OPTIONS="--record -j 12"`` in a fresh clone of
commit 22acb60, on a copy of ``signoff-7``'s build folder: make found A0 (``route-12``) up to date, since the
flow's inputs are those of 46ff3d4, and ran the ECO (``b0-2``, 108 s on eight threads) to a DEF byte for byte
that of the scratch ``b0-2`` that ``b0-pre2`` judged. The sign-off command ran to its verdict in 1 h 31 min
and wrote the B0 rows of ``runs/signoff.csv``, which are committed as the command wrote them.

::

    PASS  bench        16 of 16 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 327 s
    PASS  frozen       7 of 7 items passed, 565 s
    PASS  rtl          7 of 7 items passed, 826 s
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  electrical   13 of 13 items passed, 2662 s
    PASS  slack        36 of 36 items passed, 2672 s
    PASS  power        4 of 4 items passed, 3006 s
    PASS  clocks       16 of 16 items passed, 4595 s
    PASS  ir           2 of 2 items passed, 5111 s
    PASS  routing      5 of 5 items passed, 5488 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mannheim_fec_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS, with nothing in ``signoff/pending``. Every check passed: lock, size, design,
bench (16 of 16), structure, coverage, equiv, mutants, gatesim (24 of 24), frozen (ports, pins, pin order,
outline, clock tree, logic and placement unchanged), lvs (0 opens of 151,563 nets, 0 shorts), rtl,
placement, drc (0 markers in the judged rules), crossings, grid, electrical (13 of 13: no pin over 100 ps in
either mode at any corner, the clock pins included; worst 95.4 ps at SS on ``hold42194/Y``), parasitics,
slack (36 of 36), corners, power (210.8 mW at TT), exceptions, constrained, clocks (16 of 16; port registers
within 26.0 ps of the mean), sdc, macros, ir (1.96% on VDD at ``clkbuf_leaf_487_clk``, 1.53% on VSS at data
bank 6), routing (0 opens, 0 shorts and 0 rule violations on 151,561 signal nets, nothing above M7) and goals
(4 of 4, with the ECO's touched share at 0.18% of A0's 146,090 instances against 3%). Antenna, rebuilt,
levels and faults were not applicable, and record wrote its 17 figures.

The slack of the sign-off timing of B0, with 10 ps hold uncertainty and the macros' typical-only views
(estimates):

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
     - +8.6 ps
     - +31.2 ps
     - +104.1 ps
     - +19.5 ps
     - +146.7 ps
     - +10.3 ps
   * - shift
     - +4,517.6 ps
     - +31.2 ps
     - +4,652.7 ps
     - +19.5 ps
     - +4,726.3 ps
     - +10.3 ps

After the sign-off command, ``make signoff-b0`` ran the project's own checks on the same build folder
(``make checks-b0 equivalence-b0``), and all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result on b0-2 (signoff-8)
   * - scan shift, all 16 chains
     - PASS, 0 bits wrong
   * - four-state simulation, routed netlist
     - PASS, no control output unknown after reset
   * - Vt mix
     - PASS, SLVT 3.4% of 146,357 cells (RVT 88.7%, LVT 7.9%)
   * - hold buffers
     - PASS, 2,141 buffers, 167.8 um2 of 20,570.8 um2, 0.82%
   * - clock tree
     - PASS, clk mean insertion 368.9 ps, skew 60.8 ps over 22,548 registers; aclk 363.9 ps, offset -5.0 ps;
       macro leads +32.3 to +60.6 ps (the flow's extraction)
   * - data slew and hold under the B0 limits (``check-b0-slew``)
     - PASS in both modes, no data net over 100 ps and no hold endpoint under 0
   * - instance count of the 3% goal (``check-b0-count``)
     - PASS, the goal divides by 146,090, the cells of route-12
   * - equivalence of the B0 netlist with the RTL
     - EQUIVALENT (exit 0)


Release runs for release 1.0
----------------------------

The release runs apply the sign-off command's release bars, under which an open item fails, and compare
each recorded figure with ``runs/signoff.csv`` (within 2%, slack within 2% of the period). They ran one at a
time in a fresh clone of commit e2bfacf, on a copy of ``signoff-8``'s build folder: ``make gds route b0
TOOL_THREADS=8`` found ``route-12`` and ``b0-2`` up to date (their DEFs byte for byte those of ``signoff-7``
and ``signoff-8``) and merged both GDS again, which differ from the earlier ones only in the date of the
header. Neither run wrote the record.

Run ``release-a0`` is ``signoff run signoff/mannheim_fec.toml -D build=build -j 12 --release --out
build/signoff/release_a0``. It ran to its verdict in 1 h 42 min::

    PASS  slack        36 of 36 items passed, 3604 s
    PASS  clocks       16 of 16 items passed, 5457 s
    PASS  ir           2 of 2 items passed, 5707 s
    PASS  routing      5 of 5 items passed, 6128 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mannheim_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run. The 28 checks that passed in ``signoff-7`` passed again, and the
record check, not applicable there, found each of the 16 recorded A0 figures equal to its row in
``runs/signoff.csv``: setup slack +8.4 ps and hold slack +14.0 ps, 210.75 mW, 20,556 um2 of cells, 1,519,697
um of wire, 96,162 timed endpoints and 2 exceptions with no endpoint excepted. Of the 99 figures in the run's
report, 98 equal those of ``signoff-7``'s report; the other is the RTL simulation's run time (5.4 s against
3.9 s). The same two mutants survive as in ``signoff-7`` (the README's weaknesses).

Run ``release-b0`` is ``signoff run signoff/mannheim_fec_b0.toml -D build=build -j 12 --release --out
build/signoff/release_b0``, started when ``release-a0`` had ended. It ran to its verdict in 1 h 36 min::

    PASS  frozen       7 of 7 items passed, 540 s
    PASS  electrical   13 of 13 items passed, 3118 s
    PASS  slack        36 of 36 items passed, 3128 s
    PASS  clocks       16 of 16 items passed, 5010 s
    PASS  ir           2 of 2 items passed, 5168 s
    PASS  routing      5 of 5 items passed, 5776 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mannheim_fec_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release run. The 29 checks that passed in ``signoff-8`` passed again, and the
record check, not applicable there, found each of the 17 recorded B0 figures equal to its row in
``runs/signoff.csv``: setup slack +8.6 ps and hold slack +10.3 ps with 10 ps uncertainty, the ECO's touched
share of 0.18% of A0's instances, 210.81 mW, 20,571 um2 of cells, 1,520,290 um of wire and 96,162 timed
endpoints. Of the 105 figures in the run's report, 104 equal those of ``signoff-8``'s report; the other is the
RTL simulation's run time (5.0 s against 3.6 s).

After both runs, ``make handoff TOOL_THREADS=8`` in the same clone built the views of both revisions and
passed every one of its checks on each: the abstract, the timing views at SS, TT and FF, the netlist with its
SPEF and the SDC of each mode, and the GDS copy. Timed with that SPEF, the flow's own extraction, the A0
netlist read setup -0.4 ps in func at SS. The hand-off targets were then changed to hand off the sign-off
command's own extraction (``signoff run --only parasitics``), and ``make handoff`` again in the same clone
built and passed both revisions, with setup +8.4 ps (A0) and +8.6 ps (B0) at SS, as in sign-off
(``doc/integration.rst``).


Whole A0 runs on the mended RTL: signoff-9 and signoff-10
----------------------------------------------------------

Run ``signoff-9`` is ``make signoff-a0 TOOL_THREADS=8 SIGNOFF_OPTIONS="--record -j 12"`` in a fresh clone of
66715f5 on a copy of the build folder of ``route-17``, which make found up to date. It was stopped after 45
minutes, once the slack check had failed::

    FAIL  slack        35 of 36 items passed, 2530 s
            fail setup/func/SS: -0.0026 ns (at least 0), rst_n to u_data_side.u_release.partial[56]$_SDFFE_PP0P_/D;
            25 of 50219 endpoints miss, by 0.02879 ns in all

Every check that had ended by then passed: lock, size, structure, bench (16 of 16), design, coverage, equiv,
gatesim (24 of 24), mutants, lvs, rtl, drc, corners, crossings, placement and grid. The fix (finish stage
repairs setup to 10 ps) is in routing.rst.

Run ``signoff-10`` is the same command in a fresh clone of 2ae7eda on the build folder of ``route-18``. The
sign-off command ran to its verdict in 1 h 39 min and wrote the A0 rows of ``runs/signoff.csv``, which are
committed as the command wrote them::

    PASS  bench        16 of 16 items passed, 74 s
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  mutants      2 of 2 items passed, 534 s
    PASS  rtl          7 of 7 items passed, 751 s
    PASS  drc          3 of 3 items passed, 1091 s
    FAIL  electrical   9 of 13 items passed, 3356 s
            fail slew/func/SS: 10 pins over; worst _184396_/B1 0.2558 ns (at most 0.15), _144595_/Y 0.2531 ns (at most 0.15)
            fail slew/func/TT: 4 pins over; worst _184396_/B1 0.1638 ns (at most 0.15), _144595_/Y 0.1593 ns (at most 0.15)
    PASS  slack        36 of 36 items passed, 3366 s
    PASS  clocks       16 of 16 items passed, 5146 s
    PASS  ir           2 of 2 items passed, 5528 s
    PASS  routing      5 of 5 items passed, 5941 s
    SIGNOFF FAIL mannheim_fec (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF FAIL on the electrical check alone, with ``signoff/pending`` empty at 2ae7eda. The
data transition misses sit on one-load nets from weak inverters beside syndrome macro 5 (routing.rst), and
the row ``mannheim_fec:electrical`` now holds them in ``signoff/pending``, under which the same run would end
in SIGNOFF OPEN; it was not run again. Every other check passed: lock, size (126,025 cells synthesized),
design, bench, structure, coverage (99.8% of lines, 99.4% of branches), equiv, mutants (28 of 30 and 19 of
20), gatesim, placement, lvs (0 opens, 0 shorts, every port labelled), rtl, drc (0 markers in the judged
rules), grid, crossings, power (212.1 mW at TT on the workload), parasitics, slack (36 of 36), corners,
exceptions, constrained, clocks (16 of 16; port registers within 26.6 ps of the mean at SS against
47.2 ps, clock-pin slew 29.1 ps at TT), sdc, macros, ir (1.54% on VDD at data bank 4, 1.53% on VSS at data
bank 6) and routing (0 opens, 0 shorts, 0 rule violations, nothing above M7), and goals.

The slack of the sign-off timing of A0, with the macros' typical-only views (estimates):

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
     - +7.2 ps
     - +42.5 ps
     - +123.2 ps
     - +22.4 ps
     - +177.0 ps
     - +10.0 ps
   * - shift
     - +4,461.7 ps
     - +42.5 ps
     - +4,629.9 ps
     - +22.4 ps
     - +4,709.9 ps
     - +10.0 ps

After the sign-off command, ``make signoff-a0`` ran the floorplan check and the project's own checks on the
same build folder: the floorplan and scan check (utilization 49.5% of the core, 16 chains over 23,757 scan
flops), scan shift through all 16 chains, the four-state simulation on the RTL and on the routed netlist,
the Vt mix (SLVT 4.5% of 155,808 cells, LVT 7.7%), hold buffers (1,715 buffers, 0.62% of cell area), the B0
exposure (454 of 160,945 data nets above 100 ps, 0.29% of instances) and the clock tree (clk mean insertion
343.4 ps, skew 47.5 ps over 23,709 registers; aclk 347.4 ps, offset +4.0 ps; macro leads +36.6 to
+56.0 ps, on the flow's extraction). All passed. ``make signoff-a0`` exits 1, since the sign-off verdict
failed.


Whole B0 run on the mended RTL: signoff-11
------------------------------------------

Run ``signoff-11`` is ``make signoff-b0 TOOL_THREADS=4 B0_SIGNOFF_OPTIONS="--record -j 12"`` in a fresh clone
of 8ea97f4, on a copy of the build folder of ``route-18`` and of the ECO ``b0-7`` (9420a00), which make found up
to date. Its first start was killed by the kernel for lack of memory after 15 minutes, while A0's own checks
and a timing excerpt shared the machine; it was started again alone. The configuration now includes the B0
limits of the specification (10 ps hold uncertainty, 100 ps transition). The sign-off command ran to its
verdict in 1 h 40 min and wrote the B0 rows of ``runs/signoff.csv``, which are committed as the command wrote
them::

    PASS  bench        16 of 16 items passed, 91 s
    PASS  gatesim      24 of 24 items passed, 538 s
    PASS  frozen       7 of 7 items passed, 580 s
    PASS  electrical   13 of 13 items passed, 2733 s
    PASS  slack        36 of 36 items passed, 2746 s
    PASS  clocks       16 of 16 items passed, 5472 s
    FAIL  sdc          21 of 23 items passed, 5472 s
            fail limits/func: set_max_transition: 0.15 (at most 0.1)
            fail limits/shift: set_max_transition: 0.15 (at most 0.1)
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL mannheim_fec_b0 (not signed off): 28 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF FAIL on sdc alone: the B0 modes kept 150 ps of transition on the clock paths, which
the base limits allowed and the B0 limits do not. Every other check passed, among them electrical (no pin
over 100 ps in either mode at any corner, the clock pins included; worst 94.7 ps at SS), slack (36 of 36),
frozen (7 of 7), clocks (port registers within 26.2 ps of the mean), ir (1.54% on VDD, 1.53% on VSS), power
(212.2 mW at TT) and goals (the ECO's touched share 0.23% of A0's 155,808 instances against 3%). The own
checks after it passed: scan shift through all 16 chains, the four-state netlist run, SLVT 4.6% of 156,160
cells, hold buffers 0.62% of cell area (1,738 buffers), the clock tree, data slew and hold under the B0
limits, the goal's instance count and the equivalence of the B0 netlist with the RTL.

The slack of the sign-off timing of B0, with 10 ps hold uncertainty and the macros' typical-only views
(estimates):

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
     - +5.6 ps
     - +35.6 ps
     - +120.9 ps
     - +16.4 ps
     - +177.3 ps
     - +4.6 ps
   * - shift
     - +4,461.5 ps
     - +35.6 ps
     - +4,629.8 ps
     - +16.4 ps
     - +4,709.1 ps
     - +4.6 ps

Commit a4fcb01 sets every transition of the B0 modes to 100 ps. The ECO on it, ``b0-8``, differs from
``b0-7``: 344 cells added and none moved, 175 resized and 1,074 swapped in place, no net over 100 ps, setup
+3.7 ps and hold +6.4 ps on the flow's extraction. No whole sign-off run has been made of ``b0-8``; a run
with ``--only sdc`` was stopped, since the check extracts the layout first.
