# the specification's limits, and the supply feed points written by
# flow/power_sources.py from the layout
include = ["signoff/tmu.limits.toml", "signoff/tmu.power.toml"]
design = "design.json"

[vars]
layout = "build/tmu/final/tmu.def"

[files]
synth = "build/tmu/synth/tmu.v"
def = "$layout"
gds = "build/tmu/final/tmu.gds"

# the layout's copy of the SRAM LEF, with a gate area on every input pin, so
# that the antenna check sees the nets into the macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tmu/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# power on the bench's workload run, in functional mode
[power]
workload = "case=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port budgets in scan shift, at least those of the functional mode
[[timing.port]]
name = "s_axis_pix_*"
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "m_axis_def_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["*u_macro/addr*", "*u_macro/wmask*"]
reason = "the SRAM view's 0.04 ns transition limit on address and mask pins is met by no cell; they are held to the design's own limit"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "in test mode the resets come straight from their pins for scan"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the interface ignores burst type and protection: every transfer is taken alone"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on htrans[1] alone, so SEQ is taken as NONSEQ and BUSY as IDLE, as the interface specifies"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from fab_clk to pix_clk; open while fab_clk is low, it feeds only the scan data pin of the next flop"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; functional mode holds scan_en and test_mode low"

# handshakes between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_control.set_req_q", "u_control.stat_ack_q", "u_control.xfer_req_q", "u_pixel_access.u_access_cdc.ack_q", "u_settings_cdc.ack_q", "u_status_cdc.req_q"]
reason = "request and acknowledge of the four-phase settings and access handshakes and of the status loop, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_status_cdc.ready_q"]
reason = "pixel domain out of reset, cleared by the pixel reset and synchronized into the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_registers.threshold_q", "u_control.u_registers.recipe_q", "u_control.u_registers.pos_q", "u_control.u_registers.overlap_q", "u_control.u_registers.mode_q", "u_control.u_registers.contrast_q", "u_control.u_registers.arm_q", "u_control.u_registers.clear_q", "u_control.u_registers.flush_q", "u_control.u_registers.learn_q"]
reason = "the settings set is held in the fabric registers from the request until the acknowledge; the pixel side loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.xfer_write_q", "u_control.xfer_wdata_q", "u_control.xfer_addr_q"]
reason = "the access request is held from the request until the acknowledge; the pixel side loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_access.u_access_cdc.rdata_q", "u_pixel_access.u_access_cdc.error_q", "u_status_cdc.word_q"]
reason = "answer and status word held until acknowledged; the fabric side loads them on its synchronized acknowledge or request"
