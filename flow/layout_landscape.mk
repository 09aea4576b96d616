# Landscape layout of both speed grades

# Core, sized at RTL freeze for 52% utilization at the start of placement and an aspect of 1.6. It stays at that
# size, so that later netlists keep the die within its goal.
export DOF_CORE_WIDTH  = 293.382
export DOF_CORE_HEIGHT = 183.330
export DOF_CORE_ASPECT = 1.6

# Channels that the line buffer columns and the tile buffer pairs face
export DOF_LB_CHANNEL = 25
export DOF_TB_CHANNEL = 10

# Pin sides, as PATTERN=SIDE[,SIDE][/HALF], and the corner of the clock pin and root gate
export DOF_PIN_SIDES    = rd_*=north wr_*=east apb_*=south frm_*=south rst_n=south presetn=south pclk=south \
                          clk=south,west scan_*=south,west
export DOF_CLOCK_CORNER = southwest

# Every signal pin at the place of the frozen list (the base grade's pins of run S11), which both grades share
export DOF_PIN_FILE ?= $(DOF_FLOW)/pins.tsv
