include = ["signoff/tusk_eq_lp.limits.toml", "signoff/tusk_eq.power.toml"]
design = "eco/design.json"

[vars]
final = "build/lp/final"
views = "build/lp/views"

[files]
synth = "build/lp/synth/tusk_eq.v"
odb = "$final/tusk_eq.odb"
gds = "$final/tusk_eq.gds"

[[mode]]
name = "func"
sdc = ["constraints/tusk_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tusk_eq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"


# clock and reset ports are driven like the others
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_core_n"
driver = "sg13g2_buf_2"

# in scan shift the functional ports keep their functional budgets
[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan ports: a quarter of the shift period belongs to the tester on each side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# in the functional mode the scan ports keep a quarter of their clock's period on each side, so both ends of
# every chain stay timed; chain 7 runs on clk_fabric
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.785]
output_ns = [0.0, 1.785]
driver = "sg13g2_buf_2"
load_ff = 10

# scan flops, chains and their ports come from the flow; functional mode holds them off
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# bus signals that an AHB-Lite slave may ignore, and write data bits that no register field holds
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]",
  "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[10]",
  "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
  "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
  "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
  "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite lets a slave ignore HBURST, HPROT and HMASTLOCK, HTRANS[0] only tells SEQ from NONSEQ, and CONFIG and COMMAND hold bits 2:0, 9:8 and 0 alone"

# the filter bank's address space is 256 words a pair, of which the block writes the first 16
[[allow]]
what = "constant_output"
names = ["tap_addr[4]", "tap_addr[5]", "tap_addr[6]", "tap_addr[7]"]
reason = "a pair has 16 tap words, so the upper address bits are always 0"

# read data bits that no register drives: bits 31 to 24 hold only the constant ID
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "only the ID register (0x54455132) reads back in bits 31 to 24, and these of its bits are 0"

# crossings between clk_core and clk_fabric
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, released through u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer so that the tester controls every flop's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.command_request", "u_cdc.command_acknowledge", "u_cdc.status_request", "u_cdc.status_acknowledge", "u_cdc.core_reset_active", "u_cdc.fabric_reset_active"]
reason = "four-phase handshake signals and the reset state of each domain, each into a tusk_eq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.command_hold", "u_cdc.status_hold"]
reason = "held command and status words, taken under an enable from the synchronized request of the same direction"

# the level's hand-off views, beside those of releases 1.1 to 1.3
[[rebuilt]]
committed = "lp/views/tusk_eq.lef"
built = "$views/tusk_eq.lef"

[[rebuilt]]
committed = "lp/views/tusk_eq_*.lib"
built = "$views/tusk_eq_*.lib"

[[rebuilt]]
committed = "lp/views/tusk_eq_*.sdc"
built = "$views/tusk_eq_*.sdc"
