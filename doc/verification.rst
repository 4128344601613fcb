Verification
============

The testbench ``lxc_tb`` is self-checking and drives the top ``lxc`` with
four channel controller models and a ring master. It was written from the
Interface document, and the reference model (``model/lxc_model.sv``) was
written from the same document before the RTL. The slice is tested where it
stands, as the four instances ``dut.u_slice0`` to ``dut.u_slice3``.

Checks
------

* Each controller keeps a memory image. At the end of a phase every line
  must equal the model's, which applies the jobs of each channel in push order.
* Every outgoing ECC word is decoded in the bench. A poisoned word must show
  the syndrome ``0x03``, and every other word must decode clean.
* The channel protocol: ``ch_rd_ready`` and ``ch_wr_valid`` never high
  together, request and write data held until taken, write data never ahead
  of its request, every line of a burst requested before the burst starts, no
  transfer while in reset, and the expected request addresses in order. At
  the end of a phase no read line may wait at a controller and no taken write
  request may lack its data.
* Burst joins: at the start of each burst the controller works out, from the
  cycles of the next tile's last write request and last read line, whether
  that tile must join the burst. In the cycle after the first tile's last line
  it then requires the next tile's first line, or ``ch_rd_ready`` high. A
  burst in which a line of the first tile is refused is not judged.
* Registers: counters, ``STATUS``, ``IRQ_STATUS`` and ``ring_out_irq``, and
  the error bit of every ring response.
* The ring: every flit for another node forwarded on time, no response
  without an access, and in every run the response latency that the
  Interface states for ``core_clk`` at 1.0 GHz. A response to a request
  sampled at ring edge k must not be on ``ring_out`` before edge k+7, and must
  be there at the latest in the first ring cycle from edge k+8 on in which the
  node has no flit to forward. Core resets do not suspend the check. It ends
  for an access at the fourth edge that samples ``ring_rst_n`` low, where the
  node enters reset, because the Interface gives no response to an access
  that is not answered by then. Runs at another ``core_clk`` period are not
  judged.
* A watchdog fails any run that stops making progress.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - 64 full tiles on each slice, both directions and widths, read latency
       24 cycles, ready always high. Prints ``FIGURE lines_per_cycle``.
   * - ``turnaround``
     - Single full tiles on idle slices. Prints ``FIGURE turnaround_cycles``.
   * - ``formats``
     - Random lane maps and field masks in both directions and widths,
       random latencies and stalls, refused formats with no present field.
       Two-tile jobs with a stride of 5 whose request addresses are also
       compared with lists written out from the address rule.
   * - ``partial``
     - Partial final tiles with ``k`` = 1, 5, 8, 12 and 15, non-identity maps,
       both widths and directions. The 8-byte tiles with ``k`` = 5 and 12 are
       also compared with the memory before the job: old words from ``k`` on,
       and no write of a line or record that holds no record below ``k``.
   * - ``ordering``
     - Chained jobs on one channel, each reading what the one before wrote.
       Pairs of jobs queued back to back behind a held controller, the second
       reading the first one's output directly or through a fold.
   * - ``ecc``
     - Single and double errors on new lines and on the old lines that folds
       read, then every one of the 256 syndromes on every ECC word.
   * - ``upset``
     - Single-bit upsets in the tile buffer model, on data, parity and both
       poison copies.
   * - ``backpressure``
     - Controllers with few request places and long or toggling ready stalls.
       Streams of full tiles with a read latency of 18, or with
       ``ch_wr_ready`` low for 5 cycles in the second tile of each burst, in
       which every controller must take write data while it holds read data.
   * - ``ring``
     - Register traffic, refused pushes, unmapped addresses, responses
       behind full ring slots, and a second request 1 to 4 ring cycles behind
       an outstanding one, which must leave no trace. A format entry
       rewritten while a job of it waits in the queue, behind a held job and
       behind a running one.
   * - ``core_reset``
     - Core reset in mid-traffic and in each cycle of ring reads and writes,
       at the minimum length.
   * - ``ring_reset``
     - Ring reset in mid-traffic, and the first access at the end of the
       quiet time. A ring reset first sampled low 1 to 8 ring edges after
       the edge that samples a read of ``ID`` or of a channel's
       ``CORRECTED``. The read must be answered when the reset comes 6 or
       more edges later, and must not be when it comes 4 or fewer.
   * - ``both_reset``
     - Both resets together from a random state, and accesses in the first
       cycle after each reset.

A short four-state simulation in Icarus (``make fourstate``) holds both
resets, then each alone, for the minimum length and checks that no control
output of ``lxc`` is unknown afterwards. Icarus does not read the slice's RTL,
so the script lets Yosys write the slice as plain Verilog first, in which an
``if`` becomes a ``?:`` and unknowns spread more widely than in the RTL.
``make fourstate-refuses-damage`` shows the check failing on a copy with one
reset term removed.

The scan shift simulation (``make scan-shift-lxc_slice`` and
``scan-shift-lxc``) writes the netlist from a copy of the placed database and
traces every chain in it, from its ``scan_in`` bit through buffers and
inverters to its ``scan_out`` bit. The trace gives each chain's length and
polarity, and the lengths must add up to the flop count. Icarus then runs the
netlist with cell models that Yosys makes from the kit's Liberty, holds
``scan_en`` high and shifts a 31-bit pseudo-random sequence of twice the
chain's length plus 64 bits into every chain at 100 MHz (``core_clk``, and
``ring_clk`` for chain 36). Each bit must come out at ``scan_out`` after exactly
the traced number of cycles, inverted where the trace says so. The macros and,
at the top, the slices are empty modules, so the top's run covers only its own
five chains. ``make scan-shift-refuses-damage`` trades the scan inputs of two
neighbours in chain 3 of the slice after the trace, and requires that chain,
and only that one, to fail.

.. list-table:: Scan shift on the final databases (runs ``make_signoff_r11`` and ``make_signoff_r14``)
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Flops
     - Result
   * - ``lxc_slice``
     - 0 to 7 on ``core_clk``
     - 789 (chain 7: 787)
     - 6,310
     - every chain passes, inverting
   * - ``lxc``
     - 32 to 35 on ``core_clk``, 36 on ``ring_clk``
     - 672 (chain 35: 669, chain 36: 283)
     - 2,968
     - every chain passes, 32 to 34 not inverting and 35 and 36 inverting

Results
-------

The figures below come from ``signoff run signoff/lxc.toml --only
lock,design,bench,coverage,mutants``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bench
     - 12 runs pass, about 22 s in all with the build (7 s of simulation)
   * - ``lines_per_cycle``
     - 0.953 (limit at least 0.92)
   * - ``turnaround_cycles``
     - 10 (limit at most 11)
   * - coverage
     - passes, 99.8% of lines and 99.4% of branches
   * - mutants, top configuration
     - 93.3% caught, 95% in control logic (run ``function_s7``). The three
       survivors are ``next_empty``, ``second_mask`` bit 8 and the inverted
       ``DECODE`` select of ``sel_irq_status``, listed below
   * - mutants, slice configuration
     - 90% caught, 100% in control logic (run ``function_s7``). The three
       survivors are ``empty_start``, the ``tile_job_last`` input and the
       ``job_done`` reset, listed below
   * - coverage, slice configuration, one-hot crossbar
     - passes, 100% of lines and 99.6% of branches

Run ``function_s7`` is ``make function-lxc_slice function-lxc`` with the
burst-join check in the bench. ``chain_start`` stuck at 0, which survived the
run before, is no longer among the survivors.

Surviving mutants
-----------------

* A tile with no line to write, or no line to read in its first pass, is
  reached only by a job with no field present or no records. The top refuses
  both, so the slice sequencer's ``next_empty`` and ``empty_start``, the
  ``tile_job_last`` input that only such a tile uses, and bit 8 of the read
  walker's ``second_mask`` in its start test survive. No input through the top
  reaches them.
* The slice's ``job_done`` register without its reset differs only in the
  first cycle of a reset, and the link register that receives it is reset by
  the same signal, so no port sees it.

Mutants answered by new checks
------------------------------

``chain_start`` stuck at 0 in the slice sequencer means that a tile never joins
a running burst. It changes only timing, and no tile joins a burst in the
workload run, which gives the same 0.953 lines per cycle with it. The
Interface now states the cycle in which a tile joins (Throughput, turnaround
and bursts), and the testbench checks it. We applied the mutation to a copy of
the RTL and built the testbench against it in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Testbench
     - RTL as it stands
     - ``chain_start`` stuck at 0
   * - without the burst-join check
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - with the burst-join check
     - 12 of 12 runs pass
     - 6 of 12 runs fail: ``partial``, ``ordering``, ``ecc``, ``ring``,
       ``core_reset`` and ``both_reset``

Each failing run reports a tile that should have joined, for example::

  channel 1 cycle 55314: tile 22 did not join the burst that began at cycle 55298 with tile 21 (16 lines)

The other side of the check, a burst that goes on when the next tile must not
join, was seen to fail in 7 of 12 runs on a copy whose sequencer chains a tile
without the ``covered`` term.

With a print of each judgement added to a copy of the testbench, the 12 runs
judge 8 bursts that a tile must join and 2,117 that the next tile must not
join. To test the rule itself, we also ran 11 of the tests with 24 more seeds
each on the RTL as it stands (264 runs, all passing). Of about 47,000 judged
bursts, 199 had a tile join, after first tiles of 10 and 16 lines. Both sides
of the write-request bound were seen: 44 tiles joined with their last request
taken in cycle -2, and 77 whose request came in cycle -1, with their lines in
time, did not. The read bound
was met exactly by 2 joining tiles and missed by one cycle once. No tile was
ready in time behind a first tile of 7 to 9 lines, there or in 200 runs of a
copy whose controllers never refuse write data, so those bounds rest on the
pipeline alone. ``signoff run --only bench`` passes with the check (16 of 16
items, 23 s).

The inverted ``state == DECODE`` condition of the register block's
``sel_irq_status`` is equivalent in the design, though not in the register
block alone. ``make mutant-proofs`` applies the mutation to a copy of the
register block and proves with SBY (abc pdr) that the core half of the ring
handshake and the register block give the same outputs in every cycle as the
same pair with the mutant. Every other input of the pair is free, and every
flop starts at zero, as in the proofs of the mutant check. The proof passes in
about 5 s.

* The mutant loads the select from ``access_addr`` in the cycle of
  ``access_valid`` and holds it through DECODE. The original loads it in
  DECODE. Only EXECUTE reads it.
* The handshake loads ``access_addr`` as it raises ``access_valid`` and starts
  no other access until the response, so both copies see the same address.
* With ``access_addr`` free, the register block alone is not equivalent. An
  access to ``IRQ_STATUS`` whose address changes in its DECODE cycle is
  answered with different read data and error bits by the two copies.
  ``make mutant-proofs-refuses-alone`` requires that counterexample (step 3).
* As a test of the miter, the same proof with the select stuck at 0 in place
  of the mutation fails at step 12. That run is not kept as a target.

We therefore list it as an equivalent mutant, with this proof as the reason.

Ring response latency
---------------------

The ring monitor holds every response to the latency that the Interface
states (Register ring). The earlier bound, the latency that the same accesses
showed on an empty ring in the ``ring`` run, is compared with it below on two
copies of the RTL, each in a folder of its own. One holds the response in the
node for one more ring cycle (a register on ``done``), and the other takes
the acknowledge in the ring half of the handshake through one flop instead of
the synchroniser's two.

.. list-table::
   :header-rows: 1

   * - Testbench
     - RTL as it stands
     - Response one cycle late
     - Response one cycle early
   * - empty-ring bound
     - 12 of 12 runs pass
     - 12 of 12 runs pass (11 cycles measured)
     - 12 of 12 runs pass (9 cycles measured)
   * - stated latency
     - 12 of 12 runs pass
     - 12 of 12 runs fail
     - 12 of 12 runs fail

The failing runs report, for example::

  free ring slot from edge k+8 after the request for 0120 at edge k left without its response
  response for 0010 on ring_out from edge k+6 after its request at edge k, before k+7

On the RTL as it stands the 12 runs judge 5,727 responses. 4,850 are on
``ring_out`` from edge k+7, 872 from edge k+8 and 5 later, behind forwarded
flits in the ``ring`` run. Each run prints its own counts. With a print added
to a copy of the testbench, the core half raised its acknowledge 11.0 to
12.0 ns after the request for a read of a slice's counters, and within 10 ns
for every other access. The counter reads are therefore on ``ring_out`` from
edge k+8 at every ring phase that the seeds give. An acknowledge later than
about 20 ns would put them past the bound.

In run ``make_signoff_r16`` the testbench with this check passed at both
levels, on the RTL (``bench``, 15 and 16 items) and on the routed netlists
(``gatesim``, 24 of 24 at each level), and ``mutants`` passed at both.

Open points
-----------

* Two mutants survive at the top, ``next_empty`` in the slice sequencer and
  ``second_mask`` bit 8 in the read walker. No input through the top reaches
  them, for the reason given under Surviving mutants.
* Gate-level simulation passed at the slice level on the synthesised and the
  routed netlist (24 of 24 items, runs ``slice_signoff_first`` and
  ``slice_signoff_regrid``). At the top its first run failed every item from
  the third random start and from all ones (run ``top_route_strip15``): the
  ring monitor of the testbench took ``ring_out`` as known from time zero,
  while the ring node's output register holds its power-on value until the
  reset reaches it through its synchroniser. The monitor now starts with the
  output open, as it already was for the first edges of every later reset,
  and the gate-level runs pass (24 of 24). The Interface's Resets section
  states when the node is in reset.
* The scan shift passes on the slice's final database (8 chains) and on the
  top's (its own 5 chains), in zero delay (runs ``make_signoff_r11``,
  ``make_signoff_r14`` and ``make_signoff_r15``).
  The top's chains 0 to 31, from its pins through the spines to the slices,
  are not simulated.
