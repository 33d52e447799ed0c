source $::env(FLOW_DIR)/fastroute.tcl

# At a 442 um strip the horizontal nets under the west deskew buffer could
# not all pass at the stock Metal3 adjustment of 0.4: global routing kept
# 195 gcells of overflow on Metal3 and 951 on Metal5, and ran on into the
# buffer, which leaves no horizontal track (run top-15). At 0.2 it ends
# with no overflow.
set_global_routing_layer_adjustment Metal3 0.2
