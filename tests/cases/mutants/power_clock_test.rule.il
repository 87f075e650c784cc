# Interface rule for the test_mode mutant
# The chip raises test_mode only after a complete power-up and the unchanged
# controller holds pwr_clk_en_q while test_mode is high, so the domain clock
# enable of the unchanged design is 1 in every cycle with test_mode high.
  wire $rule$clock_enable_held
  cell $le $rule$test_mode_implies_enable
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 1
    parameter \B_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \test_mode
    connect \B \u_aon.pwr_clk_en_q_gold
    connect \Y $rule$clock_enable_held
  end
  cell $assume $rule$test_mode_after_power_up
    connect \A $rule$clock_enable_held
    connect \EN 1'1
  end
