``make signoff`` from a clean checkout of commit 40738eb
========================================================

Commit 40738eb carries two changes against run ``make_signoff_r13``:

* the slices' timing views measure every setup and hold value again with
  the long-life derates in force (run record ``top_derated_views``);
* the top's clock tree balances its registers to the middle of the slices'
  latency window instead of a quarter of the way in, and flat timing holds
  each slice's channel registers within 30 ps of the top's mean arrival
  (run record ``top_balance``).

The target was run from a fresh clone in a folder of its own with an empty
``build/``, beside the last steps of run ``top_balance`` for its first hour::

    make THREADS=8 signoff

It started at 00:28 and ended at 03:27, 2 hours 59 minutes, with every step
run by make and none by hand. It ended with::

    make signoff: failed: signoff-lxc

which is the top's SIGNOFF OPEN on its two ``tool:`` rows. Every own script,
the scan shift and the four-state simulation passed.

.. list-table:: Stage times
   :header-rows: 1

   * - Step
     - Start
     - End
   * - slice synthesis to its final database and views
     - 00:28
     - 01:23
   * - ``signoff`` on ``lxc_slice``
     - 01:24
     - 01:33
   * - top synthesis to the routed database
     - 01:33
     - 01:55
   * - top ECO and views
     - 01:55
     - 02:15
   * - ``signoff`` on ``lxc``
     - 02:16
     - 03:01
   * - own scripts, scan shift, four-state simulation
     - 03:01
     - 03:27

Databases
---------

The slice's final DEF is byte for byte that of ``make_signoff_r13``, and the
top's final DEF byte for byte that of run ``top_balance``. The top's tree
stage and ECO::

    tree: 28.2 ps a delay stage, 1 stages, the slices' target -7.7 ps behind at SS
    eco: before, WNS 5.1 ps at SS, hold 16.1 / 1.5 ps, 6 slew violations
    eco_slew: net37606 wire37612 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, 60.8 to 44.0 ps
    eco_slew: net25038 place25043 BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_SL, 59.2 to 43.2 ps
    eco_slew: after, 0 nets near the limits, WNS 13.4 ps at SS, hold 5.0 ps at FF, 0 router markers

Sign-off
--------

::

    SIGNOFF PASS lxc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed, 914 s
            fail drop/VDD: 4.253 % (at most 1.5), 29.8 mV at u_slice1 (202.896, 82.977) [open: tool: ...]
            fail drop/VSS: 5.0046 % (at most 1.5), 35 mV at u_slice3 (451.008, 82.593) [open: tool: ...]
    OPEN  drc          3 of 4 items passed, 2677 s
            fail rule/M4.W.3: 2976 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN lxc (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The two open items are the ``tool:`` rows of ``signoff/pending``, tried
again here with ``signoff`` 1.6d and unchanged.

``signoff run --release`` was run on both levels' databases from a work
tree of commit 40738eb, so that ``lock`` compared the limits::

    SIGNOFF PASS lxc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lxc (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The top fails there on the same two rows, since the release bars allow no
open item. Its ``record`` item passed against the figures of
``make_signoff_r13`` in that commit (17 of 17).

Own scripts
-----------

::

    flat_timing: SS func: worst setup slack 3.1 ps
    flat_timing: SS func: core_clk mean arrival at the top's 2685 registers 521.3 ps, at both levels' 27991 524.4 ps
    flat_timing: SS func: u_slice0's 1279 channel registers -2.9 to +17.6 ps from the top's mean
    flat_timing: SS func: u_slice3's 1279 channel registers -12.5 to +8.0 ps from the top's mean
    flat_timing: FF func: worst hold slack 3.7 ps
    flat_timing: FF func: u_slice1's 1279 channel registers +9.5 to +25.0 ps from the top's mean
    trunk_report: lxc_slice: 70 trunk nets, 2901.4 um of wire, 95.3% on M5 and M6
    trunk_report: lxc: 93 trunk nets, 3089.6 um of wire, 95.3% on M6 and M7
    ir_spread: VDD worst drop 1.16% (8.1 mV) at clkbuf_reg_leaf_5 (318.4920, 162.8100) over 265962 instances, limit 1.5%
    ir_spread: VSS worst drop 1.36% (9.5 mV) at place21823 (322.1910, 163.0800) over 265962 instances, limit 1.5%
    drc_standin: 2976 of 2976 M4.W.3 markers lie on the slice via pads over fakeregfile_32x46 supply pins

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_r13``
     - this run
   * - Slice: setup at SS / hold at FF (``signoff``)
     - +15.0 / +3.65 ps
     - +15.0 / +3.65 ps
   * - Top: setup at SS / hold at FF (``signoff``)
     - +30.5 / +4.9 ps
     - +13.4 / +5.0 ps
   * - Flat timing, setup at SS
     - **-23.2 ps** (slice 3's reset)
     - +3.1 ps (slice 3's reset)
   * - Flat timing, hold at SS / FF
     - 22.3 / 1.0 ps
     - 22.2 / 3.7 ps
   * - Channel registers from the top's mean, SS / FF
     - not measured (+20 to +49 ps late arrivals at SS)
     - -12.5 to +18.2 / +3.0 to +25.0 ps
   * - Skew across the hierarchy, late arrivals at SS / FF
     - 75.7 / 59.8 ps
     - 44.1 / 42.3 ps
   * - Clock slew, worst at SS (slice / top)
     - 37.5 / 38.8 ps
     - 37.5 / 38.1 ps
   * - Trunk share (slice / top)
     - 95.3% / 95.7%
     - 95.3% / 95.3%
   * - SLVT share (slice / top)
     - 7.5% / 8.4%
     - 7.5% / 8.6%
   * - Our drop at the top, VDD / VSS
     - 1.09% / 1.33%
     - 1.16% / 1.36%
   * - Top cell area, final
     - 3,477 um2
     - 3,519 um2

The scan shift passed on the final databases (8 chains in the slice, 5 at
the top), and the four-state reset simulation passed in all three cases.

Margins and weaknesses
----------------------

* Flat setup at SS keeps 3.1 ps, on the path from the one reset pipeline
  register that synthesis keeps for the four spines to slice 3's ``rst_n``,
  286 um away. The top's own timer reads it at +13.4 ps through the slice's
  view, whose scalar check arcs are measured with an ideal input edge (run
  record ``top_balance``).
* The top's trunk share keeps 0.3 points (95.3%). It read 95.7% in
  ``make_signoff_r13`` and 95.4% on the top of ``top_derated_views``, and
  the delay stage adds a 93rd trunk net here. The loss was not traced
  further.
* Hold at FF stays thin at both levels (+3.65 ps in the slice, +3.7 ps
  flat).
