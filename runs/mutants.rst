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

The remaining survivors were read and judged unobservable at the ports:

- ``cgra_register_port`` line 92 (``ack_seen`` stuck at 0 in the discarded
  acknowledge): the returning acknowledge is always low by the time the front
  end sees the core running again after a reset of at least 200 ns.
- ``cgra_register_port`` line 56 (``accept`` stuck at 1): the core copies the
  held address and data before the front end can accept another request.
- ``cgra_issue`` line 94 (phase never reset): the first switch restarts the
  phase, and the reset context issues nothing that a phase could change.
- ``cgra_context_unit`` lines 35, 50, 76 and 118, and ``cgra_reset_pipe``
  line 15: extra shadow captures that are overwritten before the copy, port B
  reads that are never captured, and write-queue states that need a second
  context write within the one cycle of a held write, which neither the
  sequencer (one write every three cycles, and never during a switch) nor the
  register port can produce.

Note that the last group leaves the column's context write queue beyond its
second entry unexercised by the array's testbench. The column bar is met
exactly (14 of 20).
