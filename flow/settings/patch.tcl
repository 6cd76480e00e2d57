# RELEASE 1.1 PATCH
# The 1.1 function on the spare cells of the routed 1.0 database, in terms of its nets. The nets below are those of
# the 1.0 netlist, whose names stay fixed because the 1.0 base is rebuilt from the same files. New nets start with
# eco_. A net "flop:PIN" is the existing net on that pin of the spare flop chosen for HALT.
#
# 1.0 nets used, all in u_config unless noted:
#   _0708_ write_rmode          _0707_ its complement        _0349_ cross_wdata[1]      _0390_ core reset (active)
#   _0251_ cross_select[2]      _0249_ cross_select[0]       _0250_ cross_select[1]     _0236_ cross_write, inverted
#   _0563_ complement of the read value's bit 1 for PREC, FLAGS and CMDCNT, ahead of hold_rdata[1]
#   _0785_ south_rdata[8]'s next value, ahead of its hold buffer
#   _0772_ the ID read's load condition (it sets the ID's one bits)
#   u_sequencer/_01453_ response_sent, inverted     u_multiplier/_09692_ mul_busy, inverted

# HALT register: next state rst_n & (write_rmode ? cross_wdata[1] : halt). It is chosen near the RMODE flop.
set patch_flop_near {u_config/rmode$_SDFFE_PP0P_}
set patch_flop_d eco_halt_next
set patch_flop_register u_config/halt          ;# the RTL register it holds, for the equivalence proof

# Gates: role, master, inputs (pin net), output net. The gates of each master take the free spares of that master
# that put them nearest, in sum, to the 1.0 cells they join (drivers of their inputs, loads they take over, the HALT
# flop). The AOI21 with both AND inputs on one net serves as a NOR2, as the group nearest the registers has only
# three of those.
set patch_gates {
  halt         INVx2_ASAP7_75t_L   {A flop:QN}                                          eco_halt
  halt_keep_n  AOI22x1_ASAP7_75t_L {A1 u_config/_0708_ A2 u_config/_0349_
                                    B1 u_config/_0707_ B2 eco_halt}                     eco_halt_keep_n
  halt_next    NOR2x1_ASAP7_75t_L  {A u_config/_0390_ B eco_halt_keep_n}                eco_halt_next
  count_resp   NOR2x1_ASAP7_75t_L  {A u_sequencer/_01453_ B eco_halt}                   eco_count_response
  count_busy   NOR2x1_ASAP7_75t_L  {A u_multiplier/_09692_ B eco_halt}                  eco_count_busy
  rmode_sel    NOR2x1_ASAP7_75t_L  {A u_config/_0251_ B u_config/_0249_}                eco_rmode_sel
  rmode_sel_n  NAND2x1_ASAP7_75t_L {A eco_rmode_sel B u_config/_0250_}                  eco_rmode_sel_n
  halt_read_n  NAND2x1_ASAP7_75t_L {A u_config/_0236_ B eco_halt}                       eco_halt_read_n
  read_bit1    OAI21x1_ASAP7_75t_L {A1 eco_rmode_sel_n A2 eco_halt_read_n B u_config/_0563_} eco_read_bit1
  id_rev_n     AOI21x1_ASAP7_75t_L {A1 u_config/_0785_ A2 u_config/_0785_ B u_config/_0772_} eco_id_revision_n
  id_rev       INVx2_ASAP7_75t_L   {A eco_id_revision_n}                                eco_id_revision
}

# Loads moved onto the new nets: net, then instance, pin and present net of each load.
#   counters: the response and busy inputs of CMDCNT's and MULCNT's count and hold terms, gated by HALT
#   hold_rdata[1]: its read term gets HALT at RMODE (in place of u_config/_0564_, the inverse of _0563_)
#   south_rdata[8]: the revision bit of the ID, ahead of the hold buffer
set patch_moves {
  eco_count_response {u_config/_1092_ A _0059_ u_config/_1343_ A _0059_}
  eco_count_busy     {u_config/_1429_ A _1033_ u_config/_1433_ A _1033_ u_config/_1435_ B2 _1033_}
  eco_read_bit1      {u_config/_1266_ A2 u_config/_0564_ u_config/_1266_ A3 u_config/_0564_}
  eco_id_revision    {hold24367 A u_config/_0785_}
}

# ROUTING
set route_threads 4
set route_iterations 64

set settings_group patch
source flow/settings/variant.tcl
