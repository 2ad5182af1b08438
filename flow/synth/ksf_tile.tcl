set top ksf_tile
set blackboxes {}
set keep_modules {ksf_mul16 ksf_recip ksf_kf_norm ksf_kf_scale}
set macro_libs {}

# Booth multipliers, Kogge-Stone carries and the delay-recovering ABC script
# buy the loop's multiplier and sum stages their slack.
set fast_arithmetic 1
