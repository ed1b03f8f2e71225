Timing of the A0 database
=========================

The A0 database of the present RTL is ``route-19`` (commit b9cb581). Run ``timing-6`` is ``make
timing-excerpt REVISION=a0`` (commit b9cb581) on the routed DEF of ``route-19`` and the extraction of its whole
sign-off run ``signoff-12`` at SS and FF, one timer session for each mode and corner, as sign-off does. Every
figure rests on the macros' typical-only views, which the constraints derate by 10% on their own delays, so
every figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - +7.3 ps
     - +42.8 ps
     - +176.3 ps
     - +10.2 ps
   * - shift
     - +4,462.1 ps
     - +42.0 ps
     - +4,708.9 ps
     - +10.9 ps

Sign-off's slack check in ``signoff-12`` reads the same worst slacks in func, and in shift +42.8 ps of hold
at SS, +4,710.0 ps of setup and +10.2 ps of hold at FF. The worst setup paths at SS all start at ``rst_n``,
whose budget leaves 50% of the period to the block and whose tree of inverters reaches every reset
register, and common-path pessimism removal gives nothing back on them. Without it, setup at SS reads
-1.4 ps and hold at FF -11.3 ps.

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
         +7.3    -49.7    0.0    350.4  rst_n -> u_data_side.u_bank_arbiter.slot_data[206]$_DFFE_PP_/D
         +8.4    -47.0    0.0    351.4  rst_n -> u_data_side.u_bank_arbiter.slot_data[132]$_DFFE_PP_/D
         +8.5    -43.7    0.0    369.0  rst_n -> u_data_side.u_ingest.position_row[1]$_SDFFE_PP0P_/D
         +8.7    -45.7    0.0    355.2  rst_n -> u_data_side.u_bank_arbiter.slot_mask[278]$_DFFE_PP_/D
         +9.0    -50.4    0.0    347.0  rst_n -> u_data_side.u_bank_arbiter.slot_data[313]$_DFFE_PP_/D
         +9.1    -45.4    0.0    355.6  rst_n -> u_data_side.u_bank_arbiter.slot_mask[267]$_DFFE_PP_/D
         +9.4    -42.1    0.0    355.8  rst_n -> u_data_side.u_bank_arbiter.strip_read_flips[21]$_SDFF_PP0_/D
         +9.5    -44.8    0.0    352.1  rst_n -> u_data_side.u_bank_arbiter.slot_data[140]$_DFFE_PP_/D
         +9.6    -44.6    0.0    353.7  rst_n -> u_data_side.u_bank_arbiter.strip_read_flips[65]$_SDFF_PP0_/D
         +9.6    -45.5    0.0    351.4  rst_n -> u_data_side.u_bank_arbiter.slot_data[148]$_DFFE_PP_/D

With ``scan_en`` free, no data pin of the 601,524 is over the A0 limit of 150 ps at either corner: the worst
is 121.4 ps at SS (``_201209_/A2``) and 95.8 ps at FF, and 630 pins are over B0's 100 ps at SS, which the ECO
repairs. The clock network reads at most 83.9 ps at SS and 74.6 ps at FF over its 26,307 pins (the clock pin
of data bank 1). The registers of ``clk`` sit 7 or 8 levels below the port, the macro clock pins 6 to 9 and the
``aclk`` registers 11, behind the delay buffers that balance ``aclk`` to ``clk``.


Release 1.0: route-12
---------------------

The A0 database of release 1.0 is ``route-12``: the frozen RTL of f3d00f2 through the flow of 46ff3d4, which builds
the clock network under 85 ps so that the B0 ECO, which may not change the tree, meets B0's 100 ps limit on
the clock pins too. Run ``timing-5`` is ``make timing-excerpt`` (commit 22acb60) on the routed DEF of
``route-12`` and the extraction of its whole sign-off run ``signoff-7`` at SS and FF; it runs one timer
session for each mode and corner, as sign-off does. Every figure rests on the macros' typical-only views,
which the constraints derate by 10% on their own delays, so every figure below is an estimate. The
analysis of the former A0, ``route-10``, follows below it.

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - +8.4 ps
     - +35.4 ps
     - +146.5 ps
     - +14.0 ps
   * - shift
     - +4,515.4 ps
     - +36.0 ps
     - +4,725.7 ps
     - +14.0 ps

Sign-off's slack check in ``signoff-7`` reads the same worst slacks in func, and +4,516.4 ps of setup
and +35.4 ps of hold at SS in shift. Against ``route-10`` (``timing-2``), setup at SS in func falls from +9.8 to +8.4 ps and
moves from the read path of data bank 12 to a decoder's failure flag into the correction's pending bits, and
hold at FF rises from +9.1 to +14.0 ps. Common-path pessimism removal gives back 31.3 ps of setup at SS (the
worst path reads -22.9 ps without it) and 27.7 ps of hold at FF (-13.7 ps without it).

Slew of route-12
----------------

With ``scan_en`` free, no data pin of the 566,635 is over the A0 limit of 150 ps at either corner. The worst
is 141.9 ps at SS (``rebuffer829/A``), and 1,179 pins are over B0's 100 ps at SS and 4 at FF, which the ECO
repairs. The clock network reads at most 73.5 ps at SS and 64.5 ps at FF over its 25,404 pins (the clock pin
of data bank 1); on ``route-10`` its worst pin was the clock pin of data bank 8 at 119.3 ps at SS.

Worst paths of route-12 in func at SS
-------------------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
         +8.4    -64.3   28.2    838.6  g_decoder[1].u_decoder.out_fail$_DFF_P_/QN -> u_correction.pending[54]$_SDFF_PP0_/D
         +8.8    -64.1   17.8    824.9  u_data_side.u_bank_arbiter.slot_bank[2]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_enable[11]$_SDFF_PP0_/D
         +9.3    -65.1   17.8    823.7  u_data_side.u_bank_arbiter.data_bank[0]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_enable[13]$_SDFF_PP0_/D
         +9.7    -64.3   28.2    849.9  g_decoder[1].u_decoder.out_fail$_DFF_P_/QN -> u_correction.pending[55]$_SDFF_PP0_/D
         +9.7    -53.6   31.6    840.4  u_data_side.u_bank_arbiter.data_bank[0]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_address[15]$_DFF_P_/D
         +9.7    -59.6   17.8    822.1  u_data_side.u_bank_arbiter.data_bank[0]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_address[111]$_DFF_P_/D
        +11.6    -60.7   31.6    833.6  u_data_side.u_bank_arbiter.data_bank[0]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_address[7]$_DFF_P_/D
        +12.7    -57.5   17.8    821.5  u_data_side.u_bank_arbiter.slot_bank[2]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_address[91]$_DFF_P_/D
        +12.8    -70.5   17.8    827.1  u_data_side.u_ingest.word_buffer[0]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_address[84]$_DFF_P_/D
        +13.2    -47.0   17.8    840.9  u_scheduler.dispatch_valid[0]$_SDFF_PP0_/QN -> u_correction.pending[7]$_SDFF_PP0_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
        +35.4    +35.0    0.0     81.1  in_data[88] -> u_data_side.u_ingest.port_data[88]$_DFF_P_/D
        +36.4    +37.3    0.0     84.0  in_data[125] -> u_data_side.u_ingest.port_data[125]$_DFF_P_/D
        +36.8    +34.4    0.0     82.0  in_data[94] -> u_data_side.u_ingest.port_data[94]$_DFF_P_/D
        +37.3    +34.9    0.0     82.8  in_data[93] -> u_data_side.u_ingest.port_data[93]$_DFF_P_/D
        +38.1    +36.5    0.0     85.1  in_data[1] -> u_data_side.u_ingest.port_data[1]$_DFF_P_/D
        +38.4    +31.4    0.0     77.9  in_data[96] -> u_data_side.u_ingest.port_data[96]$_DFF_P_/D
        +38.9    +31.1    0.0     78.1  in_data[117] -> u_data_side.u_ingest.port_data[117]$_DFF_P_/D
        +39.3    +35.9    0.0     84.7  in_data[116] -> u_data_side.u_ingest.port_data[116]$_DFF_P_/D
        +39.6    +34.4    0.0     84.5  in_data[16] -> u_data_side.u_ingest.port_data[16]$_DFF_P_/D
        +39.9    +34.4    0.0     84.9  in_data[90] -> u_data_side.u_ingest.port_data[90]$_DFF_P_/D

Worst paths of route-12 in func at FF
-------------------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
       +146.5    -27.6    0.0    115.5  in_valid -> u_data_side.u_ingest.ready_q$_SDFF_PP0_/D
       +162.8    -27.5    0.0     99.1  in_valid -> u_data_side.u_ingest.period_end_q$_SDFF_PP0_/D
       +168.1    -27.1    0.0     89.0  in_valid -> u_data_side.u_ingest.port_valid$_SDFF_PP0_/D
       +176.7    -26.7    0.0     80.7  in_sob -> u_data_side.u_ingest.port_sob$_DFF_P_/D
       +177.6     -1.3    0.0    121.2  u_data_side.u_ingest.ready_q$_SDFF_PP0_/QN -> in_ready
       +179.3    -40.0    0.0     62.5  in_data[89] -> u_data_side.u_ingest.port_data[89]$_DFF_P_/D
       +179.4    -40.5    0.0     61.2  in_data[86] -> u_data_side.u_ingest.port_data[86]$_DFF_P_/D
       +180.3    -40.1    0.0     62.0  in_data[91] -> u_data_side.u_ingest.port_data[91]$_DFF_P_/D
       +180.4    -40.0    0.0     64.1  in_data[0] -> u_data_side.u_ingest.port_data[0]$_DFF_P_/D
       +180.7    -39.5    0.0     62.0  in_data[33] -> u_data_side.u_ingest.port_data[33]$_DFF_P_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
        +14.0    +12.1   18.1     62.9  u_syndrome_memory.g_lane[3].u_lane.write_data[22]$_SDFF_PP0_/QN -> g_syndrome_bank[3].u_bank.u_macro/wdata_in[22]
        +15.4    +22.6    0.0     44.5  s_axi_araddr[8] -> u_registers.read_word[6]$_DFFE_PP_/D
        +15.6    +12.0   18.1     64.5  u_syndrome_memory.g_lane[3].u_lane.write_data[15]$_SDFF_PP0_/QN -> g_syndrome_bank[3].u_bank.u_macro/wdata_in[15]
        +15.7    +23.1    0.0     45.3  s_axi_araddr[11] -> u_registers.read_word[9]$_DFFE_PP_/D
        +15.8    +23.1    0.0     45.4  s_axi_araddr[9] -> u_registers.read_word[7]$_DFFE_PP_/D
        +15.9    +43.1   29.6     37.8  u_scheduler.sweep_address[49]$_DFF_P_/QN -> u_data_side.u_bank_arbiter.flip_pending[5]$_SDFF_PP0_/SI
        +16.2    +14.7    0.0     39.1  in_data[88] -> u_data_side.u_ingest.port_data[88]$_DFF_P_/D
        +16.5    +28.5   21.0     36.6  g_decoder[2].u_decoder.syndrome[3][18]$_DFF_P_/QN -> u_scheduler.fifo[4][24]$_DFFE_PP_/SI
        +16.5    +12.6   18.1     65.9  u_syndrome_memory.g_lane[3].u_lane.write_data[11]$_SDFF_PP0_/QN -> g_syndrome_bank[3].u_bank.u_macro/wdata_in[11]
        +16.5    +27.8   21.4     35.7  u_data_side.u_ingest.held_half[24]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.ingest_bus[189]$_DFFE_PP_/SI

Worst paths of route-12 in shift at SS
--------------------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
      +4515.4    -33.3    0.0    383.1  out_ready -> u_data_side.u_release.credits[3]$_SDFF_PP1_/D
      +4525.6    -41.3    0.0    365.9  s_axi_awvalid -> u_registers.mode_register[0]$_DFFE_PP_/D
      +4525.6    -33.2    0.0    371.5  out_ready -> u_data_side.u_release.credits[2]$_SDFF_PP0_/D
      +4525.8    -41.3    0.0    365.6  s_axi_awvalid -> u_registers.mode_register[1]$_DFFE_PP_/D
      +4525.9    -52.5    0.0    356.9  out_ready -> u_data_side.u_release.credits[1]$_SDFF_PP0_/D
      +4543.3    -46.7    0.0    358.1  rst_n -> u_data_side.u_ingest.position_row[6]$_SDFFE_PP0P_/D
      +4543.4    -47.1    0.0    357.7  rst_n -> u_data_side.u_ingest.position_row[4]$_SDFFE_PP0P_/D
      +4548.5    -46.6    0.0    339.5  rst_n -> u_data_side.u_ingest.position_row[5]$_SDFFE_PP0P_/D
      +4549.0    -48.8    0.0    342.0  rst_n -> u_data_side.u_release.partial[60]$_SDFFE_PP0P_/D
      +4550.0    -48.7    0.0    341.0  rst_n -> u_data_side.u_release.partial[20]$_SDFFE_PP0P_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
        +36.0    +34.4    0.0     81.1  in_data[88] -> u_data_side.u_ingest.port_data[88]$_DFF_P_/D
        +37.0    +36.7    0.0     84.0  in_data[125] -> u_data_side.u_ingest.port_data[125]$_DFF_P_/D
        +37.4    +33.8    0.0     82.0  in_data[94] -> u_data_side.u_ingest.port_data[94]$_DFF_P_/D
        +37.9    +34.3    0.0     82.8  in_data[93] -> u_data_side.u_ingest.port_data[93]$_DFF_P_/D
        +38.7    +35.9    0.0     85.1  in_data[1] -> u_data_side.u_ingest.port_data[1]$_DFF_P_/D
        +39.0    +30.7    0.0     77.9  in_data[96] -> u_data_side.u_ingest.port_data[96]$_DFF_P_/D
        +39.5    +30.5    0.0     78.1  in_data[117] -> u_data_side.u_ingest.port_data[117]$_DFF_P_/D
        +40.0    +35.3    0.0     84.7  in_data[116] -> u_data_side.u_ingest.port_data[116]$_DFF_P_/D
        +40.2    +33.8    0.0     84.5  in_data[16] -> u_data_side.u_ingest.port_data[16]$_DFF_P_/D
        +40.5    +33.8    0.0     84.9  in_data[90] -> u_data_side.u_ingest.port_data[90]$_DFF_P_/D

Worst paths of route-12 in shift at FF
--------------------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
      +4725.7    -28.4    0.0    205.6  rst_n -> u_data_side.u_ingest.position_row[4]$_SDFFE_PP0P_/D
      +4726.0    -27.9    0.0    205.8  rst_n -> u_data_side.u_ingest.position_row[6]$_SDFFE_PP0P_/D
      +4728.0    -16.2    0.0    206.8  out_ready -> u_data_side.u_release.credits[3]$_SDFF_PP1_/D
      +4728.4    -27.9    0.0    196.5  rst_n -> u_data_side.u_ingest.position_row[5]$_SDFFE_PP0P_/D
      +4729.9    -24.1    0.0    206.8  rst_n -> u_data_side.u_release.partial[60]$_SDFFE_PP0P_/D
      +4730.2    -28.0    0.0    194.2  rst_n -> u_data_side.u_ingest.position_row[2]$_SDFFE_PP0P_/D
      +4730.7    -28.0    0.0    193.8  rst_n -> u_data_side.u_ingest.position_row[1]$_SDFFE_PP0P_/D
      +4730.8    -24.0    0.0    205.9  rst_n -> u_data_side.u_release.partial[20]$_SDFFE_PP0P_/D
      +4731.0    -28.2    0.0    200.4  rst_n -> u_data_side.u_ingest.position_row[3]$_SDFFE_PP0P_/D
      +4732.6    -24.4    0.0    203.6  rst_n -> u_data_side.u_release.partial[40]$_SDFFE_PP0P_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
        +14.0    +12.1   18.1     62.9  u_syndrome_memory.g_lane[3].u_lane.write_data[22]$_SDFF_PP0_/QN -> g_syndrome_bank[3].u_bank.u_macro/wdata_in[22]
        +15.4    +22.6    0.0     44.5  s_axi_araddr[8] -> u_registers.read_word[6]$_DFFE_PP_/D
        +15.6    +12.0   18.1     64.5  u_syndrome_memory.g_lane[3].u_lane.write_data[15]$_SDFF_PP0_/QN -> g_syndrome_bank[3].u_bank.u_macro/wdata_in[15]
        +15.7    +23.1    0.0     45.3  s_axi_araddr[11] -> u_registers.read_word[9]$_DFFE_PP_/D
        +15.8    +23.1    0.0     45.4  s_axi_araddr[9] -> u_registers.read_word[7]$_DFFE_PP_/D
        +15.9    +43.1   29.6     37.8  u_scheduler.sweep_address[49]$_DFF_P_/QN -> u_data_side.u_bank_arbiter.flip_pending[5]$_SDFF_PP0_/SI
        +16.5    +28.5   21.0     36.6  g_decoder[2].u_decoder.syndrome[3][18]$_DFF_P_/QN -> u_scheduler.fifo[4][24]$_DFFE_PP_/SI
        +16.5    +12.6   18.1     65.9  u_syndrome_memory.g_lane[3].u_lane.write_data[11]$_SDFF_PP0_/QN -> g_syndrome_bank[3].u_bank.u_macro/wdata_in[11]
        +16.5    +27.8   21.4     35.7  u_data_side.u_ingest.held_half[24]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.ingest_bus[189]$_DFFE_PP_/SI
        +16.9    +28.4   20.8     36.9  u_correction.b_syndrome[21]$_DFFE_PP_/QN -> u_correction.b_syndrome[23]$_DFFE_PP_/SI

The full excerpt, with the worst path of each kind in full, is ``build/timing/a0/excerpt.txt`` after
``make timing-excerpt``. It is not committed.


Record of route-10
------------------

Until 46ff3d4 the A0 database was ``route-10``: the frozen RTL of f3d00f2 through the flow of c9e0164, whose
power grid feeds the macros from M9 straps over them and keeps M6 1 um off their pin edges. This record takes
its timing apart path by path and sets the clock tree's figures against the plan's targets (Mannheim-FEC
specification, Clocking). Every figure rests on the macros' typical-only views, which the constraints
derate by 10% on their own delays, so every figure below is an estimate.


Database and runs
~~~~~~~~~~~~~~~~~

A fresh clone of commit dae6716 rebuilt ``route-10`` with ``make signoff TOOL_THREADS=8``. Its flow reports
the figures of the ``route-10`` record (setup +0.24 ps, hold +13.66 ps, 7 tracks of overflow on 7 gcell
edges). The sign-off run of that clone was stopped before it had extracted the layout. A second clone of
dae6716 rebuilt the routed DEF and SPEF byte for byte, and its sign-off run extracted the layout at SS and
FF (two identical files, since ASAP7 has one set of RC rules). That sign-off run was then restarted and
stopped before its verdict. The whole run ``signoff-5``, in a fresh clone of 0ccb5a2, reports the same worst
slack in every mode at SS, TT and FF and ends in SIGNOFF PASS (signoff.rst).

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - parasitics
   * - ``timing-1``
     - ``make timing-excerpt`` (commit addb868) on the routed DEF of the first clone
     - the flow's own extraction (``routed.spef``)
   * - ``timing-2``
     - the same, on the same DEF
     - the sign-off run's extraction of the second clone, copied to a build folder
   * - ``clock-tree-10``
     - ``make check-clock-tree`` (commit 1850395) on the same DEF, as ``make signoff`` runs it
     - the flow's own extraction

The excerpt runs one timer session for each mode and corner, as sign-off does, reads the DEF, the SPEF and
the mode's constraints, and writes the ten worst setup and hold endpoints with the skew, the CRPR credit and
the data delay of each path. Skew is the capture clock latency less the launch latency, both as derated, so
a negative skew takes from setup. At a port the launch latency is that of the register from which the port
budget counts (the ``-reference_pin`` of the constraints), and the data delay starts once the input delay
is spent.


Slack by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``timing-2``
     - func
     - +9.8 ps
     - +27.4 ps
     - +144.9 ps
     - +9.1 ps
   * - ``timing-2``
     - shift
     - +4,516.5 ps
     - +29.3 ps
     - +4,721.9 ps
     - +10.1 ps
   * - ``timing-1``
     - func
     - +2.9 ps
     - +30.9 ps
     - +146.1 ps
     - +10.6 ps
   * - ``timing-1``
     - shift
     - +4,514.2 ps
     - +33.1 ps
     - +4,722.2 ps
     - +11.6 ps
   * - sign-off, second clone
     - func
     - +9.8 ps
     - +27.4 ps
     - +144.9 ps
     - +9.1 ps
   * - sign-off, second clone
     - shift
     - +4,516.5 ps
     - +27.4 ps
     - +4,723.2 ps
     - +9.1 ps
   * - ``signoff-4`` (``route-7``, sign-off itself)
     - func
     - +12.9 ps
     - +26.5 ps
     - +148.6 ps
     - +8.0 ps

Against sign-off's own reports of that run (``setup.rpt``, ``hold.rpt`` and ``max_slew.rpt`` of each mode at
SS and FF), ``timing-2`` finds the same worst paths. In func the worst setup and hold endpoints read the same
to the tenth of a picosecond at both corners (at SS the five worst setup endpoints from +9.8 ps on data bank
12's read path and +27.4 ps of hold on ``in_data[117]``, at FF +144.9 ps on ``in_valid`` and +9.1 ps of hold
on ``in_data[6]``). In shift the worst setup path at SS reads +4,516.5 ps in both (``s_axi_awvalid`` to the
mode register, an aclk path), and the worst slew is the same on the same pin in every session (148.2 ps at SS,
117.4 ps at FF). On the clk port paths of the shift mode, however, the excerpt reads setup 1.3 to 1.8 ps lower
and hold 1.0 to 1.9 ps higher than sign-off, as a clk reference register clocked 1 to 2 ps later would give,
so the clk port budgets of that mode seem to count from another register in the excerpt than in sign-off. This
was not traced further.

The sign-off run extracts with its own via resistances. On its extraction the decoder paths come out about
15 ps faster and the read path of data bank 12 about 4 ps slower than on the flow's, which moves the worst
setup path from the decoders (+2.9 ps in ``timing-1``) to that read path (+9.8 ps). Both excerpts meet every
setup and hold check in both modes. The flow's own last report (+0.24 ps) is lower again, since the flow
times both corners in one session.


Worst setup paths
~~~~~~~~~~~~~~~~~

At SS on the sign-off extraction the ten worst setup endpoints lie between +9.8 and +19.2 ps, and they fall
into four groups:

::

        slack     skew   crpr     data  startpoint -> endpoint
         +9.8     -1.5   27.2    897.5  g_data_bank[12].u_bank.u_macro/rd_out[1] -> u_data_side.u_release.row_bits[129]$_DFFE_PP_/D
        +14.1     -0.5   23.7    889.5  g_data_bank[1].u_bank.u_macro/rd_out[74] -> u_data_side.u_strip_reader.row_even[74]$_DFFE_PP_/D
        +14.9    -53.9   17.8    826.7  g_decoder[1].u_decoder.locator_7[1][1]$_DFF_P_/QN -> g_decoder[1].u_decoder.degree_8[1][6]$_DFF_P_/D
        +15.9    -96.8   17.8    768.1  u_syndrome_memory.clearing_all$_SDFFE_PP1P_/QN -> g_syndrome_bank[6].u_bank.u_macro/raddr_in[4]
        +16.4    -57.6   31.2    840.7  u_data_side.u_bank_arbiter.queue_bank[1]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_address[5]$_DFF_P_/D
        +19.0    -50.3    0.0    210.2  in_valid -> u_data_side.u_ingest.ready_q$_SDFF_PP0_/D

- Macro read paths. Data bank 12's read data reaches the release's row register after 239.8 ps of macro
  access (218 ps of the typical view and the 10% derate), five repeaters of 315 ps in all, then five gates
  and three more buffers. The macro's clock leads the capture register's by about 32 ps before derating,
  less than the 50 ps that the plan's read budget counts on, and the derate on both latencies turns that
  into -1.5 ps, of which CRPR returns 27.2 ps. The tree sets the lead against the registers that drive the
  macro, not against those that capture its data.
- Decoder arithmetic. The products and root inverses of the decoders (``product_2`` to ``inverse_root_3``,
  ``locator_7`` to ``degree_8``) take 830 to 860 ps with the launch register's clock to output. Their skew
  of about -50 ps is mostly derate, of which CRPR returns 18 to 36 ps.
- Paths into the syndrome macros. The clear of the syndrome memory reaches a macro's read address with
  -96.8 ps of skew, the macro branch's planned lead seen from the other side.
- Port paths. ``in_valid`` is the worst port path (+19.0 ps). Its port buffer takes 53.8 ps from the port
  pin, ahead of a NAND2, a buffer and three gates, and the deinterleaver leaves the block 35% of the
  period.

::

       613.000  986.273 ^ input external delay
        30.604 1016.877 ^ in_valid (in)
        53.767 1070.644 ^ input131/Y (BUFx4_ASAP7_75t_R)
         9.738 1080.383 v _125694_/Y (NAND2x1_ASAP7_75t_SL)

On the flow's extraction ``rst_n`` into the release is the worst port path instead (+16.8 ps, against
+20.2 ps for ``in_valid``). Every output port path has more than +43 ps. At FF the worst setup paths are the
deinterleaver's inputs (``in_valid`` +144.9 ps), because the macros and long logic gain more from the fast
corner than the fixed 65% input budget does.


Common-path pessimism
~~~~~~~~~~~~~~~~~~~~~

The 5% derates put the late and the early clock latency 10% of the insertion apart. Common-path pessimism
removal gives back the part of it that the launch and capture clocks share. On the sign-off extraction it
decides setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - ``timing-2``, func
     - with CRPR
     - without
   * - worst setup, SS
     - +9.8 ps
     - -31.0 ps
   * - worst hold, SS
     - +27.4 ps
     - -0.1 ps
   * - worst hold, FF
     - +9.1 ps
     - -10.0 ps

The credit of the nine register and macro paths among the ten worst at SS is 17.8 to 35.9 ps. The worst path shares the tree down to
``clkbuf_3_4_0_clk`` (five levels, 221 ps late against 194 ps early), which is its credit of 27.2 ps, and
its two branches below that point keep about 12 ps of derate.

Port paths get no credit. The timer grants none to a launch that counts from a reference register, so the
``in_valid`` path pays the derate on the whole of both latencies. Its reference register is clocked at
379.4 ps late and its capture register at 329.2 ps early, about 361 ps and 347 ps before derating. Of its
-50.3 ps of skew, 35.4 ps is derate, and 17.8 ps of that lies on the three levels that both clocks share.
The same holds for hold at the ports, where the ``in_data`` registers are the worst hold endpoints at every
corner (+9.1 ps at FF, skew +33 ps, no credit).


Clock tree against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``clock-tree-10`` passed. Its insertion figures are late arrivals at SS with the 5% derate, so the clk
mean of 373.4 ps is about 356 ps before derating. Before commit 1850395 the check counted the 24 macros' clock
pins among the clk registers, because it matched the database's escaped names against the timer's, and it
read 22,572 registers, a least arrival of 321.2 ps and a skew of 81.2 ps on the same database. The clk
figures of every earlier record (``route-6``'s 77.8 ps among them) include the macros in the same way.

.. list-table::
   :header-rows: 1

   * - target (Mannheim-FEC specification, Clocking)
     - ``route-10``
     - ``route-6``
   * - aclk balanced to clk (the check allows 30 ps)
     - aclk 388.5 ps over 48 registers, offset +15.1 ps
     - 351.5 ps, offset -1.7 ps (macros counted with clk)
   * - macros about 50 ps ahead of their drivers (the check allows 25 to 75 ps)
     - +35.8 to +53.8 ps; data banks +35.8 to +53.8, syndrome banks +42.5 to +52.5
     - +35.4 to +57.2 ps
   * - clk insertion and skew at the registers
     - mean 373.4 ps, least 356.0, greatest 402.4, skew 46.4 ps over 22,548 registers
     - mean 353.2 ps, skew 77.8 ps (macros counted)
   * - port registers within 30 ps of their clock's mean
     - not measured by the project's check
     - not measured

The excerpt counts the levels from each clock port (buffers, inverters and clock gates):

::

    clk    22548 registers at levels 8 (6228), 9 (16263), 10 (57)  34 macro clock pins at levels 6 (7), 7 (20), 8 (5), 9 (2)
    aclk   48 registers at levels 13 (48)

The walk finds the same 22,548 clk registers as the check. The macros' clock pins sit at levels 6 to 9,
mostly one to three levels above the registers, where the tree takes their branch off early to give them
their lead. The aclk tree is eleven delay buffers at the port, which balance it to clk, and two levels of
tree.

Cutting the tree's depth would buy little. A register or macro path keeps the derate only on the branches
below its common point, 10% of their delay, so a level less on both branches (about 35 ps each) returns
about 3.5 ps, and a level less above the common point returns nothing. Only the port paths, which get no
credit, pay the derate on the whole insertion: the 35 ps at stake there shrink by about 3.5 ps for every
level removed, and the aclk delay buffers would have to follow to keep the offset. The margin of +9.8 ps is
set by the macro read path and the decoder logic, which a shallower tree does not change.


Slew
~~~~

With the case analysis on ``scan_en`` lifted, as sign-off judges slew, no pin is over 150 ps in either mode
at either corner. The worst is 148.2 ps at SS (the scan enable pin of
``u_data_side.u_strip_reader.accumulator[3626]$_DFF_P_``), and 1,282 pins are over 100 ps, the B0 limit,
at SS against 31 at FF (``timing-2``). On the flow's extraction the worst is 149.9 ps with 1,853 pins over
100 ps.


From route-6 to route-7
~~~~~~~~~~~~~~~~~~~~~~~

``route-7`` differs from ``route-6`` only in the port buffers that repair may no longer remove (commit
90076e0), and sign-off's setup at SS fell from +31.6 ps (``signoff-3``) to +12.9 ps (``signoff-4``). The
flow put the worst path of ``route-7`` on ``in_valid`` through its buffer (+0.7 ps), where that of
``route-6`` lay elsewhere (+18.9 ps). On ``route-10`` the same path carries the same buffer (53.8 ps at SS)
and has +19.0 ps, 6 ps more than the sign-off WNS of ``route-7``. The paths show that the kept buffer puts
``in_valid`` among the worst paths, and the loss of 18.7 ps is less than the buffer's own delay, as it
should be, since in ``route-6`` the port met its logic directly and drove that load itself.

What cannot be told without the ``route-6`` and ``route-7`` databases, which are gone: which path set each
sign-off WNS (the records give the figures only), how much of the 18.7 ps the buffer cost and how much a
placement that moved with the netlist cost, and whether the macro read paths, now the worst at +9.8 ps, were
as close before the grid of ``route-10`` changed the M5 and M6 over the macros.


What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Run: the excerpt on both extractions (``timing-1`` and ``timing-2``), each as four sessions of one thread,
  and the clock-tree check on the flow's extraction before and after commit 1850395, all into a build
  folder of their own.
- Read: sign-off's slack and slew reports of both modes at SS and FF from the second clone's restarted run,
  which had given no verdict when this record was written. The typical corner's were not read.
- Not run: the typical corner in the excerpt, and a whole sign-off run of this database to its verdict.
- Not measured: the port registers' arrival against their clock's mean, which the plan limits to 30 ps.
- The clock-tree check reads the flow's extraction, as ``make signoff`` runs it, and not the sign-off run's.
- The excerpt's clk port paths in the shift mode differ from sign-off's by 1 to 2 ps (see Slack by mode and
  corner), and the cause was not found.
- Two clock buffers of the final tree (``clkbuf_7_56__f_clk`` and ``clkbuf_7_76__f_clk``) drive nothing.
  The extraction leaves their nets out, with 2,372 unused adder outputs (2,417 nets without loads in all on
  the sign-off extraction, unread input ports among them).
- The excerpt failed as it should on two bad inputs, which the record of the project's own checks on bad
  inputs lists.
