# pucch_rx flow settings for ASAP7

export DESIGN_NAME = pucch_rx
export PLATFORM = asap7
# the machine's flow scripts, where the environment doesn't name them
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# synthesis
export DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export PLACE_SITE = asap7sc7p5t

# macros
export MACRO_CHANNEL = 10
export MACRO_PAIR_GAP = 2.16
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2

# pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# scan
export SCAN_CHAINS = 8
export SCAN_CELL_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R

# placement
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# repair, keeping 40 ps of setup for the clock tree and routing
export SETUP_SLACK_MARGIN = 40
export TNS_END_PERCENT = 100

# spare cells: one cluster a grid point, and more where a cell is out of reach
export SPARE_PITCH = 17
export SPARE_REACH = 17
export SPARE_CELLS = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R \
  BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
