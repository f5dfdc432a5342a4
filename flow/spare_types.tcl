# Spare cells for metal-only ECOs

# Type, master, spares of the type that ECO 1 takes once its cells are remapped
# (scripts/spare_mix.py), and cells of the type in each group
set spare_types {
  inv   INVx1_ASAP7_75t_R    33 13
  buf   BUFx2_ASAP7_75t_R     0  2
  nand2 NAND2x1_ASAP7_75t_R  38 15
  nor2  NOR2x1_ASAP7_75t_R   14  6
  aoi22 AOI22x1_ASAP7_75t_R   5  2
  oai22 OAI22x1_ASAP7_75t_R  13  5
  xor2  XOR2x2_ASAP7_75t_R    0  1
  sdfh  SDFHx1_ASAP7_75t_L    1  2
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# The groups within this reach of a unit's cells must hold the margin times ECO 1's count
set spare_reach 30.0
set spare_margin 1.5
set spare_group_rows 4
