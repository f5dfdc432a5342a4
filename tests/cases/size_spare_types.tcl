# Spare types of the size report's bad input: type, master, remap count, cells per group
set spare_types {
  inv   INVx1_ASAP7_75t_R   1 2
  nand2 NAND2x1_ASAP7_75t_R 2 3
  sdfh  SDFHx1_ASAP7_75t_L  1 2
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_reach 30.0
set spare_margin 1.5
set spare_group_rows 1
