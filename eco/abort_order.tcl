# Release 1.3 on release 1.2's layout: a frame error ends its estimate before
# an abort or power-down that the datapath sees in the cycle that classifies
# the bad beat (see the plan, Release 1.3, and the design review, DR-32)
#
# The RTL change adds !frame_error to the FRAME_COLLECT term of abort_raise:
#   abort_raise = estimate_abort || (abort_event && frame_state_q == FRAME_COLLECT && !frame_error)
#
# Release 1.2's netlist, read from its final netlist:
#   u_core/_7002_ AOI21 gives u_core/_0363_ = core reset AND abort_raise, the
#     D input of abort_hold_q[0] and, through the OR2 u_core/_7213_, of the
#     abort_last register:
#     A1 u_core/_3055_ = NAND2(aborting_q, NOT output_pending_q) = NOT estimate_abort
#     A2 u_core/_3056_ = OR3(frame_state_q[1], NOT frame_state_q[0], NOT abort event)
#                      = NOT (abort_event in FRAME_COLLECT)
#     B  u_core/_2998_ = the inverted core reset (reset_n_q)
#   u_core/_0364_ = core reset AND frame_error, the D input of error_hold_q[0]
#
# A2 takes u_core/_3056_ OR u_core/_0364_. With the reset high the AOI21 then
# gives estimate_abort OR (abort event in FRAME_COLLECT AND NOT frame_error),
# and with the reset low it gives 0 as before, so both registers take the new
# abort_raise for every value of their inputs. The OR is a NOR2 and an
# inverter of spare unit lanes_15, 11 to 13 um from u_core/_7002_ and from
# u_core/_7003_, which drives u_core/_0364_.

use_spare u_core/spare_lanes_15_nor_0 {A u_core/_3056_ B u_core/_0364_ Y u_core/eco_abort_collect_n}
use_spare u_core/spare_lanes_15_inv_0 {A u_core/eco_abort_collect_n Y u_core/eco_abort_collect}
rewire u_core/_7002_ A2 u_core/_3056_ u_core/eco_abort_collect
