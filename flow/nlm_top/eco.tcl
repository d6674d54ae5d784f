# The routed top takes the same hold ECO as the slice: extracted parasitics
# at slow and fast, delay cells only where hold still misses, and only their
# nets routed again.
source [file join [file dirname [info script]] .. nlm_slice eco.tcl]
