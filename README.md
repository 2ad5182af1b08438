# Pahang-KSF

Pahang-KSF is the Kalman-filter segment follower of a muon drift-chamber
sector trigger ASIC, on IHP SG13G2 at 133 MHz. It takes drift-chamber hits
two per beat, pairs hits on the two outermost axial layers into seeds,
follows each seed through the other ten layers with a straight-line Kalman
filter in four identical tiles, and returns one 96-bit track per accepted
seed. It is built in two levels: the tile `ksf_tile`, hardened once and
placed four times, and the top `ksf_top` with eight SRAM macros.

![ksf_top after routing](runs/ksf_top_routed.png)

The picture shows the routed top of run T19 (release 1.2), drawn from its
GDS by `make routed-picture` with the TopMetal mesh left out: the four
tiles along the north edge under their Metal4 and Metal5 grid, the eight
SRAMs in two rows ending at the east edge, and the top's logic around
them. `runs/ksf_tile_routed.png` is the routed tile of runs R8 and R9,
whose layout R12 and R13 build again.

Release 1.2 is built from the sources in `rtl/` at both levels. It holds
release 1.1's register `TILE_OFF` (0x00C), which takes tiles out of
dispatch, and mends two defects of the top:

- An APB reset alone no longer resets the slave's side of the register
  handshake. A request already raised stays up with its own address,
  direction and data until the core has released its acknowledge, the cut
  transfer is not answered on the bus, and the next transfer starts after
  it, at any frequencies up to the rated ones.
- The seed former forms seeds from its own copy of `OFFSET_0`,
  `OFFSET_11`, `WINDOW` and `INV_LEVER` and takes a committed set only
  between crossings, so every seed of a crossing is formed with one set.

The top is a new run on the tile's views, not an ECO on release 1.1's
layout: that database was not kept, and the patch would have copied the
seed former's four tx multipliers (about 2,100 cells). Release 1.1's ECO
patches, make files and sign-off configuration stay in `eco/`, outside the
build and CI, and run as they are at commit 61a1812.

Release 1.2 is runs R13 (tile) and T19 (top) in `runs/index.rst`, built
at eight threads from an empty build folder in a clone of the project by
`make PNR_THREADS=8 RELEASE=1 signoff`, which made the layout of both
levels, signed them off and ran the own checks. The first invocation, at
commits e649b07 to a5da02a, built and signed off the tile and took the top
through detailed routing before the session ended; the second, at commit
9d7522a in the same folder, went on from the top's clock stage to the GDS
(run T18), whose sign-off failed on seven SRAM input slews at slow; the
third, at commit ae40842 with the new pin slew stage, went on from that
stage. Each found the stages before it up to date by content. So the
release is built and signed off by the target, but not by one
uninterrupted invocation.

- `ksf_tile` (R13, R12's inputs): SIGNOFF PASS at the release bars with 29
  checks, `lock` among them. Setup +0.0225 ns, hold +0.0410 ns, 58.07 mW,
  IR drop 0.072%, coverage, and mutants 26 of 30 (18 of 20 in control
  logic), the figures of R9, R11 and R12.
- `ksf_top` (T19): SIGNOFF PASS at the release bars with 31 checks, `lock`
  among them. Setup +0.0236 ns, hold +0.0268 ns over both modes and every
  corner, 63,439 timed endpoints, clock slew at registers at most 108.7 ps
  against 150 ps at typical, 284.76 mW at typical, IR drop 0.234%,
  coverage, and mutants 28 of 30 (14 of 20 in control logic). T18, the same
  layout without the pin slew stage, failed `electrical` on seven SRAM
  inputs (0.7043 ns at `u_seed_queue.u_q1.u_macro/A_ADDR[4]` against
  0.5952); the stage gives them two buffers (run records, T19).
- Own checks on R13 and T19: all pass. Scan shift through every chain, no unknown control output after reset, flat timing (setup +0.022 ns in the tile, hold +0.027 ns), the clock over every register of both levels (skew 0.680 ns, insertion 3.979 ns at slow), utilization 59.95% and 51.10%, tile-to-tile nets (14.20 um) and channels (14.40 um).
- Antennas on the GDS, with the macros' metal and gates counted
  (`make check-antennas`): the tile of R13 and the top of T18 pass, with
  no SRAM input over 200 and two cell inputs over it that may stand (202.8
  in the tile, 200.3 at a top buffer), and so does the top of T19, with
  the same gates.

Release 1.2's first top, T17 (signed off at commit 19d6a08 on R12's
views), breaks the antenna rule in its GDS on five SRAM input nets once
the metal and gates inside the macros are counted (ratios of 222 to 265
against 200), which neither the flow's antenna check nor sign-off's sees:
the SRAM's LEF leaves out the macro's own wire. The flow now puts a diode
beside every SRAM input but the clocks (2,448 in all), and T19 is the top
built with them. T17's records stay in `runs/index.rst`.

Release 1.0 (commit 8f24f86, runs R9 and T10) and release 1.1 (commit
b002f3d, runs R11 and T15, the `TILE_OFF` ECO on release 1.0's routed
top) were each signed off at the release bars at both levels; their
records are in `runs/index.rst`.

`signoff/pending` is empty. The figures below come from the commits that
the run records in `runs/index.rst` name.

RTL freeze is declared at commit 6ce9c02. From there an RTL change needs a
reason from a report, a review or a failing test, given in its commit; the
change of commit 383cdb6 gives T4's routed read path and RTL comparison.
Both outlines are fixed since: the tile at 1080.00 x 1277.64 um and the
top at 4593.60 x 2029.86 um (9.324 mm2, sized in run T5).

## Targets and results

Release 1.2, runs R13 and T19, except where a row names another source.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 7.5 ns, WNS >= 0 | tile +0.023 ns, top +0.024 ns, flat +0.022 ns (a path inside the tile) | `signoff`, own checks, R13, T19 |
| Recovery | >= 0 | both pass | `signoff`, R13, T19 |
| Hold, every corner and mode | >= 0 | tile +0.041 ns, top +0.0268 ns, flat +0.027 ns | `signoff`, own checks, R13, T19 |
| Throughput | one seed every 10 cycles at `MULTS` = 6 | 9.993 cycles a seed sustained; 10.007, 13.347, 20.032 and 40.017 with four to one tiles in service by `TILE_OFF` | bench in `signoff`, T19 |
| Tile size | about 17,500 cells | 49,261 cells, 42,205 without buffers and ties | synthesis, R12, R13 |
| Top size | at most 42,000 logic cells (1.5 times 28,000) | 54,529 cells, 42,129 without buffers and ties: missed by 129 cells (0.3%), which the mends of release 1.2 add | synthesis, T17, T19 |
| Utilization | 60% tile, 52% top | 59.95% and 51.10% of the synthesized cells with scan flip-flops in the fixed outlines | own checks, R13, T19 |
| Outline | near 2.3:1, die at most 1,380,000 um2 (tile) and 9,330,000 um2 (top) | tile 1080.00 x 1277.64 um (1,379,851 um2); top 4593.60 x 2029.86 um, 2.263:1 (9,324,365 um2) | floorplan settings, runs R7, T7; T19 |
| Channels between tiles | at most 20 um, no cells | 14.40 um, no cells | own checks, T19 |
| Scan chains | at most 1,500 flops | tile 6 x 1,210 or 1,211, top 9 x 1,468 or 1,469 and 1 x 66; every chain shifts in the final netlists | own checks, R13, T19 |
| Global-route overflow | 0 | tile 0, top 0 | R13, T19 |
| Clock slew at registers, typical | at most 150 ps | 108.70 ps (T17: 100.98 ps; T16, before the clock slew stage: 172.36 ps on one pin) | `signoff`, T19 |
| Insertion delay, skew | 4.6 ns, 0.7 ns | 3.979 ns and 0.680 ns across both levels at slow (42,283 clock pins), 1.841 ns and 0.390 ns at fast | own checks, T19 |
| Static IR drop | 2% tile, 1% top | tile 0.072%, top 0.234% | `signoff`, R13, T19 |
| Tile-to-tile nets | under 30 um | longest 14.20 um of 1,098 | own checks, T19 |
| DRC, LVS, antennas | clean | all pass at both levels in `signoff`. On the GDS with the macros' own metal and gates counted (`make check-antennas`), both levels pass: no SRAM input over 200 (T17, before the SRAM diodes: five nets at 222 to 265), two cell inputs over 200 that may stand (202.8 at a hold delay cell in the tile, 200.3 at a top buffer, against 220) | `signoff`, R13, T19; `make check-antennas`, R13, T18, T19 |
| Power at typical, workload | recorded | tile 58.07 mW (its own bench), top 284.76 mW | `signoff`, R13, T19 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| eco/ | release 1.1's ECO: its RTL and bench patches, make files, design file and sign-off configuration, outside the build and CI (they run as they are at commit 61a1812) |
| tb/ | the top-level testbench, the tile's own testbench at its ports, the reset-skew bench, the unit bench of the layer-update loop, and in tb/unit/ the directed benches of single modules for mutants that sign-off's draw leaves |
| model/ | the bit-exact reference model and the case generators |
| tests/cases/ | test inputs and expected results written by the model (generated, do not edit), and in tests/cases/antenna/ the generator of the antenna check's test layouts, which `make check-antenna-cases` writes to the build folder |
| constraints/ | SDC by level and mode |
| flow/ | Yosys synthesis, the OpenROAD stages, one script per stage, and release 1.1's ECO tool and stages (`flow/eco/eco_logic.py`, `flow/pnr/eco_*.tcl`), which the build no longer runs |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface specification, arithmetic, design review |
| runs/ | run records and the layout picture |
| scripts/ | the floorplan check, the project's own sign-off checks, the feeder's choice proof and the picture generator |

## Tools

The project needs Yosys with `read_slang`, OpenROAD with `sta`, Verilator 5,
Icarus Verilog, KLayout's Python module, Python 3 and the IHP SG13G2 kit
with its SRAM macros in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make help` | lists the targets |
| `make bench` | builds the testbench with Verilator and runs its runs one by one (BENCH_RUNS) |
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
| `make ksf_tile-eco`, `make ksf_top-eco` | the post-route repair stage between detailed routing (the top's clock stage) and fill: extracts as sign-off does and reports, then runs repair rounds (`eco(rounds)`) until it is clean and routes the changed nets again. At the tile a round upsizes the slow stages of the paths under 0.3 ns and puts delay cells ahead of early outputs; at the top a round repairs slew, capacitance, setup (scan enable held low, as signed off) and hold (scan enable free). The round with the best worst slack is kept. The top then moves ties that stand far from their loads (`flow/pnr/eco_ties.tcl`), and its clock slew stage (`flow/pnr/clock_slew.tcl`) measures every register clock pin at typical on sign-off's extraction and gives the pins over 0.135 ns a buffer beside them that drives them alone, routes the split nets again, and fails if a pin stays over. Last, its pin slew stage (`flow/pnr/pin_slew.tcl`) reads every pin over its Liberty slew limit at slow on sign-off's extraction, with the capacitance scaled by 1.12 as sign-off scales it, gives the pins over it on one net a buffer at their centre that drives them with their SRAM diodes, routes the split nets again, and fails if a pin stays over |
| `make ksf_tile-final ksf_tile-views` | fills the tile, writes its GDS, netlist, SPEF, LEF and Liberty per corner |
| `make ksf_top-final` | builds the top on the tile's views to GDS |
| `make own-checks` | the project's own checks on the final databases (scan shift, unknown outputs, flat timing, clock tree, utilization, tile-to-tile nets, channels) |
| `make check-antennas` | the antenna rule on the GDS of both levels, with the metal and gates inside the SRAMs and the tile: the kit's antenna deck in a run-time copy that counts a diode, or a driver's diffusion, only from the metal layer that joins it to the gate (`scripts/check_antennas.py` lists each gate over 200 with the instance that holds it, and fails on one over 220 or on any other antenna marker); over half an hour on the top, so it stands outside `make signoff` and the own checks |
| `make check-antenna-cases` | runs that check on four generated layouts (`tests/cases/antenna/make_cases.py`): a short and a long wire on an inverter's input, and the long wire with a diode joined on Metal2 or only through Metal3; the long wire and the Metal3 diode must fail |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make feeder-choice` | proves the feeder's tile choice equal, register by register, to a loop over the tiles that skips a tile out of service (`tests/cases/feeder_choice/loop.patch`), and sees the proof refuse the feeder with one comparison changed |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF, SDC and pin table of both levels in `build/LEVEL/handoff`, each read back |
| `make signoff` | rebuilds the tile and the top to GDS, signs off the tile beside the top's flow, then the top, then runs the own checks; `RELEASE=1` applies the release bars and `RECORD=1` writes the figures to `runs/signoff.csv` |

The test command for CI is `bash .ci/run`. It runs the synthesis of both
levels, the feeder's choice proof, `signoff run --only
lock,design,bench,coverage,mutants` on the tile and on the top, the tile
through placement, `signoff run --early` on the tile and the top, the
directed mutant benches and proofs, the strict antenna check on its four
test layouts, and the floorplan check, with the
benches running beside the placements, and ends with a line of passed and
failed steps. For the
floorplan check the top is placed on the tile's placement abstract with a
single setup pass and no slew target (`flow/pnr/settings_ci_top.tcl`),
since the full repair takes 20 minutes there.

## Open items

`signoff/pending` is empty. Release 1.2 is signed off at the release bars
at both levels (runs R13 and T19). What is open:

- Two cell inputs stand over the antenna rule's 200 in the reading of `make
  check-antennas`, under the 220 that may stand, and the flow's antenna
  repair, which counts a driver on every layer, does not see them: in the
  tile a hold delay cell on an internal net whose driver joins it only
  above Metal3 (202.8, R13 and inside every tile of T18 and T19), and at
  the top the repair buffer `wire8188` (200.3 from Metal3, T18 and
  T19).
- `scripts/check_antennas.py` names the instance of a gate from the top's
  DEF, but the deck gives a marker inside the tile in the tile's own
  coordinates, so at the top such a gate is listed with no instance; its
  ratio is judged all the same.
- `make check-antennas` takes 50 minutes on the top (4 threads) and stands
  outside `make signoff` and the own checks.
- The top's repair stage repairs slew before it adds hold cells, and its
  legalization can set a hold cell far from its load (133 um in T18); the
  pin slew stage mends what is then over the SRAMs' limit at slow, and
  reads neither the fast nor the typical corner, which sign-off passed.
- Release 1.2 was built and signed off by `make signoff RELEASE=1` from an
  empty folder in three invocations, as stated above; one uninterrupted
  invocation has not been run for it. `signoff` refuses `--release` with
  `--record`, so the top's figures were written by a recording run on T16
  and compared by the release runs on T17 and T19, whose figures lie
  within the record's bounds.
- The clock layers named for routing (Metal4, Metal5) do not keep the
  top's leaf nets there: the leaf of T16's slew miss ran 949 of its 1,450
  um on Metal3, and 628 of 915 um after the clock slew stage routed it
  again. No route of the other leaves was read.
- The clock slew stage measures register clock pins only. The clock gates'
  own clock pins see up to 0.302 ns at typical, read with the flow's
  extraction on T16's final database
  (`u_hit_writer.g_queue[2].u_queue.u_port_gate`), under Liberty's limit,
  which the tree and repair stages hold; the specification's bar names
  registers' clock pins.
- The top has 42,129 logic cells against its target of 42,000; the seed
  former's own copy of the constants and its compare add most of the 247
  cells over release 1.1.
- The seed former takes a committed set only once no seed of the crossings
  it has started is in formation, so a crossing that waits for room in the
  seed queue also holds off the new set, and the next crossing with it.
  The interface specification states the rule; `seed_commit` never saw a
  set change inside a crossing.
- `apb_cut` sees only the ports and has no metastability: it cannot tell a
  cut read that the core performed from one it dropped. The APB slave's
  unit bench catches its mutant in every clock ratio run but 7.5 ns with
  100 ns on `apb_clk`.
- The mutant draws leave survivors in the release's logic (runs R9, T13,
  T15, R12, T16, T17, R13, T18, T19): a tile's reset synchronizer stage, the illegal-beat
  counter's saturation, the hit writer's merge, the register port's
  acknowledge reset, the APB slave's return to idle and changes in the
  filter pipe. The directed benches of `tests/cases/mutants/` (`make
  mutant-tests`) catch ten of them, and `make mutant-proofs` proves the
  filter pipe's others to change no port that the tile reads at `MULTS` =
  6 (the chi-square shift's clamp also at 8 and 10). The road buffer's use
  of those ports was read in the RTL, not proved, and the slot bench did
  not run at `MULTS` = 8.
- Sign-off's own equivalence proof of mutants ends on time, so the tile's
  score moves with the machine: 27 of 30 in R9, 26 of 30 in R11 and R12
  (bar 85%, so one more undecided mutant would fail it).
- Found while writing the benches, not changed: `ksf_apb_regs` alone
  completes a read with pre-reset data after a core reset alone, and the
  interface specification's reset behaviour holds because `ksf_top` resets
  the APB slave's bus side with the core. The filter pipe's datapath tags
  have no reset, so its bank writes rely on the reset valid bits for about
  12 cycles after a short reset. A tile that returns a record it was not
  sent lets the feeder's count of seeds in flight reach 0 early, so a
  commit can complete while a road is still in a tile, before the count
  wraps (*Pahang-KSF Specification*, section Dispatch, names the wrap
  only).
- CI's twelve steps passed in 1,695 s on the landing of commit 9d7522a,
  and in 1,839 s on a clean clone of commit b0e5fe1 with an empty home
  folder, over its aim of 20 minutes; the top's bench, coverage and
  mutants (1,348 s in that run) are the longest step.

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
- `flow/pnr/eco_clock.tcl`, `flow/pnr/eco.tcl`, `flow/pnr/clock_slew.tcl`
  and `flow/pnr/pin_slew.tcl` each extract in a session of their own with
  nearly the same code, and the last three and `flow/pnr/eco_ties.tcl`
  and `flow/pnr/global_route_top.tcl` each lock, legalize and unlock the
  cells with their own copy of the loop.

Coverage and mutants run in CI. At the top the bench catches 28 of 30
mutants over all modules and 14 of 20 in control logic (runs T17's and
T19's sign-off), which meets both bars, the second exactly. The tile is signed off on its own
testbench alone, `tb/ksf_tile_tb.sv`, which drives the model's tile cases
at the tile's ports: a road stream, a record held behind a full up-chain
link queue with `done_q` set, two core resets in mid-traffic with an
access in the first cycle after each, the hit-group roads and the commit
roads under both configurations. At the release bars (run R9) it catches
27 of 30 mutants over all modules and 18 of 20 in control logic and
reaches every line and branch. The four survivors of the draw are listed
in `tests/cases/README.rst`; the top-level bench caught 23 of 30 of the
tile's draw and no longer counts for the tile.
