Canceller interface
===================

The canceller takes a transmit stream on its west edge and a downlink stream on its east edge, and returns each
downlink sample with the estimated transmitter harmonics subtracted, two cycles after it arrives.
It is configured and observed over the modem's register ring on the west edge.
This document gives what is seen at the ports and registers, and the outcome wherever two requests meet on one
address or resource.
The arithmetic behind each sample is given in the Canceller specification, sections Delay line to Solver.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Timing budget
   * - ``clk``
     - in
     - 1
     -
     - south
     - 0.904 ns period
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - low for at least 50 ns
   * - ``tx_valid``, ``tx_data``
     - in
     - 1, 32
     - ``clk``
     - west
     - input delay 400 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - 10 ns period
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - low for at least 50 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - west
     - input delay 5 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - west
     - output delay 5 ns
   * - ``node_id``
     - in
     - 2
     - static
     - west
     - strap, constant in operation
   * - ``dl_valid``, ``dl_data``
     - in
     - 1, 32
     - ``clk``
     - east
     - input delay 588 ps
   * - ``clean_valid``, ``clean_data``
     - out
     - 1, 32
     - ``clk``
     - east
     - output delay 588 ps
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - 0 in ``func``, 5 ns in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - both
     - south
     - 5 ns in ``shift``

Samples are {I[15:0], Q[15:0]} with I in the upper half, each Q1.15.
Every input is sampled on the rising edge of its clock, and every output is driven straight from a register.
While their valid is low, ``dl_data``, ``tx_data`` and ``ring_in_data`` affect no later valid output, and
``clean_data`` and ``ring_out_data`` may carry them with their valid low.
The port registers of the ``clk`` ports are clocked within 30 ps of their mean arrival.

Downlink and cleaned samples
----------------------------

A ``dl_valid`` sampled at edge k is accepted when all of these hold:

- the compute side is out of reset and has loaded its configuration at least once since,
- it comes 18 or more cycles after the previous accepted ``dl_valid``, or it is the first.

An accepted ``dl_valid`` gives ``clean_valid`` and ``clean_data`` from registers at edge k+2, with
clean = (sat16(dI - yI), sat16(dQ - yQ)).
``clean_valid`` is high for exactly one cycle for each accepted strobe and low otherwise.
``clean_data`` is valid only while ``clean_valid`` is high.
Accepted strobes are numbered n = 0, 1, ... from the first accepted strobe of each epoch.
An epoch starts at the release of ``rst_n`` and at every later configuration load that changes max(DELAY, 5),
NCO2_STEP or NCO3_STEP, so a DELAY of 3 written over 0 starts none.
The estimate y is zero for n < F = max(DELAY, 5) + M, where M = 2 in this design, and whenever CONTROL.ENABLE is 0
at the strobe.

Transmit stream
---------------

Each ``tx_valid`` writes ``tx_data`` into the delay line.
While the uplink is active ``tx_valid`` comes once every 18 cycles.
From release 1.1 on, each sample may come one cycle early or late, so that the gap between two samples is 16 to 20
cycles.

DELAY is the lead of the transmit stream over the downlink in samples, at least 5.
The estimate of downlink sample n is built from the transmit sample that is the (max(DELAY, 5) - 4)-th most recent
write when the strobe of n - 4 arrives, counting 1 as the most recent.
While both streams keep one sample every 18 cycles this is the max(DELAY, 5)-th most recent write at the strobe of
n.
Up to four estimates after a downlink pause, or after the uplink resumes on a new grid, therefore use the history as
it stood four strobes earlier.
A write counts before a strobe's read if it counts at least one edge before the ``dl_valid`` edge, and after it
otherwise.
A ``tx_valid`` counts at the edge at which it is sampled, unless it replaces a zero.
The transmit stream must therefore lead the downlink by at least five samples at the pins, and DELAY is set to
that lead.

Zeros and late samples
~~~~~~~~~~~~~~~~~~~~~~

We state the rule of release 2.2 here once.
Release 2.2 built it by metal on release 2.1's spare cells, and release 3.0 keeps the same rule with ``tx_started``
in its RTL.

- When 18 cycles pass after the last write (or after the first configuration load) without ``tx_valid``, the block
  writes a zero sample.
  The zero counts at the edge at which a ``tx_valid`` 18 cycles after that write would have been sampled.
  Zeros follow every 18 cycles while the uplink stays idle.
- A zero written before the first transmit sample after the configuration load is never replaced.
  A ``tx_valid`` one or two cycles after such a zero is the next sample, written at the next address, and its own
  edge sets the zero timing, so the burst runs on its own grid from its first sample.
- From the first transmit write on, a ``tx_valid`` one or two cycles after a zero replaces that zero.
  It is written at the zero's address and counts at the zero's edge, so the write count that the reads use does not
  advance.
  The next zero still comes 18 cycles after the zero it replaced.
- Any other ``tx_valid`` is the next sample, as in release 1.0.
  A ``tx_valid`` in the cycle in which a zero is due is written in its place, and no zero is written.

The block tells the two apart by ``tx_started`` in the delay line, which the compute reset clears, which stays
clear while the configuration is not loaded, and which the first transmit write sets.
The configuration-loaded flag is sticky after the first load, so a later ring write does not clear it.
Releases 1.1 to 2.1 lack ``tx_started`` and apply the replacement to the first sample too.

The zeros keep the timing of release 1.0.
A zero that came later would cross a read's edge at the end of a burst whose last sample was late.

The transmit phase is the number of edges from a sample's nominal edge to the next ``dl_valid`` edge, 0 to 17, so
that phase 0 puts both strobes on one edge.

.. list-table::
   :header-rows: 1

   * - Phase
     - Jitter that keeps every read aligned
   * - 1 to 17
     - Each sample one cycle early, on time or one cycle late, within a burst, at its end and at a resumption on
       the grid of the last burst, except the first sample after a load at phase 1, which must not come late
   * - 0
     - None early.
       A late sample is aligned, since it replaces a zero that already counts after the read.
       An early sample counts before a read that its nominal edge counts after, whatever the write side does.

No ``dl_valid`` may fall at phase 0 of a transmit grid after a sample of that grid came early, because the early
sample moves the zero grid one cycle early.
The downlink keeps its phase in normal operation, since both streams run at 61.44 Msps.

A burst takes its grid from its own samples.
The zeros of an idle uplink fall 18, 36, 54 and so on cycles after the last write, or after the configuration load
when there was none.
From release 2.2 on, the first burst after the configuration load keeps every read aligned at any offset from the
load's zero grid.
The first sample of that burst sets its grid, so at phase 1 it must not come late.
A late first sample at phase 1 reaches the pins exactly as an on-time one at phase 0 does, so no write side can tell
the two apart, and each read of the burst then takes the sample one older than the grid gives until a sample comes
that is not late.

One limit remains.
A burst that resumes on a new grid, with its first sample one or two cycles after a zero of the old grid, is
absorbed into the old grid, because at that sample it looks exactly like a late sample of the old grid.
That sample replaces the zero, so the burst counts one or two cycles early, and a later late sample can land three
cycles after a zero and go in as an extra write, as in release 1.0.
The uplink must therefore resume on the grid of its last burst, or three or more cycles after a zero of it.
In releases 1.1 to 2.1 the first burst after the configuration load had the same limit.
The reference model's sweep of release 1.1's rule over the 18 offsets from the load's zero grid misaligns reads only
at offsets 1 and 2, in 64 and 898 of 1,152 cases, so about one load in eighteen started its uplink there.

Where the write side meets itself and a read:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.1
     - Release 1.0
   * - ``tx_valid`` one or two cycles after a zero before the first transmit write after the load
     - From release 2.2, the next sample, and its edge sets the zero timing.
       In releases 1.1 to 2.1 it replaces the zero and the burst can misalign later.
     - It goes in behind the zero as the next sample.
   * - ``tx_valid`` one or two cycles after a zero
     - It replaces the zero, and every read stays aligned.
     - It goes in behind the zero as an extra write.
       Each of the next max(DELAY, 5) - 5 reads takes the transmit sample one newer than it should, and the last of
       them takes the zero.
       Alignment then comes back by itself.
   * - ``tx_valid`` three or more cycles after a zero
     - The next sample.
     - The same.
   * - a zero that meets a read, and a sample one or two cycles later
     - The read goes first and the zero goes in the next cycle.
       The sample then overwrites it at the same address, and both count after that read.
     - The sample goes in behind the zero as an extra write.
   * - a sample that replaces a zero and meets a read (phase 0, late sample)
     - The read goes first and the sample waits one cycle in the buffer, then overwrites the zero.
       The zero already counted after that read, so the read is unchanged.
     - The sample goes in behind the zero as an extra write.
   * - a read of the slot of a zero that a sample replaces (DELAY 5, the newest slot)
     - At every phase and jitter in the table above, the sample lands before the read takes its slot.
     - The read takes the newest write, which is the sample, except at phase 1, where a late sample comes on the
       strobe's edge and counts after the read.

Ring packets
------------

A packet is exactly three consecutive valid words followed by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - 0 (header)
     - [15:14] node, [13:12] op, [11:0] word address
   * - 1
     - data[31:16]
   * - 2
     - data[15:0]

.. list-table::
   :header-rows: 1

   * - op
     - Meaning
     - Node with ``node_id`` equal to the header's node
   * - 0
     - read request
     - sends it on as op 2 with the register's value in words 1 and 2
   * - 1
     - write request
     - sends it on as op 3 with its data unchanged, and commits the write
   * - 2
     - read response
     - forwards it
   * - 3
     - write done
     - forwards it

- Outside a ring reset every word on ``ring_in`` appears on ``ring_out`` exactly two ``ring_clk`` cycles later,
  changed only as above.
- A write commits in the idle cycle that follows exactly three valid words.
- A read returns the ring-side value when its header arrives and never waits for the compute domain.
- Low valid after one or two words discards the partial packet.
  A fourth consecutive valid word marks the run as malformed, and it is ignored until valid goes low.
- The node rewrites words as they pass.
  A request to this node leaves with its new op, and a read request with the register's data in the words that
  follow its header, even when the run later turns out partial or malformed.
  Only the write commit is withheld, so such a run changes no register.
- After a ring reset the node takes no header until it has seen a low valid.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - CONTROL
     - [0] ENABLE, [1] ADAPT
     - 0
     - ENABLE 0 passes samples through, ADAPT 1 captures and solves
   * - 0x001
     - DELAY
     - [7:0]
     - 5
     - alignment delay in samples, values below 5 act as 5
   * - 0x002
     - NCO2_STEP
     - [23:0]
     - 0
     - second-harmonic phase step
   * - 0x003
     - NCO3_STEP
     - [23:0]
     - 0
     - third-harmonic phase step
   * - 0x004
     - BLOCK_LEN
     - [8:0]
     - 64
     - rows a block, used clamped to 32 to 256
   * - 0x005
     - FORGET
     - [15:0]
     - 0xFF00
     - beta = sqrt(lambda) in Q0.16, used clamped to 0x8000 to 0xFFF0.
       Adaptation needs 0xF800 or more, since below it blocks can be refused with an active transmitter.
   * - 0x008
     - STATUS
     - see below
     - 0
     - read only, copied continuously from the compute side

Unused bits read 0 and are not stored.
Only the low byte of word 1 of a write is stored, because no writable register is wider than 24 bits.
A read of STATUS returns bits [31:16] in word 1 and bits [15:0] in word 2.
Registers read back the value written, before clamping.
Other addresses read 0, and writes to them and to STATUS are ignored but still answered with op 3.
Only a committed write to a writable register (0x000 to 0x005) starts a configuration transfer.

.. list-table::
   :header-rows: 1

   * - STATUS bits
     - Field
     - Meaning
   * - [0]
     - READY
     - compute side out of reset and configuration loaded
   * - [1]
     - FILLED
     - n >= F in the current epoch, set at the strobe of sample F and cleared by a restart
   * - [2]
     - BUSY
     - a block is in capture or in solve
   * - [3]
     - LOW_DIAGONAL
     - the last solve found a diagonal below 2^-11 and did not swap, cleared by the next swap
   * - [15:8]
     - SWAP_COUNT
     - swaps taken, wraps at 256
   * - [23:16]
     - BLOCK_COUNT
     - blocks ended, swap or not, wraps at 256
   * - [31:24]
     - DROPPED
     - ``dl_valid`` strobes dropped for coming too early, saturates at 255

A block that a restart abandons is counted in neither BLOCK_COUNT nor SWAP_COUNT, and its pending swap is not taken.
The one exception is a restart in the cycle after the swap's bank copy, when SWAP_COUNT counts the swap, BLOCK_COUNT
does not count the block, and the restart zeroes both banks.

The compute-side status state is cleared by ``rst_n`` only.
It takes an event within 3 ``clk`` cycles of the ``dl_valid`` edge that causes it.
DROPPED and FILLED change one edge after that edge, and BUSY is set three edges after the strobe of s - 4 that starts
a block.
READY follows the configuration load by one edge, and BUSY's clear, BLOCK_COUNT, SWAP_COUNT and LOW_DIAGONAL follow
the solver's and the filter's events by one or two edges.
The ring-side copy reads 0 while either reset is in effect and until the first copy after it lands, and at other
times it is at most 80.9 ns old (Canceller specification, section Status crossing).

Timing of configuration
-----------------------

A committed write reaches the compute side within 43.6 ns and applies to work started at the next accepted strobe,
within 59.9 ns of the commit.
These bounds count each two-stage synchronizer at its worst case of three destination edges (Canceller
specification, section Configuration crossing).
CONTROL.ENABLE applies to the estimate of the first strobe after the load.
ADAPT, BLOCK_LEN and FORGET apply at the next block start, and a change of max(DELAY, 5) or an NCO step starts a new
epoch.
A ring reset alone leaves the compute side running with its configuration until the reset values arrive with the
load that follows the release.
The first configuration after a reset is loaded within 43.6 ns of the later of ``rst_n`` and ``ring_rst_n`` rising,
because no transfer starts while the ring side is in reset.
After ``rst_n``, a ``dl_valid`` is accepted from the edge of that load on, and a ``tx_valid`` from the edge after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - delay-line write and downlink read in the same cycle
     - The read wins and the write goes in one cycle later.
       A ``tx_valid`` sampled at the same edge as ``dl_valid`` counts as written after that strobe's read, and one
       sampled at least one edge earlier counts before it.
       A sample that replaces a zero counts at the zero's edge (Transmit stream).
   * - row memory write port, rotation write-back and the row loader
     - Write-back wins and the loader waits.
       A row starts only when it is fully loaded.
   * - capture and solver on the capture SRAMs
     - Exclusive phases.
       The solver reads only between ``block_ready`` and ``block_done``, and capture writes only outside them.
   * - factor bank read and write
     - Never in one cycle, checked by an assertion.
   * - ring write during a configuration transfer
     - The write sets the pending flag and another transfer follows.
       No write is lost and the last value wins.
   * - coefficient swap and the filter
     - The swap takes effect only between two estimate computations, at the start of a sample's work.
       Work already started keeps its bank.
   * - STATUS read during a status transfer
     - Returns the last completed copy.
   * - ``dl_valid`` fewer than 18 cycles after the last accepted one
     - Dropped with no ``clean_valid``, and DROPPED counts it.
   * - ``dl_valid`` during ``rst_n`` or before the first load after it
     - Ignored, with no ``clean_valid``, and not counted.
   * - ``tx_valid`` during ``rst_n`` or before the first load after it
     - Ignored.
   * - ring write while the compute side is in reset
     - Kept in the ring registers and transferred after the compute reset ends.
   * - ring packets during ``ring_rst_n``
     - Dropped, with ``ring_out_valid`` low.
       The compute side keeps its configuration until the reset values arrive after the release.
   * - ``ring_rst_n`` in the middle of a packet
     - That packet is lost and no answer comes back for it.
       The next whole packet after an idle is taken normally.
   * - configuration load that changes max(DELAY, 5) or an NCO step
     - Both coefficient banks are zeroed, the block in capture or solve is abandoned and the clear pass runs before the
       next block.
       The samples of the new epoch pass through until n reaches F.
   * - two writes to one register, or to two registers, in successive packets
     - The commits follow the order on the ring, and a read after a write returns the new value.
