# Before the final report: extracted parasitics for each corner

# The stock report reads 6_final.spef once, which left route-1's hold at FF 1.2 ps better than
# sign-off's (-2.76 against -3.96 ps). Read per corner, the same SPEF gave sign-off's figure exactly,
# so read_spef is wrapped to do that.
rename read_spef cabac_read_spef_once
proc read_spef {args} {
  foreach corner {slow fast} {
    cabac_read_spef_once -corner $corner {*}$args
  }
}
