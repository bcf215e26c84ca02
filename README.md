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

The picture shows the routed array (made by `scripts/layout_picture.py` from
`build/array/final.gds`): the four columns at the north, each with its context
memory at the top and its operand bank pair at the southeast, the sample
buffers and the program memory along the south edge, and the keep-out at the
southeast corner.

**Status: both levels pass `signoff`.** Both levels are synthesized, placed,
given scan chains and clock trees, routed and taken to GDS at full size. The
full `signoff` runs of the third pass end in `SIGNOFF PASS` for the column
(28 checks) and for the array (30 checks, `levels` among them), with DRC, LVS,
equivalence and the gate-level runs from random starts. Two items of the
project's own checks stay open in `signoff/pending` with their figures: six
rows of the per-port table in func (five lane feedthroughs in context and one
south-edge input, while flat timing meets them) and the die aspect.

**RTL freeze** is declared at commit `cb3720f` (the column and array RTL at
full size). From freeze on, coverage runs in CI, and an RTL change needs a
reason from a report, a review or a failing test. Two changes were made after
freeze, each for a failing check of the second pass:

| Change | Reason |
|---|---|
| The register-file and context word clocks run while the reset is asserted | the array's gate-level workload and regport runs failed from one random start, where the column reset started low and gave no falling edge; the RTL bench failed the same way from 6 of 40 random starts |
| The first column's scan inputs are tied low in the array | the array's equiv and rtl checks found them driven from the `scan_in` ports, where the layout's gated chain ends hold them low outside shift |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained FIR | 16 MACs, 1 sample in and 1 out per cycle | 16 MACs, 1.0 in, 1.0 out per cycle | testbench run workload (column signoff run) |
| DPU cells per column | 4 (3 to 5 accepted) | 4 | first synthesis |
| Column cells | about 16,500 | 20,754 at synthesis, 27,978 placed | column signoff run, third pass |
| Array top cells (own) | about 14,000 | 7,426 at synthesis, 12,612 placed; 90,432 over both levels | array signoff run, third pass |
| Column utilization | 52% | 52.2% of the core at the floorplan (720 x 1,580 um), 62.2% after the tree and repair | floorplan check, column signoff run |
| Array top utilization | 50% | 49.6% (die 2,980 x 1,998 um) | floorplan check |
| Die aspect | about 1.3:1 | 1.49:1 (open) | floorplan check |
| Channels between columns | at most 20 um | 20 um | floorplan check |
| Column setup, slow, extracted | met | +0.015 ns | column signoff run, third pass |
| Column hold, fast, extracted | met | +0.073 ns | column signoff run, third pass |
| Array setup and hold, extracted (columns by their views) | met | setup +0.361 ns at slow, hold +0.109 ns at fast | array signoff run, third pass |
| Column insertion delay and skew | at most 2.3 ns and 0.25 ns | 1.957 ns and 0.210 ns at slow | own checks, third pass |
| Insertion delay and skew over both levels | at most 5.1 ns and 0.6 ns | 4.036 ns and 0.260 ns at slow | own checks, third pass |
| Flat timing across both levels, extracted | setup and hold met in both modes | func setup +0.096 ns at slow, hold +0.045 ns at fast; shift met | own checks, third pass |
| Column port budgets in context | every port within its budget | func 35 of 41 rows (open), shift 33 of 33 | own checks, third pass |
| Column clock pin spread | at most 0.1 ns | 0.050 ns | own checks, third pass |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 5 um wide | own checks, third pass |
| Static IR drop | 1.5% in the column, 1.5% in the array | column 0.062%, array 0.063%, summed 0.08% | signoff runs and own checks, third pass |
| Coverage | 90% of lines and branches | column 100% and 99.0%, array 97.9% and 96.1% | bench, coverage and mutants runs after the column-port test |
| Mutants | 26 of 30, 14 of 20 in control | array 29 and 18, column 30 and 19 | bench, coverage and mutants runs after the column-port test |
| DRC and LVS | clean | column clean, array clean | signoff runs, third pass |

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
`CI=true` took 17.5 minutes beside a full build.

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
object may be unmatched, `check_setup` must be clean and every port must keep
the slack that it has on the layout, and the GDS by KLayout. `make
handoff-bad` shows each read-back failing on a bad input. On the third-pass
layout, `make -j4 handoff` took 4 minutes. `make own-checks`
runs the project's own checks (flat timing, the per-port table in both modes, the clock tree
over both levels, TopMetal2 spacing, the summed IR drop, the scan shift and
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
