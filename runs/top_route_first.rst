Top routing: format-table pins off the track grid
==================================================

With the global route clear (``top_route_strap_shadows``), the route stage
went on to detailed routing for the first time at the top, 6 threads, with
the frozen views of the routed slice. It stopped in the first pass of
detailed routing, 3 minutes in::

    Failed to find a path between pin u_format_table.u_ram_low/rd_out[13] and source aps:
    ( 512 529 5 ) (Idx) / ( 135660 322320 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net g_channel\[0\].u_job_sequencer.push_format\[13\] in worker of routeBox ( 131670 319200 ) ( 135660 323190 ).

Three pins of the east half of the format table failed this way, each
reached by its global route over the macro on M6. A second run with M5 and
M6 over both halves closed to the global router (``flow/lxc/route_guides.tcl``,
taken out again before detailed routing) failed on the same edge, now from
the channel side on M4::

    Failed to find a path between pin u_format_table.u_ram_low/rd_out[12] and source aps:
    ( 197 507 3 ) (Idx) / ( 131670 322188 ) (coords)

Diagnosis
---------

The macro pins are 24 nm squares on M4, 144 nm apart, with their centres
12 nm past a multiple of 48 nm from the macro's corner, like the top's M4 and
M5 tracks. The floorplan put both halves at y = 320.38 um, 28 nm off that
grid, so no M4 track crossed any pin, and the east half also stood 11 nm off
the M5 grid. Pin access still found off-track points for every pin, but in
the crowded east side of the pin channel the router could not reach three
of them. The slices had needed the same alignment (``top_route_pin_access``).

Fix
---

The floorplan now places both halves on the M4 and M5 track grid (east half
at (134.400, 320.400) um, west half ending at x = 124.392 um, a channel of
10.008 um), and every pin centre lies on a track. The route guides of the
second run stay: they keep the global routes to the pins in the channel.

Run
---

Floorplan, placement, tree and route stage again (``make`` with
``SLICE_VIEWS=build/views/slice_r1``):

=========================  ================  ================
figure                     previous tree     this run
=========================  ================  ================
WNS at placement, SS       +61.6 ps          +105.1 ps
WNS after the tree, SS     +8.7 ps           +41.2 ps
hold after the tree        20.3 / 3.9 ps     17.7 / 4.5 ps
top registers, SS          498.4 to 601.4    500.7 to 567.8 ps
WNS at global route, SS    +27.7 ps          +22.2 ps
hold at global route       23.6 / 4.8 ps     19.3 / 5.0 ps
cells at global route      3,374 um2         3,459 um2
global route overflow      0 (3 rounds)      0 (5 rounds)
=========================  ================  ================

The pins that stopped the earlier runs routed in the first pass. The detailed
route then came down from 12,228 markers after its first pass to 104 after
the 9th, 28 after the 21st, 24 after the 32nd and 19 after the 41st::

    [INFO DRT-0199]   Number of violations = 24.
    Viol/Layer          M2     M3     M4     M5
    EOL                  2      1      0      0
    Metal Spacing        2      1      1      1
    Short                4      1      2      0
    eolKeepOut           6      3      0      0

At about two minutes a round it would have run on to its 64th round for
another forty minutes, past the time we had, so it was stopped in its 43rd
round, with 19 markers after the 42nd, and no
routed database, fill, parasitics, ECO stage, GDS or sign-off run exists
for this pass. Where the 24 markers lie was not read, since the router
writes its report only at the end.

Where the markers lie
---------------------

A second detailed route of the same global-route database
(``5_1_grt.odb``, the format table's global-route obstructions removed as
the route stage does, 6 threads, capped at 30 rounds) was run to read the
router's interim reports. It was stopped after its 15th round to end the
session between runs, so it gives no routed database either::

    round 5:  166 markers, 93 of them within 3 um of (258.8, 172.5) um
    round 10: 109 markers, 103 of them within 3 um of (258.8, 172.5) um
    round 15:  68 markers,  67 of them within 3 um of (258.8, 172.5) um

That point is the inner corner of the notch: the rows of the strip end there
in a column of edge taps, and the area outside the die is an obstruction on
every layer. Most markers are shorts and end-of-line keep-outs on M2 to M4
between wires that turn round the corner and the obstruction, for example::

    violation type: Short
        srcs: obstruction: ... net:net37137
        bbox = (258.8220, 172.6740) - (258.8270, 172.6920) on Layer M2

The cells nearest the corner are repeaters and ``u_spine3`` job registers,
so the corner gathers the strip's traffic towards slice 3.

What was not run
----------------

* The ECO stage, fill, GDS, the hand-off views and the full ``signoff`` run
  of the top.
* The project's own top checks (clock slew, trunk layers, SLVT share, the
  channel widths and flat timing), which read the final database.

Next steps
----------

* The markers sit at the notch's inner corner. Keep wires and cells a few
  tracks off the corner, for example a small routing and placement keep-out
  round it, or a derate on the gcells that it cuts, so that the router does
  not turn round the obstruction's vertex.
* Let the route stage end detailed routing after a set number of rounds and
  leave the last markers to the ECO stage, which routes every net with a
  marker again.
