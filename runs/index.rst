Pahang-KSF Run Records
======================

Each run below was made from the commit named in its record, with the
flow's own make targets. Slack is the worst setup slack at the slow
corner in the func mode, with ideal clocks up to placement and with the
tree and global-route parasitics after it. Hold is the worst hold slack
at either corner.

=====  ========  ==============  ==========  =========  ========  ======  ========  =====  ===============
Run    Level     Stage reached   WNS (ns)    TNS (ns)   Hold      GR      DRC       Util   Cell area (um2)
                                                                  overfl.
=====  ========  ==============  ==========  =========  ========  ======  ========  =====  ===============
P1     ksf_tile  detail place    -5.620      -2180.7    not run   0       not run   62.6%  827,934
P1     ksf_top   detail place    -9.246      -11928.9   not run   48,212  not run   55.4%  1,203,579
P2     ksf_tile  detail place    -0.594      -19.1      not run   0       not run   62.9%  848,221
P2     ksf_top   detail place    -8.464      -8334.9    not run   53,197  not run   55.5%  1,208,028
P3     ksf_tile  detail place    -0.366      -9.9       not run   0       not run   62.7%  852,884
P3     ksf_top   detail place    -2.182      -655.5     not run   0       not run   54.8%  1,278,508
P4     ksf_top   detail place    -3.105      -258.8     not run   0       not run   55.0%  1,282,266
P5     ksf_top   detail place    -0.542      -3.8       not run   0       not run   55.0%  1,291,586
R1     ksf_tile  final           -3.268      -197.5     -0.044    0       0 (1)     n. r.  not read
R2     ksf_tile  final           -3.268      -197.5     -0.044    0       0 (1)     n. r.  not read
T1     ksf_top   final           -2.201      -215.5     +         0       0 (1)     n. r.  not read
R3     ksf_tile  final           -0.499      -6.1       -0.064    0       0 (1)     n. r.  not read
T2     ksf_top   12_eco (2)      -0.985      -7.5       +0.025    0       0 (1)     n. r.  not read
T3     ksf_top   final (3)       -1.184      -49.3      -0.019    0       0 (1)     n. r.  not read
T4     ksf_top   final (4)       -0.843      -12.0      -0.066    0       0 (5)     n. r.  not read
R4     ksf_tile  global route    -0.247      -0.2       +0.050    0 (6)   not run   64.9%  881,931
T5     ksf_top   detail place    -0.042      -0.1       not run   0       not run   56.9%  1,367,404
=====  ========  ==============  ==========  =========  ========  ======  ========  =====  ===============

(1) the detailed router's violations; the DRC deck's result is in the
record. (2) a scratch build on R2's tile views, figures of the repair
stage's round 1 on extraction at sign-off's scale. (3) the repair stage's
round 0 on extraction at sign-off's scale, not signed off. (4) the repair
stage's round 1 at sign-off's scale; the sign-off figures are in the
record. (5) the DRC deck passes (whole sign-off run). (6) with the
global-route repair on Liberty's limits; with the slew target there the
routing did not converge (5 gcells over in a full reroute). The cell area
is the placement report's.

P1: first placement of both levels
----------------------------------

Netlists from commit 124e642 (tile at ``MULTS`` = 6), flow from commit
c7dbed9, ``make ksf_tile-place ksf_top-place``. Both levels were placed on
their computed floorplans, repaired for fan-out and slew with
``repair_design``, legalized and globally routed for the report.
``repair_timing`` was not run.

The tile routes globally without overflow. Its worst paths run from the
multiplier operand selects of the layer-update loop through chains of
fan-out buffers into the first multiplier stage::

   0.30    0.30 ^ u_kf_pipe.read_a[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.87    1.17 ^ fanout3082/X (sg13g2_buf_1)
   ...
   1.85    8.45 ^ _51757_/Y (sg13g2_o21ai_1)
   1.95   10.40 v _51760_/Y (sg13g2_nand3_1)
          -7.27   slack (VIOLATED)

The select registers drive the operand multiplexers of every multiplier,
and ``repair_design`` builds their fan-out from ``sg13g2_buf_1`` only. The
fix is in the RTL (operand selects decoded one cycle earlier and
registered per multiplier) and in the flow (``repair_timing`` after
placement).

The top overflows in global routing, 48,212 in total, mostly in the west
column. The layout picture (``ksf_top_placed.png``) shows why: the
collector's 20-entry queue (green) spreads up the 150 um west column
instead of staying at the west end of the central channel, and the hit
writer (red) settles at the east end of the channel, far from the hit pins
in the south-west corner, because the area beside the SRAM rows is free
there. A first chain-pin position spread up the tile edge gave 63,329.
Moving the chain pins to the tile's south end brought it to 48,212. A
scratch run with a 250 um west column gave 28,000 to 32,000, but that
changes the plan's column width and was not adopted.

Not checked in this run: clock tree, hold, routing, DRC, IR drop, power.

P2: registered road-buffer reads, timing repair and the chain hop budget
------------------------------------------------------------------------

RTL of commit 52e4103 (the layer-update loop drives its road-buffer read
request from flip-flops), flow and constraints of commit 096ea3b (a first
``repair_timing -setup -repair_tns 0`` after ``repair_design``, and the
tile's chain budget split 3.25 ns launch, 3.75 ns capture), ``make pnr``.

With the registered read alone, the tile's placed slack went from -7.27 to
-5.47 ns, and the worst path moved to the road-buffer read. The timing
repair then took the tile to -1.20 ns in 40 s. The 40 worst endpoints after
it all ran from ``up_in_valid`` into the 97-bit select of the up hop, which
had 2.25 ns after the old 5.0 ns input delay. The launching side used only
2.7 ns of its 4.75 ns, so the split moved to 3.25 ns and 3.75 ns, and the
tile came to -0.594 ns (TNS -19.1 ns). Its worst paths are now the
road-buffer read multiplexer::

   -0.59 rd_layer[3]$_DFF_PN0_/Q -> rd_data[27]$_DFF_P_/D
   -0.52 rd_layer[3]$_DFF_PN0_/Q -> rd_data[42]$_DFF_P_/D
   -0.35 rd_id[0]$_DFF_PN0_/Q -> rd_data[44]$_DFF_P_/D

The select bits fan out to the whole 60-entry read multiplexer. The next
fix is a registered one-hot select decoded in the cycle of the read
decision, so that no select bit drives more than one buffer's entries.

At the top, the slack figures are dominated by the scan feed-through ports
(``scan_in`` into tile 3 at -8.46 ns, and ``scan_en`` into every tile at
-11.02 ns when the flow leaves it free), which the func constraints time at
7.5 ns although scan data is captured only in shift. Among register paths
the worst are ``u_feeder.u_read1.predict_b`` to the seed queue's read
pointer (-5.81 ns), a path across the central channel, and the APB read
multiplexer from the held address to the core-side read data (-3.07 ns
against the 7.5 ns crossing bound). Global-route overflow is 53,197, still
mostly in the west column, where the collector's queue spreads.

Not checked in this run: clock tree, hold, routing, DRC, IR drop, power.

P3: early road-buffer selects, top pipelining and a floorplan for the chain buses
----------------------------------------------------------------------------------

Commit abd3970, ``make ksf_tile-place`` and ``make ksf_top-place
check-floorplan``, four threads. The steps between P2 and P3 were judged in
scratch placements of the working tree, each on the top's global-route
overflow and its placed slack.

The tile's road buffer now registers a one-hot select per buffer entry,
decoded in the cycle of the read decision, and the read multiplexer left
the worst paths (-0.594 to -0.248 ns on the P2 outline, -0.366 ns on the
new 1,080 um outline). The worst tile paths are now the up hop's select
from ``up_in_valid`` and the first multiplier stage, both within 5% of the
period.

At the top the placement-stage tile model had carried 8.9 to 12.2 ns of
clock tree path through the tile's unbuffered clock net, which made every
path into a tile look 9 ns worse. That model now has no clock tree arcs.
The tile chains' scan ports were timed at 7.5 ns across the die and now
get one shift period. The congestion map then showed two causes. The chain
buses into tile 0 climb the west column, whose vertical tracks they fill,
and cells placed there took the rest; and the logic that must sit near the
pins and tile 0 was spread along the channel between SRAMs placed from the
west::

   step                                             overflow   WNS (ns)   TNS (ns)
   P2                                               53,197     -8.46      -8,335
   tile model, scan ports, no cells in column        11,958     -2.97      -3,341
   tile 3 ties shared, Metal3 adjustment 0.3          2,878     -4.23      -6,461
   SRAM rows flush with the east edge                   538     -2.65      -2,289
   column 200 um from the north SRAM row up,
     pipelined top RTL (P3)                               0     -2.18        -655

The first four rows are on the P2 RTL. The worst top paths in P3 are the
hit writer's written-map multiplexer, whose slot select fans out to the
whole map (about -2.2 to -2.6 ns), and the map reads of the feeder and
seed former through it.

Not checked in this run: clock tree, hold, routing, DRC, IR drop, power.

R1: first clock tree and routing of the tile
--------------------------------------------

Commit 90d9831, ``make ksf_tile-route`` and then ``make ksf_tile-final
ksf_tile-views``, eight threads. The table row gives the sign-off
figures of the final tile; the DRC column is the router's count
(1: after the antenna rounds as well).

The clock tree met the fan-out limit of 8 with buf_4 and buf_8 and buf_16
roots, 1.39 to 1.93 ns of insertion at slow (0.54 ns skew inside the
tile). After it the tile's setup slack was -0.009 ns and hold 0.182 ns
(slow) and 0.048 ns (fast). A wider rule on the clock roots had made
global routing drop the rule one net at a time and restart its overflow
iterations each time, so the tree has none.

The first routing, on Metal2 to Metal4 only, did not converge::

   iteration              0        1        2        3
   violations        35,869   16,845   16,082   14,024

almost all Metal2 and Metal3 shorts, with Metal4 carrying half the wire of
Metal3. Global routing had reached zero overflow only with margins of 0.5,
0.05 and 0.05 on Metal2 to Metal4, which promised capacity that the
detailed router could not use. The requirements let the tile route on
Metal1 as well, so Metal1 was added as a signal layer (global-route margin
0.5) and global placement padded each cell by one site for pin access on
Metal2. Placement then gave -0.366 ns, the tree -0.009 ns, global routing
zero overflow, and detailed routing converged::

   iteration              0        1        2        3        4    ...    11       12
   violations        33,202   13,000   11,961    2,648    1,198    ...    38        0

Two antenna rounds then placed diodes and routed again, from 4,134
violations back to 0, with no antenna net left. Routing took 95 minutes on
eight threads. The extracted setup slack at slow is -2.39 ns (TNS
-33.8 ns) and hold 0.118 ns (slow) and 0.023 ns (fast), since the flow has
no timing repair after global routing yet.

The whole ``signoff run`` on the final tile (commit e1c40c3's flow) passed
lock, design, size, placement, structure, equivalence, grid, bench,
coverage, crossings, routing, antennas, LVS, parasitics, corners, clocks,
sdc, constrained, exceptions, power and IR drop. It failed slack (setup
-3.268 ns at slow, 587 endpoints, worst through a 4.9 ns slew into
``rd_data``; hold -0.044 ns in shift at the chain ports), electrical (95
slew and 88 capacitance violations, a clock buffer with fan-out 16) and
gate-level simulation (seed 2 of every run). Each is in the pending list
with its figure.

Global-route parasitics read -1.320 ns of setup slack at slow (TNS
-6.9 ns) and -0.075 ns of hold at fast, before the extracted figures that
the final stage gives.

A whole ``signoff run`` on the tile's global-route database (``-D
database=11_global_route``, 13 minutes) passed lock, design, size, bench,
coverage, placement, structure, crossings, grid, equivalence and the RTL
comparison, which were pending before. Gate-level simulation of the
synthesized netlist fails seed 2 of every run: the core reset
synchronizer's output starts at 0 under that seed, so register banks on
gated clocks never see a falling reset edge in the event-driven simulation
and read their random start values. Seeds 1 and 3 and all-ones pass. The
layout items wait for the final database.

Not checked in this run: the top, IR drop, power, flat timing across the
levels.

P4: the top with the hit writer's registered selects
-----------------------------------------------------

Commit 6f1e183 (RTL of 1f36a23), ``make TILE_VIEWS=place ksf_top-place``,
four threads, on the tile's placement abstract. The written map's rows and
the readers' selects left the worst paths, and the top's TNS fell from
-655 ns (P3) to -259 ns. The worst slack is now in the hit writer's
control, whose paths are deep in logic rather than long in wire::

   -3.11  u_hit_writer.head_valid -> u_hit_writer.missing_lanes   (25 gates)
   -2.99  u_hit_writer.count1
   -2.97  u_hit_writer.ending
   -2.82  u_hit_writer.u_input.count
   -2.73  u_hit_writer.room

A scratch placement of nearly the same RTL had given -0.65 ns with the
hit writer's input placed closer to the pins, so placement varies these
paths by about 2 ns. The next fix is in the RTL: the decisions that follow
the head of the input buffer (missing end, end of crossing, room, fill)
split over two cycles.

Not checked in this run: clock tree, hold, routing, DRC, IR drop, power.

P5: hit writer decisions from registered state
-----------------------------------------------

Commit 546f97d, ``make TILE_VIEWS=place ksf_top-place``,
four threads, on the same tile placement abstract as P4. The steps between
P4 and P5 were judged in scratch placements of the working tree.

In P4 the hit writer formed its step decision (``go``) in the cycle in
which it read the head of the input buffer. The lane decode, two bx
compares against the open crossing, the busy bit of the ring pointer's
slot and the fill counts, read through a 96-to-1 select and compared
against stage B, all lay in front of ``go``, which then fanned out to the
ring, the room flags, stage B, the input buffer and the lane counters. The
placement adds distance. The input buffer sits at the hit pins (x about
750 um), while the slot ring, the room flags and stage B sit near the
queues of H1 and H5 at the east end of the central channel (x about 3,400
to 4,000 um), and ``head_valid`` alone reached the decision through 1.2 ns
of buf_16 repeaters.

The decision now starts from registers. As a beat enters the head, its
lane decode, the one-hot layer and group of each lane and its same-bx and
same-word flags are registered on a gated clock. The bx compares of the
next head are made a cycle ahead against the open bx that the current step
leaves, and the free bit of the slot at the ring pointer is looked up a
cycle ahead for the pointer that the step leaves. Whether stage B writes
the word of a head lane is registered with the step, from index compares
made beside the decision, and that step is applied to each count that the
lookup can return, so the late count only selects. The room of each queue
comes from thresholds of its count after the pop, selected by the pushes
of stage B. The writer keeps its own copy of the head's valid bit beside
the decision and the input buffer keeps its own, with the same next state.
The written map's row clear is registered one-hot with the open folded in,
and a write queue entry takes its data by its write pointer alone. The fill
step function now takes the open flags as arguments, because an
event-driven simulator evaluates a continuous assignment that calls a
function only when an argument changes.

Behaviour at the ports is unchanged cycle for cycle. A differential
simulation outside the repository ran the P4 hit writer and the new one
side by side on the hit files of every case and on random traffic with
stalls, illegal lanes, missing and foreign end markers, drops of
``CTRL.ENABLE`` and core resets in mid-traffic, and compared every output
of the unit in every cycle. Its 388 runs over 56.2 million cycles gave no
mismatching cycle, and it caught each of seven faults planted in the new
logic. ``signoff run --only lock,design,bench,coverage,mutants`` passed on
this RTL with the bench of commit 5684e40: the bench in 16 of 16 items at
9.997 cycles a seed, the same as the old RTL on that bench (9.989 on the
bench before it, whose power-up was shorter), coverage at 99.4% of lines
and 98.3% of branches, and mutants at 28 of 30
and 14 of 20 in control logic, which meets the bar of 70% exactly. The
survivor in the hit writer, ``merge`` stuck at 0, is not seen by the bench
because two writes of one word leave the same memory content as the merged
write.

==============================================  ========  ========  ================
Step                                            WNS (ns)  TNS (ns)  hit writer (ns)
==============================================  ========  ========  ================
P4                                              -3.105    -258.8    -3.11
decisions a cycle ahead, fill read at load      -0.783    -27.3     -0.78
fill read in the step's cycle, valid bit moved  -0.513    -3.5      -0.33
one-hot fill lookup                             -1.030    -24.9     -1.03
a valid bit on each side                        -0.721    -5.0      -0.69
room from count thresholds                      -0.543    -13.3     -0.54
step as a table, map clear one-hot              -0.763    -35.9     -0.41
queue entry data by write pointer               -0.500    -2.1      +0.03
P5                                              -0.542    -3.8      -0.23
==============================================  ========  ========  ================

The fourth row shows why the valid bit has two copies. Moved into the
writer alone, it was still read by the input buffer and was placed between
the two. The last two rows differ only in logic that no output can observe,
so they show how much placement moves these paths from one netlist to the
next, about 0.3 ns. The worst paths of P5 are::

   -0.54  u_hit1 B_DOUT[25] (5.63 ns) -> h_b_rdata[25], 1.3 ns of repeaters
   -0.36  h_b_rdata[21]
   -0.35  h_b_rdata[18]
   -0.34  u_seed_former.product[0][21]
   -0.23  u_hit_writer.head_same_index
   -0.20  u_hit_writer.count1[1]

Three hit writer endpoints fail, by 0.59 ns in total. The port B read
registers of the hit macros, outside the hit writer, now set the worst
slack, and in the scratch placements they ranged from -0.33 to -0.74 ns.
Synthesis gives 53,598 cells and 12,873 flip-flops (52 more than P4), and
the longest top chain holds 1,424 flip-flops.

Not checked in this run: clock tree, hold, routing, DRC, IR drop, power.

R2: the tile rebuilt, and a first round of post-route repair
------------------------------------------------------------

Commit 003da67, ``make ksf_tile-route``, ``make ksf_tile-eco`` and
``make ksf_tile-final ksf_tile-views``, eight threads, on a new machine.
The tile was built again from synthesis and came out as in R1, figure for
figure: -0.009 ns after the tree, -1.320 ns on the global-route estimate,
0 router violations and 0 antenna nets after 95 minutes of detailed
routing, -2.394 ns extracted. The fill stage now writes the slow and fast
SPEF at the capacitance scale that sign-off extracts with (1.12 and 0.88),
so the final tile reads -3.268 ns at slow in the flow as it does in
sign-off, and the timing views carry those figures.

The post-route repair stage (``eco.tcl``) first extracts as sign-off
does, and its round 0 gave the sign-off figures exactly::

   slow  setup  -3.268 ns  TNS  -221.225 ns  hold   0.104 ns
   slew violations 95, capacitance violations 88, fanout violations 27
   slow  shift hold  -0.045 ns

Its first round then inserted 93 buffers for slew and capacitance,
resized 195 cells and inserted 64 buffers for setup (estimate -0.995 ns,
56 endpoints left, all on the chain hop from up_in to the up_out
registers, which sit at the west edge while their data enters at the east
edge), and 203 hold buffers in the func and shift modes. Only new and
resized cells moved (one resized chain register found no room among the
locked cells until its neighbours were freed), and 2,782 nets were routed
again::

   iteration         0      1      2    3    4    5    6    7   8   9  10  11  12
   violations   23,809  4,157  3,577  652  448  262  176  140  93  21  13  13   0

After 56 minutes of detailed routing, 41 nets broke an antenna rule. The
antenna round's detailed routing refused its guides (DRT-0352, input
route guides are congested), since the round's global route, which counts
the routed wires against the derated capacity, had finished with
congestion. The stage stopped before writing its database, so the final
tile is the routed tile of R1 and the chain goes from detailed routing to
fill. The next attempt routes the round's nets on a global route that
finishes without congestion.

The whole ``signoff run`` on the final tile passed every item that it
passed in R1 and the DRC deck as well; slack and electrical fail with the
figures of R1.

T1: first clock tree and routing of the top
-------------------------------------------

Commit 003da67 (the hit writer of commit 546f97d), six threads, on the
timing views of the routed tile of R2. ``make ksf_top-place`` through
detailed routing, and the fill stage of commit ec00f57 run on its own.
Placement gave -0.542 ns as in P5. The tree took 350 s::

   registers        2.855 to  3.501 ns, mean  3.099 ns, 12810 pins
   SRAM pins        2.690 to  2.843 ns
   tile pins        1.417 to  1.421 ns, their registers  2.828 to  3.400 ns
   both levels     insertion  3.501 ns, skew  0.811 ns

with each SRAM 0.39 to 0.52 ns ahead of its port registers, so the
registers of both levels span 0.673 ns. After the tree the slow setup
slack was -0.798 ns and hold 0.052 ns. Global routing took 471 s, with
zero overflow and -1.050 ns on its estimate, after 1,311 hold buffers at a
0.1 ns margin. Some of them sit in series on paths that then miss setup
(25 buffers ahead of ``u_seed_former.product[3][6]``, -1.05 ns).
Detailed routing converged in 58 minutes::

   iteration         0      1      2   3  4  5  6
   violations   23,666  4,050  3,292  41  4  4  0

and three antenna rounds left 18 nets that break the rule, all chain nets
into tile 0's down_in pins.

The tree's splitting buffers had been given the names of their output
nets, which Verilog does not allow, and Yosys rejected the first final
netlist. The fill stage now renames such nets, and the tree names them
apart (commit f43ad90, not yet run).

The whole ``signoff run`` on the final top, on the tile's views, passed
lock, design, size, structure, placement, crossings, grid, equivalence,
parasitics and corners, and the bench. It failed slack (setup -2.201 ns
at slow, 518 endpoints, TNS -215.5 ns, worst in the feeder from
``lane_beat`` to ``beat_data``; recovery -0.272 ns on 45 endpoints from the
core reset synchronizer into the APB register file), electrical (71 slew
and 70 capacitance violations at slow) and antennas (18 nets). Hold passes
at every corner. The clock pins of the hit writer's head registers see
386 ps of slew at typical against 150 ps. The comparison with the RTL
matched all but 24 registers (bit 31 of the write-queue entries) and 102
SRAM inputs (mostly bits 16 to 31 of the hit SRAMs' port A bit masks), and
left 33 registers of the seed former undecided. Every word that the hit
writer queues has its high-half bit (41) set, and synthesis replaced the
unreset entry registers of that bit by a constant, which differs from the
RTL only before an entry is first loaded. The bit 31 registers have not
been explained. The mutants of the bench pass at the top, and the LVS of
the top's own cells passes, while the tile inside counts as clean only
once the tile is signed off. The DRC deck had run on the top's GDS for an
hour without finishing when this record was written, and the items after
it (macros, levels, record) had not reported.

``make own-checks`` on the final databases of R2 and T1: every chain of
both levels shifts (6 tile chains, 10 top chains), no control output is
unknown after reset, utilization after scan replacement is 59.96% in the
tile and 51.83% at the top, the 1,098 nets between neighbouring tiles are
at most 14.20 um long, and the channels are 14.40 um wide with no cell in
them on a 2.276:1 outline. Flat timing of both levels fails setup at slow
(-3.251 ns, 2,792 endpoints, the tile's own paths) and hold at fast by
0.025 ns on one endpoint; the session names 2,437 drivers without
parasitics, which has not been looked into. The clock at slow spans
0.770 ns over the registers and SRAMs of both levels against 0.7 ns, with
3.556 ns of insertion; at fast it spans 0.445 ns.

R3: tile with its hop registers at the input edges, and its repair after routing
--------------------------------------------------------------------------------

Commits 3c3a016 to f3d6421, eight threads, ``make ksf_tile-views``. The
tile was built again from its floorplan, since the common loader changed:

- the chain hop registers placed beside their input pins before global
  placement (364 registers, rows at most 64.8 um deep);
- parasitic estimates at every stage as sign-off extracts (the kit's cut
  resistances, capacitance scaled by 1.12 at slow and 0.88 at fast);
- runs of three or more ``rebuffer`` cells in series removed after every
  setup repair, then a repair without buffering;
- slew and capacitance margins of 20% and a setup margin of 0.1 ns in the
  global-route repair.

The tree stage first gave -0.578 ns, on a path through 24 ``sg13g2_buf_1``
rebuffer cells in series between two gates of the road buffer's select;
with the chains removed (30 cells) and a repair without buffering it gave
-0.066 ns. The stages gave, on their estimates::

   stage            slow setup    TNS       fast hold   overflow
   tree             -0.066 ns     -0.524    +0.051
   global route     -0.048 ns     -0.269    +0.041      0
   detailed route   +0.055 ns      0.000    -0.026      (extracted, unscaled)

Detailed routing took 54 minutes to 0 violations, and two antenna rounds
left no antenna net. The post-route repair's round 0, on extraction at
sign-off's scale, read::

   slow  setup  -0.499 ns  TNS  -6.082 ns  hold   0.184 ns
   fast  setup   2.214 ns  TNS   0.000 ns  hold  -0.035 ns
   slew violations 0, capacitance violations 3, fanout violations 17

against -3.268 ns, 95 slew and 88 capacitance violations in R2. The first
two attempts of the repair stopped on its own check that the functional
slack is the same after the shift constraints have been read and the
functional ones read back: outputs' setup differed until the loads were
kept, and inputs' hold (-0.035 ns before, +0.009 ns after) still differed
with the driving cells kept too. The repair now works in the functional
mode alone.

Its first round then resized 31 cells, inserted buffers for slew,
capacitance, setup and hold, routed 1,631 nets again to 0 violations and
two antenna rounds to 0 antenna nets, and made the tile worse::

   slow  setup  -2.644 ns  TNS  -261.736 ns  hold  -0.021 ns
   fast  setup   1.405 ns  TNS   0.000 ns    hold  -0.143 ns
   slew violations 67, capacitance violations 31, fanout violations 2

Legalization had moved resized cells up to 393.5 um, among them hop
registers out of their packed rows at the edges: the worst path now runs
from ``up_in_valid`` through an ``sg13g2_a22oi_1`` into 0.40 pF to an up hop
register (-2.64 ns). The repair stage therefore runs no round for now
(``eco(rounds)`` 0): it extracts and reports, and the routed database goes
on to fill. A round needs legalization held to a short distance first: a
further attempt with ``detailed_placement -max_displacement {20 8}`` (not
committed) stopped with DPL-0036 on a resized hop register
(``up_out_ready[0]``) and nine clock-splitting buffers placed at their
sinks' centroids, even after the locked cells within 20 um were freed.
The final tile was then made again with no round, as committed.

T2: top on the new flow, scratch build
--------------------------------------

A scratch build outside ``build/``, its stages run one by one with make's
environment, on the timing views of R2's tile (R3 was not yet routed), from
the synthesized netlist of commit 546f97d (before the hit write queue's
change of commit a949f76). The flow was that of commit 3c3a016 with the
long-clock-leaf mending of ``clock_leaves.tcl`` in its first form, which put
a buffer at the registers of each long leaf (25 leaves at the tree stage),
and the repair stage in the form of commit a949f76. The repair stage was
edited while it ran, so it stopped in its last lines after writing its
database; the figures below are those it had reported.

Placement gave -0.765 ns at slow on the new estimate (TNS -8.6 ns; P5 gave
-0.542 ns on the platform's estimate), with zero overflow. The tree took
333 s and gave -0.395 ns with hold +0.042 ns, and removed 71 rebuffer
cells in chains::

   registers        2.896 to  3.860 ns, mean  3.191 ns, 12810 pins
   SRAM pins        2.827 to  2.916 ns
   tile pins        1.579 to  1.583 ns, their registers  2.989 to  3.562 ns

The two feeder leaves so buffered came out about 1.1 ns later than the
mean, which is why the leaf mending now moves the leaf's own buffer
instead. Global routing took 306 s, with zero overflow and -0.423 ns
(T1: -1.050 ns after 1,311 hold buffers). Detailed routing took 44
minutes to 0 violations, with 29 antenna nets after three rounds. The
repair stage's round 0 read, at sign-off's scale::

   slow  setup  -1.352 ns  TNS  -50.743 ns  hold  -0.038 ns
   fast  setup   2.193 ns  TNS   0.000 ns   hold  -0.059 ns
   slew violations 28, capacitance violations 33, fanout violations 37

against sign-off's -2.201 ns and TNS -215.5 ns on T1. Its round 1 mended
7 long clock leaves by moving their buffers, routed 5,412 nets again, and
read::

   slow  setup  -0.985 ns  TNS  -7.501 ns  hold   0.098 ns
   fast  setup   2.203 ns  TNS   0.000 ns  hold   0.025 ns
   slew violations 5, capacitance violations 5, fanout violations 57

The worst path left runs in the APB register file from
``u_file.read_field`` to ``read_data`` (-0.99 ns), a read multiplexer of
the staged registers. The antenna rounds did not converge: 271 nets broke
the rule after the rerouting, and 187 still did after three rounds with
1,021 diodes, most of them nets into the tiles' input pins, where no diode
can stand inside the tile. The detailed router took the antenna rounds'
guides with the full global route of commit 3c3a016 (no DRT-0352).

The whole ``signoff run`` on R3's final tile (commit e3df5c9's flow)
passed 24 items: lock, design, size, placement, structure, antennas,
bench, grid, equivalence, crossings, parasitics, corners, coverage,
constraints, clocks, exceptions, SDC, gate-level simulation, power, routing,
IR drop, the RTL comparison, LVS and DRC. Open:

- slack: setup func slow -0.499 ns, 45 of 14,618 endpoints, TNS -6.061 ns,
  worst ``u_road_buffer.entry_select_q[23]`` -> ``rd_data[21]``; hold in
  shift -0.064 ns at fast (275 endpoints), -0.040 ns at typical, -0.0006 ns
  at slow, all from ``down_in_data`` into the down hop registers beside their
  pins, which the shift mode gives no input hold budget. Functional hold
  passes at every corner.
- electrical: 3 capacitance misses (worst 337.8 fF against 300 on the
  ``up_out_ready[0]`` flop), fanout 32 on the root buffers of the two
  down-lane gated clocks and 7 more clock buffers over 8, and 360 ports that
  meet logic with no buffer between. Slew passes.
- mutants: 23 of 30 over all modules (bar 85%), on a sample that differs
  from R2's; control logic passes.
- record: no signed-off run.

T3: top on R3's tile views, through global routing
--------------------------------------------------

Commit 907495c and the change of ``global_route_top.tcl`` in the commit
after it, six threads, ``make build/ksf_top/11_global_route.odb`` on the
views of R3's final tile and the netlist with the hit write queue of
commit a949f76. With that netlist the top's repair put long-wire buffers
on the nets from tile 0's west edge to the collector over the tile, farther
than the legalizer's default reach from a free row, and detailed placement
stopped (DPL-0036), first after placement and then in the global-route
stage; the top now legalizes with a reach of 600 um both ways.

The tree stage gave -0.629 ns at slow (TNS -27.0 ns), hold +0.029 ns at
fast, mended 23 long clock leaves and removed 3 rebuffer cells::

   registers        3.126 to  4.327 ns, mean  3.428 ns, 12810 pins
   SRAM pins        3.083 to  3.145 ns
   tile pins        2.135 to  2.140 ns, their registers  3.463 to  4.078 ns
   both levels     insertion  4.327 ns, skew  1.243 ns

The spread over the registers (1.2 ns against 0.65 ns in T1) and the
insertion (4.33 ns against the limit of 4.6) grew with the estimate that
now carries the kit's cut resistances; the clock tree check across both
levels (at most 0.7 ns) would fail. Global routing gave -0.262 ns at slow
(TNS -11.3 ns), hold +0.028 ns, zero overflow (T1: -1.050 ns). The worst
paths run from ``scan_en`` into the APB registers, which the flow times
with scan enable free; the worst core-clock path, in the seed former's
multiplier, is -0.12 ns.

Detailed routing then took 47 minutes (2,843 s) to 0 violations, with 24
antenna nets left after three rounds, and the repair stage ran no round.
On extraction at sign-off's scale the routed top read::

   slow  setup  -1.184 ns  TNS  -49.341 ns  hold  -0.003 ns
   fast  setup   2.145 ns  TNS   0.000 ns   hold  -0.019 ns
   slew violations 75, capacitance violations 43, fanout violations 38

The worst paths were the APB register file's read multiplexer
(``u_file.read_field`` to ``read_data``, -1.18 ns), whose seven field
selects each drove about 200 gates, and the feeder's beat multiplexer
(``lane_beat`` to ``beat_data``, -0.88 ns). T3 was not signed off; run T4
replaced it.

T4: top with its SRAM read registers at the macros, and one repair round
-------------------------------------------------------------------------

RTL of commit 6ce9c02, flow of commits c23563b to 58e7d5c, six threads,
``make ksf_top-final`` on the views of R3's tile. The tile's repair stage
ran again for the new shift constraints with no round, and its round-0
report equals R3's (-0.499 ns, TNS -6.082 ns). The top's synthesis gave
53,480 cells and 12,938 flops.

Two RTL changes came from T3's routed paths and its placement. The hit
writer takes lane 0's count step for each of the three counts the fill
lookup can return, so the lookup only selects, and the APB register file
registers one read select for each layer register. Two flow changes came
from scratch placements of T3's netlist, judged at placement::

   step                                              WNS (ns)   TNS (ns)
   T3 as placed                                        -0.944      -84.3
   SRAM read registers beside their macro pins         -0.616      -17.5
   and setup repair over every violating endpoint      -0.073       -0.2

``place_top.tcl`` places 215 read registers in the first row outside each
macro's keep-out, at their pins, before global placement, and
``repair_top.tcl`` runs ``repair_timing -setup`` over every endpoint. On
T4's own netlist, however, placement read -1.280 ns (TNS -28.2 ns): global
placement put the feeder's beat multiplexer gates far from their drift
registers, and an ``sg13g2_nand3_1`` drove 0.16 pF with a 2.5 ns slew
that repair left. A timing-driven global placement was tried in a scratch
run and stopped at the scan stitching, since the placer's buffers put the
clock gates' test enables behind a buffer.

The tree stage gave -1.448 ns (TNS -53.9 ns) on the same paths, and the
register clock span came to 0.65 ns (T3: 1.2 ns)::

   registers        2.860 to  3.487 ns, mean  3.201 ns, 12875 pins
   SRAM pins        2.900 to  3.018 ns
   tile pins        1.571 to  1.575 ns, their registers  2.899 to  3.513 ns
   both levels     insertion  3.513 ns, skew  0.653 ns

A scratch run of the tree stage on T3's placement printed, for every
clock gate, how late its registers were against the mean when the tree
was built: none by more than 0.24 ns, so T3's span came from single
leaves after the balancing steps, not from gated branches as a whole.

Global routing gave -0.517 ns (TNS -2.8 ns), zero overflow and hold
-0.005 ns at fast, worst in the feeder (``head_seen`` to ``best_valid``).
Detailed routing took 44 minutes to 0 violations and left 7 antenna nets.
At sign-off's scale the routed top then read -2.831 ns (TNS -130.8 ns),
with 175 slew violations: the same feeder multiplexer gates drove their
routed wires with slews up to 4.7 ns. The first repair round stopped with
DPL-0036 on three long-wire buffers over a tile or an SRAM, beyond the
round's second reach of 400 by 200 um, and ran again with the top's
600 um. Its round then gave::

   round 0   slow  setup  -2.831 ns  TNS  -130.761 ns   hold  -0.011 ns
             fast  hold   -0.042 ns   slew 175, capacitance 53, fanout 35
   round 1   slow  setup  -0.843 ns  TNS   -11.985 ns   hold   0.065 ns
             fast  hold   -0.066 ns   slew 56, capacitance 22, fanout 49

It moved 598 cells in legalization, 49 of them 20 um or more, rerouted
5,638 nets and then left 185 antenna nets after three antenna rounds
(279, 213 and 193 nets rerouted), most of them into the tiles' input
pins, as in T2. The worst path left is the APB register file's global
read multiplexer (``read_word`` to ``read_data``, -0.84 ns).

Tile repair round, trial: a round on R3's routed tile with registers kept
at their cells and legalization held to 100 by 40 um failed to place 247
new buffers at the tile's edges, and with 400 by 200 um moved 318 of them
20 um or more (up to 345 um), which made the tile worse::

   slow  setup  -2.828 ns  TNS  -242.3 ns  hold  -0.245 ns
   fast  hold   -0.291 ns  slew 63, capacitance 32, fanout 2

The tile therefore runs no round.

The whole ``signoff run`` on T4's final top (six jobs of eight, commit
c425eea's configuration) passed lock, design, size, placement, structure,
grid, parasitics, bench, equiv, corners, crossings, coverage, exceptions,
constrained, sdc, gatesim, power, routing, IR drop, LVS (its pending row
had become stale) and mutants. It left open slack (setup -0.843 ns, 43
endpoints; recovery -0.181 ns, 27 endpoints; hold -0.066 ns at fast, 2
endpoints), antennas (185 nets), clocks (20 clock pins at up to 299 ps
against 150 at typical), electrical (56 slew, 22 capacitance and one
fan-out miss at slow) and rtl (24 registers and 6 SRAM inputs that carry a
hit entry's constant bit 15). The DRC deck passed on the top's GDS after
95 minutes (5,729 s); on T1 it had not finished within an hour. The levels
item stays open while the tile is not signed off, and the run's 19
figures are in ``runs/signoff.csv``.

The whole run on R3's final tile with the new shift constraints, with
``--record``, passed 24 items, DRC and LVS among them, and left slack
(setup -0.499 ns), electrical and mutants (24 of 30) open. Its hold now
passes in both modes (+0.009 ns).

R4: tile with port buffers and a repair slew target
---------------------------------------------------

Commits 8e9bcde to the one that holds this record, eight threads,
``make ksf_tile-route`` on the tile netlist of commit 383cdb6 (unchanged
since R3: 49,261 cells, 7,262 flops). Three changes came from R3's
sign-off and placement reports:

- a buffer between every switching port and its logic (731 sg13g2_buf_2,
  and an sg13g2_buf_1 behind each scan input), each hop register right
  behind its input's buffer, each output's buffer beside its pin;
- a slew target of 0.75 ns in the flow's repairs, since under Liberty's
  2.5 ns an sg13g2_o21ai_1 drove 0.143 pF with a 2.15 ns slew (1.70 ns for
  the stage) on a multiplier operand after placement;
- the split of clock nets with more than eight sinks in the tree stage
  (18 buffers), as at the top.

The placements, judged at the placement report's global route::

   placement                                           WNS (ns)   TNS (ns)   overflow
   port buffers, no slew target                        -0.864     -49.3      0
   and the slew target                                 -0.266     -8.0       0
   9.6 um free after each edge register (tree, GR)     not read   not read   136
   output buffers beside their pins, 4.8 um free       -0.513     -17.8      5

The tree stage of the last one read -0.027 ns at slow (TNS -0.106 ns),
hold +0.049 ns at fast, with a register clock span of 0.60 ns at slow.
Global routing then needed 24 of its extra iterations to reach zero
overflow. Its repair, with the slew target at a margin of 20%, found 649
slew violations and inserted 348 buffers, and the incremental routing
after it had not ended after 75 minutes in the maze router, so the stage
was stopped. A scratch session that routed the repaired tile again in full
ended after 100 extra iterations with 5 gcells over capacity on Metal3
along the east edge, among the down lanes' output buffers, the up hop
registers and the road buffer's table registers. With the 9.6 um gap the
overflow had lain along the west edge, where the down hop registers and
the road buffer's registers filled the rows to about 99%.

Two scratch builds tried to take the crowding out of the edge rows. A
placement density of 0.65 needed 60 extra iterations in the first routing
and was stopped. Chain pins at 2.52 um in place of 1.26 um (edge rows
48 um deep) needed 17, and the whole global-route stage then ended in
5 minutes with zero overflow, but its tree stage read -0.416 ns from a
down hop register into the road buffer's clock gates, and the top placed
on that tile's abstract could not legalize 33 long-wire buffers over
tile 0, 770 to 810 um above its lower edge (DPL-0036, reach 600 um), since
the pin band climbs 940 um up the tile's west edge. The pitch stays at
1.26 um.

The global-route repair now holds Liberty's limits in the tile, as before
the slew target. On the same tree-stage database (scratch session, six
threads) it inserted one buffer, both incremental routings ended at once,
and the stage took 6.5 minutes with zero overflow, -0.247 ns at slow (one
endpoint) and hold +0.050 ns at fast. The stage run again in ``build/``
with the committed script on eight threads gave the same figures. The one
endpoint short is a road buffer clock gate's enable, launched by a down hop
register at the west edge (``down_out_data[4]``).

The scratch build at 2.52 um reached detailed routing and was stopped in
its seventh iteration with 321 violations left, once the pitch had been
dropped.

Detailed routing of the committed tile then ran on eight threads beside
the landing checks: 26,434 violations after the first pass, 1,294 after
the fifth, 297 after the eighth and 20 in the fourteenth, 83 minutes in.
It was stopped there with the session, so R4 has no routed database,
views or sign-off.

T5: top placement on the current netlist
----------------------------------------

Commits 383cdb6 to fa8092d, six threads, ``make TILE_VIEWS=place
ksf_top-place`` on the placement abstract of R4's tile (the final views
did not exist). The top's synthesis gave 53,931 cells and 13,206 flops;
the die follows at 4593.60 x 2029.86 um.

The repair with the slew target inserted 11,326 buffers in 5,010 nets
(2,491 slew, 3,201 fanout and 88 capacitance violations against the
target) and took 20 minutes. Its setup repair strung 22 sg13g2_buf_1
rebuffer cells in series on the hit writer's ``head_valid`` path, which
read -0.47 ns (TNS -1.3 ns) in a scratch build; with runs of three or more
removed and a repair without buffering, placement reads::

   placement                           WNS (ns)   TNS (ns)
   T4 (RTL of 6ce9c02)                 -1.280     -28.2
   T5, scratch, chains kept            -0.470     -1.3
   T5                                  -0.042     -0.082

The five worst core-clock paths of the report all run in the seed
former's multiplier (``inv_lever`` and ``mul_dx`` to ``product`` and
``pair_count``); the APB register file's read paths, the worst after
routing in T4, are not among them, and the reset recovery into its staged
registers reads +1.50 ns with ideal clocks. The tree stage
needs the tile's fast view, which only the routed tile writes, so T5 goes
no further.

R5: tile placement with the whole setup repair
----------------------------------------------

Commit 31205c6 (``repair.tcl`` serving both levels), six threads, in a
scratch build from R4's global placement and scan chains, which that
commit does not change. The scratch copy of ``repair.tcl`` ran the same
commands as the committed one (``repair_design``, ``repair_timing -setup``
over every endpoint, the rebuffer-chain removal and a repair without
buffering) before its comments and the single-pass switch for the
landing checks were merged into it. The repair took about four minutes,
inserted 6,199 cells (R4: 6,154 plus 74) and, with 3 rebuffer cells
removed, left no setup violation on the placement estimate. The stages
read::

   stage                       slow setup   TNS        fast hold   overflow
   placement report (GR est.)  -0.323 ns    -6.840     not run     3
   tree                        -0.024 ns    -0.056     +0.049
   global route                +0.034 ns     0.000     +0.050      0

against R4's -0.513 ns, -0.027 ns and -0.247 ns. The placement report's
worst path runs from the layer-update loop's ``read_b[0]`` operand select
through two fan-out trees into ``s2_near0[14]``. The tree split 20 clock
nets over fan-out 8; the register clock span at slow is 0.60 ns (1.45 to
2.05 ns). The first global routing needed 23 extra iterations (R4: 24);
its repair resized 869 cells, inserted 275 buffers for setup and 56 for
hold, and the stage ended with zero overflow and 59,124 instances.

R6: diodes on the tile's input ports (scratch, not kept)
--------------------------------------------------------

Two scratch attempts on R5's tree-stage database, eight threads, with the
global-route stage placing an ``sg13g2_antennanp`` beside the first cell
that each input port drives, so that the top's wires into the tiles' input
pins (185 antenna nets in T4) would reach a diode inside the tile. With a
diode on every input read (372), global routing ended after its 100 extra
iterations with 25 gcells over capacity, 23 of them on Metal3 along the
east edge among the down lanes' output buffers, the up lanes' input
buffers and the road buffer's table registers. Without the up_in ports
(268 diodes) it routed with zero overflow after 23 extra iterations, but
the legalization after the diodes moved 89 cells 20 um or more, up to
113 um, most of them clock-load inverters and inverters in the west edge
rows; setup then read -2.243 ns at slow (TNS -11.7 ns), on a down hop
register's path into a road buffer clock gate through an ``sg13g2_nor2_1``
with 2.73 ns of delay. Detailed routing was not run on it. The diodes need
room reserved before global placement, beside the input buffers, rather
than space found among the packed edge rows afterwards; the global-route
stage keeps no port diodes.

T6: top placement on the current flow and R5's placement abstract
-----------------------------------------------------------------

Commit 5b9d920, eight threads, ``make TILE_VIEWS=place ksf_top-place`` in
a scratch build holding R5's tile through detailed placement and the
top's netlist of commit 383cdb6. The top's repair now runs from the
common ``repair.tcl``, with the same commands as the top's former script.
Placement reads -0.042 ns at slow (TNS -0.082 ns), with 65,175 cells,
1,367,404 um2 and 56.9% utilization, the same figures as T5 on R4's
placement abstract. With R5 at -0.323 ns, both levels are placed within
the 0.375 ns (5%) bar on the same commit.

D7: input diodes reserved before placement (scratch, not kept)
--------------------------------------------------------------

Commit 5b9d920 with a scratch ``place.tcl`` and ``scan_chains.tcl``, six
threads, from R5's power grid. Each input port with a port buffer got an
``sg13g2_antennanp`` on its net before global placement (365 diodes), and
each chain input's diode went into its edge group between the input
buffer and the hop register, so the packed groups reached 76.3 um into
the core (R5: 72.0 um). The tree stage read -0.023 ns and hold +0.051 ns,
as R5, but the placement report read -0.456 ns with 25 gcells over
capacity (R5: -0.323 ns, 3), and global routing ended after its 100 extra
iterations with 508 gcells over capacity, 393 of them on Metal3, all in
the lowest 600 um of the west and east edges, where the chain pins stand
at a 1.26 um pitch from 20 um up. The edge rows there take no more cells;
a diode per input needs the chain pins spread over more of the edge or
the edge groups thinned, which the top's floorplan then has to follow.
