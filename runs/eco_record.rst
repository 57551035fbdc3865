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
     - 2,550
     - 3.07%
   * - Resized (drive changed, threshold voltage may change too)
     - 93
     - 0.11%
   * - Changed in threshold voltage only
     - 315
     - 0.38%
   * - Like pins swapped
     - 0
     - 0.00%
   * - Moved (resized ones included)
     - 45
     - 0.05%
   * - Removed
     - 0
     - 0.00%

The added cells take 263.2 um2. Standard-cell area (without tap, fill and decap cells) is 11,969.1 um2 in A and 12,235.8 um2 in B.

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
     - 102
     - 7.4
     - 0.06%
   * - In B
     - 1,810
     - 132.0
     - 1.08%

Timing
------

Figures are the sign-off command's, from build/signoff/release/cabac_top/report.json (A, verdict PASS) and build/signoff/release/cabac_top_b/report.json (B, verdict FAIL). Each stepping is timed with its own constraints, so A's hold slack counts 5 ps of uncertainty and B's 10 ps. Slack and slew are in ps, and the total is that of the failing endpoints.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack A / B
     - Setup total A / B
     - Hold slack A / B
     - Hold total A / B
     - Signal slew A / B (pins over)
   * - func SS
     - 14.5 / 10.9
     - 0.0 / 0.0
     - 16.0 / 23.5
     - 0.0 / 0.0
     - 154.6 (0) / 118.1 (13)
   * - func TT
     - 180.8 / 178.9
     - 0.0 / 0.0
     - 9.3 / 10.9
     - 0.0 / 0.0
     - 127.4 (0) / 102.7 (0)
   * - func FF
     - 267.6 / 265.8
     - 0.0 / 0.0
     - 0.5 / 1.9
     - 0.0 / 0.0
     - 121.6 (0) / 101.5 (0)
   * - shift SS
     - 5,006.2 / 5,040.5
     - 0.0 / 0.0
     - 16.0 / 23.5
     - 0.0 / 0.0
     - 154.6 (0) / 118.1 (13)
   * - shift TT
     - 5,308.8 / 5,335.1
     - 0.0 / 0.0
     - 9.3 / 10.9
     - 0.0 / 0.0
     - 127.4 (0) / 102.7 (0)
   * - shift FF
     - 5,475.9 / 5,500.1
     - 0.0 / 0.0
     - 0.5 / 1.9
     - 0.0 / 0.0
     - 121.6 (0) / 101.5 (0)

Clock slew is that of our own check (``check-clock-slew``), from build/checks/a/clock_slew.rpt and build/checks/b/clock_slew.rpt, at every pin of both trees.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - A, ps (pins over 80 ps)
     - B, ps (pins over 80 ps)
   * - func FF
     - 53.3 (0)
     - 53.6 (0)
   * - func SS
     - 67.3 (0)
     - 67.4 (0)
   * - shift FF
     - 53.3 (0)
     - 53.6 (0)
   * - shift SS
     - 67.3 (0)
     - 67.4 (0)

Audit
-----

The audit failed with 286 faults, of which the first 20 are listed:

* clock: the wires of clock net clk_core differ from A's
* clock: the wires of clock net clk_core_regs differ from A's
* clock: the wires of clock net clk_ctrl differ from A's
* clock: the wires of clock net clknet_0_clk_core differ from A's
* clock: the wires of clock net clknet_0_clk_core_regs differ from A's
* clock: the wires of clock net clknet_0_clk_ctrl differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[0\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[10\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[11\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[12\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[13\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[14\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[15\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[1\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[2\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[3\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[4\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[5\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[6\].u_gate.gated_clk differ from A's
* clock: the wires of clock net clknet_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[7\].u_gate.gated_clk differ from A's
