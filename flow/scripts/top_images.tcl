# Runs in openroad -gui. The congestion map needs the global router's own
# data, which a database does not keep, so the route is run again here with
# the flow's layer settings.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/top_images_congestion.rpt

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
gui::set_display_controls "Shape Types/Pins" visible true
save_image -resolution $resolution $::env(REPORTS_DIR)/top_layout.png

# global route congestion
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -resolution $resolution $::env(REPORTS_DIR)/top_congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false

exit
