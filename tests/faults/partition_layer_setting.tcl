# ============================================================================
# partition_layer_setting.tcl : flow setting that routes signals on TopMetal1
# ============================================================================

set channel [open $::env(CHECK_CONFIG) r]
set text [read $channel]
close $channel

regsub -line {^(\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*)\S+} $text {\1TopMetal1} text

set channel [open $::env(CHECK_CONFIG) w]
puts -nonewline $channel $text
close $channel
