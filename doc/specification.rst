Pahang-KSF Specification
========================

Pahang-KSF is the Kalman-filter segment follower of the muon drift-chamber
sector trigger. It takes hits from the hit-link receiver, forms seeds on the
two outermost axial layers, follows each seed through the other ten layers
with a straight-line Kalman filter, and returns one 96-bit track for each
accepted seed to the track sorter. It is built on IHP SG13G2 for a
133 MHz core clock, in two levels. The top level ``ksf_top`` holds the hit
store, the seed path, the feeder, the collector, the APB registers and eight
SRAM macros. The tile ``ksf_tile`` is hardened once and placed four times
(``u_tile0`` to ``u_tile3``, west to east).

The ports, formats and registers are specified in *Pahang-KSF Interface
Specification*. The number formats and the layer update are specified in
*Pahang-KSF Arithmetic*.

Data flow
---------

Hits enter at the south-west corner, two per beat. The hit writer stores
them in six two-port SRAM macros, two layers per macro, addressed by
bunch-crossing slot and wire group. When a crossing closes, the seed former
pairs its hits on layers 0 and 11 within the slope window and pushes seeds
into a queue of two more macros. The feeder pops a seed when a tile in
service has a free road buffer and a collector entry is free, reads the
seed's road through the ten remaining layers, converts drift time to
distance, and sends the road down the tile chain as six beats of two 128-bit lanes. Each
tile follows several tracks at once through the layer-update loop. Records
return on the up chain to the collector, which sends tracks to the sorter.

======================  =====  ===============================================================
Unit                    Level  Function
======================  =====  ===============================================================
ksf_hit_writer          top    pin registers, input buffer, crossing rules, slot ring, written
                               map, fill counts, write queues of the six hit macros
ksf_seed_former         top    pairs layer-0 and layer-11 hits of each closed slot
ksf_seed_queue          top    256-entry seed FIFO in two macros
ksf_feeder              top    dispatch, road reads, drift conversion, lane building
ksf_collector           top    up-chain records, track queue, ``trk_`` port registers
ksf_apb_regs            top    APB slave, handshake to the core register file, counters
ksf_tile_link           tile   one registered hop per direction, lane take, record merge
ksf_road_buffer         tile   SLOTS + 2 road buffers and the layer-constant table
ksf_kf_pipe             tile   the layer-update loop with ``MULTS`` multipliers and one
                               reciprocal
ksf_sram_2p             both   SRAM macro wrapper with the read-data register
ksf_clock_gate          both   scan clock gate (sg13g2_slgcp_1)
ksf_sync                both   two-flop synchronizer
ksf_reset_sync          both   reset synchronizer with test bypass
======================  =====  ===============================================================

Layer-update loop
-----------------

Each tile carries a four-parameter straight-line state (x, tx, y, ty) for
every track it follows. Each layer measures only x or only y, so the
covariance is two symmetric 2x2 blocks. Only the block of the view that a
layer measures is propagated and updated at that layer. The other block is
propagated over the whole distance when its view is next measured, which is
why each layer's ``DZ`` counts from the last layer of the same view.

The loop from a state register back to the same state register is 12
cycles. With ``MULTS`` multipliers the issue interval is ``II`` = 4, 3 or 2
cycles for ``MULTS`` = 6, 8 or 10, and the tile interleaves
``SLOTS`` = 12 / ``II`` tracks (3, 4 or 6). Each slot issues at a fixed
offset of the 12-cycle frame. A layer update needs 18 products. The modulo
reservation table that binds every product to a multiplier and a cycle is
given in *Pahang-KSF Arithmetic*.

======  ===================================================================
Stage   Step
======  ===================================================================
1-2     propagation products
3       x', c00', c01', S = c00' + V, residuals for both candidates and signs
4       smallest residual, normalization of S, seed table
5-8     products that need r and c', Newton step
9-11    products by the reciprocal
12      sums, rounding, saturation, chi-square cut, state write
======  ===================================================================

A track needs ten issues of its slot, and the next road is already in a
buffer, so a tile finishes ``SLOTS`` tracks every 120 cycles. The array of
four tiles finishes one seed every 10, 7.5 or 5 cycles at ``MULTS`` = 6, 8
or 10.

``MULTS`` is 6. The first synthesis counted the tile at each supported
value, and 6 comes nearest the planned 17,500 cells, although every value
lands well above it. The layer-update loop alone is 21,111, 23,746 and
27,770 cells at 6, 8 and 10 multipliers, and the road buffers, constant
table and chain hops add 7,046, 7,792 and 9,627 (Yosys with the slow
library, default mapping, no scan). The throughput target follows, at one
seed every 10 cycles. The top never overrides ``MULTS``. It holds its own
copy of the value to size the feeder's count of road buffers per tile
(``SLOTS + 2`` = 5) and the collector (4 (``SLOTS + 2``) = 20 entries),
and the copy must change with the tile's default.

Road buffers keep only what differs between roads: x0, tx, bx, the initial
y and the candidates, with each wire position stored without its low seven
bits, which equal those of the layer's ``OFFSET``. The constants that
change only at a commit (seed and init covariances, ``TY0``, the chi-square
limits and every layer's ``DZ``, ``DZ2``, ``VAR``, ``CUT`` and view) are
held once per tile and rewritten by every road. This is exact because a
commit waits until no road is in flight.

Dispatch
--------

The feeder counts the free road buffers of each tile. A tile's count starts
at ``SLOTS + 2`` when its ready bit is first seen, falls by one at each pop
for that tile and rises by one at each of its free pulses. From release
1.1 a tile whose bit is set in ``TILE_OFF`` is out of dispatch. The feeder
never chooses it, but keeps its count as before, so the tile returns to
service with an exact count. Among the tiles that are seen, in service and
have a free buffer, the feeder chooses the one with the most free buffers,
the lowest index on ties.

Release 1.0 forms that choice as a loop over the tiles that keeps the
first largest count, a chain of compares and selects through the four
counts behind the pop, and it is the top's slowest path (+0.022 ns at the
slow corner in runs T10 and T11). From release 1.1 the feeder forms the
choice twice, for a pop and for no pop, each tile's claim decided from all
pairs of counts at once, and the pop selects between the two last.
``TILE_OFF`` then enters each claim as one more term instead of lying on
the chain. The new form is proved equal, register by register, to the loop
with ``TILE_OFF`` added (``make eco-choice``), and that proof refuses a
feeder with one of its comparisons changed.

The choice is registered one cycle ahead of the pop. In every cycle the
feeder forms it from the counts that the next cycle will hold and from
``TILE_OFF`` as it stands in that cycle, and a pop takes the choice
registered in the cycle before. ``TILE_OFF`` takes a written value at the
clock edge that ends the register file's write access. A pop in the first
cycle in which ``TILE_OFF`` holds the new value therefore still follows the
old value, and every pop from the second cycle on follows the new one. A road popped for
a tile that has just been taken out is sent and followed as usual.

With n tiles in service the array finishes one seed every
120 / (n ``SLOTS``) cycles, that is 40, 20, 13.3 and 10 cycles for n = 1
to 4 at ``MULTS`` = 6. The set of tracks, their fields other than the tile
number [95:94] and every counter do not depend on which tiles are in
service, as they do not depend on the tile choice.

A tile can be taken out of use in this way, for example when its update
logic fails its production test, only if its chain hops pass their own
test. ``TILE_OFF`` masks only the feeder's choice, and the tile stays in
both chains: it forwards the roads of the tiles east of it, their records,
and the free and ready fields. A defective down hop corrupts the roads of
every tile east of it. A defective record path can send a spurious record,
and the top counts every up-chain record without checking its hop count,
so its count of records in flight wraps, the next commit stays pending and
dispatch stops. The testbench covers fault-free tiles only.

Memories
--------

All eight macros are RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um).

=========  =========================  =====================  ============================
Macro      Contents                   Port A                 Port B
=========  =========================  =====================  ============================
H0         layers 0 and 11            hit writer             seed former
H1 to H5   layers 2k-1 and 2k         hit writer             feeder
Q0, Q1     seed queue, low and high   seed former (push)     feeder (pop)
           32 bits
=========  =========================  =====================  ============================

The read access is 5.3 to 5.5 ns at the slow corner, so the read data is
captured by a register beside the macro with no logic in between, and every
macro input comes straight from a flip-flop. The BIST inputs are tied
inactive and ``A_DLY`` and ``B_DLY`` are tied to 1. The macros are not
scanned.

Clocks and resets
-----------------

``core_clk`` clocks all core logic, the SRAMs and the tiles. ``apb_clk``
clocks only the APB slave, which reaches the core register file through a
four-phase request and acknowledge handshake with two-flop synchronizers in
both directions and held address and data. A level handshake is used
because a toggle pair would see a false request when only one side is
reset. The address, write data and direction stay as sent from the
request's rise until the acknowledge is released, and the read data and
error stay constant while the acknowledge is up. The slave's side of the
handshake is reset with the core, so an APB reset alone clears only the bus
side and the handshake runs to its end. The two clocks are asynchronous,
and each may run at any frequency up to its rated one.

==========  ========  ========  =================================================
Mode        core_clk  apb_clk   Held by case analysis
==========  ========  ========  =================================================
func        7.5 ns    20 ns     scan_en = 0, test_mode = 0
shift       40 ns     40 ns     scan_en = 1, test_mode = 1, resets inactive
==========  ========  ========  =================================================

The clock uncertainty is 0.25 ns for setup and 50 ps for hold. Setup is met
at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners,
with 5% on-chip variation. The insertion delay is at most 4.6 ns and the
skew at most 0.7 ns over every register of both levels.

The top's tree is balanced to the tiles' insertion, which their timing
views give, on placement estimates. Routing moves arrivals by up to
0.15 ns, so the routed top is extracted and its clock measured again
before the post-route repair. The late end is the latest branch that
carries no delay cell of that stage, and it stays where the tree put it.
Every branch whose registers start more than 0.62 ns before it gets delay
cells: a leaf of the top's registers, a register on a clock net that also
drives other cells, an SRAM's clock buffer, or a tile's pin behind its
trunk's last buffer. A branch with such cells that ends past the late end
by more than a quarter of the finest cell's delay gives cells back.

Each domain and each tile has its own reset synchronizer, so units leave
reset up to a few cycles apart. ``test_mode`` bypasses the synchronizers
during shift.

Test
----

Every flip-flop is a scan flip-flop, and every clock gate is a
``ksf_clock_gate`` with its test enable on ``scan_en``. Chains hold at most
1,500 flip-flops and never mix clocks. Each tile has six chains, wholly
inside it, on ``scan_in[6k+5:6k]`` and ``scan_out[6k+5:6k]`` of the top.
The top's core-clock chains use bits 32 to 24, and its APB chain uses bit
33.

I/O budgets
-----------

Port budgets count from the mean clock arrival at the port registers.
Minimum delays are 0 ns. Drivers are sg13g2_buf_4, and loads are 10 fF, or
20 fF on the ``trk_`` outputs.

=========  ========================  =========================================
Ports      Budget in func            Note
=========  ========================  =========================================
hit_*      3.0 ns input and output   the receiver abuts
trk_*      3.75 ns input and output  the sorter sits farther off
apb_*      8 ns input and output     on apb_clk
every      40% of the shift period   tester
port in
shift
=========  ========================  =========================================

The track outputs leave 7.5 - 3.75 - 0.25 = 3.5 ns for the clock-to-output
delay, the output buffer and the wire to the pin. ``trk_ready`` has the
same 3.5 ns to reach the load enable of the 97 track output registers.

Floorplan
---------

The outlines were sized from the synthesized netlists, with every
flip-flop counted as its scan flip-flop, and are fixed since the RTL
freeze. The tile is 1,080 um wide, so that four tiles, the west column of
200 um, three channels of 14.4 um and an east margin of 30 um span a die
near 2.3:1. Its height gives its own cells 60% of its core. The top's die
width follows from the row of tiles, and its height is the least that
holds the top's own cells at 52% in the area open to them: the core less
the tiles, the SRAM rows, their keep-outs and the west column. The
floorplan stage takes both outlines from the flow's settings and stops
when the tile's view does not match the outline that the top expects or
when the aspect ratio is more than 5% from 2.3. The floorplan check
measures both utilizations inside the fixed outlines and holds them within
2 points of 60% and 52%.

==========================  =============================  ===========================
Quantity                    ksf_tile                       ksf_top
==========================  =============================  ===========================
cell area with scan flops   815,081 um2 (run P3)           1,240,952 um2 (run T5)
outline                     1080.00 x 1277.64 um           4593.60 x 2029.86 um
die area                    1,379,851 um2                  9,324,365 um2
aspect ratio                                               2.26
central channel                                            422.5 um
==========================  =============================  ===========================

The cell areas are 1.6 and 2.0 times the plan's estimates, so the die is
9.3 mm2 instead of the planned 5.8 mm2.

=====================  ==================================================================
Region                 Contents
=====================  ==================================================================
north row              ``u_tile0`` to ``u_tile3`` in R0, tile 0 200 um from the west
                       edge, channels of 14.4 um under placement blockages
west column (200 um)   APB, clock, reset and scan pins; from the level of the north SRAM
                       row up only the chain buses into tile 0 and a strip of 30 um along
                       tile 0's keep-out for their buffers and diodes
north SRAM row         ``u_hit2`` to ``u_hit5`` in R0, pins facing south, ending at the
                       east edge of the core
central channel        both ports of the macros with their registers, the hit writer,
                       seed former and feeder
west end of channel    about 1.5 mm wide beside the pins and tile 0: the collector, the
                       register file, the hit writer's input and the feeder's output
south SRAM row         ``u_hit0``, the two seed-queue macros and ``u_hit1`` in MX, pins
                       facing north, ending at the east edge of the core
south-west corner      ``hit_`` and ``trk_`` pins in bit order, from 19.68 um
=====================  ==================================================================

The SRAM rows end at the east edge rather than start near the west edge,
as first planned. With the rows in the west, the logic that must sit near
the pins and tile 0 was spread along the channel, and the top overflowed in
global routing. The 366 wires of the chain buses into tile 0 fill the west
column's vertical tracks, so the column takes no cells there but in a
strip of 30 um along tile 0's keep-out, where the buses' repeaters and
diodes stand beside the pins they serve. Tile 3's ``up_in_`` inputs are
tied inactive by tie cells that each serve up to eight neighbouring pins,
so that 14 nets instead of 112 climb the east margin.

The tile's chain pins lie on its west and east edges at matching offsets
on Metal3, bit i of each west port level with bit i of its east partner,
so each neighbour net is a straight run across a channel. They are spread
over the height of the edge at 3.36 um (eight tracks) from 20 um above the
core's south edge. Packed at 1.26 um into the lowest 460 um, with a port
buffer, a hop register and a tie cell for each pin in the edge rows, they
held the tile's detailed routing for hours (run R5). The clock, reset and
scan pins are on the tile's south edge.

Each chain hop register of the tile is placed beside the pin of its input
lane before global placement and released after it, so that the long
route across the tile lies on the launching side, which the port budgets
give 3.5 ns: the down hop's 258 registers at the west edge and the up
hop's 106 at the east edge. Placed freely, the up hop's registers settled
at the west edge beside their outputs, and the route from their inputs
across the tile missed by 1.35 ns after routing (run R2 in *Pahang-KSF Run
Records*).

Every port of either level that switches has a buffer of its own between
the pin and the logic (sg13g2_buf_2), the clocks excepted. An output's
buffer drives the pin alone, so a register that the logic also reads keeps
those loads ahead of it. In the tile each hop register sits
right behind its input's buffer, with 4.8 um left free after each. With
9.6 um free, global placement filled the gaps with other logic and global
routing overflowed along the west edge. Every input but the clock also has
an antenna diode (sg13g2_antennanp) beside its pin, which protects the
gates inside the tile against the top's long wires to the pin. The tile's
abstract gives each pin the gate and diffusion areas that it reaches, so
the top's antenna check and repair see the diode.

Every SRAM input at the top, the two clocks excepted, likewise has an
antenna diode (sg13g2_antennanp) beside its pin: 306 on each macro, 2,448
in all, the tied inputs among them. The SRAM's LEF gives each input its
gate area and its Metal2 stub but not the rest of the macro's own wire to
the gates, which takes up to 41% of the antenna limit, so the top's
antenna check and repair, which read the LEF, pass nets that break the
rule in the GDS. The diodes go in after the repairs of global routing,
so that no buffer comes between a diode and its pin, and the stage that
moves far ties joins a diode that a later repair has left on the
driver's side to its pin's net again. The top's last stage before fill
gives the pins over their Liberty slew limit at slow on one net a buffer
beside them, which drives them together with their diodes, so that each
diode stays on its pin's net. Each SRAM's two clock pins hang on
a clock buffer of their own beside them. The antenna rule is checked on
the GDS of both levels, with the metal and gates inside the macros and
the tile, by the kit's antenna deck in a stricter copy that counts a
diode, or a driver's diffusion, only from the metal layer that joins it
to the gate (``make check-antennas``).

Synthesis gives every flip-flop without a reset its own tie cell on the
reset pin (7,034 in the tile). After global placement the flow lets each
run of up to eight such pins within a bin of 30 um share one tie cell, the
library's fanout limit, which took the tile's tie cells from 7,034 to
1,393 (run R7 in *Pahang-KSF Run Records*). The top does the same.

The tile's chain ports have a hop budget of their own in place of the
chip's port budgets. In func an input arrives 3.5 ns after the clock edge
and an output is due 4.0 ns before the next one, which together leave the
channel and 150 ps of clock arrival difference between neighbours. For hold,
in both modes, every chain output keeps at least 0.3 ns after the clock edge
and every chain input is seen no earlier than 0.15 ns after it. In shift the
maximum delays are 40% of the shift period, as at every other port.

Power grid
----------

The tile routes signals on Metal1 to Metal4. Its Metal1 rails are joined by
narrow vertical Metal4 straps at a fixed pitch to horizontal Metal5 straps,
which are the tile's supply pins. The top routes signals on Metal1 to
Metal5. A TopMetal1 and TopMetal2 mesh covers the whole core, reaches the
top's rails through via stacks and crosses the tiles' Metal5 straps. Metal5
straps over each SRAM cross its Metal4 supply pins. The static IR-drop
limit of 3% is shared out as 2% in the tile and 1% at the top, since the
drops add.

Scan chains
-----------

Each tile has six chains and the top nine core-clock chains and one APB
chain, cut by location after global placement. No chain mixes clocks or
ends on the first stage of a synchronizer. The top had eight core-clock
chains at 95% of the 1,500 limit until its pipelining added about 600
flip-flops, so a ninth was declared in the RTL.
