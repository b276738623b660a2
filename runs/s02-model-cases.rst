s02-model-cases: the FORGET range that adapts, and four delay-line cases of release 2.2
========================================================================================

We ran the reference model to put figures on two parts of the documents.
The first is the FORGET range in which blocks are refused with an active transmitter.
The second is a set of delay-line cases of release 2.2 that the sweeps in the model's tests do not cover.
The scripts are in ``runs/s02-model-cases/`` and import the model unchanged (``model/canceller.py`` as at
9cd9fa3, last changed in 8024ea4).
Every figure here comes from the model and none from the RTL or the bench.

Refused blocks against FORGET
-----------------------------

Each case follows the model's synthetic case.
The other settings are DELAY 9, BLOCK_LEN 64 and random 24-bit NCO steps per seed.
The downlink is the true coefficients applied to the basis of the transmit stream, with no noise.
Six blocks run back to back from F, so the factor carries over from block to block as in the Canceller
specification, section Solver.
That gives 63 rows a block at M = 2 and 60 at M = 5.
We swept FORGET from 0x8000 to 0xFF00 in steps of 0x100, and 0xFFF0, at M = 2 and M = 5 with seeds 1 to 16.
Each cell below is therefore out of 96 blocks.

We used three transmitters, saturated to 16 bits:

- Gaussian, with I and Q independent and 0.25 of full scale rms per component (0.354 complex).
- Gaussian, with 0.25 of full scale complex rms (0.177 per component).
- Full-scale uniform, with I and Q each uniform over the whole 16-bit range.

Note that a refusal depends only on the rows u and never on the downlink, because the factor R is built from u
alone.

.. list-table:: Refused blocks of 96, with the range over seeds of the count of 6
   :header-rows: 1

   * - FORGET
     - M = 2, 0.25 per component
     - M = 2, 0.25 complex
     - M = 2, uniform
     - M = 5, 0.25 per component
     - M = 5, 0.25 complex
     - M = 5, uniform
   * - 0x8000
     - 96
     - 96
     - 96
     - 96
     - 96
     - 96
   * - 0x9C00
     - 96
     - 96
     - 78 (3 to 6)
     - 96
     - 96
     - 96
   * - 0xAC00
     - 96
     - 96
     - 13 (0 to 2)
     - 96
     - 96
     - 96
   * - 0xD800
     - 67 (2 to 6)
     - 96
     - 0
     - 95 (5 to 6)
     - 96
     - 8 (0 to 2)
   * - 0xF000
     - 1 (0 to 1)
     - 75 (3 to 5)
     - 0
     - 1 (0 to 1)
     - 78 (4 to 5)
     - 0
   * - 0xF600
     - 0
     - 61 (2 to 5)
     - 0
     - 0
     - 61 (2 to 4)
     - 0
   * - 0xF700
     - 0
     - 47 (0 to 4)
     - 0
     - 0
     - 54 (1 to 4)
     - 0
   * - 0xF800 and above
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

.. list-table:: Edges of the refused range
   :header-rows: 1

   * - M, transmitter
     - Every block refused from 0x8000 to
     - Highest FORGET with a refusal
     - No refusal from
   * - 2, 0.25 per component
     - 0xBA00
     - 0xF100 (one block)
     - 0xF200
   * - 2, 0.25 complex
     - 0xE300
     - 0xF700
     - 0xF800
   * - 2, uniform
     - 0x9000
     - 0xB800 (one block)
     - 0xB900
   * - 5, 0.25 per component
     - 0xD200
     - 0xF100 (one block)
     - 0xF200
   * - 5, 0.25 complex
     - 0xEB00
     - 0xF700
     - 0xF800
   * - 5, uniform
     - 0xCE00
     - 0xD900 (three blocks)
     - 0xDA00

Every transmitter has every block refused at the lower clamp.
The figures given for this range before the run were partly wrong, and the tables replace them.
Every block refused up to 0x9C00 and some up to 0xAC00 with the full-scale transmitter at M = 2 are 0x9000 and
0xB800 in the model, and refusals up to 0xD800 at M = 5 are up to 0xD900.
Three to five of six blocks refused at every FORGET from 0xF000 to 0xF700, and none from 0xF800, hold for the
Gaussian of 0.25 complex rms up to 0xF500, with fewer at 0xF600 and 0xF700.
The single refusals at the top of three ranges come from one seed, so those edges could move with more seeds.

For the two strong transmitters the refusals follow the short memory of the forgetting.
R_ii squared is the forgotten energy that column i keeps once the columns before it are eliminated.
Only about 1/(1 - lambda) rows are remembered, and the highest-order terms of the later taps are nearly combinations
of the earlier columns.
The smallest element is therefore i = N - 1, which is b_5 of the oldest tap.
At M = 2 with the uniform transmitter it is the smallest in 3,413 of 3,452 refused blocks.
At 0xA000 (1/(1 - lambda) = 1.6) the median final diagonal there is R_0 = 26,829, R_5 = 134 and R_11 = 12 raw.

The weaker Gaussian is a different case.
Its b_5 is 120 LSB rms and exactly zero in half the samples.
Between 0xE800 and 0xF700 the smallest diagonal of 2,142 of its 2,525 refused blocks sits exactly on the silence
floor of 32768 / (65536 - beta) given in the Canceller specification, section Delta and the diagonal threshold.
That floor is 14 at 0xF700 and 16 at 0xF800, so this transmitter's edge is the edge of a silent one.
It does not come from a count of rows.

Resumed transmitter
-------------------

At M = 2 we ran nine blocks with seeds 1 to 8 and two transmitters.
The transmitter was silent for at least two blocks, either after two active blocks or from the start.
It then resumed at a block start or in the middle of a block.
In all 256 runs at 0xF000, 0xF800, 0xFF00 and 0xFFF0, the first block whose rows are all active swapped.
Its coefficients then cancelled the next 64 samples as the table shows.
The figures are residual power before and after, as in the model's self-test.

.. list-table:: Cancellation by the first wholly active block (dB)
   :header-rows: 1

   * - FORGET
     - 0.25 per component, min to max
     - Uniform, min to max
   * - 0xF800
     - 23.8 to 51.3
     - 56.6 to 66.4
   * - 0xFF00
     - 13.8 to 47.8
     - 50.1 to 66.5
   * - 0xFFF0
     - 11.6 to 40.5
     - 43.3 to 54.1

The bank in force while that block is captured matters too.
The case is a transmitter that was active, fell silent and resumed at a block start.
At 0xF800 the coefficients solved during the silence leave the residual 8.0 to 22.9 dB above the raw downlink for the
Gaussian transmitter, and cancel only 4.0 to 11.8 dB of the uniform one.
At 0xF000 the silent blocks are refused, so the last active bank stays and cancels 29.4 to 45.2 dB.

Delay-line cases
----------------

A read is aligned when it returns the (D_eff - 4)-th most recent write on the nominal transmit grid.
A write counts before the read when its nominal edge comes before the strobe's edge.
For a steady stream this is the rule of the model's tests, which expects index n + 4 - (D_eff - 1) at strobe n for
phases 1 to 17.

First burst after the load.
We built each case from the load as the model's first-burst test does, with offsets 0 to 17 from the load's zero grid,
one or three zeros before the burst, DELAY 5 to 9, 50 strobes, and the downlink at phase 1.

.. list-table:: Reads of transmit samples, 36 cases per DELAY
   :header-rows: 1

   * - Burst
     - DELAY 5
     - DELAY 9
   * - Every sample one cycle late, the first included
     - 1,800 of 1,800 one older
     - 1,656 of 1,656 one older
   * - First sample on time, the rest late
     - all aligned
     - all aligned
   * - First sample late, the rest on time
     - 36 one older
     - all aligned

- A late first sample at phase 1 lands on the ``dl_valid`` edge and sets the burst's grid there.
- Every read stays one sample old until a sample comes that is not late.
- In 3,600 random patterns of -1, 0 and +1 after a late first sample, every read on a strobe before the strobe of the
  first sample that is not late was one older, and every later read was aligned.
- With every sample late the whole burst misreads, at every offset.
- The same burst is aligned at phases 0 and 2 to 17.

Downlink pause.
With the uplink on time at phase 1, 9 or 17, DELAY 5, 7 or 9 and 1, 3 or 5 strobes missing, the model always followed
the rule of the Canceller specification, section Delay line.
The read on the strobe of m returns the (D_eff - 4)-th most recent write for the estimate of m + 4.
The D_eff-th most recent write at the strobe of n, as the Canceller interface, section Transmit stream, stated it,
differs for exactly the first four estimates after the pause in all 27 cases.
Those four estimates use samples from before the pause.
For example, at DELAY 5 with five strobes missing, estimates 30 to 33 take samples 26 to 29, where that statement
gives 31 to 34.

Downlink moved to phase 0.
The uplink runs at phase 1 to 17 with one sample one cycle early.
The downlink then pauses for three strobes and resumes at phase 0 of the same grid, with samples on time or late
from then on.
The early sample leaves the zero grid one cycle early, so every later sample replaces a zero and counts one cycle
before its nominal edge.

.. list-table:: Reads after the move, 102 cases and 3,570 reads per DELAY
   :header-rows: 1

   * - DELAY
     - One early sample before the move
     - No early sample
   * - 5
     - 1,765 one newer, 1,805 zero
     - all aligned
   * - 6 to 9
     - all one newer
     - all aligned

At DELAY 5 every zero falls on the strobe of a late sample.
That sample meets the read and goes in after it, over the zero that the read returns.

Commands
--------

The scripts use at most four processes, and the summaries read the sweep's output from the working folder.
The sweep took 2,085 s. The scripts as committed were run again from an empty folder and gave the same outputs
byte for byte, but for the sweep's line of wall time (2,071 s).

::

  S=runs/s02-model-cases   # as a path from the working folder, e.g. an empty folder under build/
  python3 $S/study1_forget.py --taps 2 5 --tx gauss25 gauss25c uniform --seeds 16 --processes 4 > study1_forget.txt
  python3 $S/study1_summary.py study1_forget.txt > study1_summary.txt
  python3 $S/study1_table.py > study1_table.txt
  python3 $S/study1_floor.py > study1_floor.txt
  python3 $S/study1_resume.py > study1_resume.txt
  python3 $S/study1_resume_summary.py > study1_resume_summary.txt
  python3 $S/study2_delay_line.py > study2_delay_line.txt

What was not checked
--------------------

- None of these cases ran on the RTL or the bench.
- The FORGET sweep used DELAY 9, BLOCK_LEN 64, no downlink noise and 16 seeds only.
  Its upper edges rest on one to three blocks.
- Back-to-back blocks are an idealization, because the hardware starts a block only after the solver ends the last
  one.
  The factor changes only with folded rows, so the gap itself changes nothing, but the samples in each block do
  change.
- The pause case tried three phases, and the move to phase 0 was sampled at random.
  At DELAY 5 we did not check that every late sample after the move reads as a zero.
