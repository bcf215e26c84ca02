Third pass to GDS on both levels
================================

Both levels were rebuilt from synthesis after these changes, each with the
reason that the second pass gave for it.

- The register-file words and the shadow and active context registers get
  their gated clocks while the reset is asserted. The array's gate-level
  workload and regport runs had failed from one random start, because the
  column reset started low, so its clear saw no falling edge, and the gated
  words kept their random start value. The RTL bench failed the same way from
  6 of 40 random starts. With the change, each of the twelve bench runs passed
  on the RTL from 15 random starts and from all ones.
- The array RTL ties the first column's scan inputs low, as the gated chain
  ends give them outside shift, which the equivalence checks had reported.
- The lane feedthrough bound carries the 0.26 ns setup uncertainty, which the
  timer takes off a path-delay check (the specification, section Port
  budgets).
- The column's abstract gives each pin the gate or diffusion area behind it,
  so the array's antenna repair sees the column's gates (101 antenna faults
  at the array's global route, 27 diodes).
- The core reset copy reaches the four columns through a buffer beside its
  bypass multiplexer and an H of 21 buffers, instead of the placer's small
  buffers (over 3 ns to the far column in sign-off's extraction).

Column
------

``make final-column views-column``, eight threads in routing, 20,757 cells at
synthesis. The first ECO round's repair added a buffer whose net was then
routed long, and it drove a ``sg13g2_buf_1`` at 216 fF (1.35 ns of slew), so a
second round was added on the wires of the first. It sized that cell.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
     - Clock at slow (ns)
   * - Placed
     - -0.009 / -0.01
     - -0.228
     - -
   * - Clock tree and repair
     - -0.102 / -0.46
     - +0.036
     - 1.673 to 2.060
   * - Global route, before repair
     - -0.893 / -64.3
     - +0.015
     - 1.747 to 2.172
   * - Global route, balanced and repaired
     - -0.035 / -0.04
     - +0.048
     - 2.069 to 2.232
   * - Detailed route, extracted
     - -0.363 / -0.50
     - +0.024
     - 1.893 to 2.139
   * - Repair after extraction, extracted
     - -0.134 / -0.36
     - +0.034
     - 1.897 to 2.144
   * - First ECO round, extracted
     - -0.517 / -5.62
     - +0.043
     - 1.974 to 2.235
   * - Second ECO round, extracted (final)
     - +0.008 / 0
     - +0.045
     - 1.983 to 2.165

Array
-----

``make final-array`` on the new column views, 7,433 cells at synthesis. The
column's mean register latency is 1.684 ns at slow. Fourteen buffers ahead of
the register root put the array's registers at 3.774 ns against the columns'
3.766 ns. The sample buffers' clock pins were delayed by 0.721 and 0.713 ns
(five buffers each), and the column clock pins spread by 0.008 ns at slow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Placed
     - +0.155 / 0
     - -0.383
   * - Clock tree and repair
     - -0.031 / -0.05
     - +0.023
   * - Global route, repaired
     - +0.220 / 0
     - +0.057
   * - Detailed route, extracted
     - +0.361 / 0
     - +0.085
   * - Repair after extraction, extracted
     - -0.027 / -0.03
     - +0.083
   * - First ECO round, extracted
     - +0.182 / 0
     - +0.085
   * - Second ECO round, extracted (final)
     - +0.182 / 0
     - +0.085

Detailed routing of both levels ended with no router violation and no
antenna fault after each round. The full signoff runs and the own checks on
this layout are recorded in ``column_signoff_3``, ``array_signoff_3`` and
``own_checks_third``.
