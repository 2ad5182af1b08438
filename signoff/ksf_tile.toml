include = "signoff/ksf_tile.limits.toml"
design = "designs/ksf_tile.json"

# -D database=NAME judges an earlier stage's database
[vars]
database = "final"

[files]
synth = "build/ksf_tile/synth.v"
odb = "build/ksf_tile/$database.odb"
gds = "build/ksf_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ksf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ksf_tile.shift.sdc"]

# chain hop budgets, derived in the functional constraints
[[timing.port]]
name = ["down_in_*", "up_in_*"]
modes = ["func"]
input_ns = [0.15, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["down_out_*", "up_out_*"]
modes = ["func"]
output_ns = [-0.3, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan ports carry no function in func and keep the shift budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# in shift the chain ports keep the hop budget for hold, as in func
[[timing.port]]
name = ["down_in_*", "up_in_*"]
modes = ["shift"]
input_ns = [0.15, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["down_out_*", "up_out_*"]
modes = ["shift"]
output_ns = [-0.3, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; functional mode holds scan enable and test mode low"

[[allow]]
what = "constant_output"
names = ["up_out_data[94]", "up_out_data[95]"]
reason = "the tile sends its records with bits [95:94] at 0, and the collector fills them in from the hop count"

[[allow]]
what = "unread_input"
names = ["up_in_data[94]", "up_in_data[95]", "up_in_free[3]", "up_in_ready[3]"]
reason = "the tile drives bits [95:94] of every record at 0, forwarded ones too, and each hop shifts the free and ready fields up by one place, which drops bit 3"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the tile releases its reset through its own two-flop reset synchronizer"
