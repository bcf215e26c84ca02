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

The picture shows the routed array of the release run (made by
`scripts/layout_picture.py` from `build/array/final.gds`): the four columns at
the north, each with its turned context memory along its west edge at the top
and its operand bank pair at the southeast, the sample buffers and the program
memory along the south edge, and the keep-out at the southeast corner. The
column alone is in `doc/column_layout.png`.

**Release 1.3 is commit `3944864`.** It was built from a clean clone with
an empty build folder by one `make signoff` (runs/clean_run_5.rst). Both
levels ended in `SIGNOFF PASS`: the column with 29 checks and the array with
30. Every own check passed, so `make signoff` exited 0, and
`make antenna-strict`, run beside it on the array's GDS, found no antenna
marker. `make -j4 handoff` then built and read back every view.
The commits after `3944864` add the run's records and documents only.

Release 1.0 (commit `26556c3`, runs/clean_run_2.rst) was the first release
from a clean clone. Release 1.1 (`5574fec`, runs/clean_run_3.rst) buffered
the array's clock pin. Release 1.2 (`aa0f285`, runs/clean_run_4.rst) gave
the column's clock input net a wide rule, which closed the clock-path slew,
and put in the strict-antenna diodes; it left each column's register spread
in context at 0.252 ns, over the column's 0.25 ns share. Release 1.3 changes
the column's flow:

- its sessions time the `core_clk` pin with the `sg13g2_buf_16` of the
  array's clock trunk that drives it in context, so that the tree is
  balanced on the spread that the array gives it; sign-off keeps the
  specification's `sg13g2_buf_4`, since it allows no port driver above
  drive 8, and the views are written without drivers;
- in each ECO round a clock leaf that its balance buffer took more than
  0.05 ns above the 98th percentile of the leaf means loses that buffer;
- each strict-antenna diode of an input pin goes on its wire's line, in the
  row next to the gate on the pin's side;
- at global routing the second timing repair no longer rebuffers, and a
  routing round that leaves overflow is followed by a full route.

With them each column's registers spread over 0.206 ns in context at
slow, where release 1.2 gave 0.252 ns. The builds that stopped on the way,
with the tool's lines, are in the release run's record.

No item stands in `signoff/pending`. The two that release 1.2 left there
are closed on this run:

- **Column clock skew in context.** `make clock-tree` measures the clock
  tree over both levels, flat, on the final layout. At slow each column's
  registers spread over 0.206 ns from its pin (release 1.2: 0.252 ns),
  against the column's 0.25 ns share in the specification's clock budget,
  with 3.720 ns of insertion delay and 0.272 ns of skew over both levels
  against 5.1 and 0.6 ns. At fast the column skew is 0.133 ns.
- **Strict antenna deck.** `make antenna-strict` is not part of
  `make signoff`. On the release 1.3 GDS it finds no gate above the allowed
  ratio of 220 (release 1.2: 4 gates, worst 273.9). On release 1.2 the
  diode of `xb_rdata[17]` stood beside the hold buffer's gate in its row,
  and the router joined it only by a Metal3 jumper, above the 100 um of
  Metal2 that the strict reading charges to the gate.

The clock-path slew stays within its limit at every corner: the worst clock
pin over both levels is 0.286 ns at slow. The thinnest margins are the
column's setup at sign-off (+0.041 ns, a lane output) and flat hold at fast
(+0.042 ns).


**RTL freeze** is declared at commit `cb3720f` (the column and array RTL at
full size). From freeze on, coverage runs in CI, and an RTL change needs a
reason from a report, a review or a failing test. Two changes were made after
freeze, each for a failing check of the second pass:

| Change | Reason |
|---|---|
| The register-file and context word clocks run while the reset is asserted | the array's gate-level workload and regport runs failed from one random start, where the column reset started low and gave no falling edge; the RTL bench failed the same way from 6 of 40 random starts |
| The first column's scan inputs are tied low in the array | the array's equiv and rtl checks found them driven from the `scan_in` ports, where the layout's gated chain ends hold them low outside shift |

## Targets and results

A run named "release run" is the release 1.3 run of commit `3944864`
(runs/clean_run_5.rst), from a clean clone with an empty build folder. Its
sign-off figures are those in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained FIR | 16 MACs, 1 sample in and 1 out per cycle | 16 MACs, 1.0 in, 1.0 out per cycle | testbench run workload (column signoff run, release run) |
| DPU cells per column | 4 (3 to 5 accepted) | 4 | first synthesis |
| Column cells | about 16,500 (corrected plan in the specification) | 20,754 at synthesis, 28,777 placed | column signoff run and `make cell-kinds`, release run |
| Array top cells (own) | about 14,000 (corrected plan in the specification) | 7,426 at synthesis, 13,787 placed | array signoff run and `make cell-kinds`, release run |
| Column outline | about 1:2.5 at 52%, die at most 1,150,000 um2 | 678.24 x 1,680 um (1:2.48), 1,139,443 um2 | column signoff run, release run |
| Die outline | about 1.3:1 at 50%, at most 6,020,000 um2 | 2,812.96 x 2,124 um (1.32:1), 5,974,727 um2 | array signoff run, release run |
| Channels between columns | at most 20 um | 19.7 um | array floorplan check |
| Column setup, slow, extracted | met | +0.041 ns | column signoff run, release run |
| Column hold, fast, extracted | met | +0.069 ns | column signoff run, release run |
| Array setup and hold, extracted (columns by their views) | met | setup +0.696 ns at slow, hold +0.063 ns at fast | array signoff run, release run |
| Column insertion delay and skew | at most 2.3 ns and 0.25 ns | column alone 2.053 ns mean and 0.213 ns at slow; in context 1.867 to 1.871 ns and 0.206 ns | column signoff run and own checks, release run |
| Insertion delay and skew over both levels | at most 5.1 ns and 0.6 ns | 3.720 ns and 0.272 ns at slow | own checks, release run |
| Clock-path slew, every clock tree pin over both levels | at most 0.3 ns (SDC) | 0.286 ns at slow, 0.233 ns at typical, 0.197 ns at fast, all at a column's macro tree root | own checks, release run |
| Flat timing across both levels, extracted | setup and hold met in both modes | func setup +0.456 ns at slow, hold +0.042 ns at fast; shift setup +6.741 ns, hold +0.042 ns | own checks, release run |
| Column port budgets in context | every port within its budget | func 41 of 41 rows, shift 33 of 33; worst lane feedthrough 1.216 ns against 1.40 ns (doc/port_table.rst) | own checks, release run |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um wide | own checks, release run |
| Static IR drop | 1.5% in the column, 1.5% in the array | column 0.068%, array 0.125%, summed 0.08% | signoff runs and own checks, release run |
| Coverage | 90% of lines and branches | column 100% and 99.0%, array 97.9% and 96.1% | signoff runs, release run |
| Mutants | 26 of 30, 14 of 20 in control | column 30 and 19, array 29 and 18 | signoff runs, release run |
| DRC and LVS | clean | column clean, array clean | signoff runs, release run |
| Power on the workload | (none given) | array 129.0 mW with its four columns, one column 24.91 mW, at typical | signoff runs, release run |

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
`CI=true` took 17.6 minutes on commit `3944864`, the release 1.3 commit.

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
handoff-bad` shows each read-back failing on a bad input. In the release run,
`make -j4 handoff` took 279 seconds, and every read-back passed. `make own-checks`
runs the project's own checks (flat timing, the per-port table in both modes, the clock tree
over both levels, the slew at every clock tree pin in each mode and corner, TopMetal2 spacing, the summed IR drop, the scan shift and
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
