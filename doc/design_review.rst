Villarrica-CGRA design review
=============================

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it and recomputing its budgets. Only
faults shown with a failing case are kept. Cases R1 to R13 come from the first
review and S1 to S6 from a second review of the plan. Each fix is
part of the Villarrica-CGRA specification or the Villarrica-CGRA interface
specification. Runs are testbench runs selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - One input delay per lane port cannot serve both forwarded and captured
       lanes. A lane launched in ``u_column_0`` reaches ``u_column_3`` at
       about 4.5 ns, while the same lane must meet ``u_column_1``'s operand
       registers, which require it at that column's ``win_w_in`` by about
       3.0 ns.
     - serious
     - Lane ports are budgeted by path class (to a register, from a register,
       feedthrough), and each class is compared with its own figure.
     - per-port budget table, after the first flat extracted run and the
       rebudget
   * - R2
     - A feedthrough bound written as F alone fails by about 10 ns, because
       the timer keeps the input delay in the arrival and takes the output
       delay off the required time of a path-delay check.
     - serious
     - The bound is input delay + F + output delay, with its reason, now
       5.5 + 1.4 + 6.5 = 13.4 ns, which leaves exactly F in the column.
     - column placement timing report, with a lane feedthrough path and its
       slack against F
   * - R3
     - At full stream rate every slot of both buffers is used, so a register
       access to a buffer never gets a slot and ``reg_ack`` never rises.
     - serious
     - The register port takes any slot its owner leaves free, and after 16
       core cycles the next stream slot. The cost to the stream is given
       under S5.
     - regport run, with buffer accesses during the full-rate workload
   * - R4
     - Scan shift clears the columns. The column reset pipeline register is a
       scan flop, so a 0 shifted into it resets the column, and a 0011 chain
       pattern comes out as zeros.
     - serious
     - Every reset synchronizer and reset pipeline register, in the array and
       in each column, is bypassed in ``test_mode`` by a wrapped multiplexer.
     - scan shift simulation with a 0011 pattern through every chain
   * - R5
     - A reset of one domain corrupts the register-port crossing. A core
       reset after the acknowledge has entered the ``reg_clk`` synchronizer
       clears the read data, and the host completes with zeros. A register
       reset clears address and data while the core still sees the request,
       and the core writes mixed bits to a mixed address.
     - serious
     - The held address, data, write flag and read data registers have no
       reset, and each domain's reset reaches the other domain through a
       synchronizer, so an access is performed whole or not at all.
     - reset_core, reset_reg and reset_both, each reset at its minimum length
       in each cycle of a transfer, and an access in the first cycle after
       it
   * - R6
     - If the final shift and saturation of an output is an ALU op, each DPU
       needs 9 cycles per output component instead of 8, and throughput
       falls to 0.89 samples per cycle (about 14.2 MACs per cycle).
     - serious
     - Shift, rounding and saturation sit on the output path, and the
       accumulator takes the next group's first product in the same cycle.
     - workload run, ``macs_per_cycle`` at least 16 and
       ``samples_out_per_cycle`` 1.0
   * - R7
     - The column clock pin in the middle of the south edge lay over operand
       bank 0, which blocks Metal1 to Metal4, and the south pins of
       ``u_column_3`` would have sat over the keep-out.
     - serious
     - The bank pair is on the east side of the column, and every south-edge
       pin lies in the west 290 um.
     - floorplan check in CI (pin sides, macro places)
   * - R8
     - Port budgets read from the clock source fail on paper, ``so_`` by
       1.3 ns at 4.7 ns of insertion delay and the lane outputs by about
       1 ns. The budgets hold only when counted from the mean register clock
       arrival, which the plan did not state.
     - minor
     - Every port delay, at both levels, counts from the mean clock arrival
       at that level's registers.
     - flat timing and per-port budget table
   * - R9
     - The array's utilization came out at 46% instead of 50%, and the gap
       north of the keep-out was only 88 um.
     - minor
     - South band of about 510 um and a die of about 2,980 x 2,320 um, which
       give 50% and 125 um above the keep-out. The outline is
       recomputed from the first synthesis.
     - utilization script
   * - R10
     - A context write held for one cycle by the shadow load collides with the
       next write of a burst, and a word is lost or delayed without a stall.
     - minor
     - The ``ctx_`` port has a four-entry queue and a ready, and the
       sequencer holds while a selected column shows it at 0.
     - context run, a rewrite of the context being loaded, back to back with
       the next record, and at a column's own ports a write in every cycle
       from two before a switch to two after its last read, each followed at
       once by a second write, with ``ctx_wready`` compared in every cycle
   * - R11
     - A context-switch record for four columns needs 34 bits, more than one
       word.
     - minor
     - Records may take several words, and SWITCH takes two.
     - context run, a switch of all four columns to different contexts
   * - R12
     - The shadow register takes each word as of its own read cycle, so a
       write to a later word of the loading context is seen, while the plan
       said the shadow always receives the old word.
     - minor
     - The per-word rule is stated, and the interface gives its outcome.
     - context run, a write to word 3 during the load of words 0 to 2, and
       at a column's own ports a write to each word of the loading context
       in every cycle of its load, with the switched context run and
       compared word by word with the reference
   * - R13
     - The window budget assumed 0.3 ns of skew between columns, while the
       clock plan allows 0.35 ns (0.25 ns inside a column and 0.1 ns between
       column pins).
     - minor
     - The budget uses 0.35 ns, and about 0.3 ns remains for derate.
     - flat timing
   * - S1
     - The operand supply cannot sustain 16 MACs per cycle. With a static
       context nothing supplies a new register-file address or operand
       select in each cycle, so a DPU cannot step through the taps, and with
       samples and coefficients both in the banks their single read port is
       used up.
     - serious
     - A phase counter with stream issue, one op per sample, steps the
       register-file addresses, and a swap bit exchanges the register files
       on odd phases. Coefficients are in the banks and samples in the
       register files.
     - workload run
   * - S2
     - Nothing defined how running columns stop when a buffer is empty or
       full, so a column can read a word that was never written or send a
       result that has no room.
     - serious
     - Columns issue one op per sample written, so they are data driven and
       stop with their input. A crossbar read needs a written word and 8
       free out-buffer words beyond those in flight.
     - backpressure run
   * - S3
     - An asynchronous reset assertion can write a wrong SRAM word: the
       address flops clear before the write enable, which is still 1 at the
       macro's clock edge. The column reset pipeline register also samples an
       asynchronous change.
     - serious
     - Assertion and release are synchronized in each domain, and the column
       reset pipeline is timed as data.
     - reset_core, reset_reg and reset_both, and recovery and removal timing
       in flat timing
   * - S4
     - The window budget of 4.5 ns input and 5.5 ns output delay gave the
       same 1.3 ns spare to both L and C. A column closing L = 2.9 ns and
       C = 3.9 ns met it, yet the assembled path took 9.7 ns against 8.44 ns.
     - serious
     - Lane input delay 5.5 ns, output delay 6.5 ns and feedthrough bound
       13.4 ns, which assemble to at most 7.77 ns against 8.09 ns.
     - flat timing and per-port budget table
   * - S5
     - A stolen buffer slot costs the stream one buffer access, which is two
       samples, not the one cycle of stall that the plan stated.
     - minor
     - ``si_ready`` and ``so_valid`` follow the queues' occupancy, and the
       interface states two cycles of stall per stolen slot at full rate.
     - regport run, with repeated register accesses at full stream rate
   * - S6
     - A register access interrupted by a core reset had no defined ending,
       so the host could wait for ever or receive stale data.
     - serious
     - The access is never replayed. It is acknowledged once with
       ``reg_rdata`` = 0 after the core reset ends.
     - reset_core

Floorplan review
----------------

The column floorplan with the context memory turned by 90 degrees, and the
array outline that follows from it, were read against the requirements and
the specification before the full pass. Cases F1 to F8 were shown with
figures measured on the trial databases or computed from the kit's LEFs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The turned memory's 372 Metal2 signal pins stand in one column along
       its east edge, down to 0.51 um apart. No Metal2 track reaches them
       without crossing a neighbour, and 142 of them have no Metal3 track
       within their 0.26 um height (DRT-0418 on 131 pins), so routability
       rests on off-track access that no trial had routed.
     - serious
     - None in the floorplan. The router's pin access found an access point
       for every pin, and the full pass routes the column in detail.
     - detailed routing of the column in the clean run at ``b4bf07d`` (no
       violation), and DRC and LVS in the column's signoff run of the fourth
       pass (clean)
   * - F2
     - The memory's 32 short ``VDD!`` shapes at its pin edge (177.5 to
       224.6 um) were joined only because a TopMetal1 strap happened to
       overlap the macro by 1.77 um. A shift of about 2 um in any offset
       would have left them open, and no check would have seen it.
     - serious
     - The column's TopMetal1 straps are offset so that a VDD strap lies on
       the middle of those shapes, and the floorplan stops (FLW-14) when
       none does.
     - column floorplan log, and the IR drop of the column's signoff run
   * - F3
     - Lane pins at identical heights on both edges, below the memory's
       halo.
     - none
     - All 128 pairs matched, 3.36 to 3.78 um apart, 12 um clear of the
       halos of bank 1 and the memory.
     - column floorplan check
   * - F4
     - ``ctx_`` pins lie 1,150 to 1,871 um from port A.
     - none
     - The inputs are registered near the edge before that distance, and
       the worst used 0.82 ns of the 5.24 ns inside the column.
     - column signoff run, input timing
   * - F5
     - Read data of the turned memory must reach flip-flops within about
       100 um with no logic between.
     - none
     - All 32 ``B_DOUT`` bits go straight to 123 fixed registers, the
       farthest 67.5 um from its pin.
     - column floorplan log
   * - F6
     - The ``so_`` pins at 2.52 um reached 440.8 um, above the columns'
       halo at 410.8 um, so 12 of them stood beside ``u_column_3``
       against the requirement that they lie above the keep-out.
     - moderate
     - The pins are 1.26 um apart on alternating Metal3 and Metal5 from
       2 um above the keep-out, and the floorplan stops (FLW-22) when they
       would reach the columns' halo.
     - array floorplan log and the array's floorplan check
   * - F7
     - Chains stay under 1,400 flops.
     - none
     - 8 chains of 264 or 265 flops in each column, 1,286 in the longest
       array chain, unchanged by the floorplan.
     - scan shift simulation
   * - F8
     - The specification placed the bank read registers in the channel
       between the banks, while the new floorplan turns bank 1 to face
       north and puts its registers above it.
     - minor
     - The specification describes the registers as placed.
     - column floorplan log

Status of the covering runs
---------------------------

The testbench runs named in the table (workload, window, context, dpu,
backpressure, regport, reset_core, reset_reg, reset_both and sequencer) pass
on the RTL and, in the column's full signoff run, on its netlists. The
workload gives 16 MACs, 1.0 samples in and 1.0 samples out per cycle. The
context run also drives a standalone column at its own ports, where the
one-cycle hold of R10 and R12 is seen to act. In the column's bench,
coverage and mutants run after this test was added (tb_column), 23 of 516
writes were held, the write queue reached three entries, and every
``ctx_wready`` value and every switched context matched the reference. The
column's gatesim run on the third pass's netlists (tb_column_gatesim) passes
the context run with this part on the synthesized and final netlists, from
three random starts and from all ones.

The floorplan check passes pin sides, macro places and utilization (column
52.2%, array 50% after the outline was recomputed). The scan shift simulation
passes the 0011 pattern through all eight column chains and through the
array's eight core chains and its ``reg_clk`` chain on the stitched netlists.
The column placement report shows the feedthrough with -0.015 ns of slack
against its bound.

On the final layout of the third pass, flat timing with sign-off's extraction
meets setup and hold in both modes at the slow and fast corners (func setup
+0.096 ns at slow), and the clock tree over both levels is within its
insertion and skew budgets. The column budget was replaced once, after the
first flat extracted run, and the per-port table compares every port and path
class of the four instances with the second set in func and with the tester's
budget in shift. Every shift row passes. In func, five lane feedthroughs take
up to 1.536 ns in context against 1.4 ns, because the lane port buffers stand
up to 342 um inside the column and a neighbour's output buffer drives that
wire, and ``ctx_switch_id`` reaches ``u_column_0`` 0.149 ns after its budget.
The flat paths meet timing, so R1, R13 and S4 are covered with these six rows
listed as open. The column's own signoff run meets its feedthrough bound,
which now carries the clock uncertainty that the timer takes off it.
