# Villarrica-CGRA

Villarrica-CGRA is the coarse-grain reconfigurable array of a small-satellite
receive processor. It runs the programmable channel filters and demodulators
on 32-bit I/Q samples, one sample in and one out per cycle at 115 MHz
(8.70 ns at the slow corner, 1.08 V, 125 C) on IHP SG13G2. One hardened column
partition (`cgra_column`, four DPU cells, two register files, window lanes, a
context memory and two operand banks) is placed four times above the array
top (`cgra_array`: sequencer, sample buffers, crossbar, streams and register
port), with 15 SRAM macros in all.

![Array placement](doc/array_layout.png)

The picture shows the array at placement: the four column abstracts at the
north, the sample buffers and the program memory along the south edge, and
the keep-out at the southeast corner.

**Status: not signed off.** Both levels are synthesized and placed at full
size. The clock trees, routing and the full `signoff` runs are not done yet,
and every open item stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained FIR | 16 MACs, 1 sample in and 1 out per cycle | 16 MACs, 1.0 in, 1.0 out per cycle | testbench run workload, `signoff --only bench` |
| DPU cells per column | 4 (3 to 5 accepted) | 4 | first synthesis |
| Column cells | about 16,500 | 20,880 at synthesis | first synthesis |
| Array top cells (own) | about 14,000 | 7,433 at synthesis | first synthesis |
| Column utilization | 52% | 52.2% (720 x 1,580 um) | column placement |
| Array top utilization | 50% | see the array placement record | array placement |
| Column placed WNS, slow corner | within 5% of the period (-0.43 ns) | -0.015 ns | column placement |
| Array placed WNS, slow corner | within 5% of the period (-0.43 ns) | +0.52 ns | array placement |
| Setup and hold, both modes, extracted | met at slow and fast | not run yet | |
| Insertion delay and skew over both levels | at most 5.1 ns and 0.6 ns | not run yet | |
| Static IR drop | 3% per rail (1.5% each level) | not run yet | |
| Channels between columns | at most 20 um | 20 um | floorplan check |

The figures come from the runs recorded in `runs/`, on the commit that adds
them.

## Tools

The project needs the machine's EDA tools, which are not installed by the
repository: `signoff` (the project's sign-off), yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout, with the IHP
SG13G2 PDK in `$PDK_ROOT`. `.ci/run` installs the Debian packages that it
uses and checks that these tools are present.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
column flow through global placement with its constraint and layout checks,
the floorplan check (and its run on a wrong setting, which must fail), and
`signoff run --early` on the placed column and the synthesized array.

Other targets: `make place-column`, `make abstract-column`, `make place-array`.
Each stage saves a database under `build/` and reruns only when the content
of one of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis and OpenROAD scripts, with setup, floorplan, clock and ECO files per level |
| `scripts/` | the project's own checks |
| `signoff/` | `signoff` configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
