# Montgomeryite-RPE

Montgomeryite-RPE is the receive placement engine of the accelerator NIC, one instance for each
400G port. It takes the payload stream from the transport engine at one 64-byte beat per cycle,
translates each beat's region offset to a physical address through per-slice translation caches
backed by a region table, writes the bytes through two AXI4 write ports into the accelerator NoC
and signals every completed message on a semaphore bus. It is implemented in ASAP7 at 1.1 GHz
(909 ps) as a top level `rpe_top` with four placement-slice partitions (`rpe_slice`, instances
`u_slice0` to `u_slice3`) and one region-table partition (`rpe_region_table`), 52 SRAM macros in
all.

![rpe_slice after global placement](runs/rpe_slice_place.png)

`rpe_slice` after global placement (run r05): the SRAM row along the north edge, logic below.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles per unaligned 4 KB packet on hits | at most 65 | 65 (`FIGURE packet_cycles`) | bench `test=workload`, 9e53abc |
| miss answer without contention | at most 11 cycles | 10 (fill at the end of cycle 10) | bench `test=misses`, 9e53abc |
| bench runs on RTL, each level | all pass | 10 of 10 | `signoff --only lock,design,bench`, 9e53abc |
| mutants at the top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff --only mutants`, 331ecfb |
| synthesized cells, rpe_slice | at most 66,000 logic cells | 59,540 (63,923 with buffers) | r05, c9bfe81 |
| synthesized cells, rpe_region_table | at most 57,000 | 2,900 (3,191) | r01, ebc29d6 |
| synthesized cells, rpe_top (own logic) | at most 36,000 | 29,180 (32,553) | r05, 9e53abc |
| total cells | about 119,000 | about 292,000 | first synthesis, r05 |
| placed WNS at SS, rpe_slice | no worse than -45 ps | -544.8 ps | r06a, flow of the commit after 7ebd740 |
| placed WNS at SS, rpe_region_table | no worse than -45 ps | -11.8 ps | r06a, flow of the commit after 7ebd740 |
| placed WNS at SS, rpe_top | no worse than -45 ps | not reached (DPL-0036) | r05, 9e53abc |
| starting utilization, rpe_slice | 52% | 53.6% | r05, 9e53abc |
| scan chains shifting | 16 per level | 16 of 16 at every level | runs/scan-shift-check.rst |

Figures rest on typical-only SRAM views with a 10% derate and are estimates.

## Status

Not signed off. The specification, interface, RTL of every level at full size, testbench,
reference and Murphi models, constraints per level and mode, and the flow through global
placement are in place, and CI runs the checks listed below. `WRITE_QUEUE_DEPTH` is 3, the least
depth that sustains one line per cycle; the total cell count is far above the planned 119,000
because the function's flops alone exceed it. Placed timing misses at every level, the top does
not yet legalize, and no level has been routed; these stand in `signoff/pending` with their
figures. Clock trees, routing, GDS, whole signoff runs and the ECO revision are not done.

## Test

The test command, which CI runs through `.ci/run`:

    make ci

It compares the locked limits (`signoff lock`), runs `signoff run --only lock,design,bench` for
each level and the mutants at the top, takes `rpe_slice` through synthesis, scan-flop swap,
floorplan, power grid and global placement with the flow's own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supply pins), runs
`signoff run --early` on every level, holds the placed slice to the floorplan targets with
`scripts/check_floorplan.py`, and runs the reference model's tests. It prints `N passed, M failed`
last.

Other targets: `make synth-LEVEL`, `make place-LEVEL` (LEVEL is `rpe_slice`,
`rpe_region_table` or `rpe_top`), `make model` (the two Murphi models, outside CI, with rumur).

## Tools

The project needs the installed sign-off command `signoff` (version 1.6), which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs OpenROAD and
OpenROAD-flow-scripts' ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and rumur (Debian package) for `make model`.
`build/` holds every result and is not committed; the Makefile rebuilds a stage when the content
of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `models/` | simulation models of the four SRAM macros with their LEF pins |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and the Murphi models |
| `tests/` | reference model tests and their cases |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions per level for sign-off |
| `doc/` | specification, interface, micro-architecture, verification, review table, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
