# Top level layout tool settings: the shared ones, then the top's own

source [file join [file dirname [info script]] layout_hook.tcl]

# No noise cures. Over the clusters they buffered some 11,000 nets at the
# global route that met every slew, load and fanout limit, and the buffers
# cost setup. Timing still counts what switching neighbours do.
set_signoff_parts -noise_cures 0
