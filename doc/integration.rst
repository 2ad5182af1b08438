Pahang-KSF Integration Notes
============================

Pahang-KSF is delivered as the hardened top ``ksf_top`` with four instances
of the hardened tile ``ksf_tile`` inside it. The chip sees only the top's
ports, which are specified in *Pahang-KSF Interface Specification*.

Views
-----

For each level the hand-off is the GDS, the LEF, Liberty timing views for
the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
corners, the final netlist, the extracted SPEF and the SDC of each mode.
``make`` builds them into ``build/LEVEL/``. Each Liberty view is written in
an OpenROAD session with only its own corner loaded, because a session with
several corners gives the fast view the slow clock-to-output delays. The tile's
views come from ``make ksf_tile-views`` (``ksf_tile.lef``, ``ksf_tile.gds``
and ``ksf_tile_slow.lib``, ``_typ.lib``, ``_fast.lib``), and the top's
GDS, netlist and SPEF from ``make ksf_top-final``. The top has not yet been
routed, so only the tile's views exist, from its first routing.

Placement
---------

The block is placed in R0. The hit and track pins sit on the south edge
near the south-west corner, in the order given in the interface
specification, so the hit-link receiver and the track sorter should be
placed south of the block's west end. The APB, clock, reset and scan pins
are on the west edge. The block uses Metal1 to Metal5 for signals and
Metal5, TopMetal1 and TopMetal2 for its grid, so chip-level routing over
the block must stay on TopMetal1 and TopMetal2 and keep clear of the
block's straps.

Clocks and resets
-----------------

``core_clk`` (133 MHz) and ``apb_clk`` (50 MHz) are asynchronous to each
other. The block adds its own clock tree, with an insertion delay of at
most 4.6 ns. The port budgets of the hit and track interfaces count from
the mean clock arrival at the block's port registers, so the chip's clock
tree must deliver the receiver's and the sorter's clocks matched to that
arrival. The track port registers are budgeted at about 2.8 ns of clock
latency after derating, so that the 3.75 ns output budget leaves time for
the clock-to-output delay and the output buffer.

Both resets may be asserted asynchronously. Each is released inside the
block through its own synchronizer, and each tile has one as well, so the
units leave reset a few cycles apart. The APB slave is held in reset while
either reset is asserted, so an APB transfer waits during a core reset and
completes after it.

Start-up
--------

After reset, software writes the constants, writes ``CTRL`` = 0x2, polls
until ``CTRL.COMMIT`` reads 0, and then writes ``CTRL`` = 0x1. Until
``CTRL.ENABLE`` is set, ``hit_ready`` stays low. A later change of the
constants follows the same sequence with ``CTRL`` = 0x3, which keeps the
block enabled.

Test
----

``test_mode`` and ``scan_en`` must be 0 in functional operation. In shift
mode both are 1, the resets are inactive, and both clocks run at 25 MHz.
There are 34 chains: ``scan_in[6k+5:6k]`` and ``scan_out[6k+5:6k]`` belong
to tile k, bits 32 to 24 to the top's core-clock chains and bit 33 to the
APB chain, which shifts on ``apb_clk``. The SRAM macros are not scanned and
their BIST ports are tied off inside the block.

The tile chains' ports (bits 23 to 0) run straight between the top's pins
and the tiles, up to 4.4 mm to tile 3, with no register on the way. Each
``scan_in`` bit drives only the scan input of the first flip-flop of its
tile chain, and each ``scan_out`` bit is driven only by the last one. Scan
data moves only in shift, at 40 ns, so the functional constraints give
these paths five core periods, one shift period, and the shift constraints
time them at 40 ns.
