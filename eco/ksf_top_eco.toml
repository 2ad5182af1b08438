include = "signoff/ksf_top.limits.toml"
design = "designs/ksf_top_eco.json"
patience = 3

# -D database=NAME judges an earlier stage's database, -D tile=FOLDER other tile views
[vars]
database = "final"
tile = "build/ksf_tile"

[files]
synth = "build/ksf_top_eco/synth.v"
odb = "build/ksf_top_eco/$database.odb"
gds = "build/ksf_top_eco/final.gds"

# The ECO starts from the released top and keeps its cells in their places,
# its clock tree, pins and outline. Each cell that it removes and each new
# clock sink is named with its reason.
[frozen]
start = "build/ksf_top/final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # new clock sinks: TILE_OFF's four bits, and the read word's bit 3, which
  # the release's synthesis removed as constant
  "tile_off[0]$_DFFE_PN0P_", "tile_off[1]$_DFFE_PN0P_", "tile_off[2]$_DFFE_PN0P_",
  "tile_off[3]$_DFFE_PN0P_", "u_apb_regs.u_file.read_word[3]$_DFFE_PN0P_",
  # the old cone of the read error's input, dead once it reads the patch
  "_66965_", "_66966_", "_66967_",
  # the old tile choice of the feeder (best_tile, best_valid), dead once
  # the choice reads the patch
  "_40887_", "_40888_", "_40889_", "_40890_", "_40891_", "_40892_", "_40893_", "_40894_",
  "_40895_", "_40896_", "_40897_", "_40898_", "_40899_", "_40900_", "_40901_", "_40902_",
  "_40903_", "_40904_", "_40905_", "_40906_", "_40907_", "_40908_", "_40909_", "_40910_",
  "_40911_", "_40912_", "_40913_", "_40914_", "_40915_", "_40916_", "_40917_", "_40918_",
  "_40919_", "_40920_", "_40921_", "_40922_", "_40923_", "_40924_", "_40925_", "_40926_",
  "_40927_", "_66403_", "_67536_", "_67537_", "rebuffer11805", "rebuffer11844", "rebuffer11981",
  "rebuffer11982", "rebuffer11994", "wire285",
]
reason = "the ECO adds five registers on clock leaves and removes 53 cells that the patch leaves without load, each named above"

[[mode]]
name = "func"
sdc = ["constraints/ksf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ksf_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ksf_tile"
lef = "$tile/ksf_tile.lef"
gds = "$tile/ksf_tile.gds"
lib = { slow = "$tile/ksf_tile_slow.lib", typical = "$tile/ksf_tile_typ.lib", fast = "$tile/ksf_tile_fast.lib" }

# scan ports carry no function in func and keep the shift budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; functional mode holds scan enable and test mode low"

[[allow]]
what = "constant_output"
names = ["apb_rdata[18]", "apb_rdata[19]", "apb_rdata[21]", "apb_rdata[23]", "apb_rdata[26]", "apb_rdata[28]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "no register holds read data above bit 17 except ID, whose value has these bits at 0"

[[allow]]
what = "unread_input"
names = ["apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no writable register is wider than 18 bits"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_tile0.core_rst_n", "u_tile1.core_rst_n", "u_tile2.core_rst_n", "u_tile3.core_rst_n"]
modes = ["func"]
reason = "each tile releases the core reset through its own two-flop reset synchronizer, which the tile's own crossing check holds"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req*", "u_apb_regs.ack_n*"]
reason = "APB request into the core domain and acknowledge back, a four-phase level handshake through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_write*", "u_apb_regs.held_addr*", "u_apb_regs.held_wdata*", "u_apb_regs.read_data*", "u_apb_regs.read_err*"]
reason = "address, write data and read data are held while the request or acknowledge is up and are read only after the synchronized strobe"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each clock domain of the top releases its reset through its own two-flop reset synchronizer"
