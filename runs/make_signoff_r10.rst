``make signoff`` from a clean checkout of commit 8d8b159 (stopped)
==================================================================

Commit 8d8b159 holds the current flow: the slice's flow of run
``make_signoff_r8`` and the top's tree with leaves of up to 28 registers and
no dummy loads. The sign-off target was started from a fresh clone in a
folder of its own with an empty ``build/``::

    make THREADS=8 signoff

It was started at 05:52 and stopped by hand at 08:08, at the start of the
top's ECO, so that the work could be landed. Up to there every step was run
by make.

The slice
---------

Every database and view of the slice came out byte for byte those of run
``make_signoff_r8``: the final DEF, the netlist, the abstract and the three
timing views. The SPEF differs only in its date line. Its stages took 1 hour
12 minutes, and ``signoff`` then judged it in 12 minutes::

    SIGNOFF PASS lxc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The command wrote its figures to the clone's ``runs/signoff.csv``, and they
equal those recorded for the slice from run ``make_signoff_r8``.

The top
-------

The top's placement, its tree database (``4_cts.odb``) and its routed DEF and
netlist came out byte for byte those of run ``top_signoff_r9``, whose tree ran
at 4 threads. Up to routing, then, this flow builds the top that
``top_signoff_r9`` judged. Its ECO, which ``top_signoff_r9`` ran at 8 threads
as this run would have, was not reached here. The route stage's figures::

    wns_ss_ps 74.1 tns_ss_ps 0.0 hold_ss_ps 20.7 hold_ff_ps -0.1 ... overflow 0 drc 0

Not run
-------

The top's ``signoff`` run, the own scripts, the scan shift simulation and the
four-state simulation of this run were not reached.
