``make signoff`` from a clean checkout of commit 22a6114
========================================================

The hand-off SDC of the ``shift`` mode carried the functional false paths on
every scan port at both levels. ``flow/handoff.tcl`` read
``<level>.func.sdc`` and then ``<level>.shift.sdc`` into one OpenROAD
session and wrote each after its read, and ``read_sdc`` adds to the
constraints already loaded. So the two lines of the scan constraints that
only ``func`` declares::

    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]

were still in force when the shift file was written, and the chip would have
left every path from ``scan_in`` and to ``scan_out`` untimed in shift mode.
Our own sign-off reads each mode in a session of its own, so only the
delivered views were wrong.

Fix
---

* ``flow/handoff.tcl`` writes one mode a session, and the hand-off rule
  runs it once for ``func`` and once for ``shift``.
* ``scripts/handoff_sdc.sh`` runs at the end of ``make handoff`` at each
  level. It fails when the written shift SDC holds a ``set_false_path`` on a
  ``scan_in`` or ``scan_out`` port, or when either mode's file lacks
  ``core_clk``, the scan port delays or its ``scan_en`` case.
  ``make handoff-sdc-refuses-damage`` feeds it the slice's shift file with
  the functional false paths written after it, and requires the failure.

Commit 22a6114 changes nothing else against release 1.1 (commit 40738eb).

The run
-------

The target was run from a fresh clone in a folder of its own with an empty
``build/``, on a new build machine (15 cores of a 2.0 GHz Xeon), beside a CI
run of commit d5db893 from 19:10 to 19:39::

    make THREADS=8 signoff

It started at 17:15. Every step was run by make and none by hand.

.. list-table:: Stage times
   :header-rows: 1

   * - Step
     - Start
     - End
   * - slice synthesis to its final database and views
     - 17:15
     - 19:23
   * - slice hand-off views
     - 19:23
     - 19:24
   * - ``signoff`` on ``lxc_slice``
     - 19:24
     - 19:43
   * - top synthesis to the routed database
     - 19:44
     - 20:39
   * - top ECO and views
     - 20:39
     - 21:19
   * - top hand-off views
     - 21:19
     - 21:20
   * - ``signoff`` on ``lxc``
     - 21:20
     - 22:28
   * - own scripts, scan shift, four-state simulation
     - 22:28
     - 23:03

The machine is slower than the one of run ``make_signoff_r14``: each step
took about twice as long (the slice's ``signoff`` 19 against 9 minutes).

Hand-off SDC
------------

The new check in the run::

    scripts/handoff_sdc.sh lxc_slice build/handoff/lxc_slice
    handoff_sdc: lxc_slice passed
    scripts/handoff_sdc.sh lxc build/handoff/lxc
    handoff_sdc: lxc passed

To see it fail on the views as the old flow writes them, ``flow/handoff.tcl``
of commit 2d33933 was run by hand on this run's final databases into a
scratch folder, and the check was run on its output::

    FAIL lxc_slice.shift.sdc has 2 false paths on scan ports
    handoff_sdc: lxc_slice FAILED
    FAIL lxc.shift.sdc has 2 false paths on scan ports
    handoff_sdc: lxc FAILED

.. list-table::
   :header-rows: 1

   * - File
     - old flow
     - this run
   * - ``lxc_slice.func.sdc``
     - the same
     - the same
   * - ``lxc_slice.shift.sdc``
     - 4,327 lines, two false paths on 8 ``scan_in`` and 8 ``scan_out``
     - 4,309 lines, no false path
   * - ``lxc.func.sdc``
     - the same
     - the same
   * - ``lxc.shift.sdc``
     - two false paths on 37 ``scan_in`` and 37 ``scan_out``
     - no false path; the files differ only in those 76 lines

The slice's final database read with each shift file alone, at SS, in a
fresh session (scratch script)::

    old flow:  No paths found.   (from scan_in, to scan_out, min and max)
    this run:  u_crossbar.s2_row[18]$_DFF_P_/SI   hold slack 61.48
               scan_out[0] (output)               hold slack 132.25
               u_ingress.s0_line[494]$_DFF_P_/SI  setup slack 5568.07
               scan_out[3] (output)               setup slack 5474.68

``make handoff-sdc-refuses-damage`` was run in the clone after the slice's
views were written, and passed (the check printed ``FAIL lxc_slice.shift.sdc
has 2 false paths on scan ports``).

Databases
---------

The routed databases do not depend on the fix. The slice's stages and the
top's ECO gave the figures of ``make_signoff_r14``::

    eco_hold: after, hold 24.0 ps at SS and 5.0 ps at FF, WNS 15.8 ps at SS, 0 router markers
    tree: SS u_slice3 pin 336.9 ps, registers 512.4 to 547.2 ps, top mean 538.4 ps
    eco: before, WNS 5.1 ps at SS, hold 16.1 / 1.5 ps, 6 slew violations
    eco_slew: after, 0 nets near the limits, WNS 13.4 ps at SS, hold 5.0 ps at FF, 0 router markers

The databases of ``make_signoff_r14`` are not on this machine, so the files
were not compared byte for byte. The slice's position, the die and the pin
ranges read from the top's placed database equal those in the integration
notes.

Sign-off
--------

::

    SIGNOFF PASS lxc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed, 1364 s
            fail drop/VDD: 4.253 % (at most 1.5), 29.8 mV at u_slice1 (202.896, 82.977) [open: tool: ...]
            fail drop/VSS: 5.0046 % (at most 1.5), 35 mV at u_slice3 (451.008, 82.593) [open: tool: ...]
    OPEN  drc          3 of 4 items passed, 4093 s
            fail rule/M4.W.3: 2976 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN lxc (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The two open items are the ``tool:`` rows of ``signoff/pending``, tried
again here with ``signoff`` 1.6d and unchanged. Both levels wrote the
figures of ``make_signoff_r14`` into ``runs/signoff.csv``, which came out
unchanged. ``signoff run --release`` was not run.

Own scripts
-----------

The run ended at 23:03, 5 hours 48 minutes after its start, with::

    make signoff: failed: signoff-lxc

which is the top's SIGNOFF OPEN on its two ``tool:`` rows. Its own scripts
(24 verdict lines, all passed, no FAIL line), the scan shift and the
four-state simulation passed. So that the documents could be written while
the top's sign-off went on, the same targets had been run by hand
from a second checkout of commit 22a6114 whose ``build/flow`` is the run's,
beside the top's sign-off (``make own-checks`` target by target, with
``SIGNOFF_lxc`` naming the run's sign-off folder for the DRC stand-in, then
``make scan-shift-lxc_slice scan-shift-lxc SCAN_STAGE=6_final`` and ``make
fourstate``). They gave the same figures, and all passed::

    flat_timing: SS func: worst setup slack 3.1 ps
    flat_timing: SS func: core_clk mean arrival at the top's 2685 registers 521.3 ps, at both levels' 27991 524.4 ps
    flat_timing: SS func: u_slice3's 1279 channel registers -12.5 to +8.0 ps from the top's mean
    flat_timing: FF func: worst hold slack 3.7 ps
    flat_timing: FF func: u_slice1's 1279 channel registers +9.5 to +25.0 ps from the top's mean
    trunk_report: lxc_slice: 70 trunk nets, 2901.4 um of wire, 95.3% on M5 and M6
    trunk_report: lxc: 93 trunk nets, 3089.6 um of wire, 95.3% on M6 and M7
    ir_spread: VDD worst drop 1.16% (8.1 mV) at clkbuf_reg_leaf_5 (318.4920, 162.8100) over 265962 instances, limit 1.5%
    ir_spread: VSS worst drop 1.36% (9.5 mV) at place21823 (322.1910, 163.0800) over 265962 instances, limit 1.5%
    drc_standin: 2976 of 2976 M4.W.3 markers lie on the slice via pads over fakeregfile_32x46 supply pins
    SCAN END chains=8 errors=0
    SCAN END chains=5 errors=0
    FOURSTATE PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_r14``
     - this run
   * - Slice: setup at SS / hold at FF (``signoff``)
     - +15.0 / +3.65 ps
     - +15.0 / +3.65 ps
   * - Top: setup at SS / hold at FF (``signoff``)
     - +13.4 / +5.0 ps
     - +13.4 / +5.0 ps
   * - Flat timing, setup / hold at SS
     - +3.1 / 22.2 ps
     - +3.1 / 22.2 ps
   * - Flat timing, hold at FF
     - 3.7 ps
     - 3.7 ps
   * - Channel registers from the top's mean, SS
     - -12.5 to +18.2 ps
     - -12.5 to +18.2 ps
   * - Skew across the hierarchy, late arrivals at SS
     - 44.1 ps
     - 44.1 ps
   * - Clock slew, worst at SS (slice / top)
     - 37.5 / 38.1 ps
     - 37.5 / 38.1 ps
   * - Trunk share (slice / top)
     - 95.3% / 95.3%
     - 95.3% / 95.3%
   * - SLVT share (slice / top)
     - 7.5% / 8.6%
     - 7.5% / 8.6%
   * - Slice utilization, channels
     - 52.9%; 10.08, 9.94, 10.08 um
     - 52.9%; 10.08, 9.94, 10.08 um
   * - Our drop at the top, VDD / VSS
     - 1.16% / 1.36%
     - 1.16% / 1.36%
   * - DRC stand-in
     - 2,976 of 2,976
     - 2,976 of 2,976

Not checked
-----------

* The databases were not compared byte for byte with those of
  ``make_signoff_r14``, which this machine does not hold.
* The check's failure on the old flow's views rests on a by-hand run of the
  old script; no make target repeats it.
