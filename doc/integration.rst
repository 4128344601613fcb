Integration notes
=================

Balcarce-LXC is delivered as the top ``lxc`` with its four slices
(``lxc_slice``) hardened inside it. The chip integrator places ``lxc``
directly north of the four DDR5 channel controllers and joins it to the
management ring and to the chip's bumps. The ports, registers and reset rules
are in the Interface document, and the floorplan, clock and power grid are
derived in the specification.

The figures below come from run ``make_signoff_r15``, a ``make signoff``
from a clean checkout of commit 22a6114, which is release 1.2. The timing,
clock and power figures are estimates (see SRAM views), and the top is not
signed off (see Status).

Outline and pins
----------------

The die is an L, a 3:2 bounding box with its north-east quarter removed for
the CXL link layer's retry buffers. The four slices stand in a row along the
south edge in channel order, west to east, each directly above its
controller. No pin lies on the inner edges of the notch, nor on the north and
east edges.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 529.74 x 353.16 um
   * - Notch
     - x from 264.87 to 529.74 um, y from 176.58 to 353.16 um
   * - Die polygon
     - (0, 0), (529.74, 0), (529.74, 176.58), (264.87, 176.58),
       (264.87, 353.16), (0, 353.16) um
   * - Slices ``u_slice0`` to ``u_slice3``
     - 114.048 x 153.36 um each, R0, lower-left corners at y = 8.1 um and
       x = 21.744, 145.872, 269.856 and 393.984 um (run ``make_signoff_r15``)

Pin positions are the pin centres in the final DEF of run
``make_signoff_r15``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position
   * - South
     - ``ch0_*``, 1,191 pins
     - M5
     - x from 22.764 to 134.748 um
   * - South
     - ``ch1_*``, 1,191 pins
     - M5
     - x from 146.892 to 258.876 um
   * - South
     - ``ch2_*``, 1,191 pins
     - M5
     - x from 270.876 to 382.860 um
   * - South
     - ``ch3_*``, 1,191 pins
     - M5
     - x from 395.004 to 506.988 um
   * - West
     - ``scan_en``, ``scan_in[36:0]``, ``scan_out[36:0]``
     - M4
     - y from 159.900 to 175.548 um
   * - West
     - ``core_clk``
     - M4
     - y = 169.500 um
   * - West
     - ``core_rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_in_*``,
       ``ring_out_*``
     - M4
     - y from 176.604 to 187.932 um
   * - North, east, notch
     - none
     -
     -
   * - Top face
     - ``VDD``, ``VSS``
     - M9
     - straps over the L (see Power)

* Each channel's pins lie within its slice's width, at least 1 um in from
  either side. The controllers should sit directly below, since the channel budget
  (see Port budgets) leaves no room for long wires outside the block.
* The clock pin sits at the west end of the strip under the notch, so that the
  trunk runs straight along the strip to the slices. The scan pins lie
  around it, below the notch line, and the ring and reset pins just above
  that line.
* The LEF abstract's ``SIZE`` is the bounding box, as LEF requires, but its
  obstructions cover only the L, as two rectangles on every layer from the
  wells to M9, so the notch is free for the retry buffers.

Layers
------

M8 and M9 carry only ``VDD`` and ``VSS``. Signals use M1 only inside the
cells and in the vias onto their pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supplies
     - Supply pins
   * - ``lxc``
     - M1 to M7, routed on M2 to M7, clock trunk on M6 and M7
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh
     - M9
   * - ``lxc_slice``
     - M1 to M6, routed on M2 to M6, clock trunk on M5 and M6
     - M1 and M2 rails, M5 and M6 straps
     - M6

Clocks
------

``core_clk`` runs at 1.0 GHz in function and carries the 100 MHz shift clock
in ``shift``. Its tree starts at the west-edge pin, so the chip's clock should
reach that pin early by the block's insertion delay, to arrive at the block's
registers with the latency that the channel controllers' clock has at their
port registers. ``ring_clk`` is the management block's 100 MHz clock. It has
no fixed phase to ``core_clk``, and every crossing inside the block is
synchronised.

The table gives the insertion delay from each clock pin for the rising edge,
from our flat timing of both levels with their extracted parasitics and the
derates in force, from the earliest early arrival to the latest late arrival
over every register and macro clock pin. The slice's own Liberty views give
the slice's tree alone. The top's views carry a ``core_clk`` clock-tree path
that is no insertion delay and must not be used as one: its minimum lies
above its maximum at TT and FF (361.3 and 242.4 ps at TT, 294.2 and
199.7 ps at FF), and at SS both (301.2 and 316.3 ps) lie far below the
registers' arrivals (run ``make_signoff_r15``). We compared the figures
only, and did not trace the writer. The flat timing runs at SS and FF only.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Analysis
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk`` of ``lxc``
     - flat, 28,055 clock pins of both levels
     - 460.8 to 587.2 ps
     - not run
     - 282.3 to 373.7 ps
     - ``make_signoff_r15``
   * - ``ring_clk`` of ``lxc``
     - flat, 283 ring-domain registers
     - 128.0 to 166.5 ps
     - not run
     - 77.0 to 100.3 ps
     - ``make_signoff_r15``
   * - ``core_clk`` of ``lxc_slice``
     - Liberty view
     - 175.5 to 210.3 ps
     - 134.1 to 164.3 ps
     - 110.9 to 138.7 ps
     - ``make_signoff_r15``

Port budgets
------------

The top was closed to these budgets in both modes at SS and FF. Each delay
is counted from the mean arrival of its clock at the top's own registers, so
a controller has the input delay for its clock-to-output and the wire into
``lxc``, and the output delay for the wire and its own setup. The channel
registers themselves lie inside the slices, and the top's clock tree holds
them within 30 ps of that mean at every corner (-12.5 to +18.2 ps at SS and
+3.0 to +25.0 ps at FF by flat timing, run ``make_signoff_r15``). Every minimum
delay is 0. The drivers and loads are those of our timing set-up, and a
controller that drives more weakly or loads more heavily needs the ports
timed again.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Modes
     - Driver, load
   * - ``chN_*``
     - ``core_clk``
     - 400 ps
     - ``func``, ``shift``
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns
     - ``func``, ``shift``
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``core_clk``
     - 4.0 ns
     - ``shift``
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``ring_clk``
     - 4.0 ns
     - ``shift``
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - 1.0 ns maximum delay to the first synchroniser stage, no hold check
     - ``func``, ``shift``
     - ``BUFx4_ASAP7_75t_R``
   * - ``core_clk``, ``ring_clk``
     - own
     - none
     - ``func``, ``shift``
     - ``BUFx4_ASAP7_75t_R``

``scan_en`` is a constant in each mode. The scan ports are untimed in
``func``, where ``scan_en`` is low and only shift observes them.

Channel controllers
-------------------

The controllers must return read data in request order, serve requests to one
line address in the order taken, and take the write data of every write
request that they have taken even while they hold read data that the slice
has not yet taken. The slice never offers write data and takes read data in
the same cycle. The Interface, section Channel ports, states these duties in
full, together with the number of taken write requests that a controller must
be able to hold.

Resets
------

Both resets are asynchronous and active low. Every flip-flop resets
synchronously, and each reset reaches its domain through a synchroniser of two
plain flip-flops, so both clocks must run while a reset is held.
``core_rst_n`` is shared with the channel controllers, so that no read data
crosses a core reset. ``ring_rst_n`` must reset the whole ring together,
because the ring has no flow control.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Release
   * - ``core_rst_n``
     - 8 ``ring_clk`` cycles (80 ns)
     - The core logic leaves reset at the fourth rising edge of ``core_clk``
       that samples ``core_rst_n`` high, and ``chN_rd_ready`` rises after
       the fifth.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - The ring node leaves reset after the third rising edge of ``ring_clk``
       that follows the release. The management block sends nothing to this
       node in those three ring cycles.

The block needs no order between the two resets, and either can be asserted
alone. A ring access that reaches the core while ``core_rst_n`` is held is
answered with an error. The Interface, section Resets, gives what each reset
clears and how the outputs behave while it takes effect.

Scan
----

The top has 37 chains, and no chain crosses a clock domain. Bit ``8s+c`` of
``scan_in`` and ``scan_out`` is chain ``c`` of slice ``s``, which passes
through the slice's spine without a stage of its own in the RTL.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chain
     - Clock
     - Flops per chain
     - ``scan_out`` against ``scan_in``
     - Run
   * - ``8s+c``, ``c`` = 0 to 6
     - slice ``s``, chain ``c``
     - ``core_clk``
     - 789
     - inverted
     - ``make_signoff_r15``
   * - ``8s+7``
     - slice ``s``, chain 7
     - ``core_clk``
     - 787
     - inverted
     - ``make_signoff_r15``
   * - 32 to 34
     - top core logic
     - ``core_clk``
     - 672
     - not inverted
     - ``make_signoff_r15``
   * - 35
     - top core logic
     - ``core_clk``
     - 669
     - inverted
     - ``make_signoff_r15``
   * - 36
     - ring node
     - ``ring_clk``
     - 283
     - inverted
     - ``make_signoff_r15``

The lengths and polarities were traced on each level's final database, and
each chain was shifted through in simulation at 100 MHz (``make
scan-shift-lxc_slice`` and ``make scan-shift-lxc`` with
``SCAN_STAGE=6_final``). The top's run holds the slices as empty modules, so
bits 0 to 31 were traced inside the slice only, and their path through the
top between its pins and the slice was not traced.

The shift mode was closed under these constraints:

* The tester drives both clocks at 100 MHz and holds ``scan_en`` high for the
  whole shift.
* The scan ports have the budgets above, against ``core_clk`` for bits 0 to
  35 and ``ring_clk`` for bit 36. The channel and ring budgets stay as in
  ``func``.
* The clock uncertainty is 30 ps for setup and 8 ps for hold, as in ``func``.

The sign-off modes are ``func`` and ``shift``. No capture mode was
constrained of its own.

Power
-----

``VDD`` and ``VSS`` are fed from 16 um bumps, each rail on its own 40 um grid
over the L, onto the M9 straps. Each rail has a 2 um strap every 8 um on M8
and on M9, the two rails 4 um apart, and a bump sits on every fifth crossing
of its own rail's straps. The ``VSS`` bumps are offset from the ``VDD`` bumps
by 20 um in both directions. Our drop analyses feed each bump as points 2 um
apart along the M9 strap under its footprint, so a different bump map needs
them run again.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres
     - Bumps
     - Source points
   * - ``VDD``
     - x = 8.88 + 40i um, y = 8.88 + 40j um
     - 93
     - 818
   * - ``VSS``
     - x = 28.88 + 40i um, y = 28.88 + 40j um
     - 82
     - 720

The bumps are those of the floorplan of run ``make_signoff_r15``. Under the
workload ``signoff`` puts the block at 513 mW, 124 mW of it in each slice
(run ``make_signoff_r15``).

The static drop limit is 2% per rail, measured from the bumps across both
levels. We share it as 1.5% in the top's grid and 0.5% in each slice's,
because the top's grid carries every slice's current from the bumps and a
slice's own drop from its pins is small. The drop analysis of ``signoff``
feeds a hardened block's current into one node at the middle of each of its
supply pin shapes. The slice draws its current along each M6 strap through
its M5 straps every 5.4 um, so its abstract gives each supply strap as
abutting pieces of 5.4 um, 1,176 in all. With one shape per strap the top
read 4.25% and 5.00% (run ``make_signoff_r15``). Both levels take the drop
against a 0.70 V supply.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - ``lxc_slice``
     - 0.5%
     - 0.37%
     - 0.32%
     - ``make_signoff_r16``
   * - ``lxc``
     - 1.5%
     - 0.95% at ``u_format_table.u_ram_low``
     - 1.05% at ``u_format_table.u_ram_high``
     - ``make_signoff_r16``

At the slices' pins the top's grid drops 0.41% on ``VDD`` and 0.47% on
``VSS``. The worst figures of the two levels add up to 1.32% and 1.37%.

SRAM views
----------

The kit's views of both SRAM macros are typical only. Every timing, clock
and power figure of either level includes the macros through these views, so
all of them are estimates. At every corner their cell
delays are derated by 1.15 late and 0.90 early, in place of the 1.10 and 0.95
of the standard cells. The kit has no GDS for either macro, so their cells are
empty in the GDS of both levels.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Liberty
   * - ``fakeregfile_32x46``
     - tile buffer, two-port
     - 16 in each slice, 64 in all
     - TT, 0.7 V, 25 C only
   * - ``fakeram7_128x64``
     - format table
     - 2 in the top
     - TT, 0.7 V, 25 C only

Hand-off views
--------------

``make handoff`` writes the views of both levels (``make handoff-lxc`` or
``make handoff-lxc_slice`` for one) into ``build/handoff/<level>/``, each file
named after its level. The target first makes the level's GDS and abstract,
so it builds the final database when that is out of date, and ``make
signoff`` runs it before it judges each level. Every view comes from the
final database ``build/flow/<level>/6_final.odb``, which the ECO steps write.
Where ``NO_ECO`` names a level, its final views are copies of the routed ones.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written from
     - Written by
   * - Routed database
     - ``<level>.odb``
     - ``6_final.odb``
     - copied by ``handoff-<level>``
   * - DEF
     - ``<level>.def``
     - ``6_final.def``, written with the final database
     - copied by ``handoff-<level>``
   * - GDS
     - ``<level>.gds``
     - ``6_final.gds``, streamed by KLayout from ``6_final.def`` and the
       kit's cell GDS. The top's stream takes the slice's ``6_final.gds``.
     - copied by ``handoff-<level>``
   * - LEF abstract
     - ``<level>.lef``
     - ``6_final.odb``, by ``write_abstract_lef`` with every occupied layer
       bloated. In the slice each supply strap is written as abutting pieces
       of 5.4 um, and at the top each obstruction is cut to the die's two
       rectangles
     - ``flow/abstract.tcl`` in the SS session of the rule for
       ``build/flow/<level>/<level>.lef``
   * - Liberty, SS, TT, FF
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - ``6_final.odb`` and ``6_final.spef``, with ``core_clk`` (and at the
       top ``ring_clk``, asynchronous to it), the long-life derates and
       transition limits and the propagated tree, one session per corner.
       The top reads the slice's views of the same corner.
     - ``flow/abstract.tcl`` (``write_timing_model``), same rule
   * - Netlist
     - ``<level>.v``
     - ``6_final.v``, written after fill, so it lists the fill, decap and tap
       cells, and it has no supply ports
     - copied by ``handoff-<level>``
   * - SPEF
     - ``<level>.spef``
     - ``6_final.spef``, from OpenRCX with the kit's rules, which have one
       corner, so one file serves SS, TT and FF
     - copied by ``handoff-<level>``
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - each mode's constraints alone, read on ``6_final.odb`` and
       ``6_final.spef`` with the tree built, one session per mode. In
       ``shift`` every scan port is timed, and only ``func`` declares the
       scan ports false paths.
     - ``flow/handoff.tcl`` (``write_sdc``), checked by
       ``scripts/handoff_sdc.sh``

The views of both levels in run ``make_signoff_r15`` were written from their
final databases.

Note the following when the views are used at the chip:

* The Liberty views are written from the clocks and the long-life set-up
  alone, without the port budgets and drivers of the mode constraints, which
  would add their delay to every arc. The top's views time each channel port
  through the slice's own view, and each ring port against ``ring_clk``.
* ``write_timing_model`` leaves the derates out of the setup and hold arcs
  (it wrote the same view with the long-life derates loaded and without
  them, run ``make_signoff_r13``). Every check arc of both levels' views is
  therefore measured again with the derates in force and written over
  (run record ``top_derated_views``). The arcs are scalars measured with an
  ideal input edge, and a slice input loses some setup with a slow edge
  (about 8 ps for every 20 ps of slew at ``rst_n``), so a path into a slice
  reads slightly better through the view than in flat timing: 13.4 against
  3.1 ps on slice 3's reset in run ``make_signoff_r15``. Paths into the
  slices are judged by flat timing of both netlists (``make flat-timing``).
* The top's and the flat analysis read the same constraints, whose mean
  arrival covers the registers that each sees: the top's own in the top's
  analysis, both levels' in flat timing. With the slices balanced to the
  top, the two lay 3.1 ps apart at SS and 12.0 ps at FF in run
  ``make_signoff_r15``. The hand-off SDC names the top's.
* In the hand-off SDC each port budget is referenced to one register clock
  pin at the clock's mean arrival
  (``g_channel[3].u_job_sequencer.waiting_job[60]$_DFFE_PP_/CLK`` for
  ``core_clk`` and ``u_ring_node.ring_out_data[25]$_DFFE_PP_/CLK`` for
  ``ring_clk`` in run ``make_signoff_r15``), so these files time ``lxc`` with
  its own netlist.

Status
------

The slice passes ``signoff`` in full. The top passes every check of
``signoff`` but the drop and one DRC rule, both open as faults of the
command, with our own stand-ins passing, and every script of our own passes
at both levels. The README, section Open items, lists every open item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Worst setup slack of the slice at SS
     - +15.0 ps
     - ``make_signoff_r15``
   * - Worst hold slack of the slice
     - +3.65 ps at FF
     - ``make_signoff_r15``
   * - Worst setup slack of the top at SS
     - +13.4 ps
     - ``make_signoff_r15``
   * - Worst hold slack of the top
     - +5.0 ps at FF
     - ``make_signoff_r15``
   * - Flat timing across both levels, setup at SS
     - +3.1 ps
     - ``make_signoff_r15``
   * - Flat timing across both levels, hold at FF
     - +3.7 ps
     - ``make_signoff_r15``
   * - Skew across the hierarchy, late arrivals at SS
     - 44.1 ps
     - ``make_signoff_r15``

The open items that bear on integration:

* The top's drop row of ``signoff`` is open, as described under Power.
* The top's DRC row for M4 via pads is open. The deck reads the slice's GDS,
  in which the tile-buffer macros are empty cells, so the slice's via pads
  on their supply pins stand alone. Our stand-in (``make drc-standin-lxc``)
  finds every such marker on one of those pads.
* The top's Liberty views carry no usable insertion delay (see Clocks).
