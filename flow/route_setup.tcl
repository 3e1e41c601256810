# Global route setup

set flow_dir [file dirname [file normalize [info script]]]

# Pad the dense masters again
source $flow_dir/padding.tcl

# Block the reserved M6 and M7 tracks
source $flow_dir/reserved_tracks.tcl
