# ============================================================================
# amq_port_settings.tcl  Partition settings with signals routed up to M7
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow amq_port settings.tcl]

set signal_layers       M2-M7
