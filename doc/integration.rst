Mannheim-FEC integration guide
==============================

Mannheim-FEC is delivered as one hard block, ``mannheim_fec``, and the DSP places four instances of it, each
on a quarter of the line-side stream. The block has its deinterleaver link and core clock on the west edge,
its client link on the east edge and its AXI4-Lite slave on the north edge. The south edge carries no pins,
because the data macro row lies along it. This guide gives what you need to place, connect and time the
block. The port behaviour is in the Mannheim-FEC interface, and the sizes and floorplan in the Mannheim-FEC
specification.


Clocks
------

The block has two functional clocks and no asynchronous one.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - pin
     - edge
     - requirement
   * - ``clk``
     - west
     - core clock, 1.06 GHz (943 ps)
   * - ``aclk``
     - north
     - AXI clock, 530 MHz, a synchronous divide-by-two of ``clk`` from the DSP's clock unit, with every rising
       edge on a rising edge of ``clk`` at the block's pins

The block's constraints declare ``aclk`` as a generated clock of ``clk`` at its own pin, and its clock tree
balances the ``aclk`` sinks to the ``clk`` sinks. Every path between the two domains is timed as a
synchronous path, with one ``clk`` period for setup and the common edge for hold. The block's timing
therefore assumes that the two pins see coincident edges. Any skew that the chip's clock network leaves
between ``clk`` and ``aclk`` at the pins adds to those crossing paths, so you must balance the two pin
arrivals within the skew that the block allows.

The crossing paths run between registers inside the block (``u_registers``: the MODE register and the
active mode, and the read data from the counters and STATUS), so the timing views, which hold only port
arcs and checks, do not show them. Their worst slack at the sign-off extraction is below (``make
timing-excerpt``, the macros' typical-only views, so estimates). An ``aclk`` pin later than ``clk`` takes its
skew from the hold slack of clk to aclk and the setup slack of aclk to clk, and an earlier one from the other
two.

.. list-table::
   :header-rows: 1

   * - paths
     - check
     - A0 SS
     - A0 FF
     - B0 SS
     - B0 FF
   * - clk to aclk
     - setup
     - +186.3 ps
     - +521.1 ps
     - +184.6 ps
     - +520.2 ps
   * - clk to aclk
     - hold
     - +85.3 ps
     - +53.8 ps
     - +80.4 ps
     - +48.9 ps
   * - aclk to clk
     - setup
     - +626.3 ps
     - +783.1 ps
     - +626.4 ps
     - +783.2 ps
   * - aclk to clk
     - hold
     - +110.2 ps
     - +31.9 ps
     - +105.1 ps
     - +26.8 ps

A0 therefore allows ``aclk`` up to 53.8 ps after ``clk`` at the pins and up to 31.9 ps before it, and B0
48.9 ps after and 26.8 ps before, so a chip that may carry either revision must keep ``aclk`` within those two
bounds of ``clk``. The hold slacks already include each revision's hold uncertainty
(5 ps for A0, 10 ps for B0). The A0 figures come from ``route-19`` with the extraction of ``signoff-12``, and
the B0 figures from ``b0-10`` with that of ``signoff-13``.

In scan shift the tester drives ``clk`` and ``aclk`` at 10 ns (100 MHz) and in phase.


Resets
------

Both resets are synchronous to their own clock and active low. ``rst_n`` resets the core and ``aresetn``
only the AXI slave. The block has no reset synchronizer, so you must drive each from a register on its own
clock, ``rst_n`` from the DSP's reset unit on ``clk`` and ``aresetn`` from the AXI interconnect's reset
register on ``aclk``.

At power-up assert both. While both are low the block loads MODE with m256 at every ``aclk`` edge, and the
core takes its mode from MODE at the next ``clk`` edge with ``rst_n`` low. You must therefore hold ``rst_n``
low for at least one ``clk`` edge after the first ``aclk`` edge at which both resets are low, or the core
starts in an undefined mode. If the block must start in another mode, release ``aresetn`` first, write MODE,
wait for the write response, and then release ``rst_n``. Otherwise the order is free. After ``rst_n`` rises
the core clears its syndrome memory for 64 cycles before it takes traffic, and the deinterleaver's first words
wait for ``in_ready``.

Later, either reset may be asserted alone. A core reset drops every block in flight and clears the
counters, and the AXI slave keeps working. An AXI reset leaves the core and both links running. A mode
change is a write to MODE followed by a core reset. One edge of the reset's clock with the reset low is
enough in every case.


Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF. The budgets count from the mean
clock arrival at the block's port registers, and the block keeps those registers within 30 ps of that mean.
The block's timing views include its clock insertion delay, so you time the links from the pins with them.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - ports
     - clock
     - outside the block
     - inside the block
     - share of period
   * - ``in_valid``, ``in_data``, ``in_sob`` (inputs), ``in_ready`` (output)
     - clk
     - 613 ps
     - 330 ps
     - 65%
   * - ``out_ready`` (input), ``out_valid``, ``out_data``, ``out_sob`` (outputs)
     - clk
     - 425 ps
     - 518 ps
     - 45%
   * - ``s_axi_*``
     - aclk
     - 943 ps
     - 943 ps
     - 50%
   * - ``rst_n``
     - clk
     - 472 ps
     - 471 ps
     - 50%
   * - ``aresetn``
     - aclk
     - 943 ps
     - 943 ps
     - 50%
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - clk (chain 15 on aclk)
     - half the period
     - half the period
     - 50%

The deinterleaver link gets 65% outside because the deinterleaver drives ``in_data`` straight from its SRAM
outputs and samples ``in_ready`` in the same cycle, having spent its output register in the line-side latency
budget. The block pays for this with its link registers placed at its west pins and only a few gate levels
between them and the pins. The percentages round up to whole picoseconds.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - edge
     - pins
     - count
   * - west
     - ``clk``, ``rst_n``, ``in_valid``, ``in_ready``, ``in_data[127:0]``, ``in_sob``, ``scan_en``,
       ``scan_in[15:0]``
     - 150
   * - east
     - ``out_valid``, ``out_ready``, ``out_data[127:0]``, ``out_sob``, ``scan_out[15:0]``
     - 147
   * - north
     - ``aclk``, ``aresetn`` and the 112 ``s_axi_*`` pins
     - 114
   * - south
     - none
     - 0

Pins on the west and east edges are on M4 and lie above the data macro row. Pins on the north edge are on
M5. The buses keep their bits in order, so ``in_data``, ``out_data``, ``s_axi_wdata`` and ``s_axi_rdata``
each form one group along their edge. Signals inside the block use M1 to M7, so you can route over it on M8
and above only, where its own supply mesh lies.


Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are the M9 straps of its top mesh, which cover the
whole block, so you connect the chip's grid to them from above.

The block holds the static IR drop within 3% per rail, measured from its own M9 pins, with each data macro
counted at 3 mW and each syndrome macro at 1 mW. The chip's grid above the pins adds its own drop, so your
budget for the chip down to the block's pins is the chip's total allowance minus the block's 3%. The block's
power at the sustained workload, and its measured drop, are recorded with its sign-off runs.


Scan
----

The block is full scan with clock gating. It has 16 chains. ``scan_in[k]`` feeds chain k and chain k ends at
``scan_out[k]``. Chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the ``aclk`` flip-flops, so no chain
crosses a domain. ``scan_en`` selects shift, and it is also the test enable of every clock gate, so the
gated clocks run during shift. In functional operation you must hold ``scan_en`` low. The chain lengths come
from the stitched netlist and stand in the hand-off netlist.


Hand-off views
--------------

Two revisions ship. The A0 database closes against the base targets. The B0 database is A0 after a hold and
slew ECO, with 10 ps hold uncertainty and 100 ps maximum data transition, and it keeps A0's outline, pins,
macros and clock tree. Each revision comes with the same set of views, which ``make handoff`` builds from the
routed database into ``$(BUILD)/handoff/<revision>`` and then checks. Views are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - view
     - file
     - use
   * - GDS
     - ``mannheim_fec.gds``
     - layout for the chip's merge, the flow's own ``mannheim_fec.gds`` copied unchanged
   * - LEF
     - ``mannheim_fec.lef``
     - abstract for floorplanning and routing the chip: 411 signal pins, ``VDD`` and ``VSS`` as 23 M9 straps
       each, obstructions covering M1 to M7 whole and the M8 supply mesh shape by shape
   * - Liberty
     - ``mannheim_fec_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views of the functional mode at SS, TT and FF, clock insertion delay included, for timing the
       chip with the block as one cell
   * - netlist
     - ``mannheim_fec.v``
     - the routed netlist with the 16 scan chains stitched, for flat timing, simulation and ATPG
   * - SPEF
     - ``mannheim_fec.spef``
     - parasitics of the routed block from the sign-off command's own extraction, to go with the netlist
       (``read_spef -path``); one set of extraction rules serves every corner
   * - SDC
     - ``mannheim_fec_func.sdc``, ``mannheim_fec_shift.sdc``
     - the block's constraints by mode, with the port budgets above

Every view has a target of its own under the build folder, so that you can rebuild one alone
(``make build/handoff/a0/mannheim_fec_ff.lib``). ``make handoff-views`` builds the views without the checks,
and ``make check-handoff`` checks the views that exist.

Revisions
~~~~~~~~~

``make handoff`` builds and checks the views of A0 and then of B0, each in a make of its own, and
``make handoff REVISION=b0`` those of one revision. A0 is read from the flow's own routed files in
``$(BUILD)``. Any other revision is read from ``$(BUILD)/<revision>`` (``routed.odb``, ``routed.v``,
``routed.def`` and ``mannheim_fec.gds``), with its constraints from ``constraints/<revision>`` where that
folder exists, so the B0 views come from the database that ``make b0`` writes, which make builds first. You can
override the folder (``HANDOFF_SOURCE``) and each mode's SDC (``HANDOFF_FUNC_SDC``, ``HANDOFF_SHIFT_SDC``).

The views depend on the routed files alone, but make still follows those files back through the flow's
stamps. To build views from a routed folder whose stamps were made elsewhere, tell make to take the routed
files as they are::

   make handoff -o build/routed.odb -o build/routed.v -o build/routed.def -o build/mannheim_fec.gds

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

The router writes the abstract from the routed database. Its abstract covers every occupied layer whole,
the supply layers too, which would keep the chip's wires off the block entirely, so the script keeps that
cover on M1 to M7 and replaces it above by the block's own supply shapes: the M8 straps and the M8 pads of
the via stacks (3,105 shapes). M9 carries only the supply pins and needs no obstruction.

The SPEF is the sign-off command's own extraction of the revision's layout (``signoff run --only parasitics``
on the revision's configuration, into ``$(BUILD)/handoff/<revision>.work/extraction``), so that the block
timed with the views reads the slack of its sign-off. The command writes one file a corner from one set of
extraction rules, and the three files of a run are byte for byte the same, so the slow corner's file is handed
off. Timed in OpenSTA with this SPEF and the functional SDC at SS, the A0 netlist of release 1.0 read setup
+8.4 ps, as in its sign-off run ``signoff-7``, where the flow's own extraction (``routed.spef``) read -0.4 ps.
The extraction takes about 36 minutes a revision, since the check that it runs times both modes at every
corner, one session after another.

Each timing view is written in a router session of its own, with only that corner's cell libraries loaded, the
handed-off SPEF and the functional constraints. With several corners loaded in one session, a fast view can
take the slow corner's clock to output, which hides hold misses at the chip level. The constraints are a copy
of the functional SDC without its ``set_driving_cell`` line (``$(BUILD)/handoff/<revision>.work/
func_model.sdc``), because the view would otherwise count the port driver into every arc and the chip would
see its own driver twice.

The SDC of each mode is the project's SDC with the common file inlined. It still sources the sign-off
command's ``sdc.tcl``, which finds the reference pin of the port budgets at the mean clock arrival of the
built tree, so you need that file wherever you time the block with it.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The macros have no layout in the kit. The GDS holds ``fakeram_256x128`` and ``fakeregfile_64x64`` as
  empty named cells, which your merge must fill with the memories' own layouts.
- The abstract has no antenna values and no cut-layer obstructions. The kit has no antenna rules, and the
  block's cuts lie under its M8 shapes and M9 pins.
- The timing views cover the functional mode alone, with ``scan_en`` held at 0. Scan shift is timed only
  in the block's own sign-off. The unread AXI inputs (``s_axi_awprot``, ``s_axi_arprot``, bits 1 and 0 of both
  addresses, ``s_axi_wdata[31:2]`` and ``s_axi_wstrb[3:1]``) and ``scan_en`` have no setup or hold check,
  and the tied responses ``s_axi_bresp`` and ``s_axi_rresp`` have no arc. The views hold no power data.
- The macros have a typical view only, which serves all three corners with the constraints' extra 10%
  derate, and the kit has one set of extraction rules, so the same SPEF serves every corner. Every figure of
  the timing views is therefore an estimate. The views include the constraints' 5% on-chip variation, with
  the early values in the timing groups that carry an ``sdf_cond``.
- The netlist has no taps, fillers or supply connections, and the SPEF has no entry for the drivers
  without a load (3,504 in the sign-off extraction of ``route-19``), most of them adder carry outputs that
  nothing reads.

Checks
~~~~~~

``make check-handoff`` (run by ``make handoff``) prints one line for each check and fails if any fails.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - check
   * - LEF
     - parses in OpenROAD on the kit's technology LEF, has the outline of the floorplan, the same 411 signal
       pins as the SS timing view, each with a shape, ``VDD`` and ``VSS`` on M9 only, M1 to M7 covered whole
       and M8 obstructed shape by shape, never whole
   * - Liberty
     - each view reads in OpenSTA as one cell, which is wrapped in a netlist of its own and timed with
       propagated clocks and 10 fF on every output. Every clock-to-output arrival (late and early, rise and
       fall) at TT must be smaller than at SS, and at FF smaller than at TT, with no arc missing
   * - netlist, SPEF, SDC
     - the netlist links in OpenSTA with the SS libraries and has 16 scan inputs and outputs, the SPEF
       annotates every driver that has a load, and each mode's SDC reads on the built tree with both clocks
   * - GDS
     - the copy equals the flow's GDS

Each check was seen to fail on a bad input: the router's own abstract (M8 and M9 covered whole), an
abstract without ``VDD``, the SS view given as the FF view (0 of 736 arrivals faster), and the SPEF of
an earlier trim round (2,154 drivers without parasitics).

``make handoff REVISION=a0`` and ``make handoff REVISION=b0`` (commit 9afd2db, 4 threads) built the views of
``route-19`` and ``b0-10`` and every check passed. The SPEF of each was the slow-corner file of the whole
sign-off run of its revision (``signoff-12`` and ``signoff-13``), copied into the extraction folder before
make ran, so the target's own ``signoff run --only parasitics`` was not run; both come from the same command
on the same layout. Each timing view took 7 to 8 s and each abstract 4 s. TT arrivals are 0.70 to 0.74 of SS
in both revisions, and FF arrivals 0.76 to 0.80 of TT. Each netlist links with 155,939 instances (A0) and
156,211 (B0) and 411 ports. Timed with the handed-off SPEF and each mode's SDC at SS in OpenSTA, B0 reads setup
+6.0 ps and hold +35.3 ps in func (sign-off: +5.8 and +35.3 ps), and A0 reads +4.5 ps and +39.9 ps (sign-off:
+7.3 and +42.8 ps). In A0 the stand-alone timer takes another register as the reference pin of the port
budgets: its arrival midway between early and late lies within 0.05 ps of the mean, as does that of the one
that sign-off takes, but its late arrival is 2.8 ps later, so the port paths read 2.8 ps tighter. Shift mode
reads within 0.1 ps of sign-off (A0 setup +4,462.1 ps, hold +42.7 ps; B0 +4,462.0 ps and +35.3 ps). The latest clock to
output of each view:

.. list-table::
   :header-rows: 1

   * - revision
     - SS
     - TT
     - FF
   * - A0
     - 676.8 ps
     - 491.4 ps
     - 387.6 ps
   * - B0
     - 687.5 ps
     - 496.1 ps
     - 389.8 ps

The views rest on the macros' typical-only views, so these figures are estimates. The hand-off figures of
release 1.0 (``route-12`` and ``b0-2``) stand in the integration guide at the tag ``release-1.0``.
