Hold and slew repair on the extracted slice
============================================

Run ``make_signoff_r12`` routed the slice with the trunk guides cut at the
pins, and ``signoff`` then failed it on two items that the ECO stage left:

.. code-block:: text

    fail hold at FF: -0.54 ps, job_data[7] to u_sequencer.job_record_base[6]
    fail slew: 67.6 ps at input_delay_4064554/Y (at most 60)

Run ``slice_eco_hold`` took that run's routed slice (``5_routed.odb`` and its
SPEF, the databases of commit 63c1382) into a scratch checkout and ran the
ECO steps of commit 6d1888c on it by hand at 6 threads: the new hold step,
then the slew step, the reroute, the slew step again and the reroute again.
``signoff`` 1.6d then ran on the result without ``--record``.

Cause
-----

* Hold. The route stage repairs hold with a 5 ps margin on global-route
  estimates. Extracted, the slice came out at -1.0 ps at FF in our timer
  (-0.54 ps in ``signoff``), and no later step repaired hold. The top has a
  hold repair on its extracted database (its first ECO step); the slice had
  dropped that step, because with its slew repair at a 10% margin it added
  buffers across the crowded bands until the router gave up.
* Slew. The slew step judges the nets near the limits and routes the ones
  it changed, and its closing report found the delay cell's net over
  (``after, 2 nets near the limits``) but nothing repaired it. The net had
  been routed again as part of the patch freed around a pin with no access
  point.

Fix
---

``flow/eco_hold.tcl`` repairs hold on the extracted parasitics at both
corners with the level's margin and plain buffers only, holds every other
cell in place, and routes again only the nets whose pins changed. The slew
step then runs a second time after the reroute. From the step logs::

    eco_hold: before, hold 20.5 ps at SS and -1.0 ps at FF, WNS 14.6 ps at SS
    [INFO RSZ-0046] Found 55 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 54 hold buffers.
    eco_hold: 108 nets routed again
    eco_hold: after, hold 23.9 ps at SS and 5.0 ps at FF, WNS 14.6 ps at SS, 61 router markers
    eco_slew: 40 nets near the limits, WNS 14.6 ps at SS, hold 5.0 ps at FF
    eco_slew: after, 2 nets near the limits, WNS 14.6 ps at SS, hold 5.0 ps at FF, 0 router markers
    eco_slew: input_delay_net_4064401 input_delay_4064554 HB3xp67_ASAP7_75t_R to HB3xp67_ASAP7_75t_SL, 67.7 to 47.3 ps

The 61 markers that the hold step left, at port pins on the north and south
edges beside new buffers, were cleared by the slew step's own route.

.. code-block:: text

    SIGNOFF PASS lxc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - ``make_signoff_r12`` routed slice
     - ECO of ``make_signoff_r12``
     - ECO of this run
   * - ``signoff``
     - FAIL (hold, slew)
     - PASS
   * - Setup at SS
     - +15.5 ps
     - +14.9 ps
   * - Hold at FF
     - -0.54 ps
     - +5.0 ps
   * - Cell area
     - 7,200 um2
     - 7,204 um2

Not fixed here
--------------

``clknet_5_22_0_core_clk`` stayed at 42.9 ps, over our clock-slew limit of
40 ps: no driver size meets it on its wires, which wind 51 um from the
driver to its two far loads. The route stage of commit 6d1888c builds the
trunk nets' global routes at a Prim-Dijkstra alpha of 0.8 for that; run
``make_signoff_r13`` shows the result. Our own scripts were not run on this
database, and the hold step's ``eco_report.txt`` kept its own figures
(61 markers), since a reroute that finds no marker writes none.
