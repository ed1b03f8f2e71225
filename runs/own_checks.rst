The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on purpose, in a scratch build folder,
and failed as it should. The bad inputs are not kept.

.. list-table::
   :header-rows: 1

   * - check (make target)
     - bad input
     - result
   * - floorplan and scan targets (``check-floorplan``)
     - a placed DEF with data macro ``g_buffer[3].g_bank[0]`` turned to R180
     - exit 1, "data macro pairs ... R180, MY wanted"
   * - floorplan and scan targets
     - a DEF with a signal wire on M8
     - exit 1, "signal layers"
   * - floorplan and scan targets
     - a placed DEF with one scan input cut by hand
     - exit 1, names the flip-flop after the break
   * - scan shift (``check-scan``)
     - a netlist with the scan input of one flip-flop of chain 3 tied low
     - the trace stops after 200 flip-flops and differs from the chain record; 226 of 421 bits wrong; FAIL
   * - four-state simulation (``check-xcheck``)
     - a copy of the register unit without the reset of ``s_axi_rvalid``
     - 10 cycles with an unknown control output; FAIL
   * - Vt mix (``check-vt``)
     - a netlist with four common gates swapped to SLVT
     - 33.7% SLVT; FAIL
   * - hold-buffer area (``check-hold-buffers``)
     - a routed DEF of a small design with four buffers renamed as hold buffers
     - 10.04% of cell area; FAIL
   * - B0 exposure (``check-b0``)
     - a small routed design timed with 60 ps of hold uncertainty
     - 9.57% of instances; FAIL
   * - clock tree (``check-clock-tree``)
     - the placed design before any clock tree
     - offset and macro leads out of range; FAIL
   * - timing excerpt (``timing-excerpt``)
     - a DEF path that does not exist
     - exit 1, "missing or empty input", before any file is read
   * - timing excerpt
     - the flow's SPEF of ``route-10`` cut at a net after 60% of its bytes
     - exit 1, "26109 loaded nets without parasitics"
   * - slew and hold groups (``b0-groups``)
     - a DEF path that does not exist
     - exit 1, "missing or empty input", before any file is read
   * - goal count (``check-b0-count``)
     - the B0 configuration of 9dc1040, whose goal divides by route-10's 146,149 cells, against the A0 DEF of
       route-11; the configuration of 41783b7 (146,088) against route-12
     - exit 1, "divides by 146,149, the layout has 146,088 cells"; exit 1, "divides by 146,088, the layout has
       146,090 cells"
   * - goal count, tests (``script-test``)
     - a goal with another count, a formula with no divisor, no such goal, a DEF with no components, no DEF
     - each of the five fails with exit 1
   * - model tests (``model-test``)
     - case files with one decoder vector bit and one golden word bit flipped; a model without the S5 check
     - 3 and 5 tests failed
   * - testbench (``bench``)
     - a stand-in top that ignores ``wstrb``, and one that decodes pair 0; a register unit whose write ready
       stays high two cycles, and one that ignores a waiting response
     - the axi, core_reset, axi_reset and review runs failed
   * - unit benches
     - 3 decoder and 9 register-unit mutants; data-side and window-side copies with one rule removed each
     - every one caught
