Trunk guides at the pins
========================

Runs ``slice_trunk_guides`` and ``slice_trunk_remove`` took the slice's
global routes of run ``make_signoff_r11`` (``5_1_grt.odb``, the database
that its detailed routing started from), changed the trunk nets' guides and
ran the route stage's detailed routing at 7 threads, in scratch sessions
outside the flow. Run ``slice_trunk_ndr34`` did the same with a changed trunk
rule. ``runs/slice_trunk_guides.tcl`` holds their steps, written out from the
scratch sessions afterwards; it was not itself run to make these figures.
Run ``slice_trunk_on_tracks`` ran the route stage of a flow in which the
trunk loads were moved onto the tracks. The per-pin figures below come
from ``scripts/trunk_pins.tcl``, a report that splits the trunk's wire off
M5 and M6 among the pins of the trunk nets (each piece to the pin nearest
its middle), and whose totals equal those of ``signoff`` and of our trunk
report on run ``make_signoff_r11``.

Cause
-----

The trunk's wire off M5 and M6 in run ``make_signoff_r11`` was 158.6 um after
detailed routing and 171.2 um after the ECO stage. At the route stage 131.0
um of it lay at the 421 buffer pins on trunk nets, and the report on the
routed database sorts those pins by where the net's M5 run passes:

.. list-table::
   :header-rows: 1

   * - Buffer pins, ``make_signoff_r11`` route stage
     - Pins
     - Off M5 and M6 at them
     - A pin
   * - M5 run over the pin, within 60 nm of its M1 bar
     - 212
     - 36.5 um
     - 0.17 um
   * - M5 run beside the pin
     - 209
     - 94.5 um
     - 0.45 um

Where the M5 run lies beside the pin, the router joins the two with an M4 or
M3 piece of up to half a routing cell. Crowding does not explain it: in the
final database of the run, 110 of the 213 pins beside their M5 run had no
signal's M5 wire within 60 nm of the pin's column between the pin and the
trunk. The global router's guides below M5 cover the whole routing cell
(0.57 um square) at each pin, so the detailed router may place the trunk's
drop anywhere in that cell and find the join on M3 and M4 as cheap as one on
M5 and M6. The number of trunk loads, the lever of the earlier attempts
(run record ``trunk_clusters``), sets how many such joins there are; this is what
each one costs.

The ECO stage added the other 12.6 um on two nets: its slew step swapped
``clkbuf_5_22_0_core_clk`` for a BUFx24, which is eight sites wider, the
legaliser moved it 4.5 um, and the router then reached it along 4.5 um of M4.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change before detailed routing
     - Off M5 and M6
     - On the trunk layers
     - Router markers
   * - ``make_signoff_r11``
     - none (8 threads)
     - 158.6 um of 2,901.4 um
     - 94.54%
     - 0
   * - ``slice_trunk_guides``
     - each trunk net's guides on M2 to M4 cut to its pins with 60 nm around
       them (1,449 guides cut to 1,608 boxes)
     - 112.7 um of 2,898.3 um
     - 96.11%
     - 0
   * - ``slice_trunk_remove``
     - the same guides removed
     - not routed: ``[ERROR DRT-0218] Guide is not connected to design``
     -
     -
   * - ``slice_trunk_ndr34``
     - the trunk rule's doubled spacing given to M3 and M4 as well
     - stopped by hand in its second round, once ``slice_trunk_guides`` had
       routed
     -
     -

In ``slice_trunk_guides`` the 421 buffer pins carried 85.4 um (0.20 um a
pin, 0.31 um before). The pins with the M5 run over them rose from 212 to
260, and those beside it carried 0.34 um a pin instead of 0.45 um.

A placement fix was tried first: each trunk load moved by up to four sites so
that its input pin's M1 bar lay on an M3 track and nearest an M5 track, since
in run ``make_signoff_r11`` the 45 buffers so placed carried 0.22 um a pin and
the other 376 carried 0.35 um. In run ``slice_trunk_on_tracks`` (a clean
checkout of commit 0000d23 at 8 threads, run at low priority beside the clean
run below and stopped after its route stage) it moved 388 of the 442 trunk
loads and cut their summed offset from the upright tracks from 9.1 um to
1.6 um, but the route stage left 158.4 um of 2,878.3 um off M5 and M6
(94.50%), with 0.29 um a pin at the 399 buffers on the tracks. The
difference in ``make_signoff_r11`` was chance, and the fix was dropped.

Results
-------

Run ``make_signoff_r12`` was a ``make signoff`` from a clean clone of commit
63c1382, which cut the guides in the route stage, just before detailed
routing, at 8 threads. Its clock-tree and global-route databases came out
byte for byte those of ``make_signoff_r11``, so its slice differs from
release 1.0 only from detailed routing on. The slice took 71 minutes to its
final views.

.. list-table::
   :header-rows: 1

   * - Slice
     - ``make_signoff_r11``
     - ``make_signoff_r12``
   * - trunk off M5 and M6 after detailed routing
     - 158.6 of 2,901.4 um (94.54%)
     - 113.3 of 2,897.2 um (96.09%)
   * - router markers after detailed routing
     - 0
     - 0
   * - trunk share, final (our trunk report)
     - 94.1%
     - 96.1%
   * - hold at FF, ``signoff``
     - +0.22 ps
     - -0.54 ps, ``job_data[7]`` to ``u_sequencer.job_record_base[6]``
   * - data slew, ``signoff``
     - 58.7 ps
     - 67.6 ps at ``input_delay_4064554/Y``, a channel input delay cell
   * - clock slew, our script
     - 39.8 ps
     - 42.9 ps at the ten leaf buffers of ``clknet_5_22_0_core_clk``
   * - ``signoff`` on ``lxc_slice``
     - SIGNOFF PASS (27 passed)
     - SIGNOFF FAIL (25 passed; ``slack`` and ``electrical`` fail)

The ECO's slew step found ``clknet_5_22_0_core_clk`` at 42.9 ps, as it found
it at 42.2 ps in ``make_signoff_r11``. There the BUFx24 SLVT buffer brought it
to 39.2 ps and moved 4.5 um; here it gave 39.9 ps, over the step's 39.4 ps
target, so the net was left as it was::

    eco_slew: clknet_5_22_0_core_clk kept at 42.9 ps, no candidate meets 39.4 ps (last: slew 39.9 ps, hold 5.6 ps, setup 151.1 ps, block 14.6 / -1.0 ps)

The placement estimate gives this net 29.7 ps, where the other 68 trunk nets
lie within 5 ps of their routed slews. The hold path is the one that set the
slice's hold in release 1.0, at +0.22 ps; the route stage repairs hold on
global-route estimates with a 5 ps margin, and the extracted routes took
0.75 ps more from it here. The slew miss on the delay cell came in with the
ECO's reroute.

None of the three misses lies on the trunk, but each makes the slice fail
where release 1.0 passes, so the cut was taken out of the flow again (commit
cba6f03) and release 1.0 stands. The cut goes back in together with fixes
for the three: a hold repair on the extracted slice, a tree stage that sizes
``clknet_5_22_0_core_clk``'s driver for its routed load, and a slew repair
after the ECO's reroute.

Run ``slice_hold_margin_8`` took the flow of commit 63c1382 with the slice's
hold margin raised from 5 to 8 ps, in a checkout of its own from the
synthesis and floorplan of ``make_signoff_r12``, at 8 threads and low
priority, through the slice's ECO stage, ``signoff`` and two own scripts.
The margin also applies at the tree stage, which then put in 782 hold
buffers instead of 645, so the run differs from placement on.

.. list-table::
   :header-rows: 1

   * - Slice
     - ``make_signoff_r12``
     - ``slice_hold_margin_8``
   * - trunk share, final (our trunk report)
     - 96.1%
     - 95.9%
   * - utilization after routing
     - 52.8%
     - 53.0%
   * - setup at SS, ``signoff``
     - +15.5 ps
     - +15.9 ps
   * - hold at FF, ``signoff``
     - -0.54 ps
     - +2.89 ps, ``job_data[9]`` to ``u_sequencer.job_column_base[8]``
   * - clock slew, our script
     - 42.9 ps
     - 39.3 ps (``clknet_5_22_0_core_clk``'s loads 38.7 ps)
   * - data slew, ``signoff``
     - 2 pins over, 67.6 ps
     - 13 pins over at SS, worst 100.7 ps at ``input_delay_15164665/Y``
   * - ``signoff`` on ``lxc_slice``
     - SIGNOFF FAIL (25 passed)
     - SIGNOFF FAIL (26 passed; ``electrical`` fails)

The larger margin closed hold, and the clock net met its limit in this
placement, but the channel input delay cells (HB2 and HB3, which the tree
stage puts between each channel input and its first register) left 13 pins
over the data slew limit after the ECO, where the route stage had left 191
slew misses for the ECO's slew step against 82. The delay cells' slew is the
next cause to work on; the top was not built on these views.

The top of ``make_signoff_r12``, built on the new slice views, routed with no
markers but with 0.15 ps of setup left at SS (+74.1 ps at the same stage in
``make_signoff_r11``), on the reset path from ``u_spine3.u_reset_pipe`` to
``u_slice3/rst_n``, and with 16 pins over the 60 ps slew limit, one of them
the slice pin ``u_slice1/job_data[186]``. Its ECO slew step then stopped on a
slice pin, a name that the step does not look up::

    Error: eco_slew.tcl, 298 eco_slew: the slew report names u_slice1/job_data[123], which the timer does not find

so the top has no final database, ``signoff`` did not run on it, and the
top's own scripts failed for want of it. The run was stopped there. Why the
top lost 74 ps on the new views was not traced.

Not checked
-----------

``slice_trunk_guides`` was judged by the trunk figures and router markers
alone; its timing was not read, since the flow's detailed routing started
from the same repaired database. ``slice_trunk_ndr34`` did not finish.
``slice_trunk_on_tracks`` was stopped once its route stage was read. In
``make_signoff_r12`` the slice's own scripts other than the trunk report and
the clock-slew check were not run, nor the scan shift and four-state
simulations.
