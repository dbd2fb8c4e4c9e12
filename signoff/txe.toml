# ------------------------------------------------------------------
#  txe.toml   Rosefish-TXE sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/txe.limits.toml", "signoff/txe_power_sources.toml"]
design  = "design.json"
patience = 3

# The layout run to judge; make sets it from PNR_DIR
[vars]
pnr = "build/pnr"

[files]
synth = "build/syn/txe_synth.v"
def   = "$pnr/txe_final.def"
gds   = "$pnr/txe_final.gds"

# ------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txe_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/txe_capture.sdc"]

# ------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit's model of the register file has other ports than its LEF
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------

[power]
from_ns  = "heavy_start_ns"
to_ns    = "heavy_end_ns"
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeregfile_64x64 = 0.8 }

# ------------------------------------------------------------------
#  Scan, added in the layout
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ------------------------------------------------------------------
#  Netlist structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clock trees"

[[allow]]
what   = "constant_output"
names  = [
    "seg_tuser[35]", "seg_tuser[36]", "seg_tuser[37]", "seg_tuser[38]", "seg_tuser[39]", "seg_tuser[40]",
    "seg_tuser[41]", "seg_tuser[42]", "seg_tuser[43]", "seg_tuser[44]", "seg_tuser[45]", "seg_tuser[46]",
    "seg_tuser[47]", "seg_tuser[48]", "seg_tuser[49]", "seg_tuser[50]", "seg_tuser[51]", "seg_tuser[52]",
    "seg_tuser[53]", "seg_tuser[54]", "seg_tuser[55]", "seg_tuser[56]", "seg_tuser[57]", "seg_tuser[58]",
    "seg_tuser[59]", "seg_tuser[60]", "seg_tuser[61]", "seg_tuser[62]", "seg_tuser[63]", "seg_tuser[174]",
    "seg_tuser[175]", "dma_data[93]", "dma_data[94]", "dma_data[95]",
]
reason = "reserved fields of the segment metadata and the DMA request, 0 by the interface specification"

[[allow]]
what   = "unread_input"
names  = [
    "ahb_htrans[0]", "pay_tkeep[0]", "pay_tkeep[1]", "pay_tkeep[2]", "pay_tkeep[3]", "pay_tkeep[4]",
    "pay_tkeep[5]", "pay_tkeep[6]", "pay_tkeep[7]", "pay_tkeep[8]", "pay_tkeep[9]", "pay_tkeep[10]",
    "pay_tkeep[11]", "pay_tkeep[12]", "pay_tkeep[13]", "pay_tkeep[14]", "pay_tkeep[15]", "pay_tkeep[16]",
    "pay_tkeep[17]", "pay_tkeep[18]", "pay_tkeep[19]", "pay_tkeep[20]", "pay_tkeep[21]", "pay_tkeep[22]",
    "pay_tkeep[23]", "pay_tkeep[24]", "pay_tkeep[25]", "pay_tkeep[26]", "pay_tkeep[27]", "pay_tkeep[28]",
    "pay_tkeep[29]", "pay_tkeep[30]", "pay_tkeep[31]", "pay_tkeep[32]", "pay_tkeep[33]", "pay_tkeep[34]",
    "pay_tkeep[35]", "pay_tkeep[36]", "pay_tkeep[37]", "pay_tkeep[38]", "pay_tkeep[39]", "pay_tkeep[40]",
    "pay_tkeep[41]", "pay_tkeep[42]", "pay_tkeep[43]", "pay_tkeep[44]", "pay_tkeep[45]", "pay_tkeep[46]",
    "pay_tkeep[47]", "pay_tkeep[48]", "pay_tkeep[49]", "pay_tkeep[50]", "pay_tkeep[51]", "pay_tkeep[52]",
    "pay_tkeep[53]", "pay_tkeep[54]", "pay_tkeep[55]", "pay_tkeep[56]", "pay_tkeep[57]", "pay_tkeep[58]",
    "pay_tkeep[59]", "pay_tkeep[60]", "pay_tkeep[61]", "pay_tkeep[62]", "pay_tkeep[63]",
]
reason = "the payload byte enables are not used (each response's length is known from its request), and SEQ and NONSEQ transfers are served alike"

# ------------------------------------------------------------------
#  Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_test.u_core_reset.stage1"]
modes  = ["func"]
reason = "asynchronous core reset, assertion and release through two stages"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_test.u_fabric_reset.stage1"]
modes  = ["func"]
reason = "asynchronous fabric reset, assertion and release through two stages"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift", "capture"]
reason = "in test modes the synchronizers are bypassed and the tester changes the resets only between scan operations"

[[crossing]]
scheme = "reset"
from   = ["u_config.alive[0]", "u_config.cfg_valid", "u_config.core_up"]
reason = "each domain's reset indication clears the other domain's end of the handshakes through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.cfg_ack_c", "u_config.cfg_req_f", "u_config.ctx_ack_c", "u_config.ctx_req_f", "u_config.stat_ack_f", "u_config.stat_req_c"]
reason = "request and acknowledge of the configuration, indirect context and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_config.cfg_held_enable", "u_config.cfg_held_credit", "u_config.stat_snapshot", "u_config.ctx_held_write", "u_config.ctx_held_wdata", "u_config.ctx_held_conn", "u_config.ctx_rsp_held"]
reason = "data held stable from its request until the synchronized acknowledge"
