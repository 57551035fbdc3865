First synthesis and COEF_BLOCKS
===============================

The first synthesis of the full RTL (ORFS synthesis with ``flow/config.mk``, ASAP7 RVT and SLVT at the slow corner, 1,176 ps target) was run at the planned ``COEF_BLOCKS`` = 2 and again at 1, to choose the value within 1 to 3 that comes nearest the planned 50,000 cells. Run ``synth-2`` is the flow's own synthesis in ``build/cabac_top``; run ``synth-coef1`` is the same synthesis with ``VERILOG_TOP_PARAMS="COEF_BLOCKS 1"`` in a separate work folder.

From ``synth_stat.txt``:

::

   synth-2 (COEF_BLOCKS = 2)
       75266 1.64E+04 cells
       13162 3.84E+03   DFFHQNx1_ASAP7_75t_R
          64   16.796   ICGx1_ASAP7_75t_R
      Chip area for module '\cabac_top': 16446.998000

   synth-coef1 (COEF_BLOCKS = 1)
       70483 1.55E+04 cells
       10926 3.19E+03   DFFHQNx1_ASAP7_75t_R
          32    8.398   ICGx1_ASAP7_75t_R
      Chip area for module '\cabac_top': 15467.878100

.. list-table::
   :header-rows: 1

   * - COEF_BLOCKS
     - Cells
     - Flops
     - Standard-cell area (um2)
     - SLVT cells
   * - 2
     - 75,266
     - 13,162
     - 9,853
     - 14,482 (19.2%)
   * - 1
     - 70,483
     - 10,926
     - 8,874
     - 

The standard-cell area is the chip area less the 6,594 um2 of the 13 macros. Buffers and tie cells are 6,457 of the 75,266 cells at ``COEF_BLOCKS`` = 2.

The design is off its planned size at either value: 75,266 cells at the planned ``COEF_BLOCKS`` = 2, which is 51% over the plan's 50,000, and 70,483 at 1, which is 41% over. Most of the difference is in flops: each engine holds about 5,800 of them, of which the two staging buffers take 2,176 and the binarizer's word store and neighbour records, the syntax input's header copies and the slice control's copy of the configuration set most of the rest. Both counts stay under the limit of 1.5 times the locked 100,000 cells that the sign-off size check applies.

``COEF_BLOCKS`` = 1 comes nearer 50,000, but with one staged block the engines idle between residual blocks. The peak goal of 1.7 G context-coded bins/s needs every cycle of a 256-cycle window on both engines (1.7007 G at 256 of 256). The testbench's workload run, built once with the default changed to 1 in a scratch copy of commit bef9910 (not committed), printed:

::

   COEF_BLOCKS = 2 (sign-off bench run):   FIGURE macroblocks_per_s 1482317    FIGURE peak_ctx_bins_per_s 1700680272
   COEF_BLOCKS = 1 (scratch build):        FIGURE macroblocks_per_s 1353439    FIGURE peak_ctx_bins_per_s 1620960884

At 1 the peak misses its goal by 4.7%, so we keep the planned ``COEF_BLOCKS`` = 2, and the size is listed as off plan in the README. (The scratch build used the testbench of that commit, whose picture-start check the specification has since changed, so it also printed BENCH FAIL. The figures do not depend on that check.)

The outline is sized from this synthesis: 9,853 um2 of cells, plus 960 um2 for the scan flops that replace the 13,162 plain ones (SDFHx1 is 0.3645 um2 against 0.2916), gives 10,813 um2, which ``flow/outline.tcl`` now uses in place of the plan's first estimate of 7,700 um2.
