# Wire estimates of the cluster
# The kit's values, then signal wires priced as on M4 and M5. The top's long nets cross the tiles on M6 and M7, the
# only layers above them, and run on M4 to M7 elsewhere; the platform's signal value (32 ohm/um) is that of M2 and M3,
# which took buffers every few tens of microns on those nets. The global route's parasitics replace the estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
