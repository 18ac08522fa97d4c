# Repair settings of the top, in laypnr's own commands

# The top's cells fill about 13% of its channels, so area is cheap against period there. At the
# default price of 1.2% of area for 1% of period, repair left single-fingered cells on 20 to 25 fF of
# spine wire (slews up to 400 ps), and the crossbar missed by 132 ps after placement.
set_opt_config -area_per_period 20

# No buffers against crosstalk on the wires over the tiles, which no limit of the block asks for. On
# global routes that repair put 10,101 buffers into 9,578 nets and the incremental route overflowed.
set_signoff_parts -noise_cures 0

# Every port keeps its own buffer, as sign-off asks. The change round of run c12 took out those of
# host_req_valid and host_req_wdata[23] as buffers that did not pay.
set_opt_config -keep_port_buffers 1
