# Pins of release 2.0: every bus in index order, each interface in its region
error "flow/pins.tcl: the ordered pin plan is not written yet"
