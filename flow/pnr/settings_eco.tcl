# post-route repair
# Repaired nets are timed on a placement estimate until the round's extraction,
# which reads about 1.2 times higher on long nets at slow, so the margins cover it.
# Rounds and method by level. On the routed tile of run R3 a first round made
# setup worse (-0.499 to -2.644 ns at slow), since its new buffers found no room
# in the packed edge rows; the tile now places its edge registers with free
# sites between them, and eco.tcl keeps the round-0 database where a round is
# worse. On run R7's routed tile (-0.456 ns at sign-off) the repair commands
# made setup worse three times (-4.906 ns with the stage's route adjustments,
# -1.585 ns with a diode fanout split at the tile's edge, -1.138 ns on a
# flow-only scan_en path), and with nothing for repair_design to change the
# round crashed three times in the setup repair's first netlist edit (SIGSEGV
# in the global router's callbacks: a pin swap, a resize, a buffer removal).
# The tile's round therefore sizes the slow stages of its failing paths and
# puts delay cells ahead of its early outputs' port buffers, without the repair
# commands. Its first trial on R7's routed database, with slew limits down to
# 0.2 ns, read +0.138 ns before routing and -0.053 ns after it (run R8), so the
# tile's limits go down to 0.15 ns, and a second round follows a first that
# leaves a miss. The top's repair round
# took it from -0.336 to +0.120 ns (run T8).
set eco(rounds) [dict get {ksf_tile 2 ksf_top 1} $level]
set eco(method) [dict get {ksf_tile size ksf_top repair} $level]
# sizing: worst setup slack to reach at slow (ns), output slew limits that
# pick the stages (ns, stepped down when a pass finds none), passes
set eco(size_margin) 0.3
set eco(size_slews) {0.35 0.3 0.25 0.2 0.15}
set eco(size_passes) 16
# delay cells ahead of the port buffers of outputs under this hold slack at fast
set eco(output_hold_margin) 0.05
set eco(hold_delay_cell) sg13g2_dlygate4sd2_1
set eco(slew_margin) 20
set eco(cap_margin) 20
set eco(setup_margin) 0.15
set eco(hold_margin) 0.05
set eco(clock_buffer) sg13g2_buf_8
# a clock leaf that drives registers farther than this (um) gets a buffer near them
set eco(clock_leaf_length) 500
set eco(clock_leaf_buffer) sg13g2_buf_4
# farthest that legalization moves a new or resized cell, x and y (um), first
# and second try; the top's long-wire buffers can land over a tile or an SRAM
set eco(legal_reach) {100 40}
set eco(legal_reach_far) [dict get {ksf_tile {400 200} ksf_top {600 600}} $level]
# global routing of a round's nets among the finished wires (see eco.tcl):
# layer adjustment and rip-up iterations
set eco(route_adjustment) 0.0
set eco(congestion_iterations) 5
# a new fanout buffer farther than this (um) from the centre of its loads moves there
set eco(fanout_buffer_reach) 50
# the Liberty's default_max_fanout, which sign-off holds every net to
set eco(max_fanout) 8
