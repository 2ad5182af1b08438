set top ksf_tile
set blackboxes {}
set keep_modules {ksf_mul16 ksf_recip ksf_kf_norm ksf_kf_scale}
set macro_libs {}
