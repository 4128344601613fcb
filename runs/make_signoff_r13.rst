``make signoff`` from a clean checkout of commit af4ba2f
========================================================

Commit af4ba2f puts the trunk guide cut of run ``make_signoff_r12`` back
into the slice's route stage, together with the fixes for what that run
missed:

* the trunk nets' global routes at a Prim-Dijkstra alpha of 0.8 (the
  specification, section Trunk share), for ``clknet_5_22_0_core_clk``, whose
  route wound 51 um to its far loads and read 42.9 ps;
* a hold repair on the extracted slice as the first ECO step
  (``flow/eco_hold.tcl``, run record ``slice_eco_hold``), for the 0.54 ps
  hold miss at FF;
* the slice's slew step a second time after the reroute, for the channel
  input delay cell that came out at 67.6 ps;
* the top's slew step finds a slice instance's bus pins by their plain
  name, where it stopped the top of ``make_signoff_r12``.

The target was run from a fresh clone in a folder of its own with an empty
``build/``, with no other run on the machine but the slice's release run
below::

    make THREADS=8 signoff

It started at 19:05 and ended at 21:44, 2 hours 39 minutes, with every
step run by make and none by hand. It ended with::

    make signoff: failed: signoff-lxc own-checks

.. list-table:: Stage times
   :header-rows: 1

   * - Step
     - Start
     - End
   * - slice synthesis to its final database and views
     - 19:05
     - 20:01
   * - ``signoff`` on ``lxc_slice``
     - 20:01
     - 20:09
   * - top synthesis to the routed database
     - 20:09
     - 20:33
   * - top ECO and views
     - 20:33
     - 20:55
   * - ``signoff`` on ``lxc``
     - 20:55
     - 21:25
   * - own scripts, scan shift, four-state simulation
     - 21:25
     - 21:44

The slice
---------

The netlist and the placed and clock-tree databases came out byte for byte
those of run ``make_signoff_r12`` (placement WNS +0.2 ps, 51,926 cells).
The route stage::

    [INFO GRT-0018] Total wirelength: 497282 um
    route_steps: 1449 trunk guides below M5 cut to 1608 pin boxes

against 495,833 um at the stock alpha. Detailed routing left no marker, with
setup +5.4 ps at SS on global-route estimates before it. The ECO stage, from
the make output (the second slew step's log took the first one's name; the
logs of a repeated step are now kept apart)::

    eco_hold: before, hold 24.0 ps at SS and -0.2 ps at FF, WNS 15.7 ps at SS
    [INFO RSZ-0046] Found 34 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    eco_hold: after, hold 24.0 ps at SS and 5.0 ps at FF, WNS 15.8 ps at SS, 0 router markers
    eco_slew: 40 nets near the limits, WNS 15.8 ps at SS, hold 5.0 ps at FF
    eco_slew: clknet_5_5_0_core_clk clkbuf_5_5_0_core_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, 39.7 to 37.5 ps
    eco_slew: clknet_5_25_0_core_clk clkbuf_5_25_0_core_clk BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, 41.0 to 39.2 ps
    eco_slew: 35 nets routed again
    eco_slew: after, 1 nets near the limits, WNS 15.7 ps at SS, hold 3.7 ps at FF, 0 router markers
    eco_reroute: no markers left
    eco_slew: input_delay_net_2464385 input_delay_2464538 HB3xp67_ASAP7_75t_R to HB3xp67_ASAP7_75t_SL, 75.5 to 52.6 ps
    eco_slew: after, 0 nets near the limits, WNS 15.7 ps at SS, hold 3.7 ps at FF, 0 router markers

The second slew step again found a channel input delay cell over the limit
(75.5 ps) after the first one's route, as in run ``slice_eco_hold``, and
its SLVT twin met. ``signoff`` 1.6d::

    SIGNOFF PASS lxc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    figures: ... cell_area_um2=7212.9 ... power_mw=124 period_ns=1 setup_slack_ns=0.015019 hold_slack_ns=0.003654 ...

The alpha moved the worst trunk nets. ``clknet_5_22_0_core_clk`` read 35.5
ps routed (42.9 ps in ``make_signoff_r12``), but ``clknet_5_25_0_core_clk``
and ``clknet_5_5_0_core_clk`` came out of detailed routing at 41.0 and 39.7
ps (30.4 and 37.3 ps in ``make_signoff_r12``), and the slew step brought them to 39.2 and
37.5 ps; the BUFx24 was routed again. The trunk share fell from 96.1% in
``make_signoff_r12`` to 95.3%, both after detailed routing and after the
ECO.

.. list-table::
   :header-rows: 1

   * - Slice
     - ``make_signoff_r11`` (release 1.0)
     - ``make_signoff_r12``
     - this run
   * - ``signoff``
     - PASS
     - FAIL (hold, one slew)
     - PASS
   * - Setup at SS
     - +16.5 ps
     - +15.5 ps
     - +15.0 ps
   * - Hold at FF
     - +0.22 ps
     - -0.54 ps
     - +3.65 ps
   * - Trunk on M5 and M6
     - 94.1%
     - 96.1%
     - 95.3%
   * - Worst clock-tree pin, SS
     - 39.8 ps
     - 42.9 ps
     - 37.5 ps
   * - Cell area
     - 7,200 um2
     - 7,200 um2
     - 7,213 um2

The top
-------

The top was built on this run's slice views. It came out of global
routing at +12.9 ps and of detailed routing at +28.8 ps at SS with no
marker, and the ECO stage::

    eco: before, WNS 29.2 ps at SS, hold 16.8 / 0.9 ps, 11 slew violations
    eco: 443 nets rerouted
    eco_reroute: no markers left
    eco_hold_cells: hold34876 HB3xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R, hold 15.3 ps
    eco_slew: 2 nets near the limits, WNS 30.5 ps at SS, hold 5.0 ps at FF
    eco_slew: after, 0 nets near the limits, WNS 30.5 ps at SS, hold 5.0 ps at FF, 0 router markers

``signoff`` 1.6d::

    OPEN  ir           0 of 2 items passed, 600 s
            fail drop/VDD: 4.253 % (at most 1.5), 29.8 mV at u_slice1 (202.896, 82.977)
            fail drop/VSS: 5.0046 % (at most 1.5), 35 mV at u_slice3 (451.008, 82.593)
    OPEN  drc          3 of 4 items passed, 1853 s
            fail rule/M4.W.3: 2928 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    SIGNOFF OPEN lxc (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

    figures: ... cell_area_um2=3476.7 ... power_mw=512.5 period_ns=1 setup_slack_ns=0.030455 hold_slack_ns=0.004937 ...

Both open items are the two ``tool:`` rows of ``signoff/pending``, with
the drop figures of every run since ``top_signoff_r7`` and 2,928 M4.W.3
markers (2,884 before). The top's pins and the slices' places came out
those of run ``make_signoff_r11``. The command wrote both levels' figures
to the clone's ``runs/signoff.csv``, which is committed with this record.

Own scripts
-----------

Every own script ran on the final databases.

.. list-table::
   :header-rows: 1

   * - Script
     - ``lxc_slice``
     - ``lxc``
   * - Clock slew, every clock-tree pin, SS, TT and FF, both modes
     - passes, worst 37.5 ps at SS
     - passes, worst 38.8 ps at SS
   * - Trunk on the trunk layers
     - passes, 95.3% of 2,901.4 um
     - passes, 95.7% of 2,989.0 um
   * - SLVT share
     - passes, 7.5%
     - passes, 8.4%
   * - Floorplan figures
     - passes, utilization 52.9%
     - passes
   * - Flat timing across the hierarchy, both modes
     -
     - **fails**: setup -23.2 ps at SS in ``func``; hold 1.0 ps at FF;
       late arrivals of ``core_clk`` spread 75.7 ps at SS and 59.8 ps at FF
   * - Drop with the slice pins cut at their straps
     -
     - passes, 1.09% on ``VDD`` and 1.33% on ``VSS``
   * - DRC stand-in for ``lxc:drc:rule/M4.W.3``
     -
     - passes

The scan shift simulation passed on every chain of both final databases
(8 chains in the slice, 5 at the top, the same lengths as before), and the
four-state reset simulation passed in all three cases.

Flat timing
-----------

::

    flat_timing: SS func: worst setup slack -23.2 ps
    FAIL setup slack -23.2 ps at SS func

The five worst paths run from ``u_spine3.u_reset_pipe.stage_n[1]``, the
last stage of slice 3's reset pipeline at the top, into slice 3's registers
(``u_crossbar.bank_write[0]`` at -23.2 ps, four more to -20.7 ps). The same
path reads +30.5 ps at the top, where the slice is timed by its Liberty view,
whose setup arc on ``rst_n`` is 210.1 ps. Timed alone with the same
derates, the slice's path from ``rst_n`` to ``u_crossbar.bank_write[0]``
takes 416.3 ps, its clock 178.8 ps and its setup 18.7 ps, 256.2 ps in all,
and flat 263.8 ps with the top's input slew. The view is therefore 46 ps
short.

The cause is the view writer. ``write_timing_model`` wrote the same slice
view, byte for byte but for the library's name, with the long-life derates
loaded and without them (scratch sessions on this run's final slice at SS,
whose views also equal the flow's ``lxc_slice_SS.lib``), so the arcs carry no
derate for the slice's own cells and wires, where flat timing takes 1.10
late on data and 0.95 early on the clock. At the top, the cell derate scales the view's delay arcs but
no timing check, so setup and hold arcs at the slice pins stay optimistic.
Release 1.0's views were written the same way, and its flat timing passed by 42.4 ps. Here the
slice's hold step put a BUFx2 on ``rst_n`` (the arc rose from 177.8 to
210.1 ps), and the top's reset path, 560 ps long from a register some 250 um
from slice 3, had only the view's margin.

Not fixed in this run. Two fixes are open: views whose check arcs carry the
derates (the slice's check arcs taken from a timing run with them loaded),
and the reset pipeline's last stage placed beside each slice's ``rst_n``
pin, which the plan's spine intends.

Release bars
------------

``signoff run --release`` ran on the slice's databases of this run from a
checkout of commit af4ba2f beside the project's own (so that ``lock``
compared the limits), with ``build/`` linked to the clean run's, while the
top's flow went on::

    SIGNOFF PASS lxc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
