# Top ECO, further routing rounds

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the ECO's routed database and route on from its violations
# The ECO routes its changed nets in a few rounds (ECO_ROUTE_ARGS), which on
# r27 left 2,444 violations in the spine. The router's further rounds, with
# their wider search boxes, start here from those wires instead of from the
# guides, so the ECO's session need not run again.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source [file join [file dirname [file dirname [file normalize [info script]]]] eco_common.tcl]
set block [ord::get_db_block]
set base [file join [file dirname $::env(RESULTS_DIR)] base]

remove_fillers
source [file join [file dirname [file normalize [info script]]] detail_route_pre.tcl]
eco::detailed_route_retrying $block "Top ECO rounds" 2 6 \
  [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$::env(ECO_ROUTE_ARGS)]
eco::finish $base
