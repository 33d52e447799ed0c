# SCAN FLOPS
# Swapped in before the power grid is built, since scan_replace has crashed
# on IHP once a grid exists. The chains are stitched after global placement.
scan_replace

set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set plain_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_df*"]
puts "Scan flops: [llength $scan_flops], flops left without scan: [llength $plain_flops]"
