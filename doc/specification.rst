Canceller specification
=======================

The canceller removes the uplink transmitter's harmonics from one downlink antenna's samples in a 5G handset modem.
It takes the transmit stream on its west edge, delays it to line up with the downlink, forms six Volterra basis terms
on the second and third harmonic paths, filters them with adaptive coefficients and subtracts the estimate from each
downlink sample on its east edge.
A square-root block RLS solver refits the coefficients in the background from captured blocks and swaps them in
between two samples.
The block is one flat hard macro on ASAP7 at 1105.92 MHz, with about 59,000 cells in synthesis, seven of them SRAM
macros.
The requirements are those of the Pennant-SIC block implementation specification, and where this document and that
one disagree, the Pennant-SIC block implementation specification stands.

The sizing parameter is M, the number of memory taps, and N = 6M is the number of complex coefficients.
The RTL supports M = 2 to 5, and the design uses M = 2 (N = 12), the value whose cell count comes nearest 50,000.
The synthesis figures behind that choice are under Sizes and margins, section Tap count.
The ports, packets and registers are listed in the Canceller interface document, and the notes for the chip are in
the Canceller integration notes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.904 ns (1105.92 MHz)
     - datapath, capture, solver and the compute side of both crossings
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - ring node, ring registers and the ring side of both crossings

The two clocks are asynchronous.
One sample period is exactly 18 ``clk`` cycles (61.44 Msps).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Test inputs
   * - ``func``
     - ``clk`` 0.904 ns, ``ring_clk`` 10 ns
     - ``test_mode`` and ``scan_en`` at 0
   * - ``shift``
     - both at 10 ns
     - ``test_mode`` and ``scan_en`` at 1, the 12 chains shift

Setup is checked at SS (0.63 V, 100 C) with a 5% OCV derate and 30 ps uncertainty, and hold at SS and FF with
10 ps.

Resets
------

Each domain has an active-low reset pin.
Both edges of each reset are synchronized in every domain that uses it by a two-stage ``sync_cell`` in
``reset_sync``, and everything behind the synchronizer resets synchronously, because no ASAP7 scan flop has an
asynchronous reset.
Synchronous logic and clock gates see only the synchronized reset.
A ``clock_gate`` over registers with a reset opens on a copy of the synchronized reset registered beside the gate,
so every gated register sees clock edges while its reset is asserted, from the second edge of the reset on.
The reset tree therefore ends at flops and never at a gate's enable.
In ``test_mode`` the synchronizer is bypassed and the reset follows the pin.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Pin
     - Clock
     - Clears
   * - compute reset
     - ``rst_n``
     - ``clk``
     - datapath, both coefficient banks, solver, compute side of both crossings, configuration copy
   * - ring reset
     - ``ring_rst_n``
     - ``ring_clk``
     - ring node, ring registers, ring side of both crossings
   * - compute side of the ring reset
     - ``ring_rst_n``
     - ``clk``
     - compute side of both crossings
   * - ring side of the compute reset
     - ``rst_n``
     - ``ring_clk``
     - ring side of both crossings

The crossing data registers (the configuration transfer register and the status holding register) are not reset.
They are read only when the synchronized request toggles, and the request is reset.
The delay line SRAM is not cleared either, and the fill count described under Delay line keeps old samples out of
the estimate and out of capture.

``rst_n`` alone
  The datapath, both coefficient banks (zero, so the block passes samples through), the solver and both sides of both
  crossings are cleared.
  While the reset is in effect and until the first configuration load after it, ``dl_valid`` and ``tx_valid`` are
  ignored and ``clean_valid`` stays low.
  When the ring side sees the end of the compute reset through its synchronizer it transfers the live ring registers.
  The solver runs its clear pass before its first row, and a new epoch starts.

``ring_rst_n`` alone
  The ring node drops packets and holds ``ring_out_valid`` low, the ring registers return to their reset values and
  both sides of both crossings are cleared.
  The configuration copy in the compute domain keeps its value, so the datapath carries on until the reset values
  arrive by the transfer that follows the release.
  That transfer turns the block to pass-through with adaptation off, and it restarts the epoch if max(DELAY, 5) or an
  NCO step differed from its reset value.

Both together
  Everything above is cleared.
  The end of each reset leaves a transfer pending on the ring side, so one or two transfers of the same values follow,
  and their order does not matter.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The reset must last until every toggle handshake is clear on both sides.
The slow case is a toggle register on the ring side, cleared through a two-stage synchronizer on ``ring_clk``, whose
zero must then cross the two-stage synchronizer on ``clk`` before the compute side leaves reset.
Otherwise the compute side sees a request edge just after its release and loads a transfer register that was never
reset.
A two-stage synchronizer shows an asynchronous change after one to three destination periods, three when the first
stage resolves late, and we count that worst case.

.. list-table::
   :header-rows: 1

   * - Step, worst case after the pin falls
     - Periods
     - ns
   * - ring-domain reset synchronizer asserts (first stage resolves late)
     - 3 ``ring_clk``
     - 30.0
   * - ring-side request or acknowledge toggle cleared
     - 1 ``ring_clk``
     - 10.0
   * - the zero crosses the compute-side synchronizer, settled one ``clk`` edge before the compute side's first
       active edge, which comes at least 2 ``clk`` after the pin rises
     - 2 ``clk``
     - 1.8
   * - shortest pin low time
     - 4 ``ring_clk`` + 2 ``clk``
     - 41.8

The opposite direction (a compute-side toggle cleared within four ``clk`` periods, crossing two ``ring_clk`` stages)
needs 4 ``clk`` + 2 ``ring_clk`` = 23.6 ns, and every pulse must in any case last more than two ``ring_clk`` periods
for the ring-domain synchronizers to see it.
The same figures hold for ``rst_n`` alone, ``ring_rst_n`` alone and both together, because each crossing is cleared on
each side by whichever reset reaches it.
With every synchronizer resolving in two edges the need falls to 3 ``ring_clk`` + 1 ``clk`` = 30.9 ns, which is why
the plan's 40 ns looked sufficient.

We specify a minimum low time of 50 ns (5 ``ring_clk`` periods, 56 ``clk`` periods) on each reset pin.
It covers the 41.8 ns with 8 ns to spare for the tolerance of ``ring_clk``.
Every register that resets synchronously needs only one edge with its reset asserted.
A gate's registered copy of the reset opens it one edge after the reset, so a register behind a gate takes its reset
from the second edge on, and the 56 ``clk`` periods leave 55 such edges.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - delay line
     - ``delay_line`` (``u_delay_ram``, 256x32)
     - writes each transmit sample, reads the aligned sample for n+4 on the strobe of n
   * - basis generator
     - ``basis_generator``, ``nco`` (``u_nco2``, ``u_nco3``)
     - six basis terms, each path mixed by its own NCO
   * - filter
     - ``filter``
     - tap history, two complex MAC lanes, double-buffered coefficient file
   * - downlink port
     - ``downlink_port``
     - east-edge registers, estimate queue, subtraction and saturation
   * - capture
     - ``capture`` (``u_capture_ram_a``, ``u_capture_ram_b``, 256x128)
     - one 256-bit row per sample for blocks of 32 to 256 samples
   * - solver
     - ``solver``, ``rotation_unit``, ``angle_unit`` (``u_factor_ram_0`` to ``u_factor_ram_2``, 256x64,
       ``u_row_ram``, 64x64)
     - folds rows into the factor, back-substitutes, writes the shadow bank
   * - control
     - ``sample_control``
     - strobe acceptance, sample count, fill, restart, enables
   * - ring
     - ``ring_node``, ``config_crossing``, ``status_crossing``
     - packet node, registers, the two crossings

The estimate for downlink sample n depends only on the transmit history, so we compute it ahead.
On the strobe of sample n the block starts the work for sample n+4 (read, basis, filter), which gives that work at
least 72 cycles.
Each unit takes one new sample every 18 cycles, and the work for successive samples overlaps.
Finished estimates wait at the east edge in a queue tagged with their sample number, and the subtractor takes the
entry for the sample that arrives.
The received sample travels back to capture through its own register stages.

Schedule
~~~~~~~~

The table gives the schedule as built, at M = 5, where the lanes take longest.
Cycle 0 is the cycle in which the accepted strobe of sample n sits in its port register, loaded at edge k.
The multipliers are three-stage (partial products and the first compressor rows, the rest of the tree, the
carry-propagate add).
A product is usable five cycles after its operands load, which covers the operand register, the three product
stages and the rounding into the result register.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - strobe of sample n accepted, queue entry for y(n) taken, ENABLE and fill zeroing applied
     - 0
   * - d minus y registered, work for sample n+4 started with the read address formed as the write count at
       cycle 0 less (D_eff - 4)
     - 1
   * - ``clean_valid`` and ``clean_data`` driven from registers, delay-line read request for a[n+4]
     - 2
   * - x = a[n+4] valid at the basis generator
     - 4
   * - power unit operand loads for x2 (real, imaginary) and p
     - 5, 6, 7
   * - power unit operand loads for x3
     - 11, 12
   * - power unit operand loads for t1
     - 13, 14
   * - power unit operand loads for t4
     - 16, 17
   * - power unit operand loads for t2
     - 18, 19
   * - power unit operand loads for t5
     - 21, 22
   * - NCO2 and NCO3 start
     - 7 and 9
   * - NCO2 and NCO3 cosine and sine held
     - from 11 and from 13
   * - mix unit operand loads for b_0, b_3 and b_1
     - 13, 14, then 17, 18, then 19, 20
   * - mix unit operand loads for b_4, b_2 and b_5
     - 22, 23, then 24, 25, then 27, 28
   * - all six terms ready, tap history shifted, a pending bank swap copied into the active bank, capture RAM A
       row write issued
     - 33
   * - lane select of MAC j, for j = 0 to 14 on each lane
     - 34 + j
   * - operands of MAC j registered
     - 35 + j
   * - product of MAC j
     - 38 + j
   * - low accumulator half of MAC j
     - 39 + j
   * - high accumulator half of MAC j
     - 40 + j
   * - lane sum, low half then high half
     - 54, 55
   * - narrowing to 16 bits done
     - 56
   * - transport to the east edge (two stages)
     - 57, 58
   * - estimate y(n+4) in the queue
     - 59
   * - strobe of sample n+4 at the earliest, the entry is needed
     - 72

The estimate enters the queue at cycle 59 at M = 5, at cycle 53 at M = 3 and at cycle 50 at M = 2.
It must be there by cycle 72, which leaves 13 cycles at M = 5 and 22 at M = 2.
Each power unit and mix unit window is at most 18 cycles and each lane's select window at most 15, so the windows of
two samples 18 cycles apart never overlap.
The 40-bit accumulators are split at bit 20.
The low half adds first and hands its carry to the high half one cycle later, so no add is wider than 21 bits, and
the lane sum is split the same way.

The read address is formed from the write count at cycle 0, and the transmit port register lines up with the
downlink port register.
A ``tx_valid`` sampled at the same edge as ``dl_valid`` therefore counts after that strobe's read, and one sampled
at least one edge earlier counts before it.
A write whose request falls in the cycle of the read request waits one cycle in the buffer.
The received sample of sample n+4 reaches capture two transport stages after its port register.
Capture RAM B takes its row then, and b_4 and b_5 wait for it in a small buffer, because the 128-bit macros have no
write mask.

Estimate queue depth
~~~~~~~~~~~~~~~~~~~~

An entry enters the queue at cycle 59 at M = 5 and is used at the strobe of its own sample, at cycle 72 at the
earliest.
In steady traffic the queue holds one entry at M = 5.
At M = 3 and at M = 2 it holds two, because the next sample's entry arrives before the strobe that takes the first.
The downlink can pause at any time, though.
At the strobe of n the work up to sample n+4 has started, so if strobes stop there, the estimates for n+1 to n+4 all
complete and wait.
The work for n+5 starts only at the strobe of n+1, which takes the entry for n+1 first.
The queue therefore never holds more than four entries, and it is four deep.
Each entry holds a 32-bit estimate and a 4-bit tag (the sample number modulo 16), which is unique among four entries.
An assertion checks the tag at the subtractor.
A restart clears the queue, because the first F samples of an epoch get a zero estimate.

Number formats
--------------

All samples are Q1.15, 16 bits for each of I and Q.
r16(v) = sat16((v + 2^14) >> 15), with an arithmetic (floor) shift.
Round half up means floor(v + 1/2) everywhere, and sat_k(v) clamps to [-2^(k-1), 2^(k-1)-1].

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Narrowing
   * - transmit, downlink and cleaned samples
     - Q1.15, 16 bits
     - cleaned sample sat16(d - y), same LSB
   * - NCO table
     - 16 bits, at most 32767
     - round half up of 32767 sin
   * - basis products and mixes
     - Q1.15, 16 bits
     - r16 of each sum of products
   * - coefficients
     - Q3.15, 18 bits
     - sat18 of the rounded quotient in back-substitution
   * - lane accumulators
     - 40 bits, LSB 2^-30, split at bit 20
     - none (at most 30 terms, each below 2^33)
   * - estimate
     - Q1.15, 16 bits
     - r16 of the sum of both lanes
   * - factor elements
     - Q9.15, 24 bits a component
     - rnd24(v) = sat24((v + 2^15) >> 16)
   * - rotation c and s
     - Q2.16, 18 bits
     - sat18(floor((2*v*65536 + r) / (2*r))) for v = a or u_i
   * - forgetting products
     - as the factor
     - (beta*v + 2^15) >> 16
   * - diagonal
     - Q9.15, at most 2^23 - 1
     - (isqrt(4p) + 1) >> 1, the rounded square root
   * - back-substitution sum
     - 50 bits, exact
     - none

Each lane term (wr*ur - wi*ui) is below 2 * 2^17 * 2^15 = 2^33, so thirty terms stay below 2^38 and the 40-bit
accumulator never overflows.

Delay line
----------

Each ``tx_valid`` writes ``tx_data`` at the write pointer and advances it.
If 18 cycles pass after the last write request (or after the first configuration load) with no ``tx_valid``, a zero
sample is written in the 18th cycle instead and the pointer advances.
The 18 cycles are counted from the write request, so a one-cycle wait behind a read never moves the next zero.
From release 1.1 on, a ``tx_valid`` one or two cycles after a zero replaces it: it is written at the zero's address,
neither the pointer nor the write count that the reads use advances, and the next zero comes 18 cycles after the
replaced one.
The idle counter marks the two cycles after a zero, and the two after a replacement, with four of its unused codes,
so that a replacement that waits behind a read still goes to the zero's address.
From release 2.2 on, ``tx_started`` gates the replacement: the compute reset clears it, it stays clear while the
configuration is not loaded, and the first transmit write sets it, so the first sample after the load is always the
next sample and sets the zero timing itself.
The Canceller interface, section Transmit stream, gives the allowed transmit phases and what release 1.0 did.
The read has priority on the single port.
A write that meets a read waits in a one-entry buffer and goes in the next cycle, and a transmit sample in the cycle
of the read counts as written after the read.

D_eff = max(DELAY, 5).
The read on the strobe of sample m returns the (D_eff - 4)-th most recent write (1 is the most recent).
With both streams at one sample per 18 cycles this is a[n] for n = m + 4, the D_eff-th most recent write at the
strobe of n.
The estimate of sample n is forced to zero, and sample n is not captured, while n < F = D_eff + M in the current
epoch.
An epoch starts at the release of ``rst_n`` and at every later configuration load that changes D_eff or either NCO
step (a restart), and n counts from 0 at its first accepted strobe.

NCO
---

Each path has a 24-bit phase, phase_p(n) = ((n - 4) x STEP_p) mod 2^24 for p in {2, 3}, so the first computed
sample (n = 4) has phase 0.
The top ten bits P = phase >> 14 address a quarter-wave table, with q = P >> 8 and k = P & 255.
T[k] = round_half_up(32767 sin((pi/2)(k + 0.5)/256)) for k = 0 to 255.
The table is generated by the reference model's generator and committed with it.

.. list-table::
   :header-rows: 1

   * - q
     - sin(P)
   * - 0
     - T[k]
   * - 1
     - T[255 - k]
   * - 2
     - -T[k]
   * - 3
     - -T[255 - k]

cos(P) = sin((P + 256) mod 1024).

Basis
-----

From x = a[n] = (xr, xi):

::

   p   = r16(xr*xr + xi*xi)
   x2  = (r16(xr*xr - xi*xi), r16(2*xr*xi))
   x3  = (r16(x2r*xr - x2i*xi), r16(x2r*xi + x2i*xr))
   t0 = x2 ; t1 = (r16(x2r*p), r16(x2i*p)) ; t2 = (r16(t1r*p), r16(t1i*p))
   t3 = x3 ; t4 = (r16(x3r*p), r16(x3i*p)) ; t5 = (r16(t4r*p), r16(t4i*p))
   mix(t, c, s) = (r16(tr*c - ti*s), r16(tr*s + ti*c))
   b_t = mix(t_t, cos2, sin2) for t = 0, 1, 2
   b_t = mix(t_t, cos3, sin3) for t = 3, 4, 5

b(n) = [b_0 .. b_5], each with 16-bit I and Q.

Filter
------

The regressor u(n) has element i = 6k + t equal to b_t(n - k), for k = 0 to M - 1.
The coefficients w_i have 18-bit Q3.15 I and Q, and each product w u is exact.
Lane 0 sums elements 0 to N/2 - 1 and lane 1 sums N/2 to N - 1, each in a 40-bit accumulator.
The estimate is y = (r16(accI), r16(accQ)) of the sum of both lanes.
The product LSB is 2^-30 and the estimate LSB 2^-15, hence the shift of 15.

y(n) is 0 if CONTROL.ENABLE is 0 at the strobe of n, or if n < F.
Otherwise it uses the coefficient bank that was active when the work for n started, at the strobe of n - 4.
clean(n) = (sat16(dI - yI), sat16(dQ - yQ)).

The coefficient file is double-buffered.
The solver writes the shadow bank and requests a swap.
The first sample whose work starts after the request carries a swap flag, and when its terms reach the tap history
(cycle 33 of the schedule) the shadow bank is copied into the active bank.
By then the previous sample's lanes have selected their last operands, so that sample and every later one use the
new bank, work started earlier finishes on the old one, and no estimate mixes banks.
Both banks reset to zero under ``rst_n`` and are zeroed at a restart.
Each lane reads only its own half of the file through a registered mux whose one-hot select is decoded a cycle ahead.

Capture
-------

A block is L = clamp(BLOCK_LEN, 32, 256) consecutive samples, at capture addresses 0 to L - 1.
Row r of a block that starts at sample s holds b(s + r) and the raw received sample d(s + r).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Word
   * - ``u_capture_ram_a``
     - {b_3, b_2, b_1, b_0}, b_0 in bits [31:0] as {I, Q}
   * - ``u_capture_ram_b``
     - {32'h0, d, b_5, b_4}

The first block of an epoch starts at sample F if CONTROL.ADAPT is 1 at the strobe of F - 4.
A later block starts at the first sample n >= F whose strobe n - 4 comes after the solver has ended the previous
block and ADAPT is 1.
BLOCK_LEN and FORGET are latched when the work of the block's first sample starts, at the strobe of s - 4.
Capture and the solver use the capture SRAMs in exclusive phases.
Capture writes a block and raises ``block_ready``, the solver reads it, and capture starts the next block only after
``block_done``.
A restart abandons a block in capture or in solve.

Solver
------

The solver keeps the augmented factor [R z], with R upper triangular N x N and a real diagonal, and z of length N.
Elements are 24-bit signed per component, Q9.15.
It folds each regression row into the factor by complex Givens rotations with forgetting, back-substitutes after the
last row of a block and writes the N coefficients to the shadow bank.
The factor persists from block to block and is cleared only by ``rst_n`` and restarts.

Arithmetic
~~~~~~~~~~

The clear pass, after ``rst_n`` and at each restart and before the first row, sets R = delta I with delta = 2^-4
(raw 2048) and z = 0.
A block that starts at s gives the regression rows n = s + M - 1 to s + L - 1 (L - M + 1 rows), in order.
Each row is u(n) sign-extended from 16 to 24 bits with the same LSB, and the desired value d(n), also sign-extended.
beta = clamp(FORGET, 0x8000, 0xFFF0), unsigned Q0.16, and lambda = beta^2.
For i = 0 to N - 1, with u_i the current, already rotated value:

::

   a  = (beta * R_ii + 2^15) >> 16                       (R_ii >= 0)
   p  = a*a + uir*uir + uii*uii
   r  = min((isqrt(4*p) + 1) >> 1, 2^23 - 1)
   if r == 0: c = 65536, s = (0, 0)
   else:      c   = sat18(floor((2*a*65536 + r) / (2*r)))
              s_x = sat18(floor((2*ui_x*65536 + r) / (2*r)))     (Q2.16)
   cb = (c * beta + 2^15) >> 16 ;  sb_x = (s_x * beta + 2^15) >> 16
   R_ii <- r ; u_i <- 0
   for j = i+1 .. N  (j = N means R_iN = z_i and u_N = d):
      Rr' = rnd24(cb*Rr + sr*ur + si*ui)      Ri' = rnd24(cb*Ri + sr*ui - si*ur)
      ur' = rnd24(c*ur - (sbr*Rr - sbi*Ri))   ui' = rnd24(c*ui - (sbr*Ri + sbi*Rr))
   rnd24(v) = sat24((v + 2^15) >> 16)

After the last row, if any R_ii < 2^-11 (raw 16), the block ends without a swap and STATUS.LOW_DIAGONAL is set.
The next swap clears it.
Otherwise back-substitution runs from i = N - 1 down to 0:

::

   acc = z_i * 2^15 - sum_{j>i} R_ij * w_j        (complex, exact, 50 bits)
   w_i = (sat18(floor((2*accr + R_ii) / (2*R_ii))), sat18(floor((2*acci + R_ii) / (2*R_ii))))

The N coefficients then go to the shadow bank and a swap is requested.
The block ends with ``block_done`` after ``swap_done``, or at once when there is no swap.

Forgetting factor bound
~~~~~~~~~~~~~~~~~~~~~~~

The rotations keep R^H R equal to the forgotten sum of the rows' outer products.
Diagonal element i of that sum obeys Phi_ii <- lambda Phi_ii + abs(u_i)^2, starts at delta^2 after the clear pass,
and is at least R_ii^2.
Every basis component lies in [-1, 1), so abs(u_i)^2 < 2, and the same holds for d in the z column.
Hence::

   R_ii^2 <= delta^2 + 2 / (1 - lambda)

and every off-diagonal element and every z_i is bounded by the same figure.
The factor's Q9.15 format saturates at 256.

.. list-table::
   :header-rows: 1

   * - FORGET
     - 1 - lambda
     - Bound on R_ii
     - Against 256
   * - 0x8000 (lower clamp)
     - 0.75
     - 1.6
     - far below
   * - 0xFF00 (reset value)
     - 7.8 x 10^-3
     - 16.0
     - 4 bits of headroom
   * - 0xFFF0 (upper clamp)
     - 4.9 x 10^-4
     - 64.0
     - 2 bits of headroom
   * - 0xFFFF (not allowed)
     - 3.1 x 10^-5
     - 256.0
     - reaches saturation

At 0xFFF0, 1 - beta = 2^-12, so 1 - lambda = 2^-12 (2 - 2^-12) and 2 / (1 - lambda) = 4096.5, which keeps R_ii at or
below 64.0.
At 0xFFFF, 1 - beta = 2^-16, 2 / (1 - lambda) = 65536.5 and R_ii could reach 256.0, just above the largest factor
value (255.99997), so we clamp at 0xFFF0.

Delta and the diagonal threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clear pass sets R to delta I, so the factor has full rank from the first row.
A block at the largest M with the shortest length gives 28 rows for 30 unknowns, and without delta the factor would
be singular after it.
delta = 2^-4 is small against the rows of a working transmitter and is soon forgotten.
A rotation of a zero pair is the identity (c = 1, s = 0).

The threshold of 2^-11 (raw 16) refuses a factor that has lost its rank.
We first set it at 2^-8, but the highest-order terms are weak at moderate transmit power (x^2 abs(x)^4 is about
2.4e-4 at 0.25 rms), and their diagonal then settles near raw 90 at FORGET = 0xFF00, so no block would ever swap.
At 2^-11 those terms stay well above it, and the division in back-substitution still cannot exceed the 18-bit
coefficient range by more than saturation allows.

A silent transmitter writes zero samples, every basis term is zero, and each row then only scales the factor by beta.
The rounding in a = (beta R_ii + 2^15) >> 16 stops that decay where (1 - beta) R_ii falls to half an LSB, at raw
0.5 / (1 - beta).

- Below FORGET = 0xF800 that point lies below the threshold (raw 8 at 0xF000).
  The diagonal falls below 2^-11, the block ends without a swap, LOW_DIAGONAL is set and capture starts the next block.
- At 0xF800 and above the decay stops at raw 16 or more (128 at the reset value 0xFF00, 2,048 at 0xFFF0), never below
  the threshold, so the solver goes on swapping coefficients solved from a factor that rounding has distorted.
  They do no harm while the transmitter is silent, because every basis term is zero, but they apply to the first
  transmit samples after it resumes, until the next swap.
  In the reference model at 0xF800 they leave the first resumed block of a Gaussian transmitter 8 to 23 dB above the
  raw downlink (run s02-model-cases).
- Either way the solver ends every block, so capture always starts the next one.
  At FORGET 0xF800 or more a resumed transmitter is fitted again within one block.

An active transmitter can be refused below 0xF800 as well.
The forgetting keeps about 1/(1 - lambda) rows, 1.3 at 0x8000, against N strongly correlated unknowns, and the last
diagonal, b_5 of the oldest tap, is the first to fall below the threshold.
A weak transmitter's highest-order terms are zero in many samples, and its last diagonal then sits on the rounding
floor above.
In the reference model at BLOCK_LEN 64 (run s02-model-cases), a full-scale uniform transmitter has every block
refused up to FORGET 0x9000 and some up to 0xB800 at M = 2, and some up to 0xD900 at M = 5.
A Gaussian transmitter has refusals up to 0xF100 at 0.25 rms in each of I and Q, and up to 0xF700 at 0.25 complex
rms, at M = 2 and at M = 5.
None of these transmitters has a block refused from 0xF800 on, so adaptation needs FORGET 0xF800 or more.

Cycles and capacity
~~~~~~~~~~~~~~~~~~~

Each of the N rotation steps of a row computes its angle (c real, s complex, forgetting folded in) in the iterative
``angle_unit`` and then streams the N + 1 - i elements of row i through ``rotation_unit``.
The angle for step i + 1 starts as soon as the first rotated element of step i comes out, so it overlaps the rest of
that step's stream.
A step takes about 67 cycles at every M.
The streamed elements sum to 2 + 3 + ... + (N + 1) = N(N + 3)/2.
The clear pass writes the three banks in parallel, one element a cycle in each, so it takes as many cycles as the
largest bank holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Formula
     - M = 2 (N = 12)
     - M = 3 (N = 18)
     - M = 4 (N = 24)
     - M = 5 (N = 30)
   * - cycles a row, measured in the solver's own runs
     - about 67 N
     - 813
     - 1,209
     - 1,605
     - 2,001
   * - clear pass cycles, measured
     - largest bank
     - 34
     - 69
     - 116
     - 175
   * - factor elements
     - N(N + 1)/2 + N
     - 90
     - 189
     - 324
     - 495
   * - largest bank (of 256 slots)
     - column j in bank j mod 3
     - 34
     - 69
     - 116
     - 175
   * - row memory entries (of 64)
     - 2 (N + 1)
     - 26
     - 38
     - 50
     - 62

The top-level bench measures 829 cycles a row at M = 2 and 2,055 at M = 5.
It takes the time from the end of capture to the swap and divides it over the block's rows, so its figure also
includes row loading, back-substitution and the swap.

Element (i, j) lives in ``u_factor_ram_(j mod 3)``, as a 48-bit complex value in a 64-bit word.
Column j holds j + 1 elements and the z column holds N.
At N = 30 bank 0 holds columns 0, 3, ..., 27 (145 elements) and z (30), 175 in all, bank 1 holds 155 and bank 2
holds 165.
At N = 12 the banks hold 34, 26 and 30 elements.
A row update reads one element a cycle from one bank while the write-back lands in another.
What decides a conflict is the whole loop latency from the read request to the write being sampled, with the pin
registers and transport stages included.
That latency is 10 cycles for all three banks and for the row memory.
It is not a multiple of 3, so while the stream reads bank j mod 3 the write-back lands in bank (j + 2) mod 3.
The next diagonal is prefetched, and each new diagonal written, only in a cycle when its bank has neither a stream
read nor a write-back.
An assertion checks that no bank sees a read and a write in one cycle.

The 64x64 ``u_row_ram`` holds two rows of N + 1 elements (13 at M = 2), the row in flight and the next one loaded
from capture.
Rotation write-back has priority on its write port, the loader writes in the cycles without a write-back, and a row
is not started until it is fully loaded.

A block of L = 64 at M = 2 gives 63 rows, about 52,000 cycles (47 us) at the bench's 829 cycles a row, against 1,152
cycles to capture it, so the solver sets the adaptation rate.

Ring and registers
------------------

A packet is exactly three consecutive valid words followed by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 (header)
     - {node[1:0], op[1:0], addr[11:0]}
   * - 1
     - data[31:16]
   * - 2
     - data[15:0]

The op field is 0 for a read request, 1 for a write request, 2 for a read response and 3 for write done.
Every node forwards every word after exactly two ``ring_clk`` cycles.
A read request to its own ``node_id`` leaves as a read response with the register's data, and a write request to it
leaves as write done with its data unchanged.
The node rewrites these words as they pass, so the new op and the read data are on the wire even when the run later
turns out partial or malformed, and only the write commit is withheld.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Reset
     - Takes effect
   * - 0x000
     - CONTROL
     - 0
     - ENABLE at the next strobe, ADAPT at the next block start
   * - 0x001
     - DELAY
     - 5
     - at the next load, with a restart if max(DELAY, 5) changed
   * - 0x002
     - NCO2_STEP
     - 0
     - at the next load, with a restart if changed
   * - 0x003
     - NCO3_STEP
     - 0
     - at the next load, with a restart if changed
   * - 0x004
     - BLOCK_LEN
     - 64
     - latched at the next block start
   * - 0x005
     - FORGET
     - 0xFF00
     - latched at the next block start
   * - 0x008
     - STATUS
     - 0
     - read only, copied from the compute side

The bit fields are listed in the Canceller interface document, section Registers.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring registers stay live and are never held.
A committed write to a writable register (0x000 to 0x005), the end of a ring reset or the end of a compute reset
seen through its synchronizer starts a transfer.
A write to STATUS or to an unused address starts none.
A transfer copies the whole register set into the transfer register and toggles the request.
A write that commits during a transfer sets a pending flag, which starts another transfer when the acknowledge
returns.
The compute side loads the copy in one cycle after its synchronized request toggles, applying the clamps there
(DELAY at least 5, BLOCK_LEN 32 to 256, FORGET 0x8000 to 0xFFF0), and toggles the acknowledge.
A load takes effect for work started at later strobes.

.. list-table::
   :header-rows: 1

   * - Step, worst case
     - Cycles
     - ns
   * - commit to transfer, no transfer in flight
     - 1 ``ring_clk``
     - 10.0
   * - commit to transfer, one started at the commit edge (acknowledge through the ring-side synchronizer, then the
       pending transfer)
     - 4 ``ring_clk``
     - 40.0
   * - transfer to load (the compute-side synchronizer, then the load)
     - 4 ``clk``
     - 3.6
   * - load to use (next accepted strobe)
     - 18 ``clk``
     - 16.3
   * - commit to load
     - 4 ``ring_clk`` + 4 ``clk``
     - 43.6
   * - commit to use
     - 4 ``ring_clk`` + 22 ``clk``
     - 59.9
   * - later reset pin rising to the first load (ring-side reset synchronizer, the pending transfer, then the load)
     - 4 ``ring_clk`` + 4 ``clk``
     - 43.6

Each two-stage synchronizer is counted at three destination edges, its worst case, as under Minimum reset length.
With two edges each, commit to load and the first load after a reset take 3 ``ring_clk`` + 3 ``clk`` (32.7 ns) and
commit to use 3 ``ring_clk`` + 21 ``clk`` (49.0 ns).
No transfer starts while either reset holds the ring side, so the first load follows the later of the two pins, and
the compute side's own reset ends within 3 ``clk`` of its pin, always before that transfer.
The compute side acknowledges within 4 ``clk`` cycles of the request, well inside one ``ring_clk`` period, so a
transfer round trip is at most 4 ``ring_clk`` cycles.
A packet with its idle takes at least 4 ``ring_clk`` cycles, so back-to-back writes never pile up beyond one pending
transfer.
Every committed write is in a transfer that starts after its commit, so none is lost and the last value wins.

Status crossing
~~~~~~~~~~~~~~~

The compute side copies ``status_word`` into a holding register and toggles a request, the ring side loads its copy
of STATUS and toggles the acknowledge, and the next copy follows at once.
A round trip takes at most 4 ``ring_clk`` + 4 ``clk`` cycles (43.6 ns), counting each synchronizer at three edges.
The compute side takes its next copy within 4 ``clk`` of a ring-side load, inside one ``ring_clk`` period, so the
ring side loads a new copy every 4 ``ring_clk`` at most.
A copy is loaded at most 4 ``ring_clk`` after its snapshot and stays until the next load 4 ``ring_clk`` later, and
the snapshot holds the status state of the cycle before, so a STATUS read returns a value at most 8 ``ring_clk`` +
1 ``clk`` (80.9 ns) old, and 6 ``ring_clk`` + 1 ``clk`` (60.9 ns) with two-edge synchronizers.
The ring-side copy reads 0 while either reset is in effect and until the first copy after it lands.

Special cases
-------------

Each rule below settles a case found by working the design through step by step.

- The solver signals the end of every block with ``block_done``, swap or not, and capture starts the next block from
  that.
  One refused update therefore never stops adaptation.
- A packet is three consecutive valid words followed by an idle cycle.
  Low valid discards a partial packet, and after a ring reset a node waits for a low valid before it takes a header.
  A node reset in the middle of a packet loses that packet only, and the next whole packet is taken normally.
- Both edges of each reset are synchronized in every receiving domain before any synchronous logic or clock gate sees
  them, and crossing data registers are not reset.
  The minimum reset length is derived from that structure under Resets.
- In each 18-cycle transmit slot without ``tx_valid`` a zero sample is written, so the estimate falls to zero once the
  last real samples have passed through the delay and the tap history.
  From release 1.1 on, a sample one or two cycles late replaces the zero of its slot, so one cycle of jitter either
  way on each sample leaves every read aligned.
  From release 2.2 on, the first burst after the configuration load keeps every read aligned at any offset from
  the load's zero grid, provided that at phase 1 its first sample is not late (Canceller interface, section Zeros
  and late samples).
- When max(DELAY, 5) or an NCO step changes, both coefficient banks are zeroed, the current capture or solve is
  abandoned and the clear pass runs before a new block.
  Coefficients fitted to old settings are never applied.

Verification
------------

The self-checking testbench drives and reads the ports only.
Its expected cleaned samples come from the reference model through case files that the case generator writes, and
its register, STATUS and timing checks come from the rules of this document and the Canceller interface.
Sign-off runs it in twelve runs, on the RTL and on the synthesized and final netlists.
A run may hold a list of tests, each started from time zero with both resets low, and it passes only if every test
in it does.
The workload run stays alone, because it gives the activity for power.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Test
     - What it checks
   * - ``+test=workload``
     - workload
     - Sustained traffic through two swaps: every cleaned sample against the model up to the first swap, then the
       swap windows, STATUS, the interval between cleaned samples, the latency and the solver's cycles a row.
   * - ``+test=phases``
     - phases
     - All 18 transmit phases: a transmit strobe one edge ahead of a downlink strobe counts before its read, and one
       at the same edge counts after it.
   * - ``+test=ring_writes``
     - ring_writes
     - 64 bursts of back-to-back ring writes in traffic, each read back, and each write used within 49 ns of its
       commit, the bound with two-edge synchronizers, which is what simulation gives.
   * - ``+test=resets,test_mode_reset``
     - resets
     - The compute reset, the ring reset and both at the minimum length in each cycle of a configuration transfer,
       the register defaults, and pass-through after a reset in traffic until a new block is solved.
   * -
     - test_mode_reset
     - With ``test_mode`` high every reset follows its pin: a DELAY write whose request is in flight when
       ``ring_rst_n`` falls never lands, DELAY and CONTROL read their defaults, and the block in the solver goes on
       to its swap.
   * - ``+test=silent``
     - silent
     - A silent transmit block at FORGET 0x8000 sets LOW_DIAGONAL and brings no swap, and adaptation resumes after it
       at 0xFF00.
   * - ``+test=short_block,odd_block``
     - short_block
     - A short block, a BLOCK_LEN above 256 used as 256, and coefficients and cleaned samples at their saturation
       limits.
   * -
     - odd_block
     - A block of 33 samples at M = 2, whose 32nd and last row is stored in the second half of the row memory, is
       solved and swapped in time, and its cleaned samples and STATUS match the model.
   * - ``+test=forget_ends``
     - forget_ends
     - FORGET at both ends of its range: a swap at one end and a low diagonal at the other, as the model gives.
   * - ``+test=restart,restart_in_flight``
     - restart
     - A DELAY change and an NCO change in traffic each zero both banks, abandon the block and start a new epoch.
       A downlink pause of 13 cycles brings a row's received sample to capture in the cycle of a later row's terms.
   * -
     - restart_in_flight
     - Two restarts aimed at cycles 6 and 7 after a strobe, while the filter's tail carries a product: every cleaned
       sample after each is checked against the model through the swap that follows.
   * - ``+test=tx_gap``
     - tx_gap
     - Every write of a transmit gap meets the read of a downlink strobe and waits in the buffer, zeros included, and
       the stream resumes right behind a buffered zero.
   * - ``+test=ring_reset_mid_packet``
     - ring_reset_mid_packet
     - A ring reset in the middle of a packet loses that packet only, and the next whole packet is taken.
   * - ``+test=drops``
     - drops
     - Downlink strobes that come too early are dropped and counted in STATUS (37 of them).
   * - ``+test=jitter``
     - jitter
     - Transmit samples one cycle early or late at every phase keep every read aligned (no misaligned read).

From release 3.0 on, ``+test=ring_writes,jitter`` shares one run, and the twelfth run is the first burst:

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Run
     - Test
     - What it checks
   * - ``+test=first_burst``
     - first_burst
     - The first burst after a configuration load keeps every read aligned at each of 18 offsets from the load's
       zero grid, at DELAY 5, 9 and 12 (no misaligned read; sign-off's goal ``bench_misaligned_reads`` is 0).

Releases 2.2 and 2.3 ran these twelve runs in functional ECO 2's configuration and the eleven above, with
``+test=jitter`` as the twelfth, in release 2.1's.
The map of the tests to the runs, and the state of every surviving mutant of sign-off's draws, are in the run
records.

Branch coverage is 97.97%, with 19 branches left.
Eleven are hold arms behind a gate that opens only on the bank's load.
The other eight have no case at the ports:

- The angle unit's three arms for a zero root need a zero diagonal.
  FORGET is clamped at 0x8000 or more, and with the rounding of the forgotten diagonal every diagonal stays at 1
  LSB or more (section Delta and the diagonal threshold).
- The square root's saturation and the rotation unit's three saturation arms need a factor element or a
  back-substitution product beyond the range that the forgetting factor bound allows at FORGET 0xFFF0 (section
  Forgetting factor bound).
- The row loader's wait for a write-back needs a rotation write-back while the next row loads.
  A row loads in 12 + 11(M - 1) cycles, and the first write-back of the row in flight comes 85 cycles after the row
  starts.

Sizes and margins
-----------------

Tap count
~~~~~~~~~

We set M after the first synthesis to the value whose cell count comes nearest 50,000.
The counts are from synthesis at SS and include the seven macros.

.. list-table::
   :header-rows: 1

   * - M
     - N
     - Cells
   * - 2
     - 12
     - 58,764
   * - 3
     - 18
     - 60,557
   * - 4
     - 24
     - 62,816
   * - 5
     - 30
     - 64,736

Every M lies above the 50,000 estimate, so the smallest is nearest, and the design uses M = 2.
The RTL keeps M as a parameter from 2 to 5.

.. list-table::
   :header-rows: 1

   * - Size
     - Cells
   * - planning estimate, placed
     - about 50,000
   * - ceiling, twice the estimate, since synthesis settings alone move a count by half
     - 100,000
   * - sign-off's bound at synthesis, 1.5 times the ceiling
     - 150,000
   * - as built at M = 2, synthesized (r10-candidate)
     - 59,164
   * - as built at M = 2, placed with taps, buffers and the clock tree (r10-candidate)
     - 68,678

Port budgets
~~~~~~~~~~~~

The downlink input and the cleaned output each get 65% of the period on the chip side, so the block keeps 35%.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 904
   * - chip side, input or output delay (65%)
     - 588
   * - block side (904 x 0.35)
     - 316
   * - less 30 ps setup uncertainty
     - 286
   * - path delay before the 5% late derate (286 / 1.05)
     - 272

On the input side the 272 ps covers the wire from the pin to the port register and its setup, helped by the capture
clock's insertion delay, and we expect about 140 ps.
On the output side it covers the launch clock's insertion delay, the register's clock-to-output (105 to 125 ps for
the scan flop at SS) and the wire to the pin, and we expect about 240 ps, which makes it the tighter side.
The port registers are therefore placed within a few microns of their pins.
The transmit stream's 400 ps input delay leaves 474 ps after uncertainty, and the ring's 5 ns leaves most of its
period.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 351
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 2,809
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 3
     - 2,107
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - 234
   * - total
     -
     - 7
     - 5,501

The plan took about 6,500 um2 of cells, which at 54% utilization gives a core of (5,501 + 6,500) / 0.54 =
22,220 um2, a 2:1 rectangle about 105 um wide and 211 um tall.
As built the cells take more, so the outline is larger than planned.
We sized it at RTL freeze from the netlist of that time (run r07-grid) and froze it there.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - standard cells of the netlist, by their outlines
     - 9,626 um2
   * - memories
     - 5,501 um2
   * - core area at 54% utilization
     - (9,626 + 5,501) / 0.54 = 28,013 um2
   * - core width for two high by one wide, in whole rows of 0.27 um
     - 118.26 um (438 rows)
   * - core height
     - 236.52 um
   * - margins, east and west and north and south
     - 1.08 um and 2.16 um
   * - die
     - 120.42 x 240.84 um, 29,002 um2

The floorplan stage takes this core from its settings, so a later netlist keeps the die, the pin windows and the
supply pins that integration builds on.
The floorplan check holds the utilization that a netlist gives in it to the settings' figure within one point, so
a netlist that no longer fits fails the check instead of moving the outline.
Release 1.0's netlist (r10-candidate) took 9,606 um2 of cells at the floorplan, 54.0% of the core.
Release 2.0's gated banks all kept their own load conditions, which added a hold multiplexer in front of each of
their flops, so its netlist took 10,775 um2 (r16-candidate), 58.2% of the same core.
Release 2.1 drops the multiplexers whose condition repeats the gate's enable (section Clock gating), so its netlist
takes 9,531 um2 (r18-candidate), 53.7% of the core, and the check holds 54% again.
Utilization counts cells and macros over the core at the floorplan, before the clock tree and repair.
The SRAM views are abstract and typical-only, so their timing carries a 10% derate, and every figure that rests on
them is an estimate.

Floorplan
~~~~~~~~~

All fakeram pins are on one long edge on M4, so each macro sits flush with the east or west core edge and faces the
centre (mirrored on the west, unmirrored on the east).

.. list-table::
   :header-rows: 1

   * - Column
     - South to north
     - Height (um)
   * - west
     - ``u_capture_ram_b``, transmit and ring pin window (about 20 um), ``u_delay_ram``, ``u_factor_ram_0``
     - 188
   * - east
     - ``u_capture_ram_a``, downlink pin window (about 20 um), ``u_factor_ram_1``, ``u_factor_ram_2``
     - 188
   * - north centre
     - ``u_row_ram``, facing the rotation unit
     -

Each column uses 188 um of the core height, which is 236.52 um.
If the final height leaves less than 10 um of slack in a column, the delay line moves inward beside the basis
generator.
The west window holds 71 pins and the east window 66, on M4 at 0.048 um pitch, and the 28 clock, reset and test pins
are on the south edge.
The real-time band runs across the middle from the west window (delay line, basis generator) through the filter to
the east window (downlink port).
The solver occupies the north half between the three factor banks, so its read-modify-write loop spans half the die
width.
Capture fills the south half between its two SRAMs, next to both windows.

Derivative outline and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``canceller_wide`` carries the same netlist for a slot whose long edges run east and west.
ASAP7's rows run east to west in the chip, so the macro cannot be turned. The derivative is laid out again on
release 3.0's core turned, with the rows along the long edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - core, release 3.0's turned (4,380 sites by 438 rows)
     - 236.52 x 118.26 um, 53.8% of it at the floorplan
   * - margins with release 3.0's kept (1.08 um east and west, 2.16 um north and south)
     - die 238.68 x 122.58 um, 29,257 um2, 1.947:1, over the 29,002 um2 goal
   * - margins turned, 2.16 um east and west and 1.08 um north and south
     - die 240.84 x 120.42 um, 29,001.95 um2, 2:1
   * - south margin in M4 pitches of 0.048 um
     - 22.5, so a memory on the south edge stands at y = 1.104 um, half a pitch in, with its pins on tracks

The long edges face the receive chain (north) and the transmit stream and ring (south). The east and west edges
face the neighbouring instances and carry no pins.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - west end
     - ``u_capture_ram_b`` flush with the west and south edges and ``u_capture_ram_a`` against the north edge with
       a channel of 18 um of rows between them, both facing east
   * - south edge, west of the middle
     - ``u_delay_ram``, facing east toward the transmit window
   * - north edge, east of the middle
     - ``u_factor_ram_0``, facing east across the solver
   * - east edge
     - ``u_factor_ram_1``, ``u_row_ram`` and ``u_factor_ram_2`` from the south, facing west, the row memory in the
       middle so that the gaps beside it hold no rows
   * - north pins, middle
     - ``clean_*`` and ``dl_*`` in one 20 um window over the filter
   * - south pins
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n`` and ``node_id*`` at the west end, the scan inputs and test
       controls, ``clk`` and ``rst_n``, ``tx_*`` in a 20 um window at the middle, the scan outputs, and
       ``ring_out_*`` at the east end

Between memories every row is at least 14 um long, because a shorter row gets no tap, and the memories stand so that
no spare grid point is lost to two halos at once.
The spare grid is canceller's, 15 um from 5.5 um, with 102 clusters.
Four instances stand side by side at a pitch of 259.2 um, twelve pitches of the chip's 21.6 um M9 grid, so every
instance meets that grid at the offsets that its drop was judged with (Canceller integration notes, section The
wide derivative).

Clock tree
~~~~~~~~~~

- The ``clk`` tree is rooted at the centre of the die and balanced across the east and west port registers, which
  must arrive within 30 ps of their mean.
- The SRAM clock gates hang on the register tree, not on a separate macro tree.
- The ``ring_clk`` tree is small and stays in the west part of the die with the ring node.
- The clock gates (section Clock gating) are placed by the placer beside their loads, and the tree builder gives
  each gate's output a tree of its own.
- Every leaf of the tree is a BUFx16f, which drives about 31 registers.
  Left to choose, the tree builder drove half as many registers from each leaf, mostly with BUFx8, and release 2.1
  had 1,121 buffers on ``clk`` where release 2.0 had 704 and release 3.0 has 605.
- Each memory's gate takes its clock from the net that feeds the leaf buffer nearest it, so the memory is clocked
  with the registers of that leaf.
- The tree builder settles in one of two states for the same netlist, leaves of about 30 registers or of about 21,
  and small changes of the placement before the tree choose between them. Neither the slew aim, the cluster size
  and span nor the leaves' load limit set the state (run r30-wide-tree). Both layouts are in the large-leaf state:
  ``canceller`` with 606 buffers on ``clk`` and ``canceller_wide`` with 587, the root buffer included.

Clock gating
~~~~~~~~~~~~

Clock gating is the block's main power saving.
Every gate is a ``clock_gate`` in the RTL, an ASAP7 ICG with ``scan_en`` on its test enable, so shift mode clocks
every flop.
There are 130 gates at three levels.

- Units: the eight gates of release 1.0 (delay line, basis generator, filter lanes 0 and 1, capture, solver,
  shadow coefficient bank, configuration copy) stay over their units' control logic (state machines, counters and
  valid bits).
- Memories: each macro's clock pin has a gate of its own inside its wrapper, opened by the chip enable that the
  macro samples at that edge.
  The register file has a gate for each port, opened by its read or write enable.
  The wrapper's read flag stays on the unit's clock, and its read data register has a gate opened by the read flag,
  because both load one edge after the access, when the macro's gate is closed.
- Register banks: each bank of at least 8 flops that loads on an enable has its own gate.
  These are the solver's rotation and angle stages, operands and results, the dividers, the filter lanes' operand,
  product and accumulator stages, the tap history, the lane sums and the active coefficient banks, the basis
  generator's product stages, values and terms, the NCOs' phase and lookup registers, the downlink port's estimate,
  received and queue registers, and the capture's row and block registers.

Each gate follows these rules.

- Its enable is the OR of every condition under which a flop of its bank can change: the load enable, and
  ``restart`` or the solver's clear directly where the bank has such a branch.
  Only the reset comes from a registered copy (section Resets).
- A bank whose gate opens exactly on its load condition loads on every edge of its gate, with no load condition
  of its own, so synthesis builds no hold multiplexer in front of its flops.
  These are the rotation unit's operands, stages and outputs, the filter lanes' operands, dot products and
  accumulators, the filter's history, sums and estimate, the basis generator's dot products, values and terms, the
  solver's element stages, write-back and divisor, the NCOs' lookups and outputs, the downlink port's estimate and
  received stages and every memory's read data register.
- A bank keeps its own load condition in its ``always_ff``, with a comment that gives the reason, where it has a
  reset branch (its gate also opens on the registered reset), where its flops load under different conditions,
  where its gate opens wider than its load (the capture's block settings and write data, the solver's block
  registers and capture word, the angle unit's banks, the dividers' iteration registers), where the dividers'
  held divisor must not follow a changing input, and where the mutant proof does not settle a stuck-open gate
  (the angle unit's product stages, the solver's coefficient index and data).
  For these banks an enable stuck open changes no next state.
- A pipeline stage that loaded in every cycle loads on the valid bit that travels with its data, and every reader
  uses it only under that valid.
- Registers that load in every cycle stay on their unit's clock, the downlink port's input, difference and output
  registers among them.
- Enables come from registers of the previous cycle through at most a few gates, and meet setup against the gate's
  own early clock.

Power
~~~~~

The block must draw at most 55 mW at TT on the sustained workload (``+test=workload``), over the whole run, with
the final layout's parasitics.
That figure includes the memories' stated power of 21 mW (4 mW for each 256x128, 3 mW for each 256x64, 2 mW for
the 256x32 and for the register file), which the gates do not change.
The memory views' own power is almost all clock-pin power, so each macro's gate saves it in every cycle without an
access.

Power grid
~~~~~~~~~~

- The stock M1 and M2 rails carry the cells, with straps on M5 to M7, and the supply pins are M8 straps.
  Signals stay on M1 to M7.
- Static IR drop is at most 3% per rail.
  That is the block's own share, judged from feed points where an assumed chip M9 grid crosses the M8 pins, and the
  chip's drop down to those points is the chip's budget.
- The macros are taken at 4 mW for each 256x128, 3 mW for each 256x64 and 2 mW for the 256x32 and the register file,
  21 mW in all.
  Cell power comes from the activity of the sustained workload run.

Scan
~~~~

- Every flop except those of the reset synchronizers becomes a scan flop.
- There are 12 chains of one clock each, 11 on ``clk`` balanced to within one flop and 1 on ``ring_clk``.
- ASAP7's scan flop has only a QN output, so the chains invert, and the shift check accounts for it.
- No chain ends on a synchronizer's first stage.
- The chains are stitched by location after global placement, and ``scan_out`` is tied low in the RTL until then.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix be made as a metal-only change.

- A cluster belongs to each point of a 15 um grid over the core, counted from 5.5 um inside its south-west corner,
  that falls on a row and outside the memories' halos: 104 clusters.
  From release 3.0 on, each cluster stands up to 4 um from its point, moved toward the row sites farthest from any
  cluster, which lie on the strips beside the memories.
- Each cluster holds two INVx1, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, a BUFx2, an SDFHx1 (the scan flop
  of the chains) and an ICGx1, all RVT, and each of these cells has a TIELOx1 of its own beside it.
- The cells are named ``spare_<row>_<column>_<kind>_<index>``, and each tie cell adds ``_tielo`` to its spare's name.
- Every input is tied low, the flop's and the gate's clocks included, and every output is open, so the spares sit
  off the clock tree and out of the scan chains.
- They are placed after the scan stitch and before detailed placement, which legalizes them, and are FIRM from
  then on.
  From release 3.0 on, once the clock tree is built and repaired, the ten spares of each cluster are packed onto
  free sites at the cluster's place and stay FIRM, so that the tree is built on the same spare placement as
  before and the spares sit within about a cell's width of their place.
  They carry no dont_touch, because a dont_touch flop stops the tree builder.
- The spare check holds every row site within 11 um of a spare of each kind.
  On the grid alone that distance reaches 12.6 um on the strips of rows beside the memories, whose grid points
  fall in a halo (13.7 um in release 2.1 after legalizing).
  Release 3.0 reaches 10.56 um.
- The scan chain trace, the floorplan check's chain count and the power table leave out ``spare_*``, and the
  spare check covers them.
  A fix that takes spares into use commits the list of them, with each one's function and connections, and these
  checks read it: a listed spare counts as an ordinary cell, and every other spare must still be tied.
- The floorplan's utilization counts the synthesized netlist, without the spares.

Functional ECO 2 (history)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 carries ``tx_started`` in its RTL (section Delay line), synthesized and laid out anew, with every spare
unused.
Its RTL proof is the reach proof below, against release 2.1's RTL.
What follows is how release 2.2 added the register as a metal-only change on release 2.1's final routed and filled
database; releases 2.2 and 2.3 rebuild from their own commits.

- The change is made by hand at one cut.
  The net ``_026758_`` of release 2.1's netlist (``ready_port`` and ``tx_valid_port`` together) has two loads, the
  write side's replace condition and the memory address's select of the zero's address, and both now take it gated
  by ``tx_started``.
  Everything behind the cut is unchanged, and no gate is disconnected.
- Five spares of cluster 8_0, 2.9 um from the write side, take the change: the SDFHx1 that holds ``tx_started``,
  a NAND2 and an AOI22 for its next state, and an INV and a NOR2 that gate the cut.
  The list of them, and of the three old pins that move, is the ECO's input.
- The flop takes the idle counter's leaf of the clock tree, and sits between ``idle_count[0]`` and
  ``idle_count[1]`` on chain 5, both on that leaf, so chain 5 holds 1,328 flops and the 11 chains on ``clk`` still
  differ by one flop at most.
- Its D arc and both new scan arcs are timed at both corners before routing.
  None needs hold delay, so no spare buffer is taken for it, and the cluster keeps a BUFx2 and an INVx1 for that.
- The stage connects the list, drops the wires of the changed nets and routes them incrementally.
  No cell is added, removed, moved or resized, the fill stays, and the tie cells of the inputs that now take logic
  stay in place on nets without a load.
- The equivalence reference is the patched RTL's synthesized netlist, with scan compared in functional mode as in
  the base.
  The RTL change is proved to reach only the delay line's write side: against release 2.1's RTL, ``tx_started`` is
  the one register without partner, the patched RTL with it held set equals release 2.1 register by register, and
  its loads are the 29 registers of the idle counter, the write count, the write address and the memory address.

Vt mix and leakage recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Flops and clock buffers are RVT, with LVT and SLVT where timing needs them.
- The paths that pull toward low Vt are the multiplier trees in the filter lanes and the rotation unit, the
  coefficient selection into the lanes and the factor SRAM loop.
  Each is registered on both sides, and the first placed timing decides where more pipelining goes.
- Timing closes first.
  Leakage recovery on the routed database then swaps cells to higher Vt wherever slack allows, until SLVT is at most
  25% of cells and RVT at least 30%, and WNS, TNS and hold stay met in every mode and at every corner.
- The Vt shares and the TT leakage are recorded before and after recovery.
