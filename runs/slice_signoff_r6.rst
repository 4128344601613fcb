Slice: a slew repair step on the routed database, and the full sign-off run
==========================================================================

The routed slice of ``slice_signoff_r5`` (the same route stage, the same
database) now goes through the ECO stage with two steps, run by
``make THREADS=8 build/flow/lxc_slice/6_final.gds build/flow/lxc_slice/lxc_slice.lef``:
``flow/eco_slew.tcl``, then ``flow/eco_reroute.tcl``. ``NO_ECO`` is no longer
given for the slice.

The slew step
-------------

The step reads the final database and its extracted parasitics at SS and FF
in a session of its own, takes every data net whose loads see over 59 ps and
every clock-tree net over 39.6 ps, and repairs each at its driver on the
wires it has: the same cell in SLVT first, which keeps the outline, pins and
wires; then larger buffers in the driver's flavour and in SLVT; and for a
buffer that misses at every size, a copy of itself fed from the same net that
takes the far half of the loads. A change stands only if the net's loads come
to 57 ps (data) or 39.4 ps (clock), the driver keeps its hold (no lower than
5 ps or than before) and setup (no lower than 10 ps or than before), and the
block's worst setup at SS and hold at FF do not fall below zero. Only resized
and new cells move, with a free site on either side; swapped twins keep their
wires. From ``build/flow/lxc_slice/eco_slew.log``::

    eco_slew: 38 nets near the limits, WNS 16.2 ps at SS, hold 0.1 ps at FF
    eco_slew: net52038 place52047 BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_L and a clone, whose loads reach 21.1 ps, 69.0 to 37.9 ps
    eco_slew: net60468 place60477 BUFx5_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, 67.4 to 54.9 ps
    eco_slew: _03495_ u_ingress.s0_line\[136\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, 65.9 to 56.8 ps
    eco_slew: net59714 place59723 BUFx6f_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, 65.5 to 55.0 ps
    eco_slew: net60895 place60904 BUFx5_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 64.4 to 57.0 ps
    eco_slew: u_ingress.fixed\[96\] _46034_ XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_SL, 64.0 to 46.1 ps
    ...  (30 more SLVT twins)
    eco_slew: clknet_5_9_0_core_clk kept at 39.8 ps, no candidate meets 39.4 ps (last: slew 38.0 ps, hold 3.1 ps, ...)
    eco_slew: clknet_5_22_0_core_clk clkbuf_5_22_0_core_clk BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 42.2 to 39.2 ps
    eco_slew: 11 nets routed again
    eco_slew: no access point on u_ingress.s1_data\[77\]$_DFF_P_, 19 nets within 0 um of it routed again
    eco_slew: after, 1 nets near the limits, WNS 14.0 ps at SS, hold 1.4 ps at FF, 47 router markers
    eco_reroute: round 1, 32 nets routed again, 0 markers left

37 nets changed: 32 drivers took their SLVT twins, four buffers a larger
size, and the ``ch_wr_ready`` enable buffer (one BUFx24 into 49 gates) a copy
of itself for the far half of them. ``clknet_5_9_0`` stays at 39.8 ps, under the limit,
since its only repair lowered the driver's hold below the margin.

Three faults of the step were found on the way, in trial runs that were not
kept:

* The first version parsed the timer's report by pin name and skipped every
  net whose name has bus brackets, since the timer reads them as patterns
  and the database escapes them. Sign-off then found 10 pins over 60 ps on
  seven such nets. A name that neither finds now stops the step. The route
  stage's own slew steps (``slew_violators`` in the slice's route steps)
  parse the same way and still skip those nets; that is left open.
* A net kept its wires when its driver took a larger master at the same
  origin, since only names and locations were compared. A cell's outline is
  now part of the comparison (its master without the flavour).
* The detailed route stopped with DRT-1231 on the scan-enable pin of
  ``u_ingress.s1_data[77]``, 80 um from every change, also after that
  register's own nets lost their wires. Each further attempt now frees a
  wider patch (``flow/eco_route.tcl``); the register's neighbours' 19 nets
  served.

The reroute step's own figures after its extraction (``eco_report.txt``) are
WNS +17.7 ps at SS, hold +0.4 ps at FF and no slew miss; sign-off's follow.

Sign-off
--------

``signoff run signoff/lxc_slice.toml -j 6 --record --out build/signoff/lxc_slice``
(15 minutes)::

    FAIL  electrical   13 of 19 items passed, 415 s
            fail pending/slew/func/SS: nothing fails under the pending row lxc_slice:electrical:slew/func/SS: remove the row
            ... (the same for shift/SS, func/TT, shift/TT, func/FF, shift/FF)
    PASS  slack        36 of 36 items passed, 416 s
    PASS  drc          3 of 3 items passed, 790 s
    PASS  ir           2 of 2 items passed, 850 s
    PASS  mutants      2 of 2 items passed, 914 s
    figures: ... cell_area_um2=7200.3 wire_length_um=4.0751e+05 power_mw=123.99 period_ns=1 setup_slack_ns=0.016482 hold_slack_ns=0.000216 ...
    SIGNOFF FAIL lxc_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The data slew passes at every corner in both modes. The only failures are
the six pending rows that nothing fails under any more. With those rows and
the clock slew row taken out of ``signoff/pending``, the whole run was
repeated with the same command:

(15 minutes)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7200.3 wire_length_um=4.0751e+05 power_mw=123.99 period_ns=1 setup_slack_ns=0.016482 hold_slack_ns=0.000216 ...
    SIGNOFF PASS lxc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice passes ``signoff`` outright, for the first time. Of the project's
own scripts, the trunk share still misses (below); the slice's rows of the
flat timing across the hierarchy are in ``top_signoff_r6``.

Own scripts on this database (``make -k clock-slew-lxc_slice
trunk-report-lxc_slice slvt-share-lxc_slice``)::

    clock_slew: lxc_slice SS func: 0 of 7235 clock-tree pins over 40 ps, worst 39.8 ps
    clock_slew: lxc_slice TT func: 0 of 7235 clock-tree pins over 40 ps, worst 35.7 ps
    clock_slew: lxc_slice FF func: 0 of 7235 clock-tree pins over 40 ps, worst 35.5 ps
    (the same in shift)
    On the trunk layers M5 and M6: 94.1%, against at least 95%.
    slvt_share: lxc_slice: SLVT 7.2% of the cells, limit 32%

==================================  ==================  ==================
figure                              slice_signoff_r5    this run
==================================  ==================  ==================
setup, SS (sign-off)                +16.3 ps            +16.5 ps
hold, worst (sign-off)              +0.08 ps            +0.22 ps
data slew at SS / TT / FF           77 / 19 / 21 pins   0 / 0 / 0 pins
clock slew at SS (own script)       4 pins, 42.2 ps     none, 39.8 ps
trunk wire on M5 and M6             94.5%               94.1%
SLVT share                          7.1%                7.2%
cell area                           7,200 um2           7,200 um2
power (workload)                    124.0 mW            124.0 mW
==================================  ==================  ==================

The abstract is the same as that of ``slice_signoff_r5`` line for line; the
timing views differ by the repaired drivers.

What is still open
------------------

* The trunk share, 94.1%: the larger buffer on ``clknet_5_22_0`` moved, and
  its two trunk nets were routed again with more pin access on M2 to M4.
* The route stage's slew steps skip nets with bracketed names (see above).
