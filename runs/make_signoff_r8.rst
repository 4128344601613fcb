``make signoff`` from a clean checkout of commit f03a3e6
========================================================

The whole sign-off target was run once from a fresh clone of commit f03a3e6,
in a folder of its own with an empty ``build/``::

    make THREADS=8 signoff

It took 3 hours 53 minutes, beside the runs of ``top_signoff_r8`` and its two trials
and two further ``signoff`` runs on the same machine, so its stage times are
longer than those of a machine of its own. Every step was run by make, with
no step by hand, and it ended with::

    make signoff: failed: signoff-lxc own-checks

The slice
---------

Every database and view of the slice came out byte for byte those of run
``slice_signoff_r7`` (``6_final.def``, the abstract and the three timing
views), and its GDS differs only in the dates of its structures::

    SIGNOFF PASS lxc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top
-------

The top's final DEF is byte for byte that of run ``top_signoff_r8``, which
make built at 8 threads in a checkout of commit 613abbf, whose flow files
before the hand-off views equal these. Its stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - Hold at FF
     - Data pins over 60 ps
   * - tree
     - +91.9 ps
     - 3.6 ps
     - 0
   * - global route
     - +87.1 ps
     - 2.9 ps
     - 0
   * - detailed route
     - +80.1 ps
     - 3.0 ps
     - 9
   * - after the ECO
     - +80.4 ps
     - 5.1 ps
     - 0

``signoff`` 1.6d on the top::

    FAIL  electrical   13 of 15 items passed, 113 s
            fail pending/slew/func/SS: nothing fails under the pending row lxc:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row lxc:electrical:slew/shift/SS: remove the row
    OPEN  ir           0 of 2 items passed, 953 s
    OPEN  drc          3 of 4 items passed, 2744 s
    SIGNOFF FAIL lxc (not signed off): 26 passed; failed: electrical; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults

The pending list of commit f03a3e6 still held the two electrical rows of run
``top_signoff_r7``, and the check fails a row under which nothing fails. The
rows were removed in the next commit, and ``signoff run signoff/lxc.toml
--record`` on the same databases, from a clone of commit 50ecd65 with the
clean run's ``build/``, read::

    PASS  electrical   13 of 13 items passed, 474 s
    OPEN  ir           0 of 2 items passed, 1218 s
    OPEN  drc          3 of 4 items passed, 4804 s
    SIGNOFF OPEN lxc (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures are those now in ``runs/signoff.csv``. Neither folder lies under
the project's own root, so ``lock`` had nothing to compare in either run.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - ``lxc_slice``
     - ``lxc``
   * - Clock slew, every clock-tree pin, SS, TT and FF, both modes
     - passes, worst 39.8 ps at SS
     - passes, worst 35.2 ps at SS
   * - Trunk on the trunk layers
     - **fails**, 94.1% of 2,901 um
     - **fails**, 94.9% of 3,116 um
   * - SLVT share
     - passes, 7.2%
     - passes, 8.6%
   * - Floorplan figures
     - passes, utilization 52.8%
     - passes, channels 10.08, 9.94 and 10.08 um
   * - Flat timing across the hierarchy
     -
     - passes: setup +30.3 ps at SS, hold 2.9 ps at FF, late arrivals of
       ``core_clk`` spread 46.0 ps at SS
   * - Drop with the slice pins cut at their straps
     -
     - passes, 1.17% on ``VDD`` and 1.32% on ``VSS``
   * - DRC stand-in for ``lxc:drc:rule/M4.W.3``
     -
     - passes, 2,884 of 2,884 markers on the slice's via pads over the
       tile-buffer macros' supply pins

The scan shift simulation passed on every chain of both final databases (8
in the slice, 5 at the top), and the four-state reset simulation passed.

Hand-off views
--------------

The views of both levels were written under ``build/handoff/``. The top's
timing views now read the slices' views of the same corner and time
``ring_clk`` in a group of its own: each has 7,399 timing groups, where the
views of ``top_signoff_r7`` had 18 and none for a channel port. The top's LEF
obstructions cover the die's two rectangles and leave the notch free. The
``core_clk`` clock-tree path of the top's views is not usable: its minimum
lies above its maximum at every corner (478.7 and 312.5 ps at SS, 361.4 and
239.3 ps at TT, 294.2 and 196.9 ps at FF). We have not traced how
``write_timing_model`` forms these values with the slices' views loaded.

Release bars
------------

``signoff run --release`` was run on both levels' databases, from the same
clone of commit 50ecd65 as above. The release bars allow no open item::

    SIGNOFF PASS lxc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    FAIL  ir           0 of 2 items passed, 1157 s
    FAIL  drc          3 of 4 items passed, 4596 s
    SIGNOFF FAIL lxc (not signed off): 27 passed; failed: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults

The top fails the release bars only on its two ``tool:`` rows, whose
stand-ins pass (above). The trunk shares, which ``signoff`` does not judge,
miss at both levels, so release 1.0 is not cut.
