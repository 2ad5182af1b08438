# The landing checks place the top on the tile's placement abstract for the
# floorplan and scan checks alone. Its repair there runs a single setup pass
# without the slew target, which took 20 minutes of the top's placement.
unset -nocomplain repair(max_slew)
set repair(single_pass) 1
