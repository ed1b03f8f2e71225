First synthesis and the decoder count
=====================================

Runs ``synth-1`` and ``synth-2`` synthesized the whole RTL of commit 11b0031 at the slow corner with the
943 ps clock of the func constraints, by ``make synth``. ``synth-1`` had ``DECODERS`` set to 4 in a copy of
that commit, and ``synth-2`` is the commit as it stands, with 3. The per-unit counts come from the second,
hierarchical pass that the same target writes to ``synth/units/units.txt``.

.. list-table:: Cells per unit
   :header-rows: 1

   * - unit
     - instances
     - cells, synth-1 (4 decoders)
     - cells, synth-2 (3 decoders)
   * - decoders
     - 4 / 3
     - 42,240
     - 31,716
   * - data side (ingest, row syndromes, strip reader, release, bank arbiter)
     - 1
     - 46,415
     - 46,577
   * - correction
     - 1
     - 19,372
     - 15,707
   * - syndrome memory and lanes
     - 1
     - 13,473
     - 13,528
   * - scheduler
     - 1
     - 11,084
     - 10,449
   * - registers
     - 1
     - 1,192
     - 1,193
   * - top level and macro wrappers
     - 25
     - 56
     - 56
   * - total
     -
     - 133,832
     - 119,226

The flat netlists had 131,007 and 117,148 cells, 24,084 and 22,230 of them registers, and 39,596 and
37,772 um2 of area including the 22,003 um2 of the 24 macros. Synthesis estimated that both meet 943 ps,
by 1 ps and 6 ps, and the Vt mix of ``synth-2`` is 95.7% RVT, 3.8% LVT and 0.6% SLVT.

The plan sized the block at about 50,000 cells with 7,500 cells per decoder. A decoder takes about 10,560
cells, mostly its three logarithm tables and the inverse-root table, and the data side alone is about
46,500, mostly the 128-column strip accumulator (3,840 flip-flops), the bank read multiplexers and the
release packer. With ``DECODERS`` at 3, the lowest value accepted, the block is still 2.4 times the plan.
``DECODERS`` is therefore 3, and the planned size is corrected to about 120,000 cells rather than cut or
padded. Three decoders give 1,536 dispatch slots per 512-cycle period at m256, 1.2 passes over the window,
against the 56 decodes per period that the workload run dispatches at a pre-FEC bit error rate of 1e-3.

The outline follows from the logic area of ``synth-2`` (about 15,770 um2) once scan, the clock tree and repair
are added at placement, see the placement records.
