# deliberate faults for the floorplan check: u_dict0 unmirrored, a snapshot pin on M5, chain 3 cut at its input
s/\(- u_dict0\.u_macro fakeram_256x128 + [A-Z]* ( [0-9-]* [0-9-]* )\) FN ;/\1 N ;/
/^    - s_axis_tdata\[0\] + NET/,/;$/s/+ LAYER M4 /+ LAYER M5 /
s/^\(    - scan_in\[3\] ( PIN scan_in\[3\] )\) ( [^)]* SI )/\1/
