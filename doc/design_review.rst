Pahang-KSF Design Review
========================

The plan was read against the requirements before design work, looking
for cases in which it fails. Each finding below comes with a concrete
failing case. The fix is part of the specification, and the last column
names the test or run that covers it. A second reading of the plan against
the requirements gave the findings S1 to S6, and a third, of the changed
tile floorplan after run R5, the findings F1 to F7. A reading of the
release 1.1 change, tiles taken out of dispatch by an ECO on the routed
top, gave the findings E1 to E5, and the first ECO runs the finding E6.

Every bench run, unit bench and RTL assertion named below passes on the
RTL of commit 52e4103 (``make bench``, ``make reset-skew``, ``make
kf-unit``). The layout checks that are named ran on the first routed
layouts (runs R2 and T1). Static IR drop and the timing of the ``trk_``
outputs pass. Global routing of the top reports no overflow, but the
capacity adjustment of the west column underflows on gcell edges of zero
capacity, so that figure does not yet show the congestion there. The
floorplan check and the unconnected-supply check run in CI on the placed
databases.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile slot was freed only by its record, after which the feeder read
       and sent the next road, so a track held its slot for 132 to 168
       cycles instead of 120, giving 8.25 to 10.5 cycles a seed.
     - high
     - Each tile holds SLOTS + 2 road buffers, each freed when its tenth
       layer is read and reported as a pulse on the up chain. The feeder
       counts free buffers. The collector holds 4 (SLOTS + 2) entries.
     - Bench run ``workload`` (at least 1,000 seeds, prints
       ``cycles_per_seed``, fails above 8.0). RTL assertion that a busy
       slot never skips its issue.
   * - R2
     - Propagating both views takes 22 products, and with evenly spaced
       slots stages 1 and 10 fall in one cycle, asking for 10 to 14
       products from 8 multipliers.
     - high
     - Only the measured view is propagated and updated (18 products).
       Normalization and the seed table share stage 4. One modulo
       reservation table per supported ``MULTS``.
     - RTL assertion that no multiplier takes two operand pairs in one
       cycle, in every bench run. Unit bench of the layer-update loop
       against the model.
   * - R3
     - A one-bit written map cannot tell a second hit from a third, and
       two hits of one group in one beat both see the bit clear, so the
       second whole-word write erases the first.
     - high
     - A 2-bit fill count per layer and group of the open slot. Lane 1
       sees the count that lane 0 leaves. Same-group hits of one beat are
       merged into one write.
     - Bench run ``hit_groups``: three and four hits in a group, two
       same-group hits in one beat at counts 0 and 1, candidates and
       ``HIT_DROPS`` against the model.
   * - R4
     - A single ready record from a tile was lost when units left reset
       cycles apart, leaving that tile idle for good.
     - high
     - Readiness is a level on the up chain, shifted one place per hop.
       The feeder dispatches to a tile only after it sees the tile's bit.
     - Project bench ``ksf_reset_skew_tb`` with the synchronizer releases
       forced apart, every tile used.
   * - R5
     - A crossing that gives no seed was never released, so the ring
       locked after 16 crossings.
     - high
     - The seed former releases a slot without seeds when its pairing
       ends. The feeder releases a slot once the reads of its last road
       have completed.
     - Bench run ``empty_crossings``: 20 empty crossings, then 20 with
       seeds.
   * - R6
     - With ``trk_ready`` registered at the pin, the collector cannot tell
       whether its track was taken, so a track is sent twice after a stall.
     - high
     - ``trk_ready`` drives the load enable of the track output registers
       directly.
     - Bench run ``stalls`` with an exactly-once scoreboard and a check
       that data holds while ``trk_valid`` waits. Timing report of the
       ``trk_ready`` path.
   * - R7
     - A reciprocal turned back into 16-bit fixed point before its
       products loses precision at both ends (an updated variance of -739
       instead of 16).
     - high
     - The reciprocal stays a normalized mantissa with its exponent, the
       operands that meet it are normalized, and one shift follows.
     - Comparison of the model with a double-precision filter (*Pahang-KSF
       Arithmetic*, section Accuracy). Bench run ``arith_limits``.
   * - R8
     - Reading all 16 H0 words of every slot took about 17 cycles a
       crossing, so one muon a crossing gave a seed every 17 cycles.
     - medium
     - Only written layer-0 groups are read, and for each only the written
       layer-11 groups in the window. One layer-0 entry is compared with
       both entries of a layer-11 word per cycle.
     - Bench runs ``workload`` (two muons a crossing) and ``single_muon``
       (one muon), each printing cycles per seed.
   * - R9
     - Horizontal Metal5 straps over horizontal Metal1 rails join only the
       rails directly under a strap, so most rails float.
     - high
     - Vertical Metal4 straps at a fixed pitch join every tile rail to the
       Metal5 straps. TopMetal1 covers the whole top core.
     - Unconnected-supply check at global placement in CI. Static IR drop
       at both levels.
   * - R10
     - With the tile width set by the row, the planned die left about 30%
       utilization at the top against 52%, while the west column would
       overflow.
     - high
     - The die area follows from both utilizations, and the tile aspect is
       chosen to fit the die's width. The collector sits in the central
       channel.
     - Floorplan check in CI (utilization of each level). Global-route
       congestion at the west column.
   * - S1
     - The y road was one programmed group for every seed, so a muon
       whose y hits lie in another group got no y measurement.
     - high
     - The y group of each slot is the group with hits on the most y
       layers, taken from the written map. The programmed group serves
       only when no y layer has a hit.
     - Bench runs ``workload`` and ``random`` (muons in every y group)
       against the model. Two muons of one crossing in different y groups
       share one y group, which is a known limitation.
   * - S2
     - A saturated propagation product made a variance negative, and then
       S was zero or negative and a negative increment passed the cut.
     - high
     - The propagation sums, c00' and S are kept wide until normalization,
       and the stored variances and c00' are floored at zero, so S is at
       least V, which is at least 1.
     - Bench run ``arith_limits`` with a first y layer far from the seed.
       Unit bench of the layer-update loop.
   * - S3
     - The feeder read only the group of the predicted position, but a
       seed can be half a cell off, so a muon near a group boundary lost
       its own hit.
     - medium
     - Within one wire pitch of a group boundary the neighbour group is
       read too, and the two entries nearest the prediction are sent.
     - Bench runs ``workload`` and ``random`` against the model.
   * - S4
     - ``hit_ready`` falls two edges after the beat that fills the ring,
       so beats accepted meanwhile would open slots still in use.
     - high
     - An input buffer takes every beat that can arrive after the stop
       decision, and the writer waits until the slot it needs is free.
     - Bench run ``ring_full``.
   * - S5
     - Roads in one tile share a layer-constant table, so an APB write
       during traffic changed tracks already in progress, depending on the
       tile chosen.
     - medium
     - Constant registers are staged and committed only when no road is
       in flight, with dispatch paused meanwhile.
     - Bench run ``commit``: every track equals the model's track under
       one of the two constant sets.
   * - S6
     - The 3.4 ns clock latency planned for the track output registers
       left 0.1 ns for the clock-to-output delay and the output buffer.
     - high
     - The track registers' latency is budgeted at about 2.8 ns after
       derating, and the tile and trunk insertion targets follow from it.
     - Sign-off timing of the ``trk_`` outputs at the slow corner, which
       passes in run T1 with the track registers clocked at 2.99 to
       3.20 ns.
   * - F1
     - With the chain pins spread over the tile's edge, the buses into tile
       0 run up to 1.45 mm from the chain head in the west column, over a
       column that took no cells, so the repeaters that such wires need
       had nowhere to stand (33 buffers over tile 0 in a trial at 2.52 um).
     - high
     - A strip of rows 30 um wide along tile 0's keep-out stays open for
       the buses' buffers and diodes. The rest of the column above the
       north SRAM row keeps its tracks for the buses.
     - Top placement on the tile's placement abstract (run T7) and the
       floorplan check in CI.
   * - F2
     - A long top wire into a tile input charges the gate of the tile's
       input buffer with no diffusion on the net inside the tile, and a
       diode at the top cannot stand beside pins that face a channel or the
       column (185 antenna nets in run T4).
     - high
     - Every tile input but the clock has a diode beside its pin inside
       the tile, and the tile's abstract gives each pin its gate and
       diffusion areas.
     - The antenna check of the routed top and of the tile.
   * - F3
     - Spread pins put the hop registers and their neighbour nets at every
       height of the edge, so a chain net between tiles could bend if the
       offsets of the two edges differed.
     - medium
     - Bit i of each west port stays level with bit i of its east partner,
       at one pitch on one layer.
     - Floorplan check (matching offsets) and the tile-to-tile net check
       (routed length of every net between neighbouring tiles).
   * - F4
     - A shared tie cell drives the reset pins of up to eight flip-flops,
       so a tie shared across a reset domain or with a reset flip-flop
       would change function.
     - medium
     - Only single-load tie nets are shared, and a tie cell keeps its
       level (tie-high with tie-high), so every merged pin was already tied
       to the same constant. Nets into ports and hardened blocks keep their
       own tie cells.
     - Equivalence of the synthesized and final netlists in sign-off, and
       the flow stops if a tie cell drives more than eight pins.
   * - F5
     - Tile 3's tied ``up_in_`` pins now reach 1.25 mm up the east margin,
       which has no rows, so each shared tie net climbs the margin.
     - low
     - The 14 shared nets are constant, so their length costs only
       capacitance on a tie cell, which stays inside its limit.
     - Capacitance check of the routed top.
   * - F6
     - With the edge rows no longer the bottleneck, the gated-clock root
       buffers (sg13g2_buf_16) packed among scan flip-flops left the
       detailed router two violations that it did not clear in over two
       hours (run R5).
     - medium
     - Two free sites on each side of every sg13g2_buf_16 after the tree.
     - Detailed routing of the tile (run R7).
   * - F7
     - The global-route estimate misses wire on long Metal3 nets, so
       antenna repair after global routing left 37 nets for a round after
       detailed routing (run R5).
     - medium
     - Antenna repair after global routing inserts diodes from 40% of the
       limit up, so that detailed routing runs once with them in place.
     - The antenna check after detailed routing of the tile (run R7).
   * - E1
     - A rebuild by make synthesizes the base top from the edited RTL,
       since synthesis hashes the register-file and feeder files. The base
       is then placed and routed anew, the ECO finds nothing to change,
       and the frozen comparison passes against itself while placement,
       the balanced clock and the hand-off views have all moved.
     - high
     - The RTL and bench change is a patch in ``eco/`` that make applies
       to a copy. The released RTL and every released script stay as they
       are, so make builds the base from the release's own files, and the
       ECO's stages are scripts of their own on its final database.
     - A clean rebuild whose base database equals run T10's, and the
       frozen comparison of the ECO top with it.
   * - E2
     - Comparing netlists by register name finds only the new registers
       and misses those whose function changes under the same name (the
       register file's read word and read error, the feeder's choice), so
       0x00C would still answer with an error and dispatch would ignore
       ``TILE_OFF``. Copying whole cones instead replaces the register read
       path, which missed by 1.18 ns in run T3.
     - high
     - Changed registers are found by equivalence of the base and new
       netlists, register by register. Their cones are cut at nets proved
       equal to base nets, and the patched netlist is proved equal to the
       new netlist before anything is placed.
     - The proof of the patched netlist before placement, and sign-off's
       equivalence and RTL comparison of the routed ECO top.
   * - E3
     - A new flip-flop on the nearest clock leaf gives it a ninth sink, past
       the fanout limit, and the incremental router moves neighbouring
       nets, clock trunks among them (up to 0.05 ns a tile in record C1).
       With 0.040 ns of clock span and 0.011 ns of hold left, the clock
       check or hold on untouched paths fails.
     - high
     - New flip-flops go on leaves with room. After the ECO's routing the
       clock over both levels and setup and hold over the whole design are
       measured on sign-off's extraction and repaired.
     - The clock-tree and flat timing checks on the ECO top, and sign-off
       timing in both modes and at both corners.
   * - E4
     - The frozen placement check fails for every base cell that is
       removed as dead or that legalization moves after a resize, and an
       exception for the new clock sinks belongs to the clock-tree check,
       which a comparison of placement alone leaves out.
     - high
     - Placement, clock tree, pins, pin order and outline are kept. Every
       cell of the release stays locked while new cells are legalized, a
       resized cell keeps its footprint, and each removed cell and new sink
       is listed by name with its reason.
     - The frozen comparison in the release sign-off of the ECO top.
   * - E5
     - A tile whose record path is defective sends a spurious record. The
       top counts every up-chain record without checking its hop, so its
       count of records in flight wraps, the next commit stays pending and
       dispatch stops. ``TILE_OFF`` masks only the choice of tile.
     - medium
     - The specification states that a tile is taken out of use this way
       only if its chain hops pass their own test. The bench covers
       fault-free operation only.
     - The statement in the specification and the integration notes.
   * - E6
     - ``TILE_OFF`` masks the feeder's choice, whose loop over the tiles
       is the top's slowest path in the release (+0.022 ns at slow). The
       new netlist's cone of that choice, 21 levels of unsized cells, put
       on the routed top missed setup by 4.2 ns after routing and by
       2.8 ns after the repair round (run T12).
     - high
     - The ECO's feeder forms the choice for a pop and for no pop, each
       tile's claim from all pairs of counts, and the pop selects last, so
       the mask is one term of each claim. It is proved equal to the loop
       with a tile out of service skipped.
     - ``make eco-choice`` (the proof, and its refusal of a changed
       comparison), the ECO bench, and the ECO top's timing in run T13.
