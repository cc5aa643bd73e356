# Runs in openroad -gui. The congestion map needs the global router's own
# data, which a database does not keep, so the route is run again here with
# the flow's layer settings. A routed stage gets the layout picture only.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_IMAGES_STAGE)] ? $::env(TOP_IMAGES_STAGE) : "5_1_grt"}]
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
set routed [expr {$stage in {5_route 6_final}}]
set name top_${stage}

# A route on an overflowing spine did not end within 40 minutes of rip-up
# passes, so the map is taken after a few passes, with the overflow left in.
if {!$routed} {
  source $::env(FASTROUTE_TCL)
  source $::env(JMX_ROOT)/flow/scripts/top_route_layers.tcl
  set iterations [expr {[info exists ::env(TOP_IMAGES_ITERATIONS)] ? $::env(TOP_IMAGES_ITERATIONS) : 50}]
  global_route -congestion_iterations $iterations -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1200.0}]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# cells, macros and pins
# At this scale the spine's cells draw as nothing, so a routed stage shows
# its wires.
gui::set_display_controls "Shape Types/Pins" visible true
if {$routed} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
}
save_image -resolution $resolution $::env(REPORTS_DIR)/${name}_layout.png

if {$routed} {
  exit
}

# global route congestion, all layers and then each vertical layer
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -resolution $resolution $::env(REPORTS_DIR)/${name}_congestion.png
gui::dump_heatmap Routing $::env(REPORTS_DIR)/${name}_congestion.csv
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(REPORTS_DIR)/${name}_congestion_$layer.csv
}
gui::set_display_controls "Heat Maps/Routing Congestion" visible false

exit
