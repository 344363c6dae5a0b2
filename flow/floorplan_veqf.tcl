# ------------------------------------------------------------------------------
# floorplan_veqf.tcl : bands, macros and pins of the fast grade veqf
# ------------------------------------------------------------------------------
# Sourced by floorplan.tcl once the outline and tracks are made. The fast grade keeps the bands, the macro
# arrangement and the pin edges and order of veq, so that the SoC's routes to either grade are the same.

source [file join [file dirname [info script]] floorplan_veq.tcl]
