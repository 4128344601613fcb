Slice: route steps for the ingress slew, the tree split and the trunk layers
===========================================================================

The slice was routed again from the clock tree of ``slice_signoff_regrid``
with ``make THREADS=6 NO_ECO=lxc_slice route-lxc_slice``, now with the level
steps of ``flow/lxc_slice/route_steps.tcl``, and signed off with
``signoff run signoff/lxc_slice.toml -j 6``. The pins and the LEF are
unchanged.

Cause
-----

Every channel input passes through an input buffer and one to three hold
cells (HB3xp67 mostly) on its way to its S0 register, each a net of its own.
The read-data pins stand 0.09 um apart, so the 1,700 chain cells and 576
registers fill the ingress corner for 15 um north of the pins, and
legalisation leaves many chain cells far from both neighbours. In the
previous run the chain of ``ch_rd_data[150]`` ran from its pin at x = 14.5 um
through a hold cell at (8.4, 1.9), its input buffer at (2.5, 13.8) and a
second hold cell at (12.2, 4.9) to its register at (14.3, 1.6). A hold cell
reaches about 7 um within 60 ps at SS, a BUFx2 about 22 um. Resizing them
loses the hold delay, and buffering them adds cells that legalisation
scatters in turn: ``repair_design`` with no margin and the hold cells kept
took the global-route estimate from 130 to 172 misses in a trial.

The ingress tree net ``clknet_5_0_0_core_clk`` had one BUFx24 for 18 leaf
buffers over 30 um. The trunk nets ``clknet_5_25_0`` and ``clknet_5_28_0``
came out of the previous route with 58 and 27 um on M3 and M4. Their first
global route lay on M5 and M6. Legalisation after the route stage's repairs
moved their buffers, and the incremental global route then took them onto the
lower layers.

Fix
---

``before_global_route`` splits a tree net that feeds only leaf buffers, has
more than five loads and shows more than 36 ps at them in the placement
estimate. Only the ingress net qualified. Its loads were cut into four groups
along x, each with a BUFx16f at the old driver's place (46.7 ps to 24.5 ps in
the estimate, 14 um of legalisation moves). Drivers placed at the group
centres gave 17.5 ps but moved 300 um of cells, and the route stage then
inserted 224 hold cells instead of 178. The tree cells are then held FIRM
until the end of the stage, and every trunk guide stayed on M5 and M6.

``after_timing_repair`` puts one BUFx12f repeater halfway along a slew miss
longer than 40 um (only the 90 um ``ch_wr_ready`` wire), runs
``repair_design``, setup and hold repair with the chains and the repeater
kept out, and then chooses afresh the order of the cells along each channel
input chain whose wires exceed their drivers' reach, without moving them. A
chain that is within reach keeps its order, since shorter chains lose hold.
Chain cells still over 54 ps are moved onto the line between their source and
their load, and hold is repaired once more. These steps alone, run on the
previous route's global-route database, gave::

    FIG after slew 17 wns_ss 1.2 hold_ss 23.7 hold_ff 5.1 util 53.2

In this run::

    route_steps: clknet_5_0_0_core_clk split into 4 groups, load slew 46.7 ps
    route_steps: 1 long-wire repeaters
    route_steps: 124 of 576 channel input chains reordered
    route_steps: 99 chain cells moved toward their loads

Results
-------

Global route (``grt_report.txt``) gave 60 pins over the slew limit in the
estimate, 46 of them on chain cells, with WNS +10.2 ps and hold 22.4 / 5.0 ps at SS / FF.
Detailed routing ended with no markers, but the routed slews rose again in
the crowded corner::

    wns_ss_ps 8.1  hold_ss_ps 21.5  hold_ff_ps 2.6  slew_violations 212  drc 0

Sign-off (``--out build/signoff/slice_r3``, 14 minutes), with the passed
items taken from its ``report.json``::

    fail slew/func/SS: 212 pins over; worst input62781/A 0.09435 ns (at most 0.06), hold64723/Y 0.09427 ns (at most 0.06)
    slew/func/TT pass: 0 pins over; worst input62781/A 0.0592 ns (at most 0.06)
    slew/func/FF pass: 0 pins over; worst _51310_/A2 0.05837 ns (at most 0.06)
    setup/func/SS pass: 0.008937 ns (at least 0), rst_n to u_registers.uncorrectable_count[3]$_SDFF_PN0_/D
    hold/func/FF pass: 0.002558 ns (at least 0), u_rotator.bank_row[65]$_DFF_P_/QN to u_tile_buffer.g_bank[1].u_bank.u_macro/raddr_in[0]
    SIGNOFF FAIL lxc_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is FAIL only because the TT and FF slew rows of
``signoff/pending`` no longer had anything under them. They are removed, and
the electrical group alone was run again with the new rows
(``--only electrical``)::

    SIGNOFF PARTIAL lxc_slice (not signed off): 0 passed; open: electrical; not run: lock, design, ...

==============================  ======================  ======================
figure                          slice_signoff_regrid    slice_signoff_r3
==============================  ======================  ======================
slew misses, global route       130                     60
data slew, SS                   235 pins, 117 ps        212 pins, 94.4 ps
data slew, TT                   25 pins, 78 ps          0 (59.2 ps)
data slew, FF                   23 pins, 77 ps          0 (58.4 ps)
clock slew, SS                  50 pins, 63.2 ps        31 pins, 57.3 ps
clock slew, TT / FF             40 / 40 pins            24 / 24 pins
trunk wire on M5 and M6         91.5% of 2,716 um       94.0% of 2,749 um
WNS at SS, sign-off             +4.4 ps                 +8.9 ps
hold SS / FF, routed            22.0 / 1.3 ps           21.5 / 2.6 ps
cell area                       7,270 um2               7,276 um2
utilization                     53.2%                   53.3%
SLVT share                      7.0%                    7.0%
static drop VDD / VSS           0.369% / 0.315%         0.369% / 0.315%
==============================  ======================  ======================

The project's own slice checks on the new final views::

    trunk_report: lxc_slice: 64 trunk nets, 2749.1 um of wire, 94.0% on M5 and M6
    clock_slew: lxc_slice SS func: 31 of 7223 clock-tree pins over 40 ps, worst 57.3 ps
    clock_slew: lxc_slice TT func: 24 of 7223 clock-tree pins over 40 ps, worst 54.8 ps
    clock_slew: lxc_slice FF func: 24 of 7223 clock-tree pins over 40 ps, worst 56.7 ps
    slvt_share: lxc_slice: SLVT 7.0% of the cells, limit 32%
    6310 flops in chains, 6310 in the netlist

The shift mode gives the same clock slews. The scan shift passes on the final
netlist.

What is still open
------------------

The fix does not converge for the data slew at SS. The route steps cut the
global-route estimate to 60, and the previous database to 17, but the routed
count of 212 is close to the old 235, since most misses sit just over the
limit (141 of them between 60 and 65 ps). The chain cells themselves are the
problem: as long as 1,700 of them share the ingress corner with the S0
registers, legalisation and the router's detours keep some weak driver on a
long wire. Fewer hold cells there (an earlier clock at the S0 registers, or a
hold budget on the channel inputs) would do more than any ordering.

The ingress tree net no longer appears in the clock slew. The 31 pins over at
SS are the inputs of the macro branch buffers and the level-5 tree buffers in
the macro pin channels, 12 of them on ``clknet_3_7_0_core_clk`` (BUFx24, 33 ps
at its output, 57 ps at its loads over 6 fF of wire). These buffers stand
where they stood in ``slice_signoff_regrid``, and the route of
``clknet_3_7_0_core_clk`` has nearly the same length on each layer (46 um in
both), so they were probably most of the 50 pins over there, which we had read
as loads of the ingress net without checking each pin. The same split at those
nets is the next step.

The trunk guides all lie on M5 and M6 now. The 165 um on M2 to M4 is laid by
the detailed router, about 0.3 um for each of the 499 trunk pins plus a few
3 um detours beside the macro pin channels (``clknet_5_14_0`` and
``clknet_3_3_0``).

With the pending rows edited, the full run was repeated on the same views
in the project's build (``signoff run signoff/lxc_slice.toml -j 6 --record``,
14.6 minutes)::

    OPEN  electrical   11 of 13 items passed, 188 s
    SIGNOFF OPEN lxc_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's flat timing with these views passes (run ``top_signoff_grid``).

Not run: the ECO stage (``NO_ECO=lxc_slice``) and the four-state reset
simulation on these views. The LEF pins and size equal those of the previous
views, and only the west edge of the blanket obstruction moved, by 8 nm,
which the top's ``macros`` check finds (run ``top_signoff_grid``).
