Release run 1.1: clock input buffers and strict-antenna diodes
===============================================================

Release 1.0 (runs/clean_run_2.rst) left two items in ``signoff/pending``:
seven clock pins over the SDC's 0.3 ns clock-path limit at slow
(``make clock-slew``) and 36 gates above the allowed ratio of 220 under the
stricter reading of the kit's antenna deck (``make antenna-strict``). This
record gives their causes, the changes made for them, the trials, the build
that failed, and the run of the release commit.

Causes read on the release 1.0 layout
-------------------------------------

- **Array clock pin.** The array's ``core_clk`` pin drove two loads: the
  trunk's first buffer, 253 um above the pin, and the first of the delay
  buffers ahead of the register root, 835 um west of it. The register root
  had been created beside the pin, and the tree builder moved it to the root
  of its own tree. A probe of the clock step read its position as
  (2269.92, 11.0) um before ``clock_tree_synthesis`` and (1434.96, 213.32) um
  after it. The delay buffers were then inserted at the moved root, so the
  pin's modelled ``sg13g2_buf_4`` drove about 1.1 mm of wire. This gave
  0.478 ns at the pin and 0.480 and 0.519 ns at the two buffer inputs.
- **Column clock pin.** Inside each column, the pin at (125.28, 0) um fed
  the tree's macro root ``clkbuf_0_core_clk`` at (374.4, 778.7) um and the
  register branch's first delay buffer at (180.0, 211.7) um. The 1 mm of wire
  to the macro root was driven by the array's trunk leaf 25 um below the
  pin, and gave 0.301 to 0.302 ns at the root's input.
- **Strict antenna markers.**
  - The 12 markers in the column cell lie at gates inside the context
    memory and a bank memory, at ``A_ADDR`` inputs driven by
    ``sg13g2_buf_2`` placement buffers over long lower-metal wires. The
    strict reading counts no driver drain below its diode area, and the
    nets had no diode.
  - The 24 markers that the deck gives in the array are at hold buffers
    (``sg13g2_dlygate4sd3_1``) 84 to 118 um inside a column, behind the
    south input pins ``ctl_run``, ``ctx_wvalid`` and ``xb_rdata[1, 3, 13,
    17, 18, 53]``. The array's diode beside each pin joins the net only
    through the pin's layer, so it does not count for the column's lower
    metals.

Changes
-------

- **Column clock input arm** (flow/column/clock.tcl). Two ``sg13g2_buf_16``
  cells, at most 600 um apart, run up from the pin and then across to the
  middle of the core, and the tree is built from the second one's output. A
  trial with five buffers, 262 um apart, gave a latest register about
  0.1 ns later on the placement estimate.
- **Array clock input buffer** (flow/array/clock.tcl).
  - A ``sg13g2_buf_16`` beside the pin is the pin's only load, and the
    trunk starts from it.
  - After the tree is built, the moved register root is reached by a branch
    of its own from the input buffer, with buffers at most 250 um apart.
  - The delay buffers that match the registers to the columns go in on the
    root's own input net, which alone is left free of ``dont_touch``.
- **Strict-antenna diodes** (flow/lib/kit.tcl, called from the column's
  clock step after hold repair).
  - A diode is placed outside the halo beside every SRAM input whose net is
    not tied.
  - A diode is placed beside every gate that a column input pin other than
    the clock drives.
- **Output budgets name their ends** (flow/array/budgets.sdc).
  - In the array trial, global route's antenna repair put a diode on a
    boundary buffer's output net. The ``-from``-only bound then ended at the
    diode, with no clock, and reported -1.285 ns.
  - The bound now lists its ends: register data pins, the inputs of the
    columns and SRAMs, and the array's outputs. All output starts of one
    budget go into a single exception.
- **Second repair at global route without rebuffering** (flow/route.tcl).
  - In the column trial with the arm, ``repair_timing`` stopped with
    SIGSEGV in ``Rebuffer::rebufferPin`` (from ``Sta::vertexWorstSlackPath``),
    on the repair that follows the hand removal of buffer chains. It
    stopped twice on a clock-step database without the new diodes and once
    on one with them.
  - That repair now only sizes cells and swaps pins. On release 1.0 it
    inserted no buffer at either level.
- **Clock budget split** (doc/spec.rst, section Clock budget;
  scripts/clock_tree.tcl). The split is now 2.6 ns for the column tree and
  2.2 ns for the trunk, where it was 2.3 ns and 2.5 ns. The 4.8 ns sum and
  the requirement's 5.1 ns are unchanged.
- **ECO sizing leaves kept cells alone** (flow/column/eco.tcl,
  flow/array/eco.tcl). The ECO rounds now skip cells kept from repair, as
  the last round already did.

Trials outside make
-------------------

Each trial ran a changed stage script on a copy of a release 1.0 database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Column clock step with the five-buffer arm, on the 1.0 placement
     - 39 clock nets found (as on 1.0), latest register 2.495 ns against
       2.011 ns, slow WNS -0.101 ns against -0.197 ns
   * - The same with ``-clk_nets`` naming the arm's net
     - only 2 clock nets found (the gated clocks were left out), skew
       2.998 ns; not used
   * - Column clock step with the two-buffer arm
     - latest register 2.400 ns, slow WNS -0.196 ns; global route then
       +0.034 ns with no overflow, skew after the leaf balance 0.182 ns
       (1.0: 0.168 ns)
   * - Array clock step with the input buffer and branch, on 1.0's column
       views
     - 11 delay buffers (1.0: 14), slow WNS -0.106 ns (1.0: -0.333 ns);
       global route +0.554 ns with the named budget ends (1.0: +0.499 ns)
   * - Column last round with the diodes, on 1.0's second ECO round, then
       final and GDS
     - 129 SRAM and 256 input diodes, 0 routing and 0 antenna violations;
       ``antenna_strict.py`` on the column GDS: no marker
