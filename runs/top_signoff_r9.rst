Top sign-off with leaves of 28 registers
========================================

The top of run ``top_clusters_28`` was judged in full. Make built it in a
checkout of its own, from the placed top of run ``make_signoff_r8`` and on
that run's slice views, with the tree of ``flow/lxc/tree.tcl`` as in commit
8d8b159 (leaves of up to 28 registers, no dummy loads; the file there differs
only in its comments). The tree ran at 4 threads, routing and the ECO at 8.
The slice's flow files are those of ``make_signoff_r8``, so these are the
slice views that the current flow builds. Make then wrote the hand-off views
(``make handoff-lxc``), and ``signoff`` judged the top with ``--record``::

    SIGNOFF OPEN lxc (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

    OPEN  ir           0 of 2 items passed, 880 s
            fail drop/VDD: 4.2526 % (at most 1.5), 29.8 mV at u_slice1 (202.896, 82.977)
            fail drop/VSS: 5.004 % (at most 1.5), 35 mV at u_slice3 (451.008, 82.593)
    OPEN  drc          3 of 4 items passed, 3066 s
            fail rule/M4.W.3: 2884 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

Both open items are the pending list's ``tool:`` rows, with the figures of
run ``make_signoff_r8``. The ``lock`` check reads N/A in a checkout outside
the project's own folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS, this run
     - Hold at FF, this run
     - WNS at SS, ``make_signoff_r8``
     - Hold at FF, ``make_signoff_r8``
   * - tree
     - +91.2 ps
     - 4.0 ps
     - +91.9 ps
     - 3.6 ps
   * - global route
     - +63.3 ps
     - 2.3 ps
     - +87.1 ps
     - 2.9 ps
   * - detailed route
     - +74.1 ps
     - -0.1 ps
     - +80.1 ps
     - 3.0 ps
   * - ECO
     - +94.8 ps
     - 3.7 ps
     - +80.4 ps
     - 5.1 ps
   * - ``signoff``
     - +94.8 ps
     - +3.7 ps
     - +80.4 ps
     - +5.1 ps

The global-route figure is lower because the port budgets are referenced to
one register near the mean arrival, and at global route that register's
clock came 26 ps later than in ``make_signoff_r8`` (619.3 against 593.3 ps),
while the slices' clock pins stayed where they were. The ECO's slew step
upsized one leaf buffer of 28 registers (``clkbuf_leaf_35_clknet_register_tap``,
45.0 to 39.2 ps at SS), which is the price of the larger leaves.

Own scripts
-----------

Run on these databases with the slice's of ``make_signoff_r8``
(``make -k`` of the own checks, then ``make drc-standin-lxc`` and ``make
scan-shift-lxc SCAN_STAGE=6_final``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - ``make_signoff_r8``
   * - trunk share, top
     - 95.8% of 2,976.6 um on M6 and M7, passed
     - 94.9% of 3,116.5 um, failed
   * - trunk share, slice
     - 94.1%, failed (the slice of ``make_signoff_r8``)
     - 94.1%, failed
   * - clock slew, top, worst pin at any corner and mode
     - 37.7 ps at SS, passed
     - 35.2 ps
   * - flat timing, setup at SS and hold at FF
     - +42.4 ps and 2.9 ps, passed
     - +30.3 ps and 2.9 ps
   * - skew across the hierarchy, late arrivals
     - 48.9 ps at SS, 47.0 ps at FF, passed
     - 46.0 ps and 44.7 ps
   * - our drop, VDD and VSS
     - 1.11% and 1.31%, passed
     - 1.17% and 1.32%
   * - DRC stand-in
     - 2,884 of 2,884 markers on the slice's via pads, passed
     - the same
   * - SLVT share, top
     - 8.6%, passed
     - 8.6%
   * - floorplan figures
     - passed
     - passed
   * - scan shift, top, 5 chains
     - passed
     - passed

The trunk report of the top::

    layer     length_um share_pct
    M2             11.7      0.4
    M3             37.2      1.2
    M4             42.6      1.4
    M5             34.6      1.2
    M6           2130.5     71.6
    M7            720.1     24.2
    total        2976.6    100.0

Not run
-------

The four-state simulation was not run again, since it reads the RTL, which
did not change. ``signoff run --release`` was not run on this top: its two
open ``tool:`` rows would fail it, as in ``make_signoff_r8``. No clean
``make signoff`` of commit 8d8b159 has yet confirmed that the tree comes out
the same at 8 threads.
