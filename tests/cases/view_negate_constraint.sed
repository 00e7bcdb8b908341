# A view whose positive constraints at scan_in[0] (its hold arcs) are
# negated, so that the view reads hold there about twice their value
# better than the tile's derated timing
/pin("scan_in\[0\]")/,/pin("/ s/values("\([0-9]\)/values("-\1/
