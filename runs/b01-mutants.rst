b01-mutants: surviving mutants of the bench
===========================================

The sign-off command's bench, coverage and mutant checks ran on the RTL at M = 2 (``--only
bench,coverage,mutants``). All three passed, with nine survivors in the first run and eight after the restart run
gained one stimulus.

Report lines
------------

::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  all: 86.667 % (at least 85), 26 of 30 caught
  control: 80 % (at least 70), 16 of 20 caught
  105,control,caught,test=restart

Lines are covered at 100% (1,913 of 1,913) and branches at 99.05%.

Survivors
---------

Each survivor was run through all eleven bench runs, and a differential bench drove the mutated and the unmutated
design with the same legal random stimulus (downlink jitter and drops, random transmit lead, writes to every
register, restarts, both resets) for 108 runs of 300 to 600 us. Only mutant 105 differed at the ports. It needs a
capture row's terms and an earlier row's received sample in one cycle, which only a paused downlink gives, so the
restart run now holds one strobe back 13 cycles.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why no port shows it
   * - 2
     - ``angle_unit.sv``, operation compare for OP_SBI
     - It differs only for operation code 7, which the angle unit never issues.
   * - 29
     - ``angle_unit.sv``, case arm OP_SBR
     - The arm selects the previous operation's multiplicand, which is {0, beta} in both, and beta is fixed for a block.
   * - 20
     - ``sram_256x128.sv``, read flag
     - Read data is also taken after a write, but the solver reads only while capture is idle and uses each read 3
       cycles after its own request.
   * - 25
     - ``coefficient_file.sv``, shadow bank reset value
     - The solver writes all twelve shadow entries before each swap, and a restart zeroes the active bank directly.
   * - 90
     - ``nco.sv``, NCO3 quadrant select
     - The sine register settles 2 cycles after a start instead of 4, and its last read comes before the next start.
   * - 94
     - ``delay_line.sv``, port ready
     - Writes before the first configuration load are always older than any sample read later, and both coefficient
       banks are zero until a block captured from sample F on has been solved.
   * - 106
     - ``solver.sv``, busy while waiting for the swap
     - STATUS.BUSY is capture busy or solver busy, and capture stays busy until the block ends.
   * - 109
     - ``solver.sv``, diagonal prefetch priority
     - A diagonal write and a diagonal fetch are never pending for one bank (a probe counted none), so the priority
       changes nothing. The solve's timing is not specified.

Weakness found on the way: no port check covers "tx_valid before READY is ignored", because the samples written
then can never reach the output.
