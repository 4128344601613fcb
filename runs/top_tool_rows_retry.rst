The top's two tool rows tried again
===================================

The two items of the top that stand open on ``tool:`` rows were judged again
with ``signoff`` 1.6d on 2026-12-27, on the top's final databases of run
``make_signoff_r8`` (the project's build, whose signatures match that run),
each in a run of its own::

    signoff run signoff/lxc.toml --only ir -j 4 --out build/signoff/lxc_ir_s9
    signoff run signoff/lxc.toml --only drc -j 4 --out build/signoff/lxc_drc_s9

Both gave the figures of run ``make_signoff_r8``:

::

    OPEN  ir           0 of 2 items passed, 648 s
            fail drop/VDD: 4.2527 % (at most 1.5), 29.8 mV at u_slice1 (202.896, 82.977)
            fail drop/VSS: 5.004 % (at most 1.5), 35 mV at u_slice3 (451.008, 82.593)
            note: static, with ideal supplies: VDD at the 818 points of power.sources; VSS at the 720 points of power.sources

    OPEN  drc          3 of 4 items passed, 4810 s
            fail rule/M4.W.3: 2884 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64
            note: the deck ran on 382 of the die's 1908 windows; --seed draws others

The drop analysis still feeds each slice's current into one node of each of
its supply pins, and the deck still takes only the top's own macros as black
boxes, not the tile-buffer macros inside the slice's GDS. Both rows stay in
the pending list with their stand-ins. The runs were partial (``--only``), so
they gave no verdict and wrote no record to ``runs/signoff.csv``.
