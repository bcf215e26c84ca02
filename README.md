# Villarrica-CGRA

Villarrica-CGRA is the coarse-grain reconfigurable array of a small-satellite
receive processor. It runs the programmable channel filters and demodulators
on 32-bit I/Q samples, one sample in and one out per cycle at 115 MHz
(8.70 ns at the slow corner, 1.08 V, 125 C) on IHP SG13G2. One hardened column
partition (`cgra_column`, four DPU cells, two register files, window lanes, a
context memory and two operand banks) is placed four times above the array
top (`cgra_array`: sequencer, sample buffers, crossbar, streams and register
port), with 15 SRAM macros in all.

![Array layout](doc/array_layout.png)

The picture shows the routed array of release 1.5 (made by
`scripts/layout_picture.py` from `build/array/final.gds`): the four columns at
the north, each with its turned context memory along its west edge at the top
and its operand bank pair at the southeast, the sample buffers and the program
memory along the south edge, and the keep-out at the southeast corner. The
column alone is in `doc/column_layout.png`.

**Release 1.5 is commit `464ef06`.** It was built from a clean clone with
an empty build folder by one `make signoff` (runs/clean_run_8.rst), which ran
every stage of both levels as committed, the column's last ECO stage
(`5_8_fix`) among them. Both levels ended in `SIGNOFF PASS`: the column with
29 checks and the array with 30. Every own check passed, the clock-path slew
over both levels flat and of the column alone under its own constraint set
in both modes at every corner among them, so `make signoff` exited 0.
`make -j4 handoff` then built and read back every view, `make handoff-bad`
saw each read-back refuse its bad input, and `make own-checks-bad` saw each
own check fail on its bad input. `make antenna-strict`, run on the same GDS,
found 4 gates (2 in the top and 2 in the column) at ratios of 200.1 to
204.9, within the 220 that may stand. The earlier releases are listed in
`runs/runs.rst`, each with its record.

Each column's `core_clk` pin drives a `sg13g2_buf_16` beside it, so the
clock-path slew of the column alone, with the specification's `sg13g2_buf_4`
at the pin, stays within the SDC's 0.3 ns (0.179 ns at slow). The column's
last ECO stage (`flow/column/eco_fix.tcl`) sizes up two cells by instance
name, and the names fit the layout that the committed flow builds: on
another layout the stage stops and the build fails.

No item stands in `signoff/pending`. On release 1.5 the thinnest margins
are the column's setup at sign-off (+0.040 ns, from the west lane hop of
lane 1 to `win_w_out[25]`) and flat hold at fast (+0.034 ns). Sign-off times
the cells with the flow platform's copy of the kit's slow Liberty (revision
0.1.3), while the flow, the own checks and the hand-off's views and
read-back take the kit's own (revision 0.1.4). With the kit's Liberty the
column alone under its own constraint set meets setup at slow by +0.024 ns
on the same path, on sign-off's parasitics, and flat timing over both
levels meets setup by +0.313 ns at slow.

**RTL freeze** is declared at commit `cb3720f` (the column and array RTL at
full size). From freeze on, coverage runs in CI, and an RTL change needs a
reason from a report, a review or a failing test. Three changes were made after
freeze, two for failing checks of the second pass and one for a failing test:

| Change | Reason |
|---|---|
| The register-file and context word clocks run while the reset is asserted | the array's gate-level workload and regport runs failed from one random start, where the column reset started low and gave no falling edge; the RTL bench failed the same way from 6 of 40 random starts |
| The first column's scan inputs are tied low in the array | the array's equiv and rtl checks found them driven from the `scan_in` ports, where the layout's gated chain ends hold them low outside shift |
| The register files are read in the issue cycle, with one more stage on the read data | the testbench's `regfile` script failed in both parts, where a read of the slot written in the issue cycle returned the new word (runs/clean_run_6.rst) |

## Targets and results

Every figure below is from the release 1.5 run of commit `464ef06`
(runs/clean_run_8.rst), one `make signoff` from a clean clone with an empty
build folder. `runs/signoff.csv` holds that run's sign-off figures of both
levels.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained FIR | 16 MACs, 1 sample in and 1 out per cycle | 16 MACs, 1.0 in, 1.0 out per cycle | testbench run workload (column and array signoff runs) |
| DPU cells per column | 4 (3 to 5 accepted) | 4 | first synthesis |
| Column cells | about 16,500 (corrected plan in the specification) | 20,883 at synthesis, 29,331 placed | column signoff run |
| Array top cells (own) | about 14,000 (corrected plan in the specification) | 7,426 at synthesis, 13,793 placed | array signoff run |
| Column outline | about 1:2.5 at 52%, die at most 1,150,000 um2 | 679.2 x 1,680 um (1:2.47), 1,141,056 um2 | column signoff run |
| Die outline | about 1.3:1 at 50%, at most 6,020,000 um2 | 2,816.8 x 2,124 um (1.33:1), 5,982,883 um2 | array signoff run |
| Channels between columns | at most 20 um | 19.68 um | array floorplan check |
| Column setup, slow, extracted | met | +0.040 ns | column signoff run |
| Column hold, fast, extracted | met | +0.062 ns | column signoff run |
| Array setup and hold, extracted (columns by their views) | met | setup +0.672 ns at slow, hold +0.068 ns at fast | array signoff run |
| Column insertion delay and skew | at most 2.3 ns and 0.25 ns | column alone 1.917 ns mean and 0.203 ns at slow; in context 2.125 to 2.127 ns from the pin and 0.215 ns at slow | column signoff run; own clock-tree check |
| Insertion delay and skew over both levels | at most 5.1 ns and 0.6 ns | 3.875 ns and 0.287 ns at slow | own clock-tree check |
| Clock-path slew, every clock tree pin over both levels | at most 0.3 ns (SDC) | 0.179 ns at slow, 0.152 ns at typical, 0.140 ns at fast, all in `u_column_0` | own clock-slew check |
| Clock-path slew, every clock pin of the column alone under its own constraints | at most 0.3 ns (SDC) | 0.179 ns at slow, 0.152 ns at typical, 0.140 ns at fast | own clock-slew check |
| Flat timing across both levels, extracted | setup and hold met in both modes | func setup +0.313 ns at slow, hold +0.034 ns at fast; shift setup +6.950 ns, hold +0.034 ns | own flat timing check |
| Column port budgets in context | every port within its budget | func 41 of 41 rows, shift 33 of 33; worst lane feedthrough 1.253 ns against 1.40 ns (doc/port_table.rst) | own per-port table |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um wide | own TopMetal2 check |
| Static IR drop | 1.5% in the column, 1.5% in the array | column 0.067%, array 0.126%, summed 0.08% | signoff runs and own IR sum |
| Coverage | 90% of lines and branches | column 100% and 99.0%, array 97.9% and 96.1% | signoff runs |
| Mutants | 26 of 30, 14 of 20 in control | column 30 and 19, array 29 and 18 | signoff runs |
| DRC and LVS | clean | clean at both levels | signoff runs |
| Power on the workload | (none given) | array 132.5 mW with its four columns, one column 25.83 mW, at typical | signoff runs |

The run records are in `runs/`, each with the commit that adds it.
`runs/signoff.csv` holds the figures of the last recorded full run of each
level.

## Tools

The project needs the machine's EDA tools, which are not installed by the
repository: `signoff` (the project's sign-off), yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout, with the IHP
SG13G2 PDK in `$PDK_ROOT`. `.ci/run` installs the Debian packages that it
uses and checks that these tools are present.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
column flow through global placement with its constraint and layout checks,
the column's floorplan check, the array's floorplan check on an array placed
from an abstract of the placed column (without the column's timing views),
each of the two floorplan checks on a wrong setting, which must fail, the
queue proof and its refusal, and `signoff run --early` on the placed column
and the synthesized array. A clean-clone dry run with an empty HOME and
`CI=true` took 20.5 minutes on commit `464ef06`, the release 1.5 commit.

`make layout` takes both levels to GDS, and `make views-column` writes the
column's abstract and its Liberty at slow, typical and fast.

`make handoff` writes the views that chip integration takes into
`build/handoff`, from the final layout of both levels, which it builds first
where it is missing. They are the array's GDS with the columns merged in, the
column's abstract with its antenna areas and its Liberty at slow, typical and
fast, the netlists of both levels with scan, SPEF of both levels at the three
extraction corners, and constraints for each level, mode and corner. The
constraints are written out by the timer with every port delay resolved to a
number, so they source no file. The column's budget table with both sets, the
per-port table in both modes and the flat timing reports at slow and fast are
added whether they meet their limits or not. Every view is read back: the LEF
and Liberty by OpenROAD, each SDC by OpenSTA on the netlist and SPEF, where no
object may be unmatched, `check_setup` must be clean, every port must keep
the slack that it has on the layout and the driving cell that the signed-off
constraint set gives it, and the GDS by KLayout. The column's constraints
carry the specification's `sg13g2_buf_4` on `core_clk`, which the column's
flow and sign-off read as well. `make
handoff-bad` shows each read-back failing on a bad input. In the release run,
`make -j4 handoff` took 267 seconds, and every read-back passed. `make own-checks`
runs the project's own checks (flat timing, the per-port table in both modes, the clock tree
over both levels, the slew at every clock tree pin in each mode and corner, over both levels flat and in the column alone under its own constraint set, TopMetal2 spacing, the summed IR drop, the scan shift and
the four-state reset simulations), and `make own-checks-bad` shows each of
them failing on a bad input. `make antenna-strict` runs the array's GDS
through a stricter copy of the kit's antenna deck, made at run time, which
counts a diode only where it is joined at or below the metal being etched
(about 25 minutes). `make cell-kinds` counts the cells of both levels at
synthesis and those that each layout stage added, by kind, and
`make cell-kinds-bad` shows it failing on a missing and a stale database.
`make mutant-proofs` proves the column's one surviving
mutant equivalent for senders that keep the `ctx_wready` rule, and
`make mutant-proofs-bad` shows the proof failing on a mutant that the
testbench catches. `make signoff` rebuilds both levels and runs `signoff` on
each and then the own checks; it runs outside CI. Each stage saves a database under `build/` and
reruns only when the content of one of its inputs changes.

Where the project's own scripts stand in for a target that `signoff` does not
measure, their results are listed in `signoff/pending` under keys without a
colon.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases |
| `tests/mutants/` | equivalence proof of a surviving mutant |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis and OpenROAD scripts, with setup, floorplan, clock and ECO files per level |
| `scripts/` | the project's own checks and the hand-off scripts |
| `signoff/` | `signoff` configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
