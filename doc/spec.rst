Villarrica-CGRA specification
=============================

Villarrica-CGRA is the coarse-grain reconfigurable array of a small-satellite
receive processor. It runs the programmable channel filters and demodulators
on 32-bit I/Q samples, taking one sample per cycle from the decimation front
end and delivering one sample per cycle to the downlink framer. It is built on
IHP SG13G2 with the kit's standard cells and SRAM macros and runs at 115 MHz
(8.70 ns) at the slow corner (1.08 V, 125 C).

The array is one hardened column partition placed four times, west to east,
above a south band that holds the array top's own logic and memories. Each
column contains four DPU cells, so the array performs 16 multiply-accumulates
per cycle. What is seen at the ports and registers (port lists, register map,
records, context format and the outcome of colliding requests) is given in the
Villarrica-CGRA interface specification, and this document does not repeat it.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 14 20 12

   * - Level
     - Module
     - Instances
     - Cells (own)
     - Macros
     - Sign-off name
   * - Column partition
     - ``cgra_column``
     - ``u_column_0`` to ``u_column_3``, west to east
     - 16,500
     - 1 context memory, 2 operand banks
     - ``column``
   * - Array top
     - ``cgra_array``
     - one
     - 14,000
     - 2 sample buffers, 1 program memory
     - ``array``

The cell counts are estimates before synthesis, and the counts measured on
the layout are given under Measured cell counts. The number of DPU cells per
column is ``DPU_COUNT`` in the package ``cgra_pkg``. It is planned at 4, may be
set from 3 to 5 after trial synthesis, and is changed only in the package,
never by a parameter at an instance. The array performs four times
``DPU_COUNT`` MACs per cycle. The context layout of the interface
specification is defined for ``DPU_COUNT`` = 4.

Memories
--------

Every SRAM is instantiated inside a wrapper, which ties the ``*_DLY`` inputs to
1 and the BIST inputs to their functional values. Read data leaves a macro 6.4
to 6.7 ns after the clock at the slow corner, so every ``*_DOUT`` bit is
captured by a flip-flop placed within about 100 um of the pin, with no logic
in between.

.. list-table::
   :header-rows: 1
   :widths: 16 32 8 44

   * - Memory
     - Kit macro (w x h, um)
     - Count
     - Contents and ports
   * - Context memory
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.5 x 219.8)
     - 4
     - one per column, 128 contexts of four 32-bit words. Port A is written
       from the ``ctx_`` port, port B reads into the shadow register.
   * - Operand banks
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.6 x 191.3)
     - 8
     - two per column, 2,048 16-bit operands (coefficients in the FIR program)
   * - Sample buffers
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.5 x 191.3)
     - 2
     - 512 sample words of two I/Q samples each, used as FIFOs
   * - Program memory
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.6 x 191.3)
     - 1
     - sequencer records

That is 15 macros. The context memory is turned by 90 degrees (R90), so that
the column width can follow from its aspect. Its Metal4 supply pins then run
east to west and are joined to the vertical TopMetal1 straps by stacked vias.
The other memories stand in R0 or MX, and their upright Metal4 supply pins are
joined by horizontal Metal5 straps.

Column
------

The column contains ``DPU_COUNT`` DPU cells, two register files, the operand
multiplexers, the window lane hops, the issue unit, the context unit and the
two operand banks.

DPU cell
   A 16x16 signed multiplier, a 40-bit accumulator with add, subtract,
   arithmetic shift and pass, and an output stage that shifts, rounds and
   saturates to 16 bits. It performs one MAC per cycle, also across output
   boundaries, because the accumulator takes the first product of the next
   output in the same cycle in which the finished sum moves to the output
   register. The multiplier is the unit with the least slack and is written
   and timed first.

Register files
   Two files of 16 words of 16 bits in flip-flops, each with two read ports
   and one write port. In stream mode RF0 holds the I and RF1 the Q
   components of the incoming samples. Their words use gated clocks, because
   a cycle writes at most one word of the 16. The word clocks also run while
   the reset is asserted, so that every word is cleared on a clock edge as
   well as by the asynchronous clear. The same holds for the shadow and
   active context registers.

Operand multiplexers
   Each DPU operand selects among the eight incoming lanes, the four register
   file read ports, the four 16-bit halves of the bank words, the four lanes
   of the crossbar input register, the immediate and the four DPU output
   registers.

Window lanes
   Four 16-bit lanes run east and four run west. At each column a hop
   multiplexer per lane and direction either forwards the incoming lane or
   drives the DPU output register of that lane onto it, as the active context
   selects. A transfer takes one cycle from an output register to an operand
   register up to three columns away and crosses at most two columns as
   combinational feedthrough. Lane ``k`` enters and leaves the column at the
   same height on the west and east edges, so a feedthrough is a straight
   horizontal route. No tri-state driver is used.

Issue unit
   Holds the phase counter, the sample count, the register-file write pointer
   and the group start pointer ``s0``, and from them forms the register-file
   read addresses, the bank address and the first-of-group flag of each op.

Context unit
   The active context is a 128-bit register. At a switch the four words of the
   next context are read through port B into the shadow register on four
   consecutive cycles while the active one runs, and the shadow is copied to
   the active register in one cycle. Writes arrive through a four-entry queue
   in front of port A. Both context registers use gated clocks.

Operand banks
   Two single-port banks share one address generator set by the context. A
   64-bit crossbar word writes both banks at once (32 bits each). Both banks
   have their pins up, and each bank's read data is captured by flip-flops
   placed in the rows just above its pin edge, bank 0's in the channel
   between the banks.

Column pipeline
~~~~~~~~~~~~~~~

The pipeline has a fixed latency and valid bits, and it never freezes. An op
issued in cycle *t* is in stage E\ *n* in cycle *t + n*.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Stage
     - Register holding the op
     - Work done on the way into it
   * - E0
     - none (issue)
     - phase, register-file read addresses
   * - E1
     - register-file read data, bank address and enable
     - register-file read
   * - E2
     - register-file data delayed one stage
     - bank SRAM access
   * - E3
     - bank read data capture flops, register-file data delayed two stages,
       operand selects
     - none after the macro, since the read data arrives late in the cycle
   * - E4
     - operand registers A and B of each DPU
     - operand multiplexers, taking lanes, immediate, crossbar input register
       and DPU outputs as they are in this cycle
   * - E5
     - 32-bit product register
     - the 16x16 multiplier alone
   * - E6
     - 40-bit accumulator or ALU result register
     - accumulate or ALU operation
   * - E7
     - DPU output registers (16 bits)
     - arithmetic shift, rounding and saturation, taken when the last op of
       the group is in E6

The DPU output registers drive the lane hops directly. When the context
requests it, the column output register sends the four outputs to the
crossbar one cycle after E7 updates, and the register files can take two of
them as results. A context switch discards the ops in E0 to E6 and keeps the
output registers.

Array top
---------

Sequencer
   Fetches records from the program memory and steps through loop, wait,
   context-switch, context-rewrite and stream records. It writes the column
   context memories through their ``ctx_`` ports and stalls while a selected
   column reports that its write queue is full.

Sample buffers and slot arbiter
   Each buffer is a circular FIFO with its own pointers and count. One buffer
   takes the input stream (the in-buffer) and the other feeds the output
   stream (the out-buffer), and the roles can be swapped. A slot toggle gives
   even cycles to the stream port of each buffer and odd cycles to the
   crossbar. At one sample in and one out per cycle, with two samples a word,
   every slot is then in use. The register port takes a slot that its owner
   leaves unused, and after waiting 16 core cycles it takes the next stream
   slot.

Crossbar
   64 bits wide, between the two buffers and the four columns. Reads are
   broadcast to every column. Results from the columns pass through one spine
   register and one holding register per column, and in each odd slot the
   lowest-numbered occupied holding register is written to the out-buffer.

Streams
   The ``si_`` port enters on the west edge into a two-sample skid buffer and
   a packer, which pairs samples into words for a two-word queue in front of
   the in-buffer. The ``so_`` port leaves on the east edge from an unpacker
   with a two-word queue and an output register placed at the pins.
   ``si_ready`` and ``so_valid`` follow the occupancy of these queues, not the
   slot timing.

Register port
   A four-phase request and acknowledge handshake on ``reg_clk``. The
   front end captures address, write data and write flag into held registers
   and passes a request level to the core through a two-flop synchronizer.
   The address and data stay stable until the acknowledge (a qualified
   crossing). The core performs the access once, holds the read data and
   raises an acknowledge level, which returns through a two-flop
   synchronizer, and both levels then return to zero the same way. The held
   registers on both sides have no reset. The port reaches the control and
   status registers, the program memory, both sample buffers and, through the
   sequencer's write path, the context memories.

Array pipelines
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Path
     - Registers in order
     - Cycles
   * - Sample input
     - ``si_`` skid buffer, packer, word queue, in-buffer write in an even slot
     - depends on occupancy
   * - Crossbar read
     - in-buffer access in an odd slot, capture flop, crossbar register, spine
       register at the column's south edge, column input register
     - 4 from the access to the column input register
   * - Sample write
     - low sample into the register files, then the high sample
     - 1 and 2 after the column input register
   * - Result
     - column output register, spine register, holding register, out-buffer
       write in an odd slot
     - 3 or more
   * - Sample output
     - out-buffer access in an even slot, capture flop, unpacker queue,
       unpacker, ``so_`` output register
     - depends on occupancy
   * - Context write
     - program memory fetch, record decode, ``ctx_`` output register, column
       input register, write queue, port A
     - 4 or more

The requirement allows five cycles from a buffer read to a column's input
register without contention, and the crossbar read path takes four.

Sustained workload
------------------

The workload that measures throughput is a four-tap complex FIR filter,
y[n] = h[0] x[n] + h[1] x[n-1] + h[2] x[n-2] + h[3] x[n-3], with x[n] = 0 for
n < 0. Each output needs 16 real MACs, four per tap. Column *c* computes the
outputs 8m + 2c (pair 0) and 8m + 2c + 1 (pair 1) for m = 0, 1, 2 and so on,
so the four columns together produce eight outputs for every eight samples.

Each column holds the coefficients in its banks and the last 16 samples in its
register files. The four DPUs of a column share one phase counter and step
through the taps two phases at a time. On an even phase each DPU multiplies by
hI[k], and on an odd phase the swap bit moves operand A to the other register
file while the bank supplies hQ[k] or -hQ[k]. Every column runs the same
context apart from its trigger.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Context field
     - Value in column *c*
   * - ``stream``, ``glen``
     - 1, 3 (group length L = 8)
   * - ``rf_wmode``, ``bank_mode``, ``bank_base``
     - 1 (samples from the crossbar), 1 (read at ``bank_base`` + phase), B
   * - ``trigger``
     - 2c + 2
   * - ``xb_send``, ``shift``
     - 1, S (the coefficient scaling)
   * - ``rf_addr`` of ports 0 to 3
     - 14, 15, 14, 15 (pair 0 reads s0 - 2 - k, pair 1 reads s0 - 1 - k)

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - DPU
     - Output
     - Operand A, even phase
     - Operand A, odd phase (swap)
     - Operand B
   * - 0
     - y0 Q
     - 12, RF1 port 2 (xQ)
     - 10, RF0 port 0 (xI)
     - 14, bank 0 bits 15:0 (cQ)
   * - 1
     - y0 I
     - 10, RF0 port 0 (xI)
     - 12, RF1 port 2 (xQ)
     - 15, bank 0 bits 31:16 (cI)
   * - 2
     - y1 Q
     - 13, RF1 port 3 (xQ)
     - 11, RF0 port 1 (xI)
     - 16, bank 1 bits 15:0 (cQ)
   * - 3
     - y1 I
     - 11, RF0 port 1 (xI)
     - 13, RF1 port 3 (xQ)
     - 17, bank 1 bits 31:16 (cI)

Every DPU runs MAC. Both banks hold the word {cI[p], cQ[p]} at B + p for
p = 0 to 7, with k = p >> 1, cI = cQ = hI[k] for even p, and cI = -hQ[k],
cQ = hQ[k] for odd p. This gives y Q as the sum of hI xQ + hQ xI and y I as the
sum of hI xI - hQ xQ. The coefficients are loaded by an earlier context with
``bank_mode`` = 2 and ``rf_wmode`` = 0 from a stream record of eight crossbar
words, each word being {cI, cQ, cI, cQ}. The output word
{y1 I, y1 Q, y0 I, y0 Q} is already two samples in the sample-word format.

A group starts with the op issued by the write of sample 8m + 2c + 2, whose
register-file slot is s0. Pair 0 then reads slot s0 - 2 - k, which holds
x[8m + 2c - k], and pair 1 reads slot s0 - 1 - k. The newest sample read was
written one cycle before the group starts. The oldest (slot s0 - 5) is read by
the last two ops, when the write pointer has reached s0 + 7, and it is not
overwritten before the write of slot s0 + 11. After reset the register files
hold zero, which provides x[n] = 0 for n < 0.

Schedule of one period
~~~~~~~~~~~~~~~~~~~~~~

At full rate one crossbar word reaches the column input registers every two
cycles, one sample is written in every cycle, and every DPU issues one MAC in
every cycle. In the table, cycle t = 0 is the cycle in which column 0 issues
phase 0 of the group for y[8m] and y[8m + 1], and the sample written in cycle
t is x[8m + 2 + t]. Column *c* issues phase (t - 2c) mod 8. A group's finished
sums reach the output registers 14 cycles after its phase 0 (the last op is in
E6 in cycle 13), and its word leaves on ``xb_wvalid`` one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 6 16 20 18 18 22

   * - t
     - Sample written
     - Word captured in the column input registers
     - Phases of columns 0, 1, 2, 3
     - Output registers updated
     - Word sent to the crossbar
   * - 0
     - x[8m+2], low half
     - none
     - 0, 6, 4, 2
     - column 1
     - none
   * - 1
     - x[8m+3], high half
     - x[8m+4], x[8m+5]
     - 1, 7, 5, 3
     - none
     - column 1: y[8m-14], y[8m-13]
   * - 2
     - x[8m+4]
     - none
     - 2, 0, 6, 4
     - column 2
     - none
   * - 3
     - x[8m+5]
     - x[8m+6], x[8m+7]
     - 3, 1, 7, 5
     - none
     - column 2: y[8m-12], y[8m-11]
   * - 4
     - x[8m+6]
     - none
     - 4, 2, 0, 6
     - column 3
     - none
   * - 5
     - x[8m+7]
     - x[8m+8], x[8m+9]
     - 5, 3, 1, 7
     - none
     - column 3: y[8m-10], y[8m-9]
   * - 6
     - x[8m+8]
     - none
     - 6, 4, 2, 0
     - column 0
     - none
   * - 7
     - x[8m+9]
     - x[8m+10], x[8m+11]
     - 7, 5, 3, 1
     - none
     - column 0: y[8m-8], y[8m-7]

The result words therefore reach the crossbar in output order, one every two
cycles, and each holding register is emptied in the odd slot that follows. The
ops that column 0 issues for the group of y[8m] and y[8m + 1] are listed
below. The other columns issue the same sequence 2c cycles later, on samples
2c higher.

.. list-table::
   :header-rows: 1
   :widths: 5 5 15 11 16 16 16 16

   * - t
     - k
     - Samples read (pair 0, pair 1)
     - Bank word {cI, cQ}
     - DPU 0 (y0 Q)
     - DPU 1 (y0 I)
     - DPU 2 (y1 Q)
     - DPU 3 (y1 I)
   * - 0
     - 0
     - x[8m], x[8m+1]
     - hI0, hI0
     - xQ[8m] hI0
     - xI[8m] hI0
     - xQ[8m+1] hI0
     - xI[8m+1] hI0
   * - 1
     - 0
     - x[8m], x[8m+1]
     - -hQ0, hQ0
     - xI[8m] hQ0
     - xQ[8m] (-hQ0)
     - xI[8m+1] hQ0
     - xQ[8m+1] (-hQ0)
   * - 2
     - 1
     - x[8m-1], x[8m]
     - hI1, hI1
     - xQ[8m-1] hI1
     - xI[8m-1] hI1
     - xQ[8m] hI1
     - xI[8m] hI1
   * - 3
     - 1
     - x[8m-1], x[8m]
     - -hQ1, hQ1
     - xI[8m-1] hQ1
     - xQ[8m-1] (-hQ1)
     - xI[8m] hQ1
     - xQ[8m] (-hQ1)
   * - 4
     - 2
     - x[8m-2], x[8m-1]
     - hI2, hI2
     - xQ[8m-2] hI2
     - xI[8m-2] hI2
     - xQ[8m-1] hI2
     - xI[8m-1] hI2
   * - 5
     - 2
     - x[8m-2], x[8m-1]
     - -hQ2, hQ2
     - xI[8m-2] hQ2
     - xQ[8m-2] (-hQ2)
     - xI[8m-1] hQ2
     - xQ[8m-1] (-hQ2)
   * - 6
     - 3
     - x[8m-3], x[8m-2]
     - hI3, hI3
     - xQ[8m-3] hI3
     - xI[8m-3] hI3
     - xQ[8m-2] hI3
     - xI[8m-2] hI3
   * - 7
     - 3
     - x[8m-3], x[8m-2]
     - -hQ3, hQ3
     - xI[8m-3] hQ3
     - xQ[8m-3] (-hQ3)
     - xI[8m-2] hQ3
     - xQ[8m-2] (-hQ3)

The product of the op issued in cycle t enters the accumulator in cycle t + 5.
The phase-0 product (t = 0) starts a new sum in cycle 5, on the same edge at
which the sums of the previous group move to the output registers, and the
sums of this group move there in cycle 13 (t = 5 of the next period). The
testbench measures this workload over its steady-state window and reports
``macs_per_cycle`` (16 expected), ``samples_in_per_cycle`` and
``samples_out_per_cycle`` (1.0 expected) and ``dpu_count``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Functional mode
     - Shift mode
     - Domain
   * - ``core_clk``
     - 8.70 ns
     - 40 ns
     - everything except the register port front end
   * - ``reg_clk``
     - 40 ns, asynchronous to ``core_clk``
     - 40 ns
     - register port front end

The SDC clock names equal the port names at both levels. The modes are
``func`` and ``shift``. In ``shift`` the constraints hold ``scan_en`` and
``test_mode`` at 1 by case analysis, and both clocks run at 25 MHz from the
tester. There is no capture mode. Setup uncertainty is 260 ps and hold
uncertainty 50 ps, both met at the slow and fast corners.

Clock gates are ``sg13g2_slgcp_1`` cells inside the wrapper
``cgra_clock_gate``, with the scan enable input driven by ``test_mode`` so
that every gated flop shifts. They gate the shadow and active context
registers and the register files. Paths between ``core_clk`` and ``reg_clk``
occur only in the register port and the reset copies. They pass through
two-flop synchronizers or are held stable by the handshake, and they are
bounded by a set_max_delay of 8.70 ns, so the data of a qualified crossing
settles within one core cycle.

Resets
------

The resets are ``core_rst_n`` and ``reg_rst_n``, active low. In the array a
reset synchronizer per domain samples the pin as data through two flip-flops
clocked by that domain's clock, and its output drives the asynchronous clear
of every flip-flop of the domain. Both assertion and release therefore happen
on a clock edge, and the recovery and removal checks time them like data. The
column's ``core_rst_n`` input carries the array's synchronized core reset.
The column passes it through one pipeline register, timed as data, whose
output resets the column, so the columns enter and leave reset one core cycle
after the array's core logic. Each domain's synchronized reset is also copied
into the other domain through a two-flop synchronizer. Both clocks must run
while a reset is applied.

Assertion is synchronized because an asynchronous assertion can write a wrong
SRAM word. A clear that arrives shortly before a macro's clock edge can reach
some address flops before the write enable, so the macro writes a mixed
address. Likewise the column's reset pipeline register would sample an
asynchronous change and could go metastable. With synchronized assertion every
SRAM input changes just after an edge and is stable at the next one, so a
write in progress at a reset is done whole or not at all.

In ``test_mode`` each reset synchronizer and each reset pipeline register, in
the array and in every column, is bypassed by a wrapped multiplexer, so that
the pins control the resets directly and a shifted pattern never clears a
register.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared
     - Kept
   * - ``core_rst_n``
     - the array's core logic, then every column one cycle later: registers,
       FIFO pointers and stream queues, sequencer, context registers,
       register files, pipeline valids, counters
     - the contents of every SRAM, the register port front end, and the held
       read data of the core side
   * - ``reg_rst_n``
     - the register port front end: request level, acknowledge output and
       its state
     - all core logic, and the held address, write data and write flag

During a core reset the front end accepts no request, because it sees the
copy of the core reset. A request that it had accepted and that had not been
acknowledged is never replayed. The front end drops its request level, and
once the core reset has ended and the returning acknowledge is 0 it raises
``reg_ack`` once with ``reg_rdata`` = 0. During a register reset the front
end returns to idle and drops its request level. An access that the core had
already sampled is completed whole in the core, because the held registers on
both sides have no reset. If the request has dropped by the time the access
is done, the core raises no acknowledge for it. An access that the core had not sampled is never
performed.

No port accepts a transfer while the logic behind it is in reset:
``si_ready``, ``so_valid`` and ``reg_ack`` are 0, the front end passes no
request, and the columns hold ``ctx_wready`` at 0. The array sends no context
write, switch or crossbar word to the columns in the cycle after its own
release, because the sequencer and the stream are idle after reset.

Minimum length
~~~~~~~~~~~~~~

Each reset pin must be held low for at least 200 ns (5 ``reg_clk`` cycles,
23 ``core_clk`` cycles) with both clocks running, alone or together with the
other. The length is set by the handshake return, not by the synchronizers.

A synchronizer output follows the pin two or three edges after each change
(the third when the first flop resolves late). A 200 ns pulse therefore keeps
the core domain in reset for at least 200 - 17.4 = 182.6 ns (21 core cycles),
and the register domain for at least 200 - 40 = 160 ns (4 ``reg_clk``
cycles). The column reset pipeline adds one core cycle at both ends and does
not shorten the column's reset.

For a core reset, the front end must drop its request level, and the drop must
reach the core before the core leaves reset, or the core would sample the old
request again. The copy of the core reset reaches the front end within three
``reg_clk`` edges (120 ns), the front end drops its request level on the next
edge (160 ns), and the core's request synchronizer needs two core edges
(17.4 ns) to pass the drop. That is 177.4 ns against 182.6 ns, a margin of
about 5 ns, so the minimum must not be shortened.

For a register reset, the core must finish any access that it had sampled
before the front end can accept a new request and change the held registers.
The request level was high for at least one ``reg_clk`` cycle, so the core
sampled it at least 13.9 ns before the register domain entered reset. The core
performs every access within 21 core cycles (182.7 ns) of seeing the request,
so it is done 168.8 ns after the register domain entered reset and idle one
cycle later (177.5 ns). The front end accepts a new request at the first edge
after its release at the earliest, 160 + 40 = 200 ns after it entered reset,
which leaves 22.5 ns. The 21 cycles are those of a buffer access: 16 cycles of
waiting, at most 2 more to the next stream slot, the SRAM access, the capture
of the read data and the acknowledge register. Program memory accesses,
register accesses and context writes, including a context write held behind
a rewrite record, must stay within the same bound.

With both resets together, each domain meets its own case above, and the
front end accepts a request only when the copy of the core reset is 0 and the
returning acknowledge is 0.

Streaming stall rule
--------------------

The columns have no stall input. In stream mode a column issues one op for
each sample written into its register files, so the crossbar's reads pace
every column. The array stalls the flow only at the crossbar read, which is
made in an odd slot only when ``CTRL.stream`` is 1, the in-buffer holds a
written word, and the out-buffer has at least 8 free words beyond the result
words in flight toward it. Words in flight are those that a column has sent
and that are still in a spine or holding register.

When a read is skipped the columns issue nothing until the next word arrives.
Ops already issued complete, a partial group waits in the accumulators with
its phase and its start pointer, and the result words that the columns can
still send fit in the reserved space, so nothing in flight is lost or
repeated. The reservation of 8 words holds for programs in which each column
sends at most one word per eight samples (a group length of at least 8, as in
the FIR program). At the moment of a read at most three words are in the read
path, which is six samples. Six samples complete at most one group per column
(4 words), and each column holds at most one finished group that it has not
yet sent (4 words). A program that sends more often can fill a holding
register, and the interface specification gives that outcome.

Stopping ``so_ready`` thus fills the out-buffer up to its reserve, the
crossbar stops reading, the in-buffer fills, and ``si_ready`` falls. Stream
traffic resumes in the same order when ``so_ready`` returns.

Floorplan and clocking
----------------------

The positions and heights in this section are those of the floorplan as
built from the first synthesis (Recomputed from the first synthesis).

Column floorplan
~~~~~~~~~~~~~~~~

The column is 678.24 x 1,680 um (1:2.48). Its width follows from 1:2.5 at
52% utilization, rounded to the 0.48 um site. From south to north:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Height (um)
     - Contents
   * - 0 to 486
     - operand bank pair on the east side, both in MX with their pins up:
       bank 0 below, with its capture flops in the 80 um channel above it,
       and bank 1 above, with its capture flops in the rows above it. West of
       the banks are the south interface registers, the address generators
       and every south-edge pin
   * - 486 to 979
     - datapath and window band: DPUs, register files and operand
       multiplexers around the straight lane feedthroughs, with the lane pins
       at identical heights on the west and east edges
   * - 979 to 1,680
     - context memory in R90 at the west edge (x = 4.8 to 224.6 um, y = 988.7
       to 1,674.2 um), pins facing east, with the shadow register in the rows
       beside its pin edge, level with the pins that feed it, and the
       datapath continuing east of it

The banks and their halo block Metal1 to Metal4 over the east 432 um of the
south edge, so every south-edge pin lies in the west 242 um, with ``core_clk``
at x = 125 um in the middle of that stretch. The south edge carries 203 pins
(130 ``xb_``, 51 ``ctx_``, 2 ``ctl_``, 18 test, 2 clock and reset) on the
0.48 um grid, alternating between Metal2 and Metal4. The 137 pins west of the
clock stand at an average of 0.84 um, and the 65 ``xb_rvalid`` and
``xb_rdata`` pins east of it at 1.78 um. Each lane edge carries 128 pins on
Metal3 over the 482 um between bank 1 and the context memory, at a pitch of
3.77 um. Bank 1 faces north because the channel's only exit is west past the
banks, and with both banks reading into it global routing overflowed there.
Columns route Metal1 to
Metal5. Their grid is vertical TopMetal1 straps, which are the column's supply
pins and also cross the turned context memory's supply pins, and horizontal
Metal5 straps over the banks.

Array floorplan
~~~~~~~~~~~~~~~

The die is 2,813 x 2,124 um. The columns sit side by side in R0 at the north
edge, from x = 19.7 + 697.9c to 697.9 + 697.9c um for column *c*, with their
south edges at y = 423.4 um. The south band below them holds the top's logic
and memories. A keep-out of 354 x 354 um at the southeast corner (x from
2,459 um, y up to 354 um) is blocked on all layers for the die's process
monitor and thermal sensor.

The two sample buffers and the program memory line the south edge from the
west (buffer 0, buffer 1, program memory, in MX with pins north, ending at
x = 2,071 um). The crossbar, the sequencer and the stream logic sit in the
228 um above them, and the register port logic sits between the program
memory and the keep-out, next to the ``reg_`` pins on the south edge. The
``si_`` pins are on the west edge of the band, from 20 um above buffer 0 up
to the columns' halo (y = 218 to 410 um). The ``so_`` pins are on the east
edge in the 69 um between the keep-out and the columns, at 1.26 um pitch
alternating between Metal3 and Metal5, from 2 um above the keep-out
(y = 356.6 to 398.2 um), and the ``so_`` route runs north of the
keep-out. The south pins of ``u_column_3`` end at x = 2,355 um, 104 um west
of the keep-out.

The array routes signals up to TopMetal1, and its power is on TopMetal2, in
horizontal straps over everything except the keep-out, joined to the columns'
TopMetal1 pins. The supply is fed at the ends of the straps on the west and
east die edges, where the chip's core ring meets them. TopMetal2 lines wider
than 5 um keep 5 um apart where they run side by side for more than 50 um
(TM2.bR), in the straps and rings as well.

Clock structure
~~~~~~~~~~~~~~~

Each column buffers its ``core_clk`` pin, at x = 125 um on its south edge,
with a ``sg13g2_buf_16`` beside the pin, whose output is the pin's only load,
and builds its own tree from that buffer. The array buffers its own
``core_clk`` pin in the same way, and drives from its buffer a
balanced trunk to the four column clock pins and a buffered branch, with
buffers at most 250 um apart, to the root of its own tree. The column pins
lie at x = 145, 843, 1,541 and 2,239 um, so the trunk is an H with its centre
at x = 1,192 um, branching to x = 494 and 1,889 um and from there 349 um to
each pin. The array delays its own registers to the columns' mean internal
latency. SRAM clock pins may arrive early to give the read paths room, and they
stay inside the insertion bound.

Each column's flow balances its tree on the routed estimate and again in its
ECO rounds and both last rounds on the extracted wires, timed with the constraint set's
``sg13g2_buf_4`` on its ``core_clk`` pin, whose one load is the clock input
buffer (section Boundary conditions). A leaf whose mean arrival
lies more than 0.10 ns (routed estimate) or 0.16 ns (ECO rounds) below the
98th percentile of the leaf means gets a buffer, and in the ECO rounds a leaf that its balance buffer took
more than 0.05 ns above that percentile loses the buffer.

Scan
~~~~

Flip-flops are swapped for scan flip-flops after the floorplan, and the
chains are stitched by placement. A chain never mixes clock domains and never
ends on the first stage of a synchronizer. Each column has 8 chains, and the
array threads its 8 core chains in series through the four columns, which
keeps the longest chain under about 1,400 flip-flops. The register port front
end has its own chain on ``reg_clk``. Outside ``test_mode`` the array's
``scan_out`` pins are driven low, so in ``func`` they carry no path.

Sizes and margins
-----------------

The figures in this section are the first estimate, made before synthesis at
22 um\ :sup:`2` per cell with scan flip-flops included. They are recomputed
from the first synthesis, and the outlines are locked at RTL freeze.

Column outline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Arithmetic
     - Result
   * - Standard cells
     - 16,500 x 22 um\ :sup:`2`
     - 363,000 um\ :sup:`2`
   * - Context memory
     - 685.5 x 219.8 um
     - 150,673 um\ :sup:`2`
   * - Operand banks
     - 2 x 416.6 x 191.3 um
     - 159,391 um\ :sup:`2`
   * - Cells and macros
     -
     - 673,064 um\ :sup:`2`
   * - Core area at 52%
     - 673,064 / 0.52
     - 1,294,354 um\ :sup:`2`
   * - Width
     - 685.5 + 2 x 17 um (context memory and halo)
     - 719.5, rounded to 720 um
   * - Height
     - 1,294,354 / 720
     - 1,797.7, rounded to 1,800 um
   * - Utilization at 720 x 1,800 um
     - 673,064 / 1,296,000
     - 51.9%

Array outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Arithmetic
     - Result
   * - Top's own cells
     - 14,000 x 22 um\ :sup:`2`
     - 308,000 um\ :sup:`2`
   * - Sample buffers
     - 2 x 784.5 x 191.3 um
     - 300,150 um\ :sup:`2`
   * - Program memory
     - 416.6 x 191.3 um
     - 79,696 um\ :sup:`2`
   * - Cells and macros
     -
     - 687,845 um\ :sup:`2`
   * - Die width
     - 4 x 720 + 3 x 20 (channels) + 2 x 20 (margins) um
     - 2,980 um
   * - Keep-out side
     - about a sixth of the height, 2,320 / 6 = 387 um
     - 385 um
   * - Band area at 50%
     - 687,845 / 0.50 + 385\ :sup:`2`
     - 1,523,915 um\ :sup:`2`
   * - South band height
     - 1,523,915 / 2,980
     - 511, taken as 510 um
   * - Die height
     - 510 + 1,800 + 10 (north margin) um
     - 2,320 um
   * - Utilization of the band
     - 687,845 / (2,980 x 510 - 385\ :sup:`2`)
     - 50.1%
   * - Aspect
     - 2,980 / 2,320
     - 1.28
   * - Gap between keep-out and columns
     - 510 - 385 um
     - 125 um

The estimate took a north margin of 10 um because the north edge has no pins
and no supply feed. The floorplan keeps the 20 um of the side margins there
as well. The gap above the keep-out carries the ``so_`` route and pins.

Utilization is standard-cell plus macro area over core area, measured at the
floorplan from the synthesized netlist. For the column the core area is the
column outline. For the array it is the south band less the keep-out, and
only the top's own cells and macros count, not the columns.

Recomputed from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis gave 20,880 column cells (271,283 um\ :sup:`2` of
standard cells) and 7,433 cells of the top's own logic (143,021 um\ :sup:`2`),
so the average cell is about 13 um\ :sup:`2` instead of 22. The outlines were
recomputed at the same utilization targets. The context memory is turned, so
the column width follows from the 1:2.5 aspect instead of the memory's length.
The keep-out stays a sixth of the die height.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - First estimate
     - Recomputed
   * - Column cells and macros
     - 673,064 um\ :sup:`2`
     - 581,347 um\ :sup:`2`
   * - Column outline
     - 720 x 1,800 um (1:2.5)
     - 678.24 x 1,680 um (1:2.48)
   * - Top's own cells and macros
     - 687,845 um\ :sup:`2`
     - 522,874 um\ :sup:`2`
   * - South band
     - 510 um
     - 418 um
   * - Keep-out
     - 385 um
     - 354 um
   * - Die
     - 2,980 x 2,320 um (1.28:1)
     - 2,813 x 2,124 um (1.32:1)
   * - Gap between keep-out and columns
     - 125 um
     - 69 um

The recomputed column is 1:2.48 and the die 1.32:1. The column width is
(581,347 / 0.52 / 2.5)\ :sup:`1/2` plus the two 4.8 um core margins, rounded
to the site, and the die width is four columns, three 20 um channels and two
20 um margins, with the channels rounded down to the 0.48 um track grid. The
south pins of ``u_column_3`` still lie west of the keep-out, so its crossbar
route runs straight north, and the ``so_`` output registers fill the rows
between the keep-out and the column.

Measured cell counts
~~~~~~~~~~~~~~~~~~~~

The planned counts of the levels table are replaced by those of the third
layout pass, counted by kind in the run record Cell kinds of the third pass.
A count is of placed standard cells without fill, antenna diodes included.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 14 12 30

   * - Level
     - Planned
     - Synthesis
     - Added in layout
     - Placed
     - Placed, release run
   * - Column
     - 16,500
     - 20,754
     - 7,224
     - 27,978
     - 29,331 (release 1.5 run, from 20,883 at synthesis; 29,332 on release 1.4)
   * - Array top's own cells
     - 14,000
     - 7,426
     - 5,186
     - 12,612
     - 13,793 (release 1.5 run; 13,764 on release 1.4)

``DPU_COUNT`` stays at 4. The throughput of 16 multiply-accumulates and one
sample in and out per cycle needs four DPUs in each of the four columns, and 3
would give 12 MACs per cycle. No function is added to the array top to reach
its estimate, and none is taken from the column to meet its own. The column
is over its estimate already at synthesis. The outlines were sized from the
synthesized area. The third pass was placed and routed at 720 x 1,580 um for
the column and 2,980 x 1,998 um for the die, and the fourth pass and the release run in the
recomputed outlines of 678.24 x 1,680 um and 2,812.96 x 2,124 um.

Most of the cells added in layout follow rules that hold in context as well.
These are the Liberty fanout limit of 8, which sign-off applies to every net
(725 column nets are over it at the floorplan and need at least 2,410
buffers, with the scan enable tree on top), a tie cell beside every tied
pin, the clock tree with its balance buffers, and the buffer that sign-off
requires at every switching port. The column's constraints are more
pessimistic than its context only in the minimum input delay of 0.0 ns,
which accounts for at most the 28 hold buffers on paths from an input port.
On the third pass the driving cell and the 10 fF load on the column's ports
reached no further than the port buffers. The column's outputs now carry
15 fF, and its inputs a driver with 1.0 ns at its own input (Boundary
conditions).

Port budgets
~~~~~~~~~~~~

One constraint set with a budget on every port serves all four column
instances, with no per-instance variant or exception. Every port delay, at
both levels, counts from the mean clock arrival at that level's registers, so
the insertion delay of the clock tree does not enter a budget and the skew
between the two sides does. The usable period is 8.70 - 0.26 = 8.44 ns.

A window transfer over three columns is split into a launch segment L (clock
to the DPU output register, through the own hop, to the edge), two
feedthroughs F, a capture segment C (edge, operand multiplexer, setup) and
three 20 um channels of about 0.03 ns. The targets are L = 1.6 ns, F = 1.4 ns
and C = 2.6 ns. A lane port carries two classes of path with a budget each,
and the feedthrough is a third.

.. list-table::
   :header-rows: 1
   :widths: 32 24 10 34

   * - Path class
     - Constraint
     - Value
     - Left for the column
   * - ``win_*_in`` to a register
     - input delay
     - 5.5 ns
     - C: 8.70 - 0.26 - 5.5 = 2.94 ns (2.6 ns plus 0.34 ns for skew and
       derate)
   * - register to ``win_*_out``
     - output delay
     - 6.5 ns
     - L: 8.70 - 0.26 - 6.5 = 1.94 ns (1.6 ns plus 0.34 ns)
   * - ``win_w_in`` to ``win_e_out``, ``win_e_in`` to ``win_w_out``
     - set_max_delay, 5.5 + 1.4 + 6.5 + 0.26
     - 13.66 ns
     - F = 1.4 ns

The feedthrough bound is the sum because the timer keeps both port delays in a
path-delay check. The arrival starts at the 5.5 ns input delay, and the
required time is the bound less the 6.5 ns output delay. The timer also takes
the 0.26 ns setup uncertainty off a path-delay check, and the transfer's budget
already holds it once in L and C, so the bound carries it. Without it the
column was held to 1.14 ns of feedthrough. Assembled from columns
that meet these budgets, the three-column path takes at most
1.94 + 2 x 1.4 + 2.94 + 3 x 0.03 = 7.77 ns, against 8.44 ns less 0.35 ns of
skew between columns (8.09 ns), which leaves about 0.3 ns for the derate on
data and clock. Shorter transfers have fewer feedthroughs and more slack.

These figures replace a first budget of 4.5 ns input and 5.5 ns output delay.
That budget left 1.3 ns spare in both L and C, so the same spare was given away
twice. A column closing L = 2.9 ns and C = 3.9 ns met it, yet the assembled
path took 2.9 + 2.8 + 3.9 + 0.09 = 9.7 ns against 8.44 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Budget outside
     - Reason
   * - column south edge (``xb_``, ``ctx_``, ``ctl_``)
     - 4.22 ns in and out
     - registered on both sides within 150 um of the edge, each side gets
       half of 8.44 ns
   * - array ``si_``
     - 3.5 ns
     - adjacent front end
   * - array ``so_``
     - 4.35 ns
     - framer across the die
   * - array ``reg_``
     - 18 ns of 40 ns
     - register port on ``reg_clk``
   * - scan ports of both levels
     - 16 ns of 40 ns in ``shift``, 18 ns for the column's ``scan_out``
     - tester; the last column's chains reach the array's pins through its
       test-mode gates, which take 2 ns of the tester's budget
   * - ``reg_clk`` to ``core_clk`` crossings, reset inputs
     - set_max_delay 8.70 ns
     - synchronized or held stable by the handshake

Minimum delays are 0 ns at every port, so each side meets hold on its own.

Second budget set
~~~~~~~~~~~~~~~~~

After the first flat extracted run (the per-port table of the first layout
of both levels, at slow in ``func``) the column budget was replaced once. A
south-edge or scan budget is the worst in-context figure over the four
instances plus 0.3 ns, rounded up to 0.05 ns. The 0.3 ns covers the
capacitance spread of the slow corner, which that run did not apply, and
later growth of the array's side. The lane budgets are unchanged, because
both sides of a lane are copies of the same column and the in-context figures
only confirm the split into L, F and C. The column's own share of the south
edge grows from 4.22 ns to 5.24 ns on inputs and 5.94 ns on outputs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 26

   * - Ports
     - First set
     - Second set
     - In context (first run)
     - Source of the figure
   * - south inputs (``xb_``, ``ctx_``, ``ctl_`` inputs, ``core_rst_n``)
     - 4.22 ns
     - 3.2 ns
     - 2.87 ns arrival
     - ``core_rst_n`` of ``u_column_2``
   * - south outputs (``xb_wvalid``, ``xb_wdata``, ``ctx_wready``, ``ctl_busy``)
     - 4.22 ns
     - 2.5 ns
     - 2.17 ns outside
     - ``ctx_wready`` of ``u_column_0``
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 4.22 ns
     - 3.65 ns
     - 3.34 ns arrival
     - ``scan_in[7]`` of ``u_column_2``
   * - ``scan_out``
     - 4.22 ns
     - 2.9 ns
     - 2.59 ns outside
     - ``scan_out[5]`` of ``u_column_0``
   * - ``win_*_in`` to a register
     - 5.5 ns
     - 5.5 ns
     - 5.31 ns arrival
     - ``win_e_in[10]`` of ``u_column_0``
   * - register to ``win_*_out``
     - 6.5 ns
     - 6.5 ns
     - 5.62 ns outside
     - ``win_w_out[10]`` of ``u_column_3``
   * - lane feedthrough
     - 1.4 ns
     - 1.4 ns
     - 1.39 ns
     - ``win_w_in[41]`` of ``u_column_2``

The column constraints (``constraints/column_func.sdc``) and the column's
sign-off configuration hold the second set. The per-port table compares
each port and path class of every instance with it.

Boundary conditions
~~~~~~~~~~~~~~~~~~~

The column is closed alone, so its constraint set states the boundary that
its four instances see. Every data pin of the column has a ``sg13g2_buf_4``
beside it on both sides of the edge. Inside the column these are its own
port buffers, which stand at their pins. Outside they are the neighbour's
port buffers across a lane channel, or the array's boundary buffers on the
south edge. Each buffer is sized once and kept from repair, so the driving
cell and the load of every pin are known before either level is built.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Item
     - Value
     - Derivation
   * - driving cell of every data input
     - ``sg13g2_buf_4``
     - the cell on the other side of the pin
   * - transition at that driver's input
     - 1.0 ns
     - the data transition limit, which the other side meets
   * - load on every output
     - 15 fF
     - a ``sg13g2_buf_4`` input (3.5 fF at slow), the 20 um channel and the
       pin stubs (about 6 fF), with about half again for growth
   * - data transition limit, both levels
     - 1.0 ns
     - about a ninth of the 8.70 ns period, inside the 0.019 to 2.51 ns
       that the kit's Liberty tables span, so no delay is read from the
       widest table step
   * - clock transition limit, both levels
     - 0.3 ns
     - the tree's own buffers meet it at slow, and sign-off holds clock
       pins to 150 ps at typical

The clock pin keeps a ``sg13g2_buf_4`` driver without an input transition,
and sign-off holds the column to it: its ``sdc`` check allows a port driver
of drive 8 at most, and a named entry can only tighten the one for every
port. In context a ``sg13g2_buf_16`` of the array's clock trunk drives each
column's ``core_clk`` pin from the trunk's spine, 25 um below the pin row
(section Clock structure). Either driver sees one load, the column's clock
input buffer beside the pin, which drives the wire of about 1 mm to the
roots of the column's macro and register trees. The column's flow, sign-off,
the views, the hand-off and the own checks all time the pin with the
``sg13g2_buf_4``. The clock-path transition limit applies at every clock pin
both in context and in the column alone under its own constraint set, and
the own clock-slew check measures both.

The column's timing views are written without drivers, because the model
would add the driver's delay to every arc. On a lane, the port buffers at both
pins leave only the hop multiplexer between them. Its own cell is weak, so it
is placed at the lane's height beside the output buffer, and the input
buffer drives the straight wire across the column.

The array holds its side of every column pin to the column's budget while it
is built. An implementation-only constraint file bounds the path from the
array's registers to each input boundary buffer's output by the input
budget, and the path from each output boundary buffer's input to the array's
registers by the output budget, both counted from the mean clock arrival at
the array's registers. Sign-off and the per-port table read the array's
constraint set without it.

Clock budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Insertion (slow)
     - Skew
     - Notes
   * - column tree, from its pin
     - at most 2.3 ns
     - 0.25 ns
     - inside one column
   * - array trunk, from the array pin to the column pins
     - at most 2.5 ns
     - 0.1 ns spread
     - between column pins
   * - both levels, every register
     - at most 5.1 ns
     - 0.6 ns
     - the requirement

A column register is reached within 2.5 + 2.3 = 4.8 ns, which leaves 0.3 ns of
the 5.1 ns bound for the array's own registers, which are delayed to the
columns' mean latency. Registers of two different columns differ by at most
0.25 + 0.1 = 0.35 ns, the figure used in the window budget. The array's own
registers must stay within 0.3 ns of the columns' mean latency to keep the
whole within 0.6 ns.

IR drop
~~~~~~~

The static IR-drop limit is 3% per rail. A column's drop adds to the array's
drop at the column's supply pins, so the limit is shared out as 1.5% inside
the column, from its TopMetal1 pins to its cells, and 1.5% in the array, from
the die edge to the column pins and to the top's own cells. The two figures
are summed at every column instance.
