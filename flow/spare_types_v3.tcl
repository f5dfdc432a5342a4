# Spare cells of release 3.0 for metal-only ECOs

# Type, master, spares of the type that ECO 1's 36 cells (remapped, 108) and ECO 2's eight take
# together, and cells of the type in each group
set spare_types {
  inv   INVx1_ASAP7_75t_R    42 13
  buf   BUFx2_ASAP7_75t_R     0  2
  nand2 NAND2x1_ASAP7_75t_R  40 13
  nor2  NOR2x1_ASAP7_75t_R   18  6
  aoi22 AOI22x1_ASAP7_75t_R   6  2
  oai22 OAI22x1_ASAP7_75t_R   8  3
  xor2  XOR2x2_ASAP7_75t_R    0  1
  sdfh  SDFHx1_ASAP7_75t_L    2  1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# The groups within this reach of a unit's cells must hold the margin times that count
set spare_reach 30.0
set spare_margin 1.5
set spare_group_rows 4
