# Pahang-KSF

Pahang-KSF is the Kalman-filter segment follower of a muon drift-chamber
sector trigger ASIC, on IHP SG13G2 at 133 MHz. It takes drift-chamber hits
two per beat, pairs hits on the two outermost axial layers into seeds,
follows each seed through the other ten layers with a straight-line Kalman
filter in four identical tiles, and returns one 96-bit track per accepted
seed. It is built in two levels: the tile `ksf_tile`, hardened once and
placed four times, and the top `ksf_top` with eight SRAM macros.

![ksf_top after placement](runs/ksf_top_placed.png)

The picture shows the top after detailed placement (run P3): the four tiles
along the north edge, the two SRAM rows ending at the east edge, and the
top's cells coloured by unit (collector green, APB registers purple, feeder
blue, hit writer red, seed former orange, unnamed logic grey).

The design is not signed off. The tile has been routed once (run R1), with
setup, slew and gate-level items still failing; the top has been placed,
not routed. The figures
below come from commit 90d9831 and earlier, as their sources say.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 7.5 ns, WNS >= 0 | tile -0.366 ns after placement (within 5%), -0.009 ns after the clock tree, -3.27 ns routed without post-route repair; top -3.11 ns after placement (TNS -259 ns), in the hit writer's control logic | runs P3, P4, R1 |
| Throughput | one seed every 10 cycles at `MULTS` = 6 (the locked goal, 8.0, is the `MULTS` = 8 figure) | 9.989 cycles a seed sustained, 10.155 end to end | bench run `workload`, commit 1f36a23 |
| Tile size | about 17,500 cells | 49,261 cells, 42,205 without buffers and ties | synthesis, commit 7c957b2 |
| Top size | at most 42,000 logic cells (1.5 times 28,000) | 53,503 cells, 41,076 without buffers and ties | synthesis, commit 1f36a23 |
| Utilization | 60% tile, 52% top | 60.0% and 51.8% after scan replacement | run P3 |
| Outline | near 2.3:1 | 4593.60 x 2014.74 um, 2.28:1 | run P3 |
| Channels between tiles | at most 20 um | 14.4 um | run P3 |
| Scan chains | at most 1,500 flops | tile 6 x about 1,210, top 9 x 1,404 and 1 x 63 | run P3 |
| Global-route overflow | 0 | tile 0 (after the tree), top 0 (placement) | runs P3, R1 |
| Insertion delay, skew | 4.6 ns, 0.7 ns | tile alone 1.39 to 1.93 ns at slow (ideal-corner report); across both levels not built yet | run R1 |
| Static IR drop | 2% tile, 1% top | tile passes `signoff`; top not run | run R1 |
| Tile-to-tile nets | under 30 um | not routed yet | |
| DRC, LVS, antennas | clean | tile: LVS and antennas pass, router clean, DRC deck not finished; top: not routed | run R1 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| tb/ | the top-level testbench, the reset-skew bench and the unit bench of the layer-update loop |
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
| `make reset-skew` | runs the bench with the reset synchronizers released apart |
| `make kf-unit` | runs the layer-update loop against the model at 6, 8 and 10 multipliers |
| `make model-selftest model-check` | checks the model and that the committed cases are current |
| `make synth` | synthesizes both levels into build/ |
| `make pnr` | runs both levels through detailed placement |
| `make ksf_tile-final ksf_tile-views` | routes the tile, writes its GDS, netlist, SPEF, LEF and Liberty per corner |
| `make ksf_top-final` | builds the top on the tile's views to GDS |
| `make own-checks` | the project's own checks on the final databases (scan shift, unknown outputs, flat timing, clock tree, utilization, tile-to-tile nets, channels) |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make signoff` | rebuilds every level to GDS, runs `signoff` on each and then the own checks |

The test command for CI is `bash .ci/run`. It runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile through
placement, the top's synthesis, `signoff run --early` on both levels and the
floorplan check, and ends with a line of passed and failed steps.

## Open items

Every item that `signoff` cannot pass yet is listed in `signoff/pending`
with its reason and figure, and the own checks that fail are listed there
under keys without a colon. The main open work is the tile's remaining
router violations and its routed timing, the top's clock tree (SRAM clocks
early, a balanced trunk to the tile clock pins), its routing and
everything measured on a routed top. Coverage and mutants run in CI. At
the top the bench catches 93% of the mutants over all modules and 75% in
control logic, which meets both bars. At the tile it catches 17 of 30 over
all modules against 26, so that item is pending. The locked throughput
goal of 8.0 cycles a seed is the figure for `MULTS` = 8. The tile was
counted at every supported value and built at 6, the value nearest the
planned size, whose target is 10 cycles a seed, so that goal stays
pending. RTL freeze has not been declared: the top's placed timing still
calls for RTL changes.
