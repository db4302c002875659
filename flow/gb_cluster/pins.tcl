# Cluster pins by interface and edge

source $::env(GB_FLOORPLAN_TCL)

proc span {edge range} {
  return "$edge:[lindex $range 0]-[lindex $range 1]"
}

set north [dict get $floorplan_pins north]
set south [dict get $floorplan_pins south]
set west [dict get $floorplan_pins west]
set east [dict get $floorplan_pins east]

# Lane k of the pair list above tile k, the handshake in the middle
foreach lane {0 1 2 3} range [dict get $north lanes] {
  set names {}
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend names "pair_data\[[expr {24 * $lane + $bit}]\]"
  }
  set_io_pin_constraint -pin_names $names -region [span top $range]
}
set_io_pin_constraint -pin_names {pair_valid pair_ready} -region [span top [dict get $north pair_control]]

# Atom stream west of the clock pins, result stream east of them
lassign [dict get $south streams] stream_west stream_east
lassign [dict get $south clock] clock_west clock_east
set_io_pin_constraint -pin_names {atom_in_tvalid atom_in_tready atom_in_tdata[*] atom_in_tlast} \
  -region [span bottom [list $stream_west [expr {$clock_west - 1.0}]]]
set_io_pin_constraint -pin_names {result_out_tvalid result_out_tready result_out_tdata[*] result_out_tlast} \
  -region [span bottom [list [expr {$clock_east + 1.0}] $stream_east]]
set_io_pin_constraint -pin_names {clk rst_n} -region [span bottom [dict get $south clock]]

# Scan on the south edge, the tiles' chains under the first and last tile, the top's own west of the streams
set tile_in {}
set tile_out {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend tile_in "scan_in\[$chain\]"
  lappend tile_out "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $tile_in -region [span bottom [dict get $south scan_in]]
set_io_pin_constraint -pin_names $tile_out -region [span bottom [dict get $south scan_out]]
set_io_pin_constraint -pin_names {scan_en scan_in[8] scan_in[9] scan_out[8] scan_out[9]} -region [span bottom [dict get $south scan]]

# Ring in and its clock on the west edge, ring out on the east edge
set_io_pin_constraint -pin_names {ring_in_valid ring_in_data[*]} -region [span left [dict get $west ring_in]]
set_io_pin_constraint -pin_names {ring_clk ring_rst_n} -region [span left [dict get $west ring_clock]]
set_io_pin_constraint -pin_names {ring_out_valid ring_out_data[*]} -region [span right [dict get $east ring_out]]
