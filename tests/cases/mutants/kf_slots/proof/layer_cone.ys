read_verilog -sv -mem2reg design.v ksf_mul16.v ksf_recip.v ksf_kf_norm.v ksf_kf_scale.v clock_gate_box.v
hierarchy -auto-top
proc
flatten
chformal -remove
opt_clean

select -assert-count 1 w:finishing
select -assert-count 1 w:continuing
select -assert-count 1 w:start
select -assert-count 1 w:direct
select -assert-count 1 w:final13
select -assert-count 1 w:next_layer_q
select -assert-count 1 w:rd_layer_q
select -assert-count 1 w:s0_layer
select -assert-count 12 w:layer_q*
select -assert-count 1 w:record_free_next
cutpoint w:finishing w:continuing w:start w:direct w:final13

select -set sources w:next_layer_q w:rd_layer_q w:s0_layer w:layer_q* w:record_free_next
select -set cone @sources %co*:-$dff,$adff,$dffe,$adffe,$aldff,$aldffe,$sdff,$sdffe,$dffsr,$dlatch
select -set registers @cone %co1 t:$*dff* t:$dlatch* %u %i
tee -q -o registers.txt select -list @registers %co1:+[Q] w:* %i
tee -q -o ports.txt select -list @cone o:* %i
