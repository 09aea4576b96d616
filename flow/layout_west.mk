# West-facing layout of the derivative

# Core of the landscape layout turned on end and rounded down to whole rows (1,086), so that the die stays
# within its area goal
export DOF_CORE_WIDTH  = 183.330
export DOF_CORE_HEIGHT = 293.220
export DOF_CORE_ASPECT = 0.625

# Channels that the line buffer columns and the tile buffer pairs face
export DOF_LB_CHANNEL = 28
export DOF_TB_CHANNEL = 10

# Pin sides, as PATTERN=SIDE[,SIDE][/HALF], and the corner of the clock pin and root gate. Both AXI masters share
# the west edge, which faces the router.
export DOF_PIN_SIDES    = rd_*=west/north wr_*=west/south apb_*=north frm_*=north rst_n=north presetn=north \
                          pclk=north clk=north scan_*=north
export DOF_CLOCK_CORNER = northwest

# Every signal pin at the place of the layout's frozen list (the pins that the pin placer chose within their sides
# in run S15). With the list empty the placer chooses again.
export DOF_PIN_FILE ?= $(DOF_FLOW)/pins_west.tsv
