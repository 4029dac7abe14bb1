# ============================================================================
# place_bad_name.sdc  Flow constraints plus one port that does not exist
# ============================================================================
source $::env(SDC_FILE)
set_input_delay -clock clk 100 [get_ports chain_so_missing]
