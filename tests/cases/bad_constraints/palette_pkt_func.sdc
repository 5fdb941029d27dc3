source constraints/palette_pkt_func.sdc

# fault: an exception on a port that the design does not have
set_false_path -from [get_ports pcs_rx_spare]

# fault: the ring clock removed, which leaves its registers and ports untimed
delete_clock [get_clocks clk_ring]
