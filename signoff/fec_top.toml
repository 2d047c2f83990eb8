# ============================================================================
# fec_top.toml : sign-off configuration of the block top
# ============================================================================
include = "signoff/fec_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/fec_top/1_synth.v"
def   = "build/fec_top/final.def"
gds   = "build/fec_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fec_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/mem_models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/mem_models/fakeram_256x128.sv"]

[[macro]]
name = "fec_slice"
lef  = "build/fec_slice/views/fec_slice.lef"
gds  = "build/fec_slice/final.gds"
lib  = { slow = "build/fec_slice/views/fec_slice_slow.lib", typical = "build/fec_slice/views/fec_slice_typ.lib", fast = "build/fec_slice/views/fec_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.req_q", "u_cfg_cdc.ack_q"]
reason = "four-phase handshake levels of the configuration and snapshot loop"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "scan_en is held at 0 in functional mode, so a slice's scan input reaches no register's data; the chains shift only in shift mode, where scan_in is timed at the 10 ns shift clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.snap_hold_valid"]
reason = "snapshot valid bit, cleared by a core reset at any time, read on the APB side only through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.snap_hold_counters*", "u_cfg_cdc.snap_hold_enc_epoch*", "u_cfg_cdc.snap_hold_dec_epoch*",
          "u_cfg_cdc.snap_hold_cfg_valid", "u_cfg_cdc.snap_hold_restart", "u_cfg_cdc.snap_hold_flush_seen*",
          "u_cfg_cdc.snap_hold_clear_seen", "u_cfg_cdc.cfg_hold_*"]
reason = "no reset, loaded only at the edge that raises the handshake level, and held stable while that level is asserted"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register field is 24 bits, and bits that no field lists ignore writes, as the interface specification states"
