# Runs under the flow's make with VIEW_CORNER set to slow, typical or fast,
# and writes that corner's Liberty and clock latency. The slow session also
# writes the LEF and the netlist. With VIEW_MODE set to func or shift, the
# session writes that mode's constraints instead.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] part_clock.tcl]

set corner $::env(VIEW_CORNER)
set views $::env(PART_VIEWS_DIR)

# one corner only
# With several corners loaded, every model gets the slow clock-to-output.
read_corner_libs $corner
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# port budgets of one mode, as sign-off reads them, driving cells included
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set ::env(SIGNOFF_MODE) $mode
  source $::env(PART_SDC)
  write_sdc -no_timestamp $views/jmx_part_$mode.sdc
  exit
}

# timing model, from the flow's constraints
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(PART_VIEWS) 1
source $::env(PART_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name jmx_part_$corner $views/jmx_part_$corner.lib

# input slew limit
# The model gives its pins no slew limit, and its setup and hold values are
# single figures taken at the driving cell's slew. The top of top-route-19
# drove 1,691 tap pins over 320 ps at SS, up to 1,057 ps, and no check saw
# them. Every input now carries the limit of the partition's constraints.
set file [open $views/jmx_part_$corner.lib]
set text [read $file]
close $file
set limit $::env(PART_INPUT_MAX_TRANSITION)
set inputs [regsub -all {\n(\s*)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $limit;" text]
if {$inputs == 0} {
  error "no input pin in $views/jmx_part_$corner.lib"
}
set file [open $views/jmx_part_$corner.lib w]
puts -nonewline $file $text
close $file
puts "max_transition $limit ps on $inputs input pins and buses"

# clock latency
# The published figure is the flat one, from the top's clock pin. The
# committed list has none for typical, which the view then states.
set published none
set file [open $::env(PUBLISHED_LATENCY)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9.]+)\s*$} $line -> name value] && $name eq $corner} {
    set published $value
  }
}
close $file
if {$published eq "none" && $corner ne "typical"} {
  error "no published latency for $corner in $::env(PUBLISHED_LATENCY)"
}

lassign [lindex [dict values [arrival_summary [port_register_clock_pins]]] 0] mean least most count
set file [open $views/jmx_part_latency_$corner.txt w]
puts $file "# jmx_part clock latency at the $corner corner, in ps"
puts $file "# published: mean port-register arrival of the eight placements from the"
puts $file "# top's clock pin, in flat timing ([file tail $::env(PUBLISHED_LATENCY)])"
puts $file "# partition: arrival at the partition's own port registers from an ideal"
puts $file "# edge at its clock pin, undriven as in the Liberty view, routed, with its SPEF"
puts $file "corner $corner"
puts $file "published $published"
puts $file [format "partition_mean %.1f" [expr {$mean * 1e12}]]
puts $file [format "partition_min %.1f" [expr {$least * 1e12}]]
puts $file [format "partition_max %.1f" [expr {$most * 1e12}]]
puts $file "port_registers $count"
close $file

if {$corner eq "slow"} {
  write_verilog -remove_cells [find_physical_only_masters] $views/jmx_part.v
  write_block_lef $views/jmx_part.lef
}
exit
