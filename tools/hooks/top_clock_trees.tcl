# The gated nets get their trees first, so that the trees at the taps see the
# gates' insertion delay and balance the gated registers against the rest.
# No tree looks at the data paths, so that their arrival follows from their
# structure alone, which the lite_clk branch is matched to.
set options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(HTREE_CELL) \
  -max_skew $::env(CTS_MAX_SKEW) -no_timing]
clock_tree_synthesis -clk_nets [lreverse $gated_nets] {*}$options
clock_tree_synthesis -clk_nets [list [$top_net getName] [$lite_tap_net getName]] {*}$options
