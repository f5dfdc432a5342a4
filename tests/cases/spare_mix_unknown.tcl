# ECO edits with a majority gate, which no spare type builds in the remap table
eco_cell {eco2_cell1} NAND2x1_ASAP7_75t_R
eco_cell {eco2_cell2} MAJx2_ASAP7_75t_R
eco_cell {eco2_cell3} INVx1_ASAP7_75t_L
eco_connect {eco2_cell2} A new {eco2_net1}
eco_connect {eco2_cell2} B net {u_adapt_ctrl/_0682_}
eco_connect {eco2_cell2} C net {u_adapt_ctrl/_0688_}
eco_connect {eco2_cell2} Y new {eco2_net2}
