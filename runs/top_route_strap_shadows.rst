Top routing: trunk-rule nets in the shadow of the supply straps
================================================================

The top's global route started from 1,197 overflow on the tree database of
``top_cts_final_slice_pins``. We traced the overflow in the format table's
pin channel and most of it in the strip under the notch to one behaviour of
the global router, moved the clock buffers and one strap pair so that it no
longer applies, and ran the top again from the floorplan to global routing
with the frozen views of the routed slice (``SLICE_VIEWS``), 6 threads.

Diagnosis
---------

The congestion report names one net per routing cell up the pin channel,
with a usage eight times the cell's capacity::

    violation type: Vertical congestion
            srcs: net:clknet_macro_branch_0
            comment: capacity:25 usage:200 overflow:175
            bbox = (133.3800, 339.7200) - (133.9500, 340.2900) on Layer -

A trunk-rule net takes two M6 or M7 tracks (``GRT ndrInfo``: ``NDR cost in
M7 (float/int): 1.5/2``). Where no layer of the net's range has two free
tracks in a routing cell, the router charges a hundred times that cost, so
one net counts 200. The routing cells are 0.57 um wide, and each supply
strap pair blocks its layer over about 1.5 um (M7: VSS 132.408 to 132.952 um,
VDD 133.304 to 133.848 um, plus the rule's spacing), so every M7 pair leaves
two cell columns, and every M6 pair one cell row, with no room for a trunk
net. That is why the router saw no M7 capacity in the pin channel: its one
M7 pair stands over the east macro's clock pin, the leaf buffer beside that
pin (x = 133.8 um) stood under the pair, and the branch net from the
registers 60 um south ran straight up the pair's columns. Across the top,
121 of the 232 clock buffers on trunk-rule nets stood in such a shadow, and
the register tree's nets along the strip ran in the dead rows of its M6
pairs.

What remains is signal congestion at the notch corner (x = 250 to 350 um),
where the two M6 pairs of the strip took a tenth of its M6 tracks.

Probes
------

Global routes on the earlier tree database, with the views of the routed
slice:

==============================================  ===============================
probe                                           overflow
==============================================  ===============================
as built, no extra rounds, 10% derate           1,195 (M7 333, M6 176, M2 490)
format-table leaves from one branch north       1,141 (M7 279)
clock buffers out of the strap shadows          913 (M7 119, M6 127, M2 455)
the same, 20 rounds at 10%                      238, 1,455, 309 after rounds
                                                5, 10, 15; then the router took
                                                the trunk rule off
                                                ``clknet_3_4_0_clknet_register_tap``
and the upper M6 pair cut from the strip        124, 71, 138; trunk rule taken
                                                off ``clknet_4_11_0``
the same at 5%                                  8, 4, then none after 11 rounds
==============================================  ===============================

A placement region that held the job sequencer, register file, ring node
and format-table registers (2,094 cells) in the north-west quarter stopped
global placement at once (``GPL-0304 RePlAce diverged at initial
iteration``). The placer counted every fixed cell of the die, the slices and
the notch among them, as lying in the region (``Fixed instances area:
117307.239 um^2`` against a region of 41,177 um2), so the region was dropped.
It would not have helped the corner much either: the job sequencers of
slices 2 and 3 send 194-bit links past it, more wires than their own inputs.

Fixes
-----

* The tree script moves every clock buffer out of the M6 and M7 strap
  shadows, in whole sites and rows and with a margin of one routing cell,
  after the balance.
* The format table's two leaf buffers hang on one branch buffer north of the
  macros (129.4, 343.2 um), a copy of the tree buffer that drives the
  register leaf nearest to it, so no trunk-rule net runs up the pin channel.
* In the strip under the notch, east of the notch corner, only the M6 strap
  pair nearest the slices is kept; it alone joins the strip's M5 straps to
  M7. ``check_power_grid`` finds both nets connected.

Run
---

``make cts-lxc`` from the floorplan (the slice's views from
``build/views/slice_r1``):

======================  ============================  ========================
figure                  ``top_cts_final_slice_pins``  this run
======================  ============================  ========================
WNS after the tree, SS  +53.6 ps                      +8.7 ps
hold after the tree     21.5 / 3.4 ps                 20.3 / 3.9 ps (SS / FF)
cell area               3,282 um2                     3,315 um2
slew violations         1                             2
======================  ============================  ========================

::

    tree: format-table branch at (129.4, 343.2) um beside clkbuf_4_5_0_clknet_register_tap
    tree: 107 clock buffers moved out of the strap shadows, 10 left in them
    tree: SS top registers 498.4 to 601.4 ps
    tree: SS u_slice0 pin 316.9 ps, registers 505.9 to 548.3 ps, top mean 518.6 ps

The seven latest registers (598 ps, ``u_handshake_core.access_addr``) sit
behind three repeaters on a 100 um tree wire to the west edge; without them
the top's registers end at 564 ps.

The route stage at 5% was still at the corner's overflow after 38 of its 50
rounds, twenty minutes in, and was stopped. On its tree database a probe at
5% was at 115 after 5 rounds and 435 after 10, where the router pushed
``clknet_4_8_0_clknet_register_tap`` through a strap column, while without
the derate it cleared in under five. Outside the strip the top uses under a
tenth of its tracks, so the top now routes without the derate, and the
detailed router works with the true track count at the corner. The route
stage then cleared the overflow in 3 rounds::

    M2             2438101        191371            7.85%             0 /  0 /  0
    M6             1566357         32435            2.07%             0 /  0 /  0
    M7             1561867          4265            0.27%             0 /  0 /  0
    Total         13020477        515371            3.96%             0 /  0 /  0

After repair on global routes: WNS +27.7 ps at SS, hold 23.6 / 4.8 ps (SS /
FF), 8 slew violations, 3,374 um2 of cells. The detailed route follows in
``top_route_first``.
