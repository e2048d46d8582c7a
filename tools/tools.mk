# ----------------------------------------------------------------------
# tools.mk  Command lines of synthesis and layout tools
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
SYNTH_TOOL    = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------
# Floorplan, power grid, placement and routing
# ----------------------------------------------------------------------
# OpenROAD Tcl scripts of flow/ run unchanged in the layout tool.
LAYOUT_TOOL   = laypnr
LAYOUT_RUN    = $(LAYOUT_TOOL) -exit

# ----------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; eqcheck --version; poppy --version

# ----------------------------------------------------------------------
# Repair settings of the layout tool
# ----------------------------------------------------------------------
export ROUTE_REPAIR_TCL = tools/route_repair.tcl
export NET_LAYERS_TCL   = tools/net_layers.tcl
export REPAIR_SETTINGS_TCL = tools/repair_settings.tcl
