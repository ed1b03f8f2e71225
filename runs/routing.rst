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
