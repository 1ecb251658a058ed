# ==============================================================================
# connect_supplies.tcl : Supply pins of added cells
# ==============================================================================

# Buffers from repair join no supply net by themselves; the grid's global
# connection rules are kept in the database.
global_connect
