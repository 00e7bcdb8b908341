# strap_tracks_case.def with wire a moved one M5 track toward the VDD strap,
# 0.024 um from its edge
s/( 5148 1200 ) ( \* 2000 )/( 5100 1200 ) ( * 2000 )/
