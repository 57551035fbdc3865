Release 1.1
===========

Release 1.1 is the result of ``make release`` at commit bf58c14, in a fresh clone of the repository beside the working checkout, whose ``build/`` began empty. Both steppings pass the sign-off command with the release bars (SIGNOFF PASS), both planted ECO faults fail the ``rtl`` proof of the B netlist, and the ECO audit passes with 0 faults. Our density check fails on both steppings (85.6% in A, 87.3% in B, against 70%), and ``make release`` fails on that alone: it is the one row of ``signoff/pending``, and the one exit criterion of the requirements that release 1.1 does not meet.

The build is run rel11: ``make signoff`` with ``--record`` at a989e45 built both steppings from the empty ``build/`` and wrote ``runs/signoff.csv``. The commits from a989e45 to bf58c14 change no input of a flow or ECO stage (they add the sixth density attempt's probes, run records, ``runs/signoff.csv`` and ``runs/eco_record.rst``), so at bf58c14 the content stamps kept every stage, and ``make release`` ran the sign-off steps alone, in one call.

The build of record (rel11)
---------------------------

The clone was made at a989e45 beside the working checkout, so that the sign-off command's ``lock`` check finds the locked limits as it does there, and its ``build/`` was a link to an empty folder. ``make signoff SIGNOFF_FLAGS=--record`` started at 10:04 (thread counts as pinned: the flow at 10, the B-stepping's repair and routing sessions at 12, the router's rule check at 4, the threshold-swap stage at 8).

* A-stepping, synthesis to the ECO stage's GDS: 10:04 to 12:49 (2 h 45 min). Detailed routing took 1 h 41 min at 32.7 GB resident at its peak (0 violations). Every stage's database from ``1_synth.odb`` to ``5_2_route.odb`` and the ECO stage's ``6_final.odb`` are equal, byte for byte, to those of tap-3's A-stepping that ``make`` built in the working checkout (MD5 compared); the ECO stage made the same four threshold swaps. The ECO stage's SPEF differs only in its ``*DATE`` line.
* B-stepping (``make eco-b``, the method's first run from its start): 12:49 to 14:44 (1 h 55 min). The repair session's database (``6_0_b_grt.odb``) and the held database are equal to eco-b-14's and eco-b-15's; the route then ran as eco-b-15's (the same violation counts in all 46 passes, 53 min 47 s elapsed, 35.0 GB at its peak), and the final database, netlist and DEF are equal byte for byte to eco-b-15's. So eco-b-15, which was put together by hand, is what ``make eco-b`` makes.

::

   clock_hold: 1638 clock nets held as special nets with 122757 shapes and 166603 obstructions over their metal above M1; their wires detached; stored access points of 308185 instance pins removed
   clock_hold: 1638 clock nets released with their own wires; 0 differ from the hold; 166603 obstructions of the hold removed
   b_drc: 7 signal-clock violations, 1195 others
   [INFO FLW-0953] ECO B repair: 7 violations, 7 blockages, 7 signal nets routed again
   [INFO FLW-0954] ECO B repair: 143 nets with a pin across a tile edge (its access points on one side) near the violations, routed afresh
   clock_hold: 1638 clock nets released with their own wires; 0 differ from the hold; 166603 obstructions of the hold removed
   b_drc: 0 signal-clock violations, 1193 others
   check_placement: .../b/6_1_fill.odb passes
   [INFO FLW-0901] ECO: before, setup -3.66 ps at slow (TNS -19.3 ps), hold 18.35 ps at slow and 2.51 ps at fast
   [INFO FLW-0902] ECO: after, setup 10.16 ps at slow (TNS 0.0 ps), hold 18.35 ps at slow and 2.51 ps at fast
   [INFO FLW-0908] ECO: 16 cells swapped in threshold, none moved or added
   eco-b: passed

``eco-b`` passed: its entry-by-entry compare found no clock wire changed.

``make release`` at bf58c14
---------------------------

The clone was brought from a989e45 to bf58c14 (``runs/signoff.csv``, which rel11's sign-off runs had written there, was first restored, and bf58c14 commits the same figures), and ``make release`` ran from 16:11 to 17:37 (1 h 26 min):

::

   flow_stamps: synth unchanged, 7 results kept
   ...
   flow_stamps: finish unchanged, 12 results kept
   finish: routed database and final stage unchanged
   eco: routed database and ECO unchanged
   eco-b: passed
   signoff-run-a: passed
   flow-timing: passed
   check-xprop: passed
   check-tail: passed
   own-checks-a: FAILED
   signoff-run-b: passed
   own-checks-b: FAILED
   eco-audit: passed
   make release: FAILED: own-checks-a own-checks-b (logs in build/checks/release-steps)

``eco-b`` found its stamp current (``eco-b: A database and ECO unchanged``) and ran its clock-wire compare again. Both failed steps fail on ``check-utilization`` alone.

A-stepping
~~~~~~~~~~

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 236 s
   PASS  slack        36 of 36 items passed, 249 s
   PASS  clocks       16 of 16 items passed, 541 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  routing      5 of 5 items passed, 748 s
   PASS  rtl          6 of 6 items passed, 1149 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macroblocks_per_s=1.4822e+06 bench_peak_ctx_bins_per_s=1.7007e+09 bench_cycles=46842 synth_cells=75748 die_area_um2=38631 core_area_um2=36641 cell_area_um2=11967 wire_length_um=5.7596e+05 power_mw=85.415 period_ns=1.176 setup_slack_ns=0.018246 hold_slack_ns=0.002775 timed_endpoints=55436 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS cabac_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(Lines of the other 21 passing checks left out.) Setup +18.2 / +177.6 / +262.8 ps at SS / TT / FF, +5.01 ns in ``shift``; hold +15.1 / +8.0 / +2.8 ps; worst signal transition 159.1 ps at SS (``place24816/A``, limit 160 ps); IR drop 0.60%; 85.42 mW. ``flow-timing`` read setup +18.25 ps at SS and hold +2.78 ps at FF. ``check-xprop`` passed 16/16 and ``check-tail`` 11 cycles at worst over 99 slices. Our own checks:

::

   CHECK scan-shift PASS 32/32 (13170 flops)
   CHECK clock_slew PASS 71.6 ps (limit 80 ps)
   CHECK hold_buffers PASS 1.03% (limit 8.0%)
   CHECK cell_mix PASS 13.5% (limit 32.0%)
   CHECK utilization FAIL 85.6% (limit 70.0%)
   CHECK notch PASS 0 objects (limit 0)
   CHECK sram_clock PASS 0 of 17 pins outside; earliest-or-latest u_ctx_init.u_table.u_macro/clk at 40.9 ps before the mean (limit 40 to 60 ps before the register mean at SS)

B-stepping
~~~~~~~~~~

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 232 s
   PASS  slack        36 of 36 items passed, 238 s
   PASS  frozen       6 of 6 items passed, 283 s
   PASS  clocks       16 of 16 items passed, 502 s
   PASS  routing      5 of 5 items passed, 655 s
   PASS  drc          3 of 3 items passed, 693 s
   PASS  rtl          6 of 6 items passed, 1107 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 1646 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_macroblocks_per_s=1.4822e+06 bench_peak_ctx_bins_per_s=1.7007e+09 bench_cycles=46842 synth_cells=75748 die_area_um2=38631 core_area_um2=36641 cell_area_um2=12233 wire_length_um=5.762e+05 power_mw=85.44 period_ns=1.176 setup_slack_ns=0.010157 hold_slack_ns=0.00251 timed_endpoints=55436 exceptions=4 excepted_endpoints=0 moved_pct=0.06855
   SIGNOFF PASS cabac_top_b: 31 passed; not applicable: antenna, rebuilt, levels

(Lines of the other 20 passing checks left out.) Setup +10.2 / +173.7 / +258.8 ps, +5.01 ns in ``shift``; hold +18.4 / +10.8 / +2.5 ps with 10 ps of uncertainty; 0 pins over 110 ps at any corner in either mode (``_135187_/B``, 109.3 ps at SS); the ``frozen`` check finds 0 changes to ports, logic, clock tree, pins, pin order and outline; IR drop 0.61%; 85.44 mW; moved 0.069% of the instances. Both planted ECO faults fail the ``rtl`` proof (``eco_resize_to_other_function``: 2,164 of 12,838 registers' next states differ; ``eco_buffer_on_wrong_net``: 2,200 of 12,714). Our own checks:

::

   CHECK scan-shift PASS 32/32 (13170 flops)
   CHECK clock_slew PASS 73.1 ps (limit 80 ps)
   CHECK hold_buffers PASS 1.06% (limit 8.0%)
   CHECK cell_mix PASS 13.5% (limit 32.0%)
   CHECK utilization FAIL 87.3% (limit 70.0%)
   CHECK notch PASS 0 objects (limit 0)
   CHECK sram_clock PASS 0 of 17 pins outside; earliest-or-latest u_ctx_init.u_table.u_macro/clk at 44.2 ps before the mean (limit 40 to 60 ps before the register mean at SS)

The SRAM clock check's figure names the first pin whenever all 17 are inside, which misreads B: its pins lie 43.4 to 57.0 ps before the mean, and the least margin is engine 1's open-slice SRAM at 57.0 ps, 3.0 ps inside. The check has since been changed to name the pin with the least margin; run on release 1.1's databases after the release it gives ``40.9 to 55.7 ps ... least margin u_ctx_init.u_table.u_macro/clk at 40.9 ps (0.9 ps inside)`` for A and ``43.4 to 57.0 ps ... least margin u_engine1.u_packer.u_open_slice.u_macro/clk at 57.0 ps (3.0 ps inside)`` for B, and on A's database read with placement estimates in place of its SPEF it fails (6 of 17 pins outside, 75.3 ps at worst).

ECO audit
~~~~~~~~~

::

   eco_audit: 2564 added, 101 resized, 311 changed in threshold voltage only, 0 with like pins swapped, 57 moved (0.07% of 83164), 0 removed; 1638 clock nets and 2768 clock-tree cells compared
   CHECK eco_audit PASS 0 faults (limit 0)

``runs/eco_record.rst`` is the record that this audit wrote from the release's two databases and its two sign-off runs.

Views
~~~~~

``make views`` in the release's build at bf58c14 passed its checks (the LEF check, and the fast Liberty view at most 0.8 of the slow one on every checked arc, in both steppings). The view files had been written in the same build at a989e45 from the same databases, with the view scripts that bf58c14 keeps, and make found them current. The integration notes take their figures from this release: the sign-off command's mean register arrivals and the views' derate allowances.

CI
~~

``bash .ci/run`` of bf58c14, in a fresh clone with an empty HOME and an empty ``build/``, passed its six steps (flow through global placement 1,471 s at 8 threads, early sign-off 105 s, floorplan check 6 s; beside them the function checks 666 s, ``check-xprop`` and ``check-tail`` 134 s), about 1,585 s in all.

Release 1.0 and release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Release 1.0's pending row
     - Release 1.0
     - Release 1.1
   * - ``check-utilization`` (density for the B-stepping's ECO)
     - A 85.8%, 16 bins over; B 88.1%, 21 bins over
     - A 85.6%, 16 bins over; B 87.3%, 19 bins over: still pending, after six attempts (Closure of the A-stepping, Density; an eighth attempt after the release passes the check up to global route in a trial folder, 67.8% in dens-8i, not routed)
   * - ``check-sram-clock`` (A)
     - 41.5 to 65.8 ps (route-2's tree; the check was added after release 1.0)
     - 40.9 to 55.7 ps, passes (B 43.4 to 57.0 ps)
   * - Transition at SS on B (``cabac_top_b:electrical:slew/*``)
     - 13 pins over 110 ps, 118.1 ps at worst
     - 0 pins over, 109.3 ps at worst: passes
   * - Clock wires on B (``eco-audit``)
     - 286 clock nets' wires changed
     - 0 of 1,638 changed, audit 0 faults: passes

rel11's sign-off steps
----------------------

``make signoff`` runs its steps one after another, the sign-off run of A first. With the landing of this session due, the make was stopped once ``eco-b`` had passed (its sign-off run of A had just begun), and the same make targets were started by hand in another order, so that B, which had never had a full sign-off run, came first: ``signoff-run-b SIGNOFF_FLAGS=--record`` beside ``own-checks-b`` and ``make views-b``; then ``signoff-run-a SIGNOFF_FLAGS=--record`` beside ``flow-timing``, ``check-xprop``, ``check-tail`` and ``own-checks-a``; then ``eco-audit``. ``make views-a`` had run beside the B-stepping's repair session and its checks passed.

rel11: B-stepping
~~~~~~~~~~~~~~~~~

``signoff-run-b SIGNOFF_FLAGS=--record`` (14:45 to 15:32) ended SIGNOFF PASS, the B-stepping's first full sign-off run since release 1.0:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  frozen       6 of 6 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 466 s
   PASS  power        4 of 4 items passed, 510 s
   PASS  clocks       16 of 16 items passed, 526 s
   PASS  routing      5 of 5 items passed, 686 s
   PASS  drc          3 of 3 items passed, 724 s
   PASS  ir           2 of 2 items passed, 728 s
   PASS  rtl          6 of 6 items passed, 1150 s
   PASS  faults       2 of 2 items passed, 1649 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=12233 wire_length_um=5.762e+05 power_mw=85.44 period_ns=1.176 setup_slack_ns=0.010157 hold_slack_ns=0.00251 timed_endpoints=55436 exceptions=4 excepted_endpoints=0 moved_pct=0.06855
   SIGNOFF PASS cabac_top_b: 30 passed; not applicable: antenna, rebuilt, levels, record

(Lines of the other 18 passing checks left out.) From its items: setup +10.2 / +173.7 / +258.8 ps at SS / TT / FF in ``func``, +5.01 ns in ``shift`` at SS; hold +18.4 / +10.8 / +2.5 ps with 10 ps of uncertainty; 0 pins over 110 ps at any corner in either mode (worst ``_135187_/B``, 109.3 ps at SS); routing 0 rule violations, 0 shorts, 0 of 85,714 signal nets open; LVS 0 shorts and 0 of 85,716 nets open; IR drop 0.61% (VDD) and 0.49% (VSS); 85.44 mW on the workload. The ``rtl`` proof of the B netlist against the frozen RTL proved all 222 outputs and 13,214 registers' next states, and both planted ECO faults fail it (``eco_resize_to_other_function``: 2,164 of 12,838 registers' next states differ; ``eco_buffer_on_wrong_net``: 2,200 of 12,714). The DRC deck ran on 80 of the die's 400 windows, which the command draws. The run wrote the B rows of ``runs/signoff.csv``.

Our own checks on the B database (``own-checks-b``, beside the sign-off run):

::

   CHECK scan-shift PASS 32/32 (13170 flops)
   CHECK clock_slew PASS 73.1 ps (limit 80 ps)
   CHECK hold_buffers PASS 1.06% (limit 8.0%)
   CHECK cell_mix PASS 13.5% (limit 32.0%)
   CHECK utilization FAIL 87.3% (limit 70.0%)
   CHECK notch PASS 0 objects (limit 0)
   CHECK sram_clock PASS 0 of 17 pins outside; earliest-or-latest u_ctx_init.u_table.u_macro/clk at 44.2 ps before the mean (limit 40 to 60 ps before the register mean at SS)

So the B-stepping passes the sign-off command and every own check but density, whose row stays in ``signoff/pending`` (87.3%, the figure of eco-b-13, whose cells are the same). ``make views-b`` passed its checks (the fast view at most 0.8 of the slow one on every checked arc). The B-stepping's database is eco-b-15's, so its layout is ``runs/img/eco-b-15.png``, and the A-stepping's is tap-3's (``runs/img/tap-3.png``).

rel11: A-stepping and the ECO audit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff-run-a SIGNOFF_FLAGS=--record`` (15:32 to 15:53) ended ``SIGNOFF PASS cabac_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with setup +18.2 ps and hold +2.8 ps at worst (``setup_slack_ns=0.018246 hold_slack_ns=0.002775``), and wrote the A rows of ``runs/signoff.csv``. Beside it ``flow-timing``, ``check-xprop`` (16/16) and ``check-tail`` (11 cycles at worst over 99 slices) passed, and ``own-checks-a``:

::

   CHECK scan-shift PASS 32/32 (13170 flops)
   CHECK clock_slew PASS 71.6 ps (limit 80 ps)
   CHECK hold_buffers PASS 1.03% (limit 8.0%)
   CHECK cell_mix PASS 13.5% (limit 32.0%)
   CHECK utilization FAIL 85.6% (limit 70.0%)
   CHECK notch PASS 0 objects (limit 0)
   CHECK sram_clock PASS 0 of 17 pins outside; earliest-or-latest u_ctx_init.u_table.u_macro/clk at 40.9 ps before the mean (limit 40 to 60 ps before the register mean at SS)

Then ``eco-audit``:

::

   eco_audit: 2564 added, 101 resized, 311 changed in threshold voltage only, 0 with like pins swapped, 57 moved (0.07% of 83164), 0 removed; 1638 clock nets and 2768 clock-tree cells compared
   CHECK eco_audit PASS 0 faults (limit 0)

The ECO record that this audit wrote differs from the release's (``runs/eco_record.rst``) only in the paths of the two sign-off reports that it names. So in rel11 both steppings pass the sign-off command and every own check but density (A 85.6%, B 87.3%), which stays in ``signoff/pending``.

What stays open
---------------

* Density (``check-utilization``) on both steppings, the one row of ``signoff/pending``.
* ``make release`` did not build from an empty ``build/`` at bf58c14 in one call: the stages come from rel11's ``make signoff`` at a989e45 (which was stopped after ``eco-b`` and finished by its own make targets), and bf58c14 changes none of their inputs. From empty, ``make release`` at bf58c14 would take about 6 h 30 min.
* The router check's 1,193 other markers on the B database are not judged against the deck, and the sign-off DRC covers 80 of the die's 400 windows.
