# Spare cells used by the frame TLAST change of release 1.2
# cell	master	domain	function	reason
spare_aon_02_flop	SDFHx1_ASAP7_75t_L	PD_AON	w_data_q[4], stored inverted	inside the controller, 0.8 um from w_data_q[3], on aclk leaf clknet_3_7 with the write data registers
spare_aon_03_buf_small	BUFx2_ASAP7_75t_L	PD_AON	axil_wdata[4] hold delay 1 of 5	9 um from the port pin
spare_aon_03_nor_0	NOR2x1_ASAP7_75t_L	PD_AON	axil_wdata[4] hold delay 2 of 5 (inputs joined)	same unit
spare_aon_03_nor_1	NOR2x1_ASAP7_75t_L	PD_AON	axil_wdata[4] hold delay 3 of 5 (inputs joined)	same unit
spare_aon_02_buf_small	BUFx2_ASAP7_75t_L	PD_AON	axil_wdata[4] hold delay 4 of 5	next to the register's unit
spare_aon_01_buf_small	BUFx2_ASAP7_75t_L	PD_AON	axil_wdata[4] hold delay 5 of 5	14 um south, the detour adds wire delay
spare_aon_02_inv_0	INVx2_ASAP7_75t_L	PD_AON	write handshake (select of the data mux)	same unit as the register, 3 um from the handshake NAND
spare_aon_02_aoi22	AOI22x1_ASAP7_75t_L	PD_AON	w_data_q[4] load or hold	same unit as the register
spare_aon_02_inv_1	INVx2_ASAP7_75t_L	PD_AON	w_data_q[4] mux polarity	same unit as the register
spare_aon_02_nand_0	NAND2x1_ASAP7_75t_L	PD_AON	w_data_q[4] reset	same unit as the register
spare_aon_02_nor_0	NOR2x1_ASAP7_75t_L	PD_AON	ID bit 0 cleared on a read of ID	13 um from the read data register of bit 0
spare_aon_02_nor_1	NOR2x1_ASAP7_75t_L	PD_AON	inverter (both inputs joined) for ID bit 1	2 um from the read data register of bit 1, the unit's inverters are taken
spare_aon_03_flop	SDFHx1_ASAP7_75t_L	PD_AON	config_frame_tlast_q, stored inverted	inside the controller, 4 um from the CONFIG registers, on aclk leaf clknet_3_6
spare_aon_03_inv_0	INVx2_ASAP7_75t_L	PD_AON	CONFIG write (select of the field mux)	same unit as the register
spare_aon_03_aoi22	AOI22x1_ASAP7_75t_L	PD_AON	config_frame_tlast_q load or hold	same unit as the register
spare_aon_03_inv_1	INVx2_ASAP7_75t_L	PD_AON	config_frame_tlast_q mux polarity	same unit as the register
spare_aon_03_nand_0	NAND2x1_ASAP7_75t_L	PD_AON	config_frame_tlast_q reset	same unit as the register
spare_aon_03_buf_large	BUFx6f_ASAP7_75t_L	PD_AON	cfg_frame_tlast driver, first of four repeaters to the core	same unit as the register, drives the 67 um hop to lanes_23
spare_aon_03_aoi21	AOI21x1_ASAP7_75t_L	PD_AON	ID bit 1 set on a read of ID	9 um from the read data mux of bit 1
spare_aon_01_flop	SDFHx1_ASAP7_75t_L	PD_AON	r_data_q[4]	15 um south of the controller on aclk leaf clknet_3_2, the nearest free always-on flip-flop after units 02 and 03
spare_aon_01_nand_0	NAND2x1_ASAP7_75t_L	PD_AON	read of CONFIG (index 2, pending)	same unit as the register
spare_aon_01_nand_1	NAND2x1_ASAP7_75t_L	PD_AON	FRAME_TLAST on a read of an even index	same unit as the register
spare_aon_01_nor_0	NOR2x1_ASAP7_75t_L	PD_AON	read value of bit 4	same unit as the register
spare_aon_01_aoi22	AOI22x1_ASAP7_75t_L	PD_AON	r_data_q[4] load or hold	same unit as the register
spare_aon_01_nor_1	NOR2x1_ASAP7_75t_L	PD_AON	r_data_q[4] reset	same unit as the register
spare_aon_01_inv_0	INVx2_ASAP7_75t_L	PD_AON	r_data_q[4] polarity, drives the port buffer	same unit as the register
spare_aon_01_inv_1	INVx2_ASAP7_75t_L	PD_AON	read data of bit 0, inverted for the ID change	12 um from the read data mux of bit 0, the inverters of units 02 and 03 are taken
u_core/spare_lanes_23_buf_large	BUFx6f_ASAP7_75t_L	PD_SW	cfg_frame_tlast repeater 2	on the path south, 67 um from the driver and 72 um from the next
u_core/spare_smoother1_09_buf_large	BUFx6f_ASAP7_75t_L	PD_SW	cfg_frame_tlast repeater 3	on the path south, 72 um from repeater 2
u_core/spare_smoother1_00_buf_large	BUFx6f_ASAP7_75t_L	PD_SW	cfg_frame_tlast repeater 4	on the path south, 76 um from repeater 3 and 33 um from the register
u_core/spare_crossbar_04_flop	SDFHx1_ASAP7_75t_L	PD_SW	frame_tlast_q, reset with the core	the nearest spare flip-flop on an ungated dom_clk leaf (clknet_leaf_268), 38 um from the frame tracker; the nearer ingress flip-flops sit on gated ingress clocks
u_core/spare_crossbar_04_aoi22	AOI22x1_ASAP7_75t_L	PD_SW	frame_tlast_q load at the mark, hold or reset	same unit as the register
u_core/spare_crossbar_04_inv_0	INVx2_ASAP7_75t_L	PD_SW	frame_tlast_q next value, true polarity	same unit as the register
u_core/spare_crossbar_04_inv_1	INVx2_ASAP7_75t_L	PD_SW	frame_tlast_q, true polarity from QN	same unit as the register
u_core/spare_ingress_09_nand_0	NAND2x1_ASAP7_75t_L	PD_SW	frame mode and a symbol before the last	the nearest spare unit to the frame tracker, 12 um from the TLAST buffer
u_core/spare_ingress_09_nor_0	NOR2x1_ASAP7_75t_L	PD_SW	bin 255 of a symbol before the last, in frame mode	same unit
u_core/spare_ingress_09_inv_0	INVx2_ASAP7_75t_L	PD_SW	registered TLAST, true polarity	same unit
u_core/spare_ingress_09_nand_1	NAND2x1_ASAP7_75t_L	PD_SW	TLAST flip, first half	same unit
u_core/spare_ingress_09_oai21	OAI21x1_ASAP7_75t_L	PD_SW	TLAST flip, XNOR output into the TLAST buffer	same unit
u_core/spare_ingress_09_inv_1	INVx2_ASAP7_75t_L	PD_SW	inverted latch enable of the frame configuration	same unit, 12 um from the latch enable's driver
u_core/spare_ingress_09_nor_1	NOR2x1_ASAP7_75t_L	PD_SW	frame_tlast_q load select, with the core reset	same unit
u_core/spare_ingress_09_aoi21	AOI21x1_ASAP7_75t_L	PD_SW	frame_tlast_q hold select, with the core reset (A1 and A2 joined, a NOR2)	same unit, the unit's NOR2s are taken
