# ----------------------------------------------------------------------
# close_edits.tcl  Driver changes of the close stage
# ----------------------------------------------------------------------
# Each entry: cell, its master on the routed layout, its new master, and
# the point in um that it moves to, or {} to stay. The names are those of
# the routed repair stage's database that this flow builds; the figures
# are sign-off's on run 31, and the stage was tried on that database in
# run 32.
#
# The select of the labeler's entry cache (op_kind to cache[60], -0.024
# ns) crossed the upper region-table memory three times: its AND gate
# above the memory drove a buffer in channel B (buf_2, 409 fF), which
# drove an inverter above the memory again (inv_4, 242 fF), which drove
# its loads in channel B. The buffer moves above the memory, between its
# driver and its loads, and the path then crosses once, on the inverter,
# which is made larger, as is the next inverter in channel B.
#
# Two drivers whose nets cross the same memory carried 301.9 and 301.7 fF
# against the 300 fF of their size; they take the next size.
set close_edits {
  {rebuffer74252  sg13g2_buf_2 sg13g2_buf_8 {2727 1553}}
  {rebuffer8603   sg13g2_inv_4 sg13g2_inv_8 {}}
  {rebuffer8613   sg13g2_inv_1 sg13g2_inv_2 {}}
  {_054234_       sg13g2_inv_1 sg13g2_inv_2 {}}
  {load_slew73676 sg13g2_buf_1 sg13g2_buf_2 {}}
}
