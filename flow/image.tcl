# Layout picture for runs/, of the placed database or of the one that
# FLOW_IMAGE_STAGE names (11_final for the routed picture)
source [file dirname [info script]]/kit.tcl
set stage 7_place
set picture place
if {[info exists ::env(FLOW_IMAGE_STAGE)]} {
    set stage $::env(FLOW_IMAGE_STAGE)
    set picture route
}
read_db $out/$stage.odb

# The routed picture is drawn smaller, since its wires make a large file
set width [expr {$picture eq "route" ? 500 : 800}]
save_image -web -width $width runs/${level}_$picture.png
