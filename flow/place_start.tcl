source $::env(PROJECT_ROOT)/flow/padding.tcl
source $::env(PROJECT_ROOT)/flow/spares.tcl
