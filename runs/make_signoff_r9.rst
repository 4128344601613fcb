``make signoff`` from a clean checkout of commit 94bfed2 (stopped)
==================================================================

Commit 94bfed2 carried leaf clusters of up to 24 registers in the slice and
28 at the top, no dummy loads from the tree builder at either level, and no
pin swaps in the slice's repair on held nets (run record
``trunk_clusters``). The sign-off target was started from a fresh clone in a
folder of its own with an empty ``build/``::

    make THREADS=8 signoff

It was stopped by hand during the slice's ECO, 1 hour 38 minutes in, once
the slice's ECO had left router markers that two reroute rounds did not
clear. Neither level was judged, and no own script ran.

The slice
---------

Placement came out byte for byte that of run ``make_signoff_r8``. The tree
builder made 264 leaves (317 before) and no dummy loads.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - Hold at FF
     - Data pins over 60 ps
     - Router markers
   * - tree
     - -37.3 ps
     - 2.9 ps
     - 0
     -
   * - global route
     - +29.1 ps
     - 5.1 ps
     - 7
     -
   * - detailed route
     - +30.1 ps
     - 3.6 ps
     - 85
     - 0
   * - ECO slew step
     - +32.1 ps
     - 3.6 ps
     - 2
     - 94
   * - ECO reroute, rounds 1 and 2
     - not reported
     - not reported
     - not reported
     - 180, 180

The routed slice had 2,786.0 um of trunk wire, 2,646.5 um of it on M5 and
M6, which is 94.99%; 0.1 um less off those layers would have passed. Our
trunk report, run on the routed database and again after the ECO slew step::

    trunk_report: lxc_slice: 70 trunk nets, 2786.0 um of wire, 95.0% on M5 and M6
    trunk_report: lxc_slice FAILED with 1 faults

The ECO slew step changed 32 data nets and no clock net. The router left 94
markers after it, and the reroute step then found a flop without an access
point and took 15 nets near it too::

    eco_reroute: no access point on u_merge.ch_wr_data\[468\]$_DFFE_PP_, 15 nets within 0 um of it routed again
    eco_reroute: round 1, 48 nets routed again, 180 markers left
    eco_reroute: round 2, 121 nets routed again, 180 markers left

The markers are shorts (78), end-of-line keep-outs (83) and spacing (19) on
M2 to M4, most of them around the ECO's resized buffers in the band under
the macro rows. In run ``make_signoff_r8`` the same step left 47 markers,
which its first reroute round cleared.

Outcome
-------

A slice that ends with router markers fails sign-off, so the slice's tree
went back to that of run ``make_signoff_r8`` (commit 8d8b159), and its trunk
share stays open at 94.1%. The top keeps its leaves of 28 without dummy
loads. We have not yet found out why the slice's ECO routing fares worse
under the new tree.
