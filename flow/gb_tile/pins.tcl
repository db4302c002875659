# Tile pins by interface and edge

source $::env(GB_FLOORPLAN_TCL)

proc span {edge range} {
  return "$edge:[lindex $range 0]-[lindex $range 1]"
}

set north [dict get $floorplan_pins north]
set east [dict get $floorplan_pins east]
set south [dict get $floorplan_pins south]

# Pair list on the north edge, handshake at the end nearest the top's region
set_io_pin_constraint -pin_names {pair_word[*]} -region [span top [dict get $north pair_word]]
set_io_pin_constraint -pin_names {pair_valid pair_ready pair_tile_ready} -region [span top [dict get $north pair_control]]

# Clock and reset in the middle of the edge that faces the top's region
set_io_pin_constraint -pin_names {clk rst_n} -region [span right [dict get $east clock]]

# Fill, eviction, sequencer and register ports on the same edge
set_io_pin_constraint -pin_names {tile_id[*] fill_* evict_* ctrl_* reg_*} -region [span right [dict get $east interface]]

# Scan on the south edge
set_io_pin_constraint -pin_names {scan_en scan_in[*] scan_out[*]} -region [span bottom [dict get $south scan]]
