``make signoff`` from a clean checkout of commit b534c3c
========================================================

Commit b534c3c carries the flow of commit 8d8b159: the slice's flow of run
``make_signoff_r8`` and the top's tree with leaves of up to 28 registers and
no dummy loads. Later commits change only documents, run records and the
reasons in the pending list. The sign-off target was run from a fresh clone
in a folder of its own with an empty ``build/``::

    make THREADS=8 signoff

It started at 08:56 and ended at 13:15, 4 hours 19 minutes, with every step
run by make and none by hand. CI (``.ci/run``, 27.4 minutes) and the release runs
below shared the machine with it for part of that time. It ended with::

    make signoff: failed: signoff-lxc own-checks

.. list-table:: Stage times
   :header-rows: 1

   * - Step
     - Start
     - End
   * - slice synthesis to its final database and views
     - 08:56
     - 10:27
   * - ``signoff`` on ``lxc_slice``
     - 10:27
     - 10:42
   * - top synthesis to the routed database
     - 10:43
     - 11:29
   * - top ECO and views
     - 11:29
     - 11:57
   * - ``signoff`` on ``lxc``
     - 11:57
     - 12:46
   * - own scripts, scan shift, four-state simulation
     - 12:46
     - 13:15

The slice
---------

Every database and view of the slice came out byte for byte those of run
``make_signoff_r8``: the final DEF, the netlist, the abstract and the three
timing views. Its ECO slew step left no router marker after one reroute
round (32 nets)::

    SIGNOFF PASS lxc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top
-------

The top's placement, tree, routed DEF and final DEF came out byte for byte
those of run ``top_signoff_r9``, which make built in a checkout of its own
with the tree at 4 threads. Here every stage ran at 8. The ECO stage::

    eco_slew: 5 nets near the limits, WNS 94.8 ps at SS, hold 4.8 ps at FF
    eco_slew: after, 0 nets near the limits, WNS 94.8 ps at SS, hold 3.7 ps at FF, 0 router markers

``signoff`` 1.6d::

    OPEN  ir           0 of 2 items passed, 886 s
            fail drop/VDD: 4.2526 % (at most 1.5), 29.8 mV at u_slice1 (202.896, 82.977)
            fail drop/VSS: 5.004 % (at most 1.5), 35 mV at u_slice3 (451.008, 82.593)
    OPEN  drc          3 of 4 items passed, 2947 s
            fail rule/M4.W.3: 2884 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    SIGNOFF OPEN lxc (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both open items are the two ``tool:`` rows of ``signoff/pending``, tried
again here with the figures of every run since ``top_signoff_r7``. The
command wrote both levels' figures to the clone's ``runs/signoff.csv``, and
the file came out equal to the committed one (runs ``make_signoff_r8`` and
``top_signoff_r9``).

Own scripts
-----------

Every own script ran on the final databases. The figures equal those of
runs ``make_signoff_r8`` (slice) and ``top_signoff_r9`` (top).

.. list-table::
   :header-rows: 1

   * - Script
     - ``lxc_slice``
     - ``lxc``
   * - Clock slew, every clock-tree pin, SS, TT and FF, both modes
     - passes, worst 39.8 ps at SS
     - passes, worst 37.7 ps at SS
   * - Trunk on the trunk layers
     - **fails**, 94.1% of 2,901.1 um
     - passes, 95.8% of 2,976.6 um
   * - SLVT share
     - passes, 7.2%
     - passes, 8.6%
   * - Floorplan figures
     - passes, utilization 52.8%
     - passes, channels 10.08, 9.94 and 10.08 um
   * - Flat timing across the hierarchy, both modes
     -
     - passes: setup +42.4 ps at SS, hold 2.9 ps at FF, late arrivals of
       ``core_clk`` spread 48.9 ps at SS and 47.0 ps at FF
   * - Drop with the slice pins cut at their straps
     -
     - passes, 1.11% on ``VDD`` and 1.31% on ``VSS``
   * - DRC stand-in for ``lxc:drc:rule/M4.W.3``
     -
     - passes, 2,884 of 2,884 markers on the slice's via pads over the
       tile-buffer macros' supply pins

The slice's trunk report::

    trunk_report: lxc_slice: 70 trunk nets, 2901.1 um of wire, 94.1% on M5 and M6
    trunk_report: lxc_slice FAILED with 1 faults

The scan shift simulation passed on every chain of both final databases
(``SCAN END chains=8 errors=0`` in the slice, ``SCAN END chains=5 errors=0``
at the top), and the four-state reset simulation passed in all three cases
(``FOURSTATE PASS``).

Release bars
------------

``signoff run --release`` was run on the clean run's databases from the
project's own checkout at commit d390c2a, whose files differ from b534c3c's
in documents only, with ``build/`` linked to the clone's, so that ``lock``
compared the limits too. The slice's run went beside the top's flow, and the
top's beside the top's ``signoff`` run of the target. The pending list's
reasons were brought to this run while the top's release run was in its
``drc`` step, with every row's key unchanged::

    SIGNOFF PASS lxc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  ir           0 of 2 items passed, 1167 s
    FAIL  drc          3 of 4 items passed, 5231 s
    SIGNOFF FAIL lxc (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

Both failures are the figures of the two ``tool:`` rows (4.25% and 5.00%,
2,884 M4.W.3 markers). ``lock``, ``levels``, ``goals`` and ``record`` passed.

The release bars allow no open item, so the top fails them on its two
``tool:`` rows alone, and the slice's trunk share, which ``signoff`` does
not judge, still misses. Release 1.0 is therefore cut as not signed off, as
the README states.

Not run
-------

The top's chains 0 to 31, from its pins through the spines to the slices,
are not simulated, and flat timing ran at SS and FF only.
