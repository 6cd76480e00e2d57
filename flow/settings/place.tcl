# GLOBAL PLACEMENT
set place_density 0.62
set layer_adjustment 0.25

# THRESHOLD MIX
set slvt_share_limit 0.28
set slvt_suffix _ASAP7_75t_SL
set slvt_fallback_suffix _ASAP7_75t_L     ;# the swap back goes to LVT, which has the same footprint
