read_verilog -sv -mem2reg ksf_kf_pipe.v ksf_mul16.v ksf_recip.v ksf_kf_norm.v ksf_kf_scale.v clock_gate_box.v
hierarchy -top ksf_kf_pipe
proc
flatten
chformal -remove
opt_clean

select -assert-count 1 w:h3
select -assert-count 1 w:s11_h3
select -assert-count 1 w:s12_accept

# registers and gates that h3 reaches through logic
select -set h3_cone w:h3 %co*:-$dff,$adff,$dffe,$adffe,$aldff,$aldffe,$sdff,$sdffe,$dffsr,$dlatch
select -set h3_registers @h3_cone %co1 t:$*dff* t:$dlatch* %u %i
tee -q -o h3_registers.txt select -list @h3_registers %co1:+[Q] w:* %i
tee -q -o h3_gates.txt select -list @h3_cone t:ksf_clock_gate %i
tee -q -o h3_ports.txt select -list @h3_cone o:* %i

# and those that s11_h3 and s12_accept reach
select -set used w:s11_h3 w:s12_accept
select -set used_cone @used %co*:-$dff,$adff,$dffe,$adffe,$aldff,$aldffe,$sdff,$sdffe,$dffsr,$dlatch
select -set used_registers @used_cone %co1 t:$*dff* t:$dlatch* %u %i
tee -q -o used_registers.txt select -list @used_registers %co1:+[Q] w:* %i
tee -q -o used_gates.txt select -list @used_cone t:ksf_clock_gate %i
tee -q -o used_ports.txt select -list @used_cone o:* %i
