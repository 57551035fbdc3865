Release 1.0
===========

Release 1.0 is the result of ``make release`` at commit 1619c58, in a fresh clone of the repository whose ``build/`` was a link to an empty folder. Neither stepping is signed off: the misses below stand in ``signoff/pending`` with their figures and causes.

How it was run
--------------

The clone was made at cee319b, which pins the thread counts (the flow at route-2's 10, the B-stepping's repair and routing sessions at eco-b-8's 12, its threshold-swap stage at 8), and ``make eco`` built the A-stepping into the empty folder: synthesis to GDS and the A-stepping's ECO stage in 2 h 51 min (08:30 to 11:22), 32.0 GB resident at its peak, in detailed routing. Every stage's database is equal, byte for byte, to route-2's (``1_synth.odb`` to ``6_final.odb``, MD5 compared), and the ECO stage's final database to eco-3's: the flow repeats at a pinned thread count.

The clone was then brought to 1619c58. The commits between change no input of a flow stage up to the final report (the stamps kept every stage), but ``flow/eco.tcl`` gained the threshold swaps for transition (db8634e), so the A-stepping's ECO stage ran again: 0 pins over 160 ps, the same four setup swaps, and a database equal to eco-3's again. The B-stepping's ECO then ran from the A database in 1 h 52 min (repair session 4 min; detailed routing 1 h 34 min, 32.3 GB at its peak, with the same violation counts in every pass as eco-b-8: 37,181, 4,189, 2,628, 280, 43, 9, 9, 0; final report, the threshold-swap stage and GDS merge 15 min). Its threshold-swap stage made eco-b-10's ten swaps (seven for transition, three for setup), and its result is eco-b-10's.

The first ``make release`` (at 186cdf7, which added ``--record`` to the release's sign-off runs) built the B-stepping as above, but both sign-off steps then stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

1619c58 takes ``--record`` out of the release target again, and ``make release`` ran again at 1619c58 on the same ``build/``: both ECO stages were current, and every sign-off step and own check ran. The run's figures are compared with ``runs/signoff.csv`` (recorded for eco-3 at 22c3659 and for eco-b-9 at a3268ff) by the ``record`` check, and the record was not written again.

The clone has no project root around it, so the sign-off command's ``lock`` check was not applicable there (the command found no locked limits beside the clone to compare with). ``signoff lock`` in the working checkout at 1619c58 passed (``0 of 1 locked files are missing or changed``).

Steps of ``make release``
-------------------------

::

   eco: routed database and ECO unchanged
   eco-b: FAILED
   signoff-run-a: passed
   check-xprop: passed
   check-tail: passed
   own-checks-a: FAILED
   signoff-run-b: FAILED
   own-checks-b: FAILED
   eco-audit: FAILED
   make release: FAILED: eco-audit eco-b own-checks-a own-checks-b signoff-run-b (logs in build/checks/release-steps)

``eco-b`` fails by design after writing every result: its router changed the wires of 294 of the 1,638 clock nets (entry-by-entry compare with A's), which the requirements freeze.

A-stepping
----------

::

   PASS  electrical   13 of 13 items passed, 225 s
   PASS  slack        36 of 36 items passed, 233 s
   PASS  drc          3 of 3 items passed, 680 s
   PASS  routing      5 of 5 items passed, 733 s
   PASS  rtl          6 of 6 items passed, 1023 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macroblocks_per_s=1.4822e+06 bench_peak_ctx_bins_per_s=1.7007e+09 bench_cycles=46842 synth_cells=75748 die_area_um2=38631 core_area_um2=36641 cell_area_um2=11969 wire_length_um=5.7621e+05 power_mw=85.415 period_ns=1.176 setup_slack_ns=0.014462 hold_slack_ns=0.000506 timed_endpoints=55436 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS cabac_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Our own checks on it:

::

   CHECK xprop PASS 16/16
   CHECK tail PASS worst 11 cycles over 99 slices judged, 0 of 12 runs failed
   CHECK scan-shift PASS 32/32 (13170 flops)
   CHECK clock_slew PASS 67.3 ps (limit 80 ps)
   CHECK hold_buffers PASS 1.04% (limit 8.0%)
   CHECK cell_mix PASS 13.5% (limit 32.0%)
   CHECK utilization FAIL 85.8% (limit 70.0%)
   CHECK notch PASS 0 objects (limit 0)

The sign-off command passes the A-stepping with the release bars, and our density check fails it (``check-utilization`` in ``signoff/pending``), so the A-stepping is not signed off.

B-stepping
----------

::

   PASS  slack        36 of 36 items passed, 210 s
   FAIL  electrical   11 of 13 items passed, 198 s
        fail slew/func/SS: 13 pins over; worst hold28009/A 0.1181 ns (at most 0.11), place21088/A 0.118 ns (at most 0.11) [open: ...]
        fail slew/shift/SS: 13 pins over; worst hold28009/A 0.1181 ns (at most 0.11), place21088/A 0.118 ns (at most 0.11) [open: ...]
   PASS  frozen       6 of 6 items passed, 265 s
   PASS  drc          3 of 3 items passed, 742 s
   PASS  rtl          6 of 6 items passed, 1127 s
   PASS  faults       2 of 2 items passed, 1489 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_macroblocks_per_s=1.4822e+06 bench_peak_ctx_bins_per_s=1.7007e+09 bench_cycles=46842 synth_cells=75748 die_area_um2=38631 core_area_um2=36641 cell_area_um2=12236 wire_length_um=5.7682e+05 power_mw=85.472 period_ns=1.176 setup_slack_ns=0.010929 hold_slack_ns=0.001937 timed_endpoints=55436 exceptions=4 excepted_endpoints=0 moved_pct=0.054108
   SIGNOFF FAIL cabac_top_b (not signed off): 29 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels

With the release bars an open item fails, so the transition row of ``signoff/pending`` fails the run where a run without them ended SIGNOFF OPEN (eco-b-9). Both planted ECO faults failed the ``rtl`` proof of the B netlist against the frozen RTL, as in eco-b-8 and eco-b-9 (2,200 of 12,714 and 2,164 of 12,838 registers' next states differ), and the proof of the B database itself passed (13,214 of 13,214 registers' next states equal to the RTL's). The proof holds ``scan_en`` and ``test_mode`` at 0.

Our own checks on it:

::

   CHECK scan-shift PASS 32/32 (13170 flops)
   CHECK clock_slew PASS 67.4 ps (limit 80 ps)
   CHECK hold_buffers PASS 1.08% (limit 8.0%)
   CHECK cell_mix PASS 13.5% (limit 32.0%)
   CHECK utilization FAIL 88.1% (limit 70.0%)
   CHECK notch PASS 0 objects (limit 0)
   eco_audit: 2550 added, 93 resized, 315 changed in threshold voltage only, 0 with like pins swapped, 45 moved (0.05% of 83180), 0 removed; 1638 clock nets and 2768 clock-tree cells compared
   CHECK eco_audit FAIL 286 faults (limit 0)

Every fault of the audit is a clock net whose wires differ from A's, as in eco-b-8. The ECO record (``runs/eco_record.rst``) is the one that this run's audit wrote.

.. list-table::
   :header-rows: 1

   * - Figure (func; B with 10 ps of hold uncertainty and a 110 ps transition limit)
     - A
     - B
   * - Setup, SS / TT / FF (ps)
     - +14.5 / +180.7 / +267.6
     - +10.9 / +178.9 / +265.8
   * - Hold, SS / TT / FF (ps)
     - +16.0 / +9.3 / +0.5
     - +23.5 / +10.9 / +1.9
   * - Setup, shift, SS (ns)
     - +5.44
     - +5.44
   * - Worst signal transition, SS (ps), pins over the limit
     - 154.6, 0
     - 118.1, 13
   * - Clock skew, latency (SS, sign-off command)
     - 69.1 ps, 391 ps
     - 69.7 ps, 391 ps
   * - IR drop, power
     - 0.61% (4.2 mV), 85.4 mW
     - 0.61% (4.2 mV), 85.5 mW
   * - Wire length (um), of it on M7
     - 576,213, 1,065
     - 576,819, 1,181

Views
-----

``make views-a`` and ``make views-b`` ran in the same clone and ``build/`` at 1619c58 after the ECO stages had finished (9 minutes each, beside the B-stepping's ECO and the sign-off run of B), and their checks passed. The B views' derate allowances equal eco-b-9's (77.6 and 53.3 ps at SS, 40.5 and 28.9 ps at FF, for ``axil_araddr[6]``). An earlier start of ``make views-a`` found no A GDS, because the A-stepping's ECO stage was running again and had emptied its folder.

Verdict
-------

Release 1.0 is not signed off. It stands with ``signoff/pending``:

- ``check-utilization``: the A-stepping's densest 10 um bin is 85.8% of its free area (16 bins over 70%), the B-stepping's 88.1% (21 bins).
- ``cabac_top_b:electrical:slew/*``: 13 pins over 110 ps at SS, 118.1 ps at worst, on three nets that no threshold swap reaches.
- ``eco-audit``: the wires of 286 clock nets (294 by the entry-by-entry compare) differ from A's.

The ``eco-b`` step fails on the same clock wires, and the sign-off command passes the A-stepping.

