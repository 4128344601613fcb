Slice views with derated check arcs
===================================

Run ``make_signoff_r13`` failed our flat timing at -23.2 ps on slice 3's
reset, a path that the top and ``signoff`` read at +30.5 ps through the
slice's Liberty view. ``write_timing_model`` leaves the derates out of the
view (it writes the same file with them loaded and without), so the setup
arc on ``rst_n`` read 210.1 ps where the slice's own path with the derates
needs 256.2 ps.

Fix
---

``flow/abstract.tcl`` now measures each setup and hold value of the view
again after ``write_timing_model``: with the derates in force and an input
delay of 0 against the related clock, the value is the clock period less the
input's setup slack, or the negative of its hold slack, for each
transition, one clock at a time. Measured without the derates, the values
equal the writer's to 0.001 ps (``rst_n``, ``job_data[7]``,
``ch_rd_data[0]`` and ``scan_en``, both transitions). With them:

.. list-table:: Slice view at SS, ``make_signoff_r13``'s final slice
   :header-rows: 1

   * - Input, arc
     - Written by ``write_timing_model``
     - Measured with the derates
   * - ``rst_n`` setup, fall
     - 210.1 ps
     - 256.3 ps
   * - ``rst_n`` hold, fall
     - 87.7 ps
     - 112.5 ps
   * - ``job_data[7]`` setup, fall
     - -15.6 ps
     - +10.4 ps
   * - ``ch_rd_data[0]`` hold, rise
     - 96.2 ps
     - 118.2 ps

The slice's views take 3,152 values at 788 inputs, the top's 9,688 values
at 2,422 input and clock pairs, in about 25 s a corner. The first version
stopped on the top's ``scan_en``, which has arcs to both clocks, so the
values are measured one clock at a time.

Run
---

Run ``top_derated_views`` took the final slice of ``make_signoff_r13``
(its databases copied into a clone of the fixed flow), wrote the slice's
three views again, and built the top on them with ``make THREADS=8
signoff-lxc``. The first attempt stopped at the top's own views on
``scan_en``; with the fix above, the top's three views, ``signoff`` and
flat timing were then run by hand on the same final top.

.. list-table::
   :header-rows: 1

   * - Top
     - ``make_signoff_r13``
     - this run
   * - Global route, WNS at SS
     - +12.9 ps
     - +25.8 ps
   * - Final, WNS at SS / hold at FF (flow's timer)
     - +30.5 / +5.0 ps
     - +31.0 / +5.1 ps
   * - Cell area
     - 3,477 um2
     - 3,566 um2
   * - Flat timing, setup at SS
     - **-23.2 ps** (slice 3's reset)
     - **-1.8 ps** (``ch3_wr_ready`` into slice 3)
   * - Flat timing, hold at FF
     - 1.0 ps
     - 3.7 ps
   * - Late arrivals of ``core_clk``, spread at SS
     - 75.7 ps
     - 67.9 ps

``signoff`` 1.6d on this top, without ``--record``::

    OPEN  ir           0 of 2 items passed, 596 s
    OPEN  drc          3 of 4 items passed, 1864 s
            fail rule/M4.W.3: 2976 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 3566.5, recorded as 3476.7 (within 69.5)
    SIGNOFF FAIL lxc (not signed off): 26 passed; failed: record; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults

``ir`` and ``drc`` are the two ``tool:`` rows. ``record`` compares the
figures with those that ``make_signoff_r13`` recorded: the top grew by 2.6%
of cell area, over the 2% that the check allows, from the repair that the
derated arcs called for. A ``make signoff`` records its own figures, so this
item fails only in a run outside ``make``. Setup and hold in ``signoff``:
+30.5 ps at SS and +4.9 ps at FF.

The reset paths left the five worst. The five that fail now run from
``ch3_wr_ready`` into slice 3's write-data registers (``u_merge``), at
-1.8 to -0.8 ps. The top reads the same paths at +31.0 ps. The port's
400 ps budget counts from the mean clock arrival at the registers, and the
two analyses take that mean over different registers: the top's over its
own (``g_channel[2].u_job_sequencer.waiting_job[82]``, 536.5 ps late at
SS), flat timing's over both levels (a register inside slice 3, 566.1 ps).
The 29.6 ps between them is most of the 33 ps gap. Which mean the budget
should count from is open; the integration notes give the top's.

Not run: the scan shift and four-state simulations, and the rest of our own
scripts on this top, which is not a ``make`` result.
