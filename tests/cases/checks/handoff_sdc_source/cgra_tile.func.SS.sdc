# The tile's standalone SDC at SS with the helper's source line left in
source /opt/signoff/sdc.tcl
source build/handoff/tile/cgra_tile.func.SS.sdc
