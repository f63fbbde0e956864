Specification
=============

doa_engine refines the azimuth of one detected radar cell at a time. A cell arrives as a snapshot y of 16 complex channel samples, and the engine estimates the amplitude and power of every bin of a 128-bin angle grid with the iterative adaptive approach. The first estimate is the delay-and-sum output a_k^H y of each bin. Each iteration then forms the covariance R = sum_k p_k a_k a_k^H from the previous powers p_k and the steering vectors a_k, adds a diagonal loading term, factors R = L D L^H and solves every bin for its amplitude

   s_k = (a_k^H R^-1 y) / (a_k^H R^-1 a_k)

and power p_k = |s_k|^2. The amplitudes and powers of the last iteration leave on the result stream. The SoC carries two copies of the block, one for each receive cluster.

The block is one hard macro on ASAP7, built flat as a single level named ``doa_engine``. Every arithmetic operation runs on one array of LANES complex multiply-accumulate lanes, which a factor-and-solve sequencer steps through the phases of an iteration. LANES is 3, the count that the sizing rule picks (see Phases and cycle budget). The RTL also builds at four lanes, and any other count stops elaboration with its reason. The arithmetic is specified bit by bit in the arithmetic section, and the ports and registers in the interface section.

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

The two clocks are asynchronous. reg_clk may run at any period of 5 ns or longer, and it may stop while no register request is in flight. The only crossing is the register port's four-phase handshake. Request and acknowledge each pass a two-flop synchronizer, and address, write data and read data are held stable while the handshake is in flight, so they are qualified by the synchronized request or acknowledge. Uncertainty is 28 ps for setup and 8 ps for hold on both clocks in both modes.

Each domain has its own active-low reset, rst_n for clk and reg_rst_n for reg_clk. A reset is asserted asynchronously at the synchronizer and released through it, and two plain flops follow, so every other register sees both edges of its reset synchronously. The clk-domain half of the register handshake is reset from reg_rst_n through a third synchronizer in the clk domain, never from rst_n, so a register access taken before a core reset completes with its own data. Only the synchronizer flops have an asynchronous reset, because no ASAP7 scan flop has one.

The modes are ``func`` and ``shift``. In shift, scan_en and test_mode are 1 and both clocks run at 10 ns from their own ports. test_mode drives the reset nets directly from the reset ports, past the synchronizers, so the tester controls every reset. Every clock gate takes scan_en on its test enable. There are eight scan chains: chain 7 holds the reg_clk domain and chains 0 to 6 hold the clk domain in balanced lengths, so no chain mixes clocks. ASAP7's scan flop has only an inverting output, so the data inverts from stage to stage. The reset synchronizer flops are not on a chain. Each chain is ordered by clock-tree leaf once the tree is built. Where a chain passes from one leaf to the next, the link is timed at both corners in both modes, and a lock-up latch, open while its clock is low, joins the two leaves unless the link keeps twice the hold margin (20 ps) without it. A latch holds the shifted bit until the falling edge, half a period, against any skew below that. No leaf ends on the first stage of a synchronizer.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - snapshot_ingest
     - west port registers, framing check, two snapshot buffers with a clock gate for each beat slot
   * - dictionary reader
     - reads a bin's two dictionary words on successive cycles into holding registers, the two banks serving alternate bins, and loads the lanes' dictionary registers
   * - scale_unit
     - forms the shared operand of a pass: p_k a_k[r] in the covariance, G r_j for the factor, z_i r_i for the snapshot quotient
   * - lane_array
     - LANES lanes with their substitution stores, the Booth-encoded shared-operand register, the factor broadcast register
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
     - off-diagonal covariance entries in words 0 to 59, and the unnormalized factor G = L D of the two latest columns from word 64, in words 64 to 95 at three lanes and 64 to 79 at four
   * - u_fac
     - fakeregfile_128x64
     - 128 x 64
     - 1R1W
     - off-diagonal factor entries L, rows i and i + 1 of a column in one word

The dictionary holds 128 bins of 16 channels of 32 bits, which fills both banks. Bin k lives in bank k mod 2 as four words at addresses 4(k div 2) to 4(k div 2) + 3, channels 4g to 4g+3 in word g. A covariance group needs two words of each bin, and both lie in that bin's bank, so each bank reads its bin's two words on successive cycles while the other bank does the same for the next bin. Both banks are then busy every cycle of the pass and the lanes take one bin a cycle.

One bin bank is read for the previous powers while the other is written with the new ones, and the two swap every iteration. The result stream reads the bank that holds the last iteration, and that bank stays locked until the last result beat has been taken. The next cell's initial powers go to the other bank, and a write to a locked bank stalls the sequencer.

The covariance and the factor have 120 off-diagonal entries each, two entries to a 64-bit word, so one read gives two entries. No register file address is read and written in the same cycle. Each macro sits behind a wrapper (sram_1rw_256x128, sram_1rw_128x64, rf_1r1w_128x64) that registers the read data at the macro's pins, so read data arrive two cycles after the request. The SRAM Liberty views exist only at the typical corner, so their timing carries a 10% derate and every figure that rests on them is an estimate.

Each macro clock pin is clocked through a clock gate of its own in its wrapper, enabled by its access: u_macro_gate by ce for the SRAMs, and for the register files u_wclk_gate by we on wclk and u_rclk_gate by re on rclk. A macro port therefore sees a clock edge only in a cycle that accesses it. The read register (rdata) loads through a second gate (u_read_gate) enabled by read_q, a flop set in the cycle after a read request (ce and not we for the SRAMs, re for the register files). It takes the macro's output only after a read and holds it until the next read. The macro models act only when ce, wen or ren is set, so an edge that a gate suppresses changes nothing.

Bins, lanes and banks
---------------------

The initial power and the solve take the bins in ceil(128 / LANES) rounds, which is 43 at three lanes and 32 at four. In round m lane l takes bin LANES m + l. At four lanes bin 4m + l lies in bank l mod 2 in every round. At three lanes bin 3m + l lies in bank (m + l) mod 2, so one bank serves two of a round's bins and the other bank one, and the two swap every round. Each lane therefore takes its dictionary word through a bank select that alternates every round, and each bank has its own address.

At three lanes the last round holds bins 126 and 127 in lanes 0 and 1. Lane 2 would take bin 128, so it takes no term in that round, and no dictionary read, denominator result, reciprocal operand, bin write or bin count follows from it. The round keeps its cycles, so the schedule does not change. The solve runs its rounds in pairs (set A and set B), and its last pair holds round 42 alone in set A.

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - operand registers: the lane's own operand and its copy of the Booth-encoded shared operand
   * - S1
     - four 16 x 16 radix-4 Booth products compressed to one carry-save pair for the real part and one for the imaginary part, in two registered stages, then a left shift of 0 to 15 bits into a 48-bit term
   * - S2
     - accumulate: each 48-bit total adds its carry-save pair through a 3:2 compressor and a parallel-prefix adder, with first-term load and hold
   * - S3
     - round to nearest even with the pass's shift, saturate to 16 bits, register

Each lane has a substitution store of 32-bit entries (16-bit I and Q), 40 at three lanes and 32 at four, with a clock gate for each entry. In the factor it holds G16 of the rows that the lane owns, i entries for row i, and in the solve w16 of the lane's two interleaved bins. The rows of each lane are fixed by the lane count.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Factor rows of lane 0, 1, 2, 3
     - Store entries used by each lane
   * - 3
     - {0, 11, 14, 15}, {5, 10, 12, 13}, {1, 2, 3, 4, 6, 7, 8, 9}
     - 40
   * - 4
     - {0, 7, 8, 15}, {1, 6, 9, 14}, {2, 5, 10, 13}, {3, 4, 11, 12}
     - 30

At three lanes a lane owns up to eight rows, so the factor's round index within a column has three bits. A lane with more than four rows keeps eight dictionary registers instead of four, because the factor loads one covariance entry a round into them ahead of its use. The busiest column at three lanes needs 36 terms in one lane (lane 0 in column 11), within the 43-cycle dependence chain of the factor.

Consecutive terms of a sum arrive back to back, so the S2 loop closes in one cycle and cannot be pipelined. It is a hand-built parallel-prefix adder of fixed one-cycle latency; no speculative or variable-latency adder is used. Each lane's two accumulator registers are placed next to their adder, and they hold between terms behind a clock gate of their own (see Clock gating), so the loop has no hold multiplexer. S0 can conjugate either operand and S1 can negate the product, so one lane forms a b, a conj(b) and |b|^2. The shared operand is Booth-encoded once in its distribution register, which takes the encoder out of the product stage.

Phases and cycle budget
-----------------------

An iteration may take at most 42,000 / LANES cycles, which is 14,000 at three lanes and 10,500 at four. The schedule for three, four and five lanes with the model's count of each phase, and the covariance group tables for three and four lanes, are given in the arithmetic section. At three lanes the model's schedule gives 13,221 cycles an iteration, and the testbench measures 13,187 cycles at the ports, which is 39,561 lane-cycles against 42,000. At four lanes the testbench measures 9,942 cycles (39,768 lane-cycles).

The lane count follows the sizing rule. Among the counts whose iteration stays within 42,000 / LANES cycles, the one whose synthesized cell count comes nearest 50,000 is taken. Three and four lanes meet their limits, and three lanes have fewer cells, so LANES is 3. Five lanes meet their limit on the model's schedule by 1% only, and the RTL has no lane tables for them.

In the covariance pass each lane owns one entry and accumulates its 128 bin terms back to back. The entries of a group share one row channel, so the scale unit forms one shared operand a cycle. A group's diagonal entry, where it has one, is formed in lane 0. At three lanes two of the 46 groups have two entries, and lane 2 of those groups stores nothing.

A group's entries are written to u_cov from the lanes' output registers once the group ends, two to a word. An entry whose partner in its word belongs to a later group is kept in leftover_q for that group's write. A group that fills two words writes the first in the cycle in which it ends and the second in the next cycle. The second word is formed in its own cycle from the same lane outputs and leftover_q, which hold until the next group ends 128 cycles later. Only its address, word selects and conjugations are registered when the group ends, because by the next cycle the group decode, which follows the free-running tag pipeline, already belongs to the next group.

In the factor, the lanes work on the entries of one column at a time and every lane takes the same factor entry each cycle. A round's G16 outputs go to the stores of their lanes and to u_cov, lanes 0 and 1 in one word in the cycle of their outputs, and lane 2 (with lane 3 at four lanes) in the next word one cycle later. That second word is read straight from the output registers of lanes 2 and 3, which still hold it, because a lane's output register loads only when the lane presents an output, and lanes 2 and 3 present none in the cycle after one of their factor outputs.

In the solve, each lane owns its own bins, interleaves two of them row by row to cover its pipeline latency, and all lanes take the same factor entry each cycle. That entry is read once at u_fac and registered again in every lane, so the broadcast net has one lane as its load.

Size
----

The planned size of each part is the one measured in the synthesis of the release 1.1 RTL: 60,859 cells, 16,542 registers and 9,939.3 um2 of standard cells in all. Release 1.0 measured 68,234 cells, 16,661 registers and 10,579.7 um2. Since then every register group that loads on a condition has moved behind a clock gate of its own in place of its hold multiplexers (see Clock gating), and registers whose readers want the complement store it, which removes their restoring inverters (see Register polarity). The engine core's second covariance word and the factor pass's pending G16 word are no longer held in registers, and synthesis runs at its highest effort. The measured size replaces the estimate made before synthesis, which the table keeps for comparison. That estimate, the statement of work's about 50,000 cells, was made for four lanes at 7,150 cells a lane, and its lane row is scaled here to three lanes. Its other rows do not depend on the lane count.

.. list-table::
   :header-rows: 1

   * - Part
     - Planned cells
     - Planned registers
     - Planned area (um2)
     - Release 1.0 cells
     - Estimated cells
     - Over estimate
   * - lanes, 3 x (multipliers, accumulators, rounding, substitution store) and the distribution registers
     - 25,017
     - 6,127
     - 4,080.7
     - 27,401
     - 21,450
     - +17%
   * - scale unit and bin-power unit
     - 8,284
     - 1,456
     - 1,172.6
     - 9,191
     - 4,600
     - +80%
   * - denominator unit and its queue
     - 5,161
     - 1,081
     - 809.0
     - 5,307
     - 2,500
     - +106%
   * - pivot reciprocal unit
     - 4,951
     - 1,875
     - 886.3
     - 6,174
     - 3,000
     - +65%
   * - snapshot ingest and buffers
     - 1,271
     - 1,212
     - 359.7
     - 1,407
     - 2,000
     - -36%
   * - dictionary holding, read and distribution registers
     - 3,855
     - 1,319
     - 683.7
     - 4,525
     - 1,500
     - +157%
   * - diagonals, pivots and reciprocals
     - 794
     - 720
     - 222.0
     - 796
     - 1,400
     - -43%
   * - sequencer and address generators, with the datapath of the engine core and the passes
     - 9,494
     - 2,044
     - 1,393.3
     - 10,540
     - 2,500
     - +280%
   * - register port, crossings, configuration, result stream, and the read registers of the bin and register-file wrappers
     - 2,032
     - 708
     - 332.2
     - 2,893
     - 2,100
     - -3%
   * - total before clock tree and repair
     - 60,859
     - 16,542
     - 9,939.3
     - 68,234
     - 41,050
     - +48%

The estimate assumed about one cell for each register bit. The flops that the design may use (DFFHQNx1 and its larger sizes, and an asynchronous-reset flop in the reset synchronizers only) have an inverted output and no enable, and synthesis keeps every register in its written polarity, so that the netlist can be checked register by register against the RTL. A register whose readers need its true value therefore drives a restoring inverter. 3,627 registers still do (about 6,100 at 1.0), and inverters make up 7,942 cells, 13% of the total. A register with a load multiplexer costs about three cells a bit (flop, multiplexer and inverter) and a plain pipeline copy about two. A register behind a clock gate costs about one cell a bit, and so does a pipeline copy that stores the complement of the stage before it, which is why the snapshot ingest and the pivot registers stay under their estimates. Several units also hold datapath that the estimate did not budget. The parts over their estimates are explained below, and the cells of each unit are listed in the run record Measured size by unit.

* Lanes. A lane has 7,926 to 8,082 cells and 2,027 registers. Its store holds 40 entries at three lanes, 1,280 clock-gated bits in about 1,390 cells, which is 256 bits more than at four lanes. The products, accumulators and output registers hold the other 747 bits, and alone they take about as many cells as the estimate gave the whole lane. The lane array adds 997 cells of shared-operand and broadcast registers and operand selects, which the estimate did not list.
* Scale unit and bin-power unit. The scale unit (4,426 cells) forms two 16 x 24 products, each from four registered partial products, carries a tag pipeline, and rounds and saturates two 40-bit values. The bin-power unit (3,858 cells) holds two 36-bit numerator totals a lane behind a gate for each lane, a 40-bit normalizer, two squarers and the exponent tracking, and delays the reciprocal, bin and offset of each amplitude by three stages while the numerator is normalized.
* Denominator unit. It queues three rows of LANES 32-bit values, squares each value with two 16 x 16 squarers, and selects the 24-bit pivot reciprocal and its shift among the 16 of the factor. It multiplies each square by the reciprocal as four registered 32 x 6 partial products and their sum, rounds the 48-bit product, and keeps 2 x LANES totals of 47 bits (six at three lanes) with their read select. The estimate did not count a full multiplier.
* Pivot reciprocal unit. It is a restoring divider of 23 steps, pipelined so that it takes one operand a cycle. Each step registers the divisor (23 bits), the remainder (24), the shift (6) and the quotient bits found so far, and a tag travels beside the operand for the 27 cycles. Most of its 1,875 registers are pipeline copies. The tag, divisor, quotient and shift of every other stage, counted back from the output, store the complement (598 bits), so that each stage loads the one before it without an inverter, at 2.6 cells a register against 3.3 at 1.0.
* Dictionary. The reader (2,817 cells) holds two 128-bit holding registers at the bank pins, a 32-bit column register for each lane with its 8-to-1 select, and the lanes' dictionary registers, four for lanes 0 and 1 and eight for lane 2, each bit with a three-way load (whole word, next register or single value). The estimate allowed one operand register a lane. The dictionary access (580 cells) with its 96-bit staging register and the 2 x 128 read registers of the bank wrappers (458 cells) also count here.
* Sequencer and address generators. The sequencer itself has 291 cells. The engine core's own datapath (5,613 cells, 1,154 registers) holds the 16 snapshot quotients, two operand selects that each choose among the 16 snapshot channels and the 16 quotients, the term and tag pipelines, the 50-bit add, round and saturate of the diagonals and the packing of the covariance writes. The factor pass (1,963 cells) and the exponent unit (900) make up most of the rest.

The measured size becomes the plan because the estimate's rule of one cell a register bit cannot hold with this flop, and because the parts over it hold datapath that the design needs at the specified rate. A later RTL change is measured against the planned figures by the unit size table (``make unit-size``), which reads this table.

With the 4,093.1 um2 of the six macros, the 9,939.3 um2 of standard cells fill 53% of a core of 26,476.2 um2, counting standard cells and macros over the core. At 1.4:1 with the long side east-west and on the row and track grid, the core is 193.536 x 138.240 um (52.4% full). The die adds 2.16 um on each side and is 197.856 x 142.560 um (28,206.4 um2). The outline was fixed from these figures at the release 1.1 RTL freeze.

Floorplan
---------

The floorplan follows the data flow from west to east.

* The snapshot ingest, its skid buffer and the two snapshot buffers fill a strip about 25 um wide along the west edge, beside the s_axis pins.
* u_dict0 is placed flush with the north edge in the west half, mirrored so that its pins face east. u_dict1 is placed flush with the north edge in the east half with its pins facing west. Each bank's read register sits at its pin edge.
* The lane array fills the middle between and below the dictionary banks, lane 0 nearest u_dict0 and the last lane nearest u_dict1.
* u_cov and u_fac are placed flush with the north edge between the banks, pins facing the lanes.
* u_bin0 and u_bin1 are placed flush with the east edge, pins facing west, beside the result stream and the m_axis pins.
* The sequencer, reciprocal unit and pivot registers lie south of the lanes. The register port, its synchronizers and the configuration registers lie on the south edge beside their pins.

The die is 197.856 x 142.560 um and the core 193.536 x 138.240 um, 2.16 um (eight rows) inside the die on every side. Each macro keeps a halo of 2.16 um, and the macros of the release 1.1 layout stand at these places, given in die coordinates of their lower left corners:

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Lower left (um)
     - Pins face
   * - u_dict0
     - fakeram_256x128
     - 16.720 x 84.000
     - MY
     - 27.216, 56.400
     - east
   * - u_dict1
     - fakeram_256x128
     - 16.720 x 84.000
     - R0
     - 153.792, 56.400
     - west
   * - u_cov
     - fakeregfile_128x64
     - 8.360 x 33.600
     - R0
     - 88.576, 106.800
     - west
   * - u_fac
     - fakeregfile_128x64
     - 8.360 x 33.600
     - MY
     - 101.088, 106.800
     - east
   * - u_bin0
     - fakeram7_128x64
     - 16.720 x 21.600
     - R0
     - 178.976, 28.080
     - west
   * - u_bin1
     - fakeram7_128x64
     - 16.720 x 21.600
     - R0
     - 178.976, 2.160
     - west

The strip west of u_dict0 is 25.056 um wide and the strip east of u_dict1 25.184 um. The channels in front of the pins of the dictionary banks and the register files are 44.640 um wide between u_dict0 and u_cov and 44.344 um between u_fac and u_dict1, and u_cov and u_fac stand back to back 4.152 um apart. Below the dictionary banks 54.240 um of the core stay free of macros, and below the register files 104.640 um. u_bin1 sits in the south-east corner and u_bin0 4.320 um above it, two halos apart, which leaves the 90.720 um of the east edge above u_bin0 to the result stream and its pins. ``flow/integration_figures.py`` prints these figures from a routed build.

Pins on the west and east edges use M4 and M6, and pins on the south edge M5 and M7. Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that carry power only, with the supply pins on M9. A macro grid covers each SRAM.

Static IR drop must stay within 3% of the supply on each rail, with 2.0 mW for each 256 x 128 macro and 0.8 mW for each 128 x 64 macro. The SoC's own grid adds its drop to the block's, so the 3% is the block's share and the integrator budgets the rest above it.

Clock tree and threshold voltages
---------------------------------

One clk tree is driven from the south-edge pin. The register groups that load on a condition hang on it through their clock gates (see Clock gating). Each macro gate is an ICGx4 placed beside its macro's clock pin, which it drives alone. It hangs on a net of the path from the root to its wrapper's read_q flop, chosen so that the macro is clocked early enough that hold into its inputs at FF needs no repair, as far as the setup of those inputs and of the gate's enable allows. A gate more than 60 um from that net's driver takes the clock through a buffer halfway. The macros are therefore clocked up to about 60 ps ahead of the registers that drive them. The reg_clk tree is small and local to the south edge.

Flops and clock buffers are LVT. SLVT cells are used only where slack needs them and stay within 32% of all cells. RVT may be used to recover leakage.

Clock gating
------------

A register group that loads on a condition and holds its value otherwise is clocked through a clock gate enabled by that condition, in place of a load multiplexer on every bit. Each gate is an instance of the clock_gate wrapper around the ASAP7 ICGx1 cell in the RTL, and synthesis adds none. Registers of a unit that load on the same condition share one gate, so a unit has one gate for each of its load conditions. test_enable is scan_en on every gate. In shift every gate is therefore open and the chains shift through gated flops as through free ones, and in capture each gate follows its enable.

A group with a reset value takes its synchronous reset into the enable (the load condition or the inverted reset of its domain), so that the gate is open while reset is asserted and the group takes its reset value on the first edge of reset, as a free register does. Every gated register with a reset value keeps it in this way. A group without a reset value holds an undefined value from power-up until its first load.

A gate latches its enable while its clock is low and checks it against its own clock pin, which sits at the root of its group's subtree and so arrives before the group's flops (26 to 171 ps before them in the release 1.1 layout at SS, where the worst enable keeps 75.3 ps of setup and 50.5 ps of hold; reports/clock_gates.txt of the flow). Its setup is also longer than a flop's, 55 to 93 ps against 13 ps. An enable therefore has less of the cycle than the same condition has at a load multiplexer. Enables are formed from registers through few gates, and none comes from a macro's read data or an input port. Where a load also depends on data, the comparison stays in the data path where it can, and the gate opens on the wider condition (u_peak_gate opens on every accepted dictionary write, and dict_peak keeps its value unless the new magnitude is larger). The enable of diagonal_maximum_q is the exception, with a 16-bit comparison of two registers. The macro gates take the macros' access enables and are clocked late in the tree (see Clock tree and threshold voltages). Sign-off's slack check times the enable of every gate as a clock-gating check against the gate's own clock pin.

The lane gate of each lane clocks the lane's pipeline while a term is in it. The accumulator and the output registers of the lane have gates of their own below it, so those registers are clocked through two gates in series, both open in shift. The accumulator's gate is enabled by the term valid of S2 alone (valid_s1b_q). A first term masks the fed-back total inside the add, so the loop holds no multiplexer and the gate needs no first-term condition.

At three lanes the design has 267 gates, listed below with their counts at three lanes and the bits behind each gate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Registers
     - Bits
     - Enable
     - Reset
   * - u_dict0, u_dict1, u_bin0, u_bin1: u_macro_gate
     - 4
     - the macro's clk
     - macro
     - ce
     - none
   * - u_cov, u_fac: u_wclk_gate
     - 2
     - the macro's wclk
     - macro
     - we
     - none
   * - u_cov, u_fac: u_rclk_gate
     - 2
     - the macro's rclk
     - macro
     - re
     - none
   * - each memory wrapper: u_read_gate
     - 6
     - rdata
     - 128 (u_dict0, u_dict1), 64
     - read_q
     - none
   * - u_ingest.g_buffer[b].g_slot[k].u_gate
     - 8
     - slot_q_n, and tag_q_n in slot 0
     - 128, 144 in slot 0
     - store of beat k into buffer b
     - none
   * - u_result.u_fetch_gate
     - 1
     - fetch_beat_q
     - 8
     - start, rewind or fetch
     - none (start loads 0)
   * - u_result.u_deliver_gate
     - 1
     - deliver_beat_q
     - 8
     - start or push
     - none (start loads 0)
   * - u_result.u_tag_gate
     - 1
     - tag_q_n
     - 16
     - start
     - none
   * - u_reg_backend.u_command_gate
     - 1
     - command_we_q, command_addr_q, command_wdata_q
     - 47
     - capture
     - none
   * - u_reg_backend.u_answer_gate
     - 1
     - cross_err, cross_rdata
     - 33
     - answer, or handshake reset
     - 0
   * - u_reg_backend.u_loading_gate
     - 1
     - loading_q
     - 16
     - write to LOADING, or reset
     - 0x0040
   * - u_reg_backend.u_pivot_floor_gate
     - 1
     - pivot_floor_q
     - 16
     - write to PIVOT_FLOOR, or reset
     - 0x0004
   * - u_reg_backend.u_cell_count_gate
     - 1
     - cell_count_q
     - 16
     - evt_cell_done, or reset
     - 0
   * - u_reg_backend.u_batch_gate
     - 1
     - batch_q
     - 8
     - write to BATCH, or reset
     - 0
   * - u_reg_backend.u_batch_count_gate
     - 1
     - batch_count_q
     - 8
     - write to BATCH, a counted cell_done, or reset
     - 0
   * - u_reg_frontend.u_response_gate (reg_clk)
     - 1
     - reg_err, reg_rdata_n
     - 33
     - respond, or reset of reg_clk
     - 0 (reg_rdata_n all ones)
   * - u_core.u_access.g_staging[c].u_staging_gate
     - 3
     - staging_q_n, channel c
     - 32
     - accepted write to channel c
     - none
   * - u_core.u_access.u_request_gate
     - 1
     - bank_we, bank_select, bank_addr, last_word_q_n, lane_q, read_bank_q
     - 45
     - accept
     - none
   * - u_core.u_access.u_peak_gate
     - 1
     - dict_peak
     - 16
     - reset, lock_rise, or accepted write
     - 0 (lock_rise also loads 0)
   * - u_core.u_reader.g_hold[b].u_clock_gate
     - 2
     - hold_q[b]
     - 128
     - hold_load[b]
     - none
   * - u_core.u_reader.g_lane[l].u_column_gate
     - 3
     - column_q[l]
     - 32
     - column_shift
     - none
   * - u_core.u_reader.g_lane[l].g_value[v].u_value_gate
     - 16
     - values_q[l][v], four for lanes 0 and 1, eight for lane 2
     - 32
     - word load or column shift (slots 0 to 3), or a load of slot v
     - none
   * - u_core.u_last_gate
     - 1
     - last_q
     - 32
     - last_capture
     - none
   * - u_core.g_quotient[i].u_clock_gate
     - 16
     - quotients_q[i], quotient_lane_shifts_q[i]
     - 36
     - quotient_write to entry i
     - none
   * - u_core.u_pivots.g_channel[i].u_diagonal_gate
     - 16
     - diagonals[i]
     - 16
     - diagonal_write to entry i
     - none
   * - u_core.u_pivots.g_channel[i].u_reciprocal_gate
     - 16
     - mantissa_q, shifts[i]
     - 29
     - reciprocal_write to entry i
     - none
   * - u_core.u_diagonal_maximum_gate
     - 1
     - diagonal_maximum_q
     - 16
     - extrema_clear, or diagonal_write of a larger diagonal_value
     - none (extrema_clear loads 0)
   * - u_core.u_power_start_gate
     - 1
     - power_start_round_q
     - 6
     - power_capture[0]
     - none
   * - u_core.u_snapshot_magnitude_gate
     - 1
     - snapshot_magnitude_q
     - 16
     - power_start, or an issued power term of round 0
     - none (power_start loads 0)
   * - u_core.u_group_gate
     - 1
     - second_address_q, second_low_q, second_high_q, second_upper_q, column_upper_q, column_row_q
     - 30
     - covariance_out
     - none
   * - u_core.u_leftover_gate
     - 1
     - leftover_q, leftover_position_q
     - 40
     - covariance_out and group_capture[2]
     - none
   * - u_core.u_denominator.g_entry[e].u_clock_gate
     - 3
     - values_q[e], row_q[e], set_q[e], pair_q[e]
     - 106
     - push_valid to entry e
     - none
   * - u_core.u_denominator.g_total[b].u_clock_gate
     - 6
     - total_q of lane b / 2, set b mod 2
     - 47
     - valid_s4_q of that lane and set
     - none
   * - u_core.u_bin_power.g_raw[l].u_raw_gate
     - 3
     - raw_re_q[l], raw_im_q[l]
     - 72
     - capture[l]
     - none
   * - u_core.u_bin_power.u_track_gate
     - 1
     - track_maximum, track_totals
     - 84
     - track_valid_q
     - none
   * - u_core.u_sequencer.u_cell_gate
     - 1
     - iterations_q, loading_n, pivot_floor_n, dict_bits, tag_q, first_bank_q
     - 58
     - start_cell
     - none
   * - u_core.u_sequencer.u_header_gate
     - 1
     - res_bank, header_n
     - 23
     - post
     - none
   * - u_core.u_covariance.u_step_gate
     - 1
     - busy, step_q
     - 14
     - reset, start or busy
     - 0
   * - u_core.u_power.u_step_gate
     - 1
     - busy, step_q
     - 11
     - reset, start or busy
     - 0
   * - u_core.u_solve.u_waiting_gate
     - 1
     - waiting_row_q, waiting_set_q, waiting_pair_q
     - 10
     - fetch while second_q or waiting_q
     - none
   * - u_core.u_solve.u_second_gate
     - 1
     - second_row_q, second_set_q, second_pair_q
     - 10
     - first_read
     - none
   * - u_core.u_factor.u_reciprocal_clock_gate
     - 1
     - pipe_mantissa_q, pipe_shift_q
     - 30
     - reciprocal_out
     - none
   * - u_core.u_factor.u_held_clock_gate
     - 1
     - held_q
     - 32
     - scaled_factor
     - none
   * - u_core.u_lanes.u_term_clock_gate
     - 1
     - first_q, last_q, conj_own_q, negate_q, shift_q, round_shift_q, aux_q
     - 46
     - any issue_valid
     - none
   * - u_core.u_lanes.g_lane[l].u_operand_clock_gate
     - 3
     - shared_re_n, shared_im_n, own_source_q, own_slot_q, store_index_q
     - 59
     - issue_valid[l]
     - none
   * - u_core.u_lanes.g_lane[l].u_clock_gate (lane gate)
     - 3
     - activity_q and the registers of u_lane not listed below
     - rest of the lane
     - valid_q, activity_q not 0, or reset
     - activity_q 0
   * - u_lane.u_accumulator.u_clock_gate, below the lane gate
     - 3
     - acc_re_q, acc_im_q
     - 96
     - valid_s1b_q
     - none
   * - u_lane.u_total_clock_gate, below the lane gate
     - 3
     - out_re_q, out_im_q, total_re_q, total_im_q
     - 128
     - total_ready_q
     - none
   * - u_core.u_lanes.g_lane[l].u_store.g_entry[e].u_clock_gate
     - 120
     - entries_q[e], 40 entries a lane
     - 32
     - write_enable to entry e
     - none

The skid buffer of the result stream keeps its two 65-bit data registers (out_data and skid_data_q) on load multiplexers. Both of their load conditions start at the m_axis_tready input, and behind a gate that port path would end at the gate's enable, whose clock pin leads the flops, so the input budget of m_axis_tready would lose the lead and the gate's longer setup (design review S13). Any register whose load condition reads an input port stays on its multiplexer for the same reason. Registers of fewer than about 8 bits with a load condition of their own also keep their multiplexers (ctrl_q, irq_enable_q and iterations_q of the register back end, and the state and handshake flags), because each gate adds a leaf to the clock tree and a lock-up latch to every scan chain that passes through it (design review S14), which is not worth the few multiplexers that it would remove. round_shift_total_q of each lane loads in every cycle of the lane clock, since only the cycle after a last term reads it.

Register polarity
-----------------

The flops that the design uses have an inverting output only (QN). Synthesis keeps every register in the polarity that the RTL writes, so that sign-off can check the netlist against the RTL register by register, and a register whose readers need its true value therefore drives an inverter after QN. Where every load of a register is a flop, a macro's write data or an output port, the RTL stores the complement instead, and each load takes the inverting output directly. Such a register is named with the suffix _n, its reset value is written inverted, and its readers invert it back. Along a pipeline the stages alternate between a true and a complemented register, counted back from the last stage, so that every stage loads from the one before it without an inverter.

A register that a constraint, a sign-off setting, a flow script, a check or a testbench names is never stored as its complement. The one exception is the register port's read data (reg_rdata_n), which the crossing constraints still match by the pattern u_reg_frontend.reg_rdata*. They bound the path from cross_rdata into it, and that bound does not depend on polarity. The accumulators (acc_re_q, acc_im_q), which the accumulator check and its faults name, and the read strobes read_q, which the clock tree script finds, hold their true values.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Bits
     - Holds the complement of
     - Reset
   * - u_ingest
     - g_buffer[b].g_slot[k].slot_q_n
     - 8 x 128
     - beat k of snapshot buffer b
     - none
   * - u_ingest
     - g_buffer[b].g_slot[0].g_tag.tag_q_n
     - 2 x 16
     - the cell tag of buffer b
     - none
   * - u_result
     - tag_q_n
     - 16
     - the result tag, m_axis_tuser
     - none
   * - u_reg_frontend
     - reg_rdata_n
     - 32
     - reg_rdata
     - reg_rdata = 0
   * - u_core.u_access
     - staging_q_n
     - 96
     - the staging register, channels 0 to 2 of a dictionary word
     - none
   * - u_core.u_access
     - last_word_q_n
     - 32
     - channel 3 of the dictionary word written
     - none
   * - u_core
     - cov_waddr_n, cov_wdata_n
     - 7, 64
     - u_cov write address and data
     - none
   * - u_core
     - fetch_n
     - 92
     - the issued term
     - no term (every field 0)
   * - u_core
     - diagonal_value_n
     - 16
     - the loaded diagonal
     - none
   * - u_core
     - g_tag[k].g_inverted.value_n, k = 1, 3, 5
     - 3 x 12
     - stages 1, 3 and 5 of the term tag delay
     - none
   * - u_core.u_sequencer
     - loading_n, pivot_floor_n, header_n
     - 16, 16, 22
     - the cell's loading and pivot floor, and the varying fields of the result header
     - none
   * - u_core.u_exponent
     - floor_s2_n, pivot_bits_s2_n, maximum_s2_n
     - 16, 5, 12
     - stage-2 copies of the floor, the pivot bit length and the tracked maximum
     - none
   * - u_core.u_reciprocal
     - g_tag[s].g_complement.tag_n (even s), divisor_first_n, shift_first_n, g_step[s].g_complement.divisor_n, quotient_n and shift_n (odd s), out_shift_n
     - 598
     - the tag, divisor, quotient and shift of every other stage, counted back from the output
     - none
   * - u_core.u_denominator
     - row_s1_n, lane_s1_n, set_s1_n, pair_s1_n, and the same at stage 3
     - 2 x 12
     - row, lane, set and pair tags of stages 1 and 3
     - none
   * - u_core.u_bin_power
     - write_word_n
     - 64
     - the bin word written to the bin bank
     - none
   * - u_core.u_bin_power
     - g_delay[k].g_inverted.multiplier_n and offset_n, k = 0, 2
     - 2 x 35
     - stages 0 and 2 of the multiplier and offset delays
     - none
   * - u_core.u_bin_power.u_normalizer
     - out_re_n, out_im_n, out_exponent_n
     - 16, 16, 8
     - the normalized amplitude and its exponent
     - none
   * - u_core.u_lanes.g_lane[l]
     - shared_re_n, shared_im_n
     - 24, 24
     - the lane's copy of the Booth digits of the shared operand
     - none
   * - u_core.u_lanes.g_lane[l].u_lane
     - shift_s0_n, round_shift_s0_n, round_shift_s1b_n
     - 4, 6, 6
     - the product shift in S0, and the round shift in S0 and S1b
     - none
   * - u_core.u_factor
     - fac_wdata_n
     - 64
     - u_fac write data
     - none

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

The bit-exact reference model is written in Python with integer arithmetic. It generates the cases that the testbench reads, because the testbench cannot call the model. The expected results of every case exist for three and for four lanes, and the testbench compares with the set that matches the lane count in the ID register. The self-checking top-level testbench has at most twelve runs, all under 40 seconds together in Verilator. Its workload run loads the dictionary through the register port, streams several cells and prints the measured iteration cycles and the number of lanes. The other runs cover back-pressure on both streams, each reset alone in mid-traffic, an access in the first cycle after each reset, dictionary access while busy or unlocked, framing errors, the pivot floor of 0, saturation, and the smallest and largest iteration counts.
