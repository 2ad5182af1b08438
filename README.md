# Pahang-KSF

Pahang-KSF is the Kalman-filter segment follower of a muon drift-chamber
sector trigger ASIC, on IHP SG13G2 at 133 MHz. It takes drift-chamber hits
two per beat, pairs hits on the two outermost axial layers into seeds,
follows each seed through the other ten layers with a straight-line Kalman
filter in four identical tiles, and returns one 96-bit track per accepted
seed. It is built in two levels: the tile `ksf_tile`, hardened once and
placed four times, and the top `ksf_top` with eight SRAM macros.

![ksf_top after routing](runs/ksf_top_routed.png)

The picture shows the routed top of run T9, drawn from its GDS with the
TopMetal mesh left out: the four tiles along the north edge under their
Metal4 and Metal5 grid, the eight SRAMs in two rows ending at the east
edge, and the top's logic around them. `runs/ksf_tile_routed.png` is the
routed tile of run R8. The scripts of `make routed-picture` draw both.

Both levels are signed off: `signoff` reads SIGNOFF PASS on the tile of
run R8 and on the top of run T9, built on R8's routed tile, on the RTL of
commit 383cdb6 and the flow of commit 7f7031a.

- `ksf_tile` (R8): setup +0.023 ns at slow and hold +0.041 ns at fast in
  both modes, DRC, LVS, antennas, IR drop, electrical, clocks, gate-level
  simulation, the RTL comparison, coverage and mutants pass; 48.9 mW at
  typical. The repair stage after routing sized 111 cells of the failing
  paths and put delay cells ahead of 130 early chain outputs on R7's
  routed database, which had missed by -0.456 and -0.014 ns.
- `ksf_top` (T9): setup +0.065 ns and hold +0.013 ns in both modes at every
  corner, recovery, electrical, clocks, DRC, LVS, antennas, IR drop, the RTL
  comparison, gate-level simulation, coverage, mutants and levels pass;
  248.3 mW at typical.
- Own checks on R8 and T9: scan shift, unknown outputs, flat timing
  (setup +0.022 ns, hold +0.013 ns), utilization, tile-to-tile nets and
  channels pass. The clock check fails at slow: the core clock spans
  0.838 ns over every register of both levels against 0.7 ns (insertion
  3.873 ns).

Release 1.0 has not been made: `signoff run --release` has not been run
on these databases, the tile's mutant score at a release counts the top's
bench alone, and the clock span across the levels is open.

`signoff/pending` lists each miss with its figure and run. The figures
below come from the commits that the run records in `runs/index.rst` name.

RTL freeze is declared at commit 6ce9c02. From there an RTL change needs a
reason from a report, a review or a failing test, given in its commit; the
change of commit 383cdb6 gives T4's routed read path and RTL comparison.
Both outlines are fixed since: the tile at 1080.00 x 1277.64 um and the
top at 4593.60 x 2029.86 um (9.324 mm2, sized in run T5).

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 7.5 ns, WNS >= 0 | tile +0.023 ns, top +0.065 ns, flat +0.022 ns | `signoff`, runs R8, T9; `make own-checks` |
| Recovery | >= 0 | both pass | `signoff`, runs R8, T9 |
| Hold, every corner and mode | >= 0 | tile +0.041 ns, top +0.013 ns, flat +0.013 ns | `signoff`, runs R8, T9; `make own-checks` |
| Throughput | one seed every 10 cycles at `MULTS` = 6 | 9.993 cycles a seed sustained (9.997 before the read path's extra cycle) | bench run `workload`, commit 383cdb6 |
| Tile size | about 17,500 cells | 49,261 cells, 42,205 without buffers and ties | synthesis, commit 7c957b2 |
| Top size | at most 42,000 logic cells (1.5 times 28,000) | 53,931 cells, 41,564 without buffers and ties | synthesis, commit 383cdb6 |
| Utilization | 60% tile, 52% top | 59.95% and 50.71% of the synthesized cells with scan flip-flops in the fixed outlines | `check-utilization` on R8 and T9 |
| Outline | near 2.3:1, die at most 1,380,000 um2 (tile) and 9,330,000 um2 (top) | tile 1080.00 x 1277.64 um (1,379,851 um2); top 4593.60 x 2029.86 um, 2.263:1 (9,324,365 um2) | floorplan settings, runs R7, T7 |
| Channels between tiles | at most 20 um, no cells | 14.40 um, no cells | `make own-checks`, run T9 |
| Scan chains | at most 1,500 flops | tile 6 x 1,210 or 1,211, top 9 x 1,460 or 1,461 and 1 x 63; every chain shifts in the final netlists | `make own-checks`, runs R8 and T9 |
| Global-route overflow | 0 | tile 0, top 0 | runs R7, T9 |
| Insertion delay, skew | 4.6 ns, 0.7 ns | 3.873 ns and 0.838 ns across both levels at slow (miss), 1.791 ns and 0.431 ns at fast | `make own-checks`, runs R8 and T9 |
| Static IR drop | 2% tile, 1% top | tile 0.06%, top 0.20% (`signoff`) | runs R8, T9 |
| Tile-to-tile nets | under 30 um | longest 14.20 um of 1,098 | `make own-checks`, run T9 |
| DRC, LVS, antennas | clean | all pass at both levels | `signoff`, runs R8, T9 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| tb/ | the top-level testbench, the tile's own testbench at its ports, the reset-skew bench and the unit bench of the layer-update loop |
| model/ | the bit-exact reference model and the case generators |
| tests/cases/ | test inputs and expected results written by the model (generated, do not edit) |
| constraints/ | SDC by level and mode |
| flow/ | Yosys synthesis and the OpenROAD stages, one script per stage |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface specification, arithmetic, design review |
| runs/ | run records and the layout picture |
| scripts/ | the floorplan check, the project's own sign-off checks and the picture generator |

## Tools

The project needs Yosys with `read_slang`, OpenROAD with `sta`, Verilator 5,
Icarus Verilog, KLayout's Python module, Python 3 and the IHP SG13G2 kit
with its SRAM macros in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make help` | lists the targets |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make tile-bench` | builds the tile's own testbench, which the tile's sign-off runs alone, and runs its five runs (stream, up-chain back-pressure, core resets in mid-traffic, hit groups, two configurations) |
| `make reset-skew` | runs the bench with the reset synchronizers released apart |
| `make kf-unit` | runs the layer-update loop against the model at 6, 8 and 10 multipliers |
| `make model-selftest model-check` | checks the model and that the committed cases are current |
| `make synth` | synthesizes both levels into build/ |
| `make pnr` | runs both levels through detailed placement |
| `make ksf_tile-route` | the tile's clock tree, global and detailed routing and antenna repair |
| `make ksf_tile-eco`, `make ksf_top-eco` | the post-route repair stage between detailed routing and fill: extracts as sign-off does and reports, then runs repair rounds (`eco(rounds)`) until it is clean and routes the changed nets again. At the tile a round upsizes the slow stages of the paths under 0.3 ns and puts delay cells ahead of early outputs; at the top a round repairs slew, capacitance, setup (scan enable held low, as signed off) and hold (scan enable free). The round with the best worst slack is kept. The top then moves ties that stand far from their loads (`flow/pnr/eco_ties.tcl`) |
| `make ksf_tile-final ksf_tile-views` | fills the tile, writes its GDS, netlist, SPEF, LEF and Liberty per corner |
| `make ksf_top-final` | builds the top on the tile's views to GDS |
| `make own-checks` | the project's own checks on the final databases (scan shift, unknown outputs, flat timing, clock tree, utilization, tile-to-tile nets, channels) |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make signoff` | rebuilds every level to GDS, runs `signoff` on each and then the own checks |

The test command for CI is `bash .ci/run`. It runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile through
placement, the top's synthesis, `signoff run --early` on both levels and the
floorplan check, with the benches running beside the placements, and ends
with a line of passed and failed steps. For the
floorplan check the top is placed on the tile's placement abstract with a
single setup pass and no slew target (`flow/pnr/settings_ci_top.tcl`),
since the full repair takes 20 minutes there.

## Open items

Every item that `signoff` cannot pass yet is listed in `signoff/pending`
with its reason and figure, and the own checks that fail are listed there
under keys without a colon. The main open work is the clock span across
the levels and the release.

- Clock across both levels: 0.838 ns at slow after routing against 0.7,
  where the top's tree stage had read 0.658 ns; the top's own registers
  reach 3.873 ns and the tiles' start at 3.035 ns (runs R8, T9).
- Release 1.0: `signoff run --release` has not been run. At a release the
  tile's mutants are counted on the top's bench alone, which caught 23 of
  30 against a bar of 26.
- Rebuild: T9's stages through its repair stage ran on the views of an
  earlier trial of R8, and its tie stage and fill were run from the make
  rules' command lines, so the make stamps in that build folder do not
  match; a clean `make signoff` has not been run or timed.
- Hand-off: `make ksf_tile-handoff` and `make ksf_top-handoff` built every
  view of R8 and T9 and read each back. They ran with the final databases
  and the tile's views held as made (make's `-o`), since the stamps of the
  top's build do not match.
- The top's global-route capacity in the west column is raised by a
  region adjustment that underflows on 176 Metal3 gcell edges of zero
  capacity, so the top's overflow figure is not to be trusted there.
- The repair stage's setup repair crashed (SIGSEGV in the global router's
  callbacks) on the routed tile whenever `repair_design` had nothing to
  change before it; the cause is not known.

Coverage and mutants run in CI. At the top the bench catches 28 of 30
mutants over all modules and 15 of 20 in control logic (run T9's sign-off),
which meets both bars. The tile is verified at its own ports as well: `tb/ksf_tile_tb.sv`
drives the model's tile cases (a road stream, a record held behind a full
up-chain link queue with `done_q` set, and two core resets in mid-traffic
with an access in the first cycle after each), and the tile's sign-off
runs it beside the top's bench as an extra bench. With both, R8's sign-off
caught 26 of 30 mutants over all modules (bar 26) and 18 of 20 in control
logic. That meets the bar with no margin, and the sign-off counts an extra
bench only outside a release, so at a release the tile is judged on the
top's bench alone (23 of 30), which misses the bar.
