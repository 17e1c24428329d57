# Top grid after pdngen

# Cut the taps, join the ring to the straps, then lay the ring underlay
source [file dirname [info script]]/taps.tcl
source [file dirname [info script]]/spokes.tcl
source [file dirname [info script]]/ring_underlay.tcl
