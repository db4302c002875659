# Hand-off views of a level at one corner

set name $::env(GB_LEVEL)
set corner $::env(GB_CORNER)
set out $::env(GB_OUT)

# Read the kit's cells, the macros and any block below at this corner only, so that each view keeps its own
# clock-to-output
foreach file $::env(GB_CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(GB_ODB)

# Apply the tool's own timing settings for the views, where the make include names them
if {[info exists ::env(GB_VIEW_HOOK)]} {
  source $::env(GB_VIEW_HOOK)
}

# Copy the constraints without set_driving_cell and without -ignore_clock_latency, and read the copy
# The cluster's SDC sets its driving cell with no guard, and a driver would count into every arc of the view. The
# file itself stays as it is, because the layout's stages hash it. A view's arcs count from its clock pin, so the
# reset bounds are read as bounds that include the clock latency, which is how the top will time them.
set source [open $::env(GB_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
puts "Dropped [expr {[llength $lines] - [llength $kept]}] set_driving_cell line(s) from $::env(GB_SDC)"
set bounds [llength [lsearch -all -regexp $kept {-ignore_clock_latency}]]
set kept [lmap line $kept { regsub -all {\s-ignore_clock_latency\M} $line {} }]
puts "Read $bounds set_max_delay line(s) of $::env(GB_SDC) without -ignore_clock_latency"
set copy [open $out/${name}_$corner.views.sdc w]
puts $copy [join $kept "\n"]
close $copy

# Read the copy on the built trees, with scan_en free so that the view holds both modes' arcs
set ::env(GB_ABSTRACT) 1
set ::env(GB_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $out/${name}_$corner.views.sdc

# Read the router's extraction; the kit has one set of rules, so every corner reads the same file
read_spef $::env(GB_SPEF)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
if {[info exists ::env(GB_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(GB_LEF)
}
puts "Wrote the $corner view of $name"
