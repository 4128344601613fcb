Slice: rebuilt with the new power grid, and its second full sign-off run
========================================================================

The slice was rebuilt with ``make route-lxc_slice`` at 8 threads, from
synthesis, with the supply grid of ``slice_power_grid``, the scan inputs'
hold repaired under the shift mode's port timing, tree buffers from BUFx16f
with upsizing, and M2 and M3 at a global-route adjustment of 0.15.

Route
-----

Clock tree: setup skew 89 ps in the placement estimate, 8 tree buffers
upsized, WNS -62.9 ps at SS on ``ch_wr_ready`` into the write-data
registers, as in earlier runs before repair on global routes. Global route::

    M2  35.64%  0 overflow    M3  58.46%  0    M5  25.41%  0    M6  7.35%  0

After repair on global routes WNS +0.7 ps, hold 23.7 / 4.1 ps at SS / FF,
130 slew misses in the estimate. Detailed routing ended with no markers::

    [INFO DRT-0199]   Number of violations = 0.
    wns_ss_ps 5.0   hold_ss_ps 22.0   hold_ff_ps 1.3   slew_violations 235   drc 0

ECO
---

The ECO stage on that database (8 threads) buffered the 235 slew misses and
added hold cells::

    [INFO RSZ-0038] Inserted 232 buffers in 248 nets.
    [INFO RSZ-0032] Inserted 142 hold buffers.
    eco: 2230 nets rerouted

Its first try stopped in the incremental global route after 30 minutes
(``GRT-0232 Routing congestion too high``). With that route allowed to
leave congestion, the detailed router stalled::

    [INFO DRT-0195] Start 6th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1890.
    [INFO DRT-0195] Start 7th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1890.

and was stopped. Buffering the same misses at global route instead, before
detailed routing, found 954 misses at a 20 ps margin, inserted 1,174
buffers, and sat in the incremental global route on the ingress corner; it
was stopped and taken out of the route stage. The final views of this pass
are therefore the routed database before the ECO, copied to the final names
by hand, as in ``slice_signoff_first``. The slew misses stay open.

Sign-off
--------

``signoff run signoff/lxc_slice.toml --record -j 6`` (11.8 minutes)::

    SIGNOFF OPEN lxc_slice (not signed off): 27 passed; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop now passes, and hold passes at every corner in both modes::

    ir pass 0.36871 % (at most 0.5), 2.58 mV at u_tile_buffer.g_bank[15].u_bank.u_macro (108.928, 143.904)
    ir pass 0.31514 % (at most 0.5), 2.21 mV at u_tile_buffer.g_bank[15].u_bank.u_macro (108.928, 143.136)
    slack pass 0.004394 ns (at least 0), ch_wr_ready to u_merge.ch_wr_data[141]$_DFFE_PP_/D
    slack pass 0.02077 ns (at least 0), scan_in[0] to u_crossbar.bank_data[0]$_DFF_P_/SI
    slack pass 0.001298 ns (at least 0), u_crossbar.bank_row[76]$_DFF_P_/QN to u_tile_buffer.g_bank[7].u_bank.u_macro/waddr_in[1]

The open misses are the data slew rows of ``signoff/pending``::

    fail slew/func/SS: 235 pins over; worst input62286/A 0.1167 ns (at most 0.06), hold64747/Y 0.1166 ns (at most 0.06)
    fail slew/func/TT: 25 pins over; worst _50502_/A 0.0779 ns (at most 0.06)
    fail slew/func/FF: 23 pins over; worst _50502_/A 0.07672 ns (at most 0.06)

At SS most are hold cells (HB2xp67 and HB3xp67) at the channel inputs that
drive the wire to their input buffer. The worst one shows the pattern: the
pin of ``ch_rd_data[150]`` is at x = 14.6 um, its hold cell at (6.2, 1.4) um,
and its input buffer at (1.9, 10.2) um, so the input cells of the read bus
have spread west and north of their pins across the crowded ingress corner.
At TT and FF the worst pins hang on ``wire30852``, the BUFx6f beside the
``ch_wr_ready`` pin, which drives a 60 um wire to the write-enable logic. Power for the workload is 124 mW, of
which 107 mW in the tile-buffer macros; like the drop, it rests on the
typical-only macro models and is an estimate.

The project's own scripts on the same database:

=============================  ==========================================
script                         result
=============================  ==========================================
``slvt-share-lxc_slice``       passes, 7.0% SLVT of 55,012 cells
``scan-shift-lxc_slice``       passes on the final database, 8 chains
``clock-slew-lxc_slice``       fails: 50 pins over 40 ps at SS (63.2 ps at
                               ``clkbuf_leaf_1_core_clk/A``), 40 at TT,
                               40 at FF; was 102 at SS
``trunk-report-lxc_slice``     fails: 91.5% on M5 and M6 against 95%,
                               every trunk net under the trunk rule
=============================  ==========================================

The worst clock slews are nearly the same at FF as at SS, so they come from
wire, on the tree net that feeds nineteen leaf buffers across the ingress
corner. Splitting that net, and keeping the corner's congestion off it, is
the next step for both clock misses.

Picture: ``lxc_slice_final.png``.
