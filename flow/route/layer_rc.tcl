# Wire and via resistance at the top for estimates and repairs
# Sign-off takes each via's resistance from the technology LEF, 20 ohm a cut on Via1 to Via4, ten
# times the platform's estimate. A long net across the strip and a channel climbs through many
# of them: one came to 6.6 kohm there against 1.8 kohm in the flow's extraction, and to twice the
# slew. The metal keeps the platform's correlated values, which lie above the LEF's.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
