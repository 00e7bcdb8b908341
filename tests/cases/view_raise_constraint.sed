# A view whose positive constraints at scan_in[0] (its hold arcs) are
# 1,000 ps higher than the tile's
/pin("scan_in\[0\]")/,/pin("/ s/values("\([0-9]\)/values("10\1/
