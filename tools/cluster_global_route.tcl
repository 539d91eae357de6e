# The layout tool's repair buffers nets over the partitions against
# crosstalk, which no sign-off limit asks for: on the top that took some
# 16,000 buffers after global routing, and sped up data into hold misses.
set_signoff_parts -noise_cures 0

# Global routing puts the partitions' clock pins and the top's registers some
# 100 ps later at SS than the tree stage and the final extraction do, so most
# of its hold misses are gone after routing (c23: 3,092 delay cells for 125
# ends). Hold within 30 ps is left here to the repair on the extracted routes,
# which mends only the ends that still miss.
set ::env(HOLD_SLACK_MARGIN) -30
