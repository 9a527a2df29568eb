# Deliberate bad input: reg_ack without its reset, for the four-state check
# ----------------------------------------------------------------
# reg_ack_no_reset.sed
# Register port edit that drops the reset of reg_ack
# ----------------------------------------------------------------

# Apply to a copy of rtl/top/corr_reg_port.sv. The reset branch of the
# reg_ack register goes, so after reset the flop holds whatever it
# sampled while the access control was still unknown.
/^    if (!register_reset_n) begin$/ {
  N
  /\n      reg_ack <= 1'b0;$/ {
    N
    s/^    if (!register_reset_n) begin\n      reg_ack <= 1'b0;\n    end else if (finish_access) begin$/    if (finish_access) begin/
  }
}
