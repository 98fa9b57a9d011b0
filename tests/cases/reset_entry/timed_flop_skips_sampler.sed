# ----------------------------------------------------------------------
# timed_flop_skips_sampler.sed
# Deliberate netlist fault: the timed flop samples stage_1
# ----------------------------------------------------------------------
# The lines from the core timed flop to the bypass cell are gathered, and
# the timed flop's D net is replaced by stage_1's QN net, which carries
# the inverted first stage as the inverted second stage did.
/\\u_core_reset_sync\.reset_timed\$_DFF_P_ /,/\\u_core_reset_sync\.u_bypass /{
  H
  /\\u_core_reset_sync\.u_bypass /!d
  s/.*//
  x
  s/^\n//
  s/\(reset_timed\$_DFF_P_ [^;]*\.D(\)[^)]*\()[^;]*;.*stage_1\$_DFF_PN0_ [^;]*\.QN(\)\([^)]*\))/\1\3\2\3)/
}
