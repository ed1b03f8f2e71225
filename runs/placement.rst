First placements of the full design
===================================

Runs ``place-0`` and ``place-1`` took a netlist of 117,120 cells (22,484 flip-flops, 15,993 um2 of logic),
synthesized from the working RTL after commit 11b0031, through floorplan, power grid, scan swap, scan stitch
and placement with the flow of commit 5a5a0dc. The netlist was held fixed for both. ``place-0`` used a die of
367.2 x 244.8 um and ``place-1`` the die of 368.4 x 245.6 um that the measured area gives (see the plan,
section Cells, macros and outline).

Before these runs the flow failed on the real netlist in two ways. The scan stitch stopped on PPL-0076
because the window of the aclk chain's pins fell into the corner zone that the pin placer keeps free, and
the floorplan check counted 42 flip-flops off their chains. No flip-flop was off a chain: the check's trace
stopped at a clock inverter that timing-driven placement had put on a scan path, and at a chain end that
also drives an output port. The window is now held below the corner zone and the check traces backwards
through any single-input cell. With the wider die the pin channels grew to 18.5 um and kept some rows,
whose followpins reached no strap (PDN-0179), so the floorplan now removes every row that is narrower than
a channel.

Placement first gave WNS -96 ps and TNS -10,838 ps over 368 endpoints. All but 20 started at ``in_valid``
(35% of the period left inside the block) or ``rst_n``, on about 80 ps of logic over four gates but
200 to 370 um from the west pins. A lower placement density made it worse (-92 ps). Setup repair after
global placement then cured the ``rst_n`` paths.

.. list-table::
   :header-rows: 1

   * - figure
     - place-0
     - place-1
   * - die (um)
     - 367.2 x 244.8
     - 368.4 x 245.6
   * - instances (cells, taps, macros)
     - \-
     - 142,514 + 5,791 + 24
   * - utilization
     - \-
     - 48.2%
   * - func setup WNS, TNS (ps)
     - -2.9, -17
     - -30.0, -305.9
   * - failing endpoints
     - \-
     - 8

The eight endpoints of ``place-1`` are broadcast registers of the ingest (``cur_index`` at -30.0 ps,
``cur_seq``, ``period_count``, ``cur_slot``, ``position_row``, ``word_count``, ``cur_buffer`` and
``block_complete``), five or six gates from ``in_valid`` and 140 to 231 um from the pin. They belong in the
RTL: ``in_valid`` is to be registered at the port before any counter logic. A 1.2 um change of the outline
moved the worst slack by 27 ps, so the margin to the 5% bar (-47 ps) is thin until that change lands.

A trial global route of ``place-0`` used 21% of the routing resources (M4 28%, M6 30%) and ended with two
gcell edges two tracks over capacity on M4 and M6, the tightest spot at the west side of the middle
syndrome pair (123% of what detailed routing can fill). Setup on the global routes was +2.5 ps.

The placed netlist of ``place-1`` was proved equal to the RTL it came from in 1 minute 35 seconds. The early
sign-off run on its DEF passed its five checks (SIGNOFF PARTIAL) in 10 minutes 50 seconds.

Port register
-------------

Commit f3d00f2 registers the deinterleaver link at the port: the accepted word enters a port register at
the handshake edge, and every counter and the framing work from it a cycle later, so ``in_valid`` feeds
three flip-flops only. Run ``place-2`` synthesized that commit (116,280 cells, 22,596 registers, estimate met
by 3 ps) and placed it with the same flow on the same outline (48% utilization, 20,042 um2 of movable
cells). Func setup at placement is met with 50.1 ps to spare and no failing endpoint. The worst paths now
end in the release packer (``partial``), the correction unit's pending flags and the bank address
registers, all at 50 to 52 ps. The floorplan and scan check passed (22,596 scan flip-flops on 16 chains, the
clk chains within one flip-flop of each other).

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - func setup WNS (ps)
     - -30.0
     - +50.1
   * - func setup TNS (ps)
     - -305.9
     - 0
   * - failing endpoints
     - 8
     - 0
