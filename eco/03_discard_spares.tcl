# ECO 2 in release 2.0's netlist: the logic of 03_discard.patch, mapped onto spare cells
#
# Read by flow/eco2.tcl. Each traced net is checked against its driver before anything changes,
# so the patch refuses a netlist that is not release 2.0's. Polarities follow the flops' QN
# outputs: SDFHx1 has no Q.

# Traced nets of release 2.0
#        role            net                      driver
eco_net  tt_swapped      net2460                  {rebuffer2460 Y}
eco_net  update_ready    net642                   {rebuffer642 Y}
eco_net  update_ready_n  u_adapt_ctrl/_0332_      {u_adapt_ctrl/ctrl_update_ready$_SDFF_PP0_ QN}
eco_net  discard_bit_n   u_apb_regs/_0024_        {u_apb_regs/regs_req_data[9]$_DFFE_PP_ QN}
eco_net  ctrl_write      u_cfg_sync/_0711_        {u_cfg_sync/_1558_ Y}
eco_net  reset_ctrl      net5027                  {rebuffer5027 Y}
eco_net  reset_tables    net7562                  {rebuffer7562 Y}

# Pins whose nets were traced as well: the wait's end in the sequencer (tt_swapped's only
# load there), SWAPPED's register and the pending bits' hold term (rst_n AND NOT swap_now)
eco_pin  wait_gate       u_adapt_ctrl/_1576_ A                        net2460
eco_pin  swapped_reg     {u_adapt_ctrl/ctrl_ev_swapped$_SDFF_PP0_} D  u_adapt_ctrl/_1040_
eco_pin  hold_gate       u_tap_tables/_3510_ A                        net9873

# Discard taken while UPDATE_READY is set: wait_ends = tt_swapped | (discard & update_ready)
#         name          type   near          inputs                                      output
eco_gate  tt_swapped_n  inv    u_adapt_ctrl  {A net:tt_swapped}                          {Y new:eco2_tt_swapped_n}
eco_gate  discard_ready nor2   u_adapt_ctrl  {A net:discard_bit_n B net:update_ready_n}  {Y new:eco2_discard_ready}
eco_gate  discard_n     nand2  u_adapt_ctrl  {A new:eco2_discard_ready B net:ctrl_write} {Y new:eco2_discard_n}
eco_gate  wait_ends     nand2  u_adapt_ctrl  {A new:eco2_discard_n B new:eco2_tt_swapped_n} {Y new:eco2_wait_ends}

# SWAPPED follows the swap pulse in any state: swapped_d = tt_swapped & rst_n
eco_gate  swapped_d     nor2   u_adapt_ctrl  {A new:eco2_tt_swapped_n B net:reset_ctrl}  {Y new:eco2_swapped_d}

# Pending bits clear on the fall of UPDATE_READY: the flop keeps its last value beside the
# sequencer, where the net runs below M5, and one net carries the fall to the hold term
eco_gate  update_ready_q sdfh  u_adapt_ctrl  {D net:update_ready}                        {QN keep:eco2_update_ready_q_n}
eco_gate  discard_fall  nor2   u_adapt_ctrl  {A keep:eco2_update_ready_q_n B net:update_ready} {Y new:eco2_discard_fall}
eco_gate  pending_hold  nor2   u_tap_tables  {A net:reset_tables B new:eco2_discard_fall} {Y new:eco2_pending_hold}

# The changed loads
eco_rewire wait_gate    new:eco2_wait_ends
eco_rewire swapped_reg  new:eco2_swapped_d
eco_rewire hold_gate    new:eco2_pending_hold
