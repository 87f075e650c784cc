# Smoother lock step binding
# Group 1 sits in bits 7 to 4 of the flattened flag registers.
  cell \smoother_lock_step \proof_lock_step
    connect \clk \clk
    connect \enable \u_aon.pwr_clk_en_q
    connect \reset_n \u_core.reset_n_q
    connect \smoother_reset_n \u_core.smoother_rst_n_q
    connect \frame_state \u_core.frame_state_q
    connect \running \u_core.running_q
    connect \aborting \u_core.aborting_q
    connect \step_start \u_core.step_start_q
    connect \step \u_core.step_q
    connect \pending \u_core.smooth_pending_q
    connect \flags_quarter \u_core.flags_quarter_q[0] [7:4]
    connect \flags_half \u_core.flags_half_q[0] [7:4]
    connect \walking { \u_core.g_smoother[1].u_smoother.running \u_core.g_smoother[0].u_smoother.running }
    connect \slot_second { \u_core.g_smoother[1].u_smoother.slot_second \u_core.g_smoother[0].u_smoother.slot_second }
    connect \read_tone_0 \u_core.g_smoother[0].u_smoother.read_tone
    connect \read_tone_1 \u_core.g_smoother[1].u_smoother.read_tone
    connect \write_tone_0 \u_core.g_smoother[0].u_smoother.write_tone
    connect \write_tone_1 \u_core.g_smoother[1].u_smoother.write_tone
    connect \issue_delay_0 \u_core.g_smoother[0].u_smoother.issue_delay
    connect \issue_delay_1 \u_core.g_smoother[1].u_smoother.issue_delay
    connect \last_write { \u_core.g_smoother[1].u_smoother.last_write \u_core.g_smoother[0].u_smoother.last_write }
    connect \done { \u_core.g_smoother[1].u_smoother.done \u_core.g_smoother[0].u_smoother.done }
    connect \request_ce_0 \u_core.g_smoother[0].u_smoother.request_ce
    connect \request_ce_1 \u_core.g_smoother[1].u_smoother.request_ce
    connect \request_we { \u_core.g_smoother[1].u_smoother.request_we \u_core.g_smoother[0].u_smoother.request_we }
    connect \range_quarter \u_core.g_smoother[1].u_smoother.range_q
    connect \range_half \u_core.g_smoother[1].u_smoother.range_h
  end
