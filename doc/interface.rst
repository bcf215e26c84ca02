Villarrica-CGRA interface specification
=======================================

The array takes I/Q samples from the decimation front end on the ``si_``
stream, passes them through the four columns under the control of the
sequencer, and delivers the results on the ``so_`` stream to the downlink
framer. A host programs it through the register port, which reaches the
control registers, the program memory, the sample buffers and the column
context memories. This document gives everything seen at the ports of the
array and of the column partition, the registers, the record and context
formats, and the outcome wherever two requests can meet on one address or
resource. Internal structure and timing budgets are in the Villarrica-CGRA
specification.

Every functional input of the array is sampled on the rising edge of its
clock, and every functional output of the array is driven from a register. A sample is 32 bits, with I in
bits 31:16 and Q in bits 15:0, both two's complement. A sample word is 64 bits
and holds sample 2j in bits 31:0 and sample 2j + 1 in bits 63:32.

Array ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 16 41

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 8.70 ns
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 40 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - register port reset, active low
   * - ``si_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - input sample valid
   * - ``si_data``
     - in
     - 32
     - ``core_clk``
     - west
     - input sample
   * - ``si_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - the array can take a sample
   * - ``so_valid``
     - out
     - 1
     - ``core_clk``
     - east, above the keep-out
     - output sample valid
   * - ``so_data``
     - out
     - 32
     - ``core_clk``
     - east, above the keep-out
     - output sample
   * - ``so_ready``
     - in
     - 1
     - ``core_clk``
     - east, above the keep-out
     - the framer can take a sample
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - access request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - 1 in scan, bypasses reset synchronizers and clock gates
   * - ``scan_in``
     - in
     - 9
     -
     - south
     - chains 0 to 7 on ``core_clk`` through the four columns, chain 8 on
       ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - south
     - chain outputs, 0 outside ``test_mode``

In the functional mode ``scan_en`` and ``test_mode`` are 0.

Column ports
------------

The column ``cgra_column`` is placed as ``u_column_0`` to ``u_column_3``, west
to east. Every south-edge port other than the test ports is registered in the
column at the edge, and likewise in the array. In the column a port buffer
stands between such a pin and its register, and in the array a boundary
buffer stands beside the pin. The lane ports are not
registered: ``win_*_in`` passes through the hop multiplexers and into the
operand multiplexers, and ``win_*_out`` comes from the hop multiplexers. Lane
``k`` of a 64-bit lane port is bits 16k + 15 to 16k.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 10 60

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - south
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - south
     - synchronized core reset from the array, through the column's reset
       pipeline register
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - as at the array
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     - scan chains
   * - ``win_w_in``
     - in
     - 64
     - west
     - eastbound lanes from the west neighbour
   * - ``win_e_out``
     - out
     - 64
     - east
     - eastbound lanes to the east neighbour
   * - ``win_e_in``
     - in
     - 64
     - east
     - westbound lanes from the east neighbour
   * - ``win_w_out``
     - out
     - 64
     - west
     - westbound lanes to the west neighbour
   * - ``xb_rvalid``, ``xb_rdata``
     - in
     - 1, 64
     - south
     - sample word from the crossbar, from the array's spine register
   * - ``xb_wvalid``, ``xb_wdata``
     - out
     - 1, 64
     - south
     - result word to the crossbar, from the column output register
   * - ``ctx_wvalid``
     - in
     - 1
     - south
     - context memory write
   * - ``ctx_waddr``
     - in
     - 9
     - south
     - word address {context[6:0], word[1:0]}
   * - ``ctx_wdata``
     - in
     - 32
     - south
     - context word
   * - ``ctx_wready``
     - out
     - 1
     - south
     - the write queue holds at most one entry
   * - ``ctx_switch``, ``ctx_switch_id``
     - in
     - 1, 7
     - south
     - one-cycle command to load context ``ctx_switch_id`` and make it
       active
   * - ``ctl_run``
     - in
     - 1
     - south
     - issue enable, equal to ``CTRL.run``
   * - ``ctl_busy``
     - out
     - 1
     - south
     - a switch is in progress

In the array ``u_column_c.win_e_out`` drives ``u_column_c+1.win_w_in`` and
``u_column_c+1.win_w_out`` drives ``u_column_c.win_e_in``. The inputs
``u_column_0.win_w_in`` and ``u_column_3.win_e_in`` are tied to 0, and
``u_column_0.win_w_out`` and ``u_column_3.win_e_out`` are left open. Core
scan chain i runs through the array's own flip-flops, then ``scan_in[i]`` of
``u_column_0`` to ``scan_out[i]`` of ``u_column_3``, and leaves on
``scan_out[i]`` gated by ``test_mode``.

Sample streams
--------------

A sample moves on ``si_`` or ``so_`` at each rising edge of ``core_clk`` at
which valid and ready are both 1. Both streams run at up to one sample per
cycle.

The array does not require ``si_valid`` to be held until a transfer.
``si_ready`` is a register and does not depend on ``si_valid`` in the same
cycle. It is 1 when the skid buffer, the packer and the word queue together
can take another sample. The array pairs the input samples in arrival order
into sample words for the in-buffer, the first sample of each pair in bits
31:0.

Once ``so_valid`` is 1, the array holds it and ``so_data`` until the
transfer. ``so_ready`` may change in any cycle. The output samples are the
words of the out-buffer in order, low sample first.

``si_ready`` and ``so_valid`` follow the occupancy of the stream queues, not
the slot timing. A stolen buffer slot (see Sample buffers and crossbar) costs its stream
one buffer access, which is two samples. At full rate the stream therefore
sees two cycles of ``si_ready`` or ``so_valid`` at 0 for each stolen slot,
not necessarily adjacent, and no sample is lost or repeated.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds them stable while ``reg_req`` is 1.
2. The array performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host lowers ``reg_req``.
4. The array lowers ``reg_ack``. The host may raise ``reg_req`` again only
   after it has seen ``reg_ack`` at 0, and the array accepts the new request
   once the core has returned to idle, as stated below.

The front end accepts a request at the first rising edge of ``reg_clk`` at
which ``reg_req`` is 1, no reset and no copy of a reset is in effect, and the
returning acknowledge is 0. Seen from the pins that is at most 5 ``reg_clk``
cycles after the later of ``reg_req`` rising and a reset pin rising.
``reg_ack`` then rises within 12 ``reg_clk`` cycles of the acceptance, and it
falls within 8 ``reg_clk`` cycles of ``reg_req`` falling. Every address is
acknowledged, including unmapped ones.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome at the register port
   * - ``reg_rst_n`` alone
     - ``reg_ack`` is 0 and no request is accepted. An access that the core
       had already sampled is performed whole and is not acknowledged. An
       access that the core had not sampled is never performed. After the
       reset, the first request is accepted and performed normally.
   * - ``core_rst_n`` alone, request accepted and not yet acknowledged
     - never replayed. After the core reset ends, ``reg_ack`` rises once with
       ``reg_rdata`` = 0, and the array then waits for ``reg_req`` = 0. A
       write in such an access may or may not have taken effect.
   * - ``core_rst_n`` alone, access already acknowledged
     - completes normally. ``reg_ack`` stays 1 until ``reg_req`` falls.
   * - ``core_rst_n`` alone, request raised during the reset
     - not accepted until the core reset has ended, then performed normally
   * - both resets
     - ``reg_ack`` is 0. The first request after both have ended is accepted
       and performed normally.

Register map
------------

Registers are 32-bit words at 16-bit word addresses. Unused bits read 0, and
writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x5643_4741
   * - 0x0001
     - CTRL
     - RW
     - control bits, table below
   * - 0x0002
     - STATUS
     - RO
     - status bits, table below
   * - 0x0003
     - SEQ_START
     - RW
     - bits 8:0, first record of the program
   * - 0x0004
     - SEQ_PC
     - RO
     - bits 8:0, address of the program word being fetched or run, kept
       when the sequencer stops
   * - 0x0005
     - DPU_COUNT
     - RO
     - ``DPU_COUNT`` (4)
   * - 0x0006
     - IN_COUNT
     - RO
     - bits 9:0, words in the in-buffer FIFO (0 to 512)
   * - 0x0007
     - OUT_COUNT
     - RO
     - bits 9:0, words in the out-buffer FIFO (0 to 512)
   * - 0x0008
     - SAMPLES_IN
     - RO
     - ``si_`` transfers since reset or clear, wrapping at 2\ :sup:`32`
   * - 0x0009
     - SAMPLES_OUT
     - RO
     - ``so_`` transfers since reset or clear, wrapping at 2\ :sup:`32`
   * - 0x000A
     - STEALS
     - RO
     - stream slots taken by the register port since reset or clear
   * - 0x1000 to 0x11FF
     - PROGRAM
     - RW
     - program memory word at address bits 8:0
   * - 0x2000 to 0x23FF
     - BUFFER0
     - RW
     - buffer 0 word at address bits 9:1, half at bit 0 (0: bits 31:0,
       1: bits 63:32)
   * - 0x2400 to 0x27FF
     - BUFFER1
     - RW
     - buffer 1, as BUFFER0
   * - 0x4000 to 0x47FF
     - CONTEXT
     - WO
     - context memory of column address bits 10:9, word at address bits 8:0.
       Reads return 0.
   * - any other
     -
     -
     - reads return 0, writes are ignored

.. list-table:: CTRL
   :header-rows: 1
   :widths: 8 12 80

   * - Bit
     - Name
     - Meaning
   * - 0
     - start
     - write 1: load the sequencer PC from SEQ_START and run. Reads 0.
   * - 1
     - abort
     - write 1: stop the sequencer at once. Reads 0.
   * - 2
     - clear
     - write 1: empty both FIFOs and the stream queues, clear SAMPLES_IN,
       SAMPLES_OUT, STEALS and STATUS.overrun. A sample already offered on
       ``so_`` stays until its transfer. Reads 0.
   * - 3
     - swap
     - 0: buffer 0 is the in-buffer and buffer 1 the out-buffer. 1: the
       reverse.
   * - 4
     - stream
     - crossbar reads from the in-buffer are enabled
   * - 5
     - run
     - drives ``ctl_run`` of every column

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 14 78

   * - Bit
     - Name
     - Meaning
   * - 0
     - seq_busy
     - the sequencer is running
   * - 1
     - seq_wait
     - the sequencer is waiting inside a WAIT, SWITCH, REWRITE or STREAM
       record
   * - 2
     - column_busy
     - ``ctl_busy`` of at least one column is 1
   * - 3
     - overrun
     - a result word was dropped. Sticky, cleared by CTRL.clear.
   * - 4
     - bad_record
     - the sequencer stopped on an undefined opcode. Cleared by CTRL.start.

A core reset sets every register to 0 except ID and DPU_COUNT. A register
write to CTRL in the same cycle as a record that changes CTRL wins.

Sequencer records
-----------------

The program memory holds 512 words of 32 bits. CTRL.start sets the PC to
SEQ_START and runs records in order until HALT, abort or an undefined opcode.
The word after address 511 is the one at 0. The opcode is in bits 31:28 of a
record's first word, and unused fields are written 0.

.. list-table::
   :header-rows: 1
   :widths: 6 10 7 37 40

   * - Op
     - Name
     - Words
     - Fields
     - Action
   * - 0
     - HALT
     - 1
     -
     - stop, ``seq_busy`` = 0
   * - 1
     - WAIT
     - 1
     - 23:0 cycles
     - wait that many core cycles
   * - 2
     - LOOP
     - 1
     - 15:0 count, 24:16 end
     - run records PC + 1 to end, inclusive, count times. Count 0 skips to
       end + 1. end is the address of the body's last word. A body must not
       run from address 511 to 0. There is one loop level, and a LOOP inside
       a body restarts the loop state.
   * - 3
     - SWITCH
     - 2
     - w0 3:0 column mask. w1 6:0 id0, 14:8 id1, 22:16 id2, 30:24 id3, other
       bits 0
     - send ``ctx_switch`` with its id to each selected column in one cycle,
       then wait until every selected column reports ``ctl_busy`` = 0
   * - 4
     - REWRITE
     - 5
     - w0 3:0 column mask, 14:8 context. w1 to w4 context words 0 to 3
     - write word i to address {context, i} of each selected column, holding
       while any selected column's ``ctx_wready`` is 0
   * - 5
     - STREAM
     - 1
     - 15:0 count, 16 run, 17 swap
     - set CTRL.run to bit 16, CTRL.swap to bit 17 and CTRL.stream to 1. With
       count > 0, wait until count crossbar reads have been made from the
       record's start, then set CTRL.stream to 0. With count = 0, go on at
       once with the stream left on.
   * - 6 to 15
     -
     - 1
     -
     - stop, STATUS.bad_record = 1

An abort takes effect in the next cycle, also inside a record. Context words
already written stay written, and a switch already sent completes in its
column.

Column context
--------------

A context is 128 bits, four 32-bit words, with word w in bits 32w + 31 to
32w. The context memory of a column holds 128 contexts at word address
{context[6:0], word[1:0]}. Bits 79:0 hold one 20-bit field per DPU, DPU d at
bit 20d.

.. list-table:: Field of DPU d (offset from bit 20d)
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Name
     - Meaning
   * - 4:0
     - opa_sel
     - operand A source (table of operand sources)
   * - 9:5
     - opb_sel
     - operand B source
   * - 12:10
     - op
     - 0 NOP, 1 MAC, 2 MUL, 3 ADD, 4 SUB, 5 SHL, 6 SHR, 7 PASS
   * - 13
     - swap
     - on odd phases an operand A select of 10 to 13 takes the other register
       file (10 and 12 exchange, 11 and 13 exchange)
   * - 14
     - drive_e
     - this column drives eastbound lane d with DPU d's output register
   * - 15
     - drive_w
     - this column drives westbound lane d with DPU d's output register
   * - 19:16
     - rf_addr
     - read address field of register-file read port d

.. list-table:: Column fields
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Name
     - Meaning
   * - 95:80
     - imm
     - immediate operand
   * - 99:96
     - shift
     - output arithmetic right shift, 0 to 15, with rounding
   * - 103:100
     - glen
     - group length L = 2\ :sup:`glen` ops (1 to 32768)
   * - 104
     - stream
     - 0: free-run issue. 1: stream issue, one op per sample written.
   * - 106:105
     - rf_wmode
     - 0: no write. 1: samples from the crossbar. 2: results, RF0 from
       output 0 and RF1 from output 1. 3: results, RF0 from output 2 and RF1
       from output 3.
   * - 108:107
     - bank_mode
     - 0: idle. 1: read at bank_base + phase. 2: load from the crossbar.
       3: read at bank_base.
   * - 117:109
     - bank_base
     - bank word address
   * - 121:118
     - trigger
     - stream mode: sample count at which the first group starts
   * - 122
     - xb_send
     - send each group's result word to the crossbar
   * - 127:123
     -
     - reserved, written 0, ignored

Register-file read port 0 is RF0 read A, port 1 is RF0 read B, port 2 is RF1
read A and port 3 is RF1 read B.

.. list-table:: Operand sources
   :header-rows: 1
   :widths: 14 86

   * - Select
     - Source
   * - 0
     - zero
   * - 1
     - imm
   * - 2 to 5
     - ``win_w_in`` lanes 0 to 3 (eastbound, from the west neighbour)
   * - 6 to 9
     - ``win_e_in`` lanes 0 to 3 (westbound, from the east neighbour)
   * - 10 to 13
     - register-file read ports 0 to 3
   * - 14 to 17
     - bank 0 bits 15:0, bank 0 bits 31:16, bank 1 bits 15:0, bank 1 bits
       31:16
   * - 18 to 21
     - crossbar input register lanes 0 to 3 (bits 16k + 15 to 16k). The
       register keeps the last word captured.
   * - 22 to 25
     - DPU output registers 0 to 3 of the same column
   * - 26 to 31
     - zero

Operations
~~~~~~~~~~

Operands a and b are 16-bit signed, and acc is the 40-bit accumulator, which
wraps modulo 2\ :sup:`40`. The first op of a group is the one at phase 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Op
     - Result
   * - NOP
     - acc unchanged
   * - MAC
     - acc = a b, on the first op of a group, otherwise acc = acc + a b
   * - MUL
     - acc = a b
   * - ADD
     - acc = a + b
   * - SUB
     - acc = a - b
   * - SHL
     - acc = a, sign-extended, shifted left by b[3:0]
   * - SHR
     - acc = a, sign-extended, shifted right arithmetically by b[3:0]
   * - PASS
     - acc = a, sign-extended

When the last op of a group, NOP included, has reached acc, the DPU output
register takes v = acc if shift = 0, or v = (acc + 2\ :sup:`shift-1`) >>
shift, computed arithmetically in 41 bits without wrapping, and then saturated
to the range -32768 to 32767. The accumulator takes the first op of the next
group in the same cycle, so groups follow back to back without a lost slot.
The four DPU output registers of a column update together.

Issue and phase
~~~~~~~~~~~~~~~

In free-run mode a column issues one op per cycle while ``ctl_run`` is 1. In
stream mode it issues one op in each cycle in which a sample is written to its
register files (``rf_wmode`` = 1), while ``ctl_run`` is 1 and once the sample
count has reached ``trigger``. The sample count counts samples written since
the last switch, the first being number 0, so the first op is issued with the
write of sample number ``trigger``. Samples are written in stream mode before
the trigger and with ``ctl_run`` = 0 as well.

The phase p counts issued ops modulo L, starting at 0 at each switch. Phase 0
is the first op of a group and phase L - 1 the last. The tap index is
k = p[4:1].

Register files
~~~~~~~~~~~~~~

A crossbar word captured in the column input register (``xb_rvalid``) has its
low sample (bits 31:0) written in the next cycle and its high sample (bits
63:32) in the cycle after, when ``rf_wmode`` is 1. Words arrive at most one
every two cycles. A sample writes I (bits 31:16) to RF0 and Q (bits 15:0) to
RF1 at the write pointer wp, and wp then advances by 1 modulo 16. The write
pointer is 0 after reset and is not changed by a switch.

In stream mode read port d uses address (s0 - k + rf_addr[d]) mod 16, where s0
is the value of wp in the issue cycle of the group's first op, which is the
slot being written then. In free-run mode it uses rf_addr[d]. A read sees the
register files as they were before a write in the same cycle.

With ``rf_wmode`` 2 or 3 the register files take the chosen outputs at wp on
the edge after the output registers update, the edge at which a send raises
``xb_wvalid``, and wp advances by 1.

Operand banks
~~~~~~~~~~~~~

Both banks use one address. With ``bank_mode`` 1 each issued op reads word
bank_base + p[8:0] (mod 512), and with mode 3 it reads bank_base. With mode 2
each captured crossbar word n, counted from 0 at the switch, writes bits 31:0
to bank 0 and bits 63:32 to bank 1 at bank_base + n (mod 512). In modes 0 and
2 the banks are not read, and operand selects 14 to 17 keep the words of the
last read of each bank (undefined before the first read), whatever is
written meanwhile.

Operand timing
~~~~~~~~~~~~~~

The operand registers capture the operands of an op at the end of the third
cycle after its issue cycle. Register-file and bank operands are those read
for that op. Lane, immediate, crossbar input and DPU output operands are the
values present in that third cycle. The result of a group appears in the DPU
output registers seven cycles after the issue of its last op, and with
``xb_send`` the column sends {out3, out2, out1, out0} on ``xb_wdata`` (out d
in bits 16d + 15 to 16d) with ``xb_wvalid`` for one cycle, one cycle after the
output registers update.

Window lanes
~~~~~~~~~~~~

For every lane k, ``win_e_out[k]`` = drive_e[k] ? out[k] : ``win_w_in[k]``
and ``win_w_out[k]`` = drive_w[k] ? out[k] : ``win_e_in[k]``, where out[k] is
the column's DPU output register k. An operand on an eastbound lane k
therefore sees the output register k of the nearest column to the west that
drives that lane, or 0 if none does, and likewise westbound. A transfer takes
one cycle, from an output register to an operand register up to three columns
away.

Context switch
~~~~~~~~~~~~~~

A ``ctx_switch`` command, once captured in the column input register, starts a
load of words {id, 0} to {id, 3} from port B on four consecutive cycles into
the shadow register. In the cycle after the last word has reached the shadow,
the shadow is copied to the active context, the phase and the sample count
restart at 0, the ops in flight are discarded and the next op issued is the
first of a group. The accumulators and the output registers keep their values.
``ctl_busy`` is 1 from the capture of the command up to and including the copy
cycle. A switch command that arrives while ``ctl_busy`` is 1 is ignored.

Context memory writes
~~~~~~~~~~~~~~~~~~~~~

A ``ctx_`` write is captured in the column input register and enters a
four-entry queue in order. The queue head is written through port A in the
cycle in which it is at the head, unless the shadow load reads the same word
through port B in that cycle, in which case it is held for one cycle.
``ctx_wready`` is a register and is 1 when the queue holds at most one entry.
The sender may have up to three writes in flight after ``ctx_wready`` falls,
so the queue never overflows if the sender issues no write while it sees
``ctx_wready`` = 0.

A word's read cycle is the cycle in which port B reads it, and a write is
performed in the cycle in which port A writes it. At the column ports, a write
presented in cycle *m* is performed at the end of cycle *m* + 2, or *m* + 3 if
it is held, and a switch presented in cycle *m* reads word *w* at the end of
cycle *m* + 2 + *w*. A write presented in the same cycle as a switch therefore
meets the read of word 0, and one presented three cycles after it meets the
read of word 3.

After reset the active and shadow contexts are 0 (every DPU NOP, free-run,
group length 1), the output registers, register files and wp are 0, and no op
is in flight.

Sample buffers and crossbar
---------------------------

Buffer 0 and buffer 1 are 512 words of 64 bits, used as circular FIFOs, one in
the input role and one in the output role as CTRL.swap selects. Each FIFO has
a write pointer, a read pointer and a count from 0 to 512. CTRL.clear and a
core reset empty both FIFOs and the stream queues and set every FIFO pointer
to word 0. Clear does not reach the crossbar registers or the columns, so it
is written while the crossbar is idle.

A slot toggle, even in the first cycle after reset, gives even cycles to the
stream port of each buffer and odd cycles to the crossbar:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Slot
     - In-buffer
     - Out-buffer
   * - even
     - written from the ``si_`` word queue, when the FIFO is not full
     - read into the ``so_`` unpacker queue, when the FIFO is not empty and
       the queue has room
   * - odd
     - read for the columns (crossbar read)
     - written from a column holding register (crossbar write)

A crossbar read is made in an odd slot when CTRL.stream is 1, the in-buffer
FIFO holds a word, and the out-buffer FIFO has at least 8 free words beyond
the words in flight toward it (words sent by a column and still in a spine or
holding register). The word reaches the input registers of all four columns
together, 4 cycles after its buffer access, with ``xb_rvalid``. A STREAM
record with a count stops after that many reads.

A result word from a column passes its spine register into that column's
holding register. In each odd slot in which the out-buffer FIFO is not full,
the lowest-numbered occupied holding register is written to the FIFO, and a
holding register waits while the FIFO is full.

A register access to a buffer addresses a word directly and does not move
the FIFO pointers. A write changes only the addressed 32-bit half.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - buffer slot
     - stream port and crossbar
     - never meet, because the stream port has the even slots and the
       crossbar the odd slots
   * - buffer slot
     - register port and the slot's owner
     - the register access takes the next slot of that buffer that its owner
       leaves unused. If none comes within 16 core cycles of the request
       reaching the buffer, it takes the next stream (even) slot, and STEALS
       counts it. The stream loses two samples of capacity for each stolen
       slot (see Sample streams). A crossbar slot is never stolen.
   * - buffer word
     - register access and FIFO traffic on the same word
     - each access is whole and takes place in its own slot, and the later
       one stands. The order between them is free, so a test does not rely
       on it while the FIFO is in use.
   * - program memory
     - sequencer fetch and register access
     - the register access takes a cycle in which the sequencer does not
       fetch. After 16 cycles of waiting the sequencer is held for one cycle.
       A fetch sees a word whole, old or new, and the order is free. Each word
       of a record is taken as of its own fetch cycle.
   * - context memory word
     - port A write and a shadow load reading the same word in the same cycle
     - the write is held for one cycle, so the shadow receives the word as it
       was before the write
   * - loading context
     - write to a word of the context being loaded
     - each word reaches the shadow as of its own read cycle. A write
       performed before that cycle is seen, and one performed in or after it
       is not.
   * - active context
     - rewrite of the context that is active
     - no effect until the next switch to that context
   * - context memory
     - register-port CONTEXT write and a REWRITE record
     - the register write waits while a REWRITE record is in progress and is
       performed between records, so it never splits a record's four words.
       Of two writes to one word the later stands, and from the host's side
       the order against a record is free.
   * - context memory
     - acknowledged CONTEXT write and a later register access
     - the write is in the context memory before any later register access
       takes effect, because the acknowledge needs at least two ``reg_clk``
       cycles to return
   * - ``ctx_`` queue
     - write while ``ctx_wready`` is 0
     - up to three writes in flight are taken. A sender that writes on while
       it sees ``ctx_wready`` = 0 breaks the rule, and the outcome is not
       defined.
   * - column switch
     - ``ctx_switch`` while ``ctl_busy`` is 1
     - ignored
   * - CTRL
     - register write and a record that changes CTRL in the same cycle
     - the register write wins
   * - holding register
     - a column's next result word while its holding register is occupied
     - the word is dropped and STATUS.overrun is set. This is a program error,
       since the FIR program sends one word every two cycles at most.
   * - register files
     - read and write of one slot in the same cycle
     - the read sees the value before the write
   * - register port
     - request during either reset
     - as in the table under Register port, Resets. An interrupted access is
       never replayed.
   * - CTRL.swap
     - change while a FIFO holds words
     - not defined. Swap is changed only while both FIFOs are empty and no
       crossbar word is in flight.

Resets
------

Each reset pin is held low for at least 200 ns (5 ``reg_clk`` cycles) with
both clocks running, alone or together with the other. Assertion and release
are synchronized in each domain, so the logic of a domain enters reset two or
three edges of its clock after the pin falls and leaves it two or three edges
after the pin rises. The columns follow the array's core logic by one core
cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Port
     - During a core reset
     - During a register reset
   * - ``si_ready``
     - 0
     - unchanged
   * - ``so_valid``
     - 0
     - unchanged
   * - ``reg_ack``
     - 0 for new requests, 1 held for an access already acknowledged
     - 0
   * - ``scan_out``
     - 0 outside ``test_mode``
     - 0 outside ``test_mode``
   * - column ``ctx_wready``, ``ctl_busy``, ``xb_wvalid``
     - 0
     - unchanged

A core reset keeps the contents of every SRAM, including the buffers, whose
FIFOs then read as empty, and the program and context memories. A register
reset does not disturb the core. The first access after either reset ends is
performed normally, including an access whose request is raised in the first
``reg_clk`` cycle after the release.
