``make signoff`` from a clean checkout
======================================

The whole sign-off target was run once from a clean clone of commit 2d7fcf1
(the flow of runs ``slice_signoff_r5`` and ``top_signoff_r5``), in a folder of
its own with its own ``build/``::

    make signoff THREADS=8 NO_ECO=lxc_slice

``NO_ECO=lxc_slice`` was then the slice's way to its final views. The run took
3 hours 31 minutes, for its last two hours at a lowered priority beside the
work of runs ``slice_signoff_r6`` and ``top_signoff_r6``. It built the kit's
Liberty, both levels from synthesis to GDS and the hand-off views, ran
``signoff`` on both, the own scripts, both scan shift simulations and the
four-state simulation, and ended as the target should with these inputs::

    make signoff: failed: signoff-lxc_slice signoff-lxc own-checks

The slice
---------

Every stage gave the figures of ``slice_signoff_r5`` (placement, tree, global
and detailed route reports equal line for line), and the routed DEF equals
that run's byte for byte. Sign-off gave the same verdict and figures, and its
``record`` check, which compares them with ``runs/signoff.csv``, passed::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=7199.6 wire_length_um=4.075e+05 power_mw=123.99 period_ns=1 setup_slack_ns=0.016318 hold_slack_ns=7.8e-05 ...
    SIGNOFF OPEN lxc_slice (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own scripts stopped at the slice's clock slew, as in that run (4 pins,
42.2 ps at SS); the target now runs every own script with ``make -k``.

The top
-------

The recorded top (``top_signoff_r5``) was built on 6 threads with the views of
``slice_signoff_r4``. This run built it on 8 threads with the views of
``slice_signoff_r5``, and its placement report already differs (26,284 cells
against 26,388, placed WNS +76.0 ps against +123.9 ps). Its sign-off::

    fail slew/func/SS: 12 pins over; worst place24688/A 0.07658 ns (at most 0.06), clkbuf_split_0/A 0.07523 ns (at most 0.06)
    fail slew/func/TT: 1 pins over; worst clkbuf_split_0/A 0.06983 ns (at most 0.06)
    fail slew/func/FF: 1 pins over; worst clkbuf_split_0/A 0.06848 ns (at most 0.06)
    fail setup/func/SS: -0.017499 ns (at least 0), u_registers.channel[0]$_DFFE_PP_/QN to g_channel[3].u_job_sequencer.waiting_job[59]$_DFFE_PP_/D; 5 of 9193 endpoints miss, by 0.04154 ns in all
    fail setup_slack_ns: -0.017499, recorded as 0.023879 (within 0.02)
    SIGNOFF FAIL lxc (not signed off): 23 passed; failed: slack, electrical, record; open: ir, drc, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The scan shift simulations (8 chains in the slice, 5 at the top) and the
four-state simulation passed.

What it shows
-------------

* ``make signoff`` runs from a clean checkout to its verdict without a hand
  step, and the slice rebuilds exactly at a fixed thread count.
* The top's closure does not hold when the top is built at another thread
  count or on other slice views: 17.5 ps of setup at SS on the register
  ring's channel register into the job queue, and the slew of a tree input
  (``clkbuf_split_0/A``) and of a placement buffer in the strip under the
  notch. The recorded top is therefore not what ``make signoff`` builds
  today; the top needs one build at the target's thread count with the final
  slice views, closed there.
