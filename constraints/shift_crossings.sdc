# Hold of the clock crossings as mode shift times them, read by the layout flow's ECO stage after rla.sdc in
# mode flow. Sign-off does not read this file.
#
# In func, clk_line and clk_reg are asynchronous to clk_core, and rla.sdc gives their crossings no hold
# requirement. In shift the chip drives all four clock pins in phase with the tester's clock, and rla.sdc
# times every crossing against the same edge, with each clock's insertion delay counted. Without this file the
# flow repairs hold in func alone, and run C7 failed shift hold by up to 99 ps on the lane FIFOs' Gray
# synchronizers and 11 ps on the register port (sign-off check slack).
#
# Reason for the exceptions: set_min_delay 0 with the clock latencies counted is the hold requirement of mode
# shift on these crossings; it replaces func's hold false path only, and the func maximum delays stay.
foreach {from to} {clk_line clk_core clk_core clk_line clk_reg clk_core clk_core clk_reg} {
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  set_min_delay 0 -from [get_clocks $from] -to [get_clocks $to]
}
