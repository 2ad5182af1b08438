# Pahang-KSF

Pahang-KSF is the Kalman-filter segment follower of a muon drift-chamber
sector trigger ASIC, on IHP SG13G2 at 133 MHz. It takes drift-chamber hits
two per beat, pairs hits on the two outermost axial layers into seeds,
follows each seed through the other ten layers with a straight-line Kalman
filter in four identical tiles, and returns one 96-bit track per accepted
seed. It is built in two levels: the tile `ksf_tile`, hardened once and
placed four times, and the top `ksf_top` with eight SRAM macros.

![ksf_top after routing](runs/ksf_top_routed.png)

The picture shows the routed top of run T4, drawn from its GDS with the
TopMetal mesh left out: the four tiles along the north edge under their
Metal4 and Metal5 grid, the eight SRAMs in two rows ending at the east
edge, and the top's logic around them. `make routed-picture` draws it
again.

The design is not signed off. The last routed databases and the whole
`signoff run` on each are those of runs R3 (tile) and T4 (top, on R3's
views), made on the RTL of commit 6ce9c02: the tile passes 24 items and
leaves setup (-0.499 ns), electrical and mutants open; the top passes DRC,
LVS, routing, IR drop, gate-level simulation and the benches, and leaves
setup, recovery and hold, antennas, clock slew, electrical and the RTL
comparison open. Since then the RTL has changed at the top (commit
383cdb6: the APB read multiplexer in two registered levels, a hit entry's
constant bit outside its register), the tile has a buffer at every port,
the flow's repairs hold a slew target, and the placement repair covers
every violating endpoint at both levels (commit 31205c6). On those, run
R5 placed the tile at -0.323 ns and took it through global routing at
+0.034 ns with zero overflow, and run T6 placed the top at -0.042 ns on
R5's placement abstract, so both levels are placed within 5% of the
period on one commit. Commit 1e88d8b then spread the tile's chain pins
over its edge, put an antenna diode inside the tile at every input, shared
the tie cells of unreset flip-flops and fixed both outlines. On it, run R7
routed the tile to zero router violations and zero antenna nets in 69
minutes on eight threads, at +0.070 ns setup (slow) and -0.000 ns hold
(fast) on its own extraction, and run T7 placed the top on R7's placement
abstract at -0.074 ns and took it through global routing at -0.227 ns
with zero overflow on views written from R7's global-route database.
Neither level has been signed off on this RTL and flow yet.
`signoff/pending` lists each miss with its figure and run. The
figures below come from the commits that the run records in
`runs/index.rst` name.

RTL freeze is declared at commit 6ce9c02. From there an RTL change needs a
reason from a report, a review or a failing test, given in its commit; the
change of commit 383cdb6 gives T4's routed read path and RTL comparison.
Both outlines are fixed since: the tile at 1080.00 x 1277.64 um and the
top at 4593.60 x 2029.86 um (9.324 mm2, sized in run T5).

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 7.5 ns, WNS >= 0 | tile -0.499 ns routed (45 endpoints, TNS -6.06 ns); top -0.843 ns routed after one repair round (43 endpoints, TNS -8.14 ns); on the current RTL and flow: tile +0.070 ns after detailed routing on the flow's own extraction, before the repair round and sign-off (R7); top after placement -0.074 ns on R7's placement abstract, after global routing -0.227 ns (TNS -10.1 ns) on views from R7's global-route database (T7) | `signoff`, runs R3, T4; records of R7, T7 |
| Recovery | >= 0 | tile passes; top -0.181 ns from the core reset synchronizer into the APB register file (27 endpoints) | `signoff`, runs R3, T4 |
| Hold, every corner and mode | >= 0 | tile passes in both modes (+0.009 ns); top -0.066 ns at fast in the feeder (2 endpoints) | `signoff`, runs R3, T4 |
| Throughput | one seed every 10 cycles at `MULTS` = 6 | 9.993 cycles a seed sustained (9.997 before the read path's extra cycle) | bench run `workload`, commit 383cdb6 |
| Tile size | about 17,500 cells | 49,261 cells, 42,205 without buffers and ties | synthesis, commit 7c957b2 |
| Top size | at most 42,000 logic cells (1.5 times 28,000) | 53,931 cells, 41,564 without buffers and ties | synthesis, commit 383cdb6 |
| Utilization | 60% tile, 52% top | 59.95% and 50.71% of the synthesized cells with scan flip-flops in the fixed outlines (R7, T7); 59.96% and 51.97% in runs R3 and T4 | `check-utilization` on R7 and T7's stitched databases |
| Outline | near 2.3:1, die at most 1,380,000 um2 (tile) and 9,330,000 um2 (top) | tile 1080.00 x 1277.64 um (1,379,851 um2); top 4593.60 x 2029.86 um, 2.263:1 (9,324,365 um2) | floorplan settings, runs R7, T7 |
| Channels between tiles | at most 20 um, no cells | 14.40 um, no cells | `make own-checks`, run T4 |
| Scan chains | at most 1,500 flops | tile 6 x 1,210 or 1,211, top 9 x 1,430 or 1,431 and 1 x 63; every chain shifts in the final netlists | `make own-checks`, runs R3 and T4 |
| Global-route overflow | 0 | tile 0, top 0 (see the open items on the top's west column) | runs R3, T4 |
| Insertion delay, skew | 4.6 ns, 0.7 ns | 3.682 ns and 0.939 ns across both levels at slow, 1.651 ns and 0.441 ns at fast | `make own-checks`, runs R3 and T4 |
| Static IR drop | 2% tile, 1% top | both pass `signoff` | runs R3, T4 |
| Tile-to-tile nets | under 30 um | longest 14.20 um of 1,098 | `make own-checks`, run T4 |
| DRC, LVS, antennas | clean | tile: all three pass; top: DRC and LVS pass, 185 antenna nets | runs R3, T4 |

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
| `make tile-bench` | builds the tile's testbench and runs its three runs (stream, up-chain back-pressure, core resets in mid-traffic) |
| `make reset-skew` | runs the bench with the reset synchronizers released apart |
| `make kf-unit` | runs the layer-update loop against the model at 6, 8 and 10 multipliers |
| `make model-selftest model-check` | checks the model and that the committed cases are current |
| `make synth` | synthesizes both levels into build/ |
| `make pnr` | runs both levels through detailed placement |
| `make ksf_tile-route` | the tile's clock tree, global and detailed routing and antenna repair |
| `make ksf_tile-eco`, `make ksf_top-eco` | the post-route repair stage between detailed routing and fill: extracts as sign-off does and reports; its repair rounds (`eco(rounds)`: one at each level) repair slew, capacitance, setup and hold in the functional mode and route the changed nets again, and the round with the best worst slack is kept |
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
under keys without a colon. The main open work is timing closure after
detailed routing at both levels.

- Tile (run R3): setup -0.499 ns at slow on the road buffer's select into
  `rd_data`; three capacitance misses, the two down-lane gated clock roots
  at fanout 32, and 360 ports without a buffer between pin and logic. The
  flow now buffers every port, splits clock nets over fanout 8 in the tree
  stage and runs one repair round after routing. Run R7 routed the tile
  clean at +0.070 ns; its repair round, fill, views and sign-off were
  started and are not recorded yet.
- Tile routability: with the chain pins spread over the edge (R7), the
  first global routing needed 13 extra iterations to zero overflow, and
  detailed routing reached zero violations with its antennas repaired in
  69 minutes on eight threads (R5: 107 minutes to its first clean pass on
  six, then stuck in the antenna round). The global-route antenna repair
  at a 60% margin still left 46 nets for the router's antenna check,
  cleared in two rounds.
- Antennas at the top's tile inputs: every tile input but the clock now
  has a diode inside the tile (R7), and the tile's abstract gives each pin
  its gate and diffusion areas. Not yet judged on a routed top. The top's
  global-route stage still gives 376 tile input pins a default gate area
  where it finds no default antenna model on them (T7), which needs a look
  at how the abstract's OXIDE1 models are read.
- Top (run T4, RTL before commit 383cdb6): the APB register file's global
  read multiplexer (`read_word` to `read_data`, -0.84 ns), now in two
  registered levels, and the feeder's beat multiplexer (placement
  -1.280 ns), which placement on the current RTL and flow no longer shows
  (T5: -0.042 ns); the reset recovery into the register file; 185 antenna
  nets into the tiles' input pins after the repair round's rerouting; 20
  clock pins over the slew limit. Not yet routed on the current RTL.
- The comparison with the RTL in T4 left 24 registers and 6 SRAM inputs
  that carry a hit entry's constant bit 15, which synthesis took out of an
  unreset register; commit 383cdb6 holds that bit outside the registers,
  not yet judged on a routed top.
- Flat timing and the clock tree across both levels (runs R3 and T4):
  setup -0.843 ns, hold -0.066 ns, and a span of 0.939 ns over every
  register against 0.7 ns; the tree stage alone reads 0.653 ns on the top.
  On the current flow the tile's own registers span 0.58 ns at slow after
  its tree (R7), and the top's tree stage on views from R7 reads 0.631 ns
  over both levels (T7), neither yet judged after routing.
- The top's global-route capacity in the west column is raised by a
  region adjustment that underflows on 176 Metal3 gcell edges of zero
  capacity, so the top's overflow figure is not to be trusted there.

Coverage and mutants run in CI. At the top the bench catches 27 of 30
mutants over all modules and 15 of 20 in control logic, which meets both
bars. The tile is verified at its own ports as well: `tb/ksf_tile_tb.sv`
drives the model's tile cases (a road stream, a record held behind a full
up-chain link queue with `done_q` set, and two core resets in mid-traffic
with an access in the first cycle after each), and the tile's sign-off
runs it beside the top's bench as an extra bench. With both, a scratch
`signoff run --only coverage,mutants` on the tile caught 26 of 30 mutants
over all modules (bar 26) and 18 of 20 in control logic. That meets the
bar with no margin, and the sign-off counts an extra bench only outside a
release, so at a release the tile is judged on the top's bench alone
(24 of 30 on run R3's draw), which misses the bar.
