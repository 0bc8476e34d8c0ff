# ------------------------------------------------------------------------------
# final.mk  Top fill and hand-off settings
# ------------------------------------------------------------------------------

# Each threshold flavour has its own implant, so a gap is filled in the
# flavour of its neighbours
FILL_CELL_TYPES       := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
FILL_CELLS            := $(foreach vt,$(VT_FLAVOURS),$(foreach cell,$(FILL_CELL_TYPES),$(cell)_ASAP7_75t_$(VT_TAG_$(vt))))
