Leaf clusters and the trunk share
================================

Runs ``slice_clusters_28``, ``slice_clusters_24`` and ``top_clusters_28``
were built from the placed databases of run ``make_signoff_r8`` with a
changed tree stage, in checkouts of their own. The slice trials ran at 4
threads, the top's tree at 4 and its routing and ECO at 8, on the slice's
views of ``make_signoff_r8``.

Cause
-----

Both levels missed the trunk share in run ``make_signoff_r8`` (slice 94.1%,
top 94.9%). Our trunk report, listed by net and piece, showed where the wire
off the trunk layers lies:

* Each trunk load is a buffer whose input pin is on M1, and the router reaches
  it from the trunk layer through short pieces of M2 to M4 (M2 to M5 at the
  top). This came to 0.39 um a load in the slice (171 um over 442 loads) and
  0.53 um at the top (159.6 um over 303 loads).
* Runs of 0.5 to 6 um on M3 and M4 between neighbouring loads make up the
  rest (about 50 um in the slice).

The loads are the leaf-cluster buffers for the most part: 317 of the slice's
442, and 179 of the top's 303. The tree builder filled 313 of the slice's 317
leaves to its cluster size of 20, so the size, not the 30 um diameter, set
their number. The builder also hung 28 dummy loads on the slice's tree (24 on
trunk nets) and 8 on the top's, which clock nothing.

Fix
---

Larger leaf clusters and no dummy loads (``-dont_use_dummy_load``), the 30 um
diameter kept. Trunk loads as built by the tree stage:

.. list-table::
   :header-rows: 1

   * - Level
     - Cluster size
     - Leaf buffers
     - Trunk loads
   * - slice, ``make_signoff_r8``
     - 20
     - 317
     - 440
   * - slice, ``slice_clusters_24``
     - 24
     - 264
     - 363
   * - slice, ``slice_clusters_28``
     - 28
     - 228
     - 326
   * - top, ``make_signoff_r8``
     - 20
     - 179
     - 303
   * - top, ``top_clusters_28``
     - 28
     - 144 (48 of them from parting wide leaves)
     - 253

Results
-------

``slice_clusters_28`` did not route. After the route stage's first repair
setup was met (+0.19 ps), but once the repeaters and hold cells were in, the
second repair found 343 endpoints late, up to 81.2 ps, all at the output
port registers ``u_merge.ch_wr_data``::

    0* | ... | -81.151 | -81.2 | -5898.7 | 343 | u_merge.ch_wr_data\[397\]$_DFFE_PP_/D

On the first attempt that repair stopped with ``[ERROR ODB-0372] Attempt to
disconnect iterm _50627_/A1 of dont_touch net net30843``: it swapped the
inputs of a gate on a channel input chain net, which the step holds. With pin
swaps skipped it met setup (+0.26 ps) with 87 buffers, and the incremental
global route then stopped on congestion in the merge corner::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A further slice trial at 26 (``slice_clusters_26``, 245 leaves, 343 trunk
loads), started from the same placement while run ``make_signoff_r9`` was
under way, stopped in the same place. The second repair met setup with one
buffer (-4.8 to +1.7 ps), and the incremental global route then gave up the
trunk rule on ``clknet_5_0_0_core_clk`` and stopped::

    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 6%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Since the repair added a single buffer here, it is not the repair's buffers
that overflow the slice's global routes. We have not found the cause yet,
and 24 is the largest cluster size at which the slice has routed.

The other two routed:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Trunk wire
     - On the trunk layers
     - WNS at SS
     - Hold at FF
     - Router markers
   * - slice, ``make_signoff_r8``
     - route
     - 2,901 um (final)
     - 94.5% (94.1% final)
     - +6.8 ps
     - 1.5 ps
     - 0
   * - ``slice_clusters_24``
     - route
     - 2,786.7 um
     - 95.1%
     - +30.2 ps
     - 3.6 ps
     - 0
   * - top, ``make_signoff_r8``
     - ECO
     - 3,116.5 um
     - 94.9%
     - +80.4 ps
     - 5.1 ps
     - 0
   * - ``top_clusters_28``
     - ECO
     - 2,976.6 um
     - 95.8%
     - +94.8 ps
     - 3.7 ps
     - 0

In ``slice_clusters_24`` the pieces of 0.5 um and more came to 29.5 um in 37
runs, and the rest of its 136.8 um off M5 and M6 is pin access, 0.29 um a
load. Its ECO slew step changed 34 data nets and no clock net, and left the
share at 95.1% with 105 router markers (WNS +32.2 ps, hold 3.6 ps at FF). The
reroute step after it was stopped by hand to free the machine for run
``make_signoff_r9``, so the trial has no final database. The top's worst clock-tree pin in ``top_clusters_28`` read 37.7 ps at
SS (35.2 ps in ``make_signoff_r8``), and no pin passed 40 ps at any corner.

Both changes went into the flow (slice clusters of 24, top clusters of 28, no
dummy loads at either level, and no pin swaps in the slice's repair on held
nets), and run ``make_signoff_r9`` rebuilt them from a clean checkout. There
the slice routed at 94.99% at 8 threads, and its ECO left 180 router markers,
so the slice went back to the tree of ``make_signoff_r8`` and only the top's
change was kept.

Not checked
-----------

The trials' own checks other than the trunk report and the top's clock slew
were not run, nor ``signoff``. The slice trial at 28 was not routed, so its
trunk share is unknown, and the one at 24 stopped before its last ECO step.
