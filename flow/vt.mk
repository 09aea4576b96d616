# Threshold-voltage flavours of the standard cells

# The kit's flavours that the design may use. The first gives the units of the Liberty set and the flow's tap,
# tie and fill cells.
DOF_VT := LVT SLVT RVT

# Their tags in cell and file names (L, SL, R)
DOF_VT_TAGS := $(patsubst %VT,%,$(DOF_VT))
export DOF_VT DOF_VT_TAGS
