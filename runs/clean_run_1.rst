Clean run of make signoff at b4bf07d
====================================

``make signoff`` was started at 22:14 UTC from a clean clone of commit
``b4bf07d`` with an empty build folder, and then ``make -j4 handoff``. It was
the first full pass with the turned context memory, the boundary conditions
of the column's pins and the array's budget file. It did not reach the array's
sign-off.

Column
------

The column went from synthesis to GDS and its views in 74 minutes (22:14 to
23:28), and its full sign-off run followed beside the array's flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Placed
     - -0.058 / -0.06
     - -0.207
   * - Clock tree and repair
     - -0.197 / -2.52
     - +0.031
   * - Global route, repaired (41 chained buffers cut out)
     - +0.048 / 0
     - +0.022
   * - Detailed route, extracted
     - -0.199 / -0.94
     - -0.017
   * - Repair after extraction, extracted
     - -0.684 / -1.00
     - +0.044
   * - First ECO round, extracted
     - +0.005 / 0
     - +0.022
   * - Second ECO round, extracted (final)
     - -0.597 / -0.75
     - -0.015

Detailed routing ended with no violation, so the turned memory's off-grid
Metal2 pins (floorplan review, F1) were reached. The sign-off run ended::

   SIGNOFF FAIL column (not signed off): 27 passed; failed: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

DRC, LVS, IR, equivalence, the gate-level runs, coverage and mutants passed.
The failures were:

- ``slack``: ``dpu_outputs[22]`` to ``win_e_out[22]`` at -0.576 ns and
  ``win_w_in[2]`` to an operand register at -0.090 ns. On the first path a
  ``sg13g2_buf_1`` that the second ECO round's repair had added drove 225 fF
  of routed wire (1.17 ns). A buffer that repair adds carries no wire until
  it is routed, so the round cannot see what its own buffers will drive.
- ``electrical``, slew: 83 pins over the new 1.0 ns limit, all but a few of
  them inputs of ``eco_slew`` buffers at 2.01 ns. The column's ECO put a
  buffer beside each load of a pin over the limit, which cannot mend the
  slew of the net ahead of it. The net was ``test_mode``, which has no port
  buffer because it is held by case analysis, and which the old 2.5 ns limit
  had let pass.
- ``electrical``, fanout: the tree builder gave the gated active-context
  clock a root that drives 16 buffers, against the fanout limit of 8.

``make signoff`` stopped the array's flow at its first ECO round, because
the shell's ``-e`` ended the column's sign-off recipe before its status was
written, and make then stopped the other job. The own checks ran only flat
timing, on the array's placement estimate, where hold at fast missed by
0.055 ns, and ``make handoff`` was then stopped by hand while it rebuilt the
array.

Fixes
-----

- The column's ECO rounds use the array's slew pass: a driver of a slew or
  capacitance miss goes up as many sizes as the miss needs, and a net driven
  by a port without a buffer (``test_mode``) gets a buffer tree.
- A last round (``5_6_last``) reads the extracted wires of the second round
  and only sizes cells, so no buffer is left unrouted, and it splits a clock
  driver over the fanout limit in two, each a size down, so that the depth
  and the input load of the tree stay as they were.
- ``make signoff`` writes each level's status whatever the run's exit code,
  and runs every own check when one fails.

The column was rebuilt from this run's ``5_3_post`` database with these
fixes, since no stage before it changed. That pass is recorded in
``fourth_pass``.
