Pahang-KSF Interface Specification
==================================

Pahang-KSF sits between the hit-link receiver and the track sorter of the
sector trigger. It accepts drift-chamber hits on a 64-bit valid/ready
stream, returns one 96-bit track for every accepted seed on a second
valid/ready stream, and is programmed through an APB3 slave. This document
specifies what is seen at the ports and in the registers. The arithmetic of
the layer update and the number formats are specified in *Pahang-KSF
Arithmetic*.

Ports
-----

All ports of ``ksf_top`` are listed below. Every input is captured by a
flip-flop next to its pin and every output is driven by a flip-flop, except
``trk_ready``, which drives the load enable of the track output registers
directly.

================  ====  =====  ==========  =====  ===========================================
Port              Dir   Width  Clock       Edge   Function
================  ====  =====  ==========  =====  ===========================================
core_clk          in    1      (clock)     west   core clock, 133 MHz
core_rst_n        in    1      async       west   core reset, active low
apb_clk           in    1      (clock)     west   APB clock, 50 MHz, asynchronous to core_clk
apb_rst_n         in    1      async       west   APB reset, active low
apb_sel           in    1      apb_clk     west   APB select
apb_enable        in    1      apb_clk     west   APB access phase
apb_write         in    1      apb_clk     west   APB write
apb_addr          in    12     apb_clk     west   byte address
apb_wdata         in    32     apb_clk     west   write data
apb_rdata         out   32     apb_clk     west   read data
apb_ready         out   1      apb_clk     west   transfer complete
apb_slverr        out   1      apb_clk     west   transfer error
hit_valid         in    1      core_clk    south  hit beat valid
hit_ready         out   1      core_clk    south  hit beat accepted
hit_data          in    64     core_clk    south  two hit lanes
trk_valid         out   1      core_clk    south  track valid
trk_ready         in    1      core_clk    south  track accepted
trk_data          out   96     core_clk    south  track record
scan_en           in    1      (static)    west   scan shift enable
test_mode         in    1      (static)    west   test mode, bypasses reset synchronizers
scan_in           in    34     core/apb    west   scan chain inputs
scan_out          out   34     core/apb    west   scan chain outputs
================  ====  =====  ==========  =====  ===========================================

Each clock may run at any frequency up to its rated one, in any phase
relation to the other. ``apb_clk`` may stop between transfers.

Pin order
~~~~~~~~~

Every signal pin is a rectangle 0.2 um wide that reaches 1 um into the die
from its edge. An offset is the distance along the edge from the die's
south-west corner to the centre of the pin. The offsets below are those of
the outline of 4593.60 x 2029.86 um (run T10 in *Pahang-KSF Run Records*).
``make pin-tables`` writes every pin with its edge, layer and offset into
``doc/pins_ksf_top.csv`` from the final layout.

The hit and track pins lie on the south edge on Metal2, from west to east
in the order of the receiver's and the sorter's bit numbering, at a pitch
of 0.96 um. The first pin is 10 um inside the core's west edge, rounded up
to the 0.48 um grid.

============================  ====================  =====================
Pins, west to east            Offset of bit i (um)  Offsets (um)
============================  ====================  =====================
``hit_valid``                                       19.68
``hit_ready``                                       20.64
``hit_data[0]`` to ``[63]``   21.60 + 0.96 i        21.60 to 82.08
``trk_valid``                                       83.04
``trk_ready``                                       84.00
``trk_data[0]`` to ``[95]``   84.96 + 0.96 i        84.96 to 176.16
============================  ====================  =====================

The APB, clock, reset and scan pins lie on the west edge on Metal3, from
south to north in the order below, at one pitch. ``core_clk`` is the
highest pin, 20 um below the row of tiles, where the clock trunk to the
tiles starts. The pitch is the largest multiple of 0.42 um at which all
155 pins fit between that point and 10 um above the core's south edge, so
it follows the die's height.

================================  ====================  =====================
Pins, south to north              Offset of bit i (um)  Offsets (um)
================================  ====================  =====================
``apb_clk``                                             77.70
``apb_rst_n``                                           81.90
``apb_sel``                                             86.10
``apb_enable``                                          90.30
``apb_write``                                           94.50
``apb_addr[0]`` to ``[11]``       98.70 + 4.20 i        98.70 to 144.90
``apb_wdata[0]`` to ``[31]``      149.10 + 4.20 i       149.10 to 279.30
``apb_rdata[0]`` to ``[31]``      283.50 + 4.20 i       283.50 to 413.70
``apb_ready``                                           417.90
``apb_slverr``                                          422.10
``scan_in[0]`` to ``[33]``        426.30 + 4.20 i       426.30 to 564.90
``scan_out[0]`` to ``[33]``       569.10 + 4.20 i       569.10 to 707.70
``scan_en``                                             711.90
``test_mode``                                           716.10
``core_rst_n``                                          720.30
``core_clk``                                            724.50
================================  ====================  =====================

No pin lies on the north or east edge. The supply pins are the block's
TopMetal2 straps, which are described in *Pahang-KSF Integration Notes*.
The floorplan check holds the placed top to this section: the side and
layer of every pin, the order of both edges, the first offset and pitch of
the south edge and an even pitch on the 0.42 um grid on the west edge.

Hit stream
----------

A beat is transferred on a rising edge of ``core_clk`` at which
``hit_valid`` and ``hit_ready`` are both high. A beat carries two lanes.
Lane 0 (``hit_data[31:0]``) is processed before lane 1
(``hit_data[63:32]``).

=======  ===========================================================
Bits     Field
=======  ===========================================================
[1:0]    kind: 0 empty, 1 hit, 2 end of crossing, 3 illegal
[5:2]    layer, 0 to 11
[11:6]   wire, 0 to 63
[23:12]  drift time, 12 bits
[31:24]  bunch-crossing number (bx)
=======  ===========================================================

Crossings
~~~~~~~~~

Hits of one bunch crossing are stored in one slot of the hit store. At most
one crossing is open at a time. Each lane is handled as follows.

=====================================  =====================================================
Lane                                   Effect
=====================================  =====================================================
kind 0                                 none
kind 3, or kind 1 or 2 with a layer    counted in ``ILLEGAL``, no other effect
of 12 to 15
hit, no crossing open                  a slot is opened for its bx and the hit is stored
hit, open crossing has the same bx     the hit is stored
hit, open crossing has another bx      the open crossing is closed and counted in
                                       ``MISSING_END``, a slot is opened for the new bx,
                                       and the hit is stored
end, open crossing has the same bx     the open crossing is closed
end, open crossing has another bx      the open crossing is closed and counted in
                                       ``MISSING_END``, then a slot is opened and closed
                                       for the end's bx (an empty crossing)
end, no crossing open                  a slot is opened and closed for its bx
=====================================  =====================================================

The wire and drift-time fields of an end lane are ignored.

Hit store
~~~~~~~~~

A hit on layer L, wire n, with drift time t, belongs to wire group
``n[5:3]``. Each layer and group of a slot holds at most two hits, as the
two 16-bit entries of one word: bit 15 valid, bits 14 to 12 the wire within
the group (``n[2:0]``), bits 11 to 0 the drift time. The first hit of a
group is entry 0, the second is entry 1, and every further hit of that
group in that crossing is dropped and counted in ``HIT_DROPS``. Lane 1 sees
the hits that lane 0 of the same beat has stored.

The store is six two-port macros of 256 words of 32 bits. Macro H0 holds
layers 0 and 11, and macro Hk (k = 1 to 5) holds layers 2k-1 and 2k. The
word address is {second layer of the pair, slot[3:0], group[2:0]}. Opening
a slot clears its written map, so a reused slot never shows hits of an
earlier crossing.

Slot ring
~~~~~~~~~

The 16 slots are used in ring order. A slot is free, then open while its
hits are written, then closed once its end has passed and its last write has
left the write queues. The seed former pairs the hits of closed slots in
ring order. A slot that gives no seed is released when its pairing ends.
Otherwise the slot is released by the feeder once every read of the road of
its last seed has completed. A slot is opened only when it is free, and only
closed slots are read, so a read never meets a write on one address.

Flow control
~~~~~~~~~~~~

``hit_ready`` is low while the core domain is in reset and while
``CTRL.ENABLE`` is 0. It also falls when the input buffer has room only for
the beats that can still arrive before the fall is seen. The hit writer
takes a beat from the input buffer only when every slot that the beat needs
is free, so an accepted beat is never lost and a slot in use is never
reopened. A beat that needs a slot waits in the buffer until the slot is
released.

Seeds
-----

For each closed slot, the seed former reads the layer-0 groups that hold
hits, in ascending order, and for each valid layer-0 entry (entry 0 first)
it reads the layer-11 groups that hold hits and that contain a wire within
the slope window, in ascending order. Every valid layer-11 entry with
``abs(x11 - x0) <= WINDOW`` forms a seed, entry 0 before entry 1. Wire n of
layer k lies at ``OFFSET_k + 128 n`` (positions are in units of 1/32 mm,
so the wire pitch is 4.0 mm).

======================  =============================================================
Quantity                Rule
======================  =============================================================
x0                      ``OFFSET_0 + 128 n0`` (position of the layer-0 wire)
x11                     ``OFFSET_11 + 128 n11``
tx                      ``sat16(((x11 - x0) * INV_LEVER + 512) >>> 10)``
======================  =============================================================

Seeds wait in a queue of 256 entries. When the queue is full, the seed
former waits. Seeds of one slot are dispatched in the order in which they
were formed.

Roads
-----

The feeder dispatches a seed when ``CTRL.ENABLE`` is 1, no commit is
pending, fewer than 20 dispatched seeds are in flight or wait as tracks in
the collector, and a tile in service has
signalled that it is out of reset and has a free road buffer. A tile is in
service while its bit in ``TILE_OFF`` is 0. Among those tiles the feeder
chooses the one with the most free road buffers, the lowest tile index on
ties. It then reads the seed's road and sends it to that tile.

The x layers are 0, 1, 2, 5, 6, 9, 10 and 11. The y layers are 3, 4, 7 and 8.

On each x layer k among layers 1 to 10, the predicted position is
``xp = x0 + ((tx * ZREL_k + 2048) >>> 12)``. With ``pw = xp - OFFSET_k``,
the predicted wire is ``pw >>> 7`` limited to 0 to 63, and its group is the
primary group ``gp``. The lower neighbour group is read as well when
``gp > 0`` and ``pw - 1024 gp < 128``. The upper neighbour group is read as
well when ``gp < 7`` and ``1024 (gp + 1) - pw <= 128``. A group whose
written-map bit is clear gives no entries. Of the valid entries found, the
two whose wire positions lie nearest ``xp`` become the candidates, the
nearest as candidate 0. Ties go to the primary group, then to entry 0.

On the y layers one group serves every seed of a slot. It is the group that
holds hits on the largest number of y layers of that slot, the lowest group
on ties, or ``Y_ROAD`` when no y layer holds a hit. The valid entries of
that group become the candidates, entry 0 as candidate 0. The initial y of
the track is ``sat18(Y0 + 1024 g)`` for that group g.

The drift distance of a candidate is 0 when ``t < T0_k`` and otherwise
``min(255, ((t - T0_k) * VDRIFT) >> 12)``. The tile tries both
measurements, ``w + d`` and ``w - d``, where w is the wire position.

Tracks
------

Every dispatched seed returns exactly one record, either a track or a drop.
A record is a drop when its chi-square sum exceeds ``CHI2_MAX`` or when
fewer than ``MIN_HITS`` hits (x and y together) were accepted. Drops are
counted in ``DROPS`` and are not sent. Tracks are counted in ``TRACKS`` and
are sent on ``trk_``.

=======  ==============================================================
Bits     Field
=======  ==============================================================
[17:0]   x at layer 10, signed, 1/32 mm
[33:18]  tx, signed, 2^-12
[51:34]  y at layer 8, signed, 1/32 mm
[67:52]  ty, signed, 2^-12
[79:68]  chi-square sum, unsigned, saturating (scale in *Pahang-KSF Arithmetic*)
[82:80]  x hits accepted, 0 to 6
[85:83]  y hits accepted, 0 to 4
[93:86]  bx of the crossing
[95:94]  tile that followed the track, 0 to 3
=======  ==============================================================

A track is offered with ``trk_valid`` high and is taken on a rising edge of
``core_clk`` at which ``trk_ready`` is high. Once ``trk_valid`` is high, it
stays high and ``trk_data`` stays constant until the track is taken.
``trk_ready`` may change in any cycle. The block holds at most 21 tracks
that wait for ``trk_ready``: 20 in the collector and the one offered.
Tracks leave in the order in which
they are completed, so the order between tracks is free and depends on the
tile that followed each one. Field [95:94] depends on the same choice and
names a tile that was in service when the road was chosen. The set of
tracks, their other fields and the counters do not depend on the pacing of
hits, on stalls of ``trk_ready``, on the tile choice or on which tiles are
in service, because no unit drops data when it is stalled.

Registers
---------

The APB3 slave has no wait-free path to the core registers. Each transfer
crosses to the core domain through a four-phase request and acknowledge
handshake and completes with ``apb_ready`` high for one cycle, six to
eight ``apb_clk`` cycles after its setup phase at the rated clocks.
``apb_ready`` is low in every other cycle. ``apb_slverr`` is high with
``apb_ready`` for an address that is not in the map or not a multiple of 4.
Such a write changes nothing and such a read returns 0. Writes to read-only
registers are ignored without an error. Unused bits read 0.

Registers marked staged keep two copies. A write changes the staged copy
and a read returns it. The logic uses the active copy, which is loaded from
all staged registers at once by a commit. Every register resets to 0 with
the core domain, except ``ID``.

==============  ===============================  ======  =============================================================
Address         Name                             Access  Bits
==============  ===============================  ======  =============================================================
0x000           ID                               RO      0x4B534601
0x004           CTRL                             RW      [0] ENABLE. [1] COMMIT: writing 1 requests a commit and
                                                         writing 0 leaves a pending one; reads 1 while it is pending
0x008           STATUS                           RO      [0] commit pending. [1] nothing in flight. [5:2] tile
                                                         ready bits seen by the feeder
0x00C           TILE_OFF                         RW      [3:0] bit k set takes tile k out of dispatch (from
                                                         release 1.1)
0x010           HIT_DROPS                        RO      [15:0] hits dropped as third or later of a group, saturating
0x014           MISSING_END                      RO      [15:0] crossings closed without their end, saturating
0x018           ILLEGAL                          RO      [15:0] illegal lanes, saturating
0x01C           SEEDS                            RO      [15:0] seeds queued, wrapping
0x020           TRACKS                           RO      [15:0] track records received, wrapping
0x024           DROPS                            RO      [15:0] drop records received, wrapping
0x040           WINDOW                           staged  [17:0] slope window, unsigned, 1/32 mm
0x044           INV_LEVER                        staged  [15:0] unsigned, 2^22 divided by the lever arm in 1/32 mm
0x048           VDRIFT                           staged  [15:0] unsigned, 1/32 mm per drift-time count, times 2^12
0x04C           Y_ROAD                           staged  [2:0] y group used when no y layer holds a hit
0x050           Y0                               staged  [17:0] signed, y of the centre of group 0
0x054           TY0                              staged  [15:0] signed, initial ty
0x058 to 0x060  SEED_C00X, SEED_C01X, SEED_C11X  staged  [15:0] initial x covariance
0x064 to 0x06C  SEED_C00Y, SEED_C01Y, SEED_C11Y  staged  [15:0] initial y covariance
0x070           CHI2_MAX                         staged  [11:0] largest chi-square sum of a track
0x074           MIN_HITS                         staged  [3:0] fewest accepted hits of a track
0x100 + 0x20 k  OFFSET_k                         staged  [17:0] signed, position of wire 0 of layer k
0x104 + 0x20 k  ZREL_k                           staged  [15:0] unsigned, distance of layer k from layer 0
0x108 + 0x20 k  DZ_k                             staged  [15:0] unsigned, distance of layer k from the previous
                                                         layer of its view (from layer 0 for the first of each view)
0x10C + 0x20 k  DZ2_k                            staged  [15:0] DZ_k squared, in the format of *Pahang-KSF Arithmetic*
0x110 + 0x20 k  VAR_k                            staged  [15:0] measurement variance (0 is used as 1)
0x114 + 0x20 k  CUT_k                            staged  [11:0] cut on the chi-square increment
0x118 + 0x20 k  T0_k                             staged  [11:0] drift-time offset
==============  ===============================  ======  =============================================================

The layer registers exist for k = 0 to 11. Of layers 0 and 11 only
``OFFSET`` is used. Every wire position ``OFFSET_k + 128 n``, for n = 0 to
63, must lie within the signed 18-bit range. Software must program
``DZ2_k`` consistently with ``DZ_k``, since the hardware uses both as given.

Commit
~~~~~~

Writing 1 to ``CTRL.COMMIT`` sets the commit pending. While it is pending
the feeder dispatches no seed. Once no seed is in flight, that is, every
dispatched seed has returned its record to the collector, whether or not
its track has left on ``trk_``, and the feeder holds no road, the active
copy is loaded from the staged copy in one cycle and the pending bit
clears. Every road is therefore followed with one set of constants, and a
write during traffic never changes a track that is already in progress.
Seeds that were queued before a commit keep the ``x0`` and ``tx`` that the
seed former gave them. Their roads are read and followed with the
constants active when they are dispatched.

The seed former does not wait for a commit. It forms seeds from its own
copy of ``OFFSET_0``, ``OFFSET_11``, ``WINDOW`` and ``INV_LEVER`` and takes
the active values between crossings, once every seed of the crossings it
has started is formed, and starts no crossing until then. Every seed of a
crossing is therefore formed with one set, pairing test, ``x0`` and ``tx``
together: the crossings started before the commit with the old set and
every later crossing with the new one. Programming at start-up is:
write the constants, write ``CTRL`` = 0x2, poll until ``CTRL.COMMIT`` reads
0, then write ``CTRL`` = 0x1.

Tiles out of dispatch
~~~~~~~~~~~~~~~~~~~~~

From release 1.1 software can take any of the four tiles out of dispatch
with ``TILE_OFF``, to idle tiles when the hit rate allows or to keep a tile
out of use. Release 1.0 answered an access to 0x00C with ``apb_slverr``.
``TILE_OFF`` is written directly. It is not staged, a commit neither waits
for it nor copies it, and a read returns the value in use. From its next
choice on, the feeder chooses no road buffer of a tile whose bit is set, so
every seed dispatched after the write has completed with ``apb_ready``
follows the new value. A tile out of dispatch stays in both chains and
forwards the other tiles' roads and records. It is taken out of use in this
way only if its chain hops pass their own test (*Pahang-KSF
Specification*, section Dispatch).

==========================  ==================================================================
Case                        Outcome
==========================  ==================================================================
roads in flight to a tile   They are followed to the end and return their records, which are
that a write takes out      counted and sent as usual. The tile takes no further road. Its
                            free buffers are still counted, so it returns to service with an
                            exact count when its bit is cleared.
all four bits set           No seed is dispatched, as with ``CTRL.ENABLE`` = 0, and the seeds
                            stay queued in order. Roads in flight finish, ``STATUS[1]`` rises
                            and a pending commit completes. Unlike ``CTRL.ENABLE`` = 0, this
                            does not lower ``hit_ready`` at once. Hits are still accepted,
                            and ``hit_ready`` falls as under any other stall once every slot
                            holds seeds that wait. Clearing a bit resumes dispatch with the
                            oldest queued seed.
core reset alone            ``TILE_OFF`` returns to 0, so every tile is in service.
                            ``CTRL.ENABLE`` is 0 as well, so a ``TILE_OFF`` written before
                            ``CTRL.ENABLE`` is set again applies to every seed dispatched
                            after the reset.
apb reset alone             ``TILE_OFF`` keeps its value and dispatch goes on under it. A write
                            to ``TILE_OFF`` cut by the reset may or may not have taken effect,
                            and a read after the reset shows which.
access in the first cycle   The access completes normally. After a core reset a read returns
after a reset               0. After an APB reset a read returns the value held before the
                            reset, or that of a cut write that took effect.
``STATUS[5:2]``             The ready bits seen by the feeder, whatever ``TILE_OFF`` holds. A
                            tile out of dispatch reads 1 once it is out of reset.
                            ``STATUS[1]`` stays 0 while a road to a tile out of dispatch is in
                            flight.
==========================  ==================================================================

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
through a synchronizer in their own domain. Each tile has its own
synchronizer, so units may leave reset a few cycles apart. While a domain is
in reset no port behind it accepts a transfer.

=========================  ====================================================================
Event                      Effect
=========================  ====================================================================
core reset alone           Every core register returns to its reset value, including the
                           constants, ``CTRL``, ``TILE_OFF`` and the counters. Hits in the hit
                           store, seeds, roads and tracks in flight are lost. ``hit_ready``
                           and ``trk_valid`` are low from the assertion until the logic behind
                           them is out of reset, and ``hit_ready`` stays low until
                           ``CTRL.ENABLE`` is set again. The APB slave is held in reset with
                           the core, so an APB transfer in progress or started during the
                           reset waits with ``apb_ready`` low and completes after the core
                           leaves reset, on the reset register values. A read then returns
                           the reset value, and a write takes effect.
apb reset alone            The bus side of the APB slave returns to idle. The core domain, its
                           registers and the traffic are not affected. A transfer cut by the
                           reset may or may not have taken effect in the core. A request
                           already raised stays up with the address, direction and data of
                           its own transfer, which completes in the core and is not answered
                           on the bus. The next transfer waits with ``apb_ready`` low until
                           the core has released that acknowledge, and then completes with
                           its own address and data.
first cycle after a reset  A transfer may start in the first cycle after either reset ends.
                           An APB transfer then completes normally. A hit beat offered then
                           waits for ``CTRL.ENABLE``.
=========================  ====================================================================

A tile that leaves reset later than the feeder receives no road until its
ready bit reaches the feeder, because readiness travels as a level on the
up chain.

Requests that meet
------------------

==========================================  ===================================================
Meeting                                     Outcome
==========================================  ===================================================
two lanes of one beat on one layer and      lane 0 is stored first, lane 1 sees its count, and
group                                       both are written in one word write when the count
                                            was 0
hit writer and feeder on one hit macro      never on one address: only open slots are written
                                            and only closed slots are read
release of two slots in one cycle           both are released
track records from several tiles            the up chain takes one a cycle, traffic already on
                                            the chain first, so the order between tiles is free
APB write and commit                        the commit copies the staged values present in the
                                            cycle it happens
APB access during core reset                waits, then completes after the reset
seed dispatch and commit                    dispatch stops while a commit is pending
``TILE_OFF`` write and seed dispatch        the feeder's choice is registered a cycle ahead, so
                                            a seed dispatched in the first cycle that holds the
                                            new value still follows the old one, and every
                                            later seed the new one (*Pahang-KSF
                                            Specification*, section Dispatch)
``TILE_OFF`` write and commit               the write takes effect at once, and the commit
                                            neither waits for it nor copies it. No seed is
                                            dispatched while the commit is pending, so the
                                            first seed after it follows the latest value
==========================================  ===================================================

Tile interface
--------------

The tile ``ksf_tile`` is hardened once and placed four times in a chain.
Its ports carry the chain between neighbours. ``LANES`` is 2 for
``MULTS`` of 6 or 8, and 3 for 10.

=================  ====  ==============  =====  ===========================================
Port               Dir   Width           Edge   Function
=================  ====  ==============  =====  ===========================================
core_clk           in    1               south  clock
core_rst_n         in    1               south  reset, synchronized inside the tile
test_mode          in    1               south  reset synchronizer bypass
scan_en            in    1               south  scan shift enable
scan_in            in    6               south  scan chain inputs
scan_out           out   6               south  scan chain outputs
down_in_valid      in    LANES           west   down-chain lane valid
down_in_data       in    128 LANES       west   down-chain lanes
down_out_valid     out   LANES           east   forwarded lane valid
down_out_data      out   128 LANES       east   forwarded lanes
up_in_valid        in    1               east   record valid from the east
up_in_kind         in    1               east   0 track, 1 drop
up_in_hop          in    2               east   hops travelled
up_in_free         in    4               east   free-buffer pulses
up_in_ready        in    4               east   out-of-reset bits
up_in_data         in    96              east   record
up_out_*           out   as up_in_*      west   the same fields towards the west
=================  ====  ==============  =====  ===========================================

Tile pin order
~~~~~~~~~~~~~~

The chain pins lie on the tile's west and east edges on Metal3, so that
each net between neighbours is a straight run across a channel. The west
edge carries, from south to north, ``down_in_valid``, ``down_in_data``,
``up_out_valid``, ``up_out_kind``, ``up_out_hop``, ``up_out_free``,
``up_out_ready`` and ``up_out_data``, each port bit 0 first. The east edge
carries ``down_out_valid``, ``down_out_data``, ``up_in_valid``,
``up_in_kind``, ``up_in_hop``, ``up_in_free``, ``up_in_ready`` and
``up_in_data`` in the same way, so bit i of each west port is level with
bit i of its east partner. Pin n of an edge, counted from 0 in this order,
is at 23.94 + 3.36 n um: the lowest pin is 20 um above the core's south
edge (3.78 um) rounded up to the 0.42 um grid, and the pitch is eight
Metal3 tracks. The offsets of the built tile, at ``LANES`` = 2, are:

================================  =================================  =================
West pins                         East pins                          Offsets (um)
================================  =================================  =================
``down_in_valid[0]``, ``[1]``     ``down_out_valid[0]``, ``[1]``     23.94, 27.30
``down_in_data[0]`` to ``[255]``  ``down_out_data[0]`` to ``[255]``  30.66 to 887.46
``up_out_valid``                  ``up_in_valid``                    890.82
``up_out_kind``                   ``up_in_kind``                     894.18
``up_out_hop[0]``, ``[1]``        ``up_in_hop[0]``, ``[1]``          897.54, 900.90
``up_out_free[0]`` to ``[3]``     ``up_in_free[0]`` to ``[3]``       904.26 to 914.34
``up_out_ready[0]`` to ``[3]``    ``up_in_ready[0]`` to ``[3]``      917.70 to 927.78
``up_out_data[0]`` to ``[95]``    ``up_in_data[0]`` to ``[95]``      931.14 to 1250.34
================================  =================================  =================

The clock, reset and scan pins lie on the south edge on Metal2. Chain k
takes the k-th sixth of the tile's width, with ``scan_in[k]`` at a quarter
and ``scan_out[k]`` at three quarters of its strip on the 0.48 um grid
(``scan_in[0]`` at 45.12 um, ``scan_out[0]`` at 134.88 um, each next chain
180 um further east). ``scan_en``, ``core_rst_n``, ``core_clk`` and
``test_mode`` follow from west to east at the middle of the edge, at
520.80, 530.40, 540.00 and 549.60 um, where the top's north band reaches
them. ``make pin-tables`` writes every pin into ``doc/pins_ksf_tile.csv``.
The floorplan check holds the placed tile to this order: the side and layer
of every pin, the offset of every chain pin on both edges, the matching
offsets of partners and the west-to-east order of the scan pins.

Down lanes have a 2-bit hop count in bits [1:0] and an index in bits [5:2]:
0 for the seed lane, 1 to 10 for the layer lanes and 11 for the init lane.
A tile takes a valid lane with hop count 0 and forwards every other valid
lane with the hop count lowered by one. The feeder sends a road as six
consecutive beats of two lanes: {seed, init}, then {layer 1, layer 2} up to
{layer 9, layer 10}. At ``LANES`` = 3 the same order fills four beats of
three lanes, {seed, init, layer 1} to {layer 8, layer 9, layer 10}. A tile
takes each lane by its place in this order and does not use the index.

======  =================================================================================
Lane    Fields
======  =================================================================================
seed    [23:6] x0, [39:24] tx, [47:40] bx, [63:48] c00, [79:64] c01, [95:80] c11
init    [23:6] y0, [39:24] ty0, [55:40] c00, [71:56] c01, [87:72] c11, [99:88] chi-square
        limit, [103:100] minimum hits
layer   [6] view (0 x, 1 y; 0 on layer 10), [7] candidate 0 valid, [25:8] its wire position, [33:26] its
        drift distance, [34] candidate 1 valid, [52:35] its wire position, [60:53] its drift
        distance, [76:61] dz, [92:77] dz squared, [108:93] variance, [120:109] cut
======  =================================================================================

Unused bits are 0. On the up chain a tile forwards a valid record from its
east neighbour with the hop count raised by one. Otherwise it sends its own
record with hop count 0, from a queue of two. The free field carries a
one-cycle pulse each time a road buffer is freed, and the ready field
carries a level that is 1 once the tile is out of reset. At each hop both
fields are shifted up by one place and the tile inserts its own bit at
place 0, so at the top bit k belongs to tile k and the hop count of a
record is the index of its tile. Tile 3's ``up_in_`` inputs are tied to 0.
