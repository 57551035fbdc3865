.. Written by scripts/eco_record.py from build/cabac_top/results/asap7/cabac_top/eco/6_final.odb (A) and build/cabac_top/results/asap7/cabac_top/b/6_final.odb (B); not edited by hand.

ECO record of the B-stepping
============================

The B database was compared with the A database that it was made from. A has 83,180 logic instances (standard cells and macros, without tap, fill and decap cells), and the shares below are of that count.

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
     - Share of A
   * - Added (buffers and delay cells)
     - 53
     - 0.06%
   * - Resized (drive changed, threshold voltage may change too)
     - 1
     - 0.00%
   * - Changed in threshold voltage only
     - 306
     - 0.37%
   * - Like pins swapped
     - 0
     - 0.00%
   * - Moved (resized ones included)
     - 0
     - 0.00%
   * - Removed
     - 0
     - 0.00%

The added cells take 5.5 um2. Standard-cell area (without tap, fill and decap cells) is 11,969.1 um2 in A and 11,974.6 um2 in B.

Hold buffers are those that repair names ``hold<n>``.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Count
     - Area (um2)
     - Share of cell area
   * - In A
     - 1,708
     - 124.6
     - 1.04%
   * - Added by the ECO
     - 14
     - 1.0
     - 0.01%
   * - In B
     - 1,722
     - 125.6
     - 1.05%

Timing
------

Figures are the sign-off command's, from build/signoff/cabac_top/report.json (A, verdict PASS) and build/signoff/cabac_top_b/report.json (B, verdict OPEN). Each stepping is timed with its own constraints, so A's hold slack counts 5 ps of uncertainty and B's 10 ps. Slack and slew are in ps, and the total is that of the failing endpoints.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack A / B
     - Setup total A / B
     - Hold slack A / B
     - Hold total A / B
     - Signal slew A / B (pins over)
   * - func SS
     - 14.5 / 21.2
     - 0.0 / 0.0
     - 16.0 / 3.3
     - 0.0 / 0.0
     - 154.6 (0) / 140.8 (269)
   * - func TT
     - 180.8 / 180.3
     - 0.0 / 0.0
     - 9.3 / 2.3
     - 0.0 / 0.0
     - 127.4 (0) / 112.4 (2)
   * - func FF
     - 267.6 / 267.3
     - 0.0 / 0.0
     - 0.5 / -0.5
     - 0.0 / -0.5
     - 121.6 (0) / 105.4 (0)
   * - shift SS
     - 5,006.2 / 5,005.8
     - 0.0 / 0.0
     - 16.0 / 3.3
     - 0.0 / 0.0
     - 154.6 (0) / 140.8 (269)
   * - shift TT
     - 5,308.8 / 5,309.3
     - 0.0 / 0.0
     - 9.3 / 2.3
     - 0.0 / 0.0
     - 127.4 (0) / 112.4 (2)
   * - shift FF
     - 5,475.9 / 5,476.1
     - 0.0 / 0.0
     - 0.5 / -0.5
     - 0.0 / -0.5
     - 121.6 (0) / 105.4 (0)

Clock slew is that of our own check (``check-clock-slew``), from build/checks/a/clock_slew.rpt and build/checks/b/clock_slew.rpt, at every pin of both trees.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - A, ps (pins over 80 ps)
     - B, ps (pins over 80 ps)
   * - func FF
     - 53.3 (0)
     - 53.4 (0)
   * - func SS
     - 67.3 (0)
     - 67.6 (0)
   * - shift FF
     - 53.3 (0)
     - 53.4 (0)
   * - shift SS
     - 67.3 (0)
     - 67.6 (0)

Audit
-----

The audit failed with 508 faults, of which the first 20 are listed:

* flop: sequential cell u_ctrl_reset.stage\[3\]$_DFF_P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_ctx_init.init_states\[10\]$_SDFF_PN0_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_ctx_init.init_states\[26\]$_SDFF_PN0_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_ctx_init.init_states\[48\]$_SDFF_PN0_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_ctx_init.init_states\[54\]$_SDFF_PN0_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_bac.outstanding\[4\]$_SDFFE_PP0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_bac.put_run\[0\]$_SDFFE_PN0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_bac.range\[0\]$_SDFFE_PN0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.data_target\[0\]$_SDFF_PP0_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.data_target\[2\]$_SDFF_PP0_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.first_qp\[2\]$_SDFFE_PN0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.header\[54\]$_SDFFE_PN0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.header\[59\]$_SDFFE_PN0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.read_partitions\[2\]$_SDFFE_PN0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.u_mv_predictor.issue_partition\[0\]$_SDFFE_PP0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.u_mv_predictor.pick_partition\[0\]$_SDFFE_PN0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.u_mv_predictor.pick_valid$_SDFF_PN0_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.u_mv_predictor.predict_mv\[21\]$_SDFFE_PN0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.u_mv_predictor.predict_mvp\[1\]$_SDFFE_PN0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
* flop: sequential cell u_engine0.u_binarizer.u_mv_predictor.predict_mvp\[20\]$_SDFFE_PN0P_ changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
