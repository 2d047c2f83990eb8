# ============================================================================
# tools.mk : tool commands and versions for the flow
# ============================================================================

TOOLS_DIR      := tools

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
# A change of version changes every stage key, so all stages run again.
TOOL_VERSIONS  := $(shell { gatesyn --version; laypnr -version; } 2>/dev/null | tr '\n' ' ')

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT   := $(TOOLS_DIR)/synth.tcl
SYNTH_THREADS  ?= 4
SYNTH_EFFORT   ?= high
SYNTH_RUN       = gatesyn $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The layout scripts source FLOW_TOOL_SETUP right after the design is read,
# for settings that the router takes beyond OpenROAD's commands.
PNR_THREADS    ?= 8
PNR_RUN         = laypnr -no_splash -threads $(PNR_THREADS) -exit
FLOW_TOOL_SETUP = $(TOOLS_DIR)/hooks/pnr_setup.tcl

# Pictures, DEF reading and sign-off stay with the open tools.
VIEWER_RUN      = openroad -no_splash -exit

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM_RUN         = poppy sim
# Netlists run without their specify blocks. The caller appends the top
# module and a file list.
GATE_SIM_RUN    = poppy sim -nospecify --threads 4 --build-threads 4 --top
EQUIV_RUN       = eqcheck --config
