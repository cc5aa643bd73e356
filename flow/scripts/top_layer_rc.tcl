# layer RC of the top's long nets
# The platform values correlate small blocks. In the extraction of the routed
# top, nets of 60 um and over carry 46 to 73% of their capacitance as
# coupling, and per micron they read 10% more capacitance on M3, 17% more on
# M5 and 43% more on M7 than the platform gives, with 9% more resistance on
# M5 and 16% more on M6 and M7 (top-setup-1 on top-route-19). Values are
# kohm/um and fF/um, as in the platform's own settings.
foreach {layer resistance capacitance} {
  M2 0.0340 0.196
  M3 0.0330 0.170
  M4 0.0215 0.190
  M5 0.0210 0.202
  M6 0.0138 0.170
  M7 0.0145 0.210
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
