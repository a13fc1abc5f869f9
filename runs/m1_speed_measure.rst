Run M1: release 2.0's RTL placed at 7.5 ns
==========================================


Run M1 measures release 2.0's RTL at release 3.0's period before any change (the first step of release 3.0's
work). It is release 2.0's flow at commit be3c515 with two edits in a scratch clone: the functional SDC's period
set to 7.5 ns and synthesis's ABC period to 7,500 ps. It ran synthesis and placement (``make place``, 8 threads)
on 2026-12-26. Synthesis gave a netlist byte-identical to run 13's, so ABC's script does not read the period.
The placement stage's own repair ran as in 2.0 (repair_design, repair_timing at 0.05 ns margin); timing is the
flow's SDC (scan flops, clock gates, the 5% derates and 0.25 ns of setup uncertainty in) with ideal clocks, as
at every placement.

The tables below are written by ``scripts/unit_slack_record.py`` from the report of ``scripts/unit_slack.tcl``
(``CHECK_STAGE=7_detail_place``) on that database. The repair summary of the stage: 362 failing endpoints and
-0.808 ns before repair, 171 and -0.608 ns after it (412 buffers inserted, 169 cells resized).

Setup slack by unit (slow corner, func mode)
--------------------------------------------

::

  Setup slack by unit, func mode, slow corner, stage 7_detail_place, clk_core period 7.500000 ns
  unit         endpoints  failing    TNS (ns)  WNS (ns)  worst endpoint
  bank_port         2056       96      -26.48    -0.609  u_bank_0.b_rdata[14]$_DFFE_PN0P_/D
  broadcast         1152        0        0.00     1.828  gen_group[0].u_broadcast.tile_q[8]$_DFF_PN0_/RESET_B
  cancel            2492        0        0.00     0.066  u_cancel.wr_tile[46]$_DFF_PN0_/D
  clock_gates         26        0        0.00     2.055  u_clock_gate_cordic.u_cell/SCE
  control            424        0        0.00     1.604  u_control.reported_count[1]$_DFFE_PN0P_/RESET_B
  cordic             380       17       -5.36    -0.843  u_cordic.y[7]$_DFFE_PN0P_/D
  ingest            5604       48       -8.76    -0.222  u_ingest.queue_data0[24]$_DFF_PN0_/D
  lane              3960        0        0.00     0.088  gen_lane[4].u_lane.energy[1]$_DFFE_PN0P_/D
  macros             319        0        0.00     5.855  u_bank_0.u_sram.u_macro/B_MEN
  metric             366        0        0.00     0.094  u_metric.energy_sum[31]$_DFFE_PN0P_/D
  peak               558       10       -1.48    -0.306  u_peak.bar[0]$_DFFE_PN0P_/D
  ports               71        0        0.00     2.303  rpt_data[8]
  report            1016        0        0.00     0.066  u_report.rpt_data[28]$_DFF_PN0_/D
  reset_sync          12        0        0.00     3.237  u_reset_sync.hold_n$_DFF_P_/SCE
  slots              574        0        0.00     1.605  u_slots.close_slot[5]$_DFF_PN0_/RESET_B
  sweep             1928        0        0.00     1.169  u_sweep.hold[80]$_DFF_PN0_/D
  total            20938      171      -42.08

Endpoint slack histogram (ns, endpoints per bin)
------------------------------------------------

::

  <-2.0             0
  -2.0..-1.5        0
  -1.5..-1.0        0
  -1.0..-0.75       2
  -0.75..-0.5       6
  -0.5..-0.25      46
  -0.25..-0.1     108
  -0.1..0.0         9
  0.0..0.25       276
  0.25..0.5       195
  0.5..1.0        286
  1.0..2.0       2000
  2.0..4.0      11083
  >=4.0          6927

Worst path of each unit, by its stages
--------------------------------------

Stages are counted at cell outputs from the launching register on; delays in ns. Rebuffer cells are the
chains that setup repair strings on a side path.

.. list-table::
   :header-rows: 1

   * - Unit
     - Start point
     - End point
     - Launch
     - Logic
     - Buffers
     - Rebuffers
     - Setup
     - Slack
   * - bank_port
     - ``u_bank_0.u_sram.u_macro``
     - ``u_bank_0.b_rdata[14]$_DFFE_PN0P_``
     - 6.914
     - 2 / 0.243
     - 2 / 0.317
     - 0 / 0.000
     - 0.385
     - -0.609
   * - broadcast
     - ``test_mode``
     - ``gen_group[0].u_broadcast.tile_q[8]$_DFF_PN0_``
     - 0.185
     - 1 / 0.444
     - 6 / 2.529
     - 0 / 0.000
     - n/a
     - +1.828
   * - cancel
     - ``u_cancel.tone_chips[1]$_DFFE_PN0P_``
     - ``u_cancel.wr_tile[46]$_DFF_PN0_``
     - 0.596
     - 22 / 4.739
     - 3 / 1.261
     - 0 / 0.000
     - 0.520
     - +0.066
   * - clock_gates
     - ``scan_en``
     - ``u_clock_gate_cordic.u_cell``
     - 0.181
     - 0 / 0.000
     - 7 / 2.824
     - 0 / 0.000
     - 0.271
     - +2.055
   * - control
     - ``test_mode``
     - ``u_control.reported_count[1]$_DFFE_PN0P_``
     - 0.185
     - 1 / 0.444
     - 8 / 2.781
     - 0 / 0.000
     - n/a
     - +1.604
   * - cordic
     - ``u_cordic.shift[0]$_DFFE_PN0P_``
     - ``u_cordic.y[7]$_DFFE_PN0P_``
     - 0.337
     - 16 / 2.813
     - 4 / 0.578
     - 35 / 3.982
     - 0.379
     - -0.843
   * - ingest
     - ``u_ingest.high_qs[21]$_DFF_PN0_``
     - ``u_ingest.queue_data0[24]$_DFF_PN0_``
     - 0.375
     - 39 / 5.934
     - 3 / 0.550
     - 1 / 0.196
     - 0.414
     - -0.222
   * - lane
     - ``gen_lane[4].u_lane.square[0]$_DFF_PN0_``
     - ``gen_lane[4].u_lane.energy[1]$_DFFE_PN0P_``
     - 0.463
     - 41 / 5.929
     - 1 / 0.176
     - 1 / 0.230
     - 0.365
     - +0.088
   * - macros
     - ``u_bank_0.port_b_read$_DFF_PN0_``
     - ``u_bank_0.u_sram.u_macro``
     - 0.440
     - 1 / 0.333
     - 0 / 0.000
     - 0 / 0.000
     - 0.619
     - +5.855
   * - metric
     - ``u_sweep.drain_energy[1]$_DFF_PN0_``
     - ``u_metric.energy_sum[31]$_DFFE_PN0P_``
     - 0.542
     - 36 / 6.233
     - 0 / 0.000
     - 0 / 0.000
     - 0.379
     - +0.094
   * - peak
     - ``u_slots.detect_slot[1]$_DFFE_PN0P_``
     - ``u_peak.bar[0]$_DFFE_PN0P_``
     - 0.391
     - 21 / 3.500
     - 6 / 0.949
     - 21 / 2.321
     - 0.396
     - -0.306
   * - ports
     - ``u_report.rpt_data[8]$_DFF_PN0_``
     - ``rpt_data[8]``
     - 0.462
     - 0 / 0.000
     - 1 / 0.284
     - 0 / 0.000
     - n/a
     - +2.303
   * - report
     - ``rpt_ready``
     - ``u_report.rpt_data[28]$_DFF_PN0_``
     - 0.332
     - 4 / 0.737
     - 5 / 1.420
     - 0 / 0.000
     - 0.419
     - +0.066
   * - reset_sync
     - ``scan_en``
     - ``u_reset_sync.hold_n$_DFF_P_``
     - 0.181
     - 0 / 0.000
     - 4 / 1.536
     - 0 / 0.000
     - 0.377
     - +3.237
   * - slots
     - ``test_mode``
     - ``u_slots.close_slot[5]$_DFF_PN0_``
     - 0.185
     - 1 / 0.444
     - 8 / 2.781
     - 0 / 0.000
     - n/a
     - +1.605
   * - sweep
     - ``u_sweep.cycle[6]$_DFFE_PN0N_``
     - ``u_sweep.hold[80]$_DFF_PN0_``
     - 0.451
     - 7 / 2.225
     - 9 / 2.992
     - 0 / 0.000
     - 0.410
     - +1.169

Logic, Buffers, Rebuffers: stages / delay sum. Launch: the start point's clock-to-output delay.

Paths into and out of the five macros
-------------------------------------

Worst setup and hold slack through each pin group, over both corners (placement, ideal clocks: the hold
figures come before any hold repair and any clock lead).

::

  macro                        pins          setup       hold
  u_bank_0.u_sram.u_macro      ADDR          6.973     -0.405
  u_bank_0.u_sram.u_macro      DIN            7.06     -0.567
  u_bank_0.u_sram.u_macro      BM          untimed    untimed
  u_bank_0.u_sram.u_macro      WEN           6.154      0.037
  u_bank_0.u_sram.u_macro      REN           6.461      0.046
  u_bank_0.u_sram.u_macro      MEN           5.855      0.035
  u_bank_0.u_sram.u_macro      DOUT         -0.609      2.385
  u_bank_1.u_sram.u_macro      ADDR          7.143     -0.415
  u_bank_1.u_sram.u_macro      DIN           7.053     -0.641
  u_bank_1.u_sram.u_macro      BM          untimed    untimed
  u_bank_1.u_sram.u_macro      WEN           6.171      0.012
  u_bank_1.u_sram.u_macro      REN           6.537      0.015
  u_bank_1.u_sram.u_macro      MEN            6.02      0.042
  u_bank_1.u_sram.u_macro      DOUT         -0.183      2.355
  u_bank_2.u_sram.u_macro      ADDR          7.071     -0.364
  u_bank_2.u_sram.u_macro      DIN           7.044      -0.62
  u_bank_2.u_sram.u_macro      BM          untimed    untimed
  u_bank_2.u_sram.u_macro      WEN           6.191     -0.008
  u_bank_2.u_sram.u_macro      REN           6.567       -0.0
  u_bank_2.u_sram.u_macro      MEN           6.046      0.032
  u_bank_2.u_sram.u_macro      DOUT         -0.308      2.355
  u_bank_3.u_sram.u_macro      ADDR          7.104     -0.406
  u_bank_3.u_sram.u_macro      DIN           7.099     -0.582
  u_bank_3.u_sram.u_macro      BM          untimed    untimed
  u_bank_3.u_sram.u_macro      WEN           6.223     -0.017
  u_bank_3.u_sram.u_macro      REN           6.368      0.081
  u_bank_3.u_sram.u_macro      MEN            5.92      0.021
  u_bank_3.u_sram.u_macro      DOUT         -0.382      2.368
  u_metric.u_sram.u_macro      ADDR          7.013     -0.113
  u_metric.u_sram.u_macro      DIN           7.028     -0.307
  u_metric.u_sram.u_macro      BM          untimed    untimed
  u_metric.u_sram.u_macro      WEN           5.904      0.129
  u_metric.u_sram.u_macro      REN           5.921       0.16
  u_metric.u_sram.u_macro      MEN           6.012      0.104
  u_metric.u_sram.u_macro      DOUT           0.99      1.875


Macro timing from the kit's Liberty
-----------------------------------

Written by ``scripts/macro_timing.py`` (the 5% derate on the access only; a one-cycle read without a clock
lead, with a sampling register's 0.40 ns of setup and 0.25 ns of uncertainty).

::

  Macro timing from the kit's Liberty (ns); value at 0.107 ns slews (access: and 5 fF), [table range]
  
  tone bank (2P 512x32), RM_IHPSG13_2P_512x32_c2_bm_bist, slow corner
    access         6.606  [6.446 .. 6.864]  derated x1.05: 6.937
    one-cycle read at 7.5 ns, no clock lead: -0.087 ns left for the wire (period - 0.25 uncertainty - derated access - 0.4 register setup)
    ADDR  setup   -0.597  [-1.268 .. -0.073]
    ADDR  hold     0.849  [0.173 .. 1.380]
    DIN   setup   -0.801  [-1.084 .. -0.340]
    DIN   hold     0.976  [0.445 .. 1.201]
    BM    setup   -0.801  [-1.084 .. -0.340]
    BM    hold     0.976  [0.445 .. 1.201]
    WEN   setup    0.439  [-0.222 .. 0.970]
    WEN   hold     0.376  [-0.167 .. 0.911]
    REN   setup    0.122  [-0.612 .. 0.646]
    REN   hold     0.407  [-0.124 .. 0.939]
    MEN   setup    0.447  [-0.210 .. 0.974]
    MEN   hold     0.376  [-0.163 .. 0.907]
  
  tone bank (2P 512x32), RM_IHPSG13_2P_512x32_c2_bm_bist, fast corner
    access         2.418  [2.353 .. 2.513]  derated x0.95: 2.297
    ADDR  setup   -0.182  [-0.538 .. 0.115]
    ADDR  hold     0.337  [-0.011 .. 0.642]
    DIN   setup   -0.201  [-0.358 .. 0.024]
    DIN   hold     0.330  [0.077 .. 0.464]
    BM    setup   -0.201  [-0.358 .. 0.024]
    BM    hold     0.330  [0.077 .. 0.464]
    WEN   setup    0.204  [-0.167 .. 0.501]
    WEN   hold     0.173  [-0.136 .. 0.482]
    REN   setup    0.083  [-0.303 .. 0.380]
    REN   hold     0.185  [-0.124 .. 0.493]
    MEN   setup    0.204  [-0.167 .. 0.505]
    MEN   hold     0.173  [-0.136 .. 0.482]
  
  metric store (1P 256x32), RM_IHPSG13_1P_256x32_c2_bm_bist, slow corner
    access         5.178  [5.016 .. 5.435]  derated x1.05: 5.437
    one-cycle read at 7.5 ns, no clock lead: +1.413 ns left for the wire (period - 0.25 uncertainty - derated access - 0.4 register setup)
    ADDR  setup   -0.597  [-1.268 .. -0.073]
    ADDR  hold     0.849  [0.173 .. 1.380]
    DIN   setup   -0.685  [-0.959 .. -0.222]
    DIN   hold     0.850  [0.326 .. 1.076]
    BM    setup   -0.685  [-0.959 .. -0.222]
    BM    hold     0.850  [0.326 .. 1.076]
    WEN   setup    0.439  [-0.222 .. 0.970]
    WEN   hold     0.376  [-0.167 .. 0.911]
    REN   setup    0.122  [-0.612 .. 0.646]
    REN   hold     0.407  [-0.124 .. 0.939]
    MEN   setup    0.447  [-0.210 .. 0.974]
    MEN   hold     0.376  [-0.163 .. 0.907]
  
  metric store (1P 256x32), RM_IHPSG13_1P_256x32_c2_bm_bist, fast corner
    access         1.906  [1.841 .. 2.002]  derated x0.95: 1.811
    ADDR  setup   -0.182  [-0.538 .. 0.115]
    ADDR  hold     0.337  [-0.011 .. 0.642]
    DIN   setup   -0.164  [-0.321 .. 0.061]
    DIN   hold     0.289  [0.041 .. 0.427]
    BM    setup   -0.164  [-0.321 .. 0.061]
    BM    hold     0.289  [0.041 .. 0.427]
    WEN   setup    0.204  [-0.167 .. 0.501]
    WEN   hold     0.173  [-0.136 .. 0.482]
    REN   setup    0.083  [-0.303 .. 0.380]
    REN   hold     0.185  [-0.124 .. 0.493]
    MEN   setup    0.204  [-0.167 .. 0.505]
    MEN   hold     0.173  [-0.136 .. 0.482]
