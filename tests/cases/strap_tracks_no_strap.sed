# strap_tracks_case.def without its M5 strap
s/  + ROUTED M5 120 + SHAPE STRIPE ( 5004 1080 ) ( 5004 2160 )/  + ROUTED M4 24 + SHAPE STRIPE ( 1080 1200 ) ( 9180 1200 )/
