# Spare cell groups for metal-only ECOs
error "flow/spares.tcl: the spare groups are not written yet"
