# the ECO revision: the base's limits and feed points, the patched RTL and
# the ECO's own bench cases
include = ["signoff/tmu.limits.toml", "signoff/tmu.power.toml"]
design = "eco/tmu_eco.json"

[vars]
layout = "build/eco/final/tmu.def"

# the patched RTL synthesized again, and the ECO made on the routed base
[files]
synth = "build/eco/synth/tmu.v"
def = "$layout"
gds = "build/eco/final/tmu.gds"

# the ECO's own target
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 250

# The ECO puts the edge-replication muxes in front of the loads of the base
# nets that carried bytes 0, 1, 6 and 7 of the full-scale row. The base
# netlist keeps only bits 1..0 of the fetch column's three stages, so the ECO
# also brings back bits 10..3 of each stage (24 flops on base clock leaves)
# and the column logic that feeds them. Only new cells are placed; no base
# cell is moved or removed.
[frozen]
start = "build/tmu/final/tmu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_front.u_line_buffer.column_stage*3]*", "u_front.u_line_buffer.column_stage*4]*", "u_front.u_line_buffer.column_stage*5]*", "u_front.u_line_buffer.column_stage*6]*", "u_front.u_line_buffer.column_stage*7]*", "u_front.u_line_buffer.column_stage*8]*", "u_front.u_line_buffer.column_stage*9]*", "u_front.u_line_buffer.column_stage*10]*"]
reason = "clock tree: the column flops u_front.u_line_buffer.column_stage1..3[10:3] that the patched window load select reads are new sinks of base pix_clk leaves that the base's tree reserved for them over the row queues, each leaf within the tree's own load limit for its size; no clock cell is added, moved or resized"

# the layout's copy of the SRAM LEF, with a gate area on every input pin, so
# that the antenna check sees the nets into the macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tmu/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# power on the bench's workload run, in functional mode
[power]
workload = "case=workload,cases=cases_eco"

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
