# HOLD ACROSS THE MISSION CLOCKS
# The first stage of a synchronizer may resolve either way between asynchronous clocks,
# so a hold check on it means nothing.
set_false_path -hold -from [get_clocks hclk] -to $pix_clk_synchronizers
set_false_path -hold -from [get_clocks pix_clk] -to $hclk_synchronizers

# The shadow set does not change while the copy may take it, and the snapshot does not
# change while the hclk side may take it.
set_false_path -hold -from [get_clocks hclk] -to $active_configuration
set_false_path -hold -from [get_clocks pix_clk] -to $status_snapshot
