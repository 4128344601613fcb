Top: H-tree legs, the tree held through routing, and a reroute of the ECO's marked nets
=====================================================================================

The top was built from its floorplan with the current slice abstract, on 6
threads, with ``make NO_ECO=lxc_slice SLICE_VIEWS=build/views/slice_r4 -o
build/flow/lxc_slice/lxc_slice.lef route-lxc``. Those are the views of
``slice_signoff_r4``, whose abstract equals that of ``slice_signoff_r5``
line for line. The GDS was then streamed again with the slice GDS of
``slice_signoff_r5``, and sign-off took that run's views.

Changes
-------

* The two legs of each half of the H-tree shared one 138 um net. In
  ``top_signoff_grid`` the router put 54 um of the west one on M4, since the
  strip's M6 tracks are mostly taken, and its far end saw 50.9 ps at SS. The
  legs now get repeaters at half the trunk spacing.
* The tree cells are held in place from the first global route to the end of
  the route stage's repairs, as in the slice.
* The scan input hold step of ``slice_signoff_r4`` runs here too. It walked
  into a slice at first and put a delay cell at the slice's origin, 463 ps of
  slew into ``u_slice0/scan_in[7]`` (a trial run with the previous slice
  views). A chain into a hardened block is now left to that block.
* A trial ECO with a 20% slew margin added load and wire buffers to the
  ``entry_valid`` path into the channel 3 job queue, and setup came out at
  -10.2 ps. The margin stays at 10%.

The ECO's detailed route stalled at 161 markers, mostly shorts on M2 in the
strip under the notch, unchanged from its fourth round to its sixteenth::

    [INFO DRT-0199]   Number of violations = 161.

A new step (``flow/eco_reroute.tcl``, run by make after the ECO) takes the
nets named in the marker report, destroys their wires and routes them again
from fresh guides, while every other wire stays::

    eco_reroute: round 1, 225 nets routed again, 0 markers left

Figures
-------

==================================  =====================  =====================
figure                              top_signoff_grid       this run
==================================  =====================  =====================
WNS after the tree, SS              +79.0 ps               +64.7 ps
WNS at global route, SS             +44.8 ps               +19.8 ps
routed WNS, SS                      +65.4 ps               +22.0 ps
routed hold, FF                     -7.9 ps                -2.6 ps
routed slew misses (flow)           183                    96
after the ECO: WNS, SS              +18.9 ps               +23.9 ps
after the ECO: hold, SS / FF        23.6 / 5.0 ps          23.5 / 5.0 ps
after the ECO: markers              0                      161, then 0
clock slew, worst at SS             50.9 ps (2 pins)       39.0 ps (none over)
trunk wire on M6 and M7             94.99%                 96.2% of 3,251 um
SLVT share                          8.3%                   8.3%
==================================  =====================  =====================

Sign-off
--------

A first sign-off run of that database (``--out build/signoff/lxc``, stopped
after 17 minutes once the next step was ready) passed ``slack`` in every mode and corner, but our flat timing failed
once::

    flat_timing: SS func: worst setup slack -36.8 ps
    FAIL setup slack -36.8 ps at SS func

The path ran from ``ch1_wr_ready`` through an HB3xp67 hold cell of the top's
route stage (86 ps at SS), the port buffer and the slice's enable tree to
``u_slice1/u_merge.ch_wr_data[263]``. The other three channels had a BUFx2
there, and their paths passed. The top's own run reads the slice's timing
view, and flat timing counts the port budget from the mean over the
registers of both levels (565 ps at SS against the top's 523 ps), so only
flat timing saw the miss. The hold cell left 26.9 ps of hold at FF.

A last ECO step (``flow/eco_hold_cells.tcl``, run by make after the
reroute) turns a delay cell between an input port and its port buffer into a
BUFx2 where the path has less than 100 ps of setup slack and hold keeps its
5 ps margin, and routes its two nets again::

    eco_hold_cells: hold39514 HB3xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R, hold 10.2 ps
    [INFO DRT-0199]   Number of violations = 0.

A trial of the same step without the setup window swapped 431 of the top's
1,765 port delay cells and left many at 5 to 10 ps of hold, so the window
keeps the change to the paths that need it.

The final database was signed off with
``signoff run signoff/lxc.toml -j 8 --record --out build/signoff/lxc_r5``
(36 minutes, drc most of it), with the passed groups left out::

    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 15 pins over; worst _16280_/A 0.084 ns (at most 0.06), wire39751/Y 0.07574 ns (at most 0.06)
            fail slew/func/TT: 1 pins over; worst _16280_/A 0.06403 ns (at most 0.06)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.2517 % (at most 1.5), 29.8 mV at u_slice1 (202.896, 82.977)
            fail drop/VSS: 5.003 % (at most 1.5), 35 mV at u_slice3 (451.008, 82.593)
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 2761 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    FAIL  levels       0 of 1 items passed
            fail lxc_slice: build/signoff/lxc_slice/report.json says FAIL
    figures: ... power_mw=512.33 period_ns=1 setup_slack_ns=0.023879 hold_slack_ns=0.003605 ...
    SIGNOFF FAIL lxc (not signed off): 25 passed; failed: levels; open: ir, drc, electrical

Timing passes in both modes at every corner (setup +23.9 ps at SS, hold
+3.6 ps at FF), and so do the macros (the abstract is the current one),
crossings, the gate-level bench, LVS and routing. The ``levels`` item failed
only because the slice's whole run on file was the one that read FAIL on
its stale slew rows. The slice was signed off again with the rows brought
up to date (SIGNOFF OPEN), and the item alone then read OPEN::

    OPEN  levels       0 of 1 items passed
            fail lxc_slice: build/signoff/lxc_slice/report.json says OPEN [open: listed at the block's level]

With that, every item of the top either passes or stands open in
``signoff/pending``.

The own checks on the final views (``make -k own-checks``, the scan shift
on both final databases and the four-state simulation)::

    flat_timing: SS func: worst setup slack 16.2 ps
    flat_timing: FF func: worst hold slack 0.6 ps
    flat_timing: SS func: core_clk late arrivals over 28055 pins ... spread 83.3 ps
    clock_slew: lxc SS func: 0 of 3484 clock-tree pins over 40 ps, worst 39.0 ps
    trunk_report: lxc: 78 trunk nets, 3250.7 um of wire, 96.2% on M6 and M7
    slvt_share: lxc: SLVT 8.3% of the cells, limit 32%
    ir_spread: VDD worst drop 1.38% (9.7 mV) at clkbuf_leaf_24_clknet_register_tap (329.0220, 173.0700) over 267315 instances, limit 1.5%
    ir_spread: VSS worst drop 1.48% (10.3 mV) at u_spine2.job_data\[106\]$_DFF_P_ (312.3090, 173.3400) over 267315 instances, limit 1.5%
    SCAN SHIFT PASS: lxc, 5 chains
    FOURSTATE PASS

Every flat check passes in both modes at SS and FF. The slice's own checks
are in ``slice_signoff_r5``.

What is still open
------------------

* 15 pins over the data slew limit at SS and one at TT, all in the strip
  under the notch within 40 um west of its corner.
* The drop and DRC items, where the command is at fault (``tool:`` rows).
