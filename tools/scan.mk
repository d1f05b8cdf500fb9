# How the scan targets call the simulator and the layout tool

include tools/tools.mk

# The netlist starts from unknown flop states with the kit's cell models and
# no timing, so an open or misconnected scan input shows as x at scan_out.
SCAN_SIM = $(SIMULATOR) sim --threads 2 -nospecify

# a Tcl script of OpenROAD commands, run once to write a netlist
SCAN_LAYOUT_RUN = $(LAYOUT) -exit -no_init -no_splash -threads 2
