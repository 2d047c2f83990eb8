# ============================================================================
# fec_top_eco.toml : sign-off of the top after the counter clear ECO
# ============================================================================
include = "signoff/fec_top_eco.limits.toml"
design  = "eco/counter_clear/design.json"
patience = 4

[files]
synth = "build/fec_top_eco/1_synth.v"
def   = "build/fec_top_eco/final.def"
gds   = "build/fec_top_eco/final.gds"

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
scheme = "qualified"
from   = ["u_cfg_cdc.snap_hold_*", "u_cfg_cdc.cfg_hold_*"]
reason = "held stable while the handshake level that qualifies them is asserted"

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

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------
# The ECO starts from release 1.1's routed top. Its seven registers are new
# sinks of existing clock leaves. Two cells lose their last load and are
# swept: the inverter that gave the copy enable NOT FREEZE, and a reset
# buffer whose loads were all counter registers.
[frozen]
start  = "build/fec_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb_regs.clear_request*", "u_cfg_cdc.clear_pending_q*", "u_cfg_cdc.clear_wait_q*",
          "u_cfg_cdc.cfg_hold_clear_seq*", "u_cfg_cdc.clear_seen_q*", "u_cfg_cdc.clear_armed_q*",
          "u_cfg_cdc.snap_hold_clear_seen*", "_25198_", "rebuffer2324"]
reason = "the counter clear adds seven registers on existing leaves, and sweeps the two cells that its edits leave without a load"

# ----------------------------------------------------------------------------
# Bounds of the change
# ----------------------------------------------------------------------------
# Set from the planned edit. Added cells: 7 registers, 37 gates of the loop
# and the STATUS read, 5 of the clear's root, one twin buffer for each of
# the 22 reset nets of the 1.1 netlist that give counter pins up, 206 gates
# and 14 group buffers for the counter registers whose last gate does not
# take the reset, and up to 20 cells for the lowest counter bits. The 22,
# 206 and 14 are counted on the 1.1 netlist by the stage itself, so the
# bound rests on that netlist. Fill cells are not counted.
[[goal]]
figure = "cells_added"
max    = 310

[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Every net whose pins change is rerouted: one new net for each added cell,
# the data nets of the 216 counter registers that take a gate, the 22 reset
# nets that give pins up, and the nets the new cells read. The bound rests
# on the trial of the stage, which rerouted 586 nets.
[[goal]]
figure = "nets_rerouted"
max    = 600
