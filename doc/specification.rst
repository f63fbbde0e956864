Specification
=============

doa_engine refines the azimuth of one detected radar cell at a time. A cell arrives as a snapshot y of 16 complex channel samples, and the engine estimates the amplitude and power of every bin of a 128-bin angle grid with the iterative adaptive approach. The first estimate is the delay-and-sum output a_k^H y of each bin. Each iteration then forms the covariance R = sum_k p_k a_k a_k^H from the previous powers p_k and the steering vectors a_k, adds a diagonal loading term, factors R = L D L^H and solves every bin for its amplitude

   s_k = (a_k^H R^-1 y) / (a_k^H R^-1 a_k)

and power p_k = |s_k|^2. The amplitudes and powers of the last iteration leave on the result stream. The SoC carries two copies of the block, one for each receive cluster.

The block is one hard macro on ASAP7, built flat as a single level named ``doa_engine``. Every arithmetic operation runs on one array of LANES complex multiply-accumulate lanes, which a factor-and-solve sequencer steps through the phases of an iteration. LANES is 4. The arithmetic is specified bit by bit in the arithmetic section, and the ports and registers in the interface section.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift
     - Contents
   * - clk
     - clk
     - 938 ps (1,066 MHz)
     - 10 ns
     - engine, memories, configuration and status registers, both streams
   * - reg_clk
     - reg_clk
     - 5 ns (200 MHz)
     - 10 ns
     - register port front end

The two clocks are asynchronous. The only crossing is the register port's four-phase handshake. Request and acknowledge each pass a two-flop synchronizer, and address, write data and read data are held stable while the handshake is in flight, so they are qualified by the synchronized request or acknowledge. Uncertainty is 28 ps for setup and 8 ps for hold on both clocks in both modes.

Each domain has its own active-low reset, rst_n for clk and reg_rst_n for reg_clk. A reset is asserted asynchronously at the synchronizer and released through it, and two plain flops follow, so every other register sees both edges of its reset synchronously. The clk-domain half of the register handshake is reset from reg_rst_n through a third synchronizer in the clk domain, never from rst_n, so a register access taken before a core reset completes with its own data. Only the synchronizer flops have an asynchronous reset, because no ASAP7 scan flop has one.

The modes are ``func`` and ``shift``. In shift, scan_en and test_mode are 1 and both clocks run at 10 ns from their own ports. test_mode drives the reset nets directly from the reset ports, past the synchronizers, so the tester controls every reset. Every clock gate takes scan_en on its test enable. There are eight scan chains: chain 7 holds the reg_clk domain and chains 0 to 6 hold the clk domain in balanced lengths, so no chain mixes clocks. ASAP7's scan flop has only an inverting output, so the data inverts from stage to stage. The reset synchronizer flops are not on a chain.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - snapshot_ingest
     - west port registers, framing check, two snapshot buffers with a clock gate for each beat slot
   * - dictionary reader
     - reads a bin's two dictionary words on successive cycles into holding registers, the two banks serving alternate bins
   * - scale_unit
     - forms the shared operand of a pass: p_k a_k[r] in the covariance, G r_j for the factor, z_i r_i for the snapshot quotient
   * - lane_array
     - LANES lanes, the Booth-encoded shared-operand register, the factor broadcast register
   * - pivot_registers
     - diagonals, pivots and reciprocals in flops
   * - reciprocal_unit
     - 24-bit reciprocal with a fixed latency, one operand a cycle
   * - denominator_unit
     - squares each substitution value as it leaves its lane, scales it by the pivot reciprocal and adds it into that bin's denominator
   * - bin_power_unit
     - amplitude from numerator and denominator reciprocal, power, bin word, and the bounds for the next exponent
   * - sequencer
     - phases, addresses, bin-bank ping-pong and the result-bank lock
   * - result_stream
     - header and 128 bin beats through a skid buffer to the east port registers
   * - reg_frontend, reg_backend
     - register handshake across the clocks, configuration and status registers, interrupt

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Ports
     - Contents
   * - u_dict0, u_dict1
     - fakeram_256x128
     - 256 x 128
     - 1RW
     - steering dictionary, even and odd bins
   * - u_bin0, u_bin1
     - fakeram7_128x64
     - 128 x 64
     - 1RW
     - bin amplitude and power, ping-pong
   * - u_cov
     - fakeregfile_128x64
     - 128 x 64
     - 1R1W
     - off-diagonal covariance entries in words 0 to 59, and the unnormalized factor G = L D of the two latest columns in words 64 to 79
   * - u_fac
     - fakeregfile_128x64
     - 128 x 64
     - 1R1W
     - off-diagonal factor entries L, rows i and i + 1 of a column in one word

The dictionary holds 128 bins of 16 channels of 32 bits, which fills both banks. Bin k lives in bank k mod 2 as four words, channels 4g to 4g+3 in word g. A covariance group needs two words of each bin, and both lie in that bin's bank, so each bank reads its bin's two words on successive cycles while the other bank does the same for the next bin. Both banks are then busy every cycle of the pass and the lanes take one bin a cycle.

One bin bank is read for the previous powers while the other is written with the new ones, and the two swap every iteration. The result stream reads the bank that holds the last iteration, and that bank stays locked until the last result beat has been taken. The next cell's initial powers go to the other bank, and a write to a locked bank stalls the sequencer.

The covariance and the factor have 120 off-diagonal entries each, two entries to a 64-bit word, so one read gives two entries. No register file address is read and written in the same cycle. Each macro sits behind a wrapper (sram_1rw_256x128, sram_1rw_128x64, rf_1r1w_128x64) that registers the read data at the macro's pins, so read data arrive two cycles after the request. The SRAM Liberty views exist only at the typical corner, so their timing carries a 10% derate and every figure that rests on them is an estimate.

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - operand registers: the lane's own operand and its copy of the Booth-encoded shared operand
   * - S1
     - four 16 x 16 radix-4 Booth products compressed to one carry-save pair for the real part and one for the imaginary part, in two registered stages, then a left shift of 0 to 8 bits
   * - S2
     - accumulate: each 48-bit total adds its carry-save pair through a 3:2 compressor and a parallel-prefix adder, with first-term load and hold
   * - S3
     - round to nearest even with the pass's shift, saturate to 16 bits, register

Consecutive terms of a sum arrive back to back, so the S2 loop closes in one cycle and cannot be pipelined. It is a hand-built parallel-prefix adder of fixed one-cycle latency; no speculative or variable-latency adder is used. Each lane's two accumulator registers are placed next to their adder. S0 can conjugate either operand and S1 can negate the product, so one lane forms a b, a conj(b) and |b|^2. The shared operand is Booth-encoded once in its distribution register, which takes the encoder out of the product stage.

Phases and cycle budget
-----------------------

An iteration may take at most 42,000 / LANES cycles, which is 10,500 at four lanes. The schedule for three, four and five lanes and the covariance group table are given in the arithmetic section, together with the model's count of each phase.

In the covariance pass each lane owns one entry and accumulates its 128 bin terms back to back. The four entries of a group share one row channel, so the scale unit forms one shared operand a cycle. In the factor, the lanes work on the entries of one column at a time and every lane takes the same factor entry each cycle. In the solve, each lane owns its own bins, interleaves two of them row by row to cover its pipeline latency, and all lanes take the same factor entry each cycle. That entry is read once at u_fac and registered again in every lane, so the broadcast net has one lane as its load.

Size
----

.. list-table::
   :header-rows: 1

   * - Part
     - Planned cells at 4 lanes
   * - lanes, 4 x (multipliers, accumulators, rounding, substitution store)
     - 28,600
   * - scale unit and bin-power unit
     - 4,600
   * - denominator unit and its queue
     - 2,500
   * - pivot reciprocal unit
     - 3,000
   * - snapshot ingest and buffers
     - 2,000
   * - dictionary holding, read and distribution registers
     - 1,500
   * - diagonals, pivots and reciprocals
     - 1,400
   * - sequencer and address generators
     - 2,500
   * - register port, crossings, configuration, result stream
     - 2,100
   * - total before clock tree and repair
     - 48,200

At about 0.18 um2 a cell the standard cells need about 8,700 um2. The six macros need 2 x 1,404.5 + 2 x 361.2 + 2 x 280.9 = 4,093 um2. At 53% utilization, counting standard cells and macros over the core, the core is (8,700 + 4,093) / 0.53 = 24,100 um2, which is 184 x 131 um at 1.4:1 with the long side east-west. The outline is fixed at RTL freeze from the measured area.

Floorplan
---------

The floorplan follows the data flow from west to east.

* The snapshot ingest, its skid buffer and the two snapshot buffers fill a strip about 25 um wide along the west edge, beside the s_axis pins.
* u_dict0 is placed flush with the north edge in the west half, mirrored so that its pins face east. u_dict1 is placed flush with the north edge in the east half with its pins facing west. Each bank's read register sits at its pin edge.
* The lane array fills the middle between and below the dictionary banks, lane 0 nearest u_dict0 and lane 3 nearest u_dict1.
* u_cov and u_fac are placed flush with the north edge between the banks, pins facing the lanes.
* u_bin0 and u_bin1 are placed flush with the east edge, pins facing west, beside the result stream and the m_axis pins.
* The sequencer, reciprocal unit and pivot registers lie south of the lanes. The register port, its synchronizers and the configuration registers lie on the south edge beside their pins.

Pins on the west and east edges use M4 and M6, and pins on the south edge M5 and M7. Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that carry power only, with the supply pins on M9. A macro grid covers each SRAM.

Static IR drop must stay within 3% of the supply on each rail, with 2.0 mW for each 256 x 128 macro and 0.8 mW for each 128 x 64 macro. The SoC's own grid adds its drop to the block's, so the 3% is the block's share and the integrator budgets the rest above it.

Clock tree and threshold voltages
---------------------------------

One clk tree is driven from the south-edge pin. The SRAM clock pins hang on the register tree rather than on a tree of their own, so the read registers and the macros share a branch. Clock gates sit behind the clock_gate wrapper around the ASAP7 ICG cell: one for each lane, each substitution store, the snapshot buffers and the pivot registers. The reg_clk tree is small and local to the south edge.

Flops and clock buffers are LVT. SLVT cells are used only where slack needs them and stay within 32% of all cells. RVT may be used to recover leakage.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Design
   * - s_axis input to its flop
     - 938 - 610 - 28 = 300 ps inside the block
     - no logic between the pin and its flop, one buffer at most
   * - s_axis_tready
     - 938 - 610 - 28 = 300 ps
     - driven from a flop
   * - m_axis outputs and m_axis_tready
     - 938 - 420 - 28 = 490 ps
     - output flops with no logic after them, ready into a skid buffer flop
   * - irq
     - 938 - 375 - 28 = 535 ps
     - registered
   * - register port
     - 5,000 - 2,500 - 28 = 2,472 ps
     - registered at the pins
   * - accumulator loop
     - 938 ps less setup, uncertainty and 5% derate
     - one cycle, hand-built prefix adder, no timing exception
   * - product stage
     - about 0.82 to 1.09 ns of logic in LVT before wiring against 0.885 ns available
     - Booth encoding in the distribution register and S1 split in two stages
   * - SRAM inputs
     - 50 ps of hold at every corner
     - hold buffers at the macro pins, room left in the halos

Port delays count from the mean clock arrival at the port registers, with a minimum of 0 on every budget.

Verification
------------

The bit-exact reference model is written in Python with integer arithmetic. It generates the cases that the testbench reads, because the testbench cannot call the model. The self-checking top-level testbench has at most twelve runs, all under 40 seconds together in Verilator. Its workload run loads the dictionary through the register port, streams several cells and prints the measured iteration cycles and the number of lanes. The other runs cover back-pressure on both streams, each reset alone in mid-traffic, an access in the first cycle after each reset, dictionary access while busy or unlocked, framing errors, the pivot floor of 0, saturation, and the smallest and largest iteration counts.
