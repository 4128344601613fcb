Interface
=========

Balcarce-LXC converts 576-bit memory lines between record layout (array of
structures) and column layout (structure of arrays) for the four DDR5 channels
of a CXL memory expander. Software describes a conversion as a job on one
channel, and the slice of that channel reads the source lines, converts them
tile by tile and writes the result lines. The ports and registers below are
those of the top ``lxc`` and of the slice ``lxc_slice``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``core_clk``
     - both
     - Core clock, 1.0 GHz in ``func``. Carries the 100 MHz shift clock in ``shift``.
   * - ``ring_clk``
     - top
     - Register ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - top
     - Core reset, active low, asynchronous. Shared with the channel controllers.
   * - ``ring_rst_n``
     - top
     - Ring reset, active low, asynchronous. Resets the whole ring together.
   * - ``rst_n``
     - slice
     - Slice reset, active low, synchronous to ``core_clk``, from the top's core
       reset pipeline.

Every flip-flop resets synchronously. Each asynchronous reset reaches its
domain through a two-stage synchroniser, and the core reset is then pipelined
for two more stages to the slices and the top's core logic.

Channel ports
-------------

The top has one channel port per slice (``chN_`` with N = 0 to 3). The slice
has the same ports with the prefix ``ch_``. All are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ch_req_valid``
     - out
     - 1
     - A request is offered.
   * - ``ch_req_ready``
     - in
     - 1
     - The controller takes the request.
   * - ``ch_req_write``
     - out
     - 1
     - 1 for a write request, 0 for a read request.
   * - ``ch_req_addr``
     - out
     - 32
     - Line address (one address per 576-bit line).
   * - ``ch_rd_valid``
     - in
     - 1
     - Read data is offered, in request order.
   * - ``ch_rd_ready``
     - out
     - 1
     - The slice takes read data.
   * - ``ch_rd_data``
     - in
     - 576
     - Read data line.
   * - ``ch_wr_valid``
     - out
     - 1
     - Write data is offered, in write-request order.
   * - ``ch_wr_ready``
     - in
     - 1
     - The controller takes write data.
   * - ``ch_wr_data``
     - out
     - 576
     - Write data line.

A transfer happens in a cycle in which valid and ready are both high. The
slice holds ``ch_req_valid``, ``ch_req_write`` and ``ch_req_addr`` stable from
the cycle it raises the valid until the request is taken, and holds
``ch_wr_valid`` and ``ch_wr_data`` stable in the same way. The controller
may lower ``ch_rd_valid`` or change ``ch_rd_data`` before a transfer.

The slice moves one line per cycle, in one direction at a time:

* ``ch_rd_ready`` and ``ch_wr_valid`` are never high in the same cycle.
* Between write bursts and out of reset, ``ch_rd_ready`` is high, so read
  data is never refused there. During a write burst the slice can request
  reads for the next tile of the half that the burst drains. Their data is
  taken after the burst ends.
* A write burst starts only when the write requests of all its lines have been
  taken, and ends with the transfer of its last line. During a burst
  ``ch_rd_ready`` is low. ``ch_wr_valid`` can fall for up to 6 cycles within
  a burst after the controller has refused a line, while the slice refills its
  output pipeline.
* Write data never goes ahead of its request.

The slice requires of the controller:

* Read data returns in request order, one line per read request.
* The controller takes the write data of write requests that it has taken,
  even while it holds read data that the slice has not yet taken. Otherwise a
  burst could wait for ever.
* The controller can hold at least 16 taken write requests whose data has not
  arrived, whatever reads it holds, since a tile's data goes out only after
  all of its write requests have been taken.
* Requests to one line address are served in the order in which they were
  taken.

A line is eight SEC-DED (72,64) words. Word ``e`` (0 to 7) occupies bits
``72e+71`` down to ``72e``: data bits ``d[63:0]`` at ``72e+63:72e`` and check
bits ``c[7:0]`` at ``72e+71:72e+64``. A line also holds 16 lanes of 32 bits:
lane ``l`` is data half ``l mod 2`` of word ``l/2`` (lane ``2e`` is
``d[31:0]``, lane ``2e+1`` is ``d[63:32]``).

Error correcting code
~~~~~~~~~~~~~~~~~~~~~

The code is a Hsiao code. Each data bit ``j`` has a column, which is a set of
check bit numbers. For ``j`` = 0 to 55 the column is the ``j``-th
three-element subset of {0, ..., 7} in lexicographic order ({0,1,2}, {0,1,3},
..., {5,6,7}), and for ``j`` = 56 to 63 it is the ``(j-56)``-th five-element
subset in lexicographic order ({0,1,2,3,4}, {0,1,2,3,5}, {0,1,2,3,6},
{0,1,2,3,7}, {0,1,2,4,5}, {0,1,2,4,6}, {0,1,2,4,7}, {0,1,2,5,6}). Check bit
``i`` is the exclusive OR of the data bits whose columns contain ``i``.

On an incoming line each word's syndrome ``s`` is the received check byte
XOR the check byte computed from the received data.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Result
     - Counted as
   * - zero
     - data as received
     - nothing
   * - one bit set
     - data as received (a check bit was wrong)
     - corrected
   * - equal to the column of data bit ``j``
     - data bit ``j`` inverted
     - corrected
   * - any other value
     - data as received, both 32-bit halves poisoned
     - uncorrectable

An outgoing word is encoded from its data. If either of its 32-bit halves is
poisoned, check bits 0 and 1 are then inverted, so every decoder sees the
syndrome ``0x03`` and flags the word uncorrectable. A poisoned word that comes
back into the converter is therefore poisoned again.

Inside the tile buffer each 32-bit word carries even byte parity (one bit per
byte, the exclusive OR of the byte) and its poison bit twice. A word read out
of the buffer whose parity or poison copies disagree is poisoned and counted
as a parity error.

Jobs and formats
----------------

A format describes how a record of 16 lanes maps to fields. Entry ``f`` of the
format table (0 to 127) is 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 63:0
     - ``lanemap``
     - 16 lane numbers of 4 bits. ``lanemap[c]`` is bits ``4c+3:4c``.
   * - 79:64
     - ``fieldmask``
     - Bit ``f`` set: field ``f`` is present.
   * - 80
     - ``width``
     - 0: fields of 4 bytes (one lane). 1: fields of 8 bytes (two lanes).
   * - 127:81
     - reserved
     - Ignored.

With 4-byte fields there are up to 16 fields (mask bits 15:0). Field ``f``
is lane ``lanemap[f]`` of each record. With 8-byte fields there are up to 8
fields (mask bits 7:0, bits 15:8 ignored). Field ``f`` is the 64-bit value
whose low half is lane ``lanemap[2f]`` and whose high half is lane
``lanemap[2f+1]``, and these two lane numbers must differ in bit 0.

A job on one channel has a direction, a source base ``S``, a destination base
``D``, a record count ``N`` (1 to 65535), a column stride ``T`` (lines) and a
format. It runs in tiles of 16 records: tile ``t`` holds records ``16t`` to
``16t+15`` and has ``k = min(16, N-16t)`` records. A column line of a 4-byte
field holds 16 records (word ``r`` is record ``16t+r``). A column line of an
8-byte field holds 8 records as eight 64-bit values (lanes ``2j`` and ``2j+1``
hold record ``16t+8h+j``, where ``h`` is 0 or 1), so a tile has two lines of
each 8-byte field. Only lines that hold a record below ``k`` are written or
read as field lines.

Line addresses, all modulo 2^32:

.. list-table::
   :header-rows: 1

   * - Line
     - Address
   * - record ``16t+r``
     - base + ``16t + r``
   * - field ``f``, 4-byte, tile ``t``
     - base + ``f*T + t``
   * - field ``f``, 8-byte, tile ``t``, half ``h``
     - base + ``f*T + 2t + h``

Each field is therefore one contiguous array. ``T`` must be at least the
number of lines of one field's array, or the arrays overlap.

Forward (record to column)
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each tile the slice reads records ``S+16t`` to ``S+16t+k-1``. If
``k < 16`` it then reads, in increasing field order, the old destination line
of each present field that holds both a record below ``k`` and one at or above
it (for 4-byte fields this is the tile's one line of every present field, for
8-byte fields the half ``h`` with ``8h < k < 8h+8``, if any). It writes each present field's lines in
increasing field order, half 0 before half 1. In an outgoing line, the words
of records below ``k`` come from the records and the words of records ``k``
and above are the old line's, unchanged.

Reverse (column to record)
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each tile the slice reads the source lines of the present fields in
increasing field order, half 0 before half 1. A lane is used if some present
field's ``lanemap`` entry names it. If some lane is unused, the slice then
reads the old record lines ``D+16t`` to ``D+16t+k-1``. It writes records
``D+16t`` to ``D+16t+k-1``. In an outgoing record, a used lane comes from its
field (where two present fields name one lane, the higher-numbered field
wins), and an unused lane is the old record's, unchanged.

Order and overlap
~~~~~~~~~~~~~~~~~

Within a job, reads are requested in the order given above, tile after tile,
and writes likewise. Jobs of one channel run in the order in which they were
pushed. A job's first read request is issued only after every write request
of the previous job on that channel has been taken, so with the controller's
same-address order a job reads what the jobs before it wrote. A job whose
source and destination lines overlap, or whose field arrays overlap, gives an
undefined result. Channels are independent.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - A flit is on ``ring_in_data``.
   * - ``ring_in_data``
     - in
     - 64
     - Incoming flit.
   * - ``ring_out_valid``
     - out
     - 1
     - A flit is on ``ring_out_data``.
   * - ``ring_out_data``
     - out
     - 64
     - Outgoing flit.
   * - ``ring_out_irq``
     - out
     - 1
     - Interrupt, high while any enabled interrupt status bit is set.

The ring has no flow control. A flit is sampled at each rising edge of
``ring_clk`` at which ``ring_in_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``data``
     - Write data, or read data in a response.
   * - 47:32
     - ``addr``
     - Register byte address.
   * - 48
     - reserved
     - Zero in a response.
   * - 49
     - ``error``
     - Set in a response that reports an error.
   * - 51:50
     - ``kind``
     - 0 read request, 1 write request, 2 response, 3 reserved.
   * - 55:52
     - ``node``
     - Destination node of a request, source node of a response.
   * - 63:56
     - ``tag``
     - Chosen by the requester and returned in the response.

This block is node 1. It takes every request flit (kind 0 or 1) whose
``node`` is 1. Every other flit is forwarded unchanged. A flit sampled at
edge ``k`` is on ``ring_out`` from edge ``k+1`` to edge ``k+2``. A response
carries kind 2, node 1, the request's tag and address, the read data (zero for
a write or an error response) and the error bit. With ``core_clk`` at 1.0 GHz a
response is ready 7 or 8 ring cycles after the edge that samples its request.
The node sends it in the first ring cycle after that in which it has no flit
to forward.

The management block keeps at most one access to this node outstanding. It
sends the next request only after the response to the previous one has
returned, or after a ring reset and its quiet time. A request to this node
that arrives while an access is outstanding is discarded without a response.
A request is outstanding until the edge at which its response appears on
``ring_out``, so a request sampled at that edge or later is taken. A response
waits for a free slot for as long as flits to forward fill the ring, and is
never dropped. The slot of a discarded request is free.

An access is answered with the error bit set when its address is not in the
register map, when a job push is refused, or when the core is in reset. An
address whose bits 1:0 are not zero is not in the register map.
A write to a read-only register is ignored and answered without error.

Registers
~~~~~~~~~

All registers are 32 bits, on ``core_clk``, and cleared by the core reset
unless stated. Channel registers are at ``0x0100 + 0x40*N`` plus the offset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C584301.
   * - 0x0004
     - ``IRQ_STATUS``
     - W1C
     - Bit N: a job of channel N completed. Bit 4+N: a job of channel N
       completed with an error.
   * - 0x0008
     - ``IRQ_ENABLE``
     - RW
     - Bits 7:0 enable the matching status bits onto ``ring_out_irq``.
   * - 0x0010 to 0x001C
     - ``FMT_DATA0`` to ``FMT_DATA3``
     - RW
     - Format staging. ``FMT_DATAi`` is entry bits ``32i+31:32i``.
   * - 0x0020
     - ``FMT_CMD``
     - RW
     - Write: bits 6:0 are an entry number. Bit 8 clear writes the staging
       to that entry and marks it valid. Bit 8 set loads the entry into the
       staging. Read: the last value written.
   * - 0x0030 to 0x003C
     - ``FMT_VALID0`` to ``FMT_VALID3``
     - RO
     - Valid bits of entries ``32i`` to ``32i+31``.
   * - +0x00
     - ``SRC``
     - RW
     - Source base ``S``.
   * - +0x04
     - ``DST``
     - RW
     - Destination base ``D``.
   * - +0x08
     - ``STRIDE``
     - RW
     - Column stride ``T``.
   * - +0x0C
     - ``COUNT``
     - RW
     - Bits 15:0, record count ``N``.
   * - +0x10
     - ``CTRL``
     - RW
     - Bits 6:0 format number, bit 8 direction (0 forward, 1 reverse).
   * - +0x14
     - ``PUSH``
     - WO
     - Any write queues the job described by ``SRC`` to ``CTRL``. Reads as 0.
   * - +0x18
     - ``STATUS``
     - RO
     - Bits 1:0 jobs in the queue (0 to 2), bit 2 busy, bits 15:8 jobs
       completed, bits 23:16 jobs completed with an error (both modulo 256).
       An error completion counts in both.
   * - +0x20
     - ``CORRECTED``
     - RW
     - Bits 15:0, incoming ECC words corrected, saturating. Any write clears.
   * - +0x24
     - ``UNCORRECTABLE``
     - RW
     - Bits 15:0, incoming ECC words found uncorrectable, saturating. Any
       write clears.
   * - +0x28
     - ``PARITY``
     - RW
     - Bits 15:0, 32-bit words that failed the tile buffer check, saturating.
       Any write clears.

The format table's entries (the macros' contents) are not cleared by a reset.
Their valid bits are. Loading an entry that was never written gives undefined
staging contents. ``FMT_CMD`` keeps all 32 bits written. ``COUNT``, ``CTRL``
and ``IRQ_ENABLE`` keep only their defined bits and read the rest as 0.

Job push
~~~~~~~~

A push reads the format entry at that moment and queues the job with a copy of
it, so a later write to the entry never changes a queued job. A job stays in
the queue until the slice takes its last tile into a tile half, which can be
before that tile's first read request, so a long job that is running still
counts as one of the two. A push is refused with an error response, and
nothing is queued, when the channel's queue already holds two
jobs, the entry is not valid, ``N`` is zero, the format has no present field,
or the format has 8-byte fields and some present field's two lane numbers have
equal bit 0. Busy is set from a push until the channel's last queued job has
completed. A job completes when its last write data line has been transferred.
It completes with an error when any line that it read had an uncorrectable
word, or any line that it wrote had a word that failed the tile buffer
check.

Because ring accesses are served one at a time, a format write and a push
that uses the entry never meet. Each sees the other's effect in ring order.

Slice links
-----------

Inside the top each slice is joined to the job sequencer and the register
block by two links, registered at both ends.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``job_valid``
     - in
     - 1
     - One-cycle pulse: a job is on ``job_data``.
   * - ``job_data``
     - in
     - 194
     - Job descriptor, below.
   * - ``job_credit``
     - out
     - 1
     - One-cycle pulse: the slice has taken a job from its input register.
       The top starts with one credit after reset.
   * - ``job_done``
     - out
     - 1
     - One-cycle pulse: a job has completed.
   * - ``job_error``
     - out
     - 1
     - With ``job_done``: the job completed with an error.
   * - ``csr_valid``
     - in
     - 1
     - One-cycle pulse: a register access.
   * - ``csr_write``
     - in
     - 1
     - The access is a write (clears the counter).
   * - ``csr_addr``
     - in
     - 2
     - 0 ``CORRECTED``, 1 ``UNCORRECTABLE``, 2 ``PARITY``, 3 reads 0.
   * - ``csr_rdata_valid``
     - out
     - 1
     - One-cycle pulse answering each access, a few cycles later.
   * - ``csr_rdata``
     - out
     - 16
     - Read data with ``csr_rdata_valid``, zero for a write.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 1, 8, 8
     - Scan enable and the slice's eight chains.

.. list-table::
   :header-rows: 1

   * - ``job_data`` bits
     - Field
   * - 0
     - direction (1 reverse)
   * - 32:1
     - ``S``
   * - 64:33
     - ``D``
   * - 96:65
     - ``T``
   * - 112:97
     - ``N``
   * - 176:113
     - ``lanemap``
   * - 192:177
     - ``fieldmask``
   * - 193
     - ``width``

Test ports
----------

The top has ``scan_en``, ``scan_in[36:0]`` and ``scan_out[36:0]``. Bits
``8s+c`` are chain ``c`` of slice ``s``, bits 35 to 32 the top's core chains
and bit 36 the ring-domain chain, shifted by ``ring_clk``. In ``shift`` the
tester drives both clocks at 100 MHz and holds ``scan_en`` high. In ``func``
``scan_en`` is low.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 8 ``ring_clk`` cycles (80 ns)
     - Clears every core-domain register: job queues and descriptors, the
       slices, counters, interrupt status and enable, format valid bits and
       staging. Outstanding channel requests are forgotten (the controllers
       are reset with it). The ring node keeps forwarding, and each access
       that reaches the core half while the core is in reset is answered with
       an error.
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles
     - Clears the ring node. ``ring_out_valid`` and ``ring_out_irq`` are low.
       An access that is not answered before the node enters reset may or
       may not take effect, and gets no response. Core registers and jobs are
       not affected.
   * - both
     - 8 ``ring_clk`` cycles
     - Everything above.

While a domain is in reset, every valid and ready that it drives is low:
``ch_req_valid``, ``ch_rd_ready`` and ``ch_wr_valid`` of each slice during the
core reset, and ``ring_out_valid`` during the ring reset. A domain enters
reset through its synchroniser, so the ring node's outputs follow it from the
fourth rising edge of ``ring_clk`` that samples ``ring_rst_n`` low. Before that
the node works normally, and at power-on its outputs may hold any value.

The core logic enters reset at the fourth rising edge of ``core_clk`` that
samples ``core_rst_n`` low, so every channel valid and ready is low after the
fifth such edge. It leaves reset at the fourth rising edge of ``core_clk`` that
samples ``core_rst_n`` high, so ``chN_rd_ready`` rises after the fifth such
edge. A core reset that ends does not disturb a ring access: an access that
reaches the core half after the core has left reset is served normally.

The ring node leaves reset after the third rising edge of ``ring_clk`` that
follows the rise of ``ring_rst_n``. A flit that arrives in those three ring
cycles is lost (the quiet time). Flits sampled at the fourth edge or later
are taken.

If a core reset begins during a ring access, the response is either the
access's normal response or an error response, never a wrong value. The core
half keeps its acknowledge and response while the request is up, and answers
each request itself with an error while the core is in reset.

Throughput, turnaround and bursts
---------------------------------

With the controller taking requests and write data at once, and returning
read data 24 cycles after taking each read request, a stream of tiles of 16
records, in a format that uses all 16 lanes, moves at least 0.92 lines per
cycle per channel. Tiles that write fewer lines move fewer.

For a tile of 16 records, in any format, on an otherwise idle slice whose write
requests have all been taken, the first outgoing line is transferred 10 cycles
after the last incoming line, fold lines included, when ``ch_wr_ready`` is high
(the required limit is 11).

A write burst carries one tile or two. Take the first cycle of a burst, in
which ``ch_wr_valid`` rises and ``ch_rd_ready`` falls, as cycle 0, and let
``n`` be the number of lines that its first tile writes. If none of these
lines is refused, they are offered in cycles 0 to ``n-1``, and the next tile in
write order joins the burst when all of the following hold:

* The first tile writes at least 7 lines.
* The last write request of the next tile was taken in cycle -2 or earlier.
* The last read line of the next tile, fold lines included, was transferred
  in cycle -1 or earlier, and in cycle ``n-11`` or earlier.

A tile that joins offers its first line in cycle ``n``, straight after the
first tile's last line. Otherwise the burst ends with the transfer of the
first tile's last line, ``ch_rd_ready`` is high again in cycle ``n``, and the
next tile drains in a burst of its own. If a line of the first tile is
refused, the next tile may join the burst or not.
