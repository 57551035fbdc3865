RTL as Yosys reads it
=====================

The first run of the mutant check (``signoff run --only mutants``, before commit bef9910) stopped at its baseline: with no mutant on, every bench run failed on the RTL as Yosys reads it, while the same runs passed on the RTL as Verilator reads it.

::

   ERROR mutants      0 of 1 items passed, 248 s
        error run: with no mutant on, run test=workload of cabac_top_tb does not pass on the RTL as Yosys reads it:
        BENCH FAIL eng0: NAL unit 0 beat 18 is 40537b9dfffffa0e keep ff last 0, expected 40537b9dffff3a05 keep ff last 0

Yosys's reading is also what synthesis maps, so the netlist would have coded wrong streams. We replaced one unit at a time by its Yosys reading (the check's own read_slang script, with ``--top`` set to the unit) and ran the workload: only ``syn_in`` failed, and with it fixed, ``binarizer`` still failed through ``mv_predictor``. A random-input comparison of each unit with its Yosys reading then gave the first differing output in a few thousand cycles:

::

   syn_in:        DIFF cyc 2599 mb_coded_blocks rtl 00000f0 yosys 0000000
   mv_predictor:  DIFF cyc 26 ref_increment rtl 0b yosys 03

Both were writes through a variable part-select on the left-hand side (``word_blocks[{1'b0, quadrant, 2'd0} +: 4] = 4'hf`` in a combinational block, ``ref_increment[2 * issue_partition +: 2] <= ...`` in a clocked one), which the Yosys reading dropped. Those writes, the other variable-index writes of ``mv_predictor`` and the same form in the binarizer's ``read_target`` now compare the index with constants in a loop. After the change the random comparison finds no difference in any unit (21 modules, 300,000 cycles each), and the mutant check passes:

::

   PASS  mutants      2 of 2 items passed, 412 s

Seven mutants survive within the bars, four of them in control logic (``packer_bits`` intake plan and close, ``mb_neighbour`` lookup). The placement runs place-2 and place-3 were synthesized before this change, so their netlists carry the fault. Their timing figures stand, since the change is a handful of gates, and place-4 repeats the placement on the corrected RTL.

The unit-by-unit replacement and the random comparison were scratch scripts in a build folder and are not part of the repository. Nothing we run checks the RTL against its Yosys reading but the mutant baseline and, after layout, the sign-off equivalence and gate-level checks.
