# Release 1.4's ECO on the routed angle partition: release 1.3's settings, and the
# layers on which the ECO routes the nets that it changes
source [file join [file dirname [info script]] cfar_angle.tcl]

# eco
# The global route of the changed nets keeps to M2-M4, where their release 1.3 wires are;
# the detailed route may still take the layer above where it finds room.
set eco(min_layer) M2
set eco(max_layer) M4
