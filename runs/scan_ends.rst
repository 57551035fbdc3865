Scan chain ends and the record
==============================

``make signoff`` at 5af764b, run from a clean checkout outside this repository's runs, routed an A-stepping of the mended RTL and failed the sign-off command on items that ``signoff/pending`` did not list::

   cabac_top:clocks:port_skew/func/SS/clk_core: 0.072606 ns (at most 0.0588), u_engine0.u_binarizer.u_residual.g_buffer[1].u_buffer.g_word[9].word_levels[47]$_DFF_P_/CLK at 0.3249, mean 0.3975; 2 of 785 port registers over
   cabac_top:record:bench_cycles: 48744, recorded as 46842 (within 937)
   cabac_top:record:bench_macroblocks_per_s: 1.4094e+06, recorded as 1.4822e+06 (within 2.96e+04)
   cabac_top:record:cell_area_um2: 12344, recorded as 11967 (within 239)

The same run showed that a one-line fault in ``syn_in`` passed every test of CI (the replay window counted up instead of down). Those four lines and the fault are all that is known of that run here. Its database is not in this repository's build, and its B-stepping's items were not reported. This record gives the cause of each item, what changed, and the runs that show it.

Port skew at the scan chains' ends
----------------------------------

``word_levels`` is written from the macroblock packet buffer's SRAM, so it is on no port path of its own. In the functional mode, though, the scan ports keep their budgets (the functional SDC's test ports), so each chain's first flop (after ``scan_in``) and last flop (before ``scan_out``) are port registers. The tree stage's scan reorder picked those ends by distance to the ports alone, and the coefficient buffers' gated sub-trees reach their flops early.

Trial t23 ran the tree stage's post-tree steps up to the reorder, then the reorder as committed at 5af764b, on rel17's tree builder snapshot (``4_1_pre_repair_hold_setup.odb``, which the flow of 5af764b also builds, 2 threads), and read each chain's first and last flop against its clock's register mean on the placement estimate:

.. list-table::
   :header-rows: 1

   * - Chain ends (64)
     - Reorder at 5af764b (t23)
     - Reorder at this commit (rel17)
   * - On a gated sub-tree's leaf
     - 29
     - 0
   * - Over 20 ps from the mean at either corner
     - 29
     - 0
   * - Over 50 ps
     - 2 (chain 6: first 58.9 ps early, last 62.9 ps early at SS)
     - 0
   * - Range
     - 62.9 ps early to 31.9 ps late
     - 1.6 to 19.9 ps from the mean

Chain 6's last flop is ``g_buffer[1].u_buffer.g_word[9].word_levels[47]`` of engine 0, the register that the sign-off run named, and the two ends over 50 ps match its "2 of 785". The routed run read that flop 72.6 ps early, 9.7 ps more than this estimate.

The reorder now measures each leaf's arrival against its clock's register mean (``::clock_arrival::measure``) before it deals the chains out. It starts and ends every chain on a leaf within 20 ps of the mean at both corners, or on the two nearest to it when the chain's share has fewer than two such leaves, and it prints both ends' offsets (FLW 850) and warns for an end beyond 20 ps (FLW 849). On rel17's tree every chain found such leaves, and no warning came. The chains keep 1,357 links between leaves, as with the reorder of 5af764b on the same tree. The matching after the reorder moves a whole tree, so it keeps the ends' offsets. The 20 ps leave about 39 ps for the tap search, routing and the ECO stage's swaps.

No routed database shows the item yet, so it stands in ``signoff/pending`` with the figure above.

Late answers to restart reports
-------------------------------

The top-level bench's pipeline took each restart report at the next macroblock boundary, so no drop fell on the third to sixth header decision after a report. A window that closed after two decisions therefore passed. The pipeline can now answer late, as far as the Interface allows (Interface, Restarts and replay). It finishes the macroblock in progress and sends two more headers before the resend, and a newer report starts the count again. Firmware then commits each picture's set only once the picture before has left, so a report for a picture's last macroblock finds the next picture's first header waiting. The tests ``replay_late``, ``review_late`` and ``small_budget_late`` run three cases this way. The sign-off command allows twelve bench runs, and the bench has twelve, so they join the run ``+test=replay,stray,repeat``, after its three tests, each after both resets (Verification, Runs).

``signoff run signoff/cabac_top.toml --only lock,design,bench -j 4`` on this tree and on a copy with each fault (run late-1):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - As committed
     - PASS, bench 16 of 16; the joined run takes 3.7 s (285,222 cycles) against 1.6 s before
   * - Window counted up (the fault of the sign-off run)
     - FAIL in the joined run, in all three late tests on both engines: ``IRQ_STATUS.error0 was set while ERROR0 should read 0``, ``ERROR0: register 024 reads 00000004, expected 00000000``
   * - Window closed after 3, 4 or 5 decisions
     - FAIL, in ``review_late`` alone (its restarts at a picture's last macroblock without mismatch drop at decisions 4 to 6)
   * - Window never closed
     - FAIL, in ``stray`` (engine 1's strays fall at decisions 12 and 15 after its report)
   * - Window of 7 decisions
     - PASS, a listed weakness: no case has a stray at exactly the seventh decision after a report, and a legal pipeline never drops there

With the late tests, the CI function checks pass as in fn-30 (run fn-31: mutants 29 of 30 and 18 of 20 with the same three survivors, coverage unchanged), and ``make check-tail`` passes with its listed miss over 156 slices without zero words (run tail-32).

The record
----------

The bench and synthesis figures moved with the mends of run fn-30 (the workload's slices now carry ``cabac_zero_word``\ s and close earlier) and were not recorded then. ``signoff run ... --only lock,design,bench,size --record -j 4`` on this tree, for ``cabac_top`` and for ``cabac_top_b`` (run rec-31), renewed them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded before (release 1.1)
     - Renewed (rec-31)
   * - ``bench_cycles``
     - 46,842
     - 48,744
   * - ``bench_macroblocks_per_s``
     - 1.4822e+06
     - 1.40942e+06
   * - ``synth_cells``
     - 75,748
     - 78,834

``synth_cells`` had not been reported by the sign-off run, but ``--only size,record`` on rel17's synthesized netlist failed on it before the renewal (78,834 against 75,748), as ``--only lock,design,bench,record`` did on the two bench figures. ``cell_area_um2`` comes from the routed database's placement check, so it can be renewed only from a routed A-stepping of this RTL. It stands in ``signoff/pending`` with the figure above.

The record check was tried in CI's function step as well, where it would catch such figures at a landing. With the ``cell_area_um2`` row in the pending list, though, a run that has the record check but not the placement check fails on the row itself ("nothing fails under the pending row cabac_top:record:cell_area_um2: remove the row"), so CI leaves the record check out until that row can go.

rel17
-----

rel17 is the A-stepping of 770ec2a's flow, ``make grt`` from an empty ``build/`` (10 threads). It was started at 5af764b, and the changed reorder was in ``flow/`` before its tree stage began, so every stage ran on 770ec2a's inputs. Synthesis to placement took 43 min and the tree stage 1 h 35 min (three looks of the SRAM tap search, with the same taps and offsets as t22's: pins 31.3 to 48.8 ps before the register mean). ``make check-tree-clock-slew`` passes on its tree (49.1 ps, 0 of 13,467 pins over 60 ps), and the tree holds no bin over 70% (65.3% placed, 67.7% expected for the B-stepping).

.. image:: img/rel17-cts-density.png
   :width: 600

Two figures differ from t22's, whose post-tree work ran the reorder of 5af764b on the same tree builder's output. The repair after the matching inserted 2,246 hold buffers against 1,099 (``check-hold-buffers`` on the tree database: 1.34% of the standard-cell area, 627 of them on scan inputs, 1,284 on other data pins, 336 on SRAM inputs). And global route ended with congestion after ORFS's repairs::

   [INFO RSZ-0038] Inserted 759 buffers in 377 nets.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   violation type: Horizontal congestion
   comment: capacity:18 usage:19 overflow:1
   bbox = (76.9500, 34.7700) - (77.5200, 35.3400) on Layer -

The first global route had no overflow (877,361 um). The overflow of one track lies in engine 0's coefficient buffer band, among its gated sub-trees' nets, after a setup repair from -149.1 ps that followed the slew repair. So rel17 has no global route database and was not routed.

Right after the reorder, on the tree's estimate, the hold misses of the two reorders are nearly equal (probe on rel17's snapshot, 2 threads):

.. list-table::
   :header-rows: 1

   * - After the reorder
     - 5af764b's
     - This commit's
   * - Endpoints with a hold miss
     - 840
     - 848
   * - Hold TNS
     - -54,856 ps
     - -54,570 ps
   * - Scan inputs (SI) with a miss, their sum
     - 112, -2,298 ps
     - 120, -1,949 ps
   * - Other data pins (D) with a miss, their sum
     - 703, -52,977 ps
     - 703, -52,977 ps

Trial t24 then ran the post-tree work of 5af764b (its reorder) on the same snapshot, in a worktree of 5af764b, with ``make cts-resume`` (4 threads, about 2 h). It gave t22's figures again (1,099 hold buffers; 67.4% expected for B; setup +0.3 ps, hold +14.1 ps). The hold buffers tell the two runs apart by their master, not by where they sit:

.. list-table::
   :header-rows: 1

   * - Tree database
     - Hold buffers
     - Master
     - Area
     - On SI, D, SRAM inputs
   * - rel17 (``make grt``, the tree stage in one session with the tree builder)
     - 2,252
     - 2,251 ``BUFx2``
     - 164.2 um2
     - 627, 1,284, 336
   * - t24 (``make cts-resume`` from the tree builder's snapshot)
     - 1,107
     - 1,103 ``HB4xp67``
     - 112.9 um2
     - 334, 644, 127

Every unit has about twice the buffers in rel17, the syntax ports' ``syn_in`` flops nearly four times, which fits a weaker delay cell rather than a change in the scan paths. The cause is the platform's dont-use list, which holds ``*xp*_ASAP7*`` and so ``HB4xp67``. ORFS's tree stage sets that list before the tree builder, but the snapshot does not keep it, and ``flow/cts_resume.tcl`` did not set it again. So the post-tree work of ``make cts-resume`` (t21, t22, t24) used a cell that the flow forbids, and rel15's global route, built on t21's results, holds it too. What ``make`` builds is the tree stage run whole (rel16, rel17, and ``make signoff`` at 5af764b). rel16's doubling against t22, which d2e824f put down to the clock-port drivers and took them out for, came from this and not from the drivers. ``flow/cts_resume.tcl`` now sets the list after loading the snapshot. That change was not run.

rel17's overflow is therefore on the flow's own cells. ``make signoff`` at 5af764b built the same tree with the same cells and the reorder of that commit, and its global route went through, so the changed chain links may have tipped one tile over. That was not traced, and one more tree stage run whole (about 2 h 20 min to global route) is needed to judge it.

Not run
-------

No routed database of this commit exists yet, and rel17 stopped at global route, so the port skew and cell area are not measured on it, and the B-stepping's items are not known. The gate-level runs of the sign-off command (``gatesim``), where the joined run is now the longest, were not run.
