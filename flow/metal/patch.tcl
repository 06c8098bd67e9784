# RELEASE 1.2 LOGIC DIFFERENCE
# The difference between the 1.1 netlist and the 1.2 RTL, mapped by hand onto the kinds
# of the 1.1 spare cells. A gate is {name kind {pin net ...} function ?near?}: its output
# is the new net metal_NAME, and an input names an existing net of the 1.1 database or
# another gate. The flop's output is its QN pin, so its net is the inverted flag. A gate
# with a near element drives a long net and is placed next to that gate. Existing nets
# are the 1.1 database's, which make rebuilds exactly. Equivalence with the resynthesized
# 1.2 RTL proves the list.
#
# Polarity of the existing nets, from their trees in the 1.1 netlist:
#   eco_net_650 to 657   clip_event_q[0] to [7], inverted (the flops' QN)
#   _01681_ to _01687_   u_dac_capture.row_q[0] to [6], inverted
#   _16166_              u_dac_capture.start_q[1]
#   net3159              u_dac_capture.writing_q
#   net14001             dsp_rst_n (high out of reset)
#   net37065             fit_start, at the sequencer
#   _28057_              u_engine.u_sequencer.error_q's next state
#   net2148, net2149     u_regs.state_q[0], [2], inverted
#   net18768             u_regs.state_q[1], inverted
#   net44051             u_regs.target_q[0], inverted
#   net17781, net44049   u_regs.target_q[1], [2], inverted
#   net41609             u_regs write_s, inverted
#   net219, net35325     address bits 2 and 3 (register index bits 0 and 1), inverted
#   net14392, net44137   address bits 4 and 5, inverted
#   net42266             address bit 6, inverted
#   _00097_, _00113_, _00114_
#                        u_regs.ack_rdata_q[0], [16], [17], inverted
#   net42160, net42163, net42164, net42222, eco_net_1711
#                        inputs of the last gates of ack_rdata_q[0], [2], [16] and [17]'s
#                        next state (remap45708 AOI21, remap45445, remap45577 and
#                        remap45703 OAI21), which arrive late on their other pins
# Those read data bits are forced through early inputs of their last gate. An AOI21 or
# OAI21 output is forced high by clearing each AND term that reaches it, and an OAI21
# output low by setting its AND term. The OR2 or AND2 in front of such an input is
# replaced by spares that also take the forcing term, and the replaced gates (remap45444,
# remap45576, remap45702, remap45706, remap45707) are left without loads.
# Each tapped net lies on a branch with setup slack to spare in release 1.1 (the run
# record of the change lists them).

set metal_gates {
  {capture_clipped  NOR2x1  {A net35325 B clipped_repeater}                   "index bit 1 set and the capture clipped"}
  {read_clipped_n   NAND2x1 {A read_low_index B capture_clipped}              "CAPTURE read of a clipped capture, inverted"}
  {read_id_n        NAND2x1 {A read_low_index B net35325}                     "ID read, inverted"}
  {read_id          INVx1   {A read_id_n}                                     "ID read"}
  {read_clipped     INVx1   {A read_clipped_n}                                "CAPTURE read of a clipped capture"}
  {rdata_0_hold     OA22x2  {A1 _00097_ A2 net42163 B1 read_clipped_n B2 read_clipped_n} "bit 0's first AND input, off on a CAPTURE read of a clipped capture"}
  {rdata_0_both_n   NAND2x1 {A _00097_ B net42160}                            "bit 0's OR input of release 1.1, inverted"}
  {rdata_0_load     NOR2x1  {A rdata_0_both_n B read_clipped}                 "bit 0's OR input, likewise"}
  {rdata_2_term     OA22x2  {A1 net42222 A2 net42164 B1 read_clipped_n B2 read_clipped_n} "bit 2's AND input, likewise"}
  {rdata_16_either  OA22x2  {A1 eco_net_1711 A2 read_id B1 eco_net_1711 B2 read_id} "bit 16's OR input, set on an ID read"}
  {rdata_16_none    NOR2x1  {A _00113_ B net42164}                            "bit 16's AND input of release 1.1, inverted"}
  {rdata_16_term    NAND2x1 {A rdata_16_none B read_id_n}                     "bit 16's AND input, set on an ID read"}
  {rdata_17_term    OA22x2  {A1 _00114_ A2 net42164 B1 read_id_n B2 read_id_n} "bit 17's AND input, off on an ID read"}

  {decode_start     NOR2x1  {A net18768 B net44051}                           "state bit 1 and target bit 0 set"}
  {decode_state     OAI21x1 {A1 net2148 A2 net2148 B net2149}          "state bits 0 and 2 not both clear"}
  {decode_target    OAI21x1 {A1 net17781 A2 net17781 B net44049}      "target bits 1 and 2 not both clear"}
  {decode_write     NAND2x1 {A net41609 B net42266}                           "a write or index bit 4 set"}
  {decode_index     NAND2x1 {A net44137 B net14392}                           "index bit 3 or 2 set"}
  {decode_bit_zero  NAND2x1 {A decode_start B net219}                         "not state bit 1, target bit 0 and index bit 0 clear"}
  {decode_upper     NOR2x1  {A decode_state B decode_target}                  "state and target bits clear"}
  {decode_lower     NOR2x1  {A decode_write B decode_index}                   "a read with index bits 4, 3 and 2 clear"}
  {decode_both      NAND2x1 {A decode_upper B decode_lower}                   "not both"}
  {read_low_index   NOR2x1  {A decode_both B decode_bit_zero}                 "register read of index 0 or 2"}

  {clip_any_01      NAND2x1 {A eco_net_650 B eco_net_651}                     "clip event of lane 0 or 1"}
  {clip_any_23      NAND2x1 {A eco_net_652 B eco_net_653}                     "clip event of lane 2 or 3"}
  {clip_any_45      NAND2x1 {A eco_net_654 B eco_net_655}                     "clip event of lane 4 or 5"}
  {clip_any_67      NAND2x1 {A eco_net_656 B eco_net_657}                     "clip event of lane 6 or 7"}
  {clip_none_low    NOR2x1  {A clip_any_01 B clip_any_23}                     "no clip event in lanes 0 to 3"}
  {clip_none_high   NOR2x1  {A clip_any_45 B clip_any_67}                     "no clip event in lanes 4 to 7"}
  {clip_any         NAND2x1 {A clip_none_low B clip_none_high}                "clip event of the vector in dac_q"}
  {clip_any_buffer  BUFx4   {A clip_any}                                      "driver toward the DAC capture" clip_any}
  {clip_any_repeater BUFx2  {A clip_any_buffer}                               "repeater halfway to the DAC capture"}

  {row_low          NOR2x1  {A _01681_ B _01682_}                             "row bits 0 and 1 set"}
  {row_middle       NOR2x1  {A _01683_ B _01684_}                             "row bits 2 and 3 set"}
  {row_high         NOR2x1  {A _01685_ B _01686_}                             "row bits 4 and 5 set"}
  {row_below_four   NAND2x1 {A row_low B row_middle}                          "row bits 0 to 3 not all set"}
  {row_low_six      NOR2x1  {A row_below_four B _01687_}                      "row bits 0 to 3 and 6 set"}
  {row_not_last     NAND2x1 {A row_low_six B row_high}                        "row below 127"}
  {row_written      AO22x1  {A1 net3159 A2 row_not_last B1 _16166_ B2 _16166_} "vector written next cycle as a row of the capture"}
  {clipped_set_n    NAND2x1 {A row_written B clip_any_repeater}               "a written row clips, inverted"}
  {clipped_n        SDFHx1  {D clipped_d}                                     "u_dac_capture.clipped_q, inverted"}
  {clipped_next     OAI21x1 {A1 clipped_n A2 _16166_ B clipped_set_n}         "set, or kept unless row 0 is loaded"}
  {clipped_d        AO22x1  {A1 net14001 A2 clipped_next B1 net14001 B2 clipped_next} "synchronous reset"}
  {clipped_buffer   BUFx4   {A clipped_n}                                     "driver toward the registers" clipped_n}
  {clipped_repeater BUFx4   {A clipped_buffer}                                "repeater halfway to the registers"}
  {clipped_local    BUFx2   {A clipped_n}                                     "driver toward the sequencer" clipped_n}

  {fit_start_gated  AO22x1  {A1 net37065 A2 clipped_local B1 net37065 B2 clipped_local} "fit start on a capture that has not clipped"}
  {fit_refused_n    NAND2x1 {A net37065 B net14001}                           "fit start out of reset, inverted"}
  {fit_refused      NOR2x1  {A fit_refused_n B clipped_local}                 "fit start on a clipped capture"}
  {fit_error_d      OA22x2  {A1 _28057_ A2 fit_refused B1 _28057_ B2 fit_refused} "error_q's next state with the refusal"}
}

# REWIRED PINS
# {instance pin net reason}, the net an existing one or a gate's output. Release 1.1's
# repair put buffers between the address synchronizers and their released trees, to carry
# the 1.1 read mux and decode, which cost the released paths into capture_row_q 35 to 73
# ps. The released trees go back on the synchronizers' outputs, next to those buffers.
# On address bit 5, the named path's start, the synchronizer then drives its released
# tree alone, as in 1.0, and the 1.1 branch hangs behind the tree's first buffer, whose
# output drives more easily. Four of those buffers (rebuffer44899, rebuffer42322,
# rebuffer42325, rebuffer43461) are left without loads; their inputs stay on nets that
# pass next to them, so that no new wire is needed.
set metal_rewires {
  {_47796_ B fit_start_gated "sequencer start term"}
  {remap30436 A fit_start_gated "sequencer start term"}
  {u_engine.u_sequencer.error_q$_DFF_P_ D fit_error_d "FIT start refused on a clipped capture"}
  {remap45708 A2 rdata_0_hold "CAPTURE.invalid takes clipped"}
  {remap45708 B rdata_0_load "CAPTURE.invalid takes clipped"}
  {remap45445 B rdata_2_term "CAPTURE.clipped"}
  {remap45577 A2 rdata_16_either "ID revision bit 0"}
  {remap45577 B rdata_16_term "ID revision bit 0"}
  {remap45703 B rdata_17_term "ID revision bit 1"}
  {rebuffer225 A _00322_ "address bit 3's released tree back on its synchronizer"}
  {rebuffer229 A _00323_ "address bit 4's released tree back on its synchronizer"}
  {rebuffer14646 A _00324_ "address bit 5's released tree back on its synchronizer"}
  {rebuffer42326 A net14646 "the 1.1 patch's branch of address bit 5 behind the released tree's first buffer"}
  {rebuffer42325 A net14646 "left without loads by the line above, off the synchronizer"}
  {rebuffer234 A _00325_ "address bit 6's released tree back on its synchronizer"}
}
