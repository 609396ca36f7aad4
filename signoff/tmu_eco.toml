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
# nets that carried bytes 0, 1, 6 and 7 of the full-scale row, and copies the
# rest of the changed logic from the resynthesized netlist. The base netlist
# keeps only bits 1..0 of the fetch column's three stages, so the ECO also
# brings back bits 10..3 of each stage (24 flops on the leaf clock nets of
# their neighbours) and the column logic that feeds them. The gates listed
# by name are the base gates that the change leaves without loads, which
# flow/eco_patch.tcl removes. Their names are those of the base run, and the
# list must be written again when the base is rebuilt.
[frozen]
start = "build/tmu/final/tmu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_front.u_line_buffer.column_stage*",
    "_048968_", "_048969_", "_049038_", "_049041_", "_049042_", "_049043_", "_049044_", "_049045_",
    "_049046_", "_049047_", "_049050_", "_049086_", "_049091_", "_049104_", "_049109_", "_049110_",
    "_049111_", "_049112_", "_049113_", "_049142_", "_049143_", "_049145_", "_049146_", "_049167_",
    "_049168_", "_049175_", "_049179_", "_049180_", "_049181_", "_049186_", "_049187_", "_049188_",
    "_049195_", "_049196_", "_049206_", "_049207_", "_049208_", "_049209_", "_049211_", "_049212_",
    "_049232_", "_049235_", "_049237_", "_049239_", "_049240_", "_049241_", "_049270_", "_049271_",
    "_049272_", "_049283_", "_049299_", "_049300_", "_049301_", "_049302_", "_049322_", "_049323_",
    "_049346_", "_049351_", "_049352_", "_049353_", "_049354_", "_049355_", "_049356_", "_049373_",
    "_049374_", "_049375_", "_049376_", "_049377_", "_049378_", "_049379_", "_049409_", "_049422_",
    "_049429_", "_049453_", "_049454_", "_049455_", "_049456_", "_049457_", "_049458_", "_049459_",
    "_049467_", "_049468_", "_049469_", "_049471_", "_049472_", "_049473_", "_049474_", "_049475_",
    "_049527_", "_049528_", "_049538_", "_050248_", "_050249_", "_050267_", "_050277_", "_050285_",
    "_050295_", "_050304_", "_050305_", "_050306_", "_050321_", "_050330_", "_050331_", "_050369_",
    "_050370_", "_050371_", "_050372_", "_050373_", "_050518_", "_050521_", "_050598_", "_050602_",
    "_050603_", "_050604_", "_050661_", "_050662_", "_050677_", "_050678_", "_050683_", "_050684_",
    "_050685_", "_050700_", "_050702_", "_050717_", "_050718_", "_050728_", "_050733_", "_050736_",
    "_050737_", "_050738_", "_050739_", "_050740_", "_050745_", "_050746_", "_050747_", "_050753_",
    "_050754_", "_050759_", "_050760_", "_050761_", "_050762_", "_050763_", "_050768_", "_050769_",
    "_050770_", "_050771_", "_050772_", "_050777_", "_050778_", "_050779_", "_050780_", "_050781_",
    "_050786_", "_050787_", "_050788_", "_050789_", "_050793_", "_050795_", "_050816_", "_050817_",
    "_050827_", "_050828_", "_050962_", "_050963_", "_051019_", "_051020_", "_051025_", "_051026_",
    "_051229_", "_051230_", "_051235_", "_051236_", "_052152_", "_052215_", "_052220_", "_052224_",
    "_052269_", "_052289_", "_052291_", "_052360_", "_052362_", "rebuffer7780", "rebuffer8248",
    "rebuffer8432", "rebuffer8600", "rebuffer8725", "rebuffer8728", "rebuffer8734", "rebuffer8740",
    "rebuffer10801", "rebuffer12354", "rebuffer12356", "rebuffer12385", "rebuffer12386",
    "rebuffer12480", "rebuffer12493", "rebuffer15194", "remap15829", "remap15859", "remap15945",
    "remap15946", "remap16036", "remap16072", "remap16166", "remap16169", "remap16170",
    "remap16236", "remap16238", "remap16239", "remap16240", "remap16241", "remap16242",
    "remap16301", "rebuffer17506", "rebuffer17715"
]
reason = "clock tree: the column flops u_front.u_line_buffer.column_stage1..3[10:3] that the patched window load select reads are new sinks on existing leaf nets; placement: the base gates named here drove only logic that the ECO replaces and were left without loads, so they were removed; no other base cell is moved or removed"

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
