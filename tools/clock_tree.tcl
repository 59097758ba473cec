# Layout tool settings for the top's clock tree

# Build the clock latency set on register pins as skew
# laypnr's tree builder otherwise times such pins as ideal. With -latency_as_skew it brings each pin that
# much before or after the tree's own latency and takes the latency off again.
if {[string first -latency_as_skew $::env(CTS_ARGS)] < 0} {
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -latency_as_skew"
}
puts "clock_tree: tree arguments $::env(CTS_ARGS)"
