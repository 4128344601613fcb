Slice supply pins in pieces, and the top's drop in ``signoff``
==============================================================

The top's ``ir`` item had stood open since run ``top_signoff_grid`` at 4.25%
on ``VDD`` and 5.00% on ``VSS``, against the top's 1.5% share. The analysis
feeds a hardened block's current into one node at the middle of each of its
supply pin shapes. The slice's abstract gave each of its 28 M6 supply straps
as one shape 111.9 um long, while the slice draws its current along the whole
strap through M5 straps every 5.4 um. The current of a slice therefore
entered the top's grid at 28 points per rail, and the drop depended on how far
those points lay from an M7 strap.

Fix
---

``flow/abstract.tcl`` now writes each supply pin shape of the slice as pieces
of 5.4 um, the pitch of the slice's M5 straps. The pieces abut, so the pin's
metal is unchanged and the top's router and power grid see the same shapes.
The VDD and VSS pins have 1,176 pieces in all.

Trial on the old databases, without the slices' power
------------------------------------------------------

Before the flow change, the top of run ``make_signoff_r15`` was read from its
DEF with a copy of the slice's abstract cut in the same way, and only the
drop was judged (run ``top_ir_cut_pins``). It passed at 0.94% and 1.03%, and
the commit of the change quotes that. The figure does not count: the trial's
checkout held no sign-off report of the slice, so ``signoff`` gave each slice
no power, and its drop log reads::

    Total power      : 1.65e-02 W

against 5.12e-01 W in run ``make_signoff_r15``. The same happened to the
first ``ir`` of run ``make_signoff_r16`` below, which ran beside the slice's
own sign-off while that had emptied its report folder. Its power note reads
"the power of fakeram7_128x64, lxc_slice is only what Liberty and
power.macro_mw state", where a run with the slice's report reads "each
lxc_slice counts with the 124 mW of its own run".

The run
-------

Run ``make_signoff_r16`` began from a copy of the build folder of run
``make_signoff_r15``, in a clone of commit 4b2c561, so that make redid only
what the change reaches. The stage signatures left the slice's synthesis,
floorplan, placement, tree, routing and ECO in place. Make then wrote the
slice's three timing views and its abstract (01:39 to 01:42), and the top
from its floorplan to its final views at 8 threads (01:43 to 03:50). The top's
synthesis was kept. The checkout was brought to commit 9c31963 before the
sign-off steps, which changed only the testbench, the verification notes and
the slice's GDS rule described below. Those steps then ran side by side from
04:02, each as the target of ``make signoff`` that it is part of:

* ``make THREADS=8 signoff-lxc``
* ``make THREADS=4 signoff-lxc_slice``
* the own scripts of ``make own-checks`` except ``drc-standin-lxc``, then the
  scan shift of both levels and the four-state simulation, at 4 threads
* ``make drc-standin-lxc`` after the top's sign-off
* ``signoff run signoff/lxc.toml --only power,ir -j 4`` once the slice's
  sign-off had written its report (run ``make_signoff_r16_ir``), since the
  top's full run had started while that report was missing
* ``make THREADS=14 signoff-lxc`` again, alone, after the slice's report was
  written, for one verdict of the whole top (from 05:31)

The top's floorplan with the cut abstract gave the same power grid via for
via as run ``make_signoff_r15`` (counted on both floorplans for each via type
of ``VDD`` and ``VSS``), and no piece boundary of a slice pin lies under one of
the top's M7 straps. The top's final DEF equals that of run
``make_signoff_r15`` apart from its header, and its ECO report is the same
file. The slice's timing views are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ``make_signoff_r15``
     - ``make_signoff_r16``
   * - top ``ir``, ``VDD``
     - 4.253% at ``u_slice1`` (open, ``tool:``)
     - 0.95% at ``u_format_table.u_ram_low`` (pass)
   * - top ``ir``, ``VSS``
     - 5.0046% at ``u_slice3`` (open, ``tool:``)
     - 1.05% at ``u_format_table.u_ram_high`` (pass)
   * - top ``drc``
     - 2,976 M4.W.3 (open, ``tool:``)
     - 2,976 M4.W.3 (open, ``tool:``)
   * - top verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 27 passed (second run, alone)
   * - slice verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed

The drop figures are those of run ``make_signoff_r16_ir``, with 512.5 mW in
all and 124 mW in each slice. The slices' pins now read 0.41% on ``VDD`` and
0.47% on ``VSS``, where our own analysis of the same cut (``make
ir-spread-lxc``, run in this run for the last time) read 0.42% to 0.48% and
its worst points 1.16% and 1.36% on top cells in the strip. That analysis
stood in for this item only, and is retired with the pending rows.

The top's first full run, beside the slice's, ended::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lxc_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL lxc (not signed off): 26 passed; failed: levels; open: drc; ...

Both ``levels`` and the power there read the slice's report while the
slice's run had emptied it. ``signoff run --only levels`` after the slice's
run passed (1 of 1). Every other item of that run passed, with the figures
of run ``make_signoff_r15`` (setup +13.4 ps at SS, hold +5.0 ps at FF,
router markers none) but its power of 16.5 mW.

The second run of the top, alone and after the slice's report was written
(``make THREADS=14 signoff-lxc``, 05:31 to 06:26), ended::

    PASS  ir           2 of 2 items passed, 1086 s
    OPEN  drc          3 of 4 items passed, 3074 s
            fail rule/M4.W.3: 2976 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN lxc (not signed off): 27 passed; open: drc; ...

with 512.53 mW, setup +13.4 ps and hold +5.0 ps. Its figures equal those in
``runs/signoff.csv`` from run ``make_signoff_r15``, which this run's record wrote
again with the same values.

The own scripts all passed (clock slew at every corner and mode, trunk
share 95.3% at both levels, SLVT share, floorplan figures, flat timing at SS
and FF in both modes), as did the scan shift on both levels (8 and 5 chains)
and the four-state simulation. ``make drc-standin-lxc`` on the top's first
run passed: 2,976 of 2,976 M4.W.3 markers lie on the 2,064 via pads over the
tile-buffer macros' supply pins.

Tile-buffer macro layout, tried and taken out
---------------------------------------------

The top's other open item is the deck's M4.W.3 on the via pads of the slice's
straps over the tile-buffer macros' M4 supply stripes. The kit has no GDS for
the macro, so its cells are empty in the slice's GDS. At the slice level
``signoff`` takes such a cell as its LEF pins, but at the top it reads the
slice's GDS as it stands, so the pads stand alone there. We tried drawing the
macro's LEF pins into its cell of the slice's GDS (run ``slice_macro_pins``,
commits 4b2c561 and ce1af42, taken out in 9c31963):

.. list-table::
   :header-rows: 1

   * - Macro cell in the slice's GDS
     - Slice ``lvs``
     - Slice ``drc``
     - Top ``drc``
   * - empty (release 1.2)
     - pass
     - pass
     - 2,976 M4.W.3
   * - every LEF pin, drawn on M4
     - pass
     - 64 M4.W.5
     - no M4.W.3, 80 M4.W.5
   * - supply stripes drawn, signal pins on M4's pin purpose
     - pass
     - 64 M4.W.5
     - not run
   * - supply stripes alone
     - 2,286 nets open
     - not run
     - not run

M4.W.5 is the deck's 44 nm minimum width, which the kit's 24 nm signal pin
squares break on either purpose, and once the cell has layout ``lvs`` traces
every macro pin in it. So the cells stay empty and the row stays open, with
``make drc-standin-lxc`` standing in.

Other runs on release 1.2
-------------------------

* The two ``tool:`` rows were judged again on the databases of run
  ``make_signoff_r15`` (run ``top_tool_rows_retry2``): 4.253% and 5.0046%,
  and 2,976 M4.W.3 markers in 7,012 s, as before.
* ``signoff run signoff/lxc_slice.toml --release`` on the same databases,
  from a checkout with the locked limits (run ``release_1_2_slice``): SIGNOFF
  PASS, 29 passed. The top's release run was not made, since its ``drc`` row
  is open and the release bars allow none.
