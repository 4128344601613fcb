Top: the slew repair step at the top, with the slice of ``slice_signoff_r6``
===========================================================================

The top's database is that of ``top_signoff_r5`` after its ECO, reroute and
hold-cell steps (6 threads, run with the views of ``slice_signoff_r4``). The
two steps that make now runs after them were run on it by hand, 6 threads,
with the final views of ``slice_signoff_r6``::

    BLOCK=lxc openroad -no_init -exit -threads 6 -log build/flow/lxc/eco_slew.log flow/eco_slew.tcl
    BLOCK=lxc openroad -no_init -exit -threads 6 -log build/flow/lxc/eco_reroute_final.log flow/eco_reroute.tcl

The GDS was then streamed with the Makefile's command and the slice's GDS of
``slice_signoff_r6``. The steps before them are the same files as in
``top_signoff_r5``; the reroute step now routes through the shared retry
procedure of ``flow/eco_route.tcl``, which changes nothing where the router
finds every access point. A clean ``make signoff`` runs every top stage at
one thread count with the slice's final views, and its top differs from this
one (see the end-to-end run in the run table).

The slew step
-------------

From ``build/flow/lxc/eco_slew.log``::

    eco_slew: 9 nets near the limits, WNS 23.9 ps at SS, hold 4.1 ps at FF
    eco_slew: net39745 wire39751 BUFx2_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL, 84.0 to 55.0 ps
    eco_slew: net39734 load_slew39740 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, 68.5 to 49.2 ps
    eco_slew: net39662 wire39668 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, 68.0 to 49.9 ps
    eco_slew: net39750 wire39756 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, 65.2 to 49.6 ps
    eco_slew: net39701 wire39707 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, 63.6 to 48.4 ps
    eco_slew: net39751 load_slew39757 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, 63.2 to 54.9 ps
    eco_slew: g_channel\[3\].u_job_sequencer.job_data\[185\] _11340_ INVx6_ASAP7_75t_R to INVx6_ASAP7_75t_SL, 62.1 to 53.7 ps
    eco_slew: net39718 wire39724 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, 61.2 to 46.7 ps
    eco_slew: net39756 wire39762 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, 61.0 to 46.3 ps
    eco_slew: 14 nets routed again
    eco_slew: after, 0 nets near the limits, WNS 23.9 ps at SS, hold 4.1 ps at FF, 0 router markers
    eco_reroute: no markers left

The repeaters in the strip under the notch took one or two sizes more. A
trial run of the first version of the step, which skipped nets with
bracketed names, left ``job_data[185]`` at 62.0 ps in a sign-off run that
was stopped before its DRC (``--out build/signoff/lxc_prov``); it passed every
other group but the drop.

Sign-off
--------

``signoff run signoff/lxc.toml -j 8 --record --out build/signoff/lxc``
(39 minutes, beside a CI run)::

    PASS  slack        36 of 36 items passed, 118 s
    PASS  electrical   13 of 13 items passed, 118 s
    PASS  lvs          7 of 7 items passed, 704 s
    OPEN  ir           0 of 2 items passed, 722 s
            fail drop/VDD: 4.252 % (at most 1.5), 29.8 mV at u_slice1 (202.896, 82.977) [open: tool: ...]
            fail drop/VSS: 5.0033 % (at most 1.5), 35 mV at u_slice3 (451.008, 82.593) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1089 s
    OPEN  drc          3 of 4 items passed, 2317 s
            fail rule/M4.W.3: 2761 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=3445 wire_length_um=2.9764e+05 power_mw=512.36 period_ns=1 setup_slack_ns=0.023894 hold_slack_ns=0.003594 ...
    SIGNOFF OPEN lxc (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The data slew now passes at every corner in both modes (worst 58.7 ps at SS),
and with the slice at SIGNOFF PASS the ``levels`` item passes. Setup is
+23.9 ps at SS and hold +3.6 ps at FF, as before. What stays open is the two
``tool:`` rows, tried again on this run with the same figures: the drop
analysis that feeds each slice pin at one point, and the DRC deck that
reads the slice's via pads without the tile-buffer macros' pins.

Own scripts
-----------

``make -k clock-slew-lxc trunk-report-lxc slvt-share-lxc floorplan-figures
flat-timing ir-spread-lxc``::

    clock_slew: lxc SS func: 0 of 3484 clock-tree pins over 40 ps, worst 39.0 ps
    trunk_report: lxc: 78 trunk nets, 3250.7 um of wire, 96.2% on M6 and M7
    slvt_share: lxc: SLVT 8.3% of the cells, limit 32%
    floorplan_figures: lxc_slice passed
    floorplan_figures: lxc passed
    flat_timing: SS func: worst setup slack 16.1 ps
    flat_timing: SS func: worst hold slack 20.9 ps
    flat_timing: SS func: core_clk late arrivals over 28055 pins from 501.9 ps ... to 585.5 ps ..., spread 83.6 ps
    flat_timing: FF func: worst hold slack 0.3 ps
    flat_timing: FF func: core_clk late arrivals over 28055 pins ... spread 65.0 ps
    ir_spread: VDD worst drop 1.50% (10.5 mV) at clkbuf_lone_2 (311.3100, 173.6100) over 266544 instances, limit 1.5%
    ir_spread: VSS worst drop 1.61% (11.3 mV) at clkbuf_lone_2 (311.3100, 173.3400) over 266544 instances, limit 1.5%
    ir_spread: lxc FAILED with 1 faults

Flat timing passes in both modes at SS and FF (shift as well), with the
skew across the hierarchy at 83.6 ps at SS. Our own drop analysis, which
stands in for the ``tool:`` drop rows, misses the limit at one clock buffer
in the strip under the notch. It gave the same on the final database of
``top_signoff_r5`` (``build/checks/own_top_r5.out``, 266,543 instances);
that run's record quoted 1.38% and 1.48% from an earlier database of the run
(267,315 instances), so the drop was taken there as passing. It is now a
pending row of its own (``ir_spread_lxc``).

The scan shift simulation on both final databases (``make -k
scan-shift-lxc_slice SCAN_STAGE=6_final``, then ``scan-shift-lxc``)::

    SCAN END chains=8 errors=0
    SCAN SHIFT PASS: lxc_slice, 8 chains
    SCAN END chains=5 errors=0
    SCAN SHIFT PASS: lxc, 5 chains

The four-state reset simulation reads the RTL only; it passed in the CI run
of commit abe35f9.

What is still open
------------------

* The top's drop in the strip under the notch (our own analysis, 1.61% on
  VSS) and the two ``tool:`` rows.
* This top is not what ``make signoff`` builds from a clean checkout (run
  ``make_signoff_clean``).
