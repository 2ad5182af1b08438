# Pahang-KSF

Pahang-KSF is the Kalman-filter segment follower of a muon drift-chamber
sector trigger ASIC, on IHP SG13G2 at 133 MHz. It takes drift-chamber hits
two per beat, pairs hits on the two outermost axial layers into seeds,
follows each seed through the other ten layers with a straight-line Kalman
filter in four identical tiles, and returns one 96-bit track per accepted
seed. It is built in two levels: the tile `ksf_tile`, hardened once and
placed four times, and the top `ksf_top` with eight SRAM macros.

![ksf_top after routing](runs/ksf_top_routed.png)

The picture shows the routed top of run T1, drawn from its GDS with the
TopMetal mesh left out: the four tiles along the north edge under their
Metal4 and Metal5 grid, the eight SRAMs in two rows ending at the east
edge, and the top's logic around them. `make routed-picture` draws it
again.

The design is not signed off. The tile was rebuilt in run R3 with its
chain hop registers beside their input pins and parasitic estimates that
follow sign-off's extraction; its whole `signoff run` passes 24 items
(DRC, LVS, antennas, IR drop, gate-level simulation and the RTL
comparison among them) and leaves slack, electrical, mutants and the
record open. The top's last routed and signed-off build is run T1, on R2's tile views;
run T2 tried the new flow on the top in a scratch build, and run T3 took
the top on R3's views through global routing.
`signoff/pending` lists each miss with its figure and run. The figures
below come from the commits that the run records in `runs/index.rst` name.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 7.5 ns, WNS >= 0 | tile -0.499 ns routed (45 endpoints, TNS -6.06 ns; R2: -3.27 ns); top -2.20 ns routed (T1), -0.985 ns after one repair round in the scratch run T2; top after placement -0.765 ns on the new estimate (T2; -0.542 ns on the platform's in P5) | `signoff`, runs R3, T1; runs T2, P5 |
| Hold, every corner and mode | >= 0 | tile: func passes, shift -0.064 ns at fast on the chain inputs (275 endpoints); top passes (T1) | `signoff`, runs R3, T1 |
| Throughput | one seed every 10 cycles at `MULTS` = 6 (the locked goal, 8.0, is the `MULTS` = 8 figure) | 9.997 cycles a seed sustained, 10.153 end to end | bench run `workload`, commit 546f97d |
| Tile size | about 17,500 cells | 49,261 cells, 42,205 without buffers and ties | synthesis, commit 7c957b2 |
| Top size | at most 42,000 logic cells (1.5 times 28,000) | 53,598 cells, 41,158 without buffers and ties | synthesis, commit 546f97d |
| Utilization | 60% tile, 52% top | 59.96% and 51.83% after scan replacement | `make own-checks`, runs R2 and T1 |
| Outline | near 2.3:1 | 4593.60 x 2018.52 um, 2.276:1 | `make own-checks`, run T1 |
| Channels between tiles | at most 20 um, no cells | 14.40 um, no cells | `make own-checks`, run T1 |
| Scan chains | at most 1,500 flops | tile 6 x 1,210 or 1,211, top 9 x 1,423 or 1,424 and 1 x 63; every chain shifts in the final netlists | `make own-checks`, runs R2 and T1 |
| Global-route overflow | 0 | tile 0, top 0 (see the open items on the top's west column) | runs R2, T1 |
| Insertion delay, skew | 4.6 ns, 0.7 ns | 3.556 ns and 0.770 ns across both levels at slow, 1.705 ns and 0.445 ns at fast | `make own-checks`, runs R2 and T1 |
| Static IR drop | 2% tile, 1% top | both pass `signoff` | runs R2, T1 |
| Tile-to-tile nets | under 30 um | longest 14.20 um of 1,098 | `make own-checks`, run T1 |
| DRC, LVS, antennas | clean | tile: all three pass; top: 18 antenna nets, LVS of the top's own cells passes, DRC deck not finished within an hour | runs R3, T1 |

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
| `make ksf_tile-route` | the tile's clock tree, global and detailed routing and antenna repair |
| `make ksf_tile-eco`, `make ksf_top-eco` | the post-route repair stage between detailed routing and fill: extracts as sign-off does and reports; its repair rounds (`eco(rounds)`, now 0) repair slew, capacitance, setup and hold in the functional mode and route the changed nets again |
| `make ksf_tile-final ksf_tile-views` | fills the tile, writes its GDS, netlist, SPEF, LEF and Liberty per corner |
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
under keys without a colon. The main open work is timing closure after
detailed routing at both levels.

- Tile (run R3): setup -0.499 ns at slow on the road buffer's select into
  `rd_data`; shift-mode hold -0.064 ns on the chain inputs, whose hop
  registers now sit beside their pins; three capacitance misses, the two
  down-lane gated clock roots at fanout 32, and 360 ports without a buffer
  between pin and logic.
- Post-route repair: a round made R3 worse (-2.64 ns), since legalization
  moved resized cells up to 393 um out of the packed edge rows, so the stage
  runs no round until legalization is held to a short distance. It works
  in the functional mode alone: the shift constraints could not be read
  over the functional ones and back in one session with the same slack.
- Top: built on R3's tile views only through global routing (run T3:
  -0.262 ns, zero overflow, but a register clock spread of 1.2 ns and
  4.33 ns of insertion after the tree); in the scratch run T2 the new flow
  gave -0.985 ns after one repair round, with the APB register file's read
  multiplexer worst, and the antenna rounds after the repair did not
  converge (187 nets, mostly into the tiles' input pins).
- The top's global-route capacity in the west column is raised by a
  region adjustment that underflows on 176 Metal3 gcell edges of zero
  capacity, so the top's overflow figure is not to be trusted there.
- Flat timing and the clock tree across both levels were last checked on
  R2 and T1 (0.770 ns span against 0.7 ns).

The comparison of the top's final netlist (T1) with the RTL left 24
registers and 102 SRAM inputs unmatched and 33 registers undecided. The
102 inputs came from the hit write queue's mask register for the high
half, which held a constant; the RTL now ties that half on (commit
a949f76), and the top has not been compared again since. The 24 registers
are not yet explained.

Coverage and mutants run in CI. At the top the bench catches 28 of 30
mutants over all modules and 14 of 20 in control logic, which meets both
bars, the second exactly. At the tile it caught 23 of 30 over all
modules in run R3 (bar 85%), on a sample that differs from R2's, so that
item is pending; the survivors new to this sample have not yet been
examined. The locked throughput goal of 8.0
cycles a seed is the figure for `MULTS` = 8. The tile was counted at
every supported value and built at 6, the value nearest the planned size,
whose target is 10 cycles a seed, so that goal stays pending. RTL freeze
has not been declared: the routed timing of the top may still call for
RTL changes, in the APB register file's read path and in the feeder.
