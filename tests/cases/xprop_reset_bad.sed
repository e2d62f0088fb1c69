# The scan configuration and TDO enable flops lose their TRST clear, as in a
# TAP that only resets through TCK: with TCK parked, test mode and TDO stay X.
/(test_mode|tdo_enable)_reg +\(/,/\);/ s/\.RESETN\([^)]*\)/.RESETN(1'b1)/
