Balcarce-LXC specification
==========================

Balcarce-LXC is the record-to-column layout converter of a CXL memory
expander with four DDR5 channels. One slice (``lxc_slice``) serves each
channel and turns 16 record lines into 16 column lines, or back again. The top
(``lxc``) holds the four slices, the job sequencer, the format table, the
register ring node and the slice spines. The design is built on ASAP7 at
1.0 GHz for a ten-year service grade. What is seen at the ports and registers
is given in the Interface document.

Slice
-----

A slice converts one tile at a time. A tile is 16 lines of 16 lanes, each lane
a 32-bit word, held as 16 rows by 16 columns. In the forward direction tile row
``r`` is record ``r`` and tile column ``c`` is field ``c`` (for 8-byte fields,
columns ``2f`` and ``2f+1`` are the two halves of field ``f``). In the
reverse direction tile column ``c`` is output lane ``c``.

The units, in data-flow order:

* Ingress registers ``ch_rd_data``, computes the eight syndromes, corrects
  single-bit errors and adds byte parity and the poison bit to every 32-bit
  word.
* The crossbar writes the 16 words of a line into the 16 banks of the tile
  buffer, one word per bank.
* The tile buffer has sixteen two-port ``fakeregfile_32x46`` macros, one per
  bank. Row address bit 4 selects the tile half, so one tile fills while the
  other drains.
* The read rotator reads one word from every bank and rotates the line back
  into order.
* Merge checks byte parity and the poison copies, and encodes the eight ECC
  words into ``ch_wr_data``.
* The tile sequencer takes jobs, issues the channel requests, runs both tile
  halves and reports completion.
* The slice registers hold the error counters that the top reads over the
  register link.

Bank skew
~~~~~~~~~

Tile position (row ``r``, column ``c``) is stored in bank ``(c + w*r) mod 16``
at row ``r`` of its half, where ``w`` is the field width in lanes (1 or 2).
The 16 words of a row then fall into 16 banks for either width. The 16 words of
a 4-byte column line, (``r``, ``c``) for ``r`` = 0 to 15, fall into banks
``c+r``, all different. The 16 words of an 8-byte column line, (``8h+j``,
``2f+e``) for ``j`` = 0 to 7 and ``e`` = 0 or 1, fall into banks
``2f+e+2j``, all different because ``e`` fixes the parity. A line is therefore
written and read in one cycle in both directions, without a second access to
any bank.

.. list-table::
   :header-rows: 1

   * - Line
     - Bank ``b`` gets (writes) or gives (reads)
     - Row
   * - forward record line ``r`` in
     - source lane ``lanemap[(b - w*r) mod 16]``
     - ``r``
   * - forward 4-byte column line of field ``f`` out
     - output word ``(b - f) mod 16``
     - ``(b - f) mod 16``
   * - forward 8-byte column line ``(f, h)`` out
     - output word ``i = (b - 2f) mod 16``
     - ``8h + i/2``
   * - reverse 4-byte column line of field ``f`` in
     - word ``(b - L) mod 16`` with ``L = lanemap[f]``
     - ``(b - L) mod 16``
   * - reverse 8-byte column line ``(f, h)`` in
     - word ``2j+e``, with ``e`` chosen so that ``L_e = lanemap[2f+e]`` has
       the parity of ``b``, and ``j = ((b - L_e) mod 16)/2``
     - ``8h + j``
   * - reverse record line ``r`` out
     - output lane ``(b - w*r) mod 16``
     - ``r``

Every write is a 16:1 selection per bank and every read-out is a rotation.
The selections, rows and write enables are computed one cycle ahead from a
line descriptor, so the data path of each stage is one selection per bit.

The reverse 8-byte case needs the two lane numbers of a field to differ in
parity, since otherwise two words of one column line would fall into one bank.
A push of a format that breaks this rule is refused.

Folds
~~~~~

A partial final tile of a forward job (``k < 16`` records) is completed
before it drains. The sequencer reads one old column line for each line that
straddles ``k``. The line passes through ingress like any other and is written
through the crossbar with the identity map (as a reverse column line with
``L = 2f+e``, or ``L = f``), with the bank write enable cleared for rows below
``k``. For 8-byte fields the half that lies wholly below ``k`` needs no old
line, and a half that lies wholly at or above ``k`` is neither read nor
written, so those records keep their old values in memory.

In the reverse direction a format that leaves lanes unused is folded the same
way: each old record line is read and written with the identity map, with the
write enable set only in the banks of unused lanes. Folds cost no extra bank
read and no stall of the output, since they only fill rows and lanes that the
job's own lines leave empty.

Words and errors
~~~~~~~~~~~~~~~~

A bank word holds the 32 data bits, 4 bits of even byte parity, and the poison
bit twice. The other 8 bits are written as zero. A word whose incoming ECC
word was uncorrectable carries the poison bit from ingress on. At the output a
word whose parity or poison copies disagree is poisoned and counted. Each ECC
word that holds a poisoned half is encoded from its data with check bits 0 and
1 inverted, as given in the Interface under Error correcting code. A fixed
check byte would not do, since many data words would then decode clean or be
miscorrected.

Pipeline and tile turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage is one register. Edges count from the cycle in which the tile's
last incoming line is transferred on ``ch_rd``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before it
   * - 0
     - S0 port
     - ``ch_rd_data`` from the pin
   * - 1
     - S1 syndrome
     - eight 8-bit syndromes
   * - 2
     - S2 corrected
     - correction, byte parity, poison
   * - 3
     - S3 bank write
     - crossbar selection
   * - 4
     - macro write
     - the last line is in the bank, the first out-line address is registered
   * - 5
     - macro read
     - macro address set-up
   * - 6
     - S5 read data
     - macro clock-to-output
   * - 7
     - S6 rotated
     - read rotator
   * - 8
     - S7 merged
     - byte-parity check, poison
   * - 9
     - S8 port
     - ECC encode into ``ch_wr_data``
   * - 10
     - transfer
     - first ``ch_wr`` transfer

The turnaround is 10 cycles against the required 11. The spare cycle may go
to ingress or merge only. The read at edge 5 never meets the write of edge 4
on one address, because the last line's words all land at edge 4 and the
first read follows one edge later.

Direction and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice moves one line per cycle in one direction at a time. A direction
register selects between reading, with ``ch_rd_ready`` high, and a write
burst, with ``ch_rd_ready`` low and ``ch_wr_valid`` allowed. Both outputs come
from flip-flops.

* A tile half is reserved before its first read request, so read data always
  has room and is never refused outside a burst.
* Read requests go out before write requests. A tile's write requests go out
  once its reads have been requested.
* A burst starts when a filled tile has all its write requests taken. Reads
  of either half may still be outstanding, and the controller holds their
  data until ``ch_rd_ready`` is high again.
* When the controller refuses a line, S8 holds it stable. The lines behind it
  are dropped and read again from the tile buffer, starting with the line after
  S8's, so no stall signal fans out over the pipeline.
* A half passes to its next tile when its old tile starts to drain. The next
  tile's reads go out once the burst has begun, and their data is taken only
  after the burst, because ``ch_rd_ready`` stays low until the old tile's last
  line has been transferred.
* A job's first read request waits until every write request of the previous
  job on that channel has been taken.

An earlier form of the design kept ``ch_rd_ready`` high at all times. With read
data arriving while a drain holds ``ch_wr_valid`` high, both ports would then
transfer in one cycle. The burst rule above removes that case, and the
requirement that the controller takes write data while it holds read data
removes the deadlock that a refused read would otherwise cause.

The next tile joins a running burst only if the sequencer chains it when it
issues the out-line address of the first tile's last line, six cycles before
that line reaches the port. The burst must have begun by then, so the first
tile needs at least 7 lines. The next tile's last line must be in the banks,
which takes 4 cycles from its transfer. Its write requests must all have been
taken at least two cycles before the burst begins, because the sequencer
registers the last one and marks the tile as the burst's first line enters S8.
The Interface gives the resulting rule in port cycles.

Throughput
~~~~~~~~~~

We sized the throughput on a stream of full tiles paired into two read-ins of
16 lines, one idle cycle, two drains of 16 lines and a few cycles of latency,
with a read latency of 24 cycles and ready always high. Take the end of
the second drain as cycle 0. The first half was freed at cycle -21, its reads
went out from cycle -21 and return from cycle 3, and the second half's reads
return from cycle 19 to 35. The first tile then drains from cycle 36 and the
second to cycle 68, so 64 lines move in 68 cycles, 0.94 lines per cycle.
Start-up and the last drain take about 60 cycles in all, so a run of 64 full
tiles per slice comes to about 0.93. The Interface requires 0.92 at this
latency. The figure falls below 0.92 once the latency passes about
43 cycles, since the reads of a freed half then no longer return within the
other half's drain.

The workload run does not pair the tiles this way. A burst starts while the
other half's reads are still outstanding, so each tile drains in a separate
burst (in 252 of the run's 256 bursts reads were waiting at the controller),
and no tile joins a running burst. The run measures 0.953 lines per cycle
(``FIGURE lines_per_cycle``), above the estimate.

Top
---

* The register ring node runs on ``ring_clk``. It forwards flits, takes
  requests to node 1, holds one access at a time, and sends each response in
  the first free ring slot.
* The ring-to-core handshake is a four-phase request and acknowledge with
  two-flop synchronisers both ways. The request data is held stable while the
  request is up, and the response while the acknowledge is up. The core half's
  acknowledge and response register are not cleared by the core reset while a
  request is up, and during a core reset the core half answers each request
  itself with an error.
* The register block and job sequencer run on ``core_clk``. A push reads the
  format entry and queues a copy of it with the job, in a queue of two per
  channel. Jobs go to the slices over the job link, which has one credit and
  is registered at both ends.
* The format table is two single-port ``fakeram7_128x64`` macros side by
  side, so entry ``f`` is 128 bits across both, with a valid bit per entry in
  flip-flops. Only ring accesses use it, one at a time, so a format write
  and a push that reads the same entry are ordered by the ring.
* Each slice spine carries the channel ports between the die pins and the
  slice with their port buffers, the job and register links, the reset
  pipeline and the scan connections.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - Both levels.
   * - ``ring_clk``
     - 10 ns in both modes
     - Top only, asynchronous to ``core_clk``.

The sign-off modes are ``func`` and ``shift``. In ``shift`` the tester drives
both clocks at 100 MHz and ``scan_en`` is 1 by case analysis. The ring-domain
flip-flops form their own chain, timed against ``ring_clk``, and no chain
crosses a clock domain. Every crossing between the two clocks is a two-flop
synchroniser or data held stable under a synchronised handshake, bounded by a
1.0 ns maximum delay.

The ASAP7 scan flip-flops have no asynchronous reset, and all flip-flops
therefore reset synchronously. Each asynchronous reset enters its domain
through a synchroniser of two plain flip-flops. The core reset then passes two
pipeline stages in each spine to its slice and two in the top's core logic, so
all core-domain registers leave reset at the same edge.

The minimum reset length is 8 ``ring_clk`` cycles for either reset. The
longest chain that a reset must clear is the ring-to-core handshake after a
ring reset. The reset takes 2 ring cycles through its synchroniser. The core
half then sees the request fall within 3 ``core_clk`` cycles and drops its
acknowledge, which reaches the ring half's synchroniser within 2 more ring
cycles. That is under 5 ring cycles, and 8 leave a margin. The core reset
needs 4 ``core_clk`` cycles for its synchroniser and pipeline, far below
80 ns.

Sizing
------

``LANES`` sets the lane count of the crossbar, tile buffer and rotator. We
build 16 lanes. The 8-lane build (8-byte lanes, 4-byte formats in two passes)
would need a half swap in each lane and saves mainly crossbar and rotator
cells. It is only worth making if the 16-lane slice synthesises to more than
about 34,000 cells.

The first synthesis of the 16-lane slice (flat, SS Liberty, speed mapping, run
``slice_rtl_100x131``) gave 43,536 cells with 6,123 flip-flops, against a
planned 27,000 and 5,500. Most of the excess was the crossbar's 16:1
selections, which the mapping built as multiplexer trees of about 30 cells a
bit. The crossbar now registers a one-hot select for each bank and forms each
bank word as an AND-OR of the 16 lanes, which took the crossbar alone from
18,443 to 10,859 cells and the slice to 36,251 cells with 6,310 flip-flops
(run ``slice_onehot_pins``). The top without its slices gave 12,315 cells with
3,031 flip-flops against a planned 14,000. We therefore plan 36,500 cells per
slice and 12,500 in the top, 158,500 in all.

The slice is still above the threshold, but the 8-lane build is not made,
because it cannot meet the throughput that the workload must reach. A 4-byte
format takes two passes through the 8-lane data path, so its tiles take 32
cycles in place of 16 and such a channel moves at most about 0.47 lines per
cycle. The workload run drives two of its four channels with a 4-byte format,
so the 8-lane build would reach at most about (2 x 0.47 + 2 x 0.95) / 4 = 0.71
lines per cycle against the required 0.92. A build that misses a required
figure cannot be the one kept, whatever its cell count, so ``LANES`` is 16.

Floorplan
---------

Slice
~~~~~

The first sizing assumed about 5,200 um2 of standard cells after the tree and
repair (5,500 scan flip-flops at 0.36 um2 and 21,500 other cells near 0.1 um2,
plus 25%), which with the 16 macros of 6.08 x 16.8 um (1,634 um2) gave 100 x
131 um at 52%. The first placement of the RTL in that outline reached 69.7%
(run ``slice_rtl_100x131``), since the slice has 43,500 cells rather than
27,000. The placed standard cells take about 7,350 um2, so with the macros the
core needs about 8,990 / 0.52 = 17,300 um2. We keep the plan's aspect and use
114.0 x 153.4 um, which places at 53.8% (run ``slice_rtl_final_repair``).

* The macros stand in two rows of eight along the north edge, in face-to-face
  pairs (one mirrored) that share a 10 um pin channel, since their pins are all
  on one side on M4. Four pairs take 4 x (2 x 6.08 + 10) = 88.6 um of the
  114 um width, and the rest is spread evenly between the pairs.
* The pin channels of the two rows line up, so wires reach the northern row
  down the channels and cross the southern row on M5.
* Ingress sits in the south-west under ``ch_rd_data``, merge and encode in the
  south-east under ``ch_wr_data``, and the crossbar selections and rotator in
  a band under the macro rows. The S3 and S5 registers sit at the pin channels.
* Channel pins are on the south edge, 1,191 of them on 114 um, which M3 and
  M5 (36 nm and 48 nm pitch) hold with room. The job, register, clock, reset
  and scan pins are on the north edge.

Top
~~~

The top is a 3:2 bounding box with its north-east quarter notched out for the
CXL link layer's retry buffers. The four slices stand in a row along the south
edge in channel order, west to east, each directly above its controller.

* Height: an 8.1 um strip for the port buffers, the 153.4 um slices and a
  15 um strip under the notch give 176.6 um (rounded to the row pitch) for the
  lower half, so 353.2 um in all.
* Width: 1.5 x 353.2 = 529.7 um. The four slices and three channels of 10 um
  take 486.2 um, which leaves 21.8 um at each end.
* Slices 2 and 3 (from x = 269.9 um) lie under the notch, which starts at
  x = 264.9 um. The strip carries their job and register links and the
  clock branches.
* The north-west quarter holds the ring node, the job sequencer and the format
  table macros. The two macros face each other across a 10 um pin channel at
  the south end of the quarter, 12 um above the notch line and 20 um west of
  the notch's inner corner, beside the job sequencers that read them.
* Channel pins are on the south edge, each channel within its slice's width.
  Ring, clock, reset and scan pins are on the west edge. The north and east
  edges and the inner edges of the notch carry no pins.

At the quarter's north edge, where the table stood up to run
``top_signoff_r6``, the register block settled halfway between it and the
sequencers, and a clean build missed setup by 17.5 ps on the register block's
paths into channel 3's queue. Placed 2 um above the notch line, the table left
the strip's top rows no room under it, and one clock leaf was routed round its
north side (run ``top_table_south``). The 12 um gap keeps a band of rows and
tracks under the macros.

The die is the L-shaped polygon of 529.7 x 353.2 um less 264.9 x 176.6 um,
140,310 um2. The plan's first figures (450 x 300 um) assumed the 100 x 131 um
slice.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is fixed from the routed slice of the first full pass (run
``slice_route_trunk_spacing``). Its cells, taps and macros take 8,949 um2,
so 52% utilization asks for a core of 17,210 um2. At the core's aspect
(1.351) that is 112.9 x 152.5 um, and with the 1.08 um margins the die is
115.0 x 154.7 um. Our slice of 114.0 x 153.4 um holds those cells at 52.9% of
its core, inside the 2-point band, so it stays the outline:

* Slice: 114.048 x 153.360 um.
* Top: the lower half, derived under Top above, is 176.58 um tall
  (654 rows), so the 3:2 bounding box is 529.74 x 353.16 um, and the notch is
  half its width and half its height.

The strip under the notch was 11 um at first. The top's first detailed
route (run ``top_route_first``) found every M2, M4 and M6 track past the
notch corner taken by global routes, and stopped with its markers at that
corner, so the strip grew to 15 um (run ``top_route_strip15``). The top's
bounding-box area, 187,080 um2, is the figure that becomes the outline goal.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7a85fdc, which made the crossbar's bank selects
one-hot. The slice's routing runs since then called for constraint, pin and
flow changes only. An RTL change from here on needs a reason from a report, a
review row or a failing test.

Clock
-----

In the slice the trunk runs on M5 and M6 from the ``core_clk`` pin at the
middle of the north edge to the leaf-cluster buffers. At the top it runs from
the west-edge pin along the north strip on M6 and M7 to an H-tree that meets
each slice's clock pin. At least 95% of the trunk wire length must lie on
those layers. Each macro clock pin hangs on the register tree with its own leaf
buffer beside the pin, since a 25 fF pin on a shared leaf breaks the 40 ps
clock slew. Skew across the hierarchy, flip-flops and macro clock pins
together, is held to 100 ps, and each slice's port registers stay within 30 ps
of the top's mean arrival at every corner.

Top register tree
~~~~~~~~~~~~~~~~~

The top's registers lie in a strip about 380 um wide and 50 um tall. The tree
builder's H-tree halves north and south as often as east and west, so half of
its levels put two buffers at one spot and the others spanned twice the
distance. Its leaves could also reach far beyond their cluster diameter (one
spanned 100 um). The slew passes then hung copies of upper buffers among their
far loads, and in run ``top_signoff_r7`` one level-1 net reached two such
copies 80 um out, which read 69 and 64 ps at SS.

The tree builder's leaf clusters are therefore kept and everything above them
is built again. A leaf wider than the 30 um cluster diameter is parted, across
the longer side of its registers' box, into leaves that fit it. The leaves are
then halved by count, each time across the longer side of their box, to one
depth for all (about six leaves under each lowest node). Each node buffer
stands midway between its two children, and every arm of one level gets the
same number of repeaters, at most 35 um apart, so that every leaf sees the
same number of stages. Only leaf buffers are split by the slew passes. In run
``top_signoff_r8`` the worst register-tree net read 34.4 ps in the estimate
at CTS with M6 wire and 35.2 ps once routed, against 75.1 and 69.1 ps on run
``top_signoff_r7``'s tree. The top's registers spread over 27 ps at SS rather
than 51 ps, and the skew across the hierarchy fell from 72.7 to 46.0 ps.

With leaves of up to 20 registers the rebuilt tree had 301 trunk loads where
the builder's had 236, and the top's trunk share fell from 96.0% to 94.9%
(run ``top_signoff_r8``). The leaves now take up to 28 registers, as
described under Trunk share.

Balance between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel budgets count from the mean clock arrival at the top's own
registers, which is the reference that the top's constraints compute, since
a slice is a macro there and its registers are hidden. The channel registers
themselves lie inside the slices, so the top's tree must bring the slices'
registers to that mean. After the tree is built, BUFx12 delay stages go ahead
of the register tap (or ahead of the H-tree) until the top's register mean
sits in the middle of the slice's register latency window, as the slice's
timing view gives it. Each stage moves the balance by about 28 ps at SS.

We first balanced to a quarter of the way into the window, on the belief
that the channel registers sat at its early end. In run ``make_signoff_r13``
the slices' input registers lay in the window's middle and the write-data
registers in its late half, and flat timing put the channel registers 20 to
49 ps after the top's mean (late arrivals at SS), against the 30 ps that
this section allows. The channel inputs then needed hold buffers at the top
(3,077 at CTS), and the two references for the budget, the top's mean and
the mean over both levels, lay 25 to 30 ps apart. Flat timing now measures
the offset of every slice's channel registers from the top's mean at each
corner and fails beyond 30 ps.

Balanced to the middle, the tree takes one delay stage ahead of the register
tap, and in run ``make_signoff_r14`` the channel registers lie -12.5 to
+18.2 ps from the top's mean at SS and +3.0 to +25.0 ps at FF. The two means
lie 3.1 ps apart at SS, the channel inputs need 2,484 hold buffers at CTS,
and the late arrivals spread over 44.1 ps at SS (75.7 ps before). The reset
path from the top's one reset pipeline register to slice 3, which starts at
a top register, lost the same delay, and is the worst flat path at +3.1 ps.

Trunk share
~~~~~~~~~~~

Every trunk load is a buffer with its input pin on M1, and the router reaches
it from the trunk layers through short pieces of M2 to M4 (M2 to M5 at the
top). In run ``make_signoff_r8`` these came to 0.39 um a load in the slice and
0.53 um at the top, so the wire off the trunk layers grows with the number of
trunk loads, and most of the loads are leaf-cluster buffers. The tree builder
filled 313 of the slice's 317 leaves to the cluster size of 20, so the size,
not the 30 um diameter, set their number.

At the top the leaves therefore take up to 28 registers, leaves wider than
the 30 um diameter are still parted, and the tree builder's dummy loads are
left out, since they clock nothing. The top then has 253 trunk loads instead
of 303, and routed at 95.8% (run ``top_clusters_28``).

The slice keeps leaves of up to 20 registers. Larger leaves cut its trunk
loads (363 at 24), but no size gave a slice that closes:

* At 24 the slice routed at 94.99%, 0.1 um short of the share, and its ECO
  then left 180 router markers that two reroute rounds did not clear (run
  ``make_signoff_r9``).
* At 26 and 28 the incremental global route after the route stage's second
  setup repair overflowed (runs ``slice_clusters_26`` and
  ``slice_clusters_28``).

The cost of each load was the lever instead. Where the trunk's M5 run lies
beside a load's pin rather than over it, the detailed router joined the two
along M3 and M4 (0.45 um a pin, against 0.17 um over the pin), because the
global router's guides below M5 cover the whole 0.57 um routing cell at each
pin (run record ``slice_trunk_guides``). The slice's route stage therefore
cuts the trunk nets' guides on M2 to M4 to each pin with 60 nm around it
before detailed routing, which took the slice from 94.1% to 96.1% (run
``make_signoff_r12``).

The trunk nets' global routes are built at a Prim-Dijkstra alpha of 0.8
instead of the router's 0.3, which favours short paths from the driver over
short wire. At 0.3 one trunk net reached its two far loads along 51 um of
wire that wound past its other eight, and read 42.9 ps routed against 29.7 ps
placed. At 0.8 its worst load reads 35.5 ps, and the worst trunk net after
the ECO 37.5 ps. The share then came to 95.3% (run ``make_signoff_r13``), so
the higher alpha cost 0.8 points of it, and the slice keeps only 0.3 points
of margin (about 9 um of wire off M5 and M6).

Power
-----

* Slice: M1 and M2 rails, M5 and M6 straps every 5.4 um, M6 straps as the
  block's pins, a pair of M5 straps just outside each edge of a macro column
  to feed the rail ends in the pin channels, and M5 straps every 0.96 um over
  the macros down to their M4 supply stripes.
* Top: an M8 and M9 mesh over the whole die, stepping down through M7 to the
  slices' M6 pins and the top's own M5 and M6 straps. M8 and M9 carry 2 um
  straps (the layers' widest) every 8 um, alternating ``VDD`` and ``VSS``, and
  M7 pairs of 0.544 um straps every 10.8 um. The first top grid had 1.6 um
  M8 and M9 straps every 40 um, and the mesh alone then dropped 6% at the
  top's own cells between the slices (run ``top_route_strip15``), since the
  slices draw about 7 W/mm2 and the upper metals have 0.4 ohm a square.
* The chip feeds ``VDD`` and ``VSS`` through 16 um bumps, each rail on its
  own 40 um grid, so the top's sources are the points of each bump's footprint
  on the M9 straps. Each rail's bumps sit on every fifth crossing of its
  M8 and M9 straps, those of ``VSS`` 20 um from those of ``VDD`` in both
  directions.

The static drop limit is 2% per rail across both levels. We give 0.5% to the
slice and 1.5% to the top, because a block's drop from its pins is small
and the top's grid carries every slice's current from the bumps. The
requirements take 1.2 mW for each tile-buffer macro in the drop analysis.
``signoff`` adds that figure to the power that the macro's typical-only
Liberty model gives under the workload, about 5.5 mW, so each macro counts
6.7 mW, and the 16 macros 107 mW of the slice's 124 mW (run
``make_signoff_r11``). The slice's drop of 0.37% and both analyses of the
top's drop take this heavier figure; at 1.2 mW a macro a slice would draw
about 36 mW. These figures rest on the typical-only macro models and are
estimates.

Strip under the notch
~~~~~~~~~~~~~~~~~~~~~

East of the notch corner the strip keeps one M6 strap pair of the top grid,
since the links of slices 2 and 3 need its M6 tracks. That pair is the only
path from the strip's M5 straps up to M7, so it is the pair nearest the middle
of the strip (at y = 168.8 um). The strip's rows span 162.5 to 175.5 um, and
from the middle none is more than 7 um of M5 (0.12 um wide, 3.9 ohm/um) away.
A strap fed at its middle carries each half's current over half the length,
so its drop is a quarter of that of a strap fed at one end. The kept pair
takes as many M6 tracks as the one at the south edge did. Routed from the
tree database of run ``top_signoff_r6`` without the stage's repairs, the top
had no global-route overflow and ended detailed routing with no violations
under either grid.

Up to run ``top_signoff_r6`` the pair at the strip's south edge was kept,
which left the northern rows 11 um of M5 from it. On that run's final
database our drop analysis read 1.61% on ``VSS`` and 1.50% on ``VDD`` at
``clkbuf_lone_2`` (311.3, 173.6 um), against the top's 1.5%. About 0.85
points of that came from the strip itself, between its south edge and its
northern rows. The nearest ``VSS`` bumps lie 24 um south of that spot,
because the rail's next row falls in the notch. With the rails 20 um apart in
both directions, only one rail can have a row over the 15 um strip, so a
shifted bump grid would only move that distance to ``VDD``, and we keep it.

The slices' macro grid keeps the top grid 1 um clear of each slice, and
0.9 um on the north side. At 1 um pdngen ended every ``VSS`` M5 strap in line
with a slice pin one row short, so the first row's ``VSS`` rail above the
slices ran up to 38 um between straps and read 1.54% above slice 1.

The figures below come from the same analysis on the placement of run
``top_signoff_r6``, with only its grid rebuilt. Rebuilt by the earlier
script, the grid gave the same figures as the run. The same spot moved by
0.13 points between runs ``top_signoff_r5`` and ``top_signoff_r6`` with the
placement alone, and the 0.4 points left to the top's share cover such
changes.

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD``
     - ``VSS``
     - Worst spot
   * - M6 pair at the strip's south edge, 1 um halo
     - 1.50%
     - 1.61%
     - ``clkbuf_lone_2`` (311.3, 173.6 um) for both rails, 1.54% on ``VSS``
       above slice 1 (203.4, 162.5 um)
   * - M6 pair in the middle of the strip, 0.9 um north halo
     - 0.86%
     - 1.10%
     - ``VDD`` at the strip's first rows (307.6, 163.9 um), ``VSS`` still at
       ``clkbuf_lone_2``

Timing budgets
--------------

* Core clock 1.0 ns at SS, 0.63 V, 100 C. Late cell derate 1.10 (5% OCV plus
  5% aging) and early 0.95, nets 1.05 and 0.95, the typical-only macros 1.15
  and 0.90. Setup uncertainty 30 ps, hold 8 ps. Hold is met at SS and FF.
* Top ports: 400 ps input and output delay on the channel ports and 4.5 ns on
  the ring ports, from the mean clock arrival. Scan ports 4.0 ns in ``shift``.
* Slice ports: 0.52 ns in and out on ``ch_*``. Of the top's 600 ps from its
  channel pins, the slice's path then takes 480 ps, and 120 ps remain for
  the top's port buffer (about 41 ps at SS), the derate on the top's part of
  the clock tree (about 30 ps) and the offset of the slice's clock (at most
  30 ps). The first budget of 0.60 ns left the slice 370 ps for
  ``ch_wr_ready``, which enables all 576 write-data registers, and its buffer
  tree missed that by 66 ps after the clock tree (run ``slice_onehot_pins``).
  The job and register links get 0.45 ns, since they are registered at both
  ends.
* Max transition 60 ps on data nets and 40 ps on clock nets at every corner.
* SLVT cells at most 32% at each level.
