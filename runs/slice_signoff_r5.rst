Slice: delay cells at the scan chain heads, and the full sign-off run
=====================================================================

The slice of ``slice_signoff_r4`` was built again from its placement with
``make THREADS=8 NO_ECO=lxc_slice route-lxc_slice``. The tree stage is the
same as in that run (the same 655 delay cells and 645 hold cells, the same
figures). The only change is in the route stage's scan input repair: each
chain head that the flow sees less than 15 ps over its hold need now gets an
HB2xp67 of its own::

    scan input hold: 4 chain heads given a delay cell

Sign-off
--------

``signoff run signoff/lxc_slice.toml -j 6 --record --out build/signoff/lxc_slice``
(14 minutes)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/TT: 19 pins over; worst _51273_/A2 0.06452 ns (at most 0.06), _51266_/A2 0.06452 ns (at most 0.06)
            fail slew/func/FF: 21 pins over; worst _51273_/A2 0.06644 ns (at most 0.06), _51266_/A2 0.06644 ns (at most 0.06)
            fail slew/func/SS: 77 pins over; worst _51273_/A2 0.06904 ns (at most 0.06), _51266_/A2 0.06904 ns (at most 0.06)
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=123.99 period_ns=1 setup_slack_ns=0.016318 hold_slack_ns=7.8e-05 ...
    SIGNOFF FAIL lxc_slice (not signed off): 27 passed; failed: electrical

Every item but the slew passes, hold in both modes included (+0.08 ps at FF,
the least margin of any run so far). The slew rows of ``signoff/pending``
were written for the previous run, so the verdict is FAIL. With the rows
brought to these figures, the electrical group alone reads OPEN
(``--only electrical``)::

    SIGNOFF PARTIAL lxc_slice (not signed off): 0 passed; open: electrical

The whole run was then repeated with the same command, so that the top's
``levels`` item finds a current report (14 minutes)::

    SIGNOFF OPEN lxc_slice (not signed off): 27 passed; open: electrical

The worst pins are now on the ``ch_wr_ready`` enable tree in the south-east
corner: ``net52038``, one BUFx24 driving 49 OA21 and NAND2 inputs, 45 fF in
all, which came out of routing at 69 ps at SS and 66 ps at FF. In
``slice_signoff_r4`` the same placement and tree routed that net within the
limit. The other misses are placement buffers and register outputs within
9 ps of the limit. The detailed route of the two runs differs, since the four
new cells change the router's work areas, and this one came out with more
misses (77 against 46 at SS, and some at TT and FF, where r4 had none).

==================================  ==================  ==================
figure                              slice_signoff_r4    this run
==================================  ==================  ==================
routed WNS, SS (flow)               +8.1 ps             +6.8 ps
setup, SS (sign-off)                +17.8 ps            +16.3 ps
hold, worst (sign-off)              -0.85 ps            +0.08 ps
data slew at SS / TT / FF           46 / 0 / 0 pins     77 / 19 / 21 pins
worst data slew at SS               66.2 ps             69.0 ps
clock slew at SS (own script)       5 pins, 44.5 ps     4 pins, 42.2 ps
clock slew at TT / FF               3 / 2 pins          0 / 0 pins
trunk wire on M5 and M6             94.4%               94.5%
SLVT share                          7.1%                7.1%
cell area                           7,199 um2           7,200 um2
power (workload)                    124.0 mW            124.0 mW
==================================  ==================  ==================

The abstract is the same as that of ``slice_signoff_r4``, line for line, so
the top's floorplan and stages, run with that run's views, stand for this
slice too.

What is still open
------------------

* The data slew at all three corners. A routed ECO would suit these few,
  scattered misses, but the slice's ECO still reroutes over 6,000 nets and
  stops on pins without access points. An ECO that holds every unchanged
  cell, and a slew margin on high-fanout nets in the route stage, are the
  next steps.
* Four leaf buffer inputs over the clock slew limit at SS, on a net whose
  placement estimate was 29.4 ps. A lower tree margin (30 ps) was tried in
  ``slice_signoff_r4`` and stopped global routing.
* The trunk share, 94.5%, where the rest is pin access on the lower layers.
