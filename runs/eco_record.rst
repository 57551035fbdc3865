.. Written by scripts/eco_record.py from build/cabac_top/results/asap7/cabac_top/eco/6_final.odb (A) and build/cabac_top/results/asap7/cabac_top/b/6_final.odb (B); not edited by hand.

ECO record of the B-stepping
============================

The B database was compared with the A database that it was made from. A has 83,164 logic instances (standard cells and macros, without tap, fill and decap cells), and the shares below are of that count.

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
     - Share of A
   * - Added (buffers and delay cells)
     - 2,564
     - 3.08%
   * - Resized (drive changed, threshold voltage may change too)
     - 101
     - 0.12%
   * - Changed in threshold voltage only
     - 311
     - 0.37%
   * - Like pins swapped
     - 0
     - 0.00%
   * - Moved (resized ones included)
     - 57
     - 0.07%
   * - Removed
     - 0
     - 0.00%

The added cells take 261.8 um2. Standard-cell area (without tap, fill and decap cells) is 11,967.1 um2 in A and 12,232.8 um2 in B.

Hold buffers are those that repair names ``hold<n>``.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Count
     - Area (um2)
     - Share of cell area
   * - In A
     - 1,697
     - 123.8
     - 1.03%
   * - Added by the ECO
     - 83
     - 6.1
     - 0.05%
   * - In B
     - 1,780
     - 129.8
     - 1.06%

Timing
------

Figures are the sign-off command's, from build/signoff/release/cabac_top/report.json (A, verdict PASS) and build/signoff/release/cabac_top_b/report.json (B, verdict PASS). Each stepping is timed with its own constraints, so A's hold slack counts 5 ps of uncertainty and B's 10 ps. Slack and slew are in ps, and the total is that of the failing endpoints.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack A / B
     - Setup total A / B
     - Hold slack A / B
     - Hold total A / B
     - Signal slew A / B (pins over)
   * - func SS
     - 18.2 / 10.2
     - 0.0 / 0.0
     - 15.1 / 18.4
     - 0.0 / 0.0
     - 159.1 (0) / 109.3 (0)
   * - func TT
     - 177.6 / 173.7
     - 0.0 / 0.0
     - 8.0 / 10.8
     - 0.0 / 0.0
     - 136.6 (0) / 97.3 (0)
   * - func FF
     - 262.8 / 258.8
     - 0.0 / 0.0
     - 2.8 / 2.5
     - 0.0 / 0.0
     - 128.0 (0) / 97.0 (0)
   * - shift SS
     - 5,006.1 / 5,005.3
     - 0.0 / 0.0
     - 15.1 / 18.4
     - 0.0 / 0.0
     - 159.1 (0) / 109.3 (0)
   * - shift TT
     - 5,307.1 / 5,311.3
     - 0.0 / 0.0
     - 8.0 / 10.8
     - 0.0 / 0.0
     - 136.6 (0) / 97.3 (0)
   * - shift FF
     - 5,469.8 / 5,481.2
     - 0.0 / 0.0
     - 2.8 / 2.5
     - 0.0 / 0.0
     - 128.0 (0) / 97.0 (0)

Clock slew is that of our own check (``check-clock-slew``), from build/checks/a/clock_slew.rpt and build/checks/b/clock_slew.rpt, at every pin of both trees.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - A, ps (pins over 80 ps)
     - B, ps (pins over 80 ps)
   * - func FF
     - 63.3 (0)
     - 60.7 (0)
   * - func SS
     - 71.6 (0)
     - 73.1 (0)
   * - shift FF
     - 63.3 (0)
     - 60.7 (0)
   * - shift SS
     - 71.6 (0)
     - 73.1 (0)

Audit
-----

The audit passed: every added instance is a buffer or delay cell on one A net, every resized cell keeps its function, no register, macro or clock-tree cell changed, no instance was removed, the 1638 clock nets keep their wires, and pins, supply shapes and die are A's.
