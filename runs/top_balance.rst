Top clock balanced to the middle of the slices' window
======================================================

In run ``top_derated_views`` flat timing missed setup by 1.8 ps on
``ch3_wr_ready`` into slice 3, a path that the top read at +31.0 ps. The
two analyses count the channel budget from different means: the top's
constraints take the mean arrival at the top's own registers, and in flat
timing the same constraints take it over both levels. They lay 25 ps apart
(midway between early and late, SS), because the top's clock tree put the
slices' registers late against its own.

Cause
-----

``flow/lxc/tree.tcl`` balanced the top's register mean to a quarter of the
way into the slice's register latency window, on the belief that the channel
registers sit at the window's early end. They do not. Flat timing of run
``make_signoff_r13`` (late arrivals at SS, slice 3):

.. list-table::
   :header-rows: 1

   * - Registers
     - Arrival
   * - the top's own, mean
     - 529.2 ps
   * - slice 3, all
     - 546.8 to 572.8 ps, mean 560.9 ps
   * - slice 3, ``u_ingress.s0_line`` (channel input)
     - 549.5 to 565.5 ps
   * - slice 3, ``u_merge.ch_wr_data`` (channel output)
     - 562.0 to 569.2 ps

Over the four slices the channel registers came 20 to 49 ps after the top's
mean, where the specification's clock section allows 30 ps, and no script
measured it. The late slices also cost hold at the channel inputs, which the
top's repair bought with buffers in the input paths (3,077 at CTS).

Fix
---

* The balance now aims at the middle of the window (``clock_slice_target``
  0.5). At CTS it took one BUFx12 stage (28.2 ps) ahead of the register tap.
* Flat timing (``scripts/flat_timing.tcl``) now finds each slice's channel
  registers (the endpoints of the channel inputs and the startpoints of the
  channel outputs, 1,279 a slice) and fails where one lies more than 30 ps
  from the top's register mean, each arrival taken midway between early and
  late. It prints both means. It failed on the top of ``top_derated_views``
  (+13.4 to +40.9 ps at SS, +17.6 to +37.5 ps at FF) and on the damaged copy
  with 20 buffers ahead of slice 2's clock pin (+480.6 to +501.1 ps).

Run
---

Run ``top_balance`` took the slice and build folder of ``top_derated_views``
(``make_signoff_r13``'s final slice with derated views) into a clone of
commit 63a1507 with the new balance, and built the top with ``make
THREADS=8 route-lxc`` from its floorplan, since the slice's abstract rule
then still followed the script's date. The flow's flat timing ran by make,
and the new script by hand on the final top. The tree stage::

    tree: the slices' target 11.8 ps behind the registers' mean at SS     (before)
    tree: 28.2 ps a delay stage, 1 stages, the slices' target -7.7 ps behind at SS
    tree: SS u_slice3 pin 336.9 ps, registers 512.4 to 547.2 ps, top mean 538.4 ps

.. list-table::
   :header-rows: 1

   * - Top
     - ``top_derated_views``
     - this run
   * - CTS, hold buffers inserted
     - 3,077
     - 2,484
   * - Global route, WNS at SS
     - +25.8 ps
     - +13.4 ps
   * - Routed, WNS at SS
     - +32.6 ps
     - +5.1 ps
   * - Final, WNS at SS / hold at FF (flow's timer)
     - +31.0 / +5.1 ps
     - +13.4 / +5.0 ps
   * - Cell area, final
     - 3,566 um2
     - 3,519 um2
   * - Flat timing, setup at SS
     - **-1.8 ps** (``ch3_wr_ready``)
     - +3.1 ps (slice 3's reset)
   * - Flat timing, hold at SS / FF
     - 21.0 / 3.7 ps
     - 22.2 / 3.7 ps
   * - Top's register mean / both levels' mean, SS
     - 495.6 / 520.7 ps
     - 521.3 / 524.4 ps
   * - Channel registers from the top's mean, SS
     - **+13.4 to +40.9 ps**
     - -12.5 to +18.2 ps
   * - Channel registers from the top's mean, FF
     - **+17.6 to +37.5 ps**
     - +3.0 to +25.0 ps
   * - Late arrivals of ``core_clk``, spread at SS / FF
     - 67.9 / 55.3 ps
     - 44.1 / 42.3 ps

Flat timing passed in all four sessions (SS and FF, ``func`` and
``shift``). The top's clock slew (38.1 ps worst at SS), trunk share (95.3%),
SLVT share (8.6%) and floorplan scripts passed on the same top.

The worst path is now slice 3's reset, from the one reset pipeline register
that synthesis keeps for all four spines (``u_spine3.u_reset_pipe.stage_n[1]``
at x = 183 um) to slice 3's ``rst_n`` at x = 469 um through ten buffers,
and the later top clock launches it later. The top's timer reads it at
+13.4 ps through the slice's view (+46.2 ps on the top of
``top_derated_views``) and flat timing at +3.1 ps. The view's check arcs are scalars
measured with an ideal input edge, and the slice's own path loses about 8 ps
for every 20 ps of slew at ``rst_n`` (setup slack 738.7, 730.6, 722.9 and
717.0 ps at input slews of 0, 20, 40 and 60 ps, slice alone at SS), so the
view reads paths into the slice slightly better than flat timing does.
Flat timing stays the judge of those paths.

Not run on this top: ``signoff``, the scan shift and four-state
simulations and the drop and DRC stand-ins. The run showed the change, and
a clean ``make signoff`` of the commit that carries it followed (run record
``make_signoff_r14``).
