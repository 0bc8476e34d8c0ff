# ------------------------------------------------------------------------------
# macro_missing.tcl  Byte counter macro removed
# ------------------------------------------------------------------------------

set expect {macro-count macro}

odb::dbInst_destroy [find_macro *byte_sram*]
