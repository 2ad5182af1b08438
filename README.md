# Pahang-KSF

Pahang-KSF is the Kalman-filter segment follower of a muon drift-chamber
sector trigger ASIC, on IHP SG13G2 at 133 MHz. It takes drift-chamber hits
two per beat, pairs hits on the two outermost axial layers into seeds,
follows each seed through the other ten layers with a straight-line Kalman
filter in four identical tiles, and returns one 96-bit track per accepted
seed. It is built in two levels: the tile `ksf_tile`, hardened once and
placed four times, and the top `ksf_top` with eight SRAM macros.

![ksf_top after placement](runs/ksf_top_placed.png)

The picture shows the top after detailed placement (run P1): the four tiles
along the north edge, the two SRAM rows around the central channel, and the
top's cells coloured by unit (collector green, APB registers purple, feeder
blue, hit writer red, seed former orange, unnamed logic grey).

The design is not signed off. It has been placed, not routed.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 7.5 ns, WNS >= 0 | tile -0.594 ns, top -8.46 ns after placement and a first timing repair, ideal clocks | run P2 |
| Throughput | one seed every 10 cycles at `MULTS` = 6 (the locked goal, 8.0, is the `MULTS` = 8 figure) | 10.000 cycles a seed sustained, 10.144 end to end | bench run `workload`, commit 4b4cfdd |
| Tile size | about 17,500 cells | 47,208 cells, 40,214 without buffers and ties | synthesis, commit 124e642 |
| Top size | at most 42,000 logic cells (1.5 times 28,000) | 51,625 cells, 40,870 without buffers and ties | synthesis, commit 124e642 |
| Utilization | 60% tile, 52% top | 60.0% and 52.1% after scan replacement | run P1 |
| Outline | near 2.3:1 | 4464.48 x 1942.92 um, 2.298:1 | run P1 |
| Channels between tiles | at most 20 um | 14.4 um | run P1 |
| Scan chains | at most 1,500 flops | tile 6 x 1,190, top 8 x 1,432 and 1 x 63 | run P1 |
| Global-route overflow | 0 | tile 0, top 53,197 | run P2 |
| Insertion delay, skew | 4.6 ns, 0.7 ns | not built yet | |
| Static IR drop | 2% tile, 1% top | not run yet | |
| Tile-to-tile nets | under 30 um | not routed yet | |
| DRC, LVS, antennas | clean | not run yet | |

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
| scripts/ | the floorplan check and the picture generator |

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
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make signoff` | meant to rebuild every level to GDS and run `signoff`; the stages after placement do not exist yet, so it stops there |

The test command for CI is `bash .ci/run`. It runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile through
placement, the top's synthesis, `signoff run --early` on both levels and the
floorplan check, and ends with a line of passed and failed steps.

## Open items

Every item that `signoff` cannot pass yet is listed in `signoff/pending`
with its reason. The main open work is timing closure of the tile's
road-buffer read and of the top, congestion in the top's west column, the
clock trees, routing, and everything measured on a routed layout. Coverage
and mutants run in CI. At the top the bench catches 28 of 30 mutants over
all modules and 14 of 20 in control logic, which meets both bars. At the
tile it catches 17 of 30 over all modules against 26, so that item is
pending. The locked throughput
goal of 8.0 cycles a seed is the figure for `MULTS` = 8. The tile was
counted at every supported value and built at 6, the value nearest the
planned size, whose target is 10 cycles a seed, so that goal stays pending.
