Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second reading of the plan raised six more cases
(rows 16 to 21). The table keeps each failing case, the fix, and the bench run
(``+test=NAME``) or flow run that covers it. Where the cover does not exist
yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a bank skew of ``(c + r) mod 16``, an 8-byte column line puts
       words (0,1) and (1,0) into bank 1, so 16 words need only 9 banks.
     - serious
     - Skew by field width: bank ``(c + w*r) mod 16``. One width per format.
     - ``formats``, ``partial``
   * - 2
     - Reads requested ahead fill the controller's slots, the write request is
       refused, and a slice that holds ``ch_rd_ready`` low until its writes
       finish deadlocks.
     - serious
     - Reserve a tile half before each read request. Read data is never
       refused outside a write burst, and a burst starts only when its write
       requests are taken.
     - ``backpressure``
   * - 3
     - Both folds used the job's lane map and the wrong line count, so the
       preserved tails of swapped fields were exchanged.
     - serious
     - Folds use the identity map, one old line per straddling field line.
     - ``partial``
   * - 4
     - The 8-lane build cannot form 4-byte column lines without moving a word
       between the halves of a lane.
     - serious
     - The 8-lane build gets a half swap and is made only if the 16-lane slice
       passes about 34,000 cells.
     - Counts under runs/. The slice synthesised to 43,536 cells, and to
       36,251 after the crossbar became a one-hot AND-OR. The 8-lane build is
       not made, since its two passes for 4-byte formats would hold the
       ``workload`` run to about 0.71 lines per cycle against 0.92.
   * - 5
     - A fixed check byte on poisoned words leaves about 28% of them decoding
       clean or miscorrected downstream.
     - serious
     - Encode from the data, then invert check bits 0 and 1.
     - ``ecc``
   * - 6
     - A core reset during a ring read clears the acknowledge and response
       while the ring half still sees the acknowledge, so a wrong value
       returns as a success.
     - serious
     - The core half keeps its acknowledge and response while the request is
       up, and answers with an error during reset.
     - ``core_reset``
   * - 7
     - Ring flits are lost during and just after a ring reset, since the ring
       has no ready.
     - serious
     - The ring reset resets the whole ring. The node takes flits from the
       fourth ring edge after the reset rises.
     - ``ring_reset``, ``both_reset``
   * - 8
     - Ring-domain flops cannot be shifted on an asynchronous clock.
     - serious
     - Both clocks run at 100 MHz in ``shift``, and the ring domain has its
       own chain timed on ``ring_clk``.
     - Shift-mode constraints, and the scan shift simulation
       (``make scan-shift-lxc_slice scan-shift-lxc``), which passes on the
       placed databases through all 8 slice chains and the top's 5 chains,
       the ring chain on ``ring_clk`` among them.
   * - 9
     - One source point per bump on a shared 40 um grid gives about 4% of
       static drop at the top.
     - serious
     - Each rail has its own 40 um bump grid, fed as 16 um footprints on M9.
       The split is 0.5% slice and 1.5% top.
     - ``ir`` passes at 0.37% and 0.32% in the slice and at 0.95% and
       1.05% at the top, with the slice's supply straps in pieces in its
       abstract (run ``make_signoff_r16``).
   * - 10
     - 80 ps left to the top cannot hold the channel port buffer, the trunk
       derate and the slice's clock offset.
     - serious
     - Slice channel budget 0.60 ns, leaving 200 ps in the top (0.52 ns
       since row 22).
     - Flat timing across the hierarchy passes at SS and FF, with every
       slice's channel registers within 30 ps of the top's mean (run
       ``make_signoff_r14``: setup +3.1 ps, hold 3.7 ps, registers -12.5 to
       +25.0 ps; row 39).
   * - 11
     - A 25 fF macro clock pin on a shared leaf breaks the 40 ps clock slew.
     - minor
     - Each macro clock pin gets its own leaf buffer.
     - The slice's tree gives each macro clock pin its own BUFx16f leaf
       (run ``slice_cts``). The clock slew script passes every macro clock
       pin at both levels, and every clock-tree pin at every corner and mode
       (run ``make_signoff_r14``: worst 37.5 ps in the slice, 38.1 ps at
       the top).
   * - 12
     - A 12 um strip under the notch reaches 1 um into it.
     - minor
     - An 11 um strip at first. Its global routes then took every M2, M4
       and M6 track past the notch corner, so the strip is 15 um at RTL
       freeze.
     - Top floorplan script (run ``top_route_strip15``).
   * - 13
     - Registers behind a clock gate miss the synchronous reset.
     - minor
     - A gate wrapper takes the reset into its enable.
     - The design has no clock gates yet.
   * - 14
     - A flipped poison bit in the tile buffer is not caught.
     - minor
     - The poison bit is stored twice.
     - ``upset``
   * - 15
     - The 0.92 throughput depends on the read latency and fails past about
       43 cycles.
     - minor
     - The workload states its 24-cycle latency.
     - ``workload``
   * - 16
     - With ``ch_rd_ready`` always high, read data arriving while a drain
       holds ``ch_wr_valid`` high makes both ports transfer in one cycle.
     - serious
     - A direction register holds ``ch_rd_ready`` low during write bursts,
       and the controller takes write data while it holds read data.
     - Protocol check in every run, ``backpressure``
   * - 17
     - A queued job requests reads of lines that the previous job has not yet
       asked to write, so it converts stale data.
     - serious
     - A job's first read waits until every write request of the previous job
       has been taken.
     - ``ordering``
   * - 18
     - An 8-byte partial tile wrote its second column line over old records
       with unrelated data.
     - serious
     - Only lines that hold a record below ``k`` are written, and only the
       line that ``k`` falls inside is read.
     - ``partial``
   * - 19
     - Column line addresses of multi-tile jobs were undefined.
     - serious
     - Each field is a contiguous array at ``base + f*T``, with the stride
       ``T`` in the job.
     - Every data run, against the model's addresses, and ``formats``,
       against addresses written out from the rule
   * - 20
     - A second ring request while one is outstanding is lost or corrupts the
       held request.
     - serious
     - At most one access is outstanding on the ring. A request that arrives
       while one is outstanding is discarded without a response.
     - ``ring``
   * - 21
     - Rewriting a format entry changes a job that is already queued.
     - serious
     - A push copies the entry into the queue.
     - ``ring``
   * - 22
     - The slice's 0.60 ns channel input budget leaves 306 ps, after the
       derate on the clock's latency, for ``ch_wr_ready`` to reach all 576
       write-data registers, and its buffer tree missed that by 66 ps.
     - serious
     - The slice takes 0.52 ns in and out on ``ch_*``, and the top keeps
       120 ps for its port buffer, its tree's derate and the clock offset.
       The ready pin enters at the middle of the write-data span.
     - ``slice_onehot_pins``, and flat timing across the hierarchy (runs
       ``top_signoff_r7`` and ``make_signoff_r14``, where the channel paths
       pass and the worst path is slice 3's reset at +3.1 ps)
   * - 23
     - Trunk wires at twice the kit's width break the rectangle-only rule
       where they meet their vias, so detailed routing never converges.
     - serious
     - Trunk wires keep twice the kit's spacing at the kit's width.
     - ``slice_route_rect_only``. The slice routes with no markers under this
       rule, and the trunk-layer report finds every trunk net under it.
       With the guides below M5 cut to the trunk loads' pins, where most of
       the wire off M5 and M6 lay, the trunk share is 95.3% (runs
       ``make_signoff_r13`` and ``make_signoff_r14``; 94.1% in run
       ``make_signoff_r11``).
   * - 24
     - Each tile-buffer macro draws about 10 mA through its M4 supply stripes,
       and the core straps every 5.4 um crossed it once or twice, so the
       slice's drop was 3.3% against 0.5%.
     - serious
     - M5 straps every 0.96 um over each macro, and a strap pair beside each
       macro column along the macro rows for the pin channels' rails.
     - ``slice_power_grid``. The drop check passes at 0.37% and 0.32%
       (run ``slice_signoff_regrid``).
   * - 25
     - The hold cells at the channel inputs drive long wires to their input
       buffers, and 235 pins break the 60 ps limit at SS. Buffering them on
       the routed slice left the detailed router at 1,890 markers.
     - serious
     - The ingress tree net is split before hold repair, which makes the
       first registers earlier, and one HB3xp67 goes beside each first
       register, with an HB2xp67 after it where hold is still short. Hold
       repair then adds the rest. The corner's chain cells fell from about
       1,700 to 666, and the SS misses from 212 to 46 pins.
     - ``slice_signoff_regrid``, ``slice_signoff_r4``. The ECO's slew step
       (row 32) repaired the rest, and no data pin is over 60 ps at any corner
       (``slice_signoff_r6``, ``slice_signoff_r7``, and ``signoff``'s
       electrical check in ``make_signoff_r14``).
   * - 26
     - The top's M8 and M9 mesh of 1.6 um straps every 40 um drops 6% at the
       top's own cells between the slices, which draw about 7 W/mm2 through
       upper metals of 0.4 ohm a square.
     - serious
     - 2 um straps (the layers' widest) every 8 um on M8 and M9, with each
       rail's bumps on every fifth crossing.
     - ``top_route_strip15``, ``top_signoff_grid``
   * - 27
     - The clock tree builder hangs a lone register on an upper tree level,
       one stage ahead of every other sink, and the skew across the
       hierarchy reaches 107 ps at SS.
     - serious
     - The top's tree script gives each such register a leaf buffer of its
       own.
     - Flat timing (runs ``top_route_strip15``, ``top_signoff_grid``)
   * - 28
     - The ECO stage freed every locked cell before legalising, which moved
       taps away from the port buffers (104 cells over 30 um from a tap).
     - serious
     - The ECO leaves the taps locked and holds the clock tree. Holding every
       other cell as well left the detailed router far from closing.
     - ``top_route_strip15``. The placement check passes in
       ``top_signoff_grid``.
   * - 29
     - Sign-off times the scan inputs against the shift mode's own reference
       register, and the flow against the functional one. After a 5 ps
       repair in the flow, ``scan_in[1]`` missed hold at FF by 0.9 ps.
     - serious
     - Each chain head that the flow sees under 15 ps gets a delay cell of
       its own. A 15 ps margin for the whole hold repair put 176 cells into
       the ingress corner, and global routing then stopped (GRT-0232).
     - ``slice_signoff_r4``, ``slice_signoff_r5``
   * - 30
     - The slice's level-3 tree nets feed the level-5 buffers and the macro
       branch buffers over the pin channels, and their loads saw up to 57 ps
       after routing (68.8 ps in the placement estimate).
     - serious
     - Every tree net whose loads are all tree buffers, not only leaf
       buffers, is split when its estimate passes 36 ps.
     - ``slice_signoff_r4``
   * - 31
     - The two legs of each half of the top's H-tree shared one 138 um net,
       the strip's M6 tracks were mostly taken, and the router put 54 um of
       it on M4. Its far end saw 51 ps at SS, and the trunk share came to
       94.99% against 95%.
     - serious
     - The legs get repeaters at half the trunk spacing.
     - ``top_signoff_r5``
   * - 32
     - The route stage repairs slew on estimated wires, and the routed
       slews came out higher. In the slice 77 pins were over 60 ps at SS on
       five nets (69 ps on the ``ch_wr_ready`` enable net, one BUFx24 into 49
       gates), and four leaf buffer inputs were over 40 ps on one tree net.
       At the top 15 pins were over the limit, on six BUFx2 repeaters in the
       strip under the notch. The slice's repair round on the routed
       database added buffers across its crowded bands until the router
       stopped.
     - serious
     - A last ECO step at both levels takes each net near the limits and
       repairs its driver on the extracted wires: the same cell in SLVT
       first, which keeps its outline and wires, then a larger buffer, and
       for a buffer that misses at every size a copy of itself that takes
       the far half of the loads. Only resized and new cells move, each with
       a free site on either side. The step and the reroute of router
       markers run twice, because rerouted nets can come out longer.
     - ``slice_signoff_r6``, ``top_signoff_r6``
   * - 33
     - The ECO's detailed route stops with DRT-1231 (a pin without access
       point) on a register that no edit touched, in the slice 80 um from
       every change, also after the register's nets lost their wires.
     - minor
     - Each further attempt frees a wider patch around the register named
       (its neighbours' signal nets, then those within 1.5 um and 3 um). One
       patch of 19 nets served in the slice.
     - ``slice_signoff_r6``
   * - 34
     - With the format table at the north edge of the north-west quarter,
       the register block settles halfway between it and the job
       sequencers, and a clean build missed setup by 17.5 ps on its paths
       into channel 3's queue.
     - serious
     - The table stands at the south end of the quarter, 12 um above the
       notch line and 20 um west of its inner corner. At 2 um above the line
       the strip's top rows had no room under it (row 36).
     - ``top_table_south``, ``top_signoff_r7`` (setup +68.7 ps at SS)
   * - 35
     - The route stage aims at 54 ps on the global routes, and 98 nets in the
       strip north of the slices came out of detailed routing over 60 ps, up
       to 72 ps, most of them BUFx2 and BUFx3 repeaters with 35 to 50 um of
       wire.
     - serious
     - The top's route stage bars BUFx2 from its repairs and repairs once
       more at a 25% margin (45 ps) on the global routes.
     - ``top_table_south`` (185 pins to 15), ``top_signoff_r7``
   * - 36
     - A register-tree net whose loads stand on both sides of a format-table
       half is routed round the macro (56.7 ps, and 115 ps with the table
       2 um above the notch line), and a split whose copy stands at its far
       loads lengthens the net above it.
     - serious
     - Loads behind a table half get a copy of their buffer among them. The
       register tree is built again above the tree builder's leaves, with
       node buffers midway between their children (the specification,
       section Top register tree), and the slew passes split only leaves.
     - ``top_signoff_r8``, ``make_signoff_r8`` (worst register-tree net
       35.2 ps at SS). In ``make_signoff_r14`` the worst clock-tree pin of
       the top is 38.1 ps at SS.
   * - 37
     - The strip under the notch joins its M5 straps to M7 only through the
       M6 pair at its south edge, and the slices' 1 um halo ends the VSS M5
       straps one row short above the slices, so our drop analysis read
       1.61% on VSS against the top's 1.5%.
     - serious
     - The strip keeps the M6 pair nearest its middle, and the slices' halo
       is 0.9 um on their north side.
     - ``top_signoff_r7`` (1.08% and 1.30%)
   * - 38
     - The rebuilt register tree has 301 trunk loads against the tree
       builder's 236, each reached through about half a micron of M2 to M5,
       and the top's trunk share fell from 96.0% to 94.9%.
     - serious
     - The top's leaves take up to 28 registers and the tree builder's dummy
       loads are left out, which leaves 253 trunk loads (the specification,
       section Trunk share). Two earlier trees with fewer loads lost 60 ps of
       setup and were not kept.
     - ``top_clusters_28``, ``top_signoff_r9``, ``make_signoff_r11``
       (95.8%) and ``make_signoff_r14`` (95.3%, with one more trunk net for
       the balance of row 39)
   * - 39
     - The top's tree balanced its registers to a quarter of the way into the
       slice's latency window, on the belief that the channel registers sit
       at its early end. They lie in its middle and late half, and came 20
       to 49 ps after the top's mean arrival, against the 30 ps of row 10,
       with 3,077 hold buffers at the channel inputs. No script measured it.
     - serious
     - The top's registers are balanced to the middle of the window (the
       specification, section Balance between the levels), and flat timing
       fails where a slice's channel register lies more than 30 ps from the
       top's mean.
     - ``top_balance``, ``make_signoff_r14`` (-12.5 to +18.2 ps at SS, +3.0
       to +25.0 ps at FF)
