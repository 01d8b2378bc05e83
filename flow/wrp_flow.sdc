# Flow constraints: the functional mode with the scan controls left free

source $::env(WRP_ROOT)/constraints/wrp_func.sdc

# Placement and repair see the shift paths too, so hold is fixed on the chains
# and the gated registers stay timed (an ICG with SE held at 1 passes no edge).
unset_case_analysis [get_ports {scan_en scan_mode}]
