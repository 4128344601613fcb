Top: register tree rebuilt above the leaves
===========================================

Run ``top_signoff_r7`` failed the electrical check on two loads of one
level-1 net of the register tree (69.1 and 64.0 ps at SS). The tree builder's
H-tree halves north and south as often as east and west, and in a strip
380 um wide and 50 um tall half of its levels stood two buffers at one spot
(``clkbuf_3_0_0`` and ``clkbuf_3_1_0`` both at (145.0, 173.5) um). Some of its
leaves also spread far beyond the 30 um cluster diameter, one from x = 35 to
x = 137 um. The slew passes then hung copies of level-3 buffers among their
far loads, 80 um from the level-1 buffer that fed them.

The tree stage now keeps only the builder's leaf buffers and builds the
register tree above them again (the specification, section Top register
tree). This run is that tree, built by make at 8 threads in a checkout of
commit 613abbf with the slice's views of ``slice_signoff_r7`` held by ``-o``
(``make handoff-lxc``). Placement is that of ``top_signoff_r7`` (the
signatures of synthesis, floorplan and placement matched).

Tree
----

::

    tree: 24 leaves wider than 30 um parted, 37 leaf buffers added
    tree: 179 register leaves kept (7 of them for registers on upper levels), 29 upper buffers taken out
    tree: register level 1, longest arm 78.1 um, 2 repeaters an arm
    tree: register level 2, longest arm 47.8 um, 1 repeaters an arm
    tree: 0 register-tree buffers still over 36 ps in the estimate:
    tree: SS top registers 526.2 to 553.2 ps

.. list-table:: Worst clock-net load slew, M6 wire estimate at CTS and routed, SS
   :header-rows: 1

   * - Tree
     - Estimate at CTS
     - Routed
   * - ``top_signoff_r7``
     - 75.1 ps (``clknet_1_0_1_clknet_register_tap``)
     - 69.1 ps
   * - this run
     - 34.4 ps (``clknet_reg_0_1_1_1_1``)
     - 35.2 ps (same net)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - Hold at FF
     - Data pins over 60 ps
     - Cell area
   * - tree
     - +91.9 ps
     - 3.6 ps
     - 0
     - 3,229 um2
   * - global route
     - +87.1 ps
     - 2.9 ps
     - 0
     - 3,458 um2
   * - detailed route
     - +80.1 ps
     - 3.0 ps
     - 9
     - 3,458 um2
   * - after the ECO
     - +80.4 ps
     - 5.1 ps
     - 0
     - 3,462 um2

The ECO's slew step found nothing near the limits, and the hold-cell step
nothing to swap.

Sign-off
--------

``signoff`` 1.6d, with the slice's report of ``slice_signoff_r7``::

    FAIL  electrical   13 of 15 items passed, 154 s
            fail pending/slew/func/SS: nothing fails under the pending row lxc:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row lxc:electrical:slew/shift/SS: remove the row
    OPEN  ir           0 of 2 items passed, 1021 s
    OPEN  drc          3 of 4 items passed, 3533 s
    PASS  levels       1 of 1 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL lxc (not signed off): 26 passed; failed: electrical; open: ir, drc; ...

The electrical check fails only on its two pending rows, since nothing is
over the limits any more, and the rows were removed. With them gone the top
is open on its two ``tool:`` rows alone. Both were tried again on 1.6d and
read as before: the drop 4.25% on ``VDD`` and 5.00% on ``VSS``, and 2,884
M4.W.3 markers.

.. list-table:: Own scripts on this run's final database
   :header-rows: 1

   * - Script
     - ``top_signoff_r7``
     - This run
   * - Clock slew, pins over 40 ps (SS, TT, FF)
     - 9, 7, 5 (worst 69.1 ps)
     - 0, 0, 0 (worst 35.2 ps at SS, 27.5 ps at FF)
   * - Flat timing, setup at SS and hold at FF
     - +12.8 ps, 2.9 ps
     - +30.3 ps, 2.9 ps
   * - Skew across the hierarchy, late arrivals at SS
     - 72.7 ps
     - 46.0 ps
   * - SLVT share
     - 8.5%
     - 8.6%
   * - Trunk on M6 and M7
     - 96.0% of 3,015 um
     - **94.9%** of 3,116 um

The drop and DRC stand-ins were not run on this database.

Trunk share
-----------

The trunk share now misses. The wire off M6 and M7 grows with the number of
trunk loads, since each buffer's M1 input pin is reached through short pieces
of M2 to M5: 120 um over 236 loads in ``top_signoff_r7`` and 159.5 um over
301 loads here, about 0.52 um a load either way. Of the 159.5 um, 87 um lie
on the 32 nets of the lowest level, which feed the 179 leaves, and 43 um on
the upper register-tree nets. The 37 leaves added by parting wide leaves and
the seven leaf buffers of registers on upper levels account for 44 of the
65 added loads.

Two trials with fewer trunk loads were routed and not kept. Both were built
from this run's placement at 8 threads:

.. list-table::
   :header-rows: 1

   * - Tree
     - Trunk nets
     - Trunk wire
     - On M6 and M7
     - WNS at SS, routed
     - Hold at FF, routed
   * - this run
     - 101
     - 3,116 um
     - 94.9%
     - +80.1 ps
     - 3.0 ps
   * - about twelve leaves under each lowest node (one level fewer), registers
       on upper levels joined to the nearest leaf
     - 62
     - 2,894 um
     - 95.3%
     - +24.4 ps
     - -0.2 ps
   * - wide leaves parted at 45 um, registers on upper levels joined to the
       nearest leaf (by make, commit da1de16, ECO stopped)
     - 94
     - 2,986 um
     - 94.8%
     - +19.1 ps
     - 0.8 ps

The share moved by half a point between trees of about the same wire, so
neither change was judged to give a margin, and both cost 60 ps of setup at
SS. The first moved the top's registers 20 ps earlier against the slices.
The second's setup loss was not traced. The top's trunk share stays open in
``signoff/pending``. A fix has to shorten the pin access of the trunk loads
or lengthen their runs on M6 and M7, not only cut their number.
