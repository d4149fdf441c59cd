# CLOCK TREE
export CTS_CORNERS   = slow fast
# LVT buffers, because the derates act on the whole insertion delay, which was 500 ps with RVT ones.
export CTS_BUFFERS   = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW  = 60
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_MACRO_REACH = 40
export SETUP_MARGIN  = 20
export HOLD_MARGIN   = 5

# ROUTING
export FILL_CELLS    = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export ROUTE_THREADS = 8
export ROUTE_TIME_LIMIT = 4800
