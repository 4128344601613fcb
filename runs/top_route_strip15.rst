Top routing: a 15 um strip under the notch, and the first full sign-off run
============================================================================

The first top route (``top_route_first``) stopped with its router markers
at the notch's inner corner. We counted the global routes that cross the
vertical line 1.5 um east of the corner, below the notch, in its
5_1_grt.odb::

    M2 233   M4 196   M6 119     (548 nets)
    row 298: M2=16 M4=12 M6=8    (0.57 um routing cells, about 16, 12 and 9 tracks)

Every horizontal track of the 11 um strip was taken there, since the global
route ran without a derate. The detailed router cannot close a corner at
100% of its tracks.

Fix
---

* The strip under the notch is 15 um (``flow/lxc/floorplan.tcl``), so the
  die grows to 529.74 x 353.16 um, with the notch at (264.87, 176.58) um.
* The top's route derate is 10% again, and the route stage takes a round
  limit (40 at the top) so that a route that does not close goes on to the
  ECO stage.

At 15 um the same line is crossed by 548 nets over 27 routing rows, at most
12 of about 16 M2 tracks in a row and 60% on average.

Run
---

Synthesis to GDS with the frozen slice views of ``slice_signoff_regrid``,
6 threads::

    [INFO DRT-0199]   Number of violations = 8789.   (first pass)
    [INFO DRT-0199]   Number of violations = 893.
    [INFO DRT-0199]   Number of violations = 484.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:10:33, elapsed time = 00:13:55

=============================  ===================  ===================
figure                         top_route_first      this run
=============================  ===================  ===================
WNS after the tree, SS         +41.2 ps             +77.8 ps
WNS at global route, SS        +22.2 ps             +65.9 ps
hold at global route           19.3 / 5.0 ps        23.6 / 4.9 ps
detailed route                 19 markers, stopped  0 markers, 5 rounds
routed WNS, SS                 none                 +70.2 ps
routed hold, SS / FF           none                 21.8 / -10.0 ps
routed slew misses             none                 128
after the ECO: WNS, SS         none                 -0.9 ps
after the ECO: hold, SS / FF   none                 23.1 / 3.9 ps
after the ECO: slew misses     none                 21 (worst 78 ps)
after the ECO: markers         none                 0
=============================  ===================  ===================

The ECO inserted 347 slew buffers and 875 hold buffers, mostly on the
channel inputs of the slices, and routed 4,586 nets again.

First full sign-off run
-----------------------

``signoff run signoff/lxc.toml -j 6`` on this run's GDS (about 15
minutes), with the project's own top scripts beside it::

    FAIL  crossings    5 of 7 items passed
            fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_slice3.scan_in[7] (core_clk)
            fail other/core_rst_n: core_rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  placement    3 of 4 items passed
            fail taps: 37.368 um (at most 30), from input31323 at (38.394, 1.08) to a tap; 104 cells are too far
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 21 pins over; worst wire39286/A 0.07795 ns (at most 0.06)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.000862 ns (at least 0), u_spine3.top_csr_rdata[7]$_DFF_P_/QN to u_registers.access_rdata[7]$_SDFFCE_PN0P_/D
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload,seed=1: fails from seed3, ones: BENCH FAIL at 5.2 ns: unexpected flit 7120a365cfe93a08 on ring_out
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 10.421 % (at most 1.5), 72.9 mV at u_slice1 (202.896, 82.977)

Everything else passed, among it lvs, routing, equiv, rtl, power, grid and
the corners. The own scripts passed the clock slew (worst 39.0 ps at SS),
the trunk layers (96.2% on M6 and M7), the SLVT share (8.2%) and the channel
widths (10.08, 9.94 and 10.08 um), but flat timing failed::

    flat_timing: SS func: core_clk late arrivals over 28055 pins from 467.3 ps (u_format_table.address[2]$_DFFE_PP_/CLK)
                 to 574.4 ps (u_slice0/u_sequencer.job_remaining[13]$_DFFE_PP_/CLK), spread 107.1 ps
    FAIL core_clk skew 107.1 ps over the late arrivals at SS func, above 100 ps

Diagnosis and fixes
-------------------

* Crossings: the slices' scan inputs are asynchronous in ``func`` at the
  top, where the slice's timing view does not show that ``scan_en`` deselects
  them, and the shift-mode reset entry matched nothing. The first now has an
  entry of scheme ``other`` with that reason, and the second is gone.
* Taps: the ECO set every cell back to PLACED before legalising, so the
  detailed placer moved taps out of the bottom rows to make room for hold
  buffers. The ECO now holds every unchanged cell through legalisation and
  frees only the resized ones.
* Slew and setup after the ECO: the new buffers' wires came out up to 30%
  slower than estimated once routed. The ECO's repairs keep a slew margin of
  25% and a setup margin of 10 ps.
* Gate-level bench: from a random or all-ones start, the ring node's output
  register shows its power-on value at the first ring edges, before the
  reset reaches it through its synchroniser. The bench's monitor took the
  output as known from time zero. It now starts with the output open, as it
  does for the first edges of every later reset. The gate-level runs then
  pass (24 of 24, on this run's netlists).
* Skew: the earliest sink is a lone register that the tree builder hung on a
  level of buffers that also drives leaf buffers, one stage ahead of the
  rest. The next earliest sink arrives at 501.3 ps. The top's tree script now
  gives each such register a leaf buffer of its own.
* Drop: the analysis feeds each slice's 124 mW into one node of each of its
  28 M6 supply pins, at the pin's middle. Apart from that, the top's own cells
  in the port-buffer strip dropped 6.2%, so the M8 and M9 mesh of 1.6 um
  straps every 40 um is too thin for slices that draw 7 W/mm2. See
  ``top_signoff_grid`` for the new grid.

What was not run
----------------

The hand-off views of this run, the drc item (left out by the command
after the failures above), and the scan shift simulation of the top.
