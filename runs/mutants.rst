Mutants and the operand sweep
=============================

``signoff run --only mutants`` on both levels, with the default draw, first on
the ten-run testbench and then with the operand sweep added.

The first array run caught 24 of 30 mutants over all modules, below the bar
of 26::

    FAIL  mutants      1 of 2 items passed, 665 s
            fail all: 80 % (at least 85), 24 of 30 caught

The survivors sat in operand selects that no test used on that DPU (an east
lane read as a west lane, selects 26 to 31), SHL by an even amount, register
file result writes, and bank reads during loads. The column run caught 13 of
20 control mutants, below the bar of 14, with survivors in the context write
queue and the shadow load.

The fix was a better test, not a change to the design or the draw. The new
run ``operands`` puts distinct known values on every operand source of every
column, sweeps all 32 selects on both operands of all 16 DPUs with ADD and
SUB, runs SHL and SHR with odd and even amounts and both signs, checks that
bank operands keep the last read words while a load writes over them, and
checks both register-file result write modes with a pattern and its
complement. The bus master now also changes the register-port lines whenever
``reg_req`` is low.

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - Control, before
     - All, after
     - Control, after
   * - Array
     - 24 of 30
     - 15 of 20
     - 29 of 30
     - 18 of 20
   * - Column
     - not recorded
     - 13 of 20
     - 29 of 30
     - 14 of 20

Context writes at the column's own ports
----------------------------------------

The column runs of the third pass caught 30 of 30 and 16 of 20 control
mutants. The four control survivors were in the context unit (lines 35, 50
and 76) and in the column reset pipeline (line 15). Every test reached the
column through the array, whose sequencer writes a context memory at most
once every three cycles and never during a switch, so no write was ever held
by the shadow load, the queue never grew past one entry, and the one cycle by
which the column follows the array's reset was never seen at a port.

The context run now also drives a fifth ``cgra_column``, instantiated in the
testbench beside the array and connected to nothing else, at its own ports.
A reference in the testbench, written from the interface specification
(sections Context switch and Context memory writes), follows the context
memory, the write queue and the shadow load cycle by cycle. The testbench
compares ``ctx_wready`` and ``ctl_busy`` with the reference in every cycle.
After each switch it lets the new context run for 12 cycles and compares the
lanes and ``xb_wdata`` with the values that the reference's active context
gives. The contexts are built so that every word changes what the column
shows, and the testbench fails a case in which a rewritten word would not
show. The column part contains:

- a write to each word of the loading context in each cycle from two cycles
  before the switch to two cycles after its last read (36 cases), each
  followed in the next cycle by a write to another context,
- 16 bursts of eight writes that meet the load on several words, sent as a
  sender allows that sees ``ctx_wready`` one, two or three cycles late,
- a rewrite of the active context after its switch, and a rewrite of it
  while another context loads,
- a switch to each of the 77 contexts in use at the end, against the memory
  as the reference holds it,
- the timing of ``ctx_wready`` at both edges of ``core_rst_n``, and the
  context memory kept across a column reset.

It runs beside the array's context script in the same run, because the
signoff bench takes at most twelve runs and a thirteenth fails the design
check (``bench/runs: 13 runs (at most 12)``). The array part of the run is
unchanged, and ``+test=column_ports`` runs the column part alone. On the RTL
the run prints::

    column_ports: 516 writes, 23 held, up to 3 queued, 136 switches, 168 words read new, 54 old

The new checks were seen to fail on the three survivors that they catch, in
the mutant runs of the column (``runs/91.log``, ``runs/99.log`` and
``runs/109.log`` of the mutants folder)::

    91   BENCH FAIL column run: ctx_wready is 0 in cycle 487 with 1 writes queued
    99   BENCH FAIL column run: ctx_wready is 1 in cycle 395 with 2 writes queued
    109  BENCH FAIL column run: ctx_wready falls before the reset pipeline register takes core_rst_n

The runs were made with ``signoff run signoff/column.toml --only
bench,coverage,mutants -j 4 --out build/signoff/tb_column`` and the same for
the array with ``--out build/signoff/tb_array``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Column, third pass
     - Column, tb_column
     - Array, third pass
     - Array, tb_array
   * - Mutants, all
     - 30 of 30
     - 30 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants, control
     - 16 of 20
     - 19 of 20
     - 18 of 20
     - 18 of 20
   * - Lines covered
     - 98.7%
     - 100%
     - 97.5%
     - 97.9%
   * - Branches covered
     - 98.1%
     - 99.0%
     - 95.8%
     - 96.1%
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12

The array's mutant counts do not move, because its mutants sit in the four
columns inside the array and the standalone column keeps the original RTL
there. Its coverage rises because the standalone column reaches lines of
``cgra_context_unit`` that the array never reaches. The column's twelve runs
take 8.4 s together in tb_column (8.7 s in the third pass) and the array's
7.8 s in tb_array (6.4 s), against 40 s. ``signoff run signoff/column.toml
--only gatesim -j 4 --out build/signoff/tb_column_gatesim``, on copies of the
third pass's synthesized netlist and final database, passes all 24 items,
with the standalone column taken from the netlist like the other four. The
array's gatesim was not run.

Queue entry 3, proved equivalent under the ready rule
-----------------------------------------------------

The column's one survivor, ``cgra_context_unit`` line 76 (``3'(i) ==
queue_count`` stuck at 1 for entry 3, in the logic of ``queue_address``),
writes the address of a write that arrives while the head is not written
into entry 3 as well. ``make mutant-proofs`` runs ``tests/mutants/queue_entry.py``,
which copies the context unit at run time into ``build/proofs``, makes the
mutated copy, and proves with ``sby`` (``abc pdr``) that both copies give the
same ``ctx_wready``, ``busy``, ``copy``, active context and context memory
pins (addresses and data where their enable is 1) in every cycle. The proof
assumes a sender that sees ``ctx_wready`` three cycles late, which is the
interface rule of at most three writes in flight after ``ctx_wready`` falls.
Both copies read the same free word from the memory, whose pins are compared
instead, and their gated context registers become registers with an enable
on the core clock.

.. list-table::
   :header-rows: 1

   * - Command
     - Mutant
     - Sender
     - Result
   * - ``make mutant-proofs``
     - entry 3
     - 3 cycles late
     - PASS, 20 s
   * - ``make mutant-proofs-bad``
     - entry 0
     - 3 cycles late
     - FAIL, as required (the column part of the context run catches it)
   * - ``queue_entry.py --entry 3 --latency 8``
     - entry 3
     - 8 cycles late
     - FAIL
   * - ``queue_entry.py --entry 2``
     - entry 2
     - 3 cycles late
     - PASS

The last two rows were run with ``--work`` folders of their own under
``build/proofs``. The signoff count still lists the mutant as a survivor,
because signoff's equivalence proof takes every input sequence and knows no
sender rule. The entry-2 result shows that a sender keeping the rule
never delivers a write while three entries wait and the head is held, so the
fourth entry is margin that the column part of the context run cannot fill.

Remaining survivors
-------------------

The array's three survivors are neither caught nor proved equivalent, and
stay listed as weaknesses of the testbench. Each was read against the RTL and
judged unobservable at the ports for inputs that keep the interface rules,
but no proof was made. The two register-port mutants would need a proof over
both clocks with the reset length and the host's handshake as assumptions,
and the issue mutant one over the whole column.

- Array, ``cgra_register_port`` line 92 (``ack_seen`` stuck at 0 in the
  discarded acknowledge): the returning acknowledge is always low by the time
  the front end sees the core running again after a reset of at least
  200 ns.
- Array, ``cgra_register_port`` line 56 (``accept`` stuck at 1): the held
  registers then follow the bus lines in every ``reg_clk`` cycle, but the
  host holds the lines stable while ``reg_req`` is 1 and the core copies
  them within three core cycles of seeing the request level.
- Array, ``cgra_issue`` line 94 (phase never reset): the reset context runs
  only NOPs with group length 1, so its first op returns the phase to 0, and
  the first switch restarts the phase before any other context issues.
