Slice: delay cells at the first registers, tree nets split before hold repair
============================================================================

The slice was built again from its placement with ``make THREADS=8
NO_ECO=lxc_slice route-lxc_slice``, with a new step ahead of the tree
stage's timing repair (``flow/lxc_slice/cts_steps.tcl``), and signed off with
``signoff run signoff/lxc_slice.toml -j 6 --record``.

Cause
-----

The routed slice of ``slice_signoff_r3`` had 2,243 hold cells, about 1,700
of them in the ingress corner, and every channel input chain had two or
three. Read on its final views, those chains were far over-repaired: the
hold slack of ``ch_rd_data[150]`` was 72 ps at FF and 181 ps at SS. With the
hold cells stripped from the tree stage's database, the read-data bits
needed 39 ps at FF and 43 ps at SS, and hold repair put back 2,186 cells.
Two effects add up:

* ``repair_timing -hold`` overshoots on these paths. A bit 33 ps short got an
  HB2xp67 and an HB3xp67 and ended 28 ps over its margin.
* The route stage split the ingress tree net (``clknet_5_0_0_core_clk``)
  after the tree stage's hold repair. The first registers then came earlier,
  and the cells inserted for the later clock were no longer needed.

The port budget counts from a register's clock pin, and OpenSTA removes no
pessimism between that pin and the capturing register, so each input keeps
about 40 ps of need at both corners.

The clock slew misses of ``slice_r3`` were on the inputs of the macro branch
buffers and level-5 buffers. Their nets, ``clknet_3_7_0_core_clk`` and
``clknet_3_5_0_core_clk``, showed 68.8 and 60.1 ps already in the tree
stage's placement estimate, but the split step looked only at nets of leaf
buffers.

Fix
---

* The split moves from the route stage to the tree stage, ahead of every
  repair, and takes any tree net whose loads are all tree buffers. Three nets
  were split (68.8, 47.1 and 60.1 ps in the estimate, under 30 ps after).
* One HB3xp67 goes beside each first register of a channel input, and an
  HB2xp67 after it where the register is still short of the 5 ps margin.
  Hold repair then does the rest.

::

    cts_steps: 655 delay cells on 576 channel inputs
    [INFO RSZ-0032] Inserted 645 hold buffers.
    [INFO RSZ-0032] Inserted 1 hold buffers.

Results
-------

======================================  ==================  ==================
figure                                  slice_signoff_r3    this run
======================================  ==================  ==================
hold cells after the tree               2,152 + 91          655 + 645 + 1
slew misses after the tree (estimate)   117                 0
global route: WNS / slew misses         +10.2 ps / 60       +5.3 ps / 0
routed WNS, SS                          +8.1 ps             +8.1 ps
routed hold, SS / FF                    21.5 / 2.6 ps       21.4 / 2.5 ps
data slew at SS (sign-off)              212 pins, 94.4 ps   46 pins, 66.2 ps
clock slew at SS (own script)           31 pins, 57.3 ps    5 pins, 44.5 ps
trunk wire on M5 and M6                 94.0%               94.4%
cell area                               7,276 um2           7,199 um2
setup at SS (sign-off)                  +8.9 ps             +17.8 ps
======================================  ==================  ==================

Sign-off (``--out build/signoff/slice_r4``, 15 minutes)::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 46 pins over; worst place59722/A 0.0662 ns (at most 0.06), place60472/A 0.06521 ns (at most 0.06)
    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -0.000851 ns (at least 0), scan_in[1] to u_crossbar.s2_row[18]$_DFF_P_/SI; 1 of 13420 endpoints miss, by 0.000851 ns in all
    SIGNOFF FAIL lxc_slice (not signed off): 26 passed; failed: slack; open: electrical

The 46 slew misses are no longer chain cells. They are placement buffers
(25), register outputs and a few delay cells, spread over the block, each
within 6.2 ps of the limit. The five clock pins over 40 ps are the inputs of
leaf buffers on ``clknet_5_22_0_core_clk`` and its neighbours, a net that
the placement estimate put at 29.4 ps. The trunk wire off M5 and M6 is in
short pin-access pieces on M2 to M4, 2 to 7 um per net, spread over most of
the 70 trunk nets.

The hold miss is new. Sign-off times the scan inputs in ``shift`` from that
mode's reference register (``u_merge.s7_data[338]``), 6 ps away from the one
the flow's repair used, and the flow had left the chain head 5 ps over its
margin. Each chain head that the flow sees under 15 ps now gets a delay cell
of its own (``repair_scan_input_hold``).

Two attempts that failed
------------------------

* A 15 ps margin for the whole scan-input hold repair found 1,313 endpoints
  under it, put 176 cells into the ingress corner, and the incremental
  global route stopped with GRT-0232.
* A tree margin of 30 ps instead of 36 for the driver sizes and the split,
  aimed at the five leaf buffers, upsized 27 tree buffers and split five
  nets. Hold repair then needed 818 cells, and the incremental global route
  after timing repair stopped with GRT-0232 again. The margin went back to
  36 ps.

A routed ECO on this slice, as a trial on a copy, rerouted 6,564 nets and
stopped twice on pins without access points (DRT-1231), so the slice keeps
its routed views as its final ones (``NO_ECO=lxc_slice``).
