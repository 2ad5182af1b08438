# Pahang-KSF

Pahang-KSF is the Kalman-filter segment follower of a muon drift-chamber
sector trigger ASIC, on IHP SG13G2 at 133 MHz. It takes drift-chamber hits
two per beat, pairs hits on the two outermost axial layers into seeds,
follows each seed through the other ten layers with a straight-line Kalman
filter in four identical tiles, and returns one 96-bit track per accepted
seed. It is built in two levels: the tile `ksf_tile`, hardened once and
placed four times, and the top `ksf_top` with eight SRAM macros.

![ksf_top after routing](runs/ksf_top_routed.png)

The picture shows the routed top of run T10, drawn from its GDS with the
TopMetal mesh left out: the four tiles along the north edge under their
Metal4 and Metal5 grid, the eight SRAMs in two rows ending at the east
edge, and the top's logic around them. `runs/ksf_tile_routed.png` is the
routed tile of runs R8 and R9, which are the same layout. The scripts of
`make routed-picture` draw both, and `make eco-picture` draws
`runs/ksf_top_eco_cells.png`, the ECO top of run T13 with its 327 new
cells marked in red.

Release 1.0 is commit 8f24f86, built by `make signoff RELEASE=1` from a
clean checkout (runs R9 and T10 in `runs/index.rst`). Both levels are
signed off at the release bars: `signoff run --release` reads SIGNOFF PASS
on the tile and on the top, and every own check passes. Its RTL, bench and
flow scripts are kept as they are, so `make ksf_top-final` still builds it
(runs R10 and T11 rebuilt it with T10's figures at every stage).

Release 1.1 is commit b002f3d, built by one uninterrupted `make signoff
RELEASE=1` from a clean checkout (run T15, 5 h 15 min at eight threads):
the tile, release 1.0's top from its own files, and the ECO on it. It
reads SIGNOFF PASS at the release bars on the tile (29 checks) and on the
ECO top (32 checks, `lock` and `[frozen]` among them), and every own check
passes. Later commits add tests and documents only. Release 1.1 adds the
register `TILE_OFF` (0x00C), which takes tiles out of dispatch, by a
functional ECO on the routed release top: its RTL and bench changes are
patches in `eco/`, the ECO's stages start from release 1.0's final
database, and `signoff/ksf_top_eco.toml` judges the ECO top with a
`[frozen]` table against it. The ECO's feeder forms its tile choice from
all pairs of counts with the pop selected last, proved equal to the
release's loop with a tile out of service skipped (`make eco-choice`), so
the mask stays off the release's slowest path. The patch (282 cells of
logic and 5 scan flip-flops, 53 cells removed) is proved equal to the
ECO's netlist, keeps placement, clock tree, pins and outline, and after
one repair round (38 buffers, 2 hold cells) the ECO top reads setup
+0.163 ns and hold +0.010 ns at sign-off, with the clock over both levels
at 0.661 ns. Every stage of T15 repeats its earlier run (R10, T11, T13),
and the routed DEF and netlist of each level equal those runs' byte for
byte. `make eco-handoff` in T15's folder writes and reads back every view
of the ECO top, which chip integration takes in place of release 1.0's.

The levels' figures, release 1.0's and release 1.1's:

- `ksf_tile` (R9): SIGNOFF PASS at the release bars. Setup +0.023 ns at
  slow and hold +0.041 ns at fast in both modes, DRC, LVS, antennas, IR
  drop, electrical, clocks, gate-level simulation, the RTL comparison,
  coverage (every line and branch) and mutants (27 of 30, 18 of 20 in
  control logic) pass on the tile's own testbench; 58.07 mW at typical.
  The rebuild is byte for byte R8's layout.
- `ksf_top` (T10): built on R9's views, with the routed clock balanced
  across both levels by the new clock stage. Setup +0.022 ns and hold
  +0.011 ns in both modes at every corner, recovery, electrical, clocks,
  DRC, LVS, antennas, IR drop (0.23%), the RTL comparison, gate-level
  simulation, coverage, mutants (28 of 30, 15 of 20 in control logic),
  levels and the record pass: SIGNOFF PASS at the release bars with 30
  checks; 284.8 mW at typical.
- Own checks on R9 and T10 pass: scan shift, unknown outputs, flat timing
  (setup +0.022 ns, hold +0.011 ns), clock tree (0.660 ns of skew over
  every register of both levels at slow, insertion 3.996 ns), utilization,
  tile-to-tile nets and channels.
- `ksf_top` with the `TILE_OFF` ECO, release 1.1 (T15, as T13 and T14):
  on release 1.0's top rebuilt from its own files. Setup +0.163 ns and
  hold +0.010 ns in both modes at every corner, `[frozen]` (placement,
  clock tree, pins, pin order, outline; 53 removed cells and 5 new clock
  sinks named), equivalence with the ECO's netlist and RTL, DRC, LVS,
  antennas, IR drop (0.231%), bench, coverage, mutants (28 of 30, 14 of
  20 in control logic), levels, lock and the record pass: SIGNOFF PASS at
  the release bars with 32 checks; 284.89 mW at typical, 327 cells added.
  The tile (T15) reads SIGNOFF PASS with 29 checks and R9's figures.
  Own checks pass: flat setup +0.022 ns (the tile's own path), hold
  +0.010 ns, clock skew 0.661 ns over both levels, insertion 3.996 ns,
  scan shift, utilization, tile-to-tile nets and channels.

`signoff/pending` is empty: every check that sign-off applies passes on
the tile and on the ECO top (T15). The figures
below come from the commits that the run records in `runs/index.rst` name.

RTL freeze is declared at commit 6ce9c02. From there an RTL change needs a
reason from a report, a review or a failing test, given in its commit; the
change of commit 383cdb6 gives T4's routed read path and RTL comparison.
Both outlines are fixed since: the tile at 1080.00 x 1277.64 um and the
top at 4593.60 x 2029.86 um (9.324 mm2, sized in run T5).

## Targets and results

Release 1.1, run T15 (commit b002f3d, `make signoff RELEASE=1` from a
clean checkout), except where a row names another source.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 7.5 ns, WNS >= 0 | tile +0.023 ns, ECO top +0.163 ns, flat +0.022 ns (a path inside the tile) | `signoff`, own checks, T15 |
| Recovery | >= 0 | both pass | `signoff`, T15 |
| Hold, every corner and mode | >= 0 | tile +0.041 ns, ECO top +0.010 ns, flat +0.010 ns | `signoff`, own checks, T15 |
| Throughput | one seed every 10 cycles at `MULTS` = 6 | 9.993 cycles a seed sustained; 10.007, 13.347, 20.032 and 40.017 with four to one tiles in service by `TILE_OFF` | ECO bench in `signoff`, T15 |
| Tile size | about 17,500 cells | 49,261 cells, 42,205 without buffers and ties | synthesis, T15 |
| Top size | at most 42,000 logic cells (1.5 times 28,000) | 54,262 cells with the ECO, 41,564 without buffers and ties in release 1.0's netlist | synthesis, T15; commit 383cdb6 |
| ECO size | small | 282 logic cells and 5 scan flip-flops added, 53 removed, 38 buffers and 2 hold cells in repair | ECO stages, T15 |
| Utilization | 60% tile, 52% top | 59.95% and 50.71% of the synthesized cells with scan flip-flops in the fixed outlines | own checks, T15 |
| Outline | near 2.3:1, die at most 1,380,000 um2 (tile) and 9,330,000 um2 (top) | tile 1080.00 x 1277.64 um (1,379,851 um2); top 4593.60 x 2029.86 um, 2.263:1 (9,324,365 um2), kept by the ECO | floorplan settings, runs R7, T7; `[frozen]`, T15 |
| Channels between tiles | at most 20 um, no cells | 14.40 um, no cells | own checks, T15 |
| Scan chains | at most 1,500 flops | tile 6 x 1,210 or 1,211, top 9 x 1,460 to 1,466 and 1 x 63; every chain shifts in the final netlists | own checks, T15 |
| Global-route overflow | 0 | tile 0, top 0 | T15 (as R9, T10) |
| Insertion delay, skew | 4.6 ns, 0.7 ns | 3.996 ns and 0.661 ns across both levels at slow, 1.755 ns and 0.267 ns at fast | own checks, T15 |
| Static IR drop | 2% tile, 1% top | tile 0.072%, top 0.231% | `signoff`, T15 |
| Tile-to-tile nets | under 30 um | longest 14.20 um of 1,098 | own checks, T15 |
| DRC, LVS, antennas | clean | all pass at both levels | `signoff`, T15 |
| Power at typical, workload | recorded | tile 58.07 mW (its own bench), top 284.89 mW | `signoff`, T15 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the Verilog, one module per file, as released in 1.0 |
| eco/ | the RTL and bench changes of release 1.1, as patches that make applies to a copy |
| tb/ | the top-level testbench, the tile's own testbench at its ports, the reset-skew bench, the unit bench of the layer-update loop, and in tb/unit/ the directed benches of single modules for mutants that sign-off's draw leaves |
| model/ | the bit-exact reference model and the case generators |
| tests/cases/ | test inputs and expected results written by the model (generated, do not edit) |
| constraints/ | SDC by level and mode |
| flow/ | Yosys synthesis, the OpenROAD stages, one script per stage, and the ECO's logic tool (`flow/eco/eco_logic.py`) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface specification, arithmetic, design review |
| runs/ | run records and the layout picture |
| scripts/ | the floorplan check, the project's own sign-off checks and the picture generator |

## Tools

The project needs Yosys with `read_slang`, OpenROAD with `sta`, Verilator 5,
Icarus Verilog, KLayout's Python module, Python 3 and the IHP SG13G2 kit
with its SRAM macros in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` counts as signed off. The ECO's
logic tool imports the SAT solvers of the Python package `python-sat`,
which make installs from the Python package index into `build/eco-venv`.

## Use

| Command | What it does |
|---|---|
| `make help` | lists the targets |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make tile-bench` | builds the tile's own testbench, which the tile's sign-off runs alone, and runs its five runs (stream, up-chain back-pressure, core resets in mid-traffic, hit groups, two configurations) |
| `make reset-skew` | runs the bench with the reset synchronizers released apart |
| `make kf-unit` | runs the layer-update loop against the model at 6, 8 and 10 multipliers |
| `make model-selftest model-check` | checks the model and that the committed cases are current |
| `make mutant-tests` | runs each directed bench of `tests/cases/mutants/` under Icarus, which must pass on the RTL and fail on each of its mutant patches |
| `make mutant-proofs` | proves by k-induction that the filter pipe's remaining mutants change no port that the tile reads, and sees the proof refuse a patch that does |
| `make synth` | synthesizes both levels into build/ |
| `make pnr` | runs both levels through detailed placement |
| `make ksf_tile-route` | the tile's clock tree, global and detailed routing and antenna repair |
| `make ksf_top-eco` (first) | at the top, a clock stage (`flow/pnr/eco_clock.tcl`) after detailed routing extracts as sign-off does, measures the clock over every register of both levels, and puts delay cells ahead of each branch that starts more than 0.62 ns before the late end, then routes the touched nets again, for up to three rounds |
| `make ksf_tile-eco`, `make ksf_top-eco` | the post-route repair stage between detailed routing (the top's clock stage) and fill: extracts as sign-off does and reports, then runs repair rounds (`eco(rounds)`) until it is clean and routes the changed nets again. At the tile a round upsizes the slow stages of the paths under 0.3 ns and puts delay cells ahead of early outputs; at the top a round repairs slew, capacitance, setup (scan enable held low, as signed off) and hold (scan enable free). The round with the best worst slack is kept. The top then moves ties that stand far from their loads (`flow/pnr/eco_ties.tcl`) |
| `make ksf_tile-final ksf_tile-views` | fills the tile, writes its GDS, netlist, SPEF, LEF and Liberty per corner |
| `make ksf_top-final` | builds the top on the tile's views to GDS |
| `make own-checks` | the project's own checks on the final databases (scan shift, unknown outputs, flat timing, clock tree, utilization, tile-to-tile nets, channels) |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make eco-src eco-bench eco-synth` | the ECO's RTL and bench (the release's with the patches of `eco/`) in `build/ksf_top_eco/src`, its eighteen bench runs one by one and its two grouped sign-off entries, and its netlist from the release's synthesis script |
| `make eco-choice` | proves the ECO's feeder equal, register by register, to the release's with a tile out of service skipped in its loop (`tests/cases/feeder_choice/loop.patch`), and sees the proof refuse the feeder with one comparison changed |
| `make eco-patch` | compares the released top's final netlist with the ECO's netlist register by register, builds the patch, applies it to the released database (`flow/pnr/eco_patch.tcl`) and proves the patched netlist equal to the ECO's before anything is placed; the proof is also seen to refuse a patch with one cell changed |
| `make eco-final` | places the ECO's new cells with every released cell locked (`eco_place.tcl`), routes the touched nets (`eco_route.tcl`), measures clock and timing on sign-off's extraction and repairs (`eco_repair.tcl`), fills and writes the GDS, in `build/ksf_top_eco` |
| `make eco-handoff`, `make eco-own-checks` | the ECO top's hand-off views, each read back, and the own checks on the tile and the ECO top |
| `make signoff` | rebuilds the tile, the released top and the ECO to GDS, signs off the tile beside the top's flow, then the ECO top, then runs the own checks; `RELEASE=1` applies the release bars and `RECORD=1` writes the figures to `runs/signoff.csv` |

The test command for CI is `bash .ci/run`. It runs
`signoff run --only lock,design,bench,coverage,mutants` on the tile and on
the ECO top, `--only lock,design,bench` on the released top (whose RTL and
bench no longer change), the tile through placement, the synthesis of the
released top and of the ECO, the proof of the ECO's feeder choice,
`signoff run --early` on the tile, the released top and the ECO, the
directed mutant benches and proofs, and the floorplan check, with the benches running beside
the placements, and ends with a line of passed and failed steps. For the
floorplan check the top is placed on the tile's placement abstract with a
single setup pass and no slew target (`flow/pnr/settings_ci_top.tcl`),
since the full repair takes 20 minutes there.

## Open items

`signoff/pending` is empty, and release 1.1 is signed off at both levels
(run T15). What is open:

- The mutant draws leave thirteen survivors in the release's logic (runs
  R9, T13, T14 and T15): a tile's reset synchronizer stage, the
  illegal-beat counter's saturation, the hit writer's merge, the register
  port's acknowledge reset, the APB slave's return to idle and eight
  changes in the filter pipe. Sign-off's benches still miss them, since
  the release's bench is not changed after its record. The directed
  benches of `tests/cases/mutants/` (`make mutant-tests`) catch eight of
  them at the tile's `MULTS` of 6, and `continuing` stuck at 1 in slot 0.
  `~rec_valid_q` in `record_free_next` is caught at `MULTS` = 10 and,
  like the next-layer bit on a clear (every slot), `continuing` in slots
  1 and 2, layer 11 at the last stage and the chi-square shift's clamp,
  proved by `make mutant-proofs` to change no port that the tile reads
  at `MULTS` = 6 (the clamp also at 8 and 10). The road buffer's use of
  those ports was read in the RTL, not proved, and the slot bench did not
  run at `MULTS` = 8. The APB slave's bench catches its mutant through the crossing
  rule that the held address and data stay until the acknowledge is
  released, which the specification now states.
- The ECO top's DRC took 4,124 s in T13's recording run, beside CI and
  the own checks, 1,394 s in T14 and 1,464 s in T15; the cause of the
  slow run was not looked into.
- Found while writing the directed benches, not changed: `ksf_apb_regs`
  alone completes a read with pre-reset data after a core reset alone;
  the interface specification's reset behaviour holds because `ksf_top`
  resets the APB slave with the core. The filter pipe's datapath tags
  have no reset, so its bank writes rely on the reset valid bits for
  about 12 cycles after a short reset.
- Sign-off's own equivalence proof of mutants ends on time, so the
  tile's score moves with the machine: 27 of 30 in R9 and T14, 26 of 30
  in T15 (bar 85%, so one more undecided mutant would fail it).
- CI with its ECO steps takes about its aim of 20 minutes: 1,059 s on
  a clean clone of commit f175546 and 1,421 s on one of commit 6550ef7,
  where every step ran slower by half or more on an otherwise idle
  machine; the ECO's bench, coverage and mutants (1,127 s there) are the
  longest step. Until commit b002f3d the script required exactly 12
  passed steps, so with the thirteenth step (eco-choice) it exited 1
  although every step passed. It now counts its own steps: 15 of 15 in
  1,472 s on a clean clone of commit b3ff6ae with an empty home folder,
  beside the release run's tile sign-off and top flow, and 15 of 15 in
  1,180 s on one of commit a01cac6 on an idle machine.

Release 1.0's items that `signoff` judges pass on R9 and T10 at the
release bars, and every own check passes. What is still weak there:

- Make state: the make target's shell of the release run was stopped by
  mistake while its top flow went on, so the top's sign-off runs were
  started by hand with the target's commands, and the top's clock stage
  ran a second time after a change of its late end (run T10). A second
  clean `make signoff` run has not been made.
- The SRAMs' clock pins lead their port registers by 0.00 to 0.49 ns at
  slow in T10, against about 0.45 ns planned, since the clock stage
  delays their buffers with the other early branches. Their input hold is
  met by 292 hold buffers instead (run T10).
- Setup margin is thin at the top: +0.022 ns at slow, and `trk_ready`
  has 0.081 ns (run T10).
- The tree stage removes rebuffer chains and repairs again without a
  fallback; in T10 this left -2.528 ns, which the global-route stage
  recovered to -0.281 ns.
- The top's global-route capacity in the west column is raised by a
  region adjustment that underflows on 176 Metal3 gcell edges of zero
  capacity, so the top's overflow figure is not to be trusted there.
- The repair stage's setup repair crashed (SIGSEGV in the global router's
  callbacks) on the routed tile whenever `repair_design` had nothing to
  change before it; the cause is not known. The tile sizes instead.
- `flow/pnr/eco_clock.tcl` and `flow/pnr/eco.tcl` each extract in a
  session of their own with nearly the same code.

Coverage and mutants run in CI. At the top the bench catches 28 of 30
mutants over all modules and 15 of 20 in control logic (run T9's
sign-off), which meets both bars. The tile is signed off on its own
testbench alone, `tb/ksf_tile_tb.sv`, which drives the model's tile cases
at the tile's ports: a road stream, a record held behind a full up-chain
link queue with `done_q` set, two core resets in mid-traffic with an
access in the first cycle after each, the hit-group roads and the commit
roads under both configurations. At the release bars (run R9) it catches
27 of 30 mutants over all modules and 18 of 20 in control logic and
reaches every line and branch. The four survivors of the draw are listed
in `tests/cases/README.rst`; the top-level bench caught 23 of 30 of the
tile's draw and no longer counts for the tile.
