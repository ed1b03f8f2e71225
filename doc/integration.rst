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
arrivals and check the skew you leave against the crossing slack in the block's timing views.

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
macros and clock tree. Each revision comes with the same set of views, built by the Makefile from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - content
   * - GDS
     - the merged layout with the macros' layouts
   * - LEF
     - the abstract, with the pins, the M9 supply straps and obstructions of M1 to M7
   * - Liberty
     - timing views at the slow, typical and fast corners, with the clock insertion delay included
   * - netlist
     - the final Verilog netlist, scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the constraints by mode (functional and scan shift), with the port budgets above

Timing of the macros rests on their typical-only abstract views, so every view that contains macro timing
is an estimate in that respect.
