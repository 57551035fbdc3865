First full pass to GDS
======================

The place-4 database (commit bef9910, RTL unchanged since) was taken through the clock trees, global and detailed routing and GDS at 8 threads, then signed off in full with ``signoff run signoff/cabac_top.toml --record`` in both modes (``func``, ``shift``) at the slow, typical and fast corners. An ECO on the routed database then mended what that run and our own checks found. Times are wall-clock on this machine.

cts-1: clock trees
------------------

``flow/cts_pre.tcl`` takes the 17 SRAM clock pins off the clock nets and sets the clock wire estimate to M5. The tree builder (BUFx12 only) then built one tree for each clock in 17 seconds, with the 64 clock gates on a branch of their own. ``flow/cts_post.tcl`` hangs each SRAM on the register tree through a BUFx8, choosing the tap again from the measured arrival, and delays the earlier tree at its root. Mean register arrival at SS was 398 ps on ``clk_core`` and 159 ps earlier on ``clk_ctrl``. Five BUFx2 at ``clk_ctrl``'s root left the means 11.8 ps apart at SS and 7.4 ps at FF:

::

   [INFO FLW-0795] clk_core minus clk_ctrl mean register arrival before matching: slow 159.3 ps, fast 86.4 ps
   [INFO FLW-0797] 5 root buffers on the earlier tree; clk_core minus clk_ctrl mean arrival now: slow -11.8 ps, fast 7.4 ps
   [INFO FLW-0798] u_ctx_init.u_table.u_macro/clk against the register mean: slow -55.1 ps, fast -27.3 ps
   [INFO FLW-0798] u_engine0.u_binarizer.u_neighbour.u_top_row1.u_macro/clk against the register mean: slow -17.7 ps, fast -14.0 ps

Eleven of the 13 SRAMs came within 10 ps of the 50 ps aimed at (-40 to -65 ps). The two ``u_top_row1`` macros stopped at -18 and -26 ps, where the tap search picked the same net twice. Repair after the tree at both corners met setup (+6.8 ps) and inserted 1,739 hold buffers (+1.0% area) to reach +5.0 ps of hold with the 5 ps margin. An earlier attempt, with a fixed 18 ps allowed for the SRAM buffer, left the SRAMs 30 to 80 ps late and needed 2,015 hold buffers, mostly on the init table's inputs. The post-tree work takes about 20 minutes, most of it in the timer after each trial tap.

route-1: global and detailed routing, GDS and the full sign-off run
--------------------------------------------------------------------

Global routing had no overflow (M2 43%, M3 36%, M4 27% used) and took 5 minutes with pin access. Repair after it met setup (+3.1 ps) with 345 more hold buffers. Detailed routing took 95 minutes (iterations 0 to 5: 35,970, 5,003, 3,903, 120, 11 and 0 violations) at 29 GB. Finishing, extraction and GDS took 6 minutes.

The full sign-off run (40 minutes) passed 25 checks and failed three:

::

   FAIL  structure    5 of 6 items passed
        fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": axil_bresp[0], axil_bresp[1], axil_rresp[0], axil_rresp[1]
   FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 117 pins over; worst u_engine1.u_binarizer.u_residual.g_buffer[0].u_buffer.g_word[13].u_gate.u_icg/SE 0.5632 ns (at most 0.16)
   FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.003959 ns (at least 0), u_engine1.u_binarizer.u_residual.buffer_last_position[0][0]$_SDFFCE_PN0P_/QN to u_engine1.u_binarizer.u_residual.g_buffer[1].u_buffer.g_word[15].word_flags[3]$_DFF_P_/SI; 9 of 27452 endpoints miss, by 0.0188 ns in all
   SIGNOFF FAIL cabac_top (not signed off): 25 passed; failed: structure, slack, electrical

- The AXI4-Lite responses are OKAY by definition (Interface, Ports), so they are constant. ``signoff/cabac_top.toml`` now lists them under ``[[allow]]`` with that reason.
- ``test_mode`` drives the test enables of the 64 clock gates and nothing else. The flow's SDC holds it at 0 by case analysis, so no repair buffered its net, and its slew reached 563 ps at the far gates (117 pins over the limit at SS, counting the pins of the placement buffers on it).
- Nine scan links missed hold at FF by up to 4.0 ps. The flow's own final report, which reads one parasitic file for both corners, showed 10 such endpoints too.

Figures of route-1 (sign-off report): setup slack +20.1 ps at SS, +180.8 ps at TT and +264.1 ps at FF in ``func``, and +5.09 ns at SS in ``shift``; hold +5.2 ps at SS, +3.1 ps at TT and -4.0 ps at FF in both modes; clock skew 85.6 ps, latency 395 ps and clock-pin slew 38 ps at typical; power 85.3 mW on the workload (clock 7.9 mW, macros 66.6 mW as 2 mW each plus Liberty); IR drop 0.52% (3.6 mV); DRC, router and LVS clean; 82,383 cells, 11,955 um2.

Our own checks on route-1 (``make own-checks``):

::

   CHECK xprop PASS 16/16
   CHECK scan-shift PASS 32/32 (13162 flops)
   CHECK clock_slew FAIL 153.0 ps (limit 80 ps)
   CHECK hold_buffers PASS 1.69% (limit 8.0%)
   CHECK cell_mix PASS 13.7% (limit 32.0%)
   CHECK utilization FAIL 88.7% (limit 70.0%)
   CHECK notch PASS 0 objects (limit 0)

The clock slew misses come from our own additions to the tree. The last delay buffer on ``clk_ctrl`` (a BUFx2 beside the port) drives the long wire to the tree's root (153 ps at its input at SS), and the BUFx8 SRAM buffers of the register-file banks drive two 25 fF pins each (106 to 109 ps). ``clk_core``'s own tree stays within 66 ps at FF and its leaves within 55 ps.

The density miss is not one that an ECO can mend. Placed, the densest 10 um bin held 67.7% of its free area. The clock tree and 2,084 hold buffers (1,678 of them on scan links) then went into the rows beside the engines' context banks, at y = 30 um and y = 110 to 130 um, and 22 bins passed 70%. The next placement needs a lower density beside the banks, or the tree's and hold buffers' area counted before it.

Clock balance after routing (``scripts/clock_balance.tcl`` on the extracted database): ``clk_core``'s mean register arrival is 374.5 ps at SS and 197.9 ps at FF, ``clk_ctrl``'s 395.3 ps and 197.0 ps, so the means differ by 20.8 ps at SS and 0.9 ps at FF. Routed, the SRAM clock pins stand 6 to 68 ps before the register mean at SS.

eco-1: ECO on the routed database (not finished)
------------------------------------------------

``make eco`` (``flow/eco.tcl``) starts from route-1's database and parasitics, frees ``test_mode`` with its at-speed setup out of repair, and then upsizes the 13 SRAM clock buffers to BUFx16f, ``clk_ctrl``'s first delay buffer to BUFx12f and two tree buffers whose loads were over 75 ps, repairs slew (17 buffers on 14 nets, the ``test_mode`` fanout among them), and repairs hold at both corners with the 5 ps margin (213 buffers). Legalization moved only the 249 new and resized cells:

::

   [INFO FLW-0905] ECO: 249 new or resized cells, 82364 cells held in place
   [INFO FLW-0906] ECO: 249 cells moved or new, 1643 with their neighbours, 3940 nets to route again
   [ERROR DRT-1231] Pin u_engine1.u_binarizer.u_residual.g_buffer\[1\].u_buffer.g_word\[7\].word_levels\[23\]$_DFF_P_/SE does not have access point

Incremental detailed routing stopped about 15 minutes in, each time on the same scan flop's SE pin, in three runs: with only the changed nets' wires removed, with the neighbours' wires removed too, and with the new cells kept one site away from old ones. The flop itself did not move, and a hold buffer stands one filler away from it. The cause is not found yet, so the ECO stage is committed but does not finish, and the signed-off files remain route-1's. The misses that it was written to mend stay open in ``signoff/pending`` and in our own checks.

Sign-off run of record
----------------------

The final reports of route-1 were written a second time while the first sign-off run was reading them, so the run was repeated on the files as they now stand, with the ``[[allow]]`` for the AXI4-Lite responses and the two rows of ``signoff/pending``. It wrote ``runs/signoff.csv`` (``--record``) and ended:

::

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        34 of 36 items passed
   SIGNOFF OPEN cabac_top (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those above. Our own checks on the same files gave the same results as before (``make own-checks``), and ``make views`` wrote and checked every hand-off view (slow and fast Liberty, for example ``nal0_tvalid`` and ``axil_rvalid`` clearly faster at FF).
