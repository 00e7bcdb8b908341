# A view whose pin scan_in[0] has another name: its arcs match no timed input
s/pin("scan_in\[0\]")/pin("scan_in_renamed")/
