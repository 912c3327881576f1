# DESIGN
DESIGN_TOP := samoa_roi
# The RTL's own ROI_COUNT is built unless a trial synthesis sets one (make synth ROI_COUNT=N).
ROI_COUNT ?=
SYNTH_PARAMETERS ?= $(if $(ROI_COUNT),ROI_COUNT=$(ROI_COUNT))
SDC_FILE := constraints/samoa_roi.sdc

# SYNTHESIS
# ABC maps against the ECO revision's period, so the logic is built for 117.5 MHz.
ABC_CLOCK_PERIOD_IN_PS := 8510
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
ABC_DRIVER_CELL := sg13g2_buf_4
ABC_LOAD_IN_FF := 6.0
SYNTH_KEEP_MODULES := bank_slice
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# FLOORPLAN
# The bank rows set the core width and the cell area sets its height. From release 1.2 the
# height is held at release 1.0's, whose abstract the neighbors have, and the utilization
# follows from the netlist.
CORE_UTILIZATION := 0.52
CORE_HEIGHT := 1050.84
BANK_GAP := 200.0
BANK_END_CLEARANCE := 21.6
TABLE_GAP := 60.0
TABLE_OFFSET := 150.0
BANK_FRONT_DEPTH := 40.0
# The SRAMs' NWell reaches their outline, and a cell's NWell reaches 0.24 um past its sides
# and 0.39 um past its top or bottom, so 2.5 um of halo keeps the 1.8 um of PWell (NW.b1).
BANK_HALO := 2.5
export DIE_MARGIN := 3.5

# PLACEMENT
PLACE_DENSITY := 0.60
