# Spare cells used by the frame error order change of release 1.3 (eco/abort_order.tcl)
# cell	master	domain	function	reason
u_core/spare_lanes_15_nor_0	NOR2x1_ASAP7_75t_L	PD_SW	NOT (abort event in FRAME_COLLECT, or frame error)	nearest spare NOR2, 13 um from u_core/_7002_
u_core/spare_lanes_15_inv_0	INVx2_ASAP7_75t_L	PD_SW	the same, inverted, into A2 of u_core/_7002_	same unit, 11 um from u_core/_7002_
