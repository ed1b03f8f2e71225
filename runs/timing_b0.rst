Timing of the B0 database
=========================

The B0 database ``b0-1`` is the ECO of ``make b0`` (flow of d480109, constraints of 178612d) on the A0 database
``route-10``, both rebuilt in a fresh clone of 178612d by ``make signoff-b0``. This record gives the worst
paths of B0 under its own constraints (``constraints/b0``: 10 ps hold uncertainty, 100 ps data transitions).
Every figure rests on the macros' typical-only views, which the constraints derate by 10% on their own
delays, so every figure below is an estimate.

Run ``timing-b0-1`` is ``make timing-excerpt REVISION=b0`` (commit 7e7fb7e) on the routed DEF of ``b0-1`` and
the extraction of its whole sign-off run ``signoff-6`` at SS and FF. It runs one timer session for each mode
and corner, as sign-off does.

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - +8.2 ps
     - +28.8 ps
     - +144.5 ps
     - +8.8 ps
   * - shift
     - +4,516.6 ps
     - +28.8 ps
     - +4,722.1 ps
     - +8.8 ps

Against A0 (``timing-2`` in timing_a0.rst), setup at SS in func falls from +9.8 to +8.2 ps and moves from the
read path of data bank 12 to that of data bank 1, and hold at FF falls from +9.1 ps with 5 ps of uncertainty
to +8.8 ps with 10 ps. Common-path pessimism removal gives back 39.4 ps of setup at SS (the worst path
reads -31.2 ps without it) and 23.7 ps of hold at FF (-14.9 ps without it).

Slew
----

With ``scan_en`` free, as sign-off judges slew, no data pin of the 567,829 is over 100 ps at either corner.
The worst data pin is 95.4 ps at SS (``rebuffer37693/A``) and 84.4 ps at FF, and 45 pins lie between 90 and
100 ps at SS, above the ECO's aim of 90 ps. The clock network keeps A0's slews, frozen: its worst pin is the
clock pin of data bank 8, 119.3 ps at SS and 108.1 ps at FF, which sign-off's electrical check holds to the
data limit (signoff/pending).

Worst paths in func at SS
-------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
         +8.2    -14.6   17.8    888.1  g_data_bank[1].u_bank.u_macro/rd_out[11] -> u_data_side.u_release.row_bits[11]$_DFFE_PP_/D
        +14.6    -53.8   17.8    827.0  g_decoder[1].u_decoder.locator_7[1][1]$_DFF_P_/QN -> g_decoder[1].u_decoder.degree_8[1][6]$_DFF_P_/D
        +15.8    -97.0   17.8    768.0  u_syndrome_memory.clearing_all$_SDFFE_PP1P_/QN -> g_syndrome_bank[6].u_bank.u_macro/raddr_in[4]
        +16.2    -57.9   31.2    840.7  u_data_side.u_bank_arbiter.queue_bank[1]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_address[5]$_DFF_P_/D
        +16.9    -50.6   35.9    862.2  g_decoder[2].u_decoder.product_2[5]$_DFF_P_/QN -> g_decoder[2].u_decoder.inverse_root_3[2]$_DFF_P_/D
        +18.3    -50.5   35.9    862.5  g_decoder[2].u_decoder.product_2[5]$_DFF_P_/QN -> g_decoder[2].u_decoder.inverse_root_3[4]$_DFF_P_/D
        +18.6    -49.9    0.0    211.0  in_valid -> u_data_side.u_ingest.ready_q$_SDFF_PP0_/D
        +19.7    -63.1   17.8    814.9  u_data_side.u_bank_arbiter.queue_bank[1]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.bank_enable[12]$_SDFF_PP0_/D
        +19.8    -52.1    0.0    339.3  rst_n -> u_data_side.u_release.partial[20]$_SDFFE_PP0P_/D
        +19.9    -19.6   23.7    862.5  g_data_bank[0].u_bank.u_macro/rd_out[100] -> u_data_side.u_bank_arbiter.slot_data[356]$_DFFE_PP_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
        +28.8    +64.5   43.6     66.9  u_data_side.u_bank_arbiter.ingest_bus[44]$_DFFE_PP_/QN -> u_data_side.u_ingest.word_data[52]$_DFFE_PP_/SI
        +37.1    +53.9   38.2     69.5  u_syndrome_memory.g_lane[2].u_lane.write_data[59]$_SDFF_PP0_/QN -> u_syndrome_memory.g_lane[3].u_lane.modify_xor[39]$_SDFF_PP0_/SI
        +39.4    +43.6   37.7     64.7  u_data_side.u_bank_arbiter.correction_bus[18]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.correction_bus[36]$_DFFE_PP_/SI
        +40.7    +54.9   36.7     75.8  u_data_side.u_release.out_data[44]$_DFFE_PP_/QN -> u_data_side.u_release.out_data[31]$_DFFE_PP_/SI
        +41.4    +50.1   42.7     65.4  u_correction.engine_bit[16]$_DFFE_PP_/QN -> u_correction.engine_bit[17]$_DFFE_PP_/SI
        +41.5    +50.1   42.4     66.4  u_syndrome_memory.g_lane[9].u_lane.write_data[14]$_SDFF_PP0_/QN -> u_syndrome_memory.g_lane[6].u_lane.write_data[2]$_SDFF_PP0_/SI
        +41.7    +58.3   37.6     78.8  u_data_side.u_release.row_bits[78]$_DFFE_PP_/QN -> u_data_side.u_release.row_bits[206]$_DFFE_PP_/SI
        +41.8    +50.9   35.2     76.8  g_decoder[1].u_decoder.syndrome[4][11]$_DFF_P_/QN -> g_decoder[1].u_decoder.syndrome[0][17]$_DFF_P_/SI
        +43.0    +49.6   43.9     65.1  u_data_side.u_bank_arbiter.correction_bus[70]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.slot_data[247]$_DFFE_PP_/SI
        +43.2    +49.9   38.2     70.4  u_syndrome_memory.g_lane[8].u_lane.modify_xor[18]$_SDFF_PP0_/QN -> u_syndrome_memory.g_lane[6].u_lane.modify_xor[18]$_SDFF_PP0_/SI

Worst paths in func at FF
-------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
       +144.5    -32.9    0.0    112.2  in_valid -> u_data_side.u_ingest.ready_q$_SDFF_PP0_/D
       +159.9    -32.8    0.0     96.7  in_valid -> u_data_side.u_ingest.period_end_q$_SDFF_PP0_/D
       +166.4    -24.0    0.0     93.7  in_data[58] -> u_data_side.u_ingest.port_data[58]$_DFF_P_/D
       +166.6    -24.2    0.0     93.2  in_data[125] -> u_data_side.u_ingest.port_data[125]$_DFF_P_/D
       +167.1    -24.7    0.0     92.1  in_data[64] -> u_data_side.u_ingest.port_data[64]$_DFF_P_/D
       +167.2    -24.0    0.0     92.9  in_data[59] -> u_data_side.u_ingest.port_data[59]$_DFF_P_/D
       +167.3    -24.6    0.0     92.2  in_data[70] -> u_data_side.u_ingest.port_data[70]$_DFF_P_/D
       +167.4    -25.3    0.0     91.4  in_data[65] -> u_data_side.u_ingest.port_data[65]$_DFF_P_/D
       +167.4    -25.4    0.0     91.2  in_data[0] -> u_data_side.u_ingest.port_data[0]$_DFF_P_/D
       +167.8    -25.4    0.0     91.0  in_data[16] -> u_data_side.u_ingest.port_data[16]$_DFF_P_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
         +8.8    +25.0    0.0     50.5  scan_in[15] -> u_registers.s_axi_rdata[29]$_DFFE_PP_/SI
        +11.1    +30.7   22.3     37.2  u_data_side.u_release.coarse_bits[1]$_DFFE_PP_/QN -> u_data_side.u_release.coarse_bits[70]$_DFFE_PP_/SI
        +11.5    +28.6   21.0     36.6  g_decoder[2].u_decoder.syndrome[3][18]$_DFF_P_/QN -> u_scheduler.fifo[4][24]$_DFFE_PP_/SI
        +11.5    +31.9   24.0     36.7  g_decoder[1].u_decoder.epsilon_2[7]$_DFF_P_/QN -> g_decoder[1].u_decoder.cubic_root_6[1][1]$_DFF_P_/SI
        +11.5    +32.3   24.0     36.9  g_decoder[1].u_decoder.epsilon_2[9]$_DFF_P_/QN -> g_decoder[1].u_decoder.epsilon_3[1]$_DFF_P_/SI
        +11.5    +31.9   24.0     36.8  g_decoder[1].u_decoder.epsilon_2[4]$_DFF_P_/QN -> g_decoder[1].u_decoder.cubic_root_6[1][2]$_DFF_P_/SI
        +11.5    +31.9   24.0     36.6  g_decoder[0].u_decoder.syndrome[4][29]$_DFF_P_/QN -> g_decoder[0].u_decoder.syndrome[3][27]$_DFF_P_/SI
        +11.6    +31.9   24.0     36.8  g_decoder[1].u_decoder.epsilon_2[2]$_DFF_P_/QN -> g_decoder[1].u_decoder.cubic_root_6[1][9]$_DFF_P_/SI
        +11.6    +31.8   24.0     36.7  g_decoder[1].u_decoder.epsilon_3[7]$_DFF_P_/QN -> g_decoder[1].u_decoder.cubic_root_6[1][4]$_DFF_P_/SI
        +11.7    +30.7   22.3     37.2  u_data_side.u_release.coarse_bits[135]$_DFFE_PP_/QN -> u_data_side.u_release.coarse_bits[80]$_DFFE_PP_/SI

Worst paths in shift at SS
--------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
      +4516.6    -43.9    0.0    371.9  s_axi_awvalid -> u_registers.mode_register[0]$_DFFE_PP_/D
      +4516.9    -44.0    0.0    371.5  s_axi_awvalid -> u_registers.mode_register[1]$_DFFE_PP_/D
      +4530.0    -57.7    0.0    347.6  out_ready -> u_data_side.u_release.credits[3]$_SDFF_PP1_/D
      +4532.5    -57.6    0.0    344.5  out_ready -> u_data_side.u_release.credits[2]$_SDFF_PP0_/D
      +4536.6    -58.2    0.0    357.9  out_ready -> u_data_side.u_release.queue_count[3]$_SDFF_PP0_/D
      +4541.9    -58.0    0.0    337.1  out_ready -> u_data_side.u_release.queue_count[2]$_SDFF_PP0_/D
      +4546.5    -54.4    0.0    339.3  rst_n -> u_data_side.u_release.partial[20]$_SDFFE_PP0P_/D
      +4547.2    -54.4    0.0    338.0  rst_n -> u_data_side.u_release.partial[10]$_SDFFE_PP0P_/D
      +4547.4    -54.4    0.0    337.9  rst_n -> u_data_side.u_release.partial[60]$_SDFFE_PP0P_/D
      +4548.4    -54.9    0.0    336.2  rst_n -> u_data_side.u_release.partial[40]$_SDFFE_PP0P_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
        +28.8    +64.5   43.6     66.9  u_data_side.u_bank_arbiter.ingest_bus[44]$_DFFE_PP_/QN -> u_data_side.u_ingest.word_data[52]$_DFFE_PP_/SI
        +37.1    +53.9   38.2     69.5  u_syndrome_memory.g_lane[2].u_lane.write_data[59]$_SDFF_PP0_/QN -> u_syndrome_memory.g_lane[3].u_lane.modify_xor[39]$_SDFF_PP0_/SI
        +39.4    +43.6   37.7     64.7  u_data_side.u_bank_arbiter.correction_bus[18]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.correction_bus[36]$_DFFE_PP_/SI
        +40.7    +54.9   36.7     75.8  u_data_side.u_release.out_data[44]$_DFFE_PP_/QN -> u_data_side.u_release.out_data[31]$_DFFE_PP_/SI
        +41.4    +50.1   42.7     65.4  u_correction.engine_bit[16]$_DFFE_PP_/QN -> u_correction.engine_bit[17]$_DFFE_PP_/SI
        +41.5    +50.1   42.4     66.4  u_syndrome_memory.g_lane[9].u_lane.write_data[14]$_SDFF_PP0_/QN -> u_syndrome_memory.g_lane[6].u_lane.write_data[2]$_SDFF_PP0_/SI
        +41.7    +58.3   37.6     78.8  u_data_side.u_release.row_bits[78]$_DFFE_PP_/QN -> u_data_side.u_release.row_bits[206]$_DFFE_PP_/SI
        +41.8    +50.9   35.2     76.8  g_decoder[1].u_decoder.syndrome[4][11]$_DFF_P_/QN -> g_decoder[1].u_decoder.syndrome[0][17]$_DFF_P_/SI
        +43.0    +49.6   43.9     65.1  u_data_side.u_bank_arbiter.correction_bus[70]$_DFFE_PP_/QN -> u_data_side.u_bank_arbiter.slot_data[247]$_DFFE_PP_/SI
        +43.2    +49.9   38.2     70.4  u_syndrome_memory.g_lane[8].u_lane.modify_xor[18]$_SDFF_PP0_/QN -> u_syndrome_memory.g_lane[6].u_lane.modify_xor[18]$_SDFF_PP0_/SI

Worst paths in shift at FF
--------------------------

::

    setup, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
      +4722.1    -33.2    0.0    198.6  rst_n -> u_registers.corrected_total[30]$_SDFF_PP0_/D
      +4722.2    -33.6    0.0    198.0  rst_n -> u_registers.failed_total[18]$_SDFF_PP0_/D
      +4722.4    -27.0    0.0    211.7  rst_n -> u_data_side.u_release.partial[20]$_SDFFE_PP0P_/D
      +4722.7    -33.5    0.0    203.4  rst_n -> u_data_side.u_ingest.position_row[4]$_SDFFE_PP0P_/D
      +4722.9    -35.7    0.0    194.5  rst_n -> u_registers.blocks_in_total[27]$_SDFF_PP0_/D
      +4723.0    -33.0    0.0    203.6  rst_n -> u_data_side.u_ingest.position_row[6]$_SDFFE_PP0P_/D
      +4723.2    -36.0    0.0    194.0  rst_n -> u_registers.decode_total[28]$_SDFF_PP0_/D
      +4723.2    -27.0    0.0    210.6  rst_n -> u_data_side.u_release.partial[60]$_SDFFE_PP0P_/D
      +4723.4    -36.0    0.0    193.9  rst_n -> u_registers.blocks_in_total[28]$_SDFF_PP0_/D
      +4723.5    -35.7    0.0    193.9  rst_n -> u_registers.blocks_out_total[25]$_SDFF_PP0_/D

    hold, 10 worst endpoints (ps; skew = capture less launch latency, crpr = its credit)
        slack     skew   crpr     data  startpoint -> endpoint
         +8.8    +25.0    0.0     50.5  scan_in[15] -> u_registers.s_axi_rdata[29]$_DFFE_PP_/SI
        +11.1    +30.7   22.3     37.2  u_data_side.u_release.coarse_bits[1]$_DFFE_PP_/QN -> u_data_side.u_release.coarse_bits[70]$_DFFE_PP_/SI
        +11.5    +28.6   21.0     36.6  g_decoder[2].u_decoder.syndrome[3][18]$_DFF_P_/QN -> u_scheduler.fifo[4][24]$_DFFE_PP_/SI
        +11.5    +31.9   24.0     36.7  g_decoder[1].u_decoder.epsilon_2[7]$_DFF_P_/QN -> g_decoder[1].u_decoder.cubic_root_6[1][1]$_DFF_P_/SI
        +11.5    +32.3   24.0     36.9  g_decoder[1].u_decoder.epsilon_2[9]$_DFF_P_/QN -> g_decoder[1].u_decoder.epsilon_3[1]$_DFF_P_/SI
        +11.5    +31.9   24.0     36.8  g_decoder[1].u_decoder.epsilon_2[4]$_DFF_P_/QN -> g_decoder[1].u_decoder.cubic_root_6[1][2]$_DFF_P_/SI
        +11.5    +31.9   24.0     36.6  g_decoder[0].u_decoder.syndrome[4][29]$_DFF_P_/QN -> g_decoder[0].u_decoder.syndrome[3][27]$_DFF_P_/SI
        +11.6    +31.9   24.0     36.8  g_decoder[1].u_decoder.epsilon_2[2]$_DFF_P_/QN -> g_decoder[1].u_decoder.cubic_root_6[1][9]$_DFF_P_/SI
        +11.6    +31.8   24.0     36.7  g_decoder[1].u_decoder.epsilon_3[7]$_DFF_P_/QN -> g_decoder[1].u_decoder.cubic_root_6[1][4]$_DFF_P_/SI
        +11.7    +30.7   22.3     37.2  u_data_side.u_release.coarse_bits[135]$_DFFE_PP_/QN -> u_data_side.u_release.coarse_bits[80]$_DFFE_PP_/SI

The full excerpt, with the worst path of each kind in full, is ``build/timing/b0/excerpt.txt`` after
``make timing-excerpt REVISION=b0``. It is not committed.
