# Montgomeryite-RPE

Montgomeryite-RPE is the receive placement engine of the accelerator NIC, one instance for each
400G port. It takes the payload stream from the transport engine at one 64-byte beat per cycle,
translates each beat's region offset to a physical address through per-slice translation caches
backed by a region table, writes the bytes through two AXI4 write ports into the accelerator NoC
and signals every completed message on a semaphore bus. It is implemented in ASAP7 at 1.1 GHz
(909 ps) as a top level `rpe_top` with four placement-slice partitions (`rpe_slice`, instances
`u_slice0` to `u_slice3`) and one region-table partition (`rpe_region_table`), 52 SRAM macros in
all.

![rpe_region_table after routing](runs/rpe_region_table_route.png)

`rpe_region_table` after routing (run r07g): eight memories in two columns on the east side,
logic and pins on the west edge. The routed slice is in `runs/rpe_slice_route.png` (run r13g),
the routed top in `runs/rpe_top_route.png` (run r14b, its M7 routes over the slices), the placed
top in `runs/rpe_top_place.png` (run r12a) and the placed slice in
`runs/rpe_slice_place.png` (run r06a).

## Targets and results

Figures at the slow corner rest on typical-only SRAM views with a 10% derate.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles per unaligned 4 KB packet on hits | at most 65 | 65 (`FIGURE packet_cycles`) | bench `test=workload`, 16be8b9 |
| miss answer without contention | at most 11 cycles | 10 (`FIGURE miss_cycles`, a bench check) | bench `test=misses`, 16be8b9 |
| bench runs on RTL, each level | all pass | 13 of 13 items on every level, with the reset, completion-order and replacement scenarios | `signoff --only lock,design,bench`, 357f8a8 |
| mutants, rpe_top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, 357f8a8 |
| mutants, rpe_slice | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (two survivors that the ports cannot show, in `doc/verification.rst`) | `signoff --only mutants`, 357f8a8 |
| mutants, rpe_region_table | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff --only mutants`, 4ea9f11 |
| coverage, lines and branches | 90% | 100% of lines and branches on every level | `signoff --only coverage`, 357f8a8 (rpe_slice), 12c6d06 (rpe_top, rpe_region_table) |
| no unknown control output after reset | none | none in 822 cycles | `scripts/four_state_sim.sh`, 12c6d06 |
| gate-level runs, rpe_region_table | all pass | 20 of 20 on the synthesized netlist | `signoff --only gatesim`, 6b9d29b |
| synthesized cells, rpe_slice | at most 66,000 logic cells | 68,453 with buffers | r13b, 5555f7a |
| synthesized cells, rpe_region_table | at most 57,000 | 3,192 | r13a, 5555f7a |
| synthesized cells, rpe_top (own logic) | at most 36,000 | 33,805 with buffers | r13e, 5555f7a |
| total cells | about 119,000 | about 311,000 | synthesis, 5555f7a |
| placed WNS at SS, rpe_slice | no worse than -45 ps | -522.9 ps | r13b, 5555f7a |
| placed WNS at SS, rpe_region_table | no worse than -45 ps | -6.8 ps | trial placement, dbee764 |
| placed WNS at SS, rpe_top | no worse than -45 ps | -121.1 ps (-50.7 ps in r13e, before the partitions' routed views) | r14c, 64ccada |
| starting utilization, partitions | 52% | slice 54.1%, region table 52.4% | r13b, r13a |
| top channels and strips | at most 12 um | 11.88 um widest between partitions, in the floorplan and the final layout | r13e, r14b (`runs/r14-target-check.txt`) |
| IR drop, top and worst partition added | at most 3% | not measured by the check (the top's sign-off run stopped); that run's IR check read 14.4% on VDD, 15.4% with the slice's 0.999% | r14b, r13g |
| die outline | 3:2, wide side south | 536.22 x 357.48 um | r13e |
| SLVT share of cells | at most 32% | final: slice 10.7%, region table 1.4%, top 7.7% | r13g, r13a, r14b (`runs/r14-target-check.txt`) |
| scan chains shifting | 16 per level | 16 of 16 at every level | r10c and `runs/scan-shift-check.rst` |
| routed WNS at SS, rpe_region_table | 0 | -76.2 ps at sign-off (scan ports only) | r13a, 5555f7a |
| routed WNS at SS, rpe_slice | 0 | -644.7 ps at sign-off, hold -174.5 ps at TT, 7,564 router violations | r13g, ae77f70 |
| routed WNS at SS, rpe_top | 0 | -9,706.8 ps at sign-off, hold -1,922.7 ps at SS, 529,673 router violations after one pass | r14b, f59e94d |
| whole sign-off run | SIGNOFF PASS | rpe_region_table OPEN, rpe_slice OPEN (all in pending, 20 checks passed); rpe_top stopped by the machine's memory after 16 checks passed and 8 failed; apart, its DRC fails 31 of 34 items, routing stopped after one strip, LVS not run | r13a, r13g, r14b |
| flat timing across the hierarchy | no failing path | fails: -9,706.9 ps setup and -1,922.7 ps hold at SS in the func mode; R12's answer into u_slice1 at -1,598.0 ps and its miss paths at -932.9 ps hold at SS | `make project-checks` on r13a, r13g, r14b, f59e94d |

## Status

Not signed off. RTL freeze is declared at commit 12c6d06, with one change since, for a report (fcdcf71; see `doc/verification.rst`), and
every level is at full size and passes its bench, coverage and mutant bars. The second pass
(run r13, `runs/r13-second-pass.rst`) builds every level from the frozen RTL.

- The region table is routed and streamed with its views, and its whole sign-off run is OPEN
  only on items in `signoff/pending` (run r13a).
- The slice is routed and streamed with its views. Six detailed passes leave 7,564 router
  violations over the write-combining tag table, and it reads -644.7 ps of setup at SS after
  extraction (run r13g). Its whole sign-off run is OPEN only on items in `signoff/pending`,
  and it now passes the register match, which failed in the first pass.
- The top is routed and streamed (run r14b, `runs/r14-top-route.rst`), dirty: its global
  routes (CUGR, which puts the routes over the slices on M7) still overflow in the channels,
  one detailed pass leaves 529,673 router violations, and the detoured nets read -9,706.8 ps
  of setup at SS after extraction. Its whole sign-off run stopped when the sign-off process
  reached the machine's memory (46.7 GB) while its DRC ran, after 16 checks passed and 8
  failed, each of the 8 now in `signoff/pending` or mended in its configuration. Run apart,
  its DRC fails 31 of 34 items, mostly on V1 spacing where the top's M1 and M2 supply rails
  run across the partitions: pdngen drew them the whole width of the core. Its routing check
  was stopped after one strip, and LVS has not run (see the record).
- Flat timing and the clock-tree report across the hierarchy ran on the sign-off netlists and
  parasitics of all three levels, in both modes at SS and FF (`runs/r14-flat-timing.txt`):
  they fail, as the top's detoured routes make them fail.

The top's floorplan now cuts its rows at the partitions before its grid is built, so that the
rails stop there (commit 64ccada; the r14b layout predates it). Its next layout also needs room
in its channels: hold
buffers (12,915 after the tree) and the top's logic spread along the channels fill their
east-west tracks, and the top's tree spreads its registers' clocks from 556 to 751 ps before
routing. The record gives the figures.

`WRITE_QUEUE_DEPTH` is 3, the least depth that sustains one line per cycle. The total cell count
is far above the planned 119,000 because the function's flops alone exceed it.

## Test

The test command, which CI runs through `.ci/run`:

    make ci

It compares the locked limits (`signoff lock`), runs `signoff run --only lock,design,bench` for
each level, the mutants at the top and coverage on every level, the four-state simulation in
Icarus (`scripts/four_state_sim.sh`), the project's checks on their bad inputs
(`make project-checks-bad-input`), takes `rpe_slice` through synthesis, scan-flop swap, floorplan,
power grid and global placement with the flow's own checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supply pins), runs `signoff run --early` on every
level, holds the placed slice to the floorplan targets with `scripts/check_floorplan.py`, and runs
the reference model's tests. It prints `N passed, M failed` last.

Other targets, for LEVEL `rpe_slice`, `rpe_region_table` or `rpe_top`: `make synth-LEVEL`,
`place-LEVEL`, `scan-LEVEL`, `shift-LEVEL` (scan shift simulation), `cts-LEVEL`, `tree-views-LEVEL` (a partition's views from its clock tree), `grt-LEVEL`, `route-LEVEL`,
`final-LEVEL` (database, DEF, netlist, SPEF, SDC and GDS), `views-LEVEL` (LEF and one Liberty
file per corner), `signoff-LEVEL` (the whole sign-off run) and `make signoff` for every level;
`make project-checks` (flat timing, clock tree across the hierarchy, floorplan and drop targets
after the sign-off runs) and `make model` (the two Murphi models, outside CI, with rumur).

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
