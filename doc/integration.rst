Pahang-KSF Integration Notes
============================

Pahang-KSF is delivered as the hardened block ``ksf_top``, which holds four
instances of the hardened tile ``ksf_tile`` and eight SRAM macros. The chip
sees only the ports of ``ksf_top``, which are specified with their pin
order in *Pahang-KSF Interface Specification*. Release 1.2 is the
rebuild of runs R12 (tile) and T17 (top) in *Pahang-KSF Run Records*, whose
views chip integration takes in place of release 1.1's. Its top is a new
run from the sources, which hold the register ``TILE_OFF`` and the mends of
the APB reset and of the seed former, on release 1.0's floorplan, outline
and pin order. Release 1.0 (runs R9 and T10) and release 1.1 (runs R11
and T15, an ECO on release 1.0's routed top) came before it. A figure
below is that of the run it names, and figures of T10 and T13 were
measured on those tops and not again on T17. The open items stand in the
repository's README, and the section Known limitations below repeats those
that matter to the chip.

Instantiation
-------------

The block has no parameters and is instantiated as it is. Every port must
be connected. ``scan_en`` and ``test_mode`` are tied low in functional use
or driven by the chip's test controller.

.. code-block:: verilog

   ksf_top u_ksf (
     .core_clk   (core_clk),
     .core_rst_n (core_rst_n),
     .apb_clk    (apb_clk),
     .apb_rst_n  (apb_rst_n),
     .apb_sel    (ksf_psel),
     .apb_enable (penable),
     .apb_write  (pwrite),
     .apb_addr   (paddr[11:0]),
     .apb_wdata  (pwdata),
     .apb_rdata  (ksf_prdata),
     .apb_ready  (ksf_pready),
     .apb_slverr (ksf_pslverr),
     .hit_valid  (hit_valid),
     .hit_ready  (hit_ready),
     .hit_data   (hit_data),
     .trk_valid  (trk_valid),
     .trk_ready  (trk_ready),
     .trk_data   (trk_data),
     .scan_en    (scan_en),
     .test_mode  (test_mode),
     .scan_in    (scan_in[33:0]),
     .scan_out   (scan_out[33:0])
   );

The macro is placed in R0. Its outline is 4593.60 x 2029.86 um (run T10
in *Pahang-KSF Run Records*), sized in run T5 and fixed since. The hit and
track pins sit on the south edge between 19.68 and 176.16 um from the
south-west corner, so the hit-link receiver and the track sorter belong
south of the block's west end. The APB, clock, reset and scan pins sit on
the west edge between 77.70 and 724.50 um. No pin lies on the north or east
edge. These offsets are those of the section Pin order of the interface
specification, whose table was generated from the final database of run
T8. The release runs did not generate it again, and the pin table that
T10's hand-off writes beside its views has not been compared with it.

The block routes signals on Metal1 to Metal5 and has its supply mesh on
TopMetal1 and TopMetal2 over the whole core, and the abstract obstructs
every layer from Metal1 to TopMetal2. Chip wiring must not cross the
block.

Views
-----

``make handoff`` writes the views of both levels into
``build/ksf_top/handoff`` and ``build/ksf_tile/handoff``. Of each level's
layout data it reads only the final database and layout (``final.odb`` and
``final.gds``, the ones that sign-off judges) and the netlist and SPEF that
the fill stage writes beside ``final.odb`` in the same session. Besides
these it reads the kit's libraries, the committed constraints and, at the
top, the tile's views. A copy older than ``final.odb`` stops the target.

=======================  ==================================================================
File                     Content
=======================  ==================================================================
LEVEL.gds                copy of the final GDS
LEVEL.lef                abstract: pins on their layers, obstructions on every layer the
                         block uses, supply pins, antenna areas at each signal pin
LEVEL_slow.lib           timing model at 1.08 V, 125 C
LEVEL_typ.lib            timing model at 1.20 V, 25 C
LEVEL_fast.lib           timing model at 1.32 V, -40 C
LEVEL.v                  final netlist without fill cells
LEVEL_CORNER.spef        extracted parasitics of each corner
LEVEL.func.sdc           constraints of the functional mode
LEVEL.shift.sdc          constraints of the scan shift mode
LEVEL_pins.csv           every signal pin with its edge, layer and offset
SOURCES, SHA256SUMS      the database, layout and commit the views came from, and the
                         sum of every view
=======================  ==================================================================

Each Liberty view is written by ``write_timing_model`` in an OpenROAD
session of its own, with that corner alone loaded, from the final database
and the corner's SPEF under the functional constraints. With several
corners loaded, the fast view gets the slow clock-to-output delays. The
clock ports keep no driving cell while the model is written, since
``write_timing_model`` would count that cell into every arc. The top's
models time each tile by the tile's own models, as sign-off does.

The SPEF is extracted with the platform's extraction rules, the cut
resistances of the kit's technology LEF, and the capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one, as sign-off extracts.

Every view is read back in a fresh session as it is written, and a view
that does not read is removed and stops the target:

==============  ==========  ============================================================
View            Tool        Read-back
==============  ==========  ============================================================
LEF             OpenROAD    the macro's size equals the die, every port has a pin of the
                            same direction and use on the same layer and box, supply pins
                            cover the layers of the straps, obstructions exist
GDS             KLayout     one top cell of the level's name, no cell without shapes but
                            the SRAMs' placeholders, the layout inside the LEF's outline,
                            a label for every LEF pin
Liberty         OpenSTA     the corner's voltage, a pin of the same direction for every
                            port of the netlist, timing arcs present; with the netlist and
                            the corner's SPEF linked, every driver that has a load is
                            annotated
SDC             OpenSTA     each mode on the netlist and the slow SPEF: no name matches
                            nothing and ``check_setup`` finds no unconstrained endpoint,
                            unclocked register or loop
==============  ==========  ============================================================

The SDC files source the sign-off command's procedure file ``/opt/signoff/sdc.tcl``
for ``at_mean_arrival``, which sets each budget against the mean clock
arrival at the block's registers. A chip flow that reads them must provide
that procedure or replace the budgets by fixed clock references.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are the TopMetal2
straps of its mesh: horizontal, 2.20 um wide, at a pitch of 75.60 um for
each net, VDD and VSS alternating. The SRAMs' VDD!, VDDARRAY! and VSS! and
the tiles' Metal5 straps are joined to these nets inside the block.

The static IR-drop limit of 3% of the supply is shared out between the
levels, because their drops add: 2% inside the tile, from its Metal5
straps to its cells, and 1% at the top, from the TopMetal2 straps to the
top's cells and the tiles' straps. Both passed sign-off in runs R9 (tile,
0.06%) and T10 (top, on R9's tile, 0.23%), as in R8 and T9 before.
Sign-off feeds each net over every one of its TopMetal2 straps, so the
chip's grid must hold every strap at the supply along its length. The
chip's own drop up to the straps comes on top of the block's 3%.

Sign-off of run T10 gives the block 284.8 mW at the typical corner with
the activity of the top-level testbench's sustained workload. That figure
counts each tile at its own sign-off's 58.07 mW (run R9), whose activity
comes from the tile testbench's road stream at the tile's ports. Both
activities come from runs without cell delays, so glitch power is left
out. The top's workload at 248.3 mW in run T9 counted each tile at 48.9 mW
from the top's own workload instead.

Clocks
------

``core_clk`` (133 MHz, 7.5 ns) and ``apb_clk`` (50 MHz, 20 ns) are
asynchronous to each other. In shift both run at 25 MHz (40 ns). The block
builds its own clock trees, and the Liberty views carry the insertion delay
from each clock pin in their arcs, so the chip times the block's ports
against the views directly.

The port budgets of the specification count from the mean clock arrival at
the block's registers, so the receiver's, the sorter's and the APB
master's clocks must be balanced to that arrival. The latencies from the
``core_clk`` pin, measured by the flat check on the routed databases of
runs R9 (tile) and T10 (top), are:

===============================  ===================  ===================  ==========================
Registers                        Slow                 Fast                 Source
===============================  ===================  ===================  ==========================
top's own registers              3.336 to 3.960 ns                         flat check, runs R9, T10
tiles' registers                 3.360 to 3.996 ns                         flat check, runs R9, T10
every register of both levels    insertion 3.996 ns,  insertion 1.755 ns,  flat check, runs R9, T10
                                 span 0.660 ns        span 0.267 ns
``trk_`` output registers        3.394 to 3.690 ns    1.536 to 1.643 ns    flat check, runs R9, T10
SRAM clock pins                  0.00 to 0.49 ns                           flat check, runs R9, T10
                                 ahead of their
                                 port registers
===============================  ===================  ===================  ==========================

The top's tree is balanced once more after routing, on the extracted
wires, and each tile's trunk branch is delayed to the top's span (the
specification's section Clocks and resets). The SRAM clock pins are meant
to lead their port registers by about 0.45 ns, because the macros'
address hold is 0.85 ns at the slow corner. After that balancing they lead
by less, and the hold of their inputs is met by the 292 hold buffers that
the repair stage of run T10 put in. They count in the skew. The
``apb_clk`` tree passes the same check on runs R9 and T10, whose record
gives no figures for it.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low. They assert asynchronously
and are released through a two-flop synchronizer in their own domain, and
each tile has its own synchronizer on ``core_rst_n``, so the units of the
block leave reset up to a few cycles apart. The release must come with the
clock of its domain running and ``test_mode`` low, since ``test_mode``
takes the pin reset straight past the synchronizers. No port accepts a
transfer while the logic behind it is in reset.

A reset of the core domain alone clears every core register, the
programmed constants and the counters included, and loses the hits,
seeds, roads and tracks in flight. ``hit_ready`` and ``trk_valid`` stay low
until the logic behind them is out of reset, and ``hit_ready`` stays low
until ``CTRL.ENABLE`` is set again, so software must program the block
again after every core reset. An APB transfer during a core reset waits
with ``apb_ready`` low and completes after it. A reset of the APB domain
alone returns the bus side of the APB slave to idle and leaves the core
and its traffic running. A transfer that the reset cut may or may not have
taken effect, and is not answered on the bus. The next transfer waits until
the core has finished with the cut one and completes with its own data.
The section Resets of the interface specification gives the full rules,
among them the transfers in the first cycle after each reset.

Port timing
-----------

The budgets hold in the functional mode. Minimum delays are 0 ns, drivers
sg13g2_buf_4 and loads 10 fF (20 fF on ``trk_valid`` and ``trk_data``). In
shift every port has 40% of the 40 ns period (16 ns) each way.

================================  ============  ============  =======================================
Ports                             Input delay   Output delay  Achieved
================================  ============  ============  =======================================
``hit_valid``, ``hit_data``       3.0 ns                      setup +1.669 ns, hold +0.103 ns
``hit_ready``                                   3.0 ns        setup +3.594 ns, hold +0.176 ns
``trk_ready``                     3.75 ns                     setup +0.081 ns, hold +0.235 ns
``trk_valid``, ``trk_data``                     3.75 ns       setup +2.459 ns, hold +0.165 ns
``apb_*``, on ``apb_clk``         8.0 ns        8.0 ns        setup +10.807 ns, hold +0.078 ns
``scan_in``, ``scan_out``         3.0 ns        3.0 ns        passes sign-off (T10), not recorded
================================  ============  ============  =======================================

Every input is captured by a flip-flop behind the pin's own buffer and
every output is driven by one through such a buffer, except ``trk_ready``,
which drives the load enable of the 97 track output registers and has the
same 3.5 ns after its budget.

The achieved figures are the worst slacks in the functional mode, setup
at slow and hold at fast, from the flat check on the final netlists and
SPEF of runs R9 and T10 (record of T10). The release sign-off of T10
passes every port budget, in shift too.

The scan ports of the tile chains (``scan_in[23:0]`` and ``scan_out[23:0]``)
run straight between the top's pins on the west edge and the tiles, as far
as tile 3 at the east end of the row, with no register on the way. Scan
data moves only in shift, so the functional constraints give these paths
five core periods, which is one shift period.

Programming
-----------

A transfer on the APB3 slave completes six to eight ``apb_clk`` cycles
after its setup phase at the rated clocks, because each transfer crosses to
the core domain through a four-phase handshake.
``apb_ready`` is high for one cycle at the end of a transfer and low
otherwise, and ``apb_slverr`` comes with it for an address outside the map
or not a multiple of 4.

The constants are staged. A write changes the staged copy, and a commit
loads every active copy at once once no seed is in flight, while the
feeder dispatches nothing. After reset, software writes the constants,
writes ``CTRL`` = 0x2, polls until ``CTRL.COMMIT`` reads 0, and then writes
``CTRL`` = 0x1. Until ``CTRL.ENABLE`` is set, ``hit_ready`` stays low. A
later change of the constants follows the same sequence with ``CTRL`` =
0x3, which keeps the block enabled. The register map and the commit rule
are in the sections Registers and Commit of the interface specification.

``TILE_OFF`` (0x00C), from release 1.1, takes tiles out of dispatch. It is
written directly, with no commit, and holds 0 after a core reset, so every
tile is in service. With n tiles in service the block follows one seed
every 120 / (n ``SLOTS``) cycles. The chip's software may take a tile out of
use for a failed production test of its update logic only where that
tile's chain hops pass their own test, because the tile stays in both
chains. A defective record path sends records that the top counts without
checking their hop, and dispatch then stops at the next commit
(*Pahang-KSF Specification*, section Dispatch). The block's testbench
covers fault-free tiles only.

Test
----

In functional operation ``scan_en`` and ``test_mode`` must be 0. In shift
both are 1, both resets are inactive (high) and both clocks run at 25 MHz.
Every flip-flop is a scan flip-flop and every clock gate takes its test
enable from ``scan_en``. The SRAM macros are not scanned, and their BIST
ports are tied off inside the block.

==================  =========  ====================  ======================================================
Chains              Clock      Flip-flops per chain  Source
==================  =========  ====================  ======================================================
0 to 23             core_clk   1,210 or 1,211        tile k holds chains 6k to 6k + 5 (scan check, run R12)
24 to 32            core_clk   1,468 or 1,469        the top's own (scan check, run T17)
33                  apb_clk    66                    the APB slave (scan check, run T17)
==================  =========  ====================  ======================================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. No chain mixes clocks,
and no chain ends on the first stage of a synchronizer. The block is timed
in two modes, functional and shift. Capture with ``test_mode`` high is not
a mode of its own, so the functional mode, with ``test_mode`` held at 0,
leaves the reset bypass through the synchronizers untimed at speed.

Antennas
--------

OpenROAD's abstract carries no antenna data, so the hand-off LEF adds it at
each signal pin: ``ANTENNAGATEAREA`` (with ``ANTENNAMODEL OXIDE1``) is the
gate area of the inputs that the pin's net reaches inside the block, and
``ANTENNADIFFAREA`` is the diffusion area of the drivers and diodes on that
net, both from the LEF of each cell. The chip's antenna check and repair
must read these values for its wires into the block's pins.

The flow puts no diode at the top's input pins for the chip's wires. Every
input but the two clocks has a port buffer of its own between the pin and
the logic (the specification's section Floorplan), so a long chip wire into
an input needs the chip's own protection. The gate areas that the abstract
of run T10 gives at these pins are not in the run's record. A diode that
the top's antenna repair puts on a port's net shows in that pin's
``ANTENNADIFFAREA``. Inside the block, the tile's abstract gives the same
areas at the tile's pins, so the top's antenna repair sees what its wires
into a tile reach. The tile's flow puts an antenna diode (sg13g2_antennanp,
2.0154 um2 of diffusion) beside every tile input but the clock, and the
tile's abstract then gives each such pin its ``ANTENNADIFFAREA``. Every
routed tile from run R7 on carries these diodes (375 in R7), R9 among them,
and the top of run T10, routed on R9's views, passes the antenna check of
its release sign-off.

The SRAMs' LEF gives each input its gate area and its Metal2 stub, not the
rest of the macro's own wire, so an antenna check that reads the LEF
passes SRAM input nets that break the rule in the GDS. The top therefore
puts an antenna diode beside every SRAM input but the clocks (2,448 in
all), and ``make check-antennas`` reads the antenna rule on the GDS of
both levels, with the metal and gates inside the SRAMs and the tile, by a
copy of the kit's antenna deck that counts a diode or a driver only from
the metal layer that joins it to the gate. On the release's GDS (runs R13
and T19 in *Pahang-KSF Run Records*) no SRAM input is over the limit of
200, and two cell inputs are over it by up to 2.8 (one inside the tile, one
at a top buffer), under the 220 that the check lets stand. A chip-level
check that reads the hand-off LEF sees the block's pins only; inside the block the GDS is
the reference.

The tile inside
---------------

The tile is not a chip-level view, but its hand-off serves a rebuild of the
top. Its supply pins are Metal5 straps (2.40 um wide at a pitch of
30.24 um) over narrow Metal4 straps that join every rail. It routes signals
on Metal1 to Metal4. Its chain ports have the hop budget of the
specification (inputs 3.5 ns after the clock edge, outputs due 4.0 ns
before the next, and at least 0.3 ns of output hold) in place of the
chip's port budgets, and its pin order is in the section Tile pin order of
the interface specification.

What was run
------------

``make ksf_tile-handoff`` and ``make ksf_top-handoff`` ran on the final
databases of the release build (runs R9 and T10), and every view of both
levels was written and read back. The SPEF read-back therefore ran on the
extracted SPEF of every corner, and every driver that has a load was
annotated. The tile's hand-off took 2 min 18 s (run R9). The top's time
is not in its record. At commit b1b209c, make finds nothing to do for the
final databases, the tile's views and the hand-off in that build folder,
so every stamp there matches the committed inputs (run T10).

The release build was not one uninterrupted make run. The shell of
``make signoff RELEASE=1`` was stopped by mistake while the top's flow went
on, the top's clock stage was run a second time after a change of its
late end, and the top's sign-off runs were started by hand with the
target's commands (run T10). A second clean ``make signoff`` has not been
run. The same hand-off targets had run on R8 and T9 before, with the final
databases and the tile's views held as made, since the stamps of that
build did not match.

Release 1.1 was one uninterrupted ``make signoff RELEASE=1`` from a clean
checkout of commit b002f3d (runs R11 and T15), and ``make eco-handoff`` in
that build folder wrote and read back every view of the ECO top in 2 min
48 s, at slow on its views with setup 0.163 ns and hold 0.010 ns, and
with a pin table equal to release 1.0's.

For release 1.2, ``make handoff`` ran on the final databases of runs R12
and T16 (commit f99b867, 416 s for both levels) and wrote and read back
every view, and ran again on T17's top (commit 19d6a08), whose views
chip integration takes. T17's read-back gives setup 0.043 ns and hold
0.108 ns at slow in the functional mode on its views and hold 0.032 ns
at fast, all 321 pins labelled in the GDS, and its pin table and the
tile's equal ``doc/pins_ksf_top.csv`` and ``doc/pins_ksf_tile.csv`` byte
for byte.

Not run on these views: a chip-level read of the views in another tool,
the chip's antenna check against the abstract's areas, and any comparison
of the Liberty views with flat timing of the block. No run record shows a
read-back rejecting a damaged view.

Known limitations
-----------------

- Setup margin is thin: +0.043 ns at slow at the top's sign-off and
  +0.022 ns over both levels flat, on a path inside the tile (runs R12
  and T17), and +0.081 ns on ``trk_ready`` in run T10, which was not read
  again. Flat hold is +0.032 ns, and the core clock spans 0.659 ns over
  every register of both levels at slow against 0.7 (run T17).
- The SRAMs' clock pins lead their port registers by less than the
  planned 0.45 ns (0.00 to 0.49 ns at slow, run T10), and their input hold
  rests on hold buffers.
- One y group serves every seed of a crossing: the group that holds hits
  on the most y layers. A track of that crossing whose y hits lie in
  another group finds no y candidates. The rule is in the section Roads of
  the interface specification.
- At a measurement sigma of 0.1 mm the 16-bit stored covariance holds an
  updated variance of about 10 u2 as 0 or 1 count, so later gains and
  chi-square values depart from a double-precision filter by about one
  sigma, and 88.7% of the hit choices agree with it. At 0.5 mm the
  arithmetic adds little. The section Accuracy of *Pahang-KSF Arithmetic*
  gives the figures.
