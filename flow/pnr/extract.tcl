set_thread_count $::env(THREADS)
read_db $::env(INPUT)
foreach {layer ohms} $::env(RC_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(SPEF)
