# A patch whose gate has no free spare of its type within reach: the only NAND2 stands 140 um away
eco_net  mid  n_mid  {u_ctrl/drv Y}
eco_pin  sink u_ctrl/load A n_mid
eco_gate far_gate nand2 u_ctrl {A net:mid B net:mid} {Y new:eco2_far}
eco_rewire sink new:eco2_far
