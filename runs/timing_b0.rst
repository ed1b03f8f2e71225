Timing of the B0 database
=========================

The B0 database of the present RTL is ``b0-10``, the ECO of 770d8c4 on ``route-19``. Run ``timing-b0-3`` is
``make timing-excerpt REVISION=b0`` (commit 9afd2db) on the routed DEF of ``b0-10`` and the extraction of its
whole sign-off run ``signoff-13`` at SS and FF, one timer session for each mode and corner, under the B0
constraints (10 ps hold uncertainty, 100 ps transitions). Every figure rests on the macros' typical-only
views, so every figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - +5.8 ps
     - +35.3 ps
     - +175.9 ps
     - +5.9 ps

Sign-off's slack check in ``signoff-13`` reads the same worst slacks in func. Without common-path pessimism
removal setup at SS reads -1.5 ps and hold at FF -16.3 ps. With ``scan_en`` free no data pin of the 602,068
is over 100 ps at either corner: the worst is 93.7 ps at SS (``hold45478/A``), 31 pins are over 90 ps, and at
FF the worst is 77.0 ps. The clock network reads at most 83.9 ps at SS, as on A0, since the ECO leaves it as it
is.

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
         +5.8    -51.1    0.0    350.5  rst_n -> u_data_side.u_bank_arbiter.slot_data[206]$_DFFE_PP_/D
         +6.9    -48.3    0.0    351.6  rst_n -> u_data_side.u_bank_arbiter.slot_data[132]$_DFFE_PP_/D
         +7.2    -45.1    0.0    369.0  rst_n -> u_data_side.u_ingest.position_row[1]$_SDFFE_PP0P_/D
         +7.2    -47.0    0.0    355.4  rst_n -> u_data_side.u_bank_arbiter.slot_mask[278]$_DFFE_PP_/D
         +7.5    -51.7    0.0    347.2  rst_n -> u_data_side.u_bank_arbiter.slot_data[313]$_DFFE_PP_/D
         +7.8    -46.8    0.0    355.6  rst_n -> u_data_side.u_bank_arbiter.slot_mask[267]$_DFFE_PP_/D
         +7.9    -43.5    0.0    355.9  rst_n -> u_data_side.u_bank_arbiter.strip_read_flips[21]$_SDFF_PP0_/D
         +8.0    -46.1    0.0    352.3  rst_n -> u_data_side.u_bank_arbiter.slot_data[140]$_DFFE_PP_/D
         +8.1    -46.0    0.0    353.9  rst_n -> u_data_side.u_bank_arbiter.strip_read_flips[65]$_SDFF_PP0_/D
         +8.2    -46.8    0.0    351.6  rst_n -> u_data_side.u_bank_arbiter.slot_data[148]$_DFFE_PP_/D


Release 1.0: b0-2
-----------------

The B0 database ``b0-2`` is the ECO of ``make b0`` (script of d480109, unchanged) on the A0 database
``route-12``, whose flow (46ff3d4) builds the clock network under 85 ps. This record gives the worst paths of
B0 under its own constraints (``constraints/b0``: 10 ps hold uncertainty, 100 ps data transitions). Every
figure rests on the macros' typical-only views, which the constraints derate by 10% on their own delays, so
every figure below is an estimate.

Run ``timing-b0-2`` is ``make timing-excerpt REVISION=b0`` (commit 22acb60) on the routed DEF of ``b0-2`` and
the extraction of the sign-off run ``b0-pre2`` (``--only electrical,slack,frozen,clocks,goals``) at SS and FF.
It runs one timer session for each mode and corner, as sign-off does. The whole run ``signoff-8`` on the same
database reads the same worst slacks (signoff.rst).

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - +8.6 ps
     - +31.2 ps
     - +146.7 ps
     - +10.3 ps
   * - shift
     - +4,516.6 ps
     - +31.8 ps
     - +4,725.7 ps
     - +10.3 ps

Sign-off's slack check in ``b0-pre2`` reads the same worst slacks in func, and +4,517.6 ps of setup and
+31.2 ps of hold at SS in shift. Against the B0 of route-10 (``timing-b0-1``: setup +8.2 ps at SS, hold
+8.8 ps at FF), setup at SS in func moves from the read path of data bank 1 to a decoder's failure flag into
the correction's pending bits, and hold at FF rises to +10.3 ps with 10 ps of uncertainty. Common-path
pessimism removal gives back 31.5 ps of setup at SS (the worst path reads -22.9 ps without it) and 29.0 ps
of hold at FF (-18.7 ps without it).

Slew
----

With ``scan_en`` free, as sign-off judges slew, no data pin of the 567,169 is over 100 ps at either corner.
The worst data pin is 95.4 ps at SS (``hold42194/Y``) and 82.5 ps at FF, and 38 pins lie between 90 and 100
ps at SS, above the ECO's aim of 90 ps. The clock network, frozen since A0, reads at most 73.5 ps at SS and
64.5 ps at FF (the clock pin of data bank 1) over its 25,404 pins, so sign-off's electrical check, which holds
clock pins to the data limit too, passes on B0 (``b0-pre2``).

Worst paths in func at SS
-------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
         +8.6    -64.3   28.2    838.5  g_decoder[1].u_decoder.out_fail$_DFF_P_/QN -> u_correction.pending[54]$_SDFF_PP0_/D
         +9.8    -64.3   28.2    849.7  g_decoder[1].u_decoder.out_fail$_DFF_P_/QN -> u_correction.pending[55]$_SDFF_PP0_/D
        +11.0    -65.3   17.8    821.7  u_data_side.u_strip_reader.yield$_SDFF_PP0_/QN -> u_data_side.u_bank_arbiter.bank_enable[13]$_SDFF_PP0_/D
        +13.2    -47.0   17.8    840.8  u_scheduler.dispatch_valid[0]$_SDFF_PP0_/QN -> u_correction.pending[7]$_SDFF_PP0_/D
        +13.4    -70.0   17.8    827.0  u_data_side.u_ingest.word_buffer[0]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_address[84]$_DFF_P_/D
        +14.6    -63.5   17.8    827.7  u_data_side.u_ingest.word_buffer[0]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_address[102]$_DFF_P_/D
        +15.5    -50.0   37.2    844.7  g_decoder[0].u_decoder.locator_7[1][6]$_DFF_P_/QN -> g_decoder[0].u_decoder.check_s5_8[3]$_DFF_P_/D
        +15.9    -59.0   31.6    828.8  u_data_side.u_ingest.word_buffer[0]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_address[15]$_DFF_P_/D
        +16.0    -45.0    0.0    358.1  rst_n -> u_data_side.u_ingest.position_row[6]$_SDFFE_PP0P_/D
        +16.0    -45.4    0.0    357.7  rst_n -> u_data_side.u_ingest.position_row[4]$_SDFFE_PP0P_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
        +31.2    +34.2    0.0     81.0  in_data[88] -> u_data_side.u_ingest.port_data[88]$_DFF_P_/D
        +32.2    +36.5    0.0     84.0  in_data[125] -> u_data_side.u_ingest.port_data[125]$_DFF_P_/D
        +32.5    +33.7    0.0     82.0  in_data[94] -> u_data_side.u_ingest.port_data[94]$_DFF_P_/D
        +33.1    +34.1    0.0     82.8  in_data[93] -> u_data_side.u_ingest.port_data[93]$_DFF_P_/D
        +33.9    +35.8    0.0     85.1  in_data[1] -> u_data_side.u_ingest.port_data[1]$_DFF_P_/D
        +34.1    +30.6    0.0     77.9  in_data[96] -> u_data_side.u_ingest.port_data[96]$_DFF_P_/D
        +34.4    +42.5   17.8     75.7  u_data_side.u_strip_reader.accumulator[1037]$_DFF_P_/QN -> u_data_side.u_strip_reader.row_even[34]$_DFFE_PP_/SI
        +34.6    +30.4    0.0     78.1  in_data[117] -> u_data_side.u_ingest.port_data[117]$_DFF_P_/D
        +35.1    +35.1    0.0     84.7  in_data[116] -> u_data_side.u_ingest.port_data[116]$_DFF_P_/D
        +35.4    +33.6    0.0     84.5  in_data[16] -> u_data_side.u_ingest.port_data[16]$_DFF_P_/D

Worst paths in func at FF
-------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
       +146.7    -27.3    0.0    115.5  in_valid -> u_data_side.u_ingest.ready_q$_SDFF_PP0_/D
       +161.7    -26.5    0.0     96.0  in_sob -> u_data_side.u_ingest.port_sob$_DFF_P_/D
       +163.1    -27.2    0.0     99.1  in_valid -> u_data_side.u_ingest.period_end_q$_SDFF_PP0_/D
       +168.3    -26.9    0.0     89.0  in_valid -> u_data_side.u_ingest.port_valid$_SDFF_PP0_/D
       +177.3     -1.5    0.0    121.2  u_data_side.u_ingest.ready_q$_SDFF_PP0_/QN -> in_ready
       +179.6    -39.7    0.0     62.5  in_data[89] -> u_data_side.u_ingest.port_data[89]$_DFF_P_/D
       +179.7    -40.2    0.0     61.2  in_data[86] -> u_data_side.u_ingest.port_data[86]$_DFF_P_/D
       +180.6    -39.8    0.0     62.0  in_data[91] -> u_data_side.u_ingest.port_data[91]$_DFF_P_/D
       +180.7    -39.7    0.0     64.1  in_data[0] -> u_data_side.u_ingest.port_data[0]$_DFF_P_/D
       +181.0    -39.2    0.0     62.0  in_data[33] -> u_data_side.u_ingest.port_data[33]$_DFF_P_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
        +10.3    +22.6    0.0     44.5  s_axi_araddr[8] -> u_registers.read_word[6]$_DFFE_PP_/D
        +10.8    +23.1    0.0     45.3  s_axi_araddr[11] -> u_registers.read_word[9]$_DFFE_PP_/D
        +10.8    +23.1    0.0     45.4  s_axi_araddr[9] -> u_registers.read_word[7]$_DFFE_PP_/D
        +10.9    +43.1   29.6     37.8  u_scheduler.sweep_address[49]$_DFF_P_/QN -> u_data_side.u_bank_arbiter.flip_pending[5]$_SDFF_PP0_/SI
        +11.5    +28.5   21.0     36.6  g_decoder[2].u_decoder.syndrome[3][18]$_DFF_P_/QN -> u_scheduler.fifo[4][24]$_DFFE_PP_/SI
        +11.5    +27.8   21.4     35.7  u_data_side.u_ingest.held_half[24]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.ingest_bus[189]$_DFFE_PP_/SI
        +11.5    +14.3    0.0     39.1  in_data[88] -> u_data_side.u_ingest.port_data[88]$_DFF_P_/D
        +11.9    +28.4   20.8     36.9  u_correction.b_syndrome[21]$_DFFE_PP_/QN -> u_correction.b_syndrome[23]$_DFFE_PP_/SI
        +11.9    +28.5   22.0     35.9  u_syndrome_memory.g_lane[4].u_lane.modify_xor[35]$_SDFF_PP0_/QN -> u_syndrome_memory.g_lane[4].u_lane.write_data[30]$_SDFF_PP0_/SI
        +12.0    +32.0   24.1     37.3  g_decoder[0].u_decoder.syndrome[2][15]$_DFF_P_/QN -> u_correction.g_queue[0].u_queue.entry[7][22]$_DFFE_PP_/SI

Worst paths in shift at SS
--------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
      +4516.6    -32.1    0.0    383.1  out_ready -> u_data_side.u_release.credits[3]$_SDFF_PP1_/D
      +4525.5    -41.4    0.0    366.0  s_axi_awvalid -> u_registers.mode_register[0]$_DFFE_PP_/D
      +4525.8    -41.4    0.0    365.6  s_axi_awvalid -> u_registers.mode_register[1]$_DFFE_PP_/D
      +4526.8    -32.0    0.0    371.5  out_ready -> u_data_side.u_release.credits[2]$_SDFF_PP0_/D
      +4527.1    -51.3    0.0    356.9  out_ready -> u_data_side.u_release.credits[1]$_SDFF_PP0_/D
      +4543.9    -46.1    0.0    358.1  rst_n -> u_data_side.u_ingest.position_row[6]$_SDFFE_PP0P_/D
      +4543.9    -46.5    0.0    357.7  rst_n -> u_data_side.u_ingest.position_row[4]$_SDFFE_PP0P_/D
      +4549.1    -46.1    0.0    339.5  rst_n -> u_data_side.u_ingest.position_row[5]$_SDFFE_PP0P_/D
      +4550.1    -47.6    0.0    342.1  rst_n -> u_data_side.u_release.partial[60]$_SDFFE_PP0P_/D
      +4550.8    -35.1    0.0    354.5  out_ready -> u_data_side.u_release.state[1]$_SDFFE_PP0P_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
        +31.8    +33.6    0.0     81.0  in_data[88] -> u_data_side.u_ingest.port_data[88]$_DFF_P_/D
        +32.8    +35.9    0.0     84.0  in_data[125] -> u_data_side.u_ingest.port_data[125]$_DFF_P_/D
        +33.1    +33.1    0.0     82.0  in_data[94] -> u_data_side.u_ingest.port_data[94]$_DFF_P_/D
        +33.7    +33.5    0.0     82.8  in_data[93] -> u_data_side.u_ingest.port_data[93]$_DFF_P_/D
        +34.5    +35.2    0.0     85.1  in_data[1] -> u_data_side.u_ingest.port_data[1]$_DFF_P_/D
        +34.7    +30.0    0.0     77.9  in_data[96] -> u_data_side.u_ingest.port_data[96]$_DFF_P_/D
        +35.2    +29.8    0.0     78.1  in_data[117] -> u_data_side.u_ingest.port_data[117]$_DFF_P_/D
        +35.7    +34.5    0.0     84.7  in_data[116] -> u_data_side.u_ingest.port_data[116]$_DFF_P_/D
        +35.9    +53.2   38.4     67.8  u_syndrome_memory.g_lane[2].u_lane.write_data[59]$_SDFF_PP0_/QN -> u_syndrome_memory.g_lane[3].u_lane.modify_xor[39]$_SDFF_PP0_/SI
        +36.0    +33.0    0.0     84.5  in_data[16] -> u_data_side.u_ingest.port_data[16]$_DFF_P_/D

Worst paths in shift at FF
--------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
      +4725.7    -28.3    0.0    205.6  rst_n -> u_data_side.u_ingest.position_row[4]$_SDFFE_PP0P_/D
      +4726.0    -27.9    0.0    205.8  rst_n -> u_data_side.u_ingest.position_row[6]$_SDFFE_PP0P_/D
      +4728.3    -15.9    0.0    206.8  out_ready -> u_data_side.u_release.credits[3]$_SDFF_PP1_/D
      +4728.4    -27.8    0.0    196.5  rst_n -> u_data_side.u_ingest.position_row[5]$_SDFFE_PP0P_/D
      +4730.1    -23.8    0.0    206.9  rst_n -> u_data_side.u_release.partial[60]$_SDFFE_PP0P_/D
      +4730.3    -28.0    0.0    194.2  rst_n -> u_data_side.u_ingest.position_row[2]$_SDFFE_PP0P_/D
      +4730.7    -27.9    0.0    193.8  rst_n -> u_data_side.u_ingest.position_row[1]$_SDFFE_PP0P_/D
      +4731.0    -23.7    0.0    206.0  rst_n -> u_data_side.u_release.partial[20]$_SDFFE_PP0P_/D
      +4731.0    -28.2    0.0    200.4  rst_n -> u_data_side.u_ingest.position_row[3]$_SDFFE_PP0P_/D
      +4732.8    -24.1    0.0    203.7  rst_n -> u_data_side.u_release.partial[40]$_SDFFE_PP0P_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
        +10.3    +22.6    0.0     44.5  s_axi_araddr[8] -> u_registers.read_word[6]$_DFFE_PP_/D
        +10.8    +23.1    0.0     45.3  s_axi_araddr[11] -> u_registers.read_word[9]$_DFFE_PP_/D
        +10.8    +23.1    0.0     45.4  s_axi_araddr[9] -> u_registers.read_word[7]$_DFFE_PP_/D
        +10.9    +43.1   29.6     37.8  u_scheduler.sweep_address[49]$_DFF_P_/QN -> u_data_side.u_bank_arbiter.flip_pending[5]$_SDFF_PP0_/SI
        +11.5    +28.5   21.0     36.6  g_decoder[2].u_decoder.syndrome[3][18]$_DFF_P_/QN -> u_scheduler.fifo[4][24]$_DFFE_PP_/SI
        +11.5    +27.8   21.4     35.7  u_data_side.u_ingest.held_half[24]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.ingest_bus[189]$_DFFE_PP_/SI
        +11.9    +28.4   20.8     36.9  u_correction.b_syndrome[21]$_DFFE_PP_/QN -> u_correction.b_syndrome[23]$_DFFE_PP_/SI
        +11.9    +28.5   22.0     35.9  u_syndrome_memory.g_lane[4].u_lane.modify_xor[35]$_SDFF_PP0_/QN -> u_syndrome_memory.g_lane[4].u_lane.write_data[30]$_SDFF_PP0_/SI
        +12.0    +32.0   24.1     37.3  g_decoder[0].u_decoder.syndrome[2][15]$_DFF_P_/QN -> u_correction.g_queue[0].u_queue.entry[7][22]$_DFFE_PP_/SI
        +12.0    +28.9   20.7     37.4  g_decoder[1].u_decoder.tag[3][16]$_DFF_P_/QN -> g_decoder[0].u_decoder.syndrome[0][22]$_DFF_P_/SI

The full excerpt, with the worst path of each kind in full, is ``build/timing/b0/excerpt.txt`` after
``make timing-excerpt REVISION=b0``. It is not committed. The record of the B0 of route-10 (``timing-b0-1``)
is in the history of this file.
