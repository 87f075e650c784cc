# Invariant model of one copy for the mutant proofs

set work $::env(WORK)
source [file join [file dirname [info script]] bind.tcl]

# Bind the checker and cut the macros
bind_checker $::env(DESIGN) $::env(BINDING) [file join $work bound.il]
yosys read_verilog -sv -formal {*}$::env(DEFINES) $::env(CHECKER)
yosys read_rtlil [file join $work bound.il]
yosys hierarchy -top umbrine_rce
yosys expose -evert t:fakeram_256x128
yosys hierarchy -top umbrine_rce -purge_lib
yosys proc -noopt
yosys flatten
yosys chformal -lower
yosys select -assert-count 1 t:\$assert

# Cut what the invariant does not depend on
# Each cut net becomes a free input, so the model can do everything that the
# copy can do, and an invariant that holds on the model holds on the copy.
# The cuts are the smoother write data, the done strobes of the transform and
# the output, the last tap, the ingress idle flags, and every controller
# signal into the core, the domain clock enable among them.
set cuts {
  u_core.g_smoother*.u_smoother.request_data
  u_core.transform_done
  u_core.output_done
  u_core.last_tap
  u_core.ingress_idle
  u_aon.pwr_clk_en_q
  u_core.dom_rst_n
  u_core.abort_req
  u_core.stop_req
  u_core.cfg_enable
  u_core.cfg_streams
  u_core.cfg_window
}
foreach cut $cuts {
  yosys select -assert-min 1 w:$cut
  yosys cutpoint w:$cut
}
yosys opt_clean
yosys write_rtlil [file join $work model.il]
