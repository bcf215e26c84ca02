Own checks on the final layout, fourth pass
===========================================

``make -k flat-timing port-table clock-tree tm2-spacing scan-shift reset-x``
on the final databases of the fourth pass, with sign-off's extraction of both
levels, and ``make ir-sum`` after both sign-off runs. Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass
     - Fourth pass
   * - Flat timing, func, setup at slow / hold at fast
     - +0.096 / +0.045 ns
     - +0.185 / +0.030 ns
   * - Flat timing, shift, setup at slow / hold at fast
     - met
     - +7.005 / +0.030 ns
   * - Per-port table, func
     - 35 of 41 rows
     - 41 of 41 rows (worst feedthrough 1.261 ns against 1.40 ns,
       ``ctx_switch_id`` 2.075 ns against 3.20 ns)
   * - Per-port table, shift
     - 33 of 33 rows
     - 33 of 33 rows
   * - Insertion delay and skew over both levels, slow
     - 4.036 ns, 0.260 ns
     - 3.964 ns, 0.303 ns (limits 5.1 ns and 0.6 ns)
   * - Insertion delay and skew over both levels, fast
     - 1.763 ns, 0.128 ns
     - 1.756 ns, 0.159 ns
   * - Column tree from its pin, slow
     - skew 0.210 ns
     - 1.895 ns, skew 0.238 ns (limits 2.3 ns and 0.25 ns)
   * - Array pin to the column pins, spread
     - 0.050 ns
     - 2.069 ns, 0.012 ns (limits 2.5 ns and 0.1 ns)
   * - TopMetal2 spacing (TM2.bR)
     - pass
     - pass, no wide line closer than 5 um over 50 um
   * - Scan shift, 0011 through every chain
     - pass
     - 8 column chains and 9 array chains
   * - Four-state reset, RTL and synthesized netlists
     - pass
     - pass
   * - Summed static IR drop
     - 0.08%
     - 0.12% on VSS (1.48 mV), 0.08% on VDD (1.02 mV)

The per-port table was in the documents as Per-port table of the fourth pass, which the release run's table has since replaced (runs/clean_run_2.rst).
The lane feedthroughs that missed on the third pass now meet their bound by
0.139 ns or more, because every lane pin has a ``sg13g2_buf_4`` beside it on
both sides and each hop stands beside its output buffer.
``make antenna-strict`` was not run on this layout.
